The mended RTL and its layout (fn-1, mut-11, r14)
=================================================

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
