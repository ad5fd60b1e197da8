Clock-raise ECO
===============

The ECO revision runs ``core_clk`` at 962 ps and ``reg_clk`` at 1,924 ps
(``constraints/eco_func.sdc``, with scan shift at 4.0 ns as in
``constraints/shift.sdc``) on the routed database of the base. It is made in
rounds, ``make eco1`` and ``make eco2``, each starting from the last checkpoint
(``final.odb`` for the first) and writing its own (``eco1.odb``,
``eco2.odb``). ``make eco`` then writes ``eco_final.odb``, its DEF, netlist
and GDS, and ``make eco-views`` the hand-off views.

A round does the following:

#. ``flow/eco_extract.tcl`` extracts the start database in a session of its
   own and writes ``ecoN_start.spef``, since a database written after
   extraction loses the router's patches.
#. ``flow/eco.tcl`` reads that SPEF at the slow and fast corners with the ECO
   constraints, removes the fill and starts an incremental global route.
#. The clock tree's buffers, inverters and nets are set dont_touch, traced
   from ``clk`` and ``reg_clk`` through the clock gates to the registers and
   SRAMs. The clock gates and scan flops are held by the flow's dont_use list,
   so no sink or gate changes size.
#. Nets that miss Liberty's slew limit on their extracted wires and have at
   least 16 loads are split into parts of at most eight loads, each behind a
   BUFx4 at its centroid (on r12c, the scan-enable net of two miss slots'
   header-gate clones, 476 ps at sign-off), since electrical repair on
   placement estimates only doubled that net's driver.
#. Detoured branches (``flow/eco_steps.tcl``, which the ECO rounds run
   through ``flow/eco_round.tcl`` ahead of ``repair_design``, so that the
   closing stage's ``flow/eco.tcl`` stays as the base ran it): on each path
   under the round's setup margin, each chain of buffers between a gate and
   its next logic load is read; its first buffer whose leaves lie within 40
   um (half perimeter) is fed from a new BUFx12f beside the gate if the way
   through the chain to those leaves is longer than the straight way by
   more than 60 um, and that buffer and the buffers below it move to the
   centres of their loads; where that buffer is the chain's first, it moves
   beside the gate instead, and only the buffers below it go to their loads
   (commit 6d799c8). On eco1-r12g the enable of miss slot 4's
   ``rest2`` registers went from its OR2x6 below the region channel's mouth
   139 um north-west to the west slots and back east through four buffers
   west of region way 0: about 265 um of wire for 97 um of distance, 319 ps
   from the gate to the registers, and the round's worst endpoints.
#. ``repair_design``, then ``repair_timing -setup`` with the moves
   ``vt_swap,sizeup,buffer,split`` (no pin swaps, cloning or buffer removal),
   then ``repair_timing -hold``. Repaired nets are estimated from placement,
   and every other net keeps its extracted parasitics.
#. Every cell that was not added, resized or moved in the round is set LOCKED
   around ``detailed_placement`` and PLACED after it. Nets whose pins were
   added, moved or resized lose their wires (``odb::dbWire_destroy``), and
   the incremental global route is ended, which routes them again.
#. The pre-route checkpoint ``ecoN_preroute.odb`` is written. Then the
   wires of the changed nets and of the nets on the changed cells' row
   neighbours are taken off, and ``detailed_route`` routes them with every
   other wire kept (the incremental route); then fill, ``global_connect``
   and the round's checkpoint. A pin that the router finds without access
   point (DRT-1231, as on r9, t13 and r12c) ends the attempt with code 4
   and names its cell; ``make`` takes the round up again from its pre-route
   checkpoint with that cell's nets taken off too, and after four attempts
   the round routes every wire from the guides, as rounds did up to r12
   (closure record, "Third closing round: useful skew and the incremental
   route (r12c)"). ``ECO_ROUTE_INCREMENTAL=0`` routes every wire from the
   guides at once.

The budget is 4% of the base's instances over all rounds together, counted
against the base's routed database by name, master, place and orientation.
Fill and decap cells are left out of both the count and the base figure, since
every round removes and refills them, and taps and macros are counted. For
r5 that is 142,371 instances and a budget of 5,694. The setup repair runs in
steps. A step works on the worst endpoints only (``-repair_tns``), as many as
half the cells left allow at the cost per endpoint of the step before, and
the count is taken after each step with the cells that legalization may still
move. Repair stops when the next step would have no cells left, or when a step
touches fewer cells than a tenth of its endpoints. A round that ends over the
budget or over the SLVT cap of 28% stops with an error and writes no
checkpoint. Each round writes ``reports/ecoN.rpt``.

Trial on r5 (eco1-r5)
---------------------

Round 1 ran on the final database of run r5 with 4 threads, from commit
fa8f5e8 of the ECO scripts::

    FLOW_THREADS=4 ECO_ROUTE_MIN_GB=40 make eco1 BUILD=... -o <finish stamp>

The build folder held links to r5's final files, and ``-o`` lets make take
them as the finish stage's output, since r5 was built by an older flow.

.. list-table::
   :header-rows: 1

   * - Figure at SS (hold at FF), 962 ps
     - r5 final, extracted
     - After round 1, before routing
   * - Setup WNS
     - -356.9 ps
     - -307.0 ps
   * - Setup TNS
     - -493.9 ns
     - -180.3 ns
   * - Endpoints failing setup
     - 4,473
     - 2,838
   * - Hold WNS
     - -11.1 ps
     - 0.0 ps
   * - Instances touched (budget 5,694)
     - 0
     - 2,364 (1.66%): 1,368 added, 694 resized, 302 moved, none removed
   * - SLVT share
     - 11.6%
     - 11.7%

The slack after repair is the resizer's own view, with the repaired nets
estimated from placement, and is not a routed figure. The added cells are 522
buffers from ``repair_design`` (353 slew and 22 capacitance violations), 356
from the setup repair and 490 hold buffers. The setup repair's first step
worked on 642 endpoints and resized 1,313 times (818 upsizes, 495 Vt swaps),
which left 694 cells with another master than in the base. Legalization moved
302 of them, at most 22.6 um. From the report::

    repair_stop no further repair
    after_setup_wns_ps -307.0
    touched_sum 2364
    touched_share_pct 1.66
    slvt_share 0.117
    repair_seconds 4992
    route_untried 19.7 GB available, 40 GB needed

The extraction took 1 min 33 s (1.0 GB). The round took 83 min to its
pre-route checkpoint, at a peak of 5.7 GB, most of it in the two setup steps.

The worst endpoint stayed at the placement output gate's enable
(``u_lookup.u_placement.u_out_gate.u_icg/ENA``). As in the base, it loses the
insertion delay below a clock gate that sits at the top of the tree, and the
ECO may neither move that gate nor clone it. The second step added two buffers
in 645 endpoints. The base's clock-gate cloning (r7) is aimed at this path, so
the ECO should be tried again on a routed database of that flow.

Sign-off's ``frozen`` check and the touched-cell goal were run on the
pre-route checkpoint in place of ``eco_final.odb`` (sig-eco1-preroute)::

    signoff run signoff/tpe_eco.toml -D build=<trial folder> --only frozen,goals,rebuilt

``frozen`` passed with no change in ports, logic, clock tree, pins, pin order
or outline. Its figures equal the round's own count (``cells_added`` 1,368,
``cells_removed`` 0, ``cells_resized`` 694, ``cells_moved`` 302), so sign-off
leaves the fill out too, and the goal ``eco_touched_cells`` passed at 2,364
against 5,694. The bench goals failed there only because the bench was not
run, and ``rebuilt`` failed because there are no ECO views yet.
``make check-eco-frozen`` was not run on this checkpoint, since its fill and
routing are missing; it was tried on r5 and the two bad copies in
``scripts/checks/README.rst``.

Views of the base (views-r5)
----------------------------

``make views`` ran on r5's final database at 4 threads in 12 min 7 s, five
sessions of 1 min 20 s to 3 min 17 s and at most 2.8 GB each. The timing
models equal those of r5's own views stage but for their comment line. The
abstract now leaves the six M7 bands open (M7 obstructed from 0 to 17.343 um,
34.686 to 69.372 um and so on), where the earlier stage obstructed all of M7.
``make commit-views`` copied the small views into ``views/base``, and
sign-off's ``rebuilt`` check passed on them (sig-rebuilt-base, 5 of 5).

Trials that failed
------------------

The same round with a tenth and then six tenths of the budget (142 and 854
cells) stopped at its budget check, as it must: ``repair_design`` alone added
540 cells in the first, and in the second one setup run of 4,200 iterations
resized 2,014 instances although ``-max_iterations`` was 98::

    ECO round 1 touches 2731 cells against a budget of 854: added 907 removed 0
    resized 1401 moved 423 ...

That is why a step is bounded by its endpoints. A first run at the full budget
(eco1-r5a) kept going after its second step. Steps 3 and 4 took up to 15
minutes each and changed nothing, so the run was stopped and run again with
the rule that ends repair on such a step. Its first two steps gave the same
figures as eco1-r5.

Two tool errors shaped the script. With the routed design's own parasitic
source, ``repair_design`` stopped at ``RSZ-0074`` (a route rebuilt from the
database's guides reached 1 of 3 pins), so repaired nets are estimated from
placement. With the clock gates dont_touch, it stopped at ``RSZ-3006`` when it
buffered a gate's enable net, so the gates are held by dont_use.

Not tried
---------

The incremental detailed route did not finish. When the round reached it,
19.7 GB were free against the 40 GB that it needs on this machine (another
route was running), so the round stopped with its pre-route checkpoint
written. It was then taken up twice with ``make eco1 ECO_RESUME_ROUTE=1`` at
4 threads, each time with over 40 GB free:

.. list-table::
   :header-rows: 1

   * - Run
     - Iterations
     - Reached
     - Memory
     - End
   * - eco1-r5-route-a
     - 64 (the flow's setting)
     - 80% of the first pass in 24 min, 23,989 violations
     - 43 to 45 GB
     - stopped by hand, since 64 iterations at 4 threads would take many
       hours
   * - eco1-r5-route-b
     - 3 (``FLOW_DRT_ITERATIONS=3``, as in r5)
     - about 80% of the first pass in 23 min
     - 42.7 GB, the machine's memory full with another job
     - every process of the session ended from outside the flow

The router takes up the whole design, not only the 2,645 nets that lost their
wires (track assignment covered 683,325 vertical wires), so an incremental
route needs about as much memory as the full one. It was not tried a third
time. Fill, the round's checkpoint ``eco1.odb``, round 2, ``make eco`` (GDS),
the ECO's views and its sign-off are therefore untried, and the routed WNS at
962 ps is unknown. Only the mode sessions of the ECO's views were run, on
r5's final database in a scratch folder: they wrote the functional SDC at
962 and 1,924 ps with the port budgets at 384.8, 432.9, 481.0 and 529.1 ps
and 962 ps for ``reg_clk``, and the shift SDC at 4.0 ns.

Round 1 on r10c (eco1-r10c)
---------------------------

Round 1 ran on the final database of r10c, the first base whose closing
stage ran as a whole, with the round's scripts of commit 5919d1c at 8
threads. The repair stopped before routing while sign-off held the machine
(``ECO_ROUTE_MIN_GB``), and the route was taken up afterwards with
``ECO_RESUME_ROUTE=1``. The budget is 4% of r10c's 132,255 cells, fill and
decap left out: 5,290, which ``signoff/tpe_eco.toml`` now holds.

.. list-table::
   :header-rows: 1

   * - Figure at SS (hold at FF), 962 ps
     - r10c final, extracted
     - After round 1, before routing
   * - Setup WNS
     - -63.7 ps
     - -47.3 ps
   * - Setup TNS
     - -11.04 ns
     - -5.13 ns
   * - Endpoints failing setup
     - 823
     - 255
   * - Hold WNS
     - met
     - met
   * - Instances touched (budget 5,290)
     - 0
     - 1,061 (0.80%): 268 added, 649 resized, 144 moved, none removed
   * - SLVT share
     - 6.8%
     - 7.2%

Three setup steps worked on 661, 1,212 and 1,911 endpoints. The first took
WNS from -63.7 to -48.6 ps, the second to -47.3 ps, and the third gained
nothing, which ended the repair (516 s to the pre-route checkpoint). The worst
endpoints are the base's: the paths from ``ctx_req_ready`` to the context
request registers, which the round may not mend by clock or placement.

The route took off all 124,660 signal wires and routed the design from the
guides at 8 threads: no violation at the end (30,352 after the first pass,
then 5,802, 4,641, 204, 12 and 0), 1,225,020 um of wire, 71 min 8 s, and the
router's own peak at 46,311 MB. Round 2 was not run: its database was taken
as round 1's (a link, and its stamp set without a run) so that ``make eco`` and
``make eco-views`` could run, since a second round would have held the
machine for another hour and a half.

``make eco`` and ``make eco-views`` then wrote the ECO's GDS, netlist and
views (10 min 24 s at 4 threads), and the small views were committed to
``views/eco``. Sign-off ran every check but the mutant, RTL and record checks
on it (sig-eco1-r10c, 8 jobs, 35 min; the views checked on their own in
sig-eco1-r10c-rebuilt, 5 of 5)::

    PASS  lock, size, placement, structure, grid, bench, design, crossings,
          equiv, coverage, frozen, lvs, power, parasitics, corners, ir,
          macros, gatesim, routing, drc, exceptions, clocks, constrained,
          sdc, goals
    FAIL  slack        35 of 36 items passed
    FAIL  electrical   9 of 13 items passed

.. list-table::
   :header-rows: 1

   * - Figure, 962 ps
     - eco1-r10c (sig-eco1-r10c)
   * - Setup at SS
     - -59.7 ps over 469 of 45,662 endpoints, -9.26 ns; met at TT (+29.6 ps)
       and FF (+76.7 ps)
   * - Hold
     - met: +17.5 / +17.3 / +11.5 ps at SS / TT / FF
   * - Pulse width at SS
     - +404.9 ps
   * - Port register skew, SS / TT / FF
     - 46.8 / 38.5 / 34.8 ps against 48.1, pass
   * - Slew over 320 ps
     - 2 pins at SS (327.1 ps), 6 at FF (header-gate clone SE pins)
   * - Touched instances (goal 5,290)
     - 1,061: 268 added, 649 resized, 144 moved, none removed
   * - Frozen ports, logic, clock tree, pins, pin order, outline
     - pass; macros and grid unchanged (``make check-eco-frozen``)
   * - SLVT share
     - 7.2% (``make check-slvt-share``)
   * - IR drop, VDD / VSS
     - 1.50% / 1.51%
   * - Power on the workload
     - 104.4 mW
   * - Throughput, hit latency, segment interval
     - 247.3 Gb/s, 12 cycles, 2.00 cycles

The worst endpoint after routing is the framing header gate's clone enable
(from ``sb_first``), ahead of the ``ctx_req_ready`` paths, and the routed
slack is 12 ps below the round's pre-route estimate. So the scripted path of
the clock-raise ECO works from the base's final database to its views and
sign-off, and the ECO's own checks (``frozen``, the touched-cell goal, the
port bar of 48 ps, macros and grid, SLVT share) pass, but its timing cannot
close while the base misses 1,000 ps on the same paths. The ECO has to be run
again on a closed base, with both rounds.


Round 1 on r12, repair only (eco1-r12)
--------------------------------------

Round 1 (scripts of commit 64b896f, 8 threads) ran on the final database of
r12, the first closing round with detour clones and delayed header-gate
clocks, beside that run's sign-off, and stopped before routing as set
(``ECO_ROUTE_MIN_GB``). It was not routed, since the base went on to its
second closing round (r12b) and needed the machine.

.. list-table::
   :header-rows: 1

   * - Figure at SS (hold at FF), 962 ps
     - r12 final, extracted
     - After round 1, before routing
   * - Setup WNS
     - -128.6 ps
     - -42.1 ps
   * - Setup TNS
     - -26.88 ns
     - -5.14 ns
   * - Endpoints failing setup
     - 1,600
     - 248
   * - Instances touched (4% of r12's 132,295: 5,291)
     - 0
     - 1,150 (0.87%): 396 added, 589 resized, 165 moved, none removed
   * - SLVT share
     - 7.0%
     - 7.3%

The start is worse than r10c's (-128.6 against -63.7 ps), since r12's route
itself misses 1,000 ps by 90.6 ps on the page-list walk paths
(``closure.rst``, "Detours and the header gate's clock (r12)"), but the
repair reaches -42.1 ps before routing (eco1-r10c: -47.3 ps). Electrical
repair now keeps a 10% margin, which took 27 cells before the setup steps.


Round 1 on r12c, repair only, first run
---------------------------------------

Round 1 (scripts of commit 4c1a40a, 8 threads) ran on the final database of
r12c, the closing stage's third round, beside that run's sign-off, and
stopped before routing as set. It was not routed, since the base went on to
a fourth closing round (r12d).

.. list-table::
   :header-rows: 1

   * - Figure at SS (hold at FF), 962 ps
     - r12c final, extracted
     - After round 1, before routing
   * - Setup WNS
     - -41.9 ps
     - -41.5 ps
   * - Setup TNS
     - -7.24 ns
     - -1.52 ns
   * - Endpoints failing setup
     - 984
     - 183
   * - Instances touched (4% of r12c's 132,824: 5,312)
     - 0
     - 479 (0.36%; 562 touches: 153 added, 326 resized, 83 moved, none
       removed)
   * - SLVT share
     - 7.2%
     - 7.3%

Two setup steps took TNS from -7.24 to -1.52 ns, but the worst path, from
``ctx_req_ready`` to ``ctx_req_tag[7]``, stayed: it runs 100 um south to
the gate that combines the port's ready with a miss slot's request and back
north to the register (closure record, r12c), and the ECO may not clone
that gate or move a clock.


Round 1 on r12c (eco1-r12c)
---------------------------

Round 1 ran again on r12c's final database (the run of record for
eco1-r12c) with the scripts of commit
c8b6c65 (8 threads), which split the nets that miss the slew limit on their
extracted wires and route incrementally, and was routed, finished and signed
off. Round 2 was not run: round 1 stopped with no further repair (three
setup steps, the last gaining under 1 ps on the worst path and under 2% on
the summed shortfall), its worst path being the base's, so a second round
from round 1's database would start from the same paths; its database was
taken as round 1's (a link, and its stamp set without a run) so that
``make eco`` and ``make eco-views`` could run.

.. list-table::
   :header-rows: 1

   * - Figure at SS (hold at FF), 962 ps
     - r12c final, extracted
     - After round 1, before routing
   * - Setup WNS
     - -41.9 ps
     - -41.5 ps
   * - Setup TNS
     - -7.24 ns
     - -1.65 ns
   * - Endpoints failing setup
     - 984
     - 203
   * - Instances touched (budget 5,312)
     - 0
     - 492 (0.37%; 578 touches: 161 added, 331 resized, 86 moved, none
       removed)
   * - SLVT share
     - 7.2%
     - 7.3%

The split took one net, the header-gate clones' scan-enable net, into four
parts. The route took off the wires of the 846 changed nets and of 17,357
nets on the changed cells' row neighbours, and routed them with every other
wire kept. The first attempt stopped in the router's second pass with
DRT-1231 at ``u_lookup.u_miss.g_slot[1].u_slot.line_owner_index_q[0]/SI``
(53 min 53 s), and the second, with the 11 nets of that cell and its row
neighbours taken off too, routed: 35,238 violations after the first pass,
then 2,831, 1,666, 149, 24, 7, 2, 2 and 0, 1,227,596 um of wire, 57 min 49 s,
48,873,480 kB maximum resident (8 threads).

``make eco`` and ``make eco-views`` then wrote the ECO's GDS, netlist and
views (10 min 32 s at 4 threads), and the small views were committed to
``views/eco``. Sign-off ran every check but the mutant check on it
(sig-eco-r12c, 8 jobs, 35 min, with ``--record``)::

    PASS  lock, size, placement, structure, grid, bench, design, crossings,
          equiv, coverage, frozen, parasitics, corners, lvs, power, macros,
          gatesim, ir, routing, drc, exceptions, constrained, clocks, sdc,
          goals
    OPEN  slack        setup -37.3 ps at SS, 493 of 45,662 endpoints
    OPEN  electrical   slew: 1 pin over at each corner (383.0 ps at SS)
    OPEN  rtl          as the base ('tool:' row)
    FAIL  record       the row tpe_eco:record no longer covers a miss: the
                       run wrote its figures to runs/signoff.csv

.. list-table::
   :header-rows: 1

   * - Figure, 962 ps
     - eco1-r12c (sig-eco-r12c)
     - eco1-r10c (sig-eco1-r10c)
   * - Setup at SS
     - -37.3 ps over 493 of 45,662 endpoints, -4.49 ns; met at TT
       (+50.6 ps) and FF (+95.6 ps)
     - -59.7 ps over 469, -9.26 ns
   * - Hold, SS / TT / FF
     - +14.6 / +15.7 / +11.8 ps
     - +17.5 / +17.3 / +11.5 ps
   * - Pulse width at SS
     - +405.4 ps
     - +404.9 ps
   * - Port register skew, SS / TT / FF
     - 42.9 / 35.5 / 32.3 ps against 48.1, pass
     - 46.8 / 38.5 / 34.8 ps
   * - Clock-pin slew at TT
     - 53.5 ps
     - pass (figure in sig-eco1-r10c)
   * - Slew over 320 ps
     - 1 pin (383.0 ps at ``_151225_/B``, the page-list path's OA21 at the
       end of a 47 fF net); the header-gate clones' SE pins mended by the
       split
     - 2 pins at SS, 6 at FF
   * - Touched instances (goal 5,312)
     - 578 touches (492 instances): 161 added, 331 resized, 86 moved, none
       removed
     - 1,061
   * - Frozen ports, logic, clock tree, pins, pin order, outline
     - pass; macros and grid unchanged (``make check-eco-frozen``: 12 macros
       and 144,648 supply shapes)
     - pass
   * - SLVT share
     - 7.3% (``make check-slvt-share``)
     - 7.2%
   * - IR drop, VDD / VSS
     - 1.50% / 1.52%
     - 1.50% / 1.51%
   * - Power on the workload
     - 104.55 mW
     - 104.4 mW
   * - Throughput, hit latency, segment interval
     - 247.3 Gb/s, 12 cycles, 2.00 cycles
     - 247.3 Gb/s, 12, 2.00

The worst path at 962 ps is the base's, from ``ctx_req_ready`` to
``ctx_req_tag[7]`` (-20.8 ps at 1,000 ps), which no ECO move reaches. Three
attempts at the clock-raise ECO, each on a different base with the same
scripted round, end on the same class of path: eco1-r10c (-59.7 ps routed,
limited by the header-gate enables and the ``ctx_req_ready`` paths of
r10c), eco1-r12 (-42.1 ps before routing, the same context request paths)
and eco1-r12c (-37.3 ps routed). The ECO cannot reach 962 ps within its
rules until the base's context request path is shortened; the miss stays in
``signoff/pending``.

Round 1 on r12g (eco1-r12g)
---------------------------

Round 1 ran on r12g's final database, the base after the closing stage's
fourth and fifth rounds, with the scripts of commit 52eb11d (8 threads): its
repair beside the base's sign-off run, stopped before routing for memory
(``ECO_ROUTE_MIN_GB``), and its route once that run had ended. Round 2 was
not run, for the same reason as on r12c: round 1 stopped with no further
repair (the last step gaining under 1 ps on the worst path and under 2% on
the summed shortfall); its database was taken as round 1's (a link, and its
stamp set without a run) so that ``make eco`` and ``make eco-views`` could
run. The base's instance count is now 132,865, and the goal 5,314.

.. list-table::
   :header-rows: 1

   * - Figure at SS (hold at FF), 962 ps
     - r12g final, extracted
     - After round 1, before routing
   * - Setup WNS
     - -24.6 ps
     - -21.4 ps
   * - Setup TNS
     - -5.55 ns
     - -0.49 ns
   * - Endpoints failing setup
     - 801
     - 59
   * - Instances touched (budget 5,314)
     - 0
     - 419 (0.32%; 492 touches: 125 added, 294 resized, 73 moved, none
       removed)
   * - SLVT share
     - 7.2%
     - 7.3%

No net missed the slew limit on the base's extraction, so nothing was
split. The route took off the wires of the
754 changed nets and of 15,535 nets on the changed cells' row neighbours,
and routed them with every other wire kept. The first attempt stopped in
the router's second pass with DRT-1231 at
``u_lookup.u_miss.g_slot[3].u_slot.region[96]/SI`` (38 min 21 s, 47,787,652
kB), and the second, with the 2 nets of that cell and its row neighbours
taken off too, routed: 32,728 violations after the first pass, then 2,765,
1,523, 140, 4, 4 and 0, 1,227,461 um of wire, 52 min 7 s, 48,820,472 kB
maximum resident (8 threads).

``make eco`` and ``make eco-views`` then wrote the ECO's GDS, netlist and
views (10 min at 4 threads, beside the sign-off run), and the small views
were copied to ``views/eco``. Sign-off ran every check but the mutant check
on it (sig-eco-r12g, 8 jobs, with ``--record``; the electrical row taken out
beforehand, since the base no longer had a pin near the limit), and
``rebuilt`` alone on the copied views (sig-eco-r12g-rebuilt)::

    PASS  26 checks, among them frozen, electrical, clocks, goals, routing,
          drc, lvs, ir, power, equiv, gatesim
    OPEN  slack        setup -38.1 ps at SS, 262 of 45,662 endpoints
    OPEN  rtl          as the base ('tool:' row)

.. list-table::
   :header-rows: 1

   * - Figure, 962 ps
     - eco1-r12g (sig-eco-r12g)
     - eco1-r12c (sig-eco-r12c)
   * - Setup at SS
     - -38.1 ps over 262 of 45,662 endpoints, -2.84 ns; met at TT
       (+90.1 ps) and FF (+136.4 ps)
     - -37.3 ps over 493, -4.49 ns
   * - Hold, SS / TT / FF
     - +16.9 / +17.2 / +11.7 ps
     - +14.6 / +15.7 / +11.8 ps
   * - Pulse width at SS
     - +405.8 ps
     - +405.4 ps
   * - Port register skew, SS / TT / FF
     - 43.4 / 36.0 / 32.8 ps against 48.1, pass
     - 42.9 / 35.5 / 32.3 ps, pass
   * - Slew
     - no pin over
     - 1 pin (383.0 ps)
   * - IR drop, VDD / VSS
     - 1.50% / 1.53%
     - 1.50% / 1.52%
   * - Power on the workload
     - 104.56 mW
     - 104.55 mW
   * - Touches (goal), instances
     - 492 (5,314), 419
     - 578 (5,312), 492
   * - SLVT share
     - 7.3% (``make check-slvt-share``)
     - 7.3%

The project's own checks on the pair: ``make check-eco-frozen`` passes
(12 macros and 144,648 supply shapes of the base's final database against
the ECO's), and ``make check-slvt-share`` reads 7.3% SLVT of 124,902 cells.

The worst path at SS is now register to register inside the miss handling:
from the response select register ``rsp_select[3]`` through about 30 cells
of the response match and a distribution net of 19 loads to a slot's
``rest2[48]``, whose clock the closing stage's useful skew already delays
(``capture_delay_123``); the 143.6 ps that the report gives its last gate
are 80.9 ps of wire from a BUFx10 west of region way 0 to the gate's input
55 um east in the region channel, and 62.8 ps of the gate (read again on
sign-off's SS parasitics, analysis ana15; see the next section).
The base's context request paths, the limit of the three attempts before,
no longer lead (r12g: +13.4 ps at 1,000 ps, r12c: -20.8 ps). A second round
on round 1's extraction would be the next step; it was not run.

Detoured branches on r12g (eco1-r12h)
-------------------------------------

The worst path of eco1-r12g, read on sign-off's SS parasitics with the ECO
constraints (analysis ana15, which gives -38.1 ps as sign-off does), runs
from the response select register at (123, 149) um west through a buffer
tree to (66.8, 138.5), east to (154.6, 102.9) and up to an OR2x6 at (158.7,
110.3) below the region channel's mouth. That gate's output, the enable of
miss slot 4's ``rest2`` registers, went 139 um north-west to a BUFx6f at
(97.5, 188.1) beside the west slots and came back east through four buffers
at x = 125 um, west of region way 0 (x 128 to 161 um), to 38 loads at x 164
to 181 um in the channel: about 265 um of wire for 97 um of distance, and
319 ps from the OR2x6's output to the registers. Repair had built that tree
at placement, and no repair move rebuilds a tree's topology. The detour step
(commit 373810d, ``flow/eco_steps.tcl``) feeds such a branch from a new
BUFx12f beside its gate and moves its buffers to their loads' centres.

Three trials of round 1 on r12g's final database, stopped before routing
(eco1-t1 to eco1-t3, 4 to 6 threads), came first:

- eco1-t1, the detour step alone: 7 branches fed, among them that enable
  (detour 125.6 um) and a page-list branch (205.7 um); after repair -21.4 ps
  over 52 endpoints (-0.41 ns) in the resizer's frame, against -21.4 ps over
  59 (-0.49 ns) for eco1-r12g. The worst endpoint stays the framing header
  gate's clone enable (``u_hdr_gate.u_icg_clone_10``, about 25 levels of
  logic from ``t_loaded``), which no ECO move reaches: a larger
  ``t_loaded`` flop gains 0.5 ps before another start point of the same
  cone takes over.
- eco1-t2, the same with each cell of the failing paths moved to the place
  that gives its nets the least half-perimeter wire (46 cells): -25.1 ps
  after repair, on ``rx_hdr_valid`` to ``intake_near_end`` through a moved
  detour clone of the closing stage.
- eco1-t3, the same moves kept only where the worst slack through the
  cell's nets gained: all 45 candidates refused. Reading the slack around a
  move showed why no move could be judged there: a net whose pins are
  connected again loses its extracted parasitics and has no estimate until
  the resizer's next repair, so it reads as a wire of no length at either
  place (``detour_clone_5``: -24.6 ps before, +4.0 ps once reconnected,
  +4.0 ps at 20 and 60 um away). The moves were left out of the flow. The
  same holds for the figures that a round reports straight after its own
  steps (``detour_feed_*`` in ``reports/ecoN.rpt``): they are read before
  the changed nets are estimated, and only the figures after repair count.

Round 1 (eco1-r12h, commit 373810d, 8 threads, build r12h with links to
r12g's base) then ran through ``make eco1``: the same 7 branches fed (7
cells added, 20 buffers moved), 528 s of repair, -21.4 ps over 52 endpoints
(-0.41 ns) before routing, 438 touches (116 added, 242 resized, 80 moved)
on 378 instances. Its incremental route took off the wires of 674 changed
nets and of 14,755 row neighbours' nets. The first attempt stopped with
DRT-1231 at ``g_slot[1].u_slot.line_owner_index_q[0]/SI`` after its second
pass (50 min 8 s, 48,010,484 kB); the second routed: 32,011 violations after
the first pass, then 2,543, 1,567, 94, 13, 2 and 0, in 62 min 24 s and
48,731,604 kB maximum resident. Round 2 was then taken as round 1 (a link,
its stamp set without a run) for ``make eco``, ``make eco-views`` and a
whole ECO sign-off run with ``--record`` (sig-eco-r12h, 8 jobs).

The extraction of this route (round 2's start) read -64.7 ps at SS over 258
endpoints (-2.58 ns).
The slot enable is mended: the context response paths into the slots'
``rest2`` registers fell from the top to about -26 ps. The new worst is
one of the step's own moves: for ``rc_result_entry[144]`` the buffer that
the step moved was the first of its chain, and with it moved 63 um away to
its loads, the register's SDFHx1 drove the long wire itself (26.6 fF, 256
ps of slew, 169.6 ps of clock-to-output) into a chain of 17 ORs to
``u_protect.p2_pl_after_q[40]`` to ``[42]``. The placement estimate that
repair saw did not show it. The step should keep a chain's first buffer
beside a weak driver; that fix is not in the flow yet, since a change to
the ECO scripts starts the ECO's rounds again. This is a listed weakness of
the step.

Sign-off on eco1-r12h, a whole run with no ``--only`` (sig-eco-r12h, 8
jobs, 71 min 48 s)::

    PASS  26 checks, among them frozen, goals (438 touches), clocks, routing,
          drc, lvs, ir, power, equiv, gatesim, rebuilt
    FAIL  electrical   3 pins over the slew limit at SS: wire24428/A 348 ps,
                       rc_result_entry[60]/SI 341.2 ps (320 ps)
    OPEN  slack        setup -64.7 ps at SS, 254 of 45,662 endpoints,
                       -2.58 ns; rc_result_entry[144] to
                       u_protect.p2_pl_after_q[42]
    OPEN  mutants      the compile stopped by the out-of-memory killer
                       after 1,964 s ('tool:' row)
    OPEN  rtl          as the base ('tool:' row)
    SIGNOFF FAIL tpe_eco (not signed off)

Setup at TT and FF +89.5 and +135.5 ps; hold +17.3 / +17.0 / +11.9 ps at SS
/ TT / FF; port register skew 43.3 ps against 48.1; IR drop 1.52%; power
104.55 mW; throughput 247.3 Gb/s; 1,227,154 um of wire. The slew pins are
the same move's: the register's QN net and the scan input on it. The run is
worse than eco1-r12g's (-38.1 ps, no pin over), so the ECO of record stays
eco1-r12g, and its views stay in ``views/eco``.

Round 2 on eco1-r12h's extraction (eco2-r12h, same commit, ``make eco2``
with the round 1 link taken off) fed one more branch and repaired the rest:
-64.7 to -24.4 ps over 56 endpoints (-0.44 ns) before routing, 631 touches
over both rounds (182 added, 347 resized, 102 moved) on 550 instances
(0.47% of the base's 132,865 against the 4% budget), SLVT 7.3%.

Its incremental route took off the wires of the 375 changed nets and of
12,288 row neighbours' nets. The first attempt stopped with DRT-1231 at
``u_stream.u_framing.sb_start_back[14]/SI`` after its second pass (29,864
violations after the first, 2,315 after the second; 54 min 52 s, 48,160,196
kB maximum resident), and the second attempt, with that cell's 14 nets taken
off too, was stopped before it ended. Round 2 on eco1-r12h has no routed
figure and no sign-off, and was not taken further: the step's fix in the
next section starts both rounds again.

First buffer kept beside its gate (eco1-r12i, eco2-r12i)
--------------------------------------------------------

The detour step now takes a chain's first buffer apart (commit 6d799c8,
``flow/eco_steps.tcl``): it moves beside its gate, 5 um toward the leaves,
and only the buffers below it go to the centres of their loads, so that the
gate keeps a buffer on the long wire. For ``rc_result_entry[144]``, r12g's
final database has the register's SDFHx1 at (167.3, 142.3) um, its first
buffer (``wire24428``, BUFx4f) at (155.6, 110.7) and the second
(``wire24427``, BUFx6f) at (115.6, 118.8), with the loads near (109, 155).
eco1-r12h moved both buffers to (109.2, 155.5) and left the register on a
67 um wire; eco1-r12i puts ``wire24428`` at (163.9, 143.1), beside the
register, and ``wire24427`` at (109.2, 155.5).

Both rounds ran again on r12g's final database with this step (build r12i,
links to r12g's base, worktree at the fix, 8 threads, ``make eco1``,
``make eco2``, ``make eco``, ``make eco-views``):

.. list-table::
   :header-rows: 1

   * - Figure at SS (hold at FF), 962 ps
     - Round 1 (eco1-r12i)
     - Round 2 (eco2-r12i)
   * - Detoured branches fed
     - 7 (the same as eco1-r12h)
     - 1 (``place12834`` below ``_111669_``, 74.7 um of detour)
   * - Setup at the round's start, extracted
     - -24.6 ps over 801 endpoints, -5.55 ns (r12g final)
     - -28.2 ps over 275 endpoints, -2.51 ns (round 1 routed)
   * - Setup after repair, before routing
     - -21.4 ps over 52, -0.41 ns
     - -25.2 ps over 52, -0.43 ns
   * - Repair
     - 548 s
     - 464 s
   * - Instances touched over the rounds so far (goal 5,314)
     - 378 (438 touches: 116 added, 242 resized, 80 moved)
     - 511 (597 touches: 165 added, 325 resized, 107 moved; 0.45%)
   * - SLVT share
     - 7.3%
     - 7.3%
   * - Incremental route
     - attempt 1 stopped with DRT-1231 at
       ``g_slot[1].u_slot.line_owner_index_q[0]/SI`` after the second pass
       (62 min 19 s, 46,873,740 kB), as in eco1-r12h; attempt 2 routed:
       32,152 violations after the first pass, then 2,788, 1,535, 105, 19,
       8, 8 and 0 (79 min 18 s, 46,853,476 kB)
     - 350 nets rewired, wires of 301 nets and of 11,719 row neighbours'
       nets taken off; attempt 1 stopped with DRT-1231 at
       ``u_region_cache.g_way[0].u_sram.wdata[10]/D`` in the first pass (31
       min 56 s, 46,529,256 kB); attempt 2 routed: 29,556 violations after
       the first pass, then 2,169, 1,212, 86, 8, 4, 4 and 0 (64 min 57 s,
       46,645,900 kB)

Round 2 gained 3.0 ps on the worst path before routing and stopped with no
further repair, as round 1 did.

``make eco`` and ``make eco-views`` then wrote the ECO's GDS, netlist and
views (4 threads), and ``make commit-eco-views`` copied the small views.
Sign-off ran on it with ``--record`` (sig-eco-r12i, 8 jobs), every check but
the mutant check (whose one compile the out-of-memory killer stops, the
'tool:' row) and the RTL comparison (a 'tool:' row whose result has not
changed since r5; left out for time)::

    PASS  27 checks, among them frozen, goals (597 touches), electrical (no
          pin over), clocks (port register skew 43.6 ps against 48.1, clock
          slew 53.5 ps), hold, routing, drc, lvs, ir, power, equiv,
          gatesim, rebuilt
    OPEN  slack        setup -37.5 ps at SS, 194 of 45,662 endpoints,
                       -2.15 ns; u_stream.u_framing.end_h[0] to
                       u_stream.crc_data[176]
    not run: mutants, rtl

Setup at TT and FF +89.6 and +135.4 ps; hold +16.0 / +16.9 / +12.0 ps at SS
/ TT / FF, in both modes; pulse width +405.8 ps at SS; port register skew
43.6 / 36.1 / 32.9 ps at SS / TT / FF (``reg_clk`` 26.5 ps against 96.2);
IR drop 1.50% on VDD and 1.52% on VSS; power 104.56 mW; throughput 247.3
Gb/s; 1,227,680 um of wire; about 48 min for the run.

The worst path at SS now runs from the framing's ``end_h[0]`` through
ten logic cells and three placement buffers of 30 to 43 loads each to an
OAI22x1 and a BUFx3 (``place10577``), which drives 28.8 fF of wire to its
one load, the register ``crc_data[176]`` (155.4 ps of slew at its D pin): the ECO-side end of the framing-to-CRC group that read -20 to -26 ps
before routing in every attempt. Against eco1-r12g (-38.1 ps over 262
endpoints, -2.84 ns) the setup miss is 0.6 ps less deep and reaches 68
fewer endpoints, with a quarter less in all (-2.15 ns), and no pin is over
the slew limit. This is now the ECO of record: ``make eco`` at this commit
makes it, its views are in ``views/eco``, and ``runs/signoff.csv`` holds its
figures.

The rounds lose 10 to 15 ps between repair and sign-off: round 1 went from
-21.4 ps before routing to -28.2 ps once routed, round 2 from -25.2 ps to
-37.5 ps. Repair sees the nets it changed through placement estimates, and
the routed wire of this path's last net is longer than that estimate.

A third round on eco2-r12i's route was tried and stopped before routing
(eco3-t1, ``ECO_ROUND=3`` by hand, not in the flow): its start read -37.5 ps
over 194 endpoints (-2.15 ns), as sign-off does, and its repair ended at
-23.3 ps over 52 (-0.40 ns), with 681 touches on 581 instances over the three
rounds (0.51%). With the 10 to 15 ps that each route has given back, a
third round would end near -30 ps: the rounds converge toward the floor of
about -21 to -25 ps before routing that the framing header gate's clone
enables and the framing-to-CRC paths set, and do not reach 0.
