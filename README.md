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

![Routed layout, M2 to M7 (run r5)](runs/routed.png)

The specification is in doc/: the plan with its floorplan and clocking
(`doc/spec.rst`), the ports and registers (`doc/interface.rst`), the
miss-handling protocol (`doc/protocol.rst`), the design review
(`doc/design_review.rst`) and integration notes (`doc/integration.rst`).

## Status

The block is **not signed off**. It is routed to GDS (run r5, commit 6a92aa7's
flow on the frozen RTL): 3 detailed-route iterations left 919 router
violations, and the sign-off run on that GDS (sig-r5, every check but the
mutant check, whose build does not fit the machine) fails on setup, hold by
11 ps at FF, clock slew, the router's last markers with their DRC and LVS
shorts, IR drop, and sign-off's comparison of the netlist with the RTL (the
same netlist is proved equal to synthesis and passes the bench at gate
level); its figures are below and in
`runs/signoff_r5.rst`, and every miss has a row in `signoff/pending`. The
clock-gate cloning that came after r5 (r7, not yet routed) takes setup after
the tree from -198.1 to -123.4 ps. The clock-raise ECO is not done.

**RTL freeze.** The RTL is frozen at commit 44c07ac (`rtl/`, `design.json`):
109,580 cells and 14,920 um2 after synthesis, with 15,401 um2 of SRAM, which
at 48% starting utilization gives a core of 307.85 x 205.20 um (1.50:1) and a
die of 312.17 x 209.52 um (65,406 um2). Later RTL changes need a reason from a
report, a review or a failing test (`doc/integration.rst`, "RTL freeze").

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, routed | WNS not negative at SS, 5% OCV | setup -318.9 ps (3,848 of 43,801 endpoints, -338.9 ns); output `ctx_req_tag[1]` -76.3 ps; hold -11.1 ps at FF (61 endpoints) | sig-r5 |
| Core clock after the tree | | -198.1 ps (r5), -123.4 ps with clock-gate cloning (r7) | r5, r7 |
| Core clock, placed | WNS no worse than -50 ps at SS | -31.9 ps, TNS -1.7 ns | r5 |
| Clock slew | within Liberty's 320 ps | 512 ps at 1,460 pins at SS (slot register clocks) | sig-r5 |
| Routing | no violation, no open or short | 919 router violations after 3 iterations; LVS 86 shorts | r5, sig-r5 |
| IR drop | 3% per rail | VDD 3.00%, VSS 3.18% at page-list data way 1 | sig-r5 |
| Payload throughput (`throughput_gbps`) | at least 200 Gb/s | 237.9 | sig-r5 bench |
| Hit latency (`hit_latency_cycles`) | at most 12 cycles | 12 | sig-r5 bench |
| Segment interval (`segment_cycles`) | at most 2 cycles | 2.00 | sig-r5 bench |
| SLVT share | at most 28% of cells | 11.6% (final) | own check on r5 |
| Starting utilization, outline | 48%, 1.5:1 | 48.0%, die 312.17 x 209.52 um | own check on r5 |
| Cells | about 50,000 (plan) | 109,580 after synthesis, 6 miss slots | r3, r5 |
| `reg_clk` to `core_clk` insertion | within 30 ps | +5.7 / -1.1 / -9.1 ps at SS / TT / FF (extracted) | own check on r5 |
| M7 bands | a third of M7 free | no block shape in the 6 bands | own check on r5 |
| RTL coverage | 90% lines and branches | 98.6% and 98.5% | sig-r5 |
| Gate-level simulation | bench on the final netlist | pass | sig-r5 |
| Equivalence | final netlist equals synthesis | pass | sig-r5 |
| Mutants | 26 of 30 and 14 of 20 | sign-off's check cannot build (out of memory); own stand-in 23 of 30 and 15 of 20 | mut-6 |
| Four-state check | no control output unknown after reset | pass | `make xcheck` |
| Clock-raise ECO | 0.962 ns, at most 4% of instances | not run | |

Open: timing (the clock-gate enables, now cloned but not yet routed, and the
slot register clock nets whose gated leaves reach 512 ps of slew), the
router's last violations and the LVS shorts, which need more router
iterations, the IR drop at the east page-list way, the RTL comparison, and
the ECO. Sign-off's
mutant check cannot build this design, so `scripts/mutants` stands in for it
and CI runs that instead. The block is one level, so flat timing is the
sign-off timing itself. `make ci` passed in 21 min 21 s on a fresh clone of
commit 10fa385 with an empty HOME (run ci-3), its placement repeating r5
exactly (WNS -31.9 ps).

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). The
protocol models need Rumur (Debian package `rumur`).

Detailed routing of the full design holds about 47 GB at its peak (run r5,
12 threads; the same at 4 and 8 threads), more than the 47 GB of the build
machine: r5 ran with a 40 GB swap file added to the machine by hand, outside
the repository. Without swap the router is killed by the out-of-memory killer
in its first pass (run r1). `make` and `make signoff` therefore need a
machine with about 64 GB of memory and swap.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks: function sign-off (lock, design, bench, coverage), the four-state check, the own mutation test, the flow through global placement, the floorplan check and the early sign-off on the placed database |
| `make place` | synthesis, floorplan, power grid and placement into `build/tpe/` |
| `make` | every stage to GDS and the hand-off views |
| `make signoff` | a rebuild from a clean checkout, the whole sign-off run and the project's own checks |
| `make model` | the Murphi models of the miss protocol (outside CI) |
| `make review` | the figures for the design review's findings 9 to 12 at each stage |

The test command is `make ci`, which `.ci/run` calls.
