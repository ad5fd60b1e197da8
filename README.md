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
the constraints and the flow through placement are in place. Routing, GDS and
the clock-raise ECO are not done yet. Open items stand in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.00 GHz at SS, 5% OCV | placed WNS -192.9 ps, hold -16.5 ps (not met) | ci-1 |
| Payload throughput (`throughput_gbps`) | at least 200 Gb/s | 237.9 | bench test=workload |
| Hit latency (`hit_latency_cycles`) | at most 12 cycles | 11 | bench, all runs |
| Segment interval (`segment_cycles`) | at most 2 cycles | 2.00 | bench test=workload |
| SLVT share | at most 28% of cells | 12.1% (placed) | ci-1 |
| Starting utilization, outline | 48%, 1.5:1 | 48.0%, die 311.31 x 208.98 um | ci-1 |
| Cells | about 50,000 (plan) | 108,758 after synthesis, 6 miss slots | ci-1 |
| RTL coverage | 90% lines and branches | pass | ci-1 function checks |
| Mutants | 85% and 70% caught | not run: the mutant build runs out of memory | ci-1 |
| Static IR drop | 3% per rail | not run | |
| Clock-raise ECO | 0.962 ns, at most 4% of instances | not run | |

Closed at this commit: specification, protocol models, reference model, full
RTL and testbench (every bench run passes), constraints, the flow through
placement with its checks, and CI. Open: placed setup timing, clock trees,
routing, GDS, the whole sign-off run, the mutant check and the ECO. The
block is one level, so flat timing is the sign-off timing itself. `make ci`
takes about 65 minutes, beyond the 20-minute aim, mostly the mutant build
and placement.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). The
protocol models need Rumur (Debian package `rumur`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks: function sign-off (lock, design, bench), the flow through global placement, the floorplan check and the early sign-off on the placed database |
| `make place` | synthesis, floorplan, power grid and placement into `build/tpe/` |
| `make` | every stage to GDS and the hand-off views |
| `make signoff` | a rebuild from a clean checkout, the whole sign-off run and the project's own checks |
| `make model` | the Murphi models of the miss protocol (outside CI) |

The test command is `make ci`, which `.ci/run` calls.
