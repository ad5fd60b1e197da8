Mutant draw on the RTL with crossing passes (mut-27, prf-27 to prf-29)
======================================================================

The framing passes that end one FPDU and start the next, and the CRC unit's
packing across an FPDU end, added sites to ``tpe_framing`` and ``tpe_crc32c``.
Each site's key depends only on its module and statement, but the new sites
took low keys, so the seed-1 draw of the own mutation test moved. Its numbers
changed, the reset of ``f_rstart`` moved from the all-modules set into the
control set, and the reset of the CRC unit's ``low_seq`` came into the control
set in place of the reset of ``pend_flush``.

On commit 912a1d1 the test gave 25 of 30 and 14 of 20 (run mut-27):

.. code-block:: text

   drawn: 30 over all modules and 20 in control logic, seed 1, 0 changes that did not parse drawn again
    31 control  rtl/tpe_framing.sv:1668        reset value bit 0 inverted           survived
    45 control  rtl/tpe_crc32c.sv:489          reset value bit 0 inverted           survived
   FAIL mutants_standin gate: control logic 14 of 20 is under the listed 15

The gate failed because the ``mutants_standin`` row still listed 24 of 30 and
15 of 20 from run mut-11. No caught mutant was lost. The control count fell by
one because a survivor that is proved to change no output (``f_rstart``) now
counts in that set, and the all-modules count rose by one for the same reason.

The proof tables were renumbered to the new draw, and mutant 45 got a proof at
``tpe_crc32c``. ``low_seq`` is read only while a crossing job's lower end is
pending, and the job that makes it pending also ends an FPDU and so loads
``low_seq``. The proof assumes that rule of the framing (``cj_cross`` is set
only with ``cj_end``).

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - prf-27
     - ``make mutant-proofs``
     - mutants 6, 8, 31, 45 and 48 proved on Z3, 5 of 5, largest process
       163 MB
   * - prf-28
     - ``make mutant-proofs-fail``
     - 7 of 7 fail as expected, among them mutant 21 at ``tpe_crc32c`` with
       mutant 45's settings and mutant 45 without the framing's rule
   * - prf-29
     - ``prove.py --proofs scripts/mutants/proofs/differs.toml``
     - not finished: ``abc bmc3`` had found no counterexample in frames 0 to 8
       after 1,664 s of CPU time (frame 8 alone took 1,122 s) and was stopped
       at 37 minutes to end the session, so no result

Mutants 2 and 7 of the all-modules set stay open and unproved, and neither
proof was attempted again. The bounded check of mutant 16 (prf-29) did not
finish, so its counterexample is still the one of run prf-6 on the RTL of
run mut-11. The proof of mutant 45, like
that of mutant 48, rests on a rule of a neighbouring unit that is not itself
proved.
