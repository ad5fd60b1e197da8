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

The block is **not signed off**. At commit 0b63090 the RTL changed to mend
faults at the ports that the testbench showed with legal input: a window
command that hung the connection banks, an invalidation that missed a DDP
header waiting in the framing, message ends that stopped other connections,
a page-list miss starved by invalidations of other STags, two error events
for one segment, a cycle lost at each FPDU start, a 16-bit length sum that
wrapped, register transfers taken after `rst_n` fell, and, from a review of
the changed miss protocol, a slot's command held back by another
connection's hits and the event of an FPDU abandoned by a window write. The
mended RTL passes every run of sign-off's bench (242.9 Gb/s, 12 cycles of
hit latency, 2.00 cycles a segment) with 98.8% of lines and 98.7% of
branches covered (run fn-25, `signoff run --only lock,design,bench,coverage`
on commit 4fc07c3; fn-1 on commit 71bca19 gave the same figures with 98.6%
of branches). Its first layout, run r14 (`make` from commit bc3721b
in an empty build folder), placed at +8.4 ps and routed globally with no
overflow, but after the clock tree it missed setup by 216.4 ps (TNS -212.5
ns) on clock-gate enables that the mends had made deeper
(`runs/rtl_mends.rst`). Commit 8d49b09 gives five groups of those gates
early enables, and with them placement ends at -48.2 ps (TNS -2.24 ns; runs
r15 and r16, `make` from commits 8d49b09 and 1cf6013). Since commit 4f4c35b
the tree stage puts every register one stage below a leaf net, sizes every
tree buffer against its siblings and then the gates and leaf group buffers
against the clock's mean (`flow/tree.tcl`). With it the mended RTL's run r19
(commit 5c47afc) routed and missed setup by 180.1 ps at SS after extraction
(TNS -94.01 ns), on paths that put a select ahead of a compare or a long
wire behind a select. Commit aad15fc reworks four of them (each miss slot
compares a context response's key with its own fetches, the page-list fill
data is registered beside the slots, the page-list tags are compared with
every source at once, the walk's span is registered with its range), and
commit 3071497 mends the verdict table of the error events, whose entries
answered for numbers 128 apart. Run r20 (`make` from commit aad15fc in an
empty build folder) places at -0.9 ps (TNS -1.3 ps), ends the tree at
-43.4 ps (TNS -0.84 ns, hold met) with 599 of 22,911 registers beyond 30 ps
of the mean (r17: 1,841), global route at -101.1 ps (TNS -21.99 ns, no
overflow), and routes with no router violation in 4,361 s (31,663,412 kB at
most, 1,380,660 um). Its extracted wires miss setup by 135.7 ps at SS (TNS
-54.76 ns over 1,634 endpoints) and meet it at TT and FF (+56.3 / +136.1
ps), with hold +10.8 / +10.7 / -2.8 ps at SS / TT / FF, ahead of any closing
round. The worst paths are the slots' first-line gate enables, which
commit 4fc07c3 takes off the key compare, the region cache's write data
behind two hold buffers, the slots' second-line copies, the protection
limit from the region channel's late-clocked result registers and
`ctx_req_ready` into the request registers. r20 is of the RTL before
commits d8506ac (a register name that the RTL comparison needs) and
4fc07c3, so it is a trial and not a layout of record. Run r21 (`make` from
commit b1b14ec, the current RTL, with the closing stage of commit 5480f6d)
places with setup met (+23.6 ps), ends the tree at -14.8 ps (TNS -0.09 ns,
hold met) and global route at -46.5 ps (TNS -0.25 ns, no overflow), and
routes with no router violation in 5,125 s (31,144,584 kB). Its extracted
wires miss setup by 112.3 ps at SS (TNS -4.65 ns over 384 endpoints) and meet
it at TT and FF (+91.3 / +154.4 ps), hold +15.4 / +11.3 / -9.0 ps, ahead of
any closing round (`runs/layout_r21.png`); its first closing round reaches
-9.6 ps (TNS -72 ps over 10 endpoints, hold met) ahead of its own route.
Nothing of the mended RTL is closed, finished or signed off.
The layouts before commit 0b63090, the base r12g and its clock-raise ECO
eco2-r12i, are of the unmended RTL. The views in `views/`, the release 1.1
and the routed figures in the table below are theirs, and stand only until
the mended RTL's layout and its ECO are signed off. Sign-off on r12g (sig-r12g, every check but
the mutant check, with `--record`) passed 26 checks, among them slack (setup
+13.4 / +104.3 / +151.5 ps and hold +16.5 / +16.6 / +11.1 ps at SS / TT /
FF), electrical, clocks (port register skew 43.5 / 36.1 / 32.9 ps against
50, clock-pin slew 53.5 ps against 60), routing, DRC, LVS, IR drop (1.47%),
power (101.85 mW), equivalence and gate-level simulation, and a whole run on
r12g (sig-r12g-whole, 70 min) printed **SIGNOFF OPEN** with 28 checks passed
and only the two 'tool:' rows open. r12g is r10b's synthesis, placement,
tree and route (115,460 cells after synthesis) through the closing stage's
five rounds (`runs/closure.rst`, "Fourth and fifth closing rounds:
port-side copies and repeaters (r12e to r12g)").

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
48.9 GB to 29,973,816 kB resident (r13, on the unmended RTL, stopped after
its second closing round). r12g and r12i were routed on 570 nm gcells by the
flow of commit 42db285; r14 runs the current flow on the mended RTL.

**RTL freeze.** The RTL was frozen at commit 44c07ac (`rtl/`, `design.json`):
109,580 cells and 14,920 um2 after synthesis, with 15,401 um2 of SRAM, which
at 48% starting utilization gives a core of 307.85 x 205.20 um (1.50:1) and a
die of 312.17 x 209.52 um (65,406 um2). The floorplan holds that outline as
fixed figures. The first change since, the early clock-gate enables, came
from the enable checks after the tree of r7 and filled the core to 49.0%
(115,460 cells, run r9). The mends of commit 0b63090 and the early enables
of commit 8d49b09 after r14's tree fill it to 51.5% (127,991 cells, run
r15), and the RTL of commit 4fc07c3 to 51.6% (128,739 cells, run r21), over
the 48% target, since a core sized to 48% would pass the die
limit (`signoff/pending`, `floorplan_utilization`;
`doc/integration.rst`, "RTL freeze").

Runs r5 to r13, the sig-* runs and the ECO runs are of the unmended RTL, and
r14 to r21, ana21r, ana21h, the trials t16a to t16d and g17b to g17d, fn-1, fn-21 to fn-25, mut-11, mut-16, mut-20, mut-25,
sig-mut26, sig-rtl26 and prf-14 of the mended one.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, routed | WNS not negative at SS, 5% OCV | mended RTL of commit 4fc07c3, r21 after detailed route, before the closing stage: -112.3 ps at SS, TNS -4.65 ns over 384 endpoints, +91.3 / +154.4 ps at TT / FF, hold +15.4 / +11.3 / -9.0 ps; its first closing round -9.6 ps (TNS -72 ps) ahead of routing; r20 (a trial): -135.7 ps, TNS -54.76 ns (r19: -180.1 ps, TNS -94.01 ns); unmended r12g: setup met at every corner: +13.4 / +104.3 / +151.5 ps at SS / TT / FF in func; hold met at every corner (+16.5 / +16.6 / +11.1 ps); r12c: -20.8 ps (7 of 45,662 endpoints); r12b: -48.3 ps (164) | ana21r, r21, r20, r19, sig-r12g, sig-r12c, sig-r12b |
| Core clock after global route | | mended RTL of commit 4fc07c3: -46.5 ps, TNS -0.25 ns, no overflow (r21); r20: -101.1 ps, TNS -21.99 ns (r17: -96.2 ps, TNS -44.96 ns); unmended: -14.2 ps, TNS -0.13 ns (r9: -69.9 ps, -36.5 ns) | r21, r20, r17, r10b |
| Core clock after the tree | | mended RTL of commit 4fc07c3: -14.8 ps, TNS -0.09 ns, hold met (r21); r20: -43.4 ps, TNS -0.84 ns (r17: -50.9 ps, TNS -7.48 ns); unmended: +1.3 ps, hold met, 3,632 hold cells (r9: -52.3 ps, 3,567) | r21, r20, r17, r10b |
| Core clock, placed | WNS no worse than -50 ps at SS | mended RTL of commit 4fc07c3: +23.6 ps, setup met (r21); with the compares ahead of selects alone -0.9 ps, TNS -1.3 ps (r20); with the early enables alone -48.2 ps, TNS -2.24 ns (r15); without them +8.4 ps (r14); unmended: +33.2 ps (r5: -31.9 ps) | r21, r20, r15, r14, r8 |
| Clock skew at SS | within 60 ps at every register (aim) | mended RTL: core_clk arrivals 318.8 to 452.3 ps after the tree (placement parasitics), 599 of 22,911 beyond 30 ps of the mean (r20; r17: 1,841 of 22,966); unmended: core_clk arrivals 367.3 to 487.7 ps after the tree (placement parasitics), 763 of 20,749 beyond 30 ps of the mean (r9: 2,004); sign-off's skew figure 152.7 ps on r12g with the closing rounds' useful skew (sig-r10c: 88.1 ps) | r20, r17, r10b, sig-r12g |
| Clock slew, port skew | 60 ps at TT at every register clock pin; port registers within 50 ps of the mean | clock slew 53.5 ps, pass; port skew 43.5 / 36.1 / 32.9 ps at SS / TT / FF, pass | sig-r12g |
| Slew | within Liberty's 320 ps | no pin over at any corner (worst 293.4 ps at SS); r12c: 23 pins, worst 476.3 ps | sig-r12g, sig-r12c |
| Routing | no violation, no open or short | 0 router violations after the fifth closing round's incremental route; no open or short, DRC and LVS pass | r12g, sig-r12g |
| Router memory | fits the 47 GiB build machine | 31,430,560 kB maximum resident in r19's route of the mended RTL (12 threads, 1 h 19 min, no violation after 7 iterations); 29,973,816 kB in r13's route to no violation (12 threads, gcells of 1,140 nm, 1 h 40 min), about 19 GB free beside it; with 570 nm gcells 48,774,936 kB in r12g's incremental route (swap in use), 48,646,996 and 48,775,232 kB in r12's full routes | r19, r13, r12g, r12 |
| IR drop | 3% per rail | VDD 1.45%, VSS 1.47% | sig-r12g |
| Payload throughput (`throughput_gbps`) | at least 200 Gb/s | 242.9 (unmended RTL: 237.9) | fn-25 (sig-r12g) |
| Hit latency (`hit_latency_cycles`) | at most 12 cycles | 12 | fn-25 |
| Segment interval (`segment_cycles`) | at most 2 cycles | 2.00 | fn-25 |
| Receive pace | one beat per cycle on hits, max(n, P) + 1 cycles a TCP segment of n beats and P payload beats | met by segments whose FPDUs start on beat edges and by one or two connections' segments that continue FPDUs (1,024-byte FPDUs in 64-byte segments 3.00 against 3.00); FPDU boundaries inside beats miss, for example 5.97 against 5.00 cycles for FPDUs of 52 and 76 bytes and 22.97 against 15.00 for five of 76 and one of 68 (`signoff/pending`, `receive_pace`) | pace-27 (`make pace`) |
| SLVT share | at most 28% of cells | 7.2% after the closing stage | r12g |
| Starting utilization, outline | 48%, 1.5:1, die at most 65,407 um2 | 54.5% with the current RTL (51.6% in r21), over the target and listed (48.0% at freeze), die 312.17 x 209.52 um | r23, r21, r8, r9 |
| Cells | about 50,000 (plan) | 144,992 after synthesis of the current RTL (r23; 128,739 in r21 before the kept CRC runs; 109,580 at freeze), 6 miss slots | r23, r21, r5 |
| `reg_clk` to `core_clk` insertion | within 30 ps | +7.8 / +2.9 / -2.1 ps at SS / TT / FF (mean insertion) | sig-r12g |
| M7 bands | a third of M7 free | no block shape in the 6 bands | own check on r5 |
| RTL coverage | 90% lines and branches | 98.8% and 98.7% | fn-25 |
| Gate-level simulation | bench on the final netlist | pass | sig-r12g |
| Equivalence | final netlist equals synthesis | pass | sig-r12g |
| Mutants | 26 of 30 and 14 of 20 | sign-off's check cannot build (out of memory; tried again on commits 1cf6013 and 47e4c2f, mut-16 and sig-mut26); own stand-in 24 of 30 and 15 of 20, of whose 6 survivors over all modules 3 are proved to change no output, 1 changes a row field that the interface leaves undefined and 2 are open; 1 of the 5 control survivors is proved; its gate passes, open, on the figures listed in `signoff/pending` | mut-11, prf-14 |
| Four-state check | no control output unknown after reset | pass | `make xcheck` |
| Clock-raise ECO | 0.962 ns, at most 4% of instances | two rounds on r12g, routed, views and sign-off: setup -37.5 ps at SS over 194 endpoints (-2.15 ns), met at TT (+89.6 ps) and FF (+135.4 ps), hold met (+12.0 ps at FF), port skew 43.6 ps against 48.1, no slew pin over, 597 touches (511 instances, goal 5,314), frozen, DRC and LVS pass; eco1-r12g: -38.1 ps over 262 | eco2-r12i, sig-eco-r12i, sig-eco-r12g |

Open: the layout of the mended RTL (the trial r20 routed and missed setup
by 135.7 ps at SS ahead of the closing stage, and its first closing round
reached -77.8 ps ahead of routing; run r21 of the current RTL placed with
setup met, +23.6 ps, and its tree and global route are running),
its closing rounds, views, whole sign-off run, clock-raise ECO and the ECO's
sign-off; the receive pace of TCP segments whose FPDU boundaries fall inside
beats (`receive_pace`: the CRC unit and the payload packer take one FPDU a
pass, and taking both ranges of a beat in one cycle was sized at about
11,000 cells on the paths that bind the clock); the starting use of the core
(51.6% against 48%); the merge of a segment's CRC and lookup errors, which
holds four lookup errors and the last 32 verdicts, so that a fifth error
held at once, or a discard 32 or more segments behind the newest verdict,
still gives two events for a bad CRC ("Interface of the tagged-placement
engine", Errors); the fence queue, whose 8 entries let 13 message ends wait
behind one parked segment before the stream stops, since no finite store
holds every message end that one TCP segment can carry ("Miss-handling
protocol", Order); the ECO's setup on the unmended RTL (-37.5 ps at SS and
962 ps over 194 endpoints on eco2-r12i, on the framing-to-CRC paths); the
router's memory in the incremental routes of the closing and ECO rounds on
1,140 nm gcells, not yet measured (r13's route 29,973,816 kB and its first
two closing rounds' full routes 32,007,400 and 33,499,468 kB, against
49,490,100 kB of memory); the sign-off mutant build, which on an idle
machine at one job grew past 48.6 GB resident and 35 GB of swap in 33 min
and was stopped (mut-r10c), and on the mended RTL reached 42.1 GB in 25 min
and was stopped (sig-mut26), and in the whole run sig-r12g-whole was stopped
by the out-of-memory killer after 2,053 s. Two items are faults of
the `signoff` command and stay open as 'tool:' rows with an own check in
their place: its mutant check cannot build this design, so `scripts/mutants`
stands in and CI runs it; and its RTL comparison leaves registers that
synthesis merged, recoded or held constant without a partner
(`runs/rtl_comparison.rst`; tried again on r9, r10c, r12c and r12g with the
same result, on the mended RTL with r21's placed netlist, sig-rtl26, and on r12g with those registers listed under `[[retimed]]`,
sig-retimed1, with no change), so `make rtl-compare` proves the RTL against
the synthesized netlist, which `equiv` carries to the final one. The block
is one level, so flat timing is the sign-off timing itself.
`runs/signoff.csv` holds the figures of sig-r12g and sig-eco-r12i (`--record`).
`make ci` last passed in 2,113 s (35 min, commit 679b08a, in a clean clone with an empty HOME, on an otherwise idle machine) against its 20-minute aim.

**Clean checkout.** r14 is `make` from commit bc3721b in an empty build
folder on a new build machine, so it also repeats the flow from a clean
start. r13, `make signoff` in a clean clone of commit 84d52ac on the
unmended RTL, repeated r12g's synthesis to global route byte for byte (MD5)
and ran its route and first two closing rounds before it was stopped. No
whole sign-off run is yet repeated from a clean checkout. `make` takes the
build up from the last stage or closing round that ended, since each leaves
a stamp that holds a hash of its inputs.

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
| `make pace` | the bench's receive-pace case of TCP segments with FPDU boundaries inside beats, a listed miss (outside CI) |
| `make mutant-proofs` | the equivalence proofs of the mutation test's survivors (outside CI, about 2 minutes) |
| `make review` | the figures for the design review's findings 9 to 12 at each stage |
| `make rtl-compare` | the RTL proved against the synthesized netlist, in place of sign-off's RTL comparison |
| `make hold-buffers` | hold cells of a stage database (`HOLD_STAGE`, default `cts`) by endpoint class |
| `make unit-size` | cells, flops and area by unit, and the specification's unit table held to them |
| `make unit-table` | the unit table written again from a fresh synthesis and the frozen RTL's figures (`make unit-size-frozen`) |
| `make layout-picture` | the README's layout picture from a final database (`LAYOUT_DB`) |

The test command is `make ci`, which `.ci/run` calls.
