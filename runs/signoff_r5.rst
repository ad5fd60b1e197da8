Sign-off run on the routed layout of r5 (sig-r5)
================================================

Database: run r5, the frozen RTL (commit 44c07ac) through the flow of commit
6a92aa7 (region cache registers held in the region channel, M6 in full):
placement and clock tree at 8 threads, global route with repair at 8 threads
(no overflow), detailed route at 12 threads with 3 optimization iterations
(``FLOW_DRT_ITERATIONS=3``; 52,439 violations after the first pass, 10,198,
8,294 and 919 after the three iterations; 72 minutes, 46.8 GB peak with a
40 GB swap file), fill, GDS streamed by KLayout with the kit's layer map,
hand-off views (``make views``). The detailed route was cut at 3 iterations to
fit the time at hand; the router's own setting is 64.

Command, from a checkout of the flow above::

    signoff run signoff/tpe.toml -j 8 --out build/signoff/sig-r5 --only \
      lock,design,bench,coverage,gatesim,size,equiv,rtl,structure,crossings,frozen,\
      placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,\
      slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record

Every check but ``mutants`` ran, since sign-off's mutant build does not fit the
machine (its pending row, run mut-2); ``--only`` makes the run no sign-off.
The pending file of the run was the one before it, so the checks that now
pass failed there only on their stale rows ("nothing fails under the pending
row"); those rows are removed. The structure check was run again alone after
the unread and constant ports that the interface defines were listed under
``[[allow]]`` with their reasons (sig-r5-structure: pass).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first miss
   * - lock, design, bench, coverage, size
     - pass
     - bench 15 of 15; coverage 98.6% lines, 98.5% branches; throughput 237.9
       Gb/s, hit latency 12, segment interval 2.00
   * - gatesim, equiv, crossings
     - pass (stale rows only)
     - the bench on the final netlist; final netlist equal to synthesis
   * - placement, macros, grid, antenna, power, corners, parasitics
     - pass (stale rows only)
     - the kit has no antenna rules
   * - structure
     - open in sig-r5, pass in sig-r5-structure
     - 5 constant outputs and 80 unread inputs, all defined by the interface
   * - slack
     - fail
     - setup at SS -318.9 ps, 3,848 of 43,801 endpoints, -338.9 ns in all,
       worst ``u_lookup.u_miss.command_select[1]`` to the placement output
       gate's enable; output setup -76.3 ps at ``ctx_req_tag[1]``; hold at FF
       -11.1 ps, 61 endpoints (``err_info[28]`` to the event log); pulse width
       -41.5 ps at SS on 4 slot register clocks
   * - electrical
     - fail
     - clock slew up to 512.3 ps against 320 at SS on 1,460 pins (slot 1's
       ``rest2`` registers), 42 pins at TT and FF; 17 outputs over their
       capacitance limit (31.7 against 23.0 fF)
   * - lvs
     - fail
     - 86 shorts, two of them to a supply, from the router's 919 violations
   * - ir
     - fail
     - VDD 3.001%, VSS 3.18% (limit 3%), at page-list data way 1 in the
       north-east corner
   * - clocks
     - fail
     - clock slew 500.8 ps against 60 at TT on 382 of 20,961 pins; port
       register skew 97.8 ps against 50 at SS (639 of 1,918), 66.6 ps at TT
   * - drc
     - fail
     - 99 markers in 8 rules (M4.AUX.3 18, M4.S.1 16, M4.S.2 30, M5.S.2 10,
       M6.S.2 8, V3.S.2 2, V4.S.1-2-3 8, V5.S.1-2-3 7), most at the top of the
       region channel; the deck ran on 135 of the die's 672 windows, and 73,505
       markers in 15 rules that stock blocks also break are not judged
   * - sdc, constrained, exceptions
     - pass
     - 21, 19 and 3 items
   * - routing
     - fail
     - 4 of 32 items: router markers left after 3 iterations, most of them
       end-of-line keep-out on M2 to M4 (114, 83, 126) and cut spacing on V3
       and V4 (47, 19), in the region channel's top (x 160 to 184 um, y 160
       to 204 um); listed in the run's ``routing/violations.txt``
   * - rtl
     - fail
     - 8 of 597 outputs (``pay_bytes``), 18,210 of 20,681 register next
       states and 32 of 1,984 macro inputs (the region ways' ``we_in`` and
       ``addr_in``) differ from the RTL, with 391 RTL and 237 netlist
       registers left without a partner; compared with ``scan_en`` = 0. The
       same netlist passes equiv (against synthesis) and gatesim (the bench);
       traced to the comparison itself in the run record "Sign-off's RTL
       comparison on r5"
   * - goals
     - pass
     - throughput, hit latency and segment interval
   * - record
     - open
     - ``runs/signoff.csv`` has no row: a run with ``--record`` needs the
       whole set, mutants included
   * - levels, faults, frozen, rebuilt
     - not applicable
     - one level, no planted fault, nothing frozen, no rebuilt view

Own checks on the same database (``make own-checks`` with
``INSERTION_ODB=build/tpe/final.odb INSERTION_SPEF_DIR=build/tpe/views``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (final netlist)
     - PASS: 16 chains, 20,961 flops, chains of 224 to 1,383, no chain mixes
       the clocks
   * - SLVT share
     - PASS: 11.6% of 134,283 cells
   * - outline
     - PASS: 48.0%, die 312.174 x 209.520 um, core 307.854 x 205.200 um
   * - clock insertion (extracted)
     - PASS: reg_clk minus core_clk +5.7 / -1.1 / -9.1 ps at SS / TT / FF;
       core_clk register skew 226.1 / 194.8 / 175.1 ps
   * - M7 bands
     - PASS: no block shape in the 6 bands of 17.343 um (1,625.9 of 4,878
       tracks)
   * - clock slew (``func`` and ``shift``, SS / TT / FF)
     - reported: worst 512.3 ps at SS and 500.8 ps at TT, at slot 1's
       ``rest2`` registers; the SDC sets no clock-path limit, so this check
       has no bar of its own and sign-off's clocks check holds the 60 ps limit

The scan-shift check first failed on this netlist for want of models of the
SLVT fill and decap cells, which the flow now places beside SLVT cells; the
check's physical-cell models gained them and it passed. The clock-slew check
now reports the slew when the SDC sets no limit, in place of a bare pass.

Figures of the run: synthesis 109,570 cells; die 65,407 um2, core 63,172
um2; cell area 19,643 um2; wire length 1.33 m; power 95.1 mW at 1.00 GHz on
the workload; setup slack -318.9 ps, hold slack -11.1 ps; 88,818 timed
endpoints; 2 exceptions. Verdict: SIGNOFF FAIL (9 checks passed, 10 failed
on stale pending rows only, 10 open, 4 not applicable, mutants not run).
