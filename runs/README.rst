Runs
====

One row per run that decided something. Slack is at the SS corner with 5%
OCV and 30 ps setup uncertainty, in the functional mode, with placement
parasitics. TNS is the sum over violating endpoints. Area is standard-cell
area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - place-1
     - first integration, 8 slots
     - placement, stopped by check_setup
     - -175.5
     - -578.4
     - not reported
     - not run
     - not run
     - 15,289 (synthesis)
   * - place-2
     - first integration, 8 slots
     - placement
     - -345.4
     - -1,538.0
     - -16.6
     - not run
     - not run
     - not recorded
   * - cts-1
     - first integration, 8 slots
     - clock tree; global route stopped in repair
     - -310
     - -1,233
     - -47
     - 0 (global route)
     - not run
     - not recorded
   * - ci-1
     - landing RTL, 6 slots
     - placement
     - -192.9
     - -373.5
     - -16.5
     - not run
     - not run
     - 14,756 (synthesis)

Records: ``place_trial.rst`` (place-1 and place-2), ``cts_grt_trial.rst``
(cts-1) and ``ci_placement.rst`` (ci-1). Global and detailed routing, the clock trees of a landing RTL, GDS and
a whole sign-off run have not been made yet.
