Closure of the routed block
===========================

The routed block of r5 failed sign-off on slack, clocks, electrical, routing,
DRC, LVS, IR drop, the RTL comparison and the record (sig-r5, "Sign-off run
on the routed layout of r5"). This record follows each class through the runs
that came after it. Figures are at the SS corner with 5% OCV and 30 ps setup
uncertainty unless a column says otherwise, and each names its run. Runs r7
and r8 build the frozen RTL of commit 44c07ac, and r9 the RTL with early
clock-gate enables (doc/integration.rst, "RTL freeze").

.. list-table::
   :header-rows: 1

   * - Run
     - Starts from
     - Change
   * - r7
     - placement of r5
     - clock gates over 24 registers cloned beside their registers
   * - r8
     - synthesis of r5
     - timing-driven global placement, output registers at their pins, ``ctx_``
       pins clear of the region channel's mouth, two M7 pairs in each gap
       between the NIC bands, clock gates and leaf groups one stage below the
       tree's leaf nets, router on jemalloc
   * - r9
     - RTL with early clock-gate enables
     - r8's flow, scan chains reordered by clock driver after the tree, clock
       tree held from repair

Placement and ports
-------------------

Global placement now runs timing driven, and each register that drives an
output alone, directly or through one inverter or buffer, stands beside its
pin for the second placement (864 cells in r8). Setup repair after placement
then starts from -176.0 ps (r8) against -736.1 ps (r5), and ends met:

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS
     - TNS
     - Hold WNS
     - Under 50 ps
     - SLVT share
     - Runtime
   * - r5
     - -31.9 ps
     - -1.7 ns
     - -16.8 ps
     - not recorded
     - 11.6% (final)
     - 9 min, 8 threads
   * - r8
     - +33.2 ps
     - 0
     - -11.5 ps
     - 266
     - 5.1%
     - 33 min, 6 threads

Since repair holds a 38 ps margin toward the raised clock, +33.2 ps at
1,000 ps is about -5 ps at 962 ps on placement parasitics. In r5 the 17
outputs over their load limit (31.7 against 23.0 fF) were driven by
synthesized cells (``_115768_`` the worst), not by the port buffers that
placement adds, so about 20 fF of wire lay between driver and pin. With the
output registers at their pins, no output of r8 is over its limit (sig-r8).

Clock trees
-----------

The tree builder hangs a clock gate on the tree like a register and builds
the gate's own subtree below it. With clones of at most 24 registers (r7) the
gate's clock still came 190 ps before the registers that launch its enable
(a leaf buffer and a root buffer below each clone), and the builder delayed
every ungated branch by up to four buffers to match, so the mean insertion
rose to about 550 ps. In r8 the tree is built on the two clock ports only, so
that each clone drives its registers directly. Every register then sits one
stage below a leaf net: a gated one behind its clock gate and an ungated one
behind a buffer of its own leaf group (182 group buffers). Gates and group
buffers are sized in four passes toward the mean arrival of their clock.
Trials on r5's placement: hanging the gates on their leaf buffers' inputs
instead (ctsA) loaded the level-4 nets and spread core_clk arrivals from
402.6 to 548.5 ps, with 4,504 registers beyond 30 ps of the mean; the leaf
groups (ctsB) gave 389.7 to 510.7 ps and 1,563.

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk at SS: min / mean / max
     - Beyond 30 ps of the mean
     - At FF: min / mean / max
     - reg_clk minus core_clk, SS / FF
     - SRAM clocks from the mean, SS
     - Setup after the tree
     - Hold cells (scan links / SRAM / other)
   * - r5
     - 435.1 mean; skew 226 ps (own check)
     - not counted
     - 263.7 mean
     - +28.7 / +7.0 ps
     - +62 to +125 ps
     - -198.1 ps, -64.7 ns
     - 13,340 (9,227 / 609 / 3,504)
   * - r7
     - not counted
     - not counted
     - not counted
     - +14.6 / +1.7 ps
     - not counted
     - -123.4 ps, -31.3 ns
     - 12,811 (9,355 / 472 / 2,984)
   * - r8
     - 349.5 / 411.4 / 515.5 ps
     - 6,053 of 20,749
     - 192.2 / 219.6 / 282.2 ps
     - +21.5 / +1.1 ps
     - +16.5 to +107.2 ps
     - -88.6 ps, -32.7 ns
     - 11,016 (7,809 / 287 / 2,920)
   * - r9
     - 378.8 / 424.2 / 500.1 ps
     - 2,004 of 20,749
     - 197.1 / 222.3 / 268.5 ps
     - -1.2 / -6.4 ps
     - -2.9 to +32.9 ps
     - -52.3 ps, -10.9 ns; hold met (+12.0 ps)
     - 3,567 (876 / 128 / 2,563)

Tree figures of r8 are after the tree stage's repair, with placement
parasitics. Before that repair the same tree read 390.2 to 515.4 ps with
2,647 registers beyond 30 ps: repair resized gates and group buffers to mend
enable and hold paths, which moved clock arrivals. r9 therefore holds every
tree cell from repair (dont_touch) and measures the SRAM clocks against the
mean of the moment. Hold cells are counted in each database by the script
``scripts/hold_buffers.tcl`` (make hold-buffers), by the endpoint that a chain
of hold buffers pads. The earlier records took the hold repair's summary line
(3,748 on r5, 9,847 on r7), which counts far fewer than the database holds.

Scan links carry 71% of the hold cells in r8. The chains are stitched by
location before the tree, so neighbours sit under different gates or leaf
groups and differ by the tree's skew. r9 reorders each chain after the tree so
that the flops of one clock driver follow each other: a trial on ctsA's tree
gave 79 to 190 clock groups a chain of 1,382 flops, and the scan-shift check
passed on that netlist (16 chains, 20,961 flops).

The tree is not yet within the specification's bars: arrivals spread over
166 ps at SS against an aim of 60, and the SRAM clocks still land up to 107 ps
late.

Setup and hold
--------------

.. list-table::
   :header-rows: 1

   * - Run, stage
     - Setup WNS
     - TNS
     - Failing enables (worst)
     - Failing other endpoints (worst)
     - Hold WNS
   * - r5, global route
     - -266.5 ps
     - -196.9 ns
     - not counted
     - not counted
     - +6.5 ps
   * - r7, global route
     - -232.7 ps
     - -110.3 ns
     - 218 (-227.4 ps)
     - 1,640 (-179.5 ps)
     - +12.0 ps
   * - r8, global route
     - -78.0 ps
     - -11.5 ns
     - 127 (-77.2 ps)
     - 407 (-46.0 ps)
     - +12.0 ps

The class counts come from a separate session on the stage database with
global-route parasitics. On r8 the worst enables are the placement output and
skid gates (-77.2 and -70.2 ps), the framing CRC-state and job gates (-70.5
and -65.7 ps) and the hold-queue entries (-39.6 ps), whose enables run through
20 to 35 cells of arbitration. The RTL of r9 takes all but the hold-queue
entries to early enables (doc/integration.rst, "RTL freeze").

Routing and router memory
-------------------------

In r5 the ``ctx_`` pins began over the region channel's mouth, where both upper
region ways face their pins into the 25 um channel and the cache's shared
registers stand in columns. The router's first pass left most of its
violations there. r8 starts the ``ctx_`` pins 10 um east of the channel, over the
east ways and the corridor, and places with timing. Global route then needed
4 extra iterations and 1 min 38 s to reach zero overflow (r5: 5,441 overflow
after the first pass). The first detailed-route pass of r8 left fewer
violations than r5's on every layer above M2, with 15% less wire:

.. list-table::
   :header-rows: 1

   * - Run
     - Wire after the first pass
     - Iteration 0
     - Iteration 1
     - Iteration 2
     - Iteration 3
     - Peak memory
     - Threads
   * - r5
     - 1,332,863 um
     - 52,439
     - 10,198
     - 8,294
     - 919
     - 46,762 MB (glibc)
     - 12
   * - r7
     - 1,382,384 um
     - 75,611
     - 30,884
     - 27,886
     - 20,142
     - 41,203 MB (jemalloc)
     - 8
   * - r8
     - 1,134,832 um
     - 39,531
     - 5,696
     - 3,991
     - 176
     - 40,372 MB (jemalloc)
     - 12
   * - r9
     - 1,233,170 um (routed)
     - 42,498
     - 6,615
     - 4,802
     - 176
     - 48,131,552 kB maximum resident (glibc)
     - 12

Shorts after the first pass fell from 1,141 to 284 on M6, from 350 to 94 on
M5 and from 1,730 to 734 on M4 (r5 against r8). Most of what is left is on M2
(11,862 end-of-line keep-outs of 39,531), at the cells' pin access, spread
over the die.

The router's memory grows through each quarter of an iteration and falls at
its end: every worker of a batch is kept until the batch ends, and a batch
covers a quarter of the die. With glibc's allocator the freed batches stayed
resident (42,833 MB after r5's first pass); with jemalloc the router fell
back to about 2,900 MB after each pass and peaked at 38,745 to 41,203 MB
within one (r7, r8; the router's figures, in MiB). The whole route of r8 took
73 min on 12 threads, with a maximum resident size of 41,341,560 kB by
``/usr/bin/time``.
The peak follows the die's area and layers, not the thread count, so it is
the same at 4, 8 and 12 threads. The route stage runs on jemalloc and logs
its peak with ``/usr/bin/time``. On the 47 GiB machine that leaves about
6 GiB beside the router, so nothing else large may run with it.

The route of r8 was cut at 3 iterations, as r5's was, so that the two compare
at one setting and the run fits the session.

r9 ran at the flow's own setting of 64 iterations and ended with no
violation after nine, in 53 min 20 s of routing on 12 threads (59 min 31 s
for the stage)::

    iteration   0      1      2      3    4    5    6    7    8
    violations  42,498 6,615  4,802  176  22   4    2    2    0

Under jemalloc the router crashed while it loaded r9's database (signal 11 in
``io::Parser::setAccessPoints``, before any routing), in three of four
attempts at 2 and 12 threads, with zeroed allocations too. It never crashed
under glibc, on which the route and closing stages now run. The price is
the memory that glibc keeps: the router peaked at 47,003 MB by its own
count, and ``/usr/bin/time`` gave 48,131,552 kB (45.9 GiB) maximum resident
on the 47 GiB machine, where 1.1 GB went to the swap file. The route to zero
violations is done. Its memory does not leave room on this machine: with no
swap, the stage has about 1 GiB to spare, and nothing else may run beside it.

Sign-off on r8
--------------

Sign-off's timing, electrical and IR checks ran on r8's GDS after fill (run
sig-r8, ``--only slack,clocks,electrical,ir``, 8 jobs). Against sig-r5:

.. list-table::
   :header-rows: 1

   * - Check
     - sig-r5
     - sig-r8
   * - Setup at SS
     - -318.9 ps, 3,848 endpoints, -338.9 ns
     - -89.7 ps, 838 of 44,534 endpoints, -15.5 ns
   * - Hold at FF
     - -11.1 ps, 61 endpoints
     - -2.0 ps, 4 endpoints
   * - Pulse width, output setup
     - -41.5 ps; -76.3 ps at ``ctx_req_tag[1]``
     - pass
   * - Slew over 320 ps at SS
     - 1,460 pins, worst 512.3 ps (slot register clocks)
     - 251 pins, worst 420.3 ps (a placement buffer's input)
   * - Outputs over their load limit
     - 17
     - none
   * - IR drop, VDD / VSS
     - 3.001% / 3.18%
     - 1.32% / 1.39%
   * - Clocks
     - slew 500.8 ps at TT; port skew 97.8 ps
     - slew 161.8 ps at TT, 806 pins over 60 ps; port skew 89.9 ps at SS
       (95 of 1,924 over 50 ps), 65.5 at TT, 51.5 at FF

The run's verdict lines::

    OPEN  electrical   7 of 13 items passed, 468 s
    OPEN  slack        33 of 36 items passed, 470 s
    FAIL  ir           2 of 3 items passed, 694 s
            fail pending/*: nothing fails under the pending row tpe:ir: remove the row
    OPEN  clocks       11 of 16 items passed, 1488 s
    SIGNOFF FAIL tpe (not signed off): 0 passed; failed: ir; open: slack, clocks, electrical

The ``ir`` check failed only because its pending row was still listed, and
the row is removed. The worst setup path now runs from the miss unit's ``t5_q`` to a region way's
write-data register::

    Startpoint: u_lookup.u_miss.t5_q[4]$_SDFF_PN0_
    Endpoint: u_lookup.u_region_cache.g_way[0].u_sram.wdata[33]$_DFF_P_
                                        1.4020   data arrival time
                                        1.3123   data required time

The four hold misses are SRAM inputs (the worst
``u_lookup.u_pagelist_cache.g_way[0].u_data.u_macro/wd_in[27]``). The IR drop
now has two M7 pairs in every gap between bands, twelve supply pin shapes
on each rail against six.

Not run on r8: DRC, LVS, the router markers, the RTL comparison, gate-level
simulation, equivalence, power, structure and the rest of the whole run, and
the project's own checks (scan shift, M7 bands, clock insertion). r9's clock
tree stage first stopped in its setup repair with ODB-0370: the flow had set
the clock gates dont_touch to keep repair from resizing them, and repair then
could not buffer a gate's enable. The gates are now left to the dont_use list,
and the second attempt ended in 38 min with setup -52.3 ps (TNS -10.9 ns) and
hold met, against -88.6 ps and -60.9 ps on r8. With the tree held from
repair, its arrivals after repair are those it was built with. The scan
chains in clock order took the hold cells on scan links from 7,809 (r8) to
876, and all hold cells from 11,016 to 3,567. The worst enable left is
-45.3 ps.

Routed r9 and the closing stage
-------------------------------

Global route of r9 ended at -69.9 ps with TNS -36.5 ns (r8: -78.0 ps,
-11.5 ns) and hold at +9.8 ps. TNS rose because the early enables move the
exact load onto each register's data input: a gate's one failing enable
became a hundred failing registers behind it, each with the same slack. The
detailed route then ended with no violation (above), and on its extracted
wires the block read -113.4 ps, TNS -59.6 ns over 1,584 endpoints, and hold
-21.4 ps over 48 endpoints.

The new closing stage (``make close``) extracts the routed database in a
session of its own and reads the wires back at both corners. On r8 that gave
-89.7 ps, -15.5 ns and hold -2.0 ps, equal to sign-off's figures on r8's GDS,
so the stage times what sign-off will. It first swaps Vt flavours only: L and
SL cells differ only in their implant layer, so a swap keeps every pin, route
and via, and the extracted wires stay valid. The resizer's Vt move also took
21 cells into another family (a hold buffer HB4xp67 to BUFx4, for one), whose
pins lie elsewhere. The stage undoes those and checks that nothing else
changed. On r9:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS
     - TNS
     - Failing endpoints
     - Hold WNS
     - SLVT share
   * - routed
     - -113.4 ps
     - -59.6 ns
     - 1,584
     - -21.4 ps
     - 6.1%
   * - after 1,466 Vt swaps
     - -110.8 ps
     - -36.8 ns
     - 997
     - -21.4 ps
     - 7.3%

The worst paths hardly move, because they are clock paths more than logic.
The worst runs from the miss unit's ``rsp_select[1]`` to a slot's ``rest2``
register. Its launch clock arrives at 556.9 ps and its capture clock at
375.4 ps, so 181 ps of the 1,000 ps go to skew::

    clkbuf_4_13__f_clk/Y (BUFx12)         10 loads  50.7 fF   301.0 ps
    clkbuf_leaf_97_clk/Y (BUFx12)          4 loads  13.5 fF   447.3 ps
    u_rsp_gate.u_icg_clone_4/GCLK (ICGx5) 20 loads  45.0 fF   508.2 ps
    rsp_select[1]/CLK                     slew 183.8 ps       556.9 ps

The leaf buffer stands far from its driver (146 ps to its output), and the
response gate's clone drives 20 registers that the placer has pulled apart
towards the six slots. Routed, core_clk arrives at the registers from 383.8
to 556.9 ps at SS (mean 420.9 ps, 3,473 of 20,749 beyond 30 ps) and from
198.0 to 326.4 ps at FF; reg_clk's mean is 1.8 ps before core_clk's at SS
and 6.9 ps at FF. The failing setup endpoints gather in the miss slots'
``rest2`` (310) and ``page2`` (369) registers, the lookup's ``next_page`` and
``first_page`` (64 each) and the slots' gate enables. Hold fails on 48
endpoints, scan links and slot registers, worst a framing scan input at
-21.4 ps, which Vt swaps cannot mend.

What the swaps leave goes to a repair round on the same extracted wires
(``ECO_ROUND=close`` of ``flow/eco.tcl``): electrical repair, setup repair by
Vt, sizing, buffering and load splitting, hold buffers, legalization with the
other cells locked, the changed nets' wires taken off, and an incremental
detailed route.
On r9 that round found little to do on the data paths. Electrical repair
buffered 60 nets over their slew limit, one setup step over all 1,319 failing
endpoints resized 118 cells and added 42 buffers and then read -119.6 ps on
placement estimates for the changed nets, and hold repair added 6 buffers and
left -15.2 ps (RSZ-0064). It touched 492 cells (0.38%) and took 365 s to its
pre-route checkpoint, where it stopped: 33.6 GB were free against the 40 GB
that the incremental route needs, since the sign-off run below held the rest.

Taken up after the sign-off run, the incremental route left 4,437 violations
after its first pass and 129 after its second, and then stopped with
DRT-1231: the scan input of ``response_region[141]`` in slot 0, a flop whose
D pin had gained a hold buffer, had no access point. The router takes pin
access only for the pins of the nets that it must route, and a worker that
rips up the flop's other nets then finds none. The round now also takes off
the wires of every other net of a cell on an unrouted net, and of the cells
beside a changed cell in its row (8,041 more nets on r9). The second attempt
left 26,571 violations after its first pass and 2,044 after its second, and
stopped with DRT-1231 again, now at the scan input of the page-list cache's
``walk_last_q[22]``, a flop that is neither on an unrouted net nor beside a
changed cell (33 min, 48,916,272 kB maximum resident). So the pin access that
the router builds for an incremental route can miss pins far from any
change, and taking off more wires only moves the failure. The closing
round's routed figures, and the sign-off of the repaired layout, are still to
come. The next attempt should run the router's pin access over the whole
design first (``pin_access`` before ``detailed_route``), or take the repaired
netlist through a full detailed route from the guides.

Sign-off on r9
--------------

Sign-off ran every check but the mutant check on r9's GDS after the Vt swaps
and fill (run sig-r9vt, 6 jobs, 56 min)::

    PASS  placement, macros, grid, power, ir, equiv, gatesim, structure,
          crossings, size, corners, parasitics, sdc, constrained, exceptions,
          goals, design, bench, coverage, lock
    FAIL  routing      6 of 7 items passed, 2176 s
    FAIL  drc          3 of 4 items passed, 2207 s
    FAIL  lvs          7 of 8 items passed, 380 s
    ERROR rebuilt      0 of 1 items passed, 0 s
    OPEN  rtl          3 of 6 items passed, 3372 s
    OPEN  slack        29 of 36 items passed, 607 s
    OPEN  clocks       11 of 16 items passed, 2079 s
    OPEN  electrical   7 of 13 items passed, 604 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL tpe (not signed off): 20 passed; failed: routing, drc, lvs,
    rebuilt; open: rtl, slack, clocks, electrical, record; ...; not run: mutants

Routing, DRC and LVS failed only because their pending rows were still
listed: every other item passed, with no open or short, no DRC marker in the
judged rules on 135 of the 672 windows, and every pin on its net. The rows are
removed. ``rebuilt`` found no views because they were being built beside the
run; ``make views`` then wrote them from the same database, they were
committed, and ``rebuilt`` passed on them (sig-r9vt-rebuilt, 5 of 5). The
``rtl`` check was tried again and fails as before on merged, recoded and
constant registers (8 of 597 outputs, 18,196 of 20,673 registers, 392 RTL
registers without a partner), so its 'tool:' row stands.

.. list-table::
   :header-rows: 1

   * - Check
     - sig-r8
     - sig-r9vt
   * - Setup at SS
     - -89.7 ps, 838 of 44,534 endpoints, -15.5 ns
     - -110.8 ps, 1,010 of 44,534 endpoints, -36.9 ns
   * - Hold
     - -2.0 ps at FF, 4 endpoints
     - -12.8 ps at FF (45), -11.7 ps at SS (2), -6.6 ps at TT (1)
   * - Clock slew at TT
     - 161.8 ps, 806 pins over 60 ps
     - 247.7 ps, 1,183 pins over 60 ps
   * - Port register skew, SS / TT / FF
     - 89.9 / 65.5 / 51.5 ps
     - 127.5 / 117.6 / 112.9 ps (122, 116 and 82 of 1,954 over 50 ps)
   * - Slew over 320 ps, SS / TT / FF
     - 251 / 63 / 137 pins
     - 226 / 61 / 86 pins, worst 422.3 ps at clock-gate SE pins
   * - IR drop, VDD / VSS
     - 1.32% / 1.39%
     - 1.29% / 1.38%
   * - Router violations, DRC, LVS
     - 176 after 3 iterations; not run
     - 0; pass; pass
   * - Power at 1 GHz
     - not run
     - 96.8 mW

The worst port register, hold path and clock slew all lie under the miss
unit's clock-gate clones, whose registers the placer spread toward the six
slots. The worst slew is on the SE pins of the slots' header-gate clones,
at the end of the scan-enable net.

The tree of r10
---------------

r9's routed tree was read stage by stage on its extraction: each clock-gate
clone and leaf-group buffer with its registers' spread (half-perimeter of
their places), the time from its clock pin to its registers and the arrival at
its input. The 868 clones drove 16,821 registers over 37.2 um on average (up
to 180.7 um) and took 49.8 ps on average; the 187 group buffers drove 4,140
registers over 21.8 um in 33.3 ps. The clone's delay follows its spread:

.. list-table::
   :header-rows: 1

   * - Spread of the stage's registers
     - Stages
     - Registers
     - Clock pin to registers, mean
   * - under 20 um
     - 314
     - 6,698
     - 39.4 ps
   * - 20 to 30 um
     - 270
     - 5,240
     - 44.4 ps
   * - 30 to 40 um
     - 223
     - 4,323
     - 47.6 ps
   * - 40 to 60 um
     - 97
     - 1,884
     - 49.6 ps
   * - 60 to 100 um
     - 116
     - 2,195
     - 59.7 ps
   * - 100 um and more
     - 35
     - 621
     - 79.3 ps

The stages over 60 um hold 2,816 registers, where sign-off found 1,183
clock pins over 60 ps of slew at TT. Clock gates had been cut into clones by
count alone (24 registers, in strips sorted by place). r10 cuts each gate's
registers in halves across their longer side until a part holds at most 20
registers within 24 um, so 1,861 clones in place of 733, and builds leaf
clusters of 20 within 24 um (40 before). The worst SE-pin slew of sig-r9vt
(422 ps) lay on a test-enable net of 51 clone pins over 106 by 51 um, which
the clones had loaded after placement's repair: the tree stage now runs
``repair_design`` after the tree, and global route's repair keeps a 20%
margin under Liberty's slew limit.

Trials on r9's placement, tree only (``FLOW_CTS_TREE_ONLY``, placement
parasitics, before the tree stage's timing repair; arrivals as the tree
report reads them, see the note below):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - core_clk at SS: min / mean / max
     - Beyond 30 ps, SS / FF
     - Clock-pin slew at SS, worst (pins over 60 ps)
     - Setup before repair
   * - r9
     - 24 registers a clone by count, 40 um leaf clusters
     - 378.8 / 424.2 / 500.1 ps
     - 2,004 / 485
     - not read
     - -275.6 ps, -322.1 ns
   * - t10V1
     - clones and leaf clusters of 20 within 24 um
     - 387.1 / 424.9 / 504.6 ps
     - 1,271 / 105
     - 78.7 ps (55)
     - -392.9 ps, -767.9 ns
   * - first r10 tree
     - t10V1, and every stage over 25 ps late hung on the net above its leaf
     - stopped: the worst stage went from 74.5 to 223.1 ps off the mean
     - (547 then 615 stages moved)
     -
     -
   * - t10V2
     - t10V1, stages over 40 ps late hung one level up, one a net
     - 376.5 / 427.2 / 529.5 ps
     - 2,198 / 587
     - 78.7 ps (23)
     - -408.5 ps, -792.7 ns
   * - t10V3
     - t10V1, the builder's gate clusters at 20 within 24 um
     - the tree builder crashed
     -
     -
     -
   * - t10V4
     - t10V1, and a buffer every 50 um along the tree's wires
     - 367.3 / 404.7 / 487.7 ps
     - 763 / 112
     - 78.7 ps (55)
     - -381.9 ps, -665.9 ns
   * - t10V5
     - t10V4, and 45 late leaf buffers hung one level up
     - 357.1 / 410.2 / 504.9 ps
     - 3,033 / 1,063
     - 153.2 ps (41)
     - -421.6 ps, -846.2 ns

Raising a late stage or leaf loads the net above it and delays every other
branch on it, so those moves are not in the flow. Setup before repair reads
worse than r9's because the clones add enable loads, which the tree stage's
repair then buffers. r10 (t10V1's tree) and r10b (t10V4's) were both taken
through the tree stage and global route:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup after the tree stage
     - Hold cells of the tree stage (scan links / SRAM / other)
     - Setup at global route
     - Hold at global route
     - Instances, SLVT share
   * - r9
     - -52.3 ps, -10.9 ns
     - 3,567 (876 / 128 / 2,563)
     - -69.9 ps, -36.5 ns
     - +9.8 ps
     - 130,507, 6.1%
   * - r10
     - -13.4 ps, -0.2 ns
     - 3,774 (1,025 / 292 / 2,457)
     - -38.8 ps, -0.84 ns
     - +12.0 ps
     - 132,533, 6.4%
   * - r10b
     - +1.3 ps, met
     - 3,632 (1,010 / 288 / 2,334)
     - -14.2 ps, -0.13 ns
     - +12.0 ps
     - 132,101, 6.5%

Hold cells are counted in each tree-stage database by ``make hold-buffers``
(the repair's own summary line read 1,775 for r10b). Global route of r10b
left no overflow and took 23 min, and r10b goes on to the detailed route. Two findings stay open:

- The context request registers at the north edge (``ctx_req_tag``,
  ``ctx_req_key``, ``ctx_req_valid``) arrive about 100 ps after the mean on
  t10V4's tree (the worst ``ctx_req_tag[7]``, +107.8 ps; 72 of 1,292 port
  registers beyond 40 ps at SS, none at FF). Their leaf buffers stand 82 to
  97 um from their level-5 buffer, at the end of the register tree's longest
  branch, and a buffer every 50 um did not shorten that last wire. The port
  bar is 50 ps (48 ps for the clock-raise revision).
- Two procedures of the same text read different means of the same register
  arrivals in one session: ``mean_clock_arrival`` (``flow/common.tcl``,
  defined before the libraries are read) gives 379.9 ps on r10b's tree, and a
  copy defined after them 404.8 ps, the mean that the tree report prints.
  Sign-off's port-skew mean on r9 (0.3945 ns) equals the first procedure's
  reading of r9 (394.5 ps), and r9's worst port register read 522 ps there
  against 556.9 ps in the flow's two-corner session. The cause is not found.
  The stage sizing compares arrivals of the second kind with a mean of the
  first, so it aims about 25 ps early; that offset is common to every stage
  and leaves the balance between them, but sizes saturate sooner.

Routed r10b and its Vt swaps
----------------------------

r10b was routed at the flow's 64 iterations and ended with no violation after
seven::

    iteration   0      1      2      3    4    5    6
    violations  42,107 6,482  5,264  207  30   11   0

with 1,223,477 um of wire (r9: 1,233,170). This route ran under a trial
allocator setting, four glibc arenas in place of one a thread
(``MALLOC_ARENA_MAX=4``), meant to let memory freed by one router thread
serve the others. It did not: the router's own peak was 47,749 MB and
``/usr/bin/time`` gave 48,894,988 kB (46.6 GiB) maximum resident, as high as
r9's, and pin access took 15 min 35 s against r9's 3 min 58 s, the routing
1 h 46 min against 53 min, with about a quarter of the CPU time in the
kernel. The flow keeps glibc's default. The route's memory stays the open
part of the routing item.

The closing stage's extraction and Vt swaps then ran (6 min on 12 threads):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS
     - TNS
     - Failing endpoints
     - Hold WNS
     - SLVT share
   * - r9 routed
     - -113.4 ps
     - -59.6 ns
     - 1,584
     - -21.4 ps
     - 6.1%
   * - r10b routed
     - -32.4 ps
     - -1.18 ns
     - 147
     - -4.0 ps
     - 6.5%
   * - r10b after 163 Vt swaps
     - -24.0 ps
     - -0.31 ns
     - 35
     - -4.0 ps
     - 6.6%

The tree cut by span took three quarters of the setup miss and nearly all of
its TNS away. The closing stage's repair round, which now routes the whole
design again from the guides, was not run on r10b: the route's 2 h 4 min
under the arena trial left no time for a second full route ahead of sign-off,
which ran on the Vt-swapped database (build r10bvt, below). So ``make close``
with that round is still untried to its end.

Sign-off on r10b
----------------

Sign-off ran every check but the mutant, RTL and rebuilt checks on r10b's GDS
after the Vt swaps and fill (build r10bvt, run sig-r10bvt, 8 jobs, 31 min);
the views were built beside it, committed, and then checked on their own
(sig-r10bvt-rebuilt, 5 of 5)::

    PASS  lock, size, placement, structure, bench, grid, design, equiv,
          coverage, crossings, lvs, parasitics, corners, power, macros,
          gatesim, ir, drc, routing, exceptions, constrained, sdc, goals
    OPEN  electrical   7 of 13 items passed
    OPEN  slack        31 of 36 items passed
    OPEN  clocks       13 of 16 items passed
    OPEN  record       0 of 1 items passed
    SIGNOFF PARTIAL tpe (not signed off): 23 passed; open: slack, clocks,
    electrical, record; ...; not run: mutants, rtl, rebuilt

.. list-table::
   :header-rows: 1

   * - Check
     - sig-r9vt
     - sig-r10bvt
   * - Setup at SS
     - -110.8 ps, 1,010 of 44,534 endpoints, -36.9 ns
     - -24.0 ps, 35 of 45,662 endpoints, -0.31 ns
   * - Hold
     - -12.8 ps at FF (45), -11.7 ps at SS (2), -6.6 ps at TT (1)
     - -4.0 ps at FF (1), -0.05 ps at SS (1), met at TT
   * - Clock slew at TT
     - 247.7 ps, 1,183 pins over 60 ps
     - 54.5 ps, pass
   * - Port register skew, SS / TT / FF
     - 127.5 / 117.6 / 112.9 ps
     - 88.1 / 73.0 / 65.3 ps (39, 35 and 34 of 1,952 over 50 ps)
   * - Slew over 320 ps, SS / TT / FF
     - 226 / 61 / 86 pins, worst 422.3 ps
     - 12 / 8 / 8 pins, worst 343.0 ps
   * - reg_clk minus core_clk, SS / FF
     - -1.8 / -6.9 ps (own reading)
     - +8.8 / -1.5 ps
   * - IR drop, VDD / VSS
     - 1.29% / 1.38%
     - 1.45% / 1.47%
   * - Router violations, DRC, LVS
     - 0; pass; pass
     - 0; pass; pass
   * - Power at 1 GHz
     - 96.8 mW
     - 101.7 mW (clock 14.3 mW)

The worst setup path now ends at a clock-gate enable (the framing unit's
``t_loaded`` to a header-gate clone's ENA); of the ten paths in sign-off's
setup report, five end at the framing header gate's clones and five at
``axil_rdata`` registers. The worst hold endpoint is a
region way's ``we_in``. Port skew fails only at the context request registers
(``ctx_req_valid``, ``ctx_req_tag``, ``ctx_req_key``) on the north edge,
where the register tree's longest branch ends (the north edge lies furthest
from the clock port on the south edge). The slew misses sit at the end of the
slots' header-gate test-enable nets and on two long data nets. Power rose by
4.9 mW with the 1,128 added clones.

The north-edge branch and the closing stage (r10c)
--------------------------------------------------

We traced the clock of ``ctx_req_valid`` on r10b's closing database at SS
(flow extraction, late arrivals, in ps)::

    cell                BUF   at (um)         in     out   loads  net box (um)
    delaybuf_0          x12   148.4,  52.9    33.9   78.1  1      6 x 52
    clkbuf_0            x12   155.1, 104.8   114.9  149.2  2      91 x 0
    clkbuf_1_1_0        x8    200.7, 104.8   156.8  197.6  2      48 x 21
    clkbuf_2_2_0        x8    185.7,  84.0   204.3  241.5  2      10 x 31
    clkbuf_3_4_0        x8    175.9,  91.3   243.2  284.7  8      26 x 120
    clkbuf_5_19_0       x8    171.3, 134.5   328.4  400.2  6      14 x 82
    clkbuf_leaf_70      x12   175.8, 203.8   420.1  462.4  2      2 x 1
    clkbuf_group_84     x10   174.9, 202.8   462.7  493.1  18     13 x 4
    register                                 495.7

The register tree's mean in the same frame is 402.5 ps, so this register is
93 ps late (sign-off, which takes each register midway between its early and
late arrival, read 88.1 ps). The branch below ``clkbuf_3_4_0`` that reaches
the north edge holds only 46 registers, against 136 to 193 on its three
siblings, and the tree builder balanced it with a dummy load (a CKINVDCx11 on
``clkbuf_5_19_0``'s net) and 70 um of wire up to the leaf buffers at the
edge. Its registers arrive 491.5 ps on average, its siblings' 412.6 to
453.3 ps.

Tree-only trials on that database, every net estimated from placement
(upsizing ``clkbuf_5_19_0`` to BUFx16f, read on the extracted wires, took
the register from +93.2 to +65.5 ps):

.. list-table::
   :header-rows: 1

   * - Change
     - Port registers beyond 48 ps (of 560 traced)
     - Latest port register
   * - none
     - 36
     - +82.9 ps
   * - the branch's six dummy loads removed
     - 36
     - +76.8 ps
   * - leaves 69 and 70 hung from ``clkbuf_3_4_0``'s net
     - 2
     - +82.9 ps (``ctx_req_tag[6]`` and ``[7]`` on leaf 71)
   * - leaves 69, 70 and 71 hung one level up
     - 0 beyond 45 ps
     - +34.4 ps

The closing round of r10c hung every leaf buffer that clocks a port register
more than 40 ps after the mean from the net above its driver (three leaves).
The trial moved setup at SS from -8.6 to -21.7 ps and hold from +18.3 to
+4.3 ps on placement estimates, since the context request registers lose the
late clock that their input logic had used.

The two readings of the mean clock arrival are explained. The constraints
source sign-off's SDC helper, which defines its own ``mean_clock_arrival``
and so replaces the flow's procedure of that name in every session that reads
them. The helper takes each register's latency midway between its early and
late arrival, so that the 5% derates cancel, and leaves clock gates and macros
out. That mean lies about 6% below the mean of the late arrivals (377.7 against
402.5 ps on r10b), and every figure of port skew in the flow must use one
frame. The closing round's step reads both as late arrivals, and so does the
tree stage's sizing since r11 (before, it aimed about 25 ps early).

``make close`` then ran as a whole on r10b for the first time (run r10c, flow
of commit 55b93ab, 12 threads). Extraction and the Vt swaps gave the same
163 swaps as r10bvt. The repair round re-tapped the three leaves, but the
extracted parasitics of the two re-tapped nets lacked the moved pins, which
then read as wireless: after electrical repair the round saw -86.7 ps at the
context request registers, about 40 ps worse than placement estimates give,
repaired toward it in one step (24 buffers, 72 resized cells) and added 128
hold buffers, 245 cells touched in all. Its stop rule, made for the ECO's
budget, ended the setup repair after that step. Every signal wire (125,807
nets) was then taken off and the design routed again from the guides: no
violation at the end (29,492 after the first pass, then 5,818, 4,243, 132,
15, 1, 1 and 0), 1,223,796 um of wire, 45 min 39 s of routing and
54 min 48 s for the round, with 48,885,912 kB maximum resident (1.5 GB in
swap at the first pass). The round then wrote its checkpoint under the name
of a dbITerm, since the clock tree's trace reused the variable that held it;
the file was renamed to ``closed.odb`` and the bug fixed.

The last Vt-swap pass, new in the closing stage, ran on that route's
extraction (flow of commit 5919d1c, build r10c): -45.9 ps, -1.39 ns over 83
endpoints and hold met before, and -45.9 ps, -1.08 ns over 64 after 181
swaps, 6.8% SLVT. Stamps up to the closing stage were set without a run for the
finish and views stages, since the closing round had run at 55b93ab.

Sign-off ran every check but the mutant and rebuilt checks on r10c (run
sig-r10c, 8 jobs, 38 min); the views were built beside it, committed, and
checked on their own (sig-r10c-rebuilt, 5 of 5)::

    PASS  lock, size, structure, placement, design, bench, grid, equiv,
          coverage, crossings, lvs, parasitics, corners, macros, power,
          gatesim, ir, routing, drc, exceptions, constrained, sdc, goals
    OPEN  electrical   11 of 13 items passed
    OPEN  slack        35 of 36 items passed
    FAIL  clocks       16 of 17 items passed
    OPEN  rtl          3 of 6 items passed
    OPEN  record       0 of 1 items passed

The clocks check fails only on its pending row: every clock item passes, and
the row is removed.

.. list-table::
   :header-rows: 1

   * - Check
     - sig-r10bvt
     - sig-r10c
   * - Setup at SS
     - -24.0 ps, 35 of 45,662 endpoints, -0.31 ns
     - -44.1 ps, 61 endpoints, -1.01 ns (met at TT and FF)
   * - Hold
     - -4.0 ps at FF (1), -0.05 ps at SS (1)
     - met: +17.8 / +17.7 / +10.5 ps at SS / TT / FF
   * - Port register skew, SS / TT / FF
     - 88.1 / 73.0 / 65.3 ps
     - 44.5 / 36.9 / 33.5 ps, pass (worst a miss slot's ``want_region``)
   * - Clock slew at TT
     - 54.5 ps
     - 54.4 ps
   * - reg_clk minus core_clk, SS / TT / FF
     - +8.8 / n.a. / -1.5 ps
     - +8.1 / +3.1 / -1.9 ps
   * - Slew over 320 ps
     - 12 / 8 / 8 pins
     - 1 pin at SS (320.9 ps), none at TT and FF
   * - IR drop, VDD / VSS
     - 1.45% / 1.47%
     - 1.45% / 1.47%
   * - Router violations, DRC, LVS
     - 0; pass; pass
     - 0; pass; pass
   * - Power at 1 GHz
     - 101.7 mW
     - 101.7 mW

Setup now fails on the paths from the ``ctx_req_ready`` input to the context
request registers (61 endpoints, ``ctx_req_tag`` and ``ctx_req_key``). The
miss unit loads those registers with ``request_load``, the AND of the six
slots' request wants and ``!ctx_req_valid || ctx_req_ready``, and the gate
that forms it sits among the slots: the path runs 82 ps of wire away from the
north edge and 84 ps back::

    ctx_req_ready (in)                       957.1   input delay 550 ps
    _186492_/Y (NOR2x2)                      994.1
    place17290/Y (BUFx6f)     81.5 ps       1106.0
    _186493_/Y (AO21x2)                     1133.1
    rebuffer19946/Y (BUFx12f) 83.9 ps       1259.4
    ctx_req_tag[5]/D                        1340.0   required 1315.2

On r10c's extracted wires, a delay buffer ahead of the re-tapped leaves moved
these registers from +27 to +44.5 ps after the mean and the worst of these
paths from -45.9 to -31.3 ps (BUFx2; BUFx4 gave +51.8 ps and -23.4 ps), and a
setup repair with gate cloning took the unmodified layout from -45.9 to
-24.8 ps. The header-gate enables stand at -25.7 ps there; a BUFx2 ahead of
each failing clone's clock pin took them to -7.7 ps and hold to +2.1 ps.
So the register clocks alone cannot pass both the port bar and these paths:
the request gate must come to the north edge, by placement or in the RTL.

Tree stage with the re-tap (r11)
--------------------------------

Run r11 took r9's placement (as r10b did) through the tree stage of commit
f072f59, which re-taps late port registers through a BUFx2 and sizes the
leaf stages against the late arrivals' mean, and then through global route.
Its figures against r10b's, on placement and then global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - r10b
     - r11
   * - Stage offsets from the mean after sizing (10 ps bins)
     - -20 to +60 ps, most at +10 and +20
     - -50 to +30 ps, most at -10 and 0
   * - core_clk at SS: min, mean, max; beyond 30 ps of the mean
     - 367.3, 404.7, 487.7 ps; 763
     - 369.8, 414.7, 478.5 ps; 625
   * - core_clk at FF: beyond 30 ps of the mean
     - 112
     - 39
   * - Port registers over 40 ps after the mean, re-tapped leaves
     - 72 of 1,292 (the same tree as t10V4), none re-tapped
     - 2, one leaf (``ctx_req_tag[6]`` and ``[7]``); latest then +29.8 ps
   * - After the tree stage: setup, hold, hold buffers
     - +1.3 ps, +12.0 ps, 3,632 (scan links 1,010, SRAM inputs 288, other
       2,334)
     - -13.8 ps, +12.0 ps, 3,923 (scan links 1,139, SRAM inputs 464, other
       2,320)
   * - After global route and repair: setup, TNS, endpoints
     - -14.2 ps, -0.13 ns, 297
     - -30.4 ps, -0.53 ns, 328

Sized against the right mean, the tree is tighter, and the north edge's
context request registers no longer need their re-tap: only one leaf of two
registers was over. But the registers' mean came 10 ps later while the clock
gates' clock pins did not move, so the header gate's enables lost about that
much and more: the worst endpoint after global route is again
``u_hdr_gate.u_icg/ENA``, at -30.4 ps. r11 was not routed.

A trial of the global-route stage on r11's tree (r11g) gave every clock gate
whose enable failed on global-route parasitics, and whose registers launch
with 100 ps to spare, a BUFx2 ahead of its clock pin: 122 gates qualified.
It did not reach a figure. The resizer's ``insert_buffer`` stopped with a
floating-point exception on the first gate, and with the buffers made by
odb and routed in an incremental session of their own, the setup repair that
follows stopped with EST-0104 (inconsistent parasitics state). The change is
not in the flow. That so many enables fail after global route on r11's tree
says the clock gates' early clock is the common cause, not the header gate
alone.

What is left, by class
----------------------

- Setup: -44.1 ps over 61 endpoints at SS, all but a few on the paths from
  ``ctx_req_ready`` to the context request registers, whose load gate sits
  among the miss slots, and the framing header gate's clone enables at about
  -25 ps (sig-r10c). Hold is met at every corner. The request gate needs to
  sit at the north edge; the header-gate enables need their clock later (a
  delay buffer ahead of each clone took them to -7.7 ps on r10c's wires) or
  the enable a cycle earlier in the RTL.
- Port register skew passes at every corner (44.5 ps at SS, sig-r10c), and
  in the ECO trial at 962 ps too (46.8 ps against 48.1, sig-eco1-r10c). The
  tree stage now re-taps late port registers itself, through a delay buffer
  (r11), so that the later repair stages time the new clocks.
- Clock-gate enables: after global route on r11's tree many enables fail
  (122 gates below zero), since a gate's clock comes a stage ahead of its
  registers'. Giving them a later clock did not run (r11g), so the header
  gate's enable a cycle earlier in the RTL, or a working delay step, is
  still to come.
- Slew: one pin at 320.9 ps against 320 at SS.
- Router memory: 48,885,912 kB maximum resident in r10c's closing route on
  the 47 GiB machine (about 3 GB in swap); the route needs the machine's swap
  file to be safe.
- Sign-off's mutant build: tried again at one job on the idle machine
  (mut-r10c), its one C++ compile held 48.6 GB resident and 35 GB of swap
  after 33 min, still growing, and was stopped before the swap ran out. The
  'tool:' row stands.
