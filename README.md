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

![Layout of run r12c: macros, M7 bands, pins and cells by unit](runs/layout.png)

The specification is in doc/: the plan with its floorplan and clocking
(`doc/spec.rst`), the ports and registers (`doc/interface.rst`), the
miss-handling protocol (`doc/protocol.rst`), the design review
(`doc/design_review.rst`) and integration notes (`doc/integration.rst`).

## Status

The block is **not signed off**. The base whose views stand is run r12c
(`runs/closure.rst`, "Third closing round: useful skew and the incremental
route (r12c)"): r10b's RTL, synthesis, placement, clock tree and route
(115,460 cells after synthesis) through the closing stage's three rounds
(commit 4c1a40a; the third round's route as run at 9fa28ed). Sign-off on
r12c (sig-r12c, every check but the mutant check, with `--record`) passes
24 checks, among them routing, DRC, LVS, IR drop, power (101.85 mW),
equivalence, gate-level simulation, hold at every corner and every clock
item (port register skew 43.9 / 36.5 / 33.3 ps at SS / TT / FF against 50,
clock-pin slew 53.5 ps against 60). It misses setup by 20.8 ps over 7 of
45,662 endpoints at SS (-0.04 ns in all), all from `ctx_req_ready` to
port-path registers, and Liberty's slew limit on 23 scan-enable pins of one
net (476.3 ps).

The closing stage's third round delays the clocks of capture registers that
repair cannot reach (useful skew: delay chains on their own clock nets,
port-path registers kept), which took the page-list paths of r12b (-48.3 ps
over 164) off the list, and routes incrementally: the router keeps the wires
of the nets that the round leaves alone, and a pin that it finds without
access point (DRT-1231) is taken up in a further attempt with that cell's
nets off too. Its route read 8 ps worse than its estimate, where the full
routes of the first two rounds read 27 to 100 ps worse. A fourth round with
detour clones on extracted wires (r12d) read -52.3 ps after its route and
was dropped. Every miss has a row in `signoff/pending`.

The clock-raise ECO ran one round on r12c's final database, routed
incrementally, with views and sign-off (`runs/eco.rst`, "Round 1 on r12c
(eco1-r12c)"): sig-eco-r12c passes 25 checks, among them `frozen`, the
touched-cell goal (578 against 5,312), port skew (42.9 ps against 48.1),
routing, DRC and LVS; it misses setup by 37.3 ps at SS over 493 endpoints,
on the base's context request path, and the slew limit on one pin
(383.0 ps). Release 1.0 (`doc/release.rst`, commit 63b6cc5, tag `v1.0`) carries both
revisions with the verdict OPEN: **neither revision is signed off**.

**RTL freeze.** The RTL was frozen at commit 44c07ac (`rtl/`, `design.json`):
109,580 cells and 14,920 um2 after synthesis, with 15,401 um2 of SRAM, which
at 48% starting utilization gives a core of 307.85 x 205.20 um (1.50:1) and a
die of 312.17 x 209.52 um (65,406 um2). The floorplan holds that outline as
fixed figures. The one change since, the early clock-gate enables, came from
the enable checks after the tree of r7 and fills the core to 49.0% (115,460
cells, run r9; `doc/integration.rst`, "RTL freeze").

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, routed | WNS not negative at SS, 5% OCV | setup -20.8 ps (7 of 45,662 endpoints, -0.04 ns, the `ctx_req_ready` paths), met at TT (+66.7 ps) and FF (+112.4 ps); hold met at every corner (+9.1 / +4.3 / +2.1 ps at SS / TT / FF); r12b: -48.3 ps (164 endpoints); r10c: -44.1 ps (61) | sig-r12c, sig-r12b, sig-r10c |
| Core clock after global route | | -14.2 ps, TNS -0.13 ns (r9: -69.9 ps, -36.5 ns) | r10b |
| Core clock after the tree | | +1.3 ps, hold met, 3,632 hold cells (r9: -52.3 ps, 3,567) | r10b |
| Core clock, placed | WNS no worse than -50 ps at SS | +33.2 ps, TNS 0 (r5: -31.9 ps) | r8 |
| Clock skew at SS | within 60 ps at every register (aim) | core_clk arrivals 367.3 to 487.7 ps after the tree (placement parasitics), 763 of 20,749 beyond 30 ps of the mean (r9: 2,004); sign-off's skew figure 152.6 ps on r12c with the third round's useful skew (sig-r10c: 88.1 ps) | r10b, sig-r12c |
| Clock slew, port skew | 60 ps at TT at every register clock pin; port registers within 50 ps of the mean | clock slew 53.5 ps, pass; port skew 43.9 / 36.5 / 33.3 ps at SS / TT / FF, pass | sig-r12c |
| Slew | within Liberty's 320 ps | 23 pins over at each corner, worst 476.3 ps at SS (scan-enable pins of two miss slots' header-gate clones on one net); r10c: 1 pin, 320.9 ps | sig-r12c, sig-r10c |
| Routing | no violation, no open or short | 0 router violations after the third closing round's incremental route; no open or short, DRC and LVS pass | r12c, sig-r12c |
| Router memory | fits the 47 GiB build machine | 48,949,396 kB maximum resident in r12c's incremental route (12 threads, swap in use), 48,746,752 kB in r12d's, 48,646,996 and 48,775,232 kB in r12's full routes, 48,131,552 kB (r9); 40,372 MB on jemalloc (r8), which crashed on r9 | r12c, r12d, r12, r12b, r9, r8 |
| IR drop | 3% per rail | VDD 1.45%, VSS 1.47% | sig-r12c |
| Payload throughput (`throughput_gbps`) | at least 200 Gb/s | 237.9 | sig-r12c bench |
| Hit latency (`hit_latency_cycles`) | at most 12 cycles | 12 | sig-r12c bench |
| Segment interval (`segment_cycles`) | at most 2 cycles | 2.00 | sig-r12c bench |
| SLVT share | at most 28% of cells | 7.2% after the closing stage | r12c |
| Starting utilization, outline | 48%, 1.5:1, die at most 65,407 um2 | 48.0% (49.0% with the early enables), die 312.17 x 209.52 um | r8, r9 |
| Cells | about 50,000 (plan) | 109,580 after synthesis (115,460 with the early enables), 6 miss slots | r5, r9 |
| `reg_clk` to `core_clk` insertion | within 30 ps | +7.8 / +2.9 / -2.2 ps at SS / TT / FF (mean insertion) | sig-r12c |
| M7 bands | a third of M7 free | no block shape in the 6 bands | own check on r5 |
| RTL coverage | 90% lines and branches | 98.6% and 98.5% | sig-r12c |
| Gate-level simulation | bench on the final netlist | pass | sig-r12c |
| Equivalence | final netlist equals synthesis | pass | sig-r12c |
| Mutants | 26 of 30 and 14 of 20 | sign-off's check cannot build (out of memory); own stand-in 23 of 30 and 15 of 20, of whose 7 survivors over all modules 4 are proved to change no output, 1 changes a row field that the interface leaves undefined and 2 are open | mut-8, prf-4 |
| Four-state check | no control output unknown after reset | pass | `make xcheck` |
| Clock-raise ECO | 0.962 ns, at most 4% of instances | round 1 on r12c, routed, views and sign-off: setup -37.3 ps at SS over 493 endpoints (-4.49 ns), met at TT and FF, hold met (+11.8 ps at FF), port skew 42.9 ps against 48.1, 1 slew pin (383.0 ps), 578 touches (492 instances, goal 5,312), frozen, DRC and LVS pass; round 2 not run (round 1 stopped with no further repair) | eco1-r12c, sig-eco-r12c |

Open: setup (-20.8 ps over 7 endpoints at SS on r12c, all from
`ctx_req_ready` to port-path registers through one gate among the miss
slots); slew (23 scan-enable pins of one net on r12c); the router's memory
without swap (48,949,396 kB maximum resident on the 47 GiB machine); the
ECO's setup (-37.3 ps at 962 ps) and one slew pin; the
sign-off mutant build, which on an idle machine at one job grew past 48.6 GB
resident and 35 GB of swap in 33 min and was stopped (mut-r10c; not tried
again, since `signoff` is unchanged); and the clock-raise ECO's second round.
Two items are faults of the `signoff` command and stay open as 'tool:' rows
with an own check in their place: its mutant check cannot build this
design, so `scripts/mutants` stands in and CI runs it; and its RTL comparison
leaves registers that synthesis merged, recoded or held constant without a
partner (`runs/rtl_comparison.rst`; tried again on r9, r10c and r12c with the
same result), so `make rtl-compare` proves the RTL against the synthesized
netlist, which `equiv` carries to the final one. The block is one level, so
flat timing is the sign-off timing itself. `runs/signoff.csv` holds the
figures of sig-r12c and sig-eco-r12c (`--record`). `make ci` last passed in 1,690 s (28 min)
against its 20-minute aim. A whole `make signoff` from a clean checkout has
not been run: it takes the whole flow, the closing stage's three rounds
with their routes, the ECO round and both sign-off runs.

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
| `make signoff` | a rebuild from a clean checkout, the whole sign-off run and the project's own checks |
| `make model` | the Murphi models of the miss protocol (outside CI) |
| `make mutant-proofs` | the equivalence proofs of the mutation test's survivors (outside CI, about 2 minutes) |
| `make review` | the figures for the design review's findings 9 to 12 at each stage |
| `make rtl-compare` | the RTL proved against the synthesized netlist, in place of sign-off's RTL comparison |
| `make hold-buffers` | hold cells of a stage database (`HOLD_STAGE`, default `cts`) by endpoint class |
| `make unit-size` | cells, flops and area by unit, and the specification's unit table held to them |
| `make unit-table` | the unit table written again from a fresh synthesis and the frozen RTL's figures (`make unit-size-frozen`) |
| `make layout-picture` | the README's layout picture from a final database (`LAYOUT_DB`) |

The test command is `make ci`, which `.ci/run` calls.
