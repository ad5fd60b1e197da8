Placed timing of the shortened RTL
==================================

The landing RTL placed with setup WNS -192.9 ps and TNS -373.5 ns at SS
(ci-1). Its worst endpoints were the CRC data registers of the stream path,
fed by the segment-end logic of the framing tracker, then the placement
command, the miss slots' selects and the reset tree. Each class was cut in
the RTL and placed again with the flow, 4 threads, from synthesis (runs
timing-1 to timing-5). The first figure of a pair is the stage report, the
second a separate measurement of the same database. At 962 ps both clocks
are raised together and the port budgets scale with the period.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL change
     - WNS (ps)
     - TNS (ns)
     - Violating endpoints
     - WNS at 962 ps
     - Under 50 ps at 1000 / 962
   * - ci-1
     - landing RTL
     - -192.9 / -196.4
     - -373.5 / -384.4
     - 6,245 / 5,177
     - -234.4
     - 6,610 / 7,118
   * - timing-1
     - framing segment end and CRC range, miss-slot picks one-hot
     - -59.6 / -64.6
     - -25.8 / -29.1
     - 2,907 / 1,505
     - -102.6
     - 3,445 / 4,828
   * - timing-2
     - placement command registered ahead of the output arbitration
     - -77.7 / -82.0
     - -13.3 / -15.0
     - 1,782 / 691
     - -120.0
     - 2,379 / 3,861
   * - timing-3
     - core reset through one register, arbitration turn decided first
     - -28.0 / -28.9
     - -1.6 / -2.3
     - 1,564 / 278
     - -66.9
     - 2,169 / 3,653
   * - timing-4
     - page-list line check from a register, hold-queue write position
       precomputed
     - -11.6 / -14.2
     - -0.16 / -0.3
     - 1,143 / 79
     - -50.6
     - 1,663 / 3,288
   * - timing-5
     - framing job-data select split (taken out again)
     - -22.5 / -26.9
     - -0.9 / -1.7
     - 972 / 273
     - -64.9
     - 1,303 / 2,872

Hold WNS stayed between -16.5 and -16.9 ps in every run, and standard-cell
area from synthesis between 14,831 and 15,001 um2. Timing-5's worst paths
moved into logic that it did not touch, so its loss reads as placement spread,
and its change was taken out. The RTL of commit 44c07ac is timing-4's with
the generation reset added (see run r3 below).

Worst paths left in timing-4, all between -14 and -2 ps at 1.000 ns:

* ``rx_hdr_valid`` to the connection-bank chip enables (-14.2 ps)
* page-list fill check to the fill-done and victim pointer (-12.6 ps)
* framing tracker to the job data, about 125 ps of it wire to the CRC flops
  (-9.5 to -6.2 ps)
* slot decision to ``join_line_q`` (-7.6 ps) and ``command_select`` to
  ``plc_addr`` (-7.1 ps)

At 962 ps 1,218 endpoints fail. The largest groups are the slot decision
(189), ``rx_hdr_valid`` (180), ``command_select`` (161), the tracker into the
job data (about 150), the page-list fill check (75) and the queue head (72).

Two causes lie in synthesis and are left to the flow. ABC maps against the
whole 1,000 ps with no wire, derate, setup or clock-to-output in its model, so
paths across the design come out of synthesis with little margin and fail
together once placed. It also leaves chains of six BUFx2 cells (about 390 ps)
on wide one-hot selects, which placement repair does not rebuild.

The placement command is now registered before the output queue and its
arbitration, which takes one of the two reserve cycles of the hit path. The
bench's longest hit becomes 12 cycles, the specification's limit, so no cycle
is left in reserve there. The core takes ``rst_n`` through one register, so
that the reset tree has a whole cycle, and the ports' ready and valid
registers still take ``rst_n`` directly.

Run r2 placed an intermediate state of this work (commit 2ee5228) with 8
threads and ended at -156.6 ps, worst at ``u_lookup.check_line_next[41]``.
A 4-thread repeat of r2 followed it exactly through the first 1,900 repair
moves, so thread count is not the cause: that commit lacks a framing edit
that timing-3's synthesis had read, and the line-check register of timing-4.

Run r3 placed commit 44c07ac (timing-4's RTL with the generation reset) in
the flow on 8 threads::

    final |       0 |    3487 |      227 |      8 |   133 |    +0.1% |  -43.453 |   -47489.4 |   -13586.3 |   2446 | u_lookup.u_miss.g_slot\[4\].u_slot.error\[1\]$_SDFFE_PP0P_/D

    setup_wns_ps -43.5
    setup_tns_ps -13586.3
    hold_wns_ps -16.8
    near_zero_endpoints 2945
    slvt_share 0.114

That meets the aim of -50 ps on a committed RTL. Synthesis gave 109,580 cells
and 14,920 um2 of standard cells, and the outline at 48% is a die of 312.17 x
209.52 um (core 307.85 x 205.20 um). Measured afresh on the same database
(review finding 11), WNS is -52.2 ps at 1,000 ps with 1,033 violating
endpoints and 3,042 within 50 ps of zero or below, and -90.2 ps at 962 ps
with 2,519 violating and 4,094 within 50 ps. The floorplan check and the
early sign-off pass on it.

On the landing RTL's clock-tree database (run r1, review finding 11,
``scripts/review_findings.tcl``) WNS at 962 ps was -299.3 ps, with 7,644
endpoints within 50 ps of zero or below.

Setup after the clock tree of r3, by endpoint class
---------------------------------------------------

The clock-tree database of r3 was timed again in OpenSTA with propagated
clocks and placement parasitics (4 threads), and each violating endpoint was
counted by cell and pin. Of 2,490 endpoints that fail at 1.000 ns:

================================ =========
Endpoint                         Count
================================ =========
scan flop D                      2,440
clock-gate enable (ICG ENA)      38
region way address pins          11
``ctx_rsp_ready`` port buffer    1
================================ =========

The worst path (-264.5 ps) ends at the framing job gate's enable. The tree
builder put every clock gate on the top tree of ``core_clk`` and the flops on
a separate register tree behind three delay buffers, so a gate's clock pin
arrives at 207 ps while the flops that launch its enable arrive at 485 ps; a
gating check loses the difference (about 280 ps) on top of its 56 ps setup.
The next gates are the framing side-band CRC gate (-181.7 ps), the placement
output gate (-171.2 ps) and the header gate (-155.6 ps). Either the gates are
hung lower in the tree, where their own subtrees are short enough, or their
enables are computed a cycle earlier; neither is in the flow yet.

Timing at global route of r6
----------------------------

Run r6 took the clock-tree database of r3 through global route with M6 given
its full capacity, 30 congestion iterations and no repair (22 minutes, 4
threads); the overflow was cleared. On global-route parasitics the stage report
reads setup WNS -746.4 ps (TNS -1,055.5 ns) and hold -587.8 ps, against -263.3
and -47.2 ps on placement parasitics. The worst hold path ends on a slot flop
whose gated leaf clock net (``rest2_clk`` of slot 3, 8 sinks) carries 89.8 fF
and arrives with a 1,589 ps slew, 529 ps after its buffer; the worst setup path
starts at a tag register of the region cache (``tag1_q``, 61.6 fF, 605 ps
slew) and crosses an OR3x1 driving 56 fF. The detours that cleared the
overflow lengthened clock and data wires that repair never saw, since repair at
global route was off in this run.

Clock-gate cloning (r7)
-----------------------

Run r7 built the clock tree on the placed database of r5 with the flow's
clock-gate cloning (``flow/cts.tcl``: a gate with more than 24 registers is
split into clones of at most 24, each at the centre of its registers; 133
gates, 733 clones), 3 threads, 77 minutes, beside the detailed route of r5:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Within 50 ps
     - reg_clk minus core_clk, SS / FF (ps)
   * - r5, no cloning
     - -198.1
     - -64.7
     - -78.3
     - 3,197
     - +28.7 / +7.0
   * - r7, cloning
     - -123.4
     - -31.3
     - -19.9
     - 2,764
     - +14.6 / +1.7

Both on placement parasitics after the tree's own repair, at SS. The tree's
hold repair (both corners in one pass) added 9,847 hold buffers in r7 against
3,748 in r5. The cause has not been read from r7's paths yet; a likely one
is the later clock of the registers behind the clones against the registers
that feed them. The route of r5 was started before r7 ended and does not carry
the clones.
