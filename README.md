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

The clock-raise ECO ran one round on r12g's final database, routed
incrementally, with views and sign-off (`runs/eco.rst`, "Round 1 on r12g
(eco1-r12g)"): sig-eco-r12g passes 26 checks, among them `frozen`, the
touched-cell goal (492 against 5,314), port register skew (43.4 ps against
48.1), electrical (no pin over), hold, routing, DRC and LVS; it misses setup
by 38.1 ps at SS over 262 endpoints (-2.84 ns), now on the context response
paths into the miss slots' registers (`rsp_select` to a slot's `rest2`),
where eco1-r12c missed by 37.3 ps over 493 endpoints on the base's context
request path. A fifth attempt (`runs/eco.rst`, "Detoured branches on r12g
(eco1-r12h)") adds a step to the ECO rounds, at commit 373810d, that feeds
buffer branches reached by a detour from a new buffer beside their gate: it
mended the slot enable behind eco1-r12g's worst paths, but one of its moves
took a register's first buffer 63 um away, and the whole ECO sign-off run on
that round (sig-eco-r12h) read -64.7 ps over 254 endpoints and 3 slew pins
(SIGNOFF FAIL); its second round read -24.4 ps before routing. The ECO of
record therefore stays eco1-r12g, made with the ECO scripts of commit
52eb11d; `make eco` at this commit runs the rounds with the step. Release 1.1 (`doc/release.rst`, commit fd7cc2b, tag `v1.1`)
carries both revisions: **neither revision is signed off**; release 1.0
(commit 63b6cc5, tag `v1.0`) carried the r12c base and its ECO.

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
| Router memory | fits the 47 GiB build machine | 48,774,936 kB maximum resident in r12g's incremental route (12 threads, swap in use), 48,883,424 kB in r12f's, 48,954,044 kB in r12e's, 48,949,396 kB in r12c's, 48,646,996 and 48,775,232 kB in r12's full routes; 40,372 MB on jemalloc (r8), which crashed on r9 | r12g, r12f, r12e, r12c, r12, r8 |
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
| Mutants | 26 of 30 and 14 of 20 | sign-off's check cannot build (out of memory); own stand-in 23 of 30 and 15 of 20, of whose 7 survivors over all modules 4 are proved to change no output, 1 changes a row field that the interface leaves undefined and 2 are open | mut-8, prf-4 |
| Four-state check | no control output unknown after reset | pass | `make xcheck` |
| Clock-raise ECO | 0.962 ns, at most 4% of instances | round 1 on r12g, routed, views and sign-off: setup -38.1 ps at SS over 262 endpoints (-2.84 ns), met at TT (+90.1 ps) and FF (+136.4 ps), hold met (+11.7 ps at FF), port skew 43.4 ps against 48.1, no slew pin over, 492 touches (419 instances, goal 5,314), frozen, DRC and LVS pass; round 2 not run (round 1 stopped with no further repair); eco1-r12c: -37.3 ps over 493 | eco1-r12g, sig-eco-r12g, sig-eco-r12c |

Open: the ECO's setup (-38.1 ps at SS and 962 ps over 262 endpoints on eco1-r12g, on the context response paths into the miss slots; the framing header gate's clone enables, about 25 levels of logic, stay near -21 to -26 ps in every attempt, which no ECO move reaches); the detour step's move of a chain's first buffer away from a weak driver (eco1-r12h); the router's memory without swap
(48,774,936 kB maximum resident in r12g's incremental route on the 47 GiB
machine); the sign-off mutant build, which on an idle machine at one job grew
past 48.6 GB resident and 35 GB of swap in 33 min and was stopped (mut-r10c),
and in the whole run sig-r12g-whole was stopped by the out-of-memory killer
after 2,053 s; and the route and sign-off of the ECO's second round on eco1-r12h (eco2-r12h, -24.4 ps before routing; its first route attempt stopped with DRT-1231). Two items are faults of the `signoff` command and stay open as
'tool:' rows with an own check in their place: its mutant check cannot build
this design, so `scripts/mutants` stands in and CI runs it; and its RTL
comparison leaves registers that synthesis merged, recoded or held constant
without a partner (`runs/rtl_comparison.rst`; tried again on r9, r10c, r12c
and r12g with the same result), so `make rtl-compare` proves the RTL against
the synthesized netlist, which `equiv` carries to the final one. The block
is one level, so flat timing is the sign-off timing itself.
`runs/signoff.csv` holds the figures of sig-r12g and sig-eco-r12g (`--record`).
`make ci` last passed in 1,804 s (30 min) against its 20-minute aim. A whole
`make signoff` from a clean checkout, which would repeat sig-r12g-whole after
the whole flow, has not been run: it takes the whole
flow, the closing stage's five rounds with three incremental routes after
the first two full ones, the ECO round and both sign-off runs, an estimated eleven to twelve
hours on this machine from the stage times in the run record; rounds four
and five of r12g ran from r12c's third
round with the same scripts, not from a clean checkout.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). The
protocol models need Rumur (Debian package `rumur`), and the proofs of the
mutation test's survivors need SymbiYosys with Yices and Z3.

The detailed router keeps every worker of a batch, a quarter of the die,
until the batch ends, and with glibc's allocator the freed batches stay
resident. jemalloc hands them back (40,372 MB in r8), but on r9's database
the router crashed under it while loading access points, so the route and
closing stages run on glibc and log their peak with `/usr/bin/time` (Debian
package `time`). The route of r9 to zero violations peaked at 48,131,552 kB
(45.9 GiB) on the 47 GiB machine, with 1.1 GB in a swap file that the
machine had, r10b's at 48,894,988 kB (46.6 GiB) under four glibc arenas,
which also doubled its time, and the closing stage's route of r10c at
48,885,912 kB, so a route has almost no room beside it and
needs swap to be safe. The stage fails if `time` is missing. The repair
rounds of the closing stage and the ECO route the whole design again from
the global router's guides, so each holds as much as a full route and must
run alone.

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
