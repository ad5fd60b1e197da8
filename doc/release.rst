Releases of the tagged-placement engine
=======================================

Release 1.1
-----------

Release 1.1 delivers the two revisions of ``tpe`` again, from the base of
run r12g (the closing stage's fourth and fifth rounds on r12c) and one ECO
round on it, each with its layout, views and sign-off run, from commit
fd7cc2b, tagged ``v1.1`` in this repository. **Neither revision is signed
off.** The base passes every check that ran but the RTL comparison, whose
fault lies in the ``signoff`` command ('tool:' row); the mutant check, whose
build cannot run on this machine ('tool:' row), was left out, so its
sign-off run printed SIGNOFF PARTIAL, and a whole run could print no more
than OPEN. The ECO revision misses setup at SS by 38.1 ps over 262 endpoints at 962 ps, on the context response paths into the miss slots; every other check that ran passes but the same RTL comparison.

============ ================= ============================== ================
Revision     Clocks            Layout (run)                   Sign-off (run)
============ ================= ============================== ================
base         1.000 / 2.000 ns  r12g: the flow through the     sig-r12g
                               closing stage's five rounds
ECO          0.962 / 1.924 ns  eco1-r12g: one ECO round on    sig-eco-r12g
                               r12g's final database
============ ================= ============================== ================

Both sign-off runs ran every check of their configuration but the mutant
check, with ``--record``; ``runs/signoff.csv`` holds their figures, and
``rebuilt`` passed on the committed views of each in a run of its own.

After the tag, the base's configuration ran as a whole with no ``--only``
(sig-r12g-whole, commit 7405d0f, whose flow, configuration, views and record
are release 1.1's): **SIGNOFF OPEN** with 28 checks passed and only the two
'tool:' rows open, ``rtl`` as in sig-r12g and ``mutants``, whose one C++
compile the out-of-memory killer stopped after 2,053 s. The base of release
1.1 is still not signed off: only SIGNOFF PASS is.

**Base, 1.00 GHz: not signed off; every check that ran passes but the
'tool:' row** (sig-r12g: 26 checks pass, ``rtl`` OPEN, the mutant check not
run)

- ``tpe:rtl`` ('tool:'): sign-off's RTL comparison leaves registers that
  synthesis merged, recoded or held constant without a partner; ``make
  rtl-compare`` stands in, and ``equiv`` passes.
- ``tpe:mutants`` ('tool:'): sign-off's mutant build does not fit this
  machine; ``make mutants-standin`` stands in (23 of 30 against 26, a
  listed miss).

**ECO, 0.962 ns: open on setup, not signed off** (sig-eco-r12g: 26 checks
pass, ``slack`` and ``rtl`` OPEN, the mutant check not run; printed verdict
PARTIAL)

- ``tpe_eco:slack``: setup -38.1 ps at SS over 262 of 45,662 endpoints
  (-2.84 ns), worst from the response select register to a miss slot's
  ``rest2`` register; met at TT and FF, hold met at every corner. Four
  attempts on four bases are in ``runs/eco.rst``.
- ``tpe_eco:rtl`` and ``tpe_eco:mutants`` ('tool:'): as the base's.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Base (sig-r12g)
     - ECO (sig-eco-r12g)
   * - Setup at SS, 5% OCV
     - not negative
     - +13.4 ps
     - -38.1 ps, 262 endpoints
   * - Setup at TT / FF
     - not negative
     - +104.3 / +151.5 ps
     - +90.1 / +136.4 ps
   * - Hold at SS / TT / FF
     - not negative
     - +16.5 / +16.6 / +11.1 ps
     - +16.9 / +17.2 / +11.7 ps
   * - Port register skew, SS / TT / FF
     - 5% of the period from the mean (50 / 48.1 ps)
     - 43.5 / 36.1 / 32.9 ps
     - 43.4 / 36.0 / 32.8 ps
   * - Clock-pin slew at TT
     - at most 60 ps
     - 53.5 ps
     - 53.5 ps
   * - Slew
     - Liberty's 320 ps
     - no pin over (293.4 ps)
     - no pin over
   * - IR drop, VDD / VSS
     - 3%
     - 1.45% / 1.47%
     - 1.50% / 1.53%
   * - Power on the workload
     - (reported)
     - 101.85 mW
     - 104.56 mW
   * - Throughput, hit latency, segment interval
     - 200 Gb/s, 12 cycles, 2 cycles
     - 237.9 Gb/s, 12, 2.00
     - 247.3 Gb/s, 12, 2.00
   * - Instances touched by the ECO
     - at most 4% of the base's (5,314)
     - (base)
     - 492 touches, 419 instances (0.32%)
   * - SLVT share
     - at most 28%
     - 7.2%
     - 7.3%
   * - Routing, DRC, LVS, equivalence, gate-level simulation
     - pass
     - pass
     - pass; ``frozen`` passes, macros and grid unchanged
   * - Die
     - at most 65,407 um2
     - 312.17 x 209.52 um
     - same

What is still open after release 1.1:

- Setup at SS in the ECO revision (-38.1 ps at 962 ps), and its second
  round, not run (round 1 stopped with no further repair).
- The router's memory without swap: 48,774,936 to 48,954,044 kB maximum
  resident in the incremental routes on the 47 GiB machine.
- A whole ``make signoff`` from a clean checkout, which rebuilds both
  revisions (now five closing rounds, three of them routed) and runs both
  configurations, has not been run.
- The two 'tool:' rows.

The base's layout is the flow's result through ``make close`` (rounds one
to three as run for r12c, rounds four and five at commit 52eb11d from r12c's
third round), ``make finish`` and ``make views``; the ECO's is ``make eco1``
on it (commit 52eb11d), with round 2's database taken as round 1's, ``make
eco`` and ``make eco-views``. The views of release 1.1 replace those of
release 1.0 in ``views/``.

Release 1.0
-----------

Release 1.0 delivers the two revisions of ``tpe`` that the statement of
work asks for, each with its layout, views and sign-off run, from
commit 63b6cc5, tagged ``v1.0`` in this repository. **Neither revision is signed off.** Sign-off's
verdict is OPEN for both: each misses setup at SS by a few tens of
picoseconds on the paths from ``ctx_req_ready`` and Liberty's slew limit
(the base on one scan-enable net, the ECO on one pin), and two checks are
faults of the ``signoff`` command itself ('tool:' rows). Both runs printed
SIGNOFF FAIL, on the ``record`` check alone: each run's ``--record`` wrote
the figures that its pending row ``tpe:record`` or ``tpe_eco:record`` said
were missing, and the check asks for the stale row to go. The rows are
removed, so the verdict that stands is OPEN; the runs were not repeated
after that. The verdicts, the rows that
hold them open and the figures are below; the views are for floorplanning
and timing budgets at the top, not for tape-out.

Revisions
~~~~~~~~~

============ ================= ============================== ================
Revision     Clocks            Layout (run)                   Sign-off (run)
============ ================= ============================== ================
base         1.000 / 2.000 ns  r12c: the flow through the     sig-r12c
                               closing stage's three rounds
ECO          0.962 / 1.924 ns  eco1-r12c: one ECO round on    sig-eco-r12c
                               r12c's final database
============ ================= ============================== ================

Both sign-off runs ran every check of their configuration but the mutant
check, whose build cannot run on this machine (its 'tool:' row), with
``--record``; ``runs/signoff.csv`` holds their figures.

Verdicts
~~~~~~~~

**Base, 1.00 GHz: OPEN, not signed off** (sig-r12c: 24 checks pass; the
mutant check was not run)

- ``tpe:slack``: setup -20.8 ps at SS over 7 of 45,662 endpoints
  (-0.04 ns), every one from ``ctx_req_ready`` to a port-path register,
  through the gate among the miss slots that combines the port's ready with
  a slot's request; met at TT and FF, hold met at every corner.
- ``tpe:electrical``: slew over Liberty's 320 ps on 23 scan-enable pins of
  one net (476.3 ps at SS).
- ``tpe:rtl`` ('tool:'): sign-off's RTL comparison leaves registers that
  synthesis merged, recoded or held constant without a partner; ``make
  rtl-compare`` stands in, and ``equiv`` passes.
- ``tpe:mutants`` ('tool:'): sign-off's mutant build does not fit this
  machine; ``make mutants-standin`` stands in (23 of 30 against 26, a
  listed miss).

**ECO, 0.962 ns: OPEN, not signed off** (sig-eco-r12c: 25 checks pass; the mutant check was not run)

- ``tpe_eco:slack``: setup -37.3 ps at SS and 962 ps over 493 of 45,662
  endpoints (-4.49 ns), worst on the base's ``ctx_req_ready`` path, which no
  ECO move reaches; met at TT and FF, hold met at every corner. Three
  attempts on three bases ended on the same class of path (``runs/eco.rst``).
- ``tpe_eco:electrical``: slew over 320 ps on one pin (383.0 ps at SS).
- ``tpe_eco:rtl`` and ``tpe_eco:mutants`` ('tool:'): as the base's.

Targets against measured results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Base (sig-r12c)
     - ECO (sig-eco-r12c)
   * - Setup at SS, 5% OCV
     - not negative
     - -20.8 ps, 7 endpoints
     - -37.3 ps, 493 endpoints
   * - Setup at TT / FF
     - not negative
     - +66.7 / +112.4 ps
     - +50.6 / +95.6 ps
   * - Hold at SS / TT / FF
     - not negative
     - +9.1 / +4.3 / +2.1 ps
     - +14.6 / +15.7 / +11.8 ps
   * - Port register skew, SS / TT / FF
     - 5% of the period from the mean (50 / 48.1 ps)
     - 43.9 / 36.5 / 33.3 ps
     - 42.9 / 35.5 / 32.3 ps
   * - Clock-pin slew at TT
     - at most 60 ps
     - 53.5 ps
     - 53.5 ps
   * - Slew
     - Liberty's 320 ps
     - 23 pins over (476.3 ps)
     - 1 pin over (383.0 ps)
   * - IR drop, VDD / VSS
     - 3%
     - 1.45% / 1.47%
     - 1.50% / 1.52%
   * - Power on the workload
     - (reported)
     - 101.85 mW
     - 104.55 mW
   * - Throughput, hit latency, segment interval
     - 200 Gb/s, 12 cycles, 2 cycles
     - 237.9 Gb/s, 12, 2.00
     - 247.3 Gb/s, 12, 2.00
   * - Instances touched by the ECO
     - at most 4% of the base's (5,312)
     - (base)
     - 578 touches, 492 instances (0.37%)
   * - SLVT share
     - at most 28%
     - 7.2%
     - 7.3%
   * - Routing, DRC, LVS, equivalence, gate-level simulation
     - pass
     - pass
     - pass; ``frozen`` passes, macros and grid unchanged
   * - Die
     - at most 65,407 um2
     - 312.17 x 209.52 um
     - same

Views
~~~~~

``make views`` and ``make eco-views`` build each revision's views from a
checkout: GDS, LEF abstract, Liberty at SS, TT and FF (a session each, from
an SDC without a driving cell on the clock ports), the final netlist, SPEF
at each corner, the SDC of each mode and the pin order. The small views
(abstract, Liberty, pin order) are committed in ``views/base`` and
``views/eco`` ("Integration views" there); the abstract and pin order are
the same in both. The integration notes give the clocks, port budgets,
resets, M7 bands, supplies, IR drop and power of each revision.

What is still open
~~~~~~~~~~~~~~~~~~

- Setup at SS in both revisions, on the ``ctx_req_ready`` paths, and the
  base's slew miss: the rows above. The closure record ("What is left, by
  class") gives what would mend the setup miss: a copy of the gate that
  joins the port's ready with the slot requests for the context request
  registers alone, placed at them.
- The ECO's second round, not run (round 1 stopped with no further repair).
- The router's memory without swap: 48,949,396 kB maximum resident on the
  47 GiB machine.
- A whole ``make signoff`` from a clean checkout, which rebuilds both
  revisions and runs both configurations, has not been run.
- The two 'tool:' rows.

How the release was made
~~~~~~~~~~~~~~~~~~~~~~~~

The base's layout is the flow's result through ``make close`` (three
closing rounds; the third round's route as run at commit 9fa28ed, whose
code the later commits keep for that round), ``make finish`` and ``make
views``; the ECO's is ``make eco1`` on it (commit c8b6c65), with round 2's
database taken as round 1's, ``make eco`` and ``make eco-views``. The run
record gives every stage's run, time and memory: ``runs/closure.rst`` for
the base, ``runs/eco.rst`` for the ECO, ``runs/README.rst`` for the run
table.
