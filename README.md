# Alonissos-TPE

`tpe` is the receive tagged-placement engine of a 2x200 Gb/s iWARP RDMA NIC,
one engine per port. It takes the in-order TCP payload of offloaded
connections as 256-bit beats with a descriptor per segment, removes the MPA
markers, checks each FPDU's CRC32c, looks up the host buffer of every tagged
DDP segment in a region cache and a page-list cache, and issues placement
commands to the DMA engine while the stripped payload goes to the receive
buffer. Misses park in miss slots and are fetched over the context port. The
block is flat, in ASAP7 at 1.00 GHz, with 12 SRAM macros, and a clock-raise
ECO takes it to 0.962 ns.

![Layout of run r12g: macros, M7 bands, pins and cells by unit](runs/layout.png)

The specification is in doc/: the plan with its floorplan and clocking
(`doc/spec.rst`), the ports and registers (`doc/interface.rst`), the
miss-handling protocol (`doc/protocol.rst`), the design review
(`doc/design_review.rst`) and integration notes (`doc/integration.rst`).

## Status

The block is **not signed off**: sign-off prints SIGNOFF PASS only on a
whole run, and two of its checks cannot serve this design ('tool:' rows,
below). The base whose views stand is run r12g (`runs/closure.rst`, "Fourth
and fifth closing rounds: port-side copies and repeaters (r12e to r12g)"):
r10b's RTL, synthesis, placement, clock tree and route (115,460 cells after
synthesis) through the closing stage's five rounds (rounds one to three as
run for r12c, at commit 4c1a40a with the third's route at 9fa28ed; four and
five at commit 52eb11d). Sign-off on r12g (sig-r12g, every check but
the mutant check, with `--record`) passes 26 checks, among them slack (setup
+13.4 / +104.3 / +151.5 ps and hold +16.5 / +16.6 / +11.1 ps at SS / TT /
FF), electrical (no pin over the slew or capacitance limit), clocks (port
register skew 43.5 / 36.1 / 32.9 ps against 50, clock-pin slew 53.5 ps
against 60), routing, DRC, LVS, IR drop (1.47%), power (101.85 mW),
equivalence and gate-level simulation, and `rebuilt` on the committed views
(sig-r12g-rebuilt). A whole run with no `--only` on r12g (sig-r12g-whole,
70 min) printed **SIGNOFF OPEN** with 28 checks passed and only the two
'tool:' rows open: the RTL comparison, and the mutant check, whose one C++
compile the out-of-memory killer stopped after 2,053 s at 36.4 GB resident
with the swap full. OPEN is not PASS: the base is not signed off.

The closing stage's fourth round copies the two gates among the miss slots
that took `ctx_req_ready` 100 um south and back north to the context request
registers, placing each copy at the port for the cells near it, takes off
buffer chains that drive no wire, and splits the scan-enable net that missed
the slew limit; its hold repair keeps the round's setup margin. The fifth
puts repeaters on the nets whose extracted slew passes 95% of the limit.
Both route incrementally. r12c's -20.8 ps over 7 endpoints and 23 slew pins
are gone.

The clock-raise ECO runs two rounds on r12g's final database, each routed
incrementally, with views and sign-off (`runs/eco.rst`, "First buffer kept
beside its gate (eco1-r12i, eco2-r12i)"). Ahead of repair, each round feeds
buffer branches that failing paths reach by a detour from a new buffer
beside their gate, keeping a chain's first buffer beside its gate. Sign-off
on the second round (sig-eco-r12i, every check but the mutant check and the
RTL comparison) passes 27 checks, among them `frozen`, the touched-cell goal
(597 against 5,314), port register skew (43.6 ps against 48.1), electrical
(no pin over), hold, routing, DRC and LVS; it misses setup by 37.5 ps at SS
over 194 endpoints (-2.15 ns), on the framing-to-CRC paths. Each round
repairs to -21 to -25 ps before routing and its route gives 10 to 15 ps
back; a third round, tried and stopped before routing (eco3-t1), reached
-23.3 ps. The earlier ECO of record, eco1-r12g (one round, scripts of
commit 52eb11d), missed by 38.1 ps over 262 endpoints (-2.84 ns). Release 1.1 (`doc/release.rst`, commit fd7cc2b, tag `v1.1`)
carries both revisions, the ECO as eco1-r12g: **neither revision is signed off**; release 1.0
(commit 63b6cc5, tag `v1.0`) carried the r12c base and its ECO.

**Flow after r12g.** Since commit 84d52ac the detailed router runs on gcells
of 1,140 nm in place of the global router's 570 nm (`flow/router.tcl`;
`runs/closure.rst`, "The detailed router's gcell grid (gc2, r13)"): its
workers widen each box by 2 um, which on 570 nm gcells gave each worker
four times the area that it routes, and the route's peak fell from about
48.9 GB to 29,973,816 kB resident (r13). The stages from the route on are
therefore new, and r12g and r12i, routed on 570 nm gcells by the flow of
commit 42db285, stay the layouts of record until r13 (`make signoff` in a
clean clone of this flow, from an empty build folder) has run its closing
rounds, ECO and sign-off.

**RTL freeze.** The RTL was frozen at commit 44c07ac (`rtl/`, `design.json`):
109,580 cells and 14,920 um2 after synthesis, with 15,401 um2 of SRAM, which
at 48% starting utilization gives a core of 307.85 x 205.20 um (1.50:1) and a
die of 312.17 x 209.52 um (65,406 um2). The floorplan holds that outline as
fixed figures. The one change since, the early clock-gate enables, came from
the enable checks after the tree of r7 and fills the core to 49.0% (115,460
cells, run r9; `doc/integration.rst`, "RTL freeze").

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, routed | WNS not negative at SS, 5% OCV | setup met at every corner: +13.4 / +104.3 / +151.5 ps at SS / TT / FF in func; hold met at every corner (+16.5 / +16.6 / +11.1 ps); r12c: -20.8 ps (7 of 45,662 endpoints); r12b: -48.3 ps (164) | sig-r12g, sig-r12c, sig-r12b |
| Core clock after global route | | -14.2 ps, TNS -0.13 ns (r9: -69.9 ps, -36.5 ns) | r10b |
| Core clock after the tree | | +1.3 ps, hold met, 3,632 hold cells (r9: -52.3 ps, 3,567) | r10b |
| Core clock, placed | WNS no worse than -50 ps at SS | +33.2 ps, TNS 0 (r5: -31.9 ps) | r8 |
| Clock skew at SS | within 60 ps at every register (aim) | core_clk arrivals 367.3 to 487.7 ps after the tree (placement parasitics), 763 of 20,749 beyond 30 ps of the mean (r9: 2,004); sign-off's skew figure 152.7 ps on r12g with the closing rounds' useful skew (sig-r10c: 88.1 ps) | r10b, sig-r12g |
| Clock slew, port skew | 60 ps at TT at every register clock pin; port registers within 50 ps of the mean | clock slew 53.5 ps, pass; port skew 43.5 / 36.1 / 32.9 ps at SS / TT / FF, pass | sig-r12g |
| Slew | within Liberty's 320 ps | no pin over at any corner (worst 293.4 ps at SS); r12c: 23 pins, worst 476.3 ps | sig-r12g, sig-r12c |
| Routing | no violation, no open or short | 0 router violations after the fifth closing round's incremental route; no open or short, DRC and LVS pass | r12g, sig-r12g |
| Router memory | fits the 47 GiB build machine | 29,973,816 kB maximum resident in r13's route to no violation (12 threads, gcells of 1,140 nm, 1 h 40 min), about 19 GB free beside it; with 570 nm gcells 48,774,936 kB in r12g's incremental route (swap in use), 48,646,996 and 48,775,232 kB in r12's full routes | r13, r12g, r12 |
| IR drop | 3% per rail | VDD 1.45%, VSS 1.47% | sig-r12g |
| Payload throughput (`throughput_gbps`) | at least 200 Gb/s | 237.9 | sig-r12g bench |
| Hit latency (`hit_latency_cycles`) | at most 12 cycles | 12 | sig-r12g bench |
| Segment interval (`segment_cycles`) | at most 2 cycles | 2.00 | sig-r12g bench |
| SLVT share | at most 28% of cells | 7.2% after the closing stage | r12g |
| Starting utilization, outline | 48%, 1.5:1, die at most 65,407 um2 | 48.0% (49.0% with the early enables), die 312.17 x 209.52 um | r8, r9 |
| Cells | about 50,000 (plan) | 109,580 after synthesis (115,460 with the early enables), 6 miss slots | r5, r9 |
| `reg_clk` to `core_clk` insertion | within 30 ps | +7.8 / +2.9 / -2.1 ps at SS / TT / FF (mean insertion) | sig-r12g |
| M7 bands | a third of M7 free | no block shape in the 6 bands | own check on r5 |
| RTL coverage | 90% lines and branches | 98.6% and 98.5% | sig-r12g |
| Gate-level simulation | bench on the final netlist | pass | sig-r12g |
| Equivalence | final netlist equals synthesis | pass | sig-r12g |
| Mutants | 26 of 30 and 14 of 20 | sign-off's check cannot build (out of memory); own stand-in 24 of 30 and 15 of 20, of whose 6 survivors over all modules 3 are proved to change no output, 1 changes a row field that the interface leaves undefined and 2 are open; 1 of the 5 control survivors is proved; its gate passes, open, on the figures listed in `signoff/pending` | mut-11, prf-14 |
| Four-state check | no control output unknown after reset | pass | `make xcheck` |
| Clock-raise ECO | 0.962 ns, at most 4% of instances | two rounds on r12g, routed, views and sign-off: setup -37.5 ps at SS over 194 endpoints (-2.15 ns), met at TT (+89.6 ps) and FF (+135.4 ps), hold met (+12.0 ps at FF), port skew 43.6 ps against 48.1, no slew pin over, 597 touches (511 instances, goal 5,314), frozen, DRC and LVS pass; eco1-r12g: -38.1 ps over 262 | eco2-r12i, sig-eco-r12i, sig-eco-r12g |

Open: the ECO's setup (-37.5 ps at SS and 962 ps over 194 endpoints on
eco2-r12i, on the framing-to-CRC paths; the framing header gate's clone
enables, about 25 levels of logic, stay near -21 to -26 ps before routing in
every attempt, which no ECO move reaches); the router's memory in the
incremental routes of the closing and ECO rounds on 1,140 nm gcells, not yet
measured (r13's route 29,973,816 kB and its first two closing rounds' full
routes 32,007,400 and 33,499,468 kB, against 49,490,100 kB of memory; with 570 nm gcells every
route held 46.5 to 48.8 GB and needed the machine's swap file); the
rest of r13's `make signoff` from a clean checkout; the sign-off mutant build, which on an
idle machine at one job grew past 48.6 GB resident and 35 GB of swap in 33
min and was stopped (mut-r10c), and in the whole run sig-r12g-whole was
stopped by the out-of-memory killer after 2,053 s. Two items are faults of
the `signoff` command and stay open as 'tool:' rows with an own check in
their place: its mutant check cannot build this design, so `scripts/mutants`
stands in and CI runs it; and its RTL comparison leaves registers that
synthesis merged, recoded or held constant without a partner
(`runs/rtl_comparison.rst`; tried again on r9, r10c, r12c and r12g with the
same result, and on r12g with those registers listed under `[[retimed]]`,
sig-retimed1, with no change), so `make rtl-compare` proves the RTL against
the synthesized netlist, which `equiv` carries to the final one. The block
is one level, so flat timing is the sign-off timing itself.
`runs/signoff.csv` holds the figures of sig-r12g and sig-eco-r12i (`--record`).
`make ci` last passed in 2,290 s (38 min) against its 20-minute aim.

**Clean checkout.** r13 is `make signoff` in a clean clone of the flow of
commit 84d52ac, in an empty build folder. Its synthesis, floorplan, power
grid, placement, tree and global route came out byte for byte r12g's (MD5,
under the same stamps; those stages ran in a clone of 0612272, whose flow
for them is unchanged). Its route, on 1,140 nm gcells, ended with no
violation after nine passes (1 h 40 min, 29,973,816 kB), and the closing
stage's first two rounds in 5,349 and 4,431 s (their full routes 1 h 19 min
and 1 h 7 min, 32,007,400 and 33,499,468 kB; -125.8 ps at SS over 157
endpoints once extracted after the second, against r12g's -52.4 ps over 179).
Its other three rounds, finish, views, the ECO's two rounds and both sign-off
runs are still to run, so no whole sign-off run is yet repeated from a clean
checkout. `make` takes the build up from the last stage or closing round
that ended, since each leaves a stamp that holds a hash of its inputs.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). The
protocol models need Rumur (Debian package `rumur`), and the proofs of the
mutation test's survivors need SymbiYosys with Yices and Z3.

The detailed router keeps every worker of a quarter of the die until that
quarter ends, and widens each worker's box by 2 um on every side. On the
global router's 570 nm gcells that made each worker four times the area
that it routes, and every route peaked at 46.5 to 48.9 GB on the 47 GiB
machine, with the machine's swap file in use. `flow/router.tcl` gives the
detailed router gcells of 1,140 nm for each route, and r13's route peaked at
29,973,816 kB (28.6 GiB). The route and closing stages run on glibc's
allocator (jemalloc crashed the router on r9's database) and log their peak
with `/usr/bin/time` (Debian package `time`); the stage fails if `time` is
missing. The closing and ECO rounds route the whole design again, so each
holds about as much as a full route.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks: function sign-off (lock, design, bench, coverage), the four-state check, the own mutation test, the flow through global placement, the floorplan check and the early sign-off on the placed database |
| `make place` | synthesis, floorplan, power grid and placement into `build/tpe/` |
| `make` | every stage to GDS and the hand-off views |
| `make signoff` | both revisions from a clean checkout: the base to its views, its whole sign-off run and the project's own checks, then the ECO rounds to their views, the ECO's whole sign-off run and its own checks (`make signoff-eco`) |
| `make model` | the Murphi models of the miss protocol (outside CI) |
| `make mutant-proofs` | the equivalence proofs of the mutation test's survivors (outside CI, about 2 minutes) |
| `make review` | the figures for the design review's findings 9 to 12 at each stage |
| `make rtl-compare` | the RTL proved against the synthesized netlist, in place of sign-off's RTL comparison |
| `make hold-buffers` | hold cells of a stage database (`HOLD_STAGE`, default `cts`) by endpoint class |
| `make unit-size` | cells, flops and area by unit, and the specification's unit table held to them |
| `make unit-table` | the unit table written again from a fresh synthesis and the frozen RTL's figures (`make unit-size-frozen`) |
| `make layout-picture` | the README's layout picture from a final database (`LAYOUT_DB`) |

The test command is `make ci`, which `.ci/run` calls.
