Global-route congestion over the mirrored macros
================================================

The global route of run r1 (landing RTL, clock tree built) ran its congestion
iterations at one to three minutes each and had not cleared the overflow after
25 of 50, so it was stopped. To see where the overflow sits, the router was
run once more on the same databases with no congestion iterations
(``global_route -congestion_iterations 0 -allow_congestion``, 4 threads, the
flow's layer adjustments). The first pass takes 20 s at this size::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              900738        374842           41.61%             6 /  0 / 14589
    M3             1577067        541215           34.32%             0 /  9 / 209
    M4             1318336        537690           40.79%             9 /  0 / 15151
    M5             1444745        210187           14.55%             1 /  4 / 103
    M6             1210923        476867           39.38%             8 /  0 / 3787
    M7              881668         15115            1.71%             0 /  0 /  0
    Total          7333477       2155916           29.40%            24 / 13 / 33839

That is after the clock tree. On the placed database the total is 21,713.
The overflow is horizontal and nearly all of it lies in two places, summed
here in 4 um columns across the north clusters (clock-tree database):

.. list-table::
   :header-rows: 1

   * - x (um)
     - Horizontal overflow
     - What is there
   * - 124 to 160
     - about 3,500 in every column
     - region ways 0 and 2 (MY and R180), pins on their east edge
   * - 160 to 185
     - 250 to 420
     - the region channel
   * - 236 to 256
     - 800 to 1,400
     - page-list data way 0 (MY), pins on its east edge
   * - every other column
     - under 40
     - logic rows and the other macros

Over a macro only M5, M6 and M7 are free (the SRAM views obstruct M1 to M4),
and of those only M6 runs horizontally. The east-facing macros have their
drivers west of them: 1,434 nets have a pin west of region ways 0 and 2 and
another in the channel east of them, most of them in the miss slots (slot
cell names where the netlist keeps them, for example ``pl_fill_data`` driven
from x = 124 um into the channel at x = 181 um). The macros whose pins face
west (R0 and MX) have no overflow over them, since their logic sits in front
of their pins.

Experiment exp-band: slots in the centre band
---------------------------------------------

The plan puts the miss slots in the centre band south of the north clusters.
An inclusive region from the west edge of the region cluster to the east core
edge, 75 um high under the clusters (x 127.3 to 309.1, y 30.0 to 105.0 um),
held the 6,070 cells of ``u_lookup.u_miss`` during global placement only, on
the same synthesized netlist and power grid as r1 (4 threads).

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS (ps)
     - Placed TNS (ns)
     - Overflow at the first pass
   * - r1 placement
     - -192.9
     - -373.5
     - 21,713
   * - exp-band
     - -256.6
     - -534.9
     - 63,151

The band made both worse. The slots crowded its west end (x 120 to 140 um),
where they meet the framing and stream logic that they also talk to, and the
overflow moved there (6,640 in one 20 um bin). The region was dropped from the
flow. A first attempt with the region left in place failed in legalization
(DPL-0036 on 292 repair buffers, which join no group), so the region was
taken off before legalization in the run above.

What follows
------------

The cause is the orientation of the west region pair and page-list data way
0 against the placement of their fan-in, not the channel width. Each net that
reaches an east-facing pin from the west has to cross the macro on M6. The
candidates for the next floorplan run, each judged at the first global-route
pass, are to reach the west pair from the south through the channel mouth
(its fill logic held under the cluster, not the whole miss unit), or to turn
the west pair and page-list data way 0 so that their pins face their fan-in
and move the compare to the west of the cluster. Meanwhile the trial route of
r1 runs with the router's congestion iterations cut to 8.

Floorplan runs on the committed RTL (r4, r4b, r5)
-------------------------------------------------

All four runs start from the synthesized netlist of run r3 (commit 44c07ac)
and are judged at the first global-route pass on the placed database
(``global_route -congestion_iterations 0 -allow_congestion``, 4 threads),
summed in 20 um bins as above. Placement ran at 8 threads (r4b at 4).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS (ps)
     - Placed TNS (ns)
     - First-pass overflow (M4 / M6 / total)
   * - r3
     - plan floorplan, M6 cut 15%
     - -43.5
     - -13.6
     - 9,561 / 2,439 / 21,076
   * - r3, M6 in full
     - the same database, M6 given its full capacity
     - -43.5
     - -13.6
     - 2,379 / 754 / 9,071
   * - r4
     - every region way and page-list data way 0 face west, corridor's east
       half opened; M6 cut 15%
     - -30.8
     - -3.8
     - 17,054 / 3,672 / 25,738
   * - r4b
     - only the region ways face west; M6 cut 15%
     - -10.7
     - -0.04
     - 22,803 / 2,501 / 33,647
   * - r5
     - plan floorplan; the region cache's write-data, result and tag registers
       and their two clock gates (399 cells) fixed in the region channel for
       the second global placement; M6 in full
     - -31.9
     - -1.7
     - 1,217 / 164 / 5,441

Turning the ways (r4, r4b) did not help: the overflow stayed over the west
ways, now carried by ``wdata`` nets of way 0 from the write-data register
and by ``rdata`` of ways 1 and 3 going west. The write-data register and the
way select are shared by all four ways, so with pins on both sides of the
cluster some buses cross a macro whichever side the shared logic takes.
With the plan's orientation, holding that shared logic in the channel takes
the crossing down to the cache's own ports (fill entry and index in, result
and override out), and giving M6 its full capacity over the macros takes the
rest (r5). What overflow remains at the first pass lies inside the region
channel itself (x 160 to 180 um, y 140 to 180 um, about 2,900), where the
four pin edges meet; the router's congestion iterations are left to clear it.
r5 goes on to the clock tree and routing; the flow now carries both changes.
