The mended RTL and its layout (fn-1, mut-11, r14 to r18)
========================================================

Ten faults at the ports were mended in the RTL after r12g and eco2-r12i had
been laid out, eight that the testbench showed with legal input and two that
a review of the changed miss protocol found. Each has a bench case that
failed before its mend and passes after it (commits between a602a66 and
0b63090; the commit messages give each case and its figures). The RTL of
commit 0b63090 is laid out again as run r14, from an empty build folder.

Function
--------

Sign-off's function checks on commit 71bca19 (run fn-1, ``signoff run
signoff/tpe.toml --only lock,design,bench,coverage``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 17 s
   PASS  bench        15 of 15 items passed, 33 s
   PASS  coverage     3 of 3 items passed, 37 s
   figures: bench_throughput_gbps=242.9 bench_segment_cycles=2 bench_hit_latency_cycles=12

.. list-table::
   :header-rows: 1

   * - Figure
     - Unmended RTL (sig-r12g)
     - Mended RTL (fn-1)
   * - Throughput, MSS workload
     - 237.9 Gb/s
     - 242.9 Gb/s
   * - Hit latency
     - 12 cycles
     - 12 cycles
   * - Segment interval
     - 2.00 cycles
     - 2.00 cycles
   * - Lines and branches covered
     - 98.6% and 98.5%
     - 98.8% and 98.6%
   * - Own mutation test, seed 1
     - 23 of 30 and 15 of 20 (mut-8)
     - 24 of 30 and 15 of 20 (mut-11)

The throughput rises because an FPDU start no longer costs a capture pass
in the framing. The pace case of TCP segments whose FPDU boundaries fall
inside beats fails (``make pace``, 6.31 to 19.09 cycles a segment against
bounds of 5.00 to 13.06). It is kept out of sign-off's runs, because a run
that fails stops sign-off's coverage and gate-level checks, and listed in
``signoff/pending`` as ``receive_pace``. Taking the two FPDUs of such a beat
in one cycle needs a second rotate-merge lane in the CRC unit and in the
payload packer and a header-window rotator, about 11,000 cells in unit
synthesis, on the framing-to-CRC paths that set the clock. The capture pass
of a header cut by a beat end alone cost 3,701 cells and 59 ps of slack into
``crc_data`` in a trial, which was left out.

The mutation test's draw moved with the RTL. New cases catch the new
survivors in the fence queue (37), the held-event capture (46), the
abandoned-FPDU verdict (15) and the window put at a core reset (44), and
mutant 48 (the discard-number register's enable) is proved to change no
output (prf-12, prf-14).

Synthesis and floorplan
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r9 (early enables)
     - r14 (mended)
   * - Cells after synthesis
     - 115,460
     - 127,560
   * - Flops
     - 20,961
     - 23,178
   * - Standard-cell area
     - 15,523 um2
     - 17,057 um2
   * - Starting use of the fixed core
     - 49.0%
     - 51.4%

The fence queue (8 headers of 164 flops), the framing's prepared header
window and the events unit's held errors and verdicts make most of the
growth (``make unit-table`` on commit bc3721b against 67a6b32:
``tpe_framing`` 41,108 to 45,119 cells, ``tpe_miss`` 34,790 to 39,829,
``tpe_regs`` 6,986 to 9,626; the table in "Specification of the
tagged-placement engine", Units, gives commit 8d49b09). The outline is fixed, and a core sized
to 48% for this netlist would be 67,621 um2, over the die limit of 65,407
um2, so the starting use is listed in ``signoff/pending``
(``floorplan_utilization``). The floorplan check reports it as OPEN at the
listed 51.4%, and fails with the row at 51.3% or with no row (seen here).

Placement
---------

Synthesis took 255 s, the power grid 114 s and placement 2,127 s (6
threads). Ahead of repair, timing-driven placement left -206.5 ps over 5,160
endpoints, the worst into a miss slot's second page register
(``u_lookup.u_miss.g_slot[4].u_slot.page1[56]``). After repair:

.. code-block:: text

   setup_wns_ps 0.0
   setup_tns_ps 0.0
   hold_wns_ps -13.2
   setup_worst_slack_ps 8.4
   near_zero_endpoints 1246
   utilization_pct 55.8
   instances 138476

That is 24.8 ps less margin than r8's +33.2 ps. The floorplan check and the
early sign-off run on the placed database pass.

Clock tree
----------

The tree stage took 4,230 s (6 threads) against r10b's 24 min, and its
setup repair stopped on one endpoint:

.. code-block:: text

   [INFO RSZ-0094] Found 7783 endpoints with setup violations.
          0* | ... | -314.725 |  -127026.2 |  -290334.8 |   7783 | ...g_slot[0].u_slot.u_page2_gate.u_icg_clone_7/E
       final | ... | -216.393 |   -88144.4 |  -143711.1 |   6598 | u_stream.u_framing.u_hdr_gate.u_icg/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.
   tree core_clk slow: 22966 registers, min 356.9 mean 409.5 max 514.8 ps, 2573 beyond 30 ps of the mean
   tree clock slew slow: 23190 pins read, worst 76.3 ps, 80 over 60 ps
   tree setup WNS -216.4 ps, TNS -212.5 ns, worst clock-gate enable -216.4 ps, hold WNS 12.0 ps

.. list-table::
   :header-rows: 1

   * - After the tree stage
     - r10b
     - r14
   * - Setup at SS
     - +1.3 ps, met
     - -216.4 ps, -212.5 ns
   * - Registers beyond 30 ps of the mean
     - 763 of 20,749
     - 2,573 of 22,966
   * - Clock slew over 60 ps (placement parasitics)
     - not recorded
     - 80 pins, worst 76.3 ps
   * - Hold cells
     - 3,632
     - 3,949
   * - Instances, use
     - 132,533 (r10)
     - 146,562, 58.2%

The tree builder puts every clock gate and its clones on the top tree and
the ungated registers on a register tree behind a delay buffer, so a gate's
clock pin comes 130 to 280 ps before the registers that launch its enable.
The worst endpoints by group (``cts.odb``, placement parasitics, SS) are
gate enables: the framing's DDP header gate (-216.6 ps), its ring-row gates
(-108.7), the slots' second and first page gates (-108.0, -90.1), the new
fence-queue entries (-93.6), the holding-queue entries (-80.1), the
side-band gate (-72.5) and the slots' region gates (-60.8). The header
gate's enable grew with the header window that each pass now prepares for
the next, and the page gates' with the fence queue, whose connection compare
now feeds the slot decision. The repair spent its moves on the header gate,
which sizing cannot mend, and left data paths that the gated and ungated
branches skew (the split table's bytes, -144.7 ps over 1,216 endpoints,
and the page-list cache's ``op2_q`` to ``first_page``, -121.6 ps, which
launches at 472 ps and captures at 340 ps). The mend is the one that r9 made
for the enables that failed then: each gate opens on a superset of its load
cycles taken from registers, and the exact load becomes a hold on the data
side.

Global route and the next run
-----------------------------

r14's global route on the tree-stage database needed 14 extra iterations to
remove its overflow and ended with none (8 min 12 s, 1,707,680 um of wire, M2
at 45.8% of its derated resources), so the fuller core routes. Its timing
ahead of repair read -268.4 ps over 8,611 endpoints, and the run was stopped
during that repair, because the gate enables above were mended in the RTL
(commit 8d49b09): the header, ring-row, page, region and fence-queue gates
now open on a superset of their load cycles taken from registers, 2 to 6
gate levels behind them where there were 8 to 15, for 431 more cells
(127,991). The holding-queue entries and the framing's stripped-beat register
keep their exact enables, since their holds would take 790 and 565 bits.

r15 is ``make`` from commit 8d49b09 in an empty build folder: 51.5% starting
use of the core, power grid in 179 s, placement in 2,204 s. Ahead of repair
placement left -299.0 ps over 5,608 endpoints (the worst into a slot's line
copy, ``g_slot[2].u_slot.rest2[46]``), and after it:

.. code-block:: text

   setup_worst_slack_ps -48.2
   setup_tns_ps -2241.3
   hold_wns_ps -12.7
   near_zero_endpoints 2003
   utilization_pct 55.9

That is inside the specification's -50 ps for placement but 56.6 ps below
r14, from the same floorplan and a netlist that differs only in the enables,
so placement moves by that much with small changes of the netlist.

The tree stage of r15 (started 04:48, 6 threads) read, ahead of its repair:

.. code-block:: text

   tree core_clk slow: 22966 registers, min 361.0 mean 410.5 max 545.3 ps, 2466 beyond 30 ps of the mean
   tree clock slew slow: 23190 pins read, worst 74.3 ps, 83 over 60 ps
   [INFO RSZ-0094] Found 8168 endpoints with setup violations.
          0* | ... | -187.545 |   -96382.1 |  -322651.1 |   8168 | u_lookup.u_miss.u_hold_queue.g_entry[3].u_gate.u_ic...

The header gate no longer leads (r14: -314.7 ps ahead of repair), and the
holding-queue entries, which kept their exact enables, now do. The repair
had not ended at this commit, so r15's tree, global route and route are not
recorded here. What is left for the tree is the same in both
runs: the gates hang on the top tree and the registers on a register tree
behind a delay buffer, so gate enables and paths between gated and ungated
registers lose 130 to 280 ps, and 83 clock pins pass the 60 ps slew limit at
placement parasitics. The holding-queue entries (790 bits) and the
stripped-beat register (565 bits) would need holds of about 2,600 cells for
early enables.

What was not run on r14: the detailed route, the closing stage, finish,
views and sign-off.

Not covered by the bench: with the 12-bit hold of the ring rows' marker
fields removed, every port output stays the same over all runs, so no case
reaches an intake that reads a ring row while a newer write-back of the same
connection is pending. The hold stays, since that case was not shown
unreachable. The early enables were checked by hashing every port output at
each clock over all 11 runs against the commit before them (equal), and the
check was seen to fail when the header gate opened on ``sb_valid`` alone (7
runs differ) and when a page gate lost its ``free`` term (2 runs fail).

One tree for gates and registers (r16, t16a to t16d, r17)
---------------------------------------------------------

r16 is ``make`` from commit 1cf6013 in an empty build folder on a new build
machine: synthesis 285 s, floorplan 17 s, power grid 151 s and placement
2,258 s (6 threads), with r15's figures (-48.2 ps, TNS -2.24 ns, hold
-12.7 ps, 55.9% utilization, 138,615 instances). Its tree stage puts every
register one stage below a leaf net, a gated register behind its clock gate
and an ungated one behind a leaf group buffer of its own, and sized only the
gates and group buffers to the clock's mean arrival:

.. code-block:: text

   tree core_clk slow: 22966 registers, min 331.3 mean 421.6 max 485.1 ps, 3540 beyond 30 ps of the mean
   tree clock slew slow: 23190 pins read, worst 68.3 ps, 32 over 60 ps

Its repair reached -125.1 ps over 4,556 endpoints after the slew repair,
-70.4 ps over 1,585 after the setup repair and -5.8 ps of hold with 16
buffers, and the run then stopped with an error, since its script had been
changed while it ran (OpenROAD reads a script as it goes). It is not
recorded further.

Four trials of the tree stage alone, on r16's placement, found why sizing
the last stage left that spread:

- t16a sized the gates and group buffers one step a pass with no dead band:
  about 2,300 of 2,658 stage cells changed size in every pass and the worst
  offset stayed at 78 ps, and the smallest sizes gave 197 register clock
  pins over 60 ps at SS. The flow now steps a cell only outside a 6 ps dead
  band, never back against its last step, and never down while its output
  slew passes 45 ps at SS.
- t16b read r16's tree: the leaf buffers' inputs spread from -74 to +65 ps
  about their mean, and that spread follows the registers' (correlation
  0.94). The 32 level-5 BUFx8 drive 6 to 20 leaves each at one size, and
  every leaf made larger loads its parent further.
- t16c balances every tree buffer against its siblings (BUFx2 to BUFx16f):
  a buffer's offset is the mean arrival at the stage cells below it less
  that below its parent, and the buffers under a root are set against the
  clock's stage mean; the stage cells are sized after it. The tree alone
  read 332.7 to 471.7 ps (mean 418.6), 1,841 registers beyond 30 ps, worst
  clock-pin slew 66.5 ps with 20 pins over 60 ps. The registers still late
  sit behind the largest gates (ICGx5, 42 ps late on average), and the early
  ones behind group buffers on leaves 71 to 84 ps early.
- t16d added a mending step to t16c: a buffer still more than 15 ps late
  splits its loads in two with a copy, and one more than 15 ps early gets up
  to four BUFx2 ahead of it. It delayed 11 early branches and split none,
  and left 339.3 to 481.8 ps, 1,511 beyond 30 ps, worst slew 55.0 ps with
  no pin over 60 ps, worst offset against siblings 14.3 ps. It is not in
  the flow.

r17 is r16's placement with t16c's tree in the flow (commit 4f4c35b). Its
tree stage took 3,906 s (6 threads):

.. code-block:: text

   tree core_clk slow: 22966 registers, min 332.7 mean 418.6 max 471.7 ps, 1841 beyond 30 ps of the mean
   tree reg_clk slow: 224 registers, min 408.9 mean 425.5 max 434.3 ps, 0 beyond 30 ps of the mean
   tree setup WNS -362.4 ps, TNS -386.3 ns, worst clock-gate enable -362.4 ps, hold WNS -78.6 ps
   (after repair)
   setup_wns_ps -50.9
   setup_tns_ps -7478.2
   hold_wns_ps -4.7
   utilization_pct 58.2
   instances 145691

The worst endpoint is a slot's line copy, ``g_slot[2].u_slot.rest2[51]``, and
the worst gate enable -47.9 ps. Its global route (2,902 s, 8 threads) ended
with no overflow after extra iterations, 1,695,903 um of wire and M2 at
45.8% of its resources. Ahead of its repair the worst slack was -226.8 ps
over 4,966 endpoints (``u_lookup.rc_result_entry[29]``), and after it
-96.2 ps, TNS -44.96 ns over 3,179 endpoints, hold met (478 hold buffers),
146,792 instances, 58.5% utilization, SLVT 5.8%.

Read from ``grt.odb`` in a session of its own (global-route parasitics, SS),
the worst path is the slot's line copy from the response select
``u_miss.rsp_select[2]`` (-75.6 ps there; the stage's own report read
-96.2 ps on the router's state at its end). Its launch clock arrives at
457.8 ps and its capture clock at 410.3 ps, so 47.5 ps of the loss is skew,
and its data crosses two wires of 53.9 and 54.4 ps. The worst groups are the
slots' line copies (289 endpoints, -75.6 ps), the page-list victim pointer
(-66.2), ``first_page`` and ``next_page`` (64 each, -57.1), the event
registers (164, -56.1), the slots' first-line gate enables (-56.0) and the
context request key (16, -55.8). The tree that was balanced on placement
estimates, with the clock wires' resistance and capacitance taken from M5,
does not stay balanced on the router's wires:

.. code-block:: text

   r17 grt.odb, core_clk at SS    min     mean    max    beyond 30 ps
   placement parasitics          332.7   418.7   471.7   1,841
   global-route parasitics       308.7   451.8   492.7   1,785

On the estimates 14,324 of the 22,966 registers lie in the two 10 ps bins
next to the mean; on the router's wires 6,262 do, and the rest spread
evenly from 30 ps early to 30 ps late.

The tree sized again on the router's wires (g17b to g17d, r18, r19)
--------------------------------------------------------------------

r18 ran the tree stage of commit 5d3711c (the tree procedures moved to
``flow/tree.tcl``, steps unchanged) on r16's placement: 3,338 s, and a
``cts.odb`` byte for byte r17's, so the committed text gives r17's tree. Three
trials of the global-route stage on that database sized the tree buffers
and stage cells again, with r17's steps, on global-route parasitics (8
threads each):

.. list-table::
   :header-rows: 1

   * - Trial
     - How the sized cells were routed
     - Beyond 30 ps
     - Pins over 60 ps
     - Slack ahead of repair
     - End
   * - r17 (no sizing)
     - one route
     - 1,988 (fresh session on ``cts.odb``)
     - 135
     - -226.8 ps after slew repair
     - -96.2 ps, TNS -44.96 ns
   * - g17b
     - legalized and routed incrementally after each pass
     - 723
     - 23
     - -389.4 ps, TNS -294.2 ns (tree report)
     - repair refused: EST-0104
   * - g17c
     - sized on the first route's wires, legalized, every net routed again
       in the same session
     - 519
     - 20
     - -296.0 ps, TNS -217.1 ns (tree report)
     - repair refused: EST-0104
   * - g17d
     - as g17b, then every net routed again in a new session (commit
       85e719f)
     - 1,522
     - 20
     - -372.8 ps, TNS -209.5 ns (tree report); -204.8 ps over 4,652
       endpoints after slew repair
     - -116.6 ps, TNS -65.41 ns

The tree report's slack is ahead of the slew repair, and r17's stage did not
print one. The resizer refuses to repair in a session in which the database
was edited after its parasitics were estimated (EST-0104), so the repair
needs a session of its own, as in g17d. There the second route moved the
clock wires again: of the 2,674 stage cells and 440 tree buffers sized on
the first route's wires, the spread that they had removed came back to
1,522 registers beyond 30 ps, and the repair ended 20.4 ps below r17's. In
every trial some stage cells and tree buffers kept offsets of 67.9 and
51.9 ps that no further step moved; which cells they are was not read. The
sizing is not in the flow (commit 5c47afc takes it out again). The clock
wires of one route are not those of the next; balancing on them would need
the clock nets routed first and kept, which was not tried.

r19 is the flow of commit 5c47afc. Its stages up to global route are those
of r16, r18 and r17 by content (the same inputs, scripts and thread counts):
its build folder took r16's placement, r18's ``cts.odb`` and r17's
``grt.odb`` with their stamps, and its tree stage was run again from r16's
placement in a build of its own (r19v, 3,970 s beside r19's route), which
gave a ``cts.odb`` byte for byte r17's. Its detailed route started from
r17's global route.

r19's detailed route (12 threads) ended with no router violation after 7
iterations in 4,750 s (1 h 19 min), 31,430,560 kB at most resident,
1,395,626 um of wire and 1,672,589 vias. Its wires were extracted in one
session per corner (``extract_parasitics`` with the kit's rules, the SPEF
written and read back, the functional constraints with scan held off), as
the views do, and read before any closing round:

.. code-block:: text

   corner  setup WNS   setup TNS    hold WNS
   SS      -180.1 ps   -94.01 ns    -6.1 ps    1,735 violating endpoints
   TT       +50.0 ps     0          -25.5 ps
   FF      +107.2 ps     0          -24.8 ps

   paths between the clocks, worst slack (ps)
   corner  core_clk to reg_clk     reg_clk to core_clk
           setup     hold          setup     hold
   SS      210.3     69.8          573.4     40.5
   TT      304.4     37.8          703.1     25.0
   FF      340.5     26.5          779.1      6.3

The same slot line copy leads (``rest2``, 384 endpoints, -180.1 ps): its
launch clock arrives at 459.2 ps and its capture clock at 408.4 ps, and the
extracted wires add about 100 ps to the data path that global route had at
-75.6 to -96.2 ps. Then come the page-list cache's write data (102, -143.2),
the slots' first-line gate enables and their clones (6 each, -96.6 to
-136.6), ``first_page`` (64, -124.0), the slots' line-fill state (12,
-119.1), ``next_page`` (64, -115.0) and the page-list walk (-100 to -107).
The first reading of these sessions, with the extracted parasitics not read
back into the timer, showed +89.3 ps at SS with clock insertions of about
220 ps (wires without resistance or capacitance) and is not a result.

r19 is 180 ps short at SS after its route; the closing stage, built for the
tens of picoseconds that r12's routes left, was not started. On the worst
path 50.8 ps of the loss is skew between a late launching gate and an early
capturing one, and about 100 ps is wire that global route underestimated;
the paths of the other groups were not read.

Compares ahead of selects, and the verdict window (r20)
-------------------------------------------------------

Two RTL changes go into r20. The first mends the table of recent CRC
verdicts in the error events: it kept bits 6:5 of each entry's number, so
an entry left by a bad verdict 128 numbers earlier, whose later numbers of
the same index had no verdict yet, answered for a new discard within 32 of
the newest verdict, and a held lookup error of a segment with a good CRC was
dropped. Each entry now belongs to the one number of the window that its
index names, and the entries of the numbers that leave the window are
cleared as the newest number moves on (commit 3071497). The bench case
``stale_verdicts`` in the ``errors`` run (commit 75c66db) plays the failing
input and seven variants (stale distances of 64, 128 and 256, a stale good
verdict with a good and with a bad CRC, late FPDUs, an OVERSIZE discard):
on the RTL of commit 0c21463 the run stops after 12 failures, the first
``error event code 6 conn 837 info 1b5978b5 seen 0 times, expected 1``, and
each variant played alone fails except the distance of 64, which the old
tag already told apart; on the mended RTL it passes.

The second reworks the four structures that r19 missed by 80 to 180 ps
after its route (commit aad15fc). Each put a select ahead of a compare or a
long wire behind a select:

.. list-table::
   :header-rows: 1

   * - Path (r19, extracted, SS)
     - Was
     - Now
   * - response select to the slots' line copies, gate enables and install
       flags (-180.1 ps, about 900 endpoints)
     - the tag chose the slot's line, the key was compared, and the result
       went back to every slot
     - each slot compares the key with its own fetches; only the tagged
       slot can accept
   * - page-list fill data (-143.2 ps)
     - selected among the slots and registered beside the macros
     - the same register, with the same enable, stands in the miss unit
   * - page-list hits (``first_page`` -124.0, ``next_page`` -115.0 ps)
     - the access type selected the expected tag ahead of the compare
     - each way compares with the three sources and the access type picks
       the result
   * - walk row count (-107.1 ps)
     - a 42-bit difference of the registered range at the walk's start
     - the difference is registered with the range

The function is unchanged. On commit 8cfe506 sign-off's bench and coverage
pass (run fn-22: 242.9 Gb/s, 12 cycles of hit latency, 2.00 cycles a
segment, 98.8% of lines and 98.7% of branches). The own mutation test catches 24 of 30 and 15 of 20, with the same
survivors by number as mut-11 (run mut-20, gate open on the listed figures),
and the four survivor proofs pass (run prf-20). r20 is ``make`` from commit aad15fc
in an empty build folder:

.. code-block:: text

   stage         ahead of repair           end of stage                     spread at SS
   r19 placement -298.96 ps, 5,608 endp.   -48.2 ps, TNS -2.24 ns, hold -12.7
   r20 placement -223.43 ps, 6,387 endp.    -0.9 ps, TNS -0.001 ns, hold -16.8
   r17 tree      -362.4 ps                 -50.9 ps, TNS -7.48 ns, hold -4.7   1,841 beyond 30 ps
   r20 tree      -258.0 ps, 5,805 endp.    -43.4 ps, TNS -0.84 ns, hold met    599 beyond 30 ps
   r17 grt       -226.8 ps, 4,966 endp.    -96.2 ps, TNS -44.96 ns, hold met
   r20 grt       -146.3 ps, 3,391 endp.   -101.1 ps, TNS -21.99 ns, hold met

Placement now ends near where the unmended RTL did (+33.2 ps, r8), and
the tree's spread fell from 1,841 to 599 registers; why the spread fell was
not traced. Global route halves the TNS but not the worst slack. A
session on r20's ``grt.odb`` (global-route parasitics estimated again, so
some nets lack their routes and the figures are a little optimistic) reads
the worst paths as:

* ``ctx_req_ready`` to the context request registers (-85.7 ps): the input
  arrives at 550 ps into the cycle and passes a hold buffer (HB4xp67,
  174.5 ps) that the repair put on a net shared with a hold-bound path, the
  case that the fourth closing round's port-side copies were built for;
* the region entry to the protection limit (-81.9 ps): a 64-bit sum of 28
  cells whose launching registers, in the region channel, are clocked at
  492.1 ps and the capturing one at 392.0 ps;
* ``rx_valid`` to the framing's near-end flag (-63.1 ps), the region cache
  address from the replay select (-51.5 ps), and the slots' order state
  (-31 to -44 ps).

r20's detailed route (12 threads) ended with no router violation in 4,361 s,
31,663,412 kB at most resident and 1,380,660 um of wire. Its extraction,
read at each corner as for r19, before any closing round:

.. code-block:: text

   corner  setup WNS   setup TNS    hold WNS
   SS      -135.7 ps   -54.76 ns    +10.8 ps    1,634 violating endpoints
   TT       +56.3 ps    0           +10.7 ps
   FF      +136.1 ps    0            -2.8 ps

   paths between the clocks, worst slack (ps)
   corner  core_clk to reg_clk     reg_clk to core_clk
           setup     hold          setup     hold
   SS      145.5     39.1          552.0     54.8
   TT      254.0     24.8          670.8     32.6
   FF      315.5     13.9          739.1     16.6

From global route to the extracted route the worst slack fell by 34.6 ps
(r19: 83.9 ps). The worst groups are the slots' first-line gate enables
(-135.7 ps: the per-slot compare reaches a gate clocked at 327.9 ps from
response registers clocked at 442.0 ps), the region cache's write data
(-127.8 ps, behind two hold buffers of 78.9 and 193.9 ps), the second-line
copies (343 endpoints, -118.8 ps), the protection limit (-108.8 ps),
``ctx_req_key`` from ``ctx_req_ready`` (-107.1 ps), the page-list fill data
(-94.9 ps) and the slots' ``to_low`` (-92.6 ps). Commit 4fc07c3 hangs the
first-line copy on the second-line copy's early gate, opened by the
registered response alone, and lets the compare select each copy's load at
its registers; the bench passes with the same coverage (fn-25: 98.8% of
lines, 98.7% of branches) and the own mutation test catches the same
mutants (mut-25). r20 itself keeps the RTL of commit aad15fc.

The closing stage's first round ran on r20's route (``make`` of its stamp):
Vt swaps on the extraction took the TNS from -54.76 to -32.76 ns (1,269
swaps) and the re-tap of late port registers the worst slack to -125.5 ps;
its 40 detour clones left -190.1 ps, which the 28 delay buffers ahead of
clock gates and the repair brought to -77.8 ps and -2.93 ns over 90
endpoints ahead of routing, with hold met. It was stopped 20 minutes into
its route, to give the cores to r21, so no routed figure of it exists.

r21 is ``make`` from commit b1b14ec (the RTL of commits d8506ac and
4fc07c3). Its synthesis is that of run syn22, whose stamp it shares by
content (128,739 cells); it carries the layout on toward the closing
stage. Its placement (1,945 s) ends with setup met, +23.6 ps (-120.1 ps
over 5,005 endpoints ahead of repair, r20: -223.4 ps over 6,387), hold
-13.9 ps and 55.4% utilization. On that database the floorplan check passes
with the utilization open at its listed 51.6%, and sign-off's early run
passes lock, placement, exceptions, constrained and sdc (run early21).


r21's clock tree (2,475 s) was taken up again from its placement, since the
session that started it ended first; the stage is repeatable from its
stamp. It ends at -14.8 ps (TNS -87.2 ps, r20: -43.4 ps and -0.84 ns) from
-123.4 ps over 5,293 endpoints ahead of repair, with hold met (+12.0 ps) by
13 hold buffers. The core_clk registers take their clock between 332.8 and
462.7 ps at SS, 1,378 of 22,911 beyond 30 ps of the mean (r20: 599), and
no clock pin passes 60 ps of slew (worst 55.7 ps).

Sign-off's mutant check was tried again on commit 47e4c2f (run sig-mut26,
``signoff run --only mutants``, signoff 1.6d), beside r21's clock-tree run
of 3.4 GB: the compile of the instrumented model took the machine from 45.9
to 4.9 GB available in 25 minutes (42.1 GB in use at its peak) and was
stopped there by a memory watch, as on every try before.

Sign-off's RTL comparison was tried again on the mended RTL (run
sig-rtl26, ``signoff run --only rtl`` from commit 47e4c2f, 2,160 s), with
r21's placed database standing for the final netlist, since no final one of
the mended RTL exists yet. It failed as on the unmended RTL: 8 of 597
outputs (``pay_bytes[5:0]`` and ``pay_status``), 20,211 of 22,818
registers and 32 macro inputs (the region cache's write enables and their
addresses) differ, 427 RTL registers and 272 netlist registers are left
without a partner, among them the page-list cache's ``op1_q`` and the hold
queue's ``count_q`` and ``issued_q``.

r21's global route (2,400 s) ends at -46.5 ps (TNS -0.25 ns; r20: -101.1
ps and -21.99 ns) with no overflow and 1,629,802 um of global wire, and its
detailed route (5,125 s, 12 threads) with no router violation at
31,144,584 kB and 1,339,518 um of wire. Extracted at each corner ahead of
the closing stage (run ana21r, one corner a session), it misses setup by
112.3 ps at SS over 384 endpoints (TNS -4.65 ns; r20: -135.7 ps, -54.76 ns
over 1,634) and meets it at TT and FF (+91.3 / +154.4 ps), with hold +15.4 /
+11.3 / -9.0 ps at SS / TT / FF. Between the clocks, core_clk to reg_clk
has 181.6 / 282.1 / 342.4 ps of setup and 33.2 / 20.1 / 13.2 ps of hold,
and reg_clk to core_clk 551.0 / 680.2 / 753.1 and 46.9 / 26.8 / 11.9 ps.
The worst groups are the region cache's write data (-112.3 ps, one
endpoint, behind a hold buffer at 172.3 ps on 11.4 fF of wire), the
page-list fill data (-74.9 ps), the protection limit (-67.0 ps), the
page-list cache's first_page and next_page (-39.4 and -33.4 ps),
``plc_addr`` (-38.5 ps) and the slots' second-line copies (105 endpoints,
-28.9 ps). ``layout_r21.png`` draws this route.

Three steps join the closing stage's first round for what r20 and r21
showed (commits b5d273c, 2d993c6 and 5480f6d). Hold buffers on setup paths
under the round's margin whose hold slack, less their own delay at FF,
leaves the hold margin and 35 ps are taken off: the tree and global-route
stages repair hold on the clocks of their time, and on r21's global route
the hold buffers on the worst setup paths, each driving a long wire at 150
to 195 ps at SS, had 85 to 130 ps of hold slack at FF (run ana21h). Port
registers whose clock comes more than 40 ps before the mean take it
through delay chains as far as their launch paths allow (r20's route: 3
beyond 50 ps), next to the re-tap of late ones. And the useful skew of the
later rounds acts in the first round on registers that miss by more than
40 ps (the protection unit's p2 registers, clocked 74 to 90 ps before the
result registers that launch their 22 levels of logic). A trial of the
first two on r20's closing start (a truncated copy of the round) took off
10 hold buffers and hung 1 port chain and 6 capture chains.

On r21's route the first round starts at -112.4 ps (TNS -2.62 ns over 189
endpoints after its Vt swaps). It takes off 1 hold buffer; no port register
lies beyond the re-tap's 55 ps or the new 40 ps on the extracted wires. Its
detour step then makes timing worse, as on r20 (from -41.8 ps and TNS -0.28
ns after the re-estimate to -164.4 ps and -66.0 ns with 13 clones); the 19
capture chains and the repair take it to -9.6 ps, TNS -72 ps over 10
endpoints, with hold met, ahead of its route (607 cells touched, 0.41%).
The detour step's loss is an open weakness of the round: on both runs its
clones cost more than the rest of the round won back before repair.
