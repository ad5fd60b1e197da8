Clock trees and the trial route
===============================

Run r1 takes the landing RTL (commit 1a51b9d and its flow) from synthesis
through the clock tree, global route and detailed route on 8 threads. Its
placement repeats ci-1 exactly (WNS -192.9 ps, TNS -373.5 ns). Run r2 builds
the clock tree of an intermediate RTL (commit 2ee5228) with the SRAM clock
buffers driven from a leaf buffer's input, and run r3 the tree of commit
44c07ac.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Runtime
     - WNS / TNS
     - Hold WNS
     - Mean insertion at SS, core / reg
     - At FF, core / reg
     - SRAM clock pins at SS
     - Hold buffers
   * - r1
     - 34 min
     - -259.5 ps / -495.6 ns
     - -52.3 ps
     - 411.5 / 440.9 ps
     - 251.6 / 257.4 ps
     - 464 to 631 ps
     - 13,196
   * - r2
     - 56 min
     - -225.5 ps / -179.9 ns
     - -38.2 ps
     - 427.5 / 439.4 ps
     - 254.4 / 256.8 ps
     - 455 to 556 ps
     - 13,081
   * - r3
     - 46 min
     - -263.3 ps / -130.4 ns
     - -47.2 ps
     - 418.4 / 438.3 ps
     - 256.4 / 255.9 ps
     - 467 to 511 ps
     - 13,408

Insertion is with placement parasitics, OCV derates included, and the
difference of the two clocks stays within the plan's 30 ps in every run
(+29.4 ps and +5.8 ps at SS and FF in r1, +11.9 ps and +2.4 ps in r2,
+19.9 ps and -0.5 ps in r3). The reg_clk root
took 12 BUFx4 delay buffers in r1. Hold buffers are counted in the database
(cells named by the hold repair): none after placement and about 13,000
after the tree stage in both runs, although the repair's own summary line
reports 1,054 and 252 inserted. They are not yet split by endpoint class
(SRAM inputs, scan links, reg_clk crossings).

The SRAM clock pins arrive late. In r1 each pin joined the nearest flop leaf
whose flops arrive within 25 ps of the mean, and some of those leaves drove 88
to 110 um of wire to the pin, with up to three SRAMs on one leaf. In r2 each
pin has a buffer of its own beside it, driven from the input of such a leaf's
buffer, which took the spread from 167 ps to 101 ps but still lands 30 to 130
ps after the flops, because the parent net now runs 33 to 104 um to reach the
pin. In r3 the same method gave 467 to 511 ps against the flops' 418 ps. A late
SRAM clock costs setup on the read paths and gives the inputs hold margin.

After the tree of r3 the worst setup class is the clock-gate enables (the
framing job gate's ENA at -263.3 ps): a gate's clock pin sits higher in the
tree than the flops it feeds, so its enable loses the insertion below the
gate, which placement with ideal clocks does not see. The enables of the
busiest gates must come from a register one stage earlier, or the gates must
sit at the leaves. The next step is to drive each SRAM buffer from a parent net whose
driver lies within a few microns of the pin, or to add a delay-matched branch
at the tree's mid level.

Global route
------------

The first global route of r1 ran its 50 congestion iterations at one to three
minutes each and was stopped after 25 (see "Global-route congestion over the mirrored macros"). The router
also repeats all its iterations after dropping the non-default rule of each
clock net in turn, so the trial route takes those rules off first, runs 8
iterations, and skips the repair after global route, whose first step
(``repair_design`` on global-route parasitics) had not finished one pass
after 16 minutes. Global route then took 5 min 55 s::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              900738        363529           40.36%             3 /  0 / 323
    M4             1318336        562594           42.67%             4 /  0 / 1144
    M6             1210923        473696           39.12%             6 /  0 / 1559
    Total          7333477       2496989           34.05%            16 /  9 / 3065

and the stage report, with no repair after the tree's::

    setup_wns_ps -869.5
    setup_tns_ps -2036598.1
    hold_wns_ps -220.0
    utilization_pct 55.1

Detailed route
--------------

Detailed route of r1 started at 17:15 with 16 iterations on 8 threads and was
killed by the kernel's out-of-memory killer 25 minutes later, in its first
iteration::

        Completing 80% with 28635 violations.
        elapsed time = 00:20:03, memory = 42059.72 (MB).
        Completing 90% with 28635 violations.
        elapsed time = 00:24:24, memory = 42631.77 (MB).
    Out of memory: Killed process 9933 (openroad.bin) total-vm:46916364kB, anon-rss:46114116kB

The machine has 47 GB, and the clock-tree run of r3 held another 2.5 GB at
the time. The violation count grew with each tenth of the die, and the global
route had left 3,065 overflow over the east-facing macros, so the router was
working against congestion as well as against its memory. No routed database,
GDS or whole sign-off run came out of r1.

What this leaves for the next route: the floorplan fault found in "Global-route congestion over the
mirrored macros"
first, since a route that starts from overflow costs both time and memory;
then detailed routing alone on the machine, on 4 threads, with its memory
watched through the first iteration; and the repair after global route
bounded, since its first step did not finish one pass in 16 minutes.

Own checks on the stage databases
---------------------------------

With no final database, the project's own checks were run on the latest
database that each one can read:

.. list-table::
   :header-rows: 1

   * - Check
     - Database
     - Result
   * - ``check-outline``
     - r3 floorplan
     - PASS: 48.0%, die 312.174 x 209.520 um (aspect 1.490), core 307.854 x
       205.200 um (aspect 1.500)
   * - ``check-clock-insertion``
     - r2 clock tree, placement estimate
     - PASS: reg_clk minus core_clk +12.8 ps at SS, +8.3 ps at TT, +2.5 ps at
       FF; core_clk register skew 155.7, 124.8 and 107.4 ps
   * - ``check-slvt-share``
     - r3 placement
     - PASS: 11.4% of 114,015 cells
   * - ``check-scan-shift``
     - r1 placement, netlist written from the database
     - PASS: 16 chains, 20,648 flops, chains of 223 to 1,362 flops, no chain
       mixes the clocks (6 min 55 s)
   * - ``check-m7-bands``, ``check-clock-slew``
     - none
     - not run: they read the final database and its extracted parasitics

The core_clk skew of 107 to 156 ps comes from the clock gates, whose
branches the tree builder balances coarsely, and from the late SRAM clock
buffers. Clock slew at TT has not been reported.

Global route of r5
------------------

Run r5 (commit 44c07ac's RTL, flow of commit 6a92aa7: the region cache's
shared registers held in the region channel, M6 in full) went through the
clock tree (48 minutes, 8 threads) and global route with the flow's repair
(52 minutes, 8 threads, 30 congestion iterations at most):

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Clock tree, placement parasitics
     - setup WNS -198.1 ps, TNS -64.7 ns; hold -78.3 ps; insertion core_clk
       435.1 ps and reg_clk 463.8 ps at SS (+28.7 ps), 263.7 and 270.7 ps at
       FF (+7.0 ps); SRAM clock pins 497.6 to 560.1 ps at SS
   * - Global route, first pass
     - 4 min 22 s, no overflow left after the congestion iterations
   * - Repair on global-route parasitics
     - 862 buffers for 408 slew and 5 capacitance violations; setup repair
       from WNS -266.4 ps over 4,009 endpoints left -266.5 ps, TNS -188.3 ns
       over 3,785, worst at the placement output gate's enable; hold repair
       from -125.3 ps to +6.5 ps with 9 changes
   * - Stage report
     - setup WNS -266.5 ps, TNS -196.9 ns; hold +6.5 ps; utilization 55.8%;
       142,371 instances; SLVT 11.6%

The reg_clk insertion stands 28.7 ps after core_clk at SS, inside the 30 ps
aim by 1.3 ps. Setup at global route is bound by the clock-gate enables
(record "Setup after the clock tree of r3, by endpoint class" in
``timing_closure.rst``). Its detailed route was not started then:
the detailed route of r6 held 43 GB of the machine's 47, and the two cannot
run side by side.

Detailed route of r6 (stopped) and r5
-------------------------------------

The detailed route of r6 (4 threads) finished its first pass in 49 min 32 s
with 51,085 violations and 42.9 GB, the same memory as r1 at 8 threads, and
was stopped in its first optimization iteration in favour of r5, whose global
route had finished with repair and better timing. r5 was routed at 12 threads
with a 40 GB swap file: first pass 18 min 52 s, 52,439 violations, 45.2 GB
peak; then 10,198, 8,294 and 919 violations after the three optimization
iterations allowed (``FLOW_DRT_ITERATIONS=3``), 72 minutes in all, 46.8 GB
peak. The router's memory does not follow its thread count here: it grows by
about 12 GB for each tenth of the first pass up to a fifth, then slowly, at 4,
8 and 12 threads alike.
