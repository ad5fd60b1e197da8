Receive pace mends and their layouts (pace-27a to pace-27b, r22 to r24)
=======================================================================

The bench's pace run measures hit TCP segments back to back against max(n,
P) + 1 cycles a segment of n beats and P payload beats. Two causes kept it
over that bound. A TCP segment that ended inside an FPDU body left its CRC
state to come back through the pending write-back queue, and the next
segment of its connection could not start until it had (up to 7 cycles a
segment). And the framing made one pass for each FPDU piece of a beat, since
the CRC unit counted its 32-byte blocks from each FPDU's first byte and the
payload packer took one DDP segment's piece a pass, so every FPDU boundary
inside a beat, and every DDP header cut by a beat end, cost a pass.

We mended them in four steps, each with every bench run passing:

* the CRC unit keeps the open block of the last four connections whose
  segments ended inside an FPDU, and the next segment of such a connection
  continues from it; the pending write-back queue is 8 deep (commits 7ffd2ad
  and eaed31c);
* the pass that holds a header cut by a beat end starts the FPDU's CRC and
  joins the held window with the next beat (commit 5122457);
* the CRC unit packs the end of one FPDU and the start of the next into one
  block and reduces it twice, below and from the cut, and a framing pass
  ends one FPDU and starts the next in the same beat; the packer takes both
  pieces in one job on a second rotate lane and its queue takes two beats a
  cycle (commits 09af6c5, 096519e and 8765285);
* a kept run whose segment end filled its block starts the next block at
  byte 0 (commit 2ff8111). The cut Writes of 5 to 8 connections that the
  ``split`` run gained in commit 5ea0f14 showed the fault as a bad verdict on
  a good FPDU of connection 488: the kept entry held the FPDU's lead from a
  full block, and the merge job dropped the bytes below it.

Pace, cycles a segment against the bound (``make pace``; pace-27a on the
bench of commit a7f110e with the RTL of 39c83d1, pace-27 on 63d0d79,
pace-27b on 2ff8111):

.. code-block:: text

   set                                      pace-27a  pace-27  pace-27b  bound
   2 FPDUs in 4 beats                        6.31      6.06     4.97     5.00
   2 in 6, mixed                             8.50      8.12     6.97     7.00
   3 in 6                                    9.59      9.28     6.97     7.09
   3 in 8, mixed                            11.78     11.31     9.06     9.00
   5 in 10                                  16.66     16.22    11.56    11.09
   5 in 12, mixed                           18.69     18.03    13.31    13.06
   markers, 2 in 6                           8.50      8.16     6.97     7.00
   markers, 3 in 8                          12.06     11.59     9.12     9.00
   markers, 5 in 12                         19.09     18.59    13.69    13.00
   Writes 52, 76 (16 connections)            6.95      5.97     5.00     5.00
   Writes 60, 72, 60                         9.98      8.98     7.00     7.00
   Writes 84, 88, 84                        11.98     10.98     9.00     9.00
   Writes 4 x 76, 80                        18.97     18.97    13.00    13.00
   Writes 5 x 76, 68                        22.97     22.97    15.00    15.00
   Writes 740, 732                          48.00     48.00    47.00    47.00
   1,024-byte FPDUs, 64-byte segments        8.44      3.00     3.00     3.00
   1,024-byte FPDUs, 256-byte segments      13.50      9.00     9.00     9.00
   4,000-byte FPDUs, 1,460-byte segments    53.42     47.25    47.00    47.00
   64-byte segments, 2 connections           4.38      3.00     3.00     3.00

The five mixed sets still miss (``signoff/pending``, ``receive_pace``). A
pass that holds an FPDU's header and end starts the next FPDU only when fewer
than 16 of its bytes are in the beat, a third FPDU piece in a beat takes a
second pass, and with markers the 4 bytes that a marker takes out of a beat
move the CRC unit's blocks against the beats.

The cost is area. Flat synthesis grew from 128,727 cells (commit 39c83d1) to
144,980 after the first two steps and 162,670 after the last two (``make
unit-table``; ``tpe_framing`` 45,515 to 66,348 and ``tpe_crc32c`` 10,766 to
22,717 cells). The flow's synthesis gives 144,992 cells in r23 and 162,682 in
r24, which fill the fixed core to 54.5% and 57.4%; a core sized to 48% would
no longer fit the die limit. Timed on the synthesized units of commit 8765285
at SS with no wire load, the paths into the CRC unit keep 335 ps of slack (415 before) and
the tracker's worst path, from the job count through the CRC unit's ready,
189 ps (273). Sign-off's function checks pass on commit 2ff8111 (run fn-27):
bench 15 of 15, coverage 97.4% of lines and 98.0% of branches, 242.9 Gb/s,
12 cycles of hit latency, 2.00 cycles a segment.

Layouts
-------

r21's first closing round (``make close`` from commit 5480f6d) was routing
when its session ended, so its result is not known. A build folder does not
outlive the machine, and the next session found none.

r22 is ``make`` from commit 39c83d1 (r21's RTL and flow) in an empty folder
on a new machine. It repeated r21 exactly through the tree: placement +23.6
ps with hold -13.9 ps, the tree -14.8 ps (TNS -87.2 ps), hold +12.0 ps and
146,120 instances, the tree stage in 2,148 s. It was stopped in global route
for r23.

r23 is ``make`` from commit 63d0d79 (the first two steps). Placement ends at
+18.9 ps (hold -13.9 ps, 155,533 instances, 59.1% of the core, 2,364 s). Its
tree stage stopped at the scan reorder:

.. code-block:: text

   scan chain 10: 1647 flops in 213 clock groups
   Error: cts.tcl, 474 scan chain 11: scan_out is not driven from its last flop

The reorder finds each flop's predecessor by walking back from its SI pin
through buffers, at most 16 of them. The placement had left 41 buffers in
series (``rebuffer28489`` on) on the link from ``rsp_key_q[23]`` to
``rsp_key_q[14]``, so that flop had no predecessor, chain 11 ended early and
its old last flop was not the one at ``scan_out[11]``. Commit 831f0b1 takes
the walk through up to 256 buffers; the reorder then joins the flops
directly and the link's buffers go. With it the tree ends at -8.3 ps (TNS
-103.3 ps), hold +12.0 ps, 162,992 instances, 61.7% of the core, SLVT 5.8%,
core_clk 360.4 to 483.4 ps at SS with 898 of 24,712 registers beyond 30 ps
of the mean, worst clock-pin slew 62.3 ps at SS (16 pins over 60 ps, a limit
that holds at TT).

Global route then finds no overflow but 1,961,393 um of wire (r21:
1,629,802 um) and -239.9 ps over 6,041 endpoints ahead of its repair (r21:
-122.2 ps over 3,817), and its repair ends at -130.1 ps, TNS -136.78 ns, with
5,878 endpoints within 50 ps (r21: -46.5 ps, TNS -0.25 ns). The worst
endpoints at each step of that repair are the region cache's way 0 and the
miss slots' registers, not the framing. Our reading, not yet checked by a
path report on the global route, is that the 16,253 cells that the first two
steps added around the framing and the CRC unit make the lookup units'
wires longer.
The tree's -8.3 ps on placement estimates hid this, and the next layout of
the current RTL, 17,690 cells larger again, has to be judged at its global
route before any detailed route.

r24 is ``make`` from commit 2ff8111, the current RTL: 162,682 cells,
57.4% of the core at floorplan. Placement (3,652 s beside the other runs)
ends at -10.6 ps (TNS -80.5 ps, 8,181 endpoints violating ahead of repair),
hold -13.8 ps, 173,682 instances, 62.3% of the core. Ahead of repair it
stood at -223.7 ps, and the worst endpoints through repair are the framing's
header window (``f_hdr[144]``, ``f_hdr[37]``) and segment sequence register
(``c_seq[21]``), which the crossing passes feed. Its tree and global
route were started at the end of the session and are not recorded.

The closing stage's first round keeps its detour clones only when neither
the worst nor the total negative slack gets worse on placement estimates
(commit 5f208c4), since on r20 and r21 the 13 clones took the round from
-41.8 ps to -164.4 ps ahead of repair. The odb journal takes the clones, the
moved loads and the removed buffers back; that undo was tried on r22's
floorplan database (an instance made, joined and taken back, and a placed
buffer removed and restored with its place). No closing round has run with it
yet.

Not run on the current RTL: any layout stage past placement, gate-level
simulation, sign-off's mutant check (a 'tool:' row), and the closing stage.
