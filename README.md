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

![Placed layout](runs/placed.png)

The specification is in doc/: the plan with its floorplan and clocking
(`doc/spec.rst`), the ports and registers (`doc/interface.rst`), the
miss-handling protocol (`doc/protocol.rst`), the design review
(`doc/design_review.rst`) and integration notes (`doc/integration.rst`).

## Status

The block is **not signed off**. The full-size RTL, its testbench and model,
the constraints and the flow through placement meet their aims. Clock trees
were built on two earlier RTL states, and a trial route of the landing RTL
reached global route with 3,065 overflow; its detailed route was stopped by
the out-of-memory killer at 46 GB. No GDS exists yet, so the whole sign-off
run and the clock-raise ECO are not done. Open items stand in
`signoff/pending`, and the runs are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, placed | WNS no worse than -50 ps at SS, 5% OCV | -43.5 ps, TNS -13.6 ns, hold -16.8 ps | r3 (commit 44c07ac) |
| Core clock at 0.962 ns, placed | reported | -90.2 ps, 2,519 violating endpoints, 4,094 within 50 ps | r3, review finding 11 |
| Payload throughput (`throughput_gbps`) | at least 200 Gb/s | 237.9 | bench test=workload |
| Hit latency (`hit_latency_cycles`) | at most 12 cycles | 12 | bench, all runs |
| Segment interval (`segment_cycles`) | at most 2 cycles | 2.00 | bench test=workload |
| SLVT share | at most 28% of cells | 11.4% (placed) | r3 |
| Starting utilization, outline | 48%, 1.5:1 | 48.0%, die 312.17 x 209.52 um | r3 |
| Cells | about 50,000 (plan) | 109,580 after synthesis, 6 miss slots | r3 |
| `reg_clk` to `core_clk` insertion | within 30 ps | +11.9 ps at SS, +2.4 ps at FF (placement parasitics) | r2 clock tree |
| RTL coverage | 90% lines and branches | 98.6% and 98.5% | function checks of this commit |
| Mutants | 26 of 30 and 14 of 20 | sign-off's check cannot build (out of memory); own stand-in 23 of 30 and 15 of 20 | mut-6 |
| Four-state check | no control output unknown after reset | pass | `make xcheck` |
| Scan shift | every chain shifts | pass on the placed netlist of r1 (16 chains, 20,648 flops) | r1 |
| Static IR drop | 3% per rail | not run | |
| Clock-raise ECO | 0.962 ns, at most 4% of instances | not run | |

Closed at this commit: specification, protocol models, reference model, full
RTL and testbench (every bench run passes), constraints, placed timing, the
flow through placement with its checks, the four-state check and CI. Open:
routing of the current RTL (global route overflows over the east-facing
macros, see the run record "Global-route congestion over the mirrored macros"), GDS, the whole sign-off run, RTL freeze and
the ECO. Sign-off's mutant check cannot build this design, so
`scripts/mutants` stands in for it and CI runs that instead. The block is one
level, so flat timing is the sign-off timing itself. `make ci` passed in 20 min
44 s on a fresh clone of commit 382fb2c (run ci-2), with a clock-tree run
sharing the machine, and its placement repeated r3 exactly (WNS -43.5 ps).

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). The
protocol models need Rumur (Debian package `rumur`).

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
