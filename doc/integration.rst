Integration notes for the tagged-placement engine
=================================================

The NIC carries two instances of ``tpe``, one for each 200 Gb/s port. Both use
the same views, and neither shares logic or state with the other. We deliver
two revisions with the same outline, pins, power grid and M7 bands: the
1.00 GHz base and the 1.04 GHz clock-raise ECO. An instance may be placed in
R0 or mirrored about its vertical axis (MY), which puts ``rx_`` on the east
edge and ``pay_`` on the west and leaves the M7 bands in place. The ports and
registers are specified in "Interface of the tagged-placement engine", and the
block's design in "Specification of the tagged-placement engine".

Clocks
------

============= ========== ========== ======== ==================================
Port          Base       ECO        Shift    Relation
============= ========== ========== ======== ==================================
``clk``       1.000 ns   0.962 ns   4.0 ns   core clock
``reg_clk``   2.000 ns   1.924 ns   4.0 ns   from the same source, rising with
                                             every other ``clk`` rise
============= ========== ========== ======== ==================================

The two clocks must arrive edge-aligned at the block's pins. Every path between
them is timed as a synchronous path inside the block, with no synchronizer, so
skew between the two pins adds directly to those paths' setup and hold. The
internal ``reg_clk`` tree is matched to the ``core_clk`` insertion to within
30 ps: on r12g the mean register insertion is 378.1 ps for ``core_clk`` and
385.9 ps for ``reg_clk`` at SS (281.2 and 284.1 ps at TT, sig-r12g). The
Liberty model carries the real insertion.

Resets
------

Both resets are synchronous and active low. Each must be driven from a
flip-flop on its own clock, because it is timed like any other input.

============= =========== ===========================================
Reset         Clock       Minimum length
============= =========== ===========================================
``rst_n``     ``clk``     8 cycles of ``clk``
``reg_rst_n`` ``reg_clk`` 4 cycles of ``reg_clk``
============= =========== ===========================================

The resets may be asserted in any order and may overlap. After ``rst_n`` the
core clears its connection rows, which takes 260 cycles, before it becomes
ready. Until then the AXI4-Lite slave holds its readies low, and ``STATUS``
bit 0 reads 0. What each reset clears alone is given in "Interface of the
tagged-placement engine", Resets.

Port budgets
------------

The budget is the largest delay that the NIC may take outside the block, as
input or output delay, counted from the mean clock arrival at the block's port
registers. Minimum delays are 0 ps. The block is timed with inputs driven by
``BUFx4_ASAP7_75t_L`` and outputs loaded with 10 fF, and a stronger load or a
weaker driver must be timed with the Liberty model.

================= ======== ============ ======= ======== ========
Ports             Edge     Clock        Share   Base     ECO
================= ======== ============ ======= ======== ========
``rx_*``          west     ``clk``      40%     400 ps   385 ps
``pay_*``         east     ``clk``      40%     400 ps   385 ps
``plc_*``         north    ``clk``      45%     450 ps   433 ps
``ctx_*``         north    ``clk``      55%     550 ps   529 ps
``axil_*``        south    ``reg_clk``  50%     1,000 ps 962 ps
``err_valid``,    south    ``clk``      50%     500 ps   481 ps
``err_code``,
``err_conn``,
``err_info``
``err_irq``       south    ``reg_clk``  50%     1,000 ps 962 ps
``rst_n``         south    ``clk``      50%     500 ps   481 ps
``reg_rst_n``     south    ``reg_clk``  50%     1,000 ps 962 ps
``scan_*``        south    both         50%     2,000 ps 2,000 ps
================= ======== ============ ======= ======== ========

``rx_`` enters on the upper half of the west edge and ``pay_`` leaves on the
lower half of the east edge. ``plc_`` leaves north over the page-list cluster
in the north-east, and ``ctx_`` sits north between the two north clusters. The
clocks, resets and scan ports are at the centre of the south edge. The pin
order of each edge is delivered with the views. The scan figures are the 50%
share of the 4.0 ns shift clock, the same in both revisions.

Reserved M7 bands
-----------------

One third of the M7 tracks is left to the NIC for buses that cross the block.
They form six vertical bands, each one eighteenth of the block's width, centred
at (i + 1/2) / 6 of the width from the west edge for i = 0 to 5. The outline is
312.174 um wide, so each band is 17.343 um wide, and the bands lie as follows,
from the west edge:

==== ========== ========== ===========
Band West (um)  East (um)  Centre (um)
==== ========== ========== ===========
0    17.343     34.686     26.0
1    69.372     86.715     78.0
2    121.401    138.744    130.1
3    173.430    190.773    182.1
4    225.459    242.802    234.1
5    277.488    294.831    286.2
==== ========== ========== ===========

The block has no wire, strap or via on M7 inside a band, and nothing above M7.

In the abstract, M1 to M6 are obstructed over the whole block apart from the
pins. On M7 the obstruction covers only the block's own wires between the
bands, and the bands are left open for the NIC's router. The pattern is
symmetric about the block's vertical centre line, and a mirrored instance has
its bands at the same places.

Power
-----

The supply pins are ``VDD`` and ``VSS``, as M7 straps running the full height
of the block in the gaps between the bands. The NIC's grid reaches them from
M8. The supply is 0.63 V at SS and 0.70 V at TT. The block keeps its own static drop
within 3% per rail, measured from its M7 pins, and the drop of the NIC's grid
down to those pins comes on top and must be budgeted at the NIC level. The
macros draw 32 mW at full rate. The logic power is taken from the testbench's
sustained-workload run on the final netlist.

Scan
----

There are 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, shifted at
250 MHz with ``scan_en`` high. No chain mixes the two clocks, and both clocks
run at 4.0 ns in shift. The chains invert, since the kit's scan flop has only
an inverted output. ``scan_en`` must be 0 in functional operation, and the
``scan_out`` ports then follow the last flop of each chain and should be left
unused.

RTL freeze
----------

The RTL was frozen at commit 44c07ac (``rtl/`` and ``design.json``). Its
synthesis, with the flow of that commit, gives:

============================== ==========================================
Figure                         Value
============================== ==========================================
Standard cells after synthesis 109,580 cells, 14,920 um2 (6,112 um2 in
                               flops before the scan swap)
SRAM macros                    12, 15,401 um2
Core at 48% starting use       307.85 x 205.20 um (63,171 um2), 1.50:1
Die (2.16 um margin)           312.17 x 209.52 um (65,406 um2)
============================== ==========================================

The figures come from the floorplan stage of run r3 (``build/tpe/logs``,
``floorplan`` and ``synth``). From here on, an RTL change needs a reason from a
timing or layout report, a review finding or a failing test, named in its
commit. The outline stays at the freeze's figures, which the floorplan script
holds as fixed numbers (``core_width_um`` and ``core_height_um`` in the flow
settings), so a later netlist fills the same core a little more.

The first such change came from the clock tree and global route of run r7,
where the setup checks of the clock-gate enables failed by up to 227.4 ps. A
gate's enable is timed against the gate's own clock pin, which the tree reaches
earlier than the registers behind it (by 190 to 280 ps in the trees built so
far, and by the gate's delay of about 70 ps when the gate drives its registers
directly). We therefore moved the long load conditions off the enables. Each
gate now opens on a superset of the cycles in which its registers load, taken
from registers and ports through a few gate levels, and the exact load
condition is a hold on the data side. Registers that nothing reads after a
cycle without a load need no hold. The gates changed are those of the placement
output and skid registers, the framing job, first-beat, CRC-state and intake
registers, the split-header table entries, the split and second-line registers
of each miss slot, the context-response registers and the connection-bank
write data. Behaviour at the ports is unchanged, and the testbench gives the
same figures (237.9 Gb/s, 12 cycles of hit latency, 2.00 cycles a segment).
The holds cost area. The figures below come from the synthesis and floorplan
stages of run r9:

============================== ========================== ==========================
Figure                         Frozen RTL                 Early enables
============================== ========================== ==========================
Cells after synthesis          109,580                    115,460
Standard-cell area             14,920 um2                 15,523 um2
Core (fixed)                   307.85 x 205.20 um         307.85 x 205.20 um
Starting use of the core       48.0%                      49.0%
Die (2.16 um margin)           312.17 x 209.52 um         312.17 x 209.52 um
============================== ========================== ==========================

Gates whose enables still failed by up to 40 ps after r8's global route (the
framing header and ring-row gates, the hold-queue entries and the slots' page,
region and first-line gates) kept their enables at first, because a hold there
costs about 1.9 cells for each held bit over 190 to 1,086 bits a gate.

The second change mends faults at the ports that the testbench showed with
legal input (commit 0b63090): a window command taken while segments stream in
no longer hangs the connection banks, a DDP header taken before an ``INVAL``
is covered however long it waits in the framing, message ends that wait for
order queue as headers instead of stopping other connections, a marked
page-list line serves its own slot's replay, a segment with a bad CRC and a
lookup error gives one event, an FPDU start no longer costs a cycle on the
receive stream, U of 65,534 and 65,535 keeps its payload, the register
interface takes no transfer once it sees ``rst_n`` low, and a slot's finished
command reaches ``plc_`` behind at most two others. The outline stays as it
was, so the core fills further (run r14):

============================== ==========================
Figure                         Mended RTL
============================== ==========================
Cells after synthesis          127,560
Standard-cell area             17,057 um2
Core (fixed)                   307.85 x 205.20 um
Starting use of the core       51.4%
Die (2.16 um margin)           312.17 x 209.52 um
============================== ==========================

A core sized to 48% for this netlist, or for the mended one (128,739 cells,
17,174 um2, 51.6% of the core, run r21), would be over
67,600 um2, above the die limit of 65,407 um2, so the starting use stays above its target, which
``signoff/pending`` lists.

The clock tree of run r14 puts every clock gate at the top of the tree, so a
gate's clock pin arrives 130 to 280 ps before the registers that launch its
enable, and the gates that had kept their enables failed setup by up to
216.6 ps. Five groups of them now open early without wide holds. Each opens
on a superset whose added cycles leave nothing that is read afterwards:

================================ ===================================== ==============
Gate                             Opens on                              Held bits
================================ ===================================== ==============
DDP header (framing)             a beat at the tracker while the       none
                                 header register is free
Ring rows (framing)              the row's arrival, or a pending       12 a row
                                 write-back of the slot's connection
Page addresses (each miss slot)  a possible decision for a free slot   none
                                 or an invalid page, or a response
                                 while the page's line is out
Region copy (each miss slot)     a response while the slot's own       none
                                 region fetch is out
Fence queue entries              a possible slot decision, at the      none
                                 free tail entry
================================ ===================================== ==============

The held bits of a ring row are the marker fields that the intake reads at any
time. Ideal-clock timing of the synthesized netlist puts these enables 2 to 6
gate levels behind their registers, where there were 8 to 15. Synthesis gives
127,991 cells, against 127,560 before. The hold-queue entries keep their exact
enable, which failed by 80.1 ps after r14's clock tree: its hold would take 790
bits (about 1,500 cells).

The passes that end one FPDU and start the next in the same beat
("Specification of the tagged-placement engine", section "Pipeline") put the
tracker's pass outcome further behind its registers, so four more groups open
early:

================================ ===================================== ==============
Gate                             Opens on                              Held bits
================================ ===================================== ==============
Stripped beat (framing)          a beat at the head of the intake      565
                                 queue
Previous raw beat (framing)      a beat at the tracker                 262
Kept CRC runs (CRC unit)         a flush job or a pending flush block  none
                                 of the run's entry
``pay_`` queue entries (framing) a job or a pending beat while the     none
                                 entry is free
================================ ===================================== ==============

A flush job whose range fills a block loads that block into its kept run first,
and the pending block replaces it in the next cycle, in which no merge job is
taken. The stripped-beat register had kept its exact enable until then, which
failed by 72.5 ps after r14's clock tree.

The unit table in the specification gives the sizes of the frozen RTL and of
the current one side by side.

Figures of the base revision
----------------------------

The figures below are of run r12g, the layout of the RTL before commit
0b63090, which the views in ``views/`` describe. The current RTL is being laid
out again (run r14), and these figures and views stand until it is done.

The base is not signed off: its sign-off run passes every check that ran
but the RTL comparison, whose fault lies in the ``signoff`` command ('tool:'
row), and the mutant check, which cannot build on this machine ('tool:'
row), was left out. Its layout of record is run r12g, which went through
the closing stage's five rounds and was routed with no router violation,
measured by sign-off in run sig-r12g. The integrator should budget with
these figures and with the rows listed in ``signoff/pending``:

========================== ===============================================
Figure                     r12g (sig-r12g); r12c (sig-r12c)
========================== ===============================================
Setup at SS, 1,000 ps      +13.4 ps, met at TT (+104.3 ps) and FF
                           (+151.5 ps); -20.8 ps over 7 endpoints
Hold                       met at every corner (+11.1 ps at FF); +2.1 ps
Port register skew         up to 43.5 ps from the clock's mean at SS, 36.1
                           at TT, 32.9 at FF; 43.9 / 36.5 / 33.3 ps
Clock slew at TT           53.5 ps worst at register clock pins (limit 60)
reg_clk against core_clk   +7.8 ps at SS, +2.9 ps at TT, -2.1 ps at FF
                           (mean insertion)
IR drop from the M7 pins   1.45% on VDD, 1.47% on VSS (of 3%)
Power at 1 GHz             101.85 mW on the sustained workload (101.85)
Slew over 320 ps           none (worst 293.4 ps at SS); 23 pins
Routing, DRC, LVS          pass
========================== ===============================================

Every port register lies within 50 ps of its clock's mean insertion, so the
port budgets hold at the pins. The paths with the least setup slack at SS
start at ``ctx_req_ready`` (+13.4 ps to miss slot 5's request registers):
that input's budget (55% of the period outside the block) leaves the least
room inside, and a top that delivers it later than the budget will see these
paths first. Inside the block some registers take their clock up to four
delay buffers later than the tree gives (the closing stage's useful skew on
the page-list cache's ``first_page`` and ``next_page`` registers and a few
others); no port-path register is among them. The context request
registers at the north edge take the port's ready through copies of two
gates placed beside the port (the closing stage's fourth round), so the
port's input net has two more loads there than synthesis gave it.

Figures of the ECO revision
---------------------------

The ECO revision is two rounds on r12g's final database (runs eco1-r12i
and eco2-r12i, measured by sign-off in sig-eco-r12i). It is not signed off:
it misses setup at SS on the framing-to-CRC paths:

========================== ===============================================
Figure                     eco2-r12i (sig-eco-r12i), 962 ps
========================== ===============================================
Setup at SS                -37.5 ps over 194 of 45,662 endpoints, met at TT
                           (+89.6 ps) and FF (+135.4 ps)
Hold                       met at every corner (+12.0 ps at FF)
Port register skew         up to 43.6 ps at SS (limit 48.1), 36.1 at TT,
                           32.9 at FF
Slew over 320 ps           none
Instances touched          511 of 132,865 (597 touches, goal 5,314)
IR drop from the M7 pins   1.50% on VDD, 1.52% on VSS
Power on the workload      104.56 mW
Routing, DRC, LVS          pass
========================== ===============================================

Release 1.1 carries the earlier ECO, one round (eco1-r12g, sig-eco-r12g:
-38.1 ps over 262 endpoints, hold +11.7 ps at FF, port skew 43.4 ps, 1.50% /
1.53% IR drop, 104.56 mW).

The pins, abstract and pin order equal the base's, so a top built around the
base takes the ECO revision's views in place.

Hand-off views
--------------

Each revision is delivered with the views below, built by make from the
checkout. Timing that ends at an SRAM pin rests on typical-only views and is an
estimate.

=========== ============================================================
View        Content
=========== ============================================================
GDS         final layout with the SRAM macros merged
LEF         abstract: outline, pins, obstructions, M7 bands left open
Liberty     timing model at SS, TT and FF, each written in a session of
            its own so that no corner takes another's delays
Netlist     final Verilog netlist with scan
SPEF        extracted parasitics at each corner
SDC         constraints of the ``func`` and ``shift`` modes
Pin order   pins of each edge in order, with their layers
=========== ============================================================
