Sign-off's RTL comparison on r5
===============================

In sign-off run sig-r5 (routed layout of r5, RTL of commit 44c07ac) the
``rtl`` check is open, while ``equiv`` proves the same final netlist equal to
synthesis and ``gatesim`` passes the bench on it::

    OPEN  rtl          3 of 6 items passed, 2870 s
          fail outputs: 8 of 597 outputs differ from the RTL: pay_bytes[0], ...
          fail registers: 18210 of 20681 registers' next states differ from the RTL: ...
          fail macros: 32 of 1984 macro inputs differ from the RTL: ...g_way[3].u_sram.u_macro/we_in, ...
          note: 391 registers of the RTL have no partner: ...
          note: 237 registers of the final netlist have no partner: ...

The check's ``points.txt`` holds 6,257 registers that differ, 11,953 that it
could not match and 215 left undecided, and its ``abc.cases`` holds no
counterexample. So the difference lies between the RTL and synthesis, or in
the comparison.

Trace
-----

We followed the region cache's ``background_ce_q``, which drives the ways'
``ce_in`` pins. Its four bits appear in ``points.txt`` as ``only in the RTL``
and as ``only in the final netlist`` under the same names, so the check did
not pair a register with its namesake. Its next state is ``next_ce`` under the
core reset ``core_rst_n``. The RTL has two registers that load ``rst_n``
every cycle: ``core_rst_n`` in ``tpe`` and the port register ``ctx_rsp_ready``
in ``tpe_miss``. Synthesis keeps one flip-flop for both,
``ctx_rsp_ready$_DFF_P_`` with ``.D(rst_n)`` in ``synth.v``, and it drives
every synchronous reset of the core. The check lists
``only in the RTL: core_rst_n``, so the reset of nearly every core register
had no partner.

We then ran the ``rtl`` check alone on two scratch copies, neither of them
committed. In the first, ``tpe`` takes ``core_rst_n`` from ``ctx_rsp_ready``,
which is the same function with one register, as in the netlist, and the
netlist is r5's own. In the second, that RTL was also synthesized again with
``synth -nofsm``, and the check read the unplaced netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - Outputs
     - Registers
     - Macro inputs
     - Without a partner (RTL, netlist)
     - Time
   * - sig-r5
     - 8 of 597 differ
     - 18,210 of 20,681 differ
     - 32 of 1,984 differ
     - 391, 237
     - 2,870 s
   * - sig-rtl-merge (one reset register)
     - all 597 proved
     - 9,175 of 20,917 differ
     - 32 of 1,984 differ
     - 320, 209
     - 1,300 s
   * - sig-rtl-nofsm (also no FSM recoding)
     - all 597 proved
     - 39 of 21,113 differ
     - all proved
     - 110, 0
     - 594 s

In sig-rtl-merge the netlist registers left without a partner begin with
``_190656_`` to ``_190673_``. These are the binary copies that Yosys keeps of
the six miss slots' ``phase_q`` when it recodes them one-hot (synthesis log:
``Recoding FSM ... g_slot[5].u_slot.phase_q ... mapping auto encoding to
one-hot``). The one-hot flops take the names of the decodes (``free``,
``waiting``, ``replay_ready``, ``command_ready``, ``draining``,
``phase_q[5]``). Synthesis recodes ``u_miss.t10_after_q`` and the page-list
``fill_state_q`` the same way. The 110 RTL registers left in sig-rtl-nofsm
are those that synthesis holds constant (synthesis log: ``Setting constant
1-bit at position 0 on $driver$u_lookup.u_protect.p2_mask_q``), and the check
notes that every remaining difference comes through them.

Cause
-----

The comparison is at fault, not the flow. The RTL and the netlist agree (see
below), and the three constructs that the check leaves unpaired are a
register that synthesis merged with an identical one, state machines that it
recoded, and registers that it replaced by constants, which "signoff help
logic" (equiv, rtl) says are handled. Its pairing then fails on the core
reset, which reaches almost every register, and on the miss slots, which
reach the region ways' pins. The pending row reads::

    tpe:rtl  tool: sign-off's rtl check (signoff 1.6d) leaves registers that synthesis merged, recoded or held constant without a partner: core_rst_n, which synthesis merges with the identical ctx_rsp_ready and which resets the core; the one-hot recoding of the six miss slots' phase_q with its binary copy in _190656_ to _190673_, and of t10_after_q and the page-list fill_state_q; 110 registers held constant. With the first removed in a scratch RTL, outputs pass and 9,175 of 20,917 registers differ; with FSM recoding also off, 39 of 21,113 differ, all through the constant registers (sig-r5, sig-rtl-merge, sig-rtl-nofsm). make rtl-compare stands in: RTL against synth.v, 24,019 points proved; equiv carries it to the final netlist

Stand-in
--------

``make rtl-compare`` (``scripts/rtl_compare``) proves the RTL against
``synth.v`` register by register. Of 21,017 RTL and 20,961 netlist
registers, 20,940 pair by name and 98 are related otherwise (merged copies,
constants, the state machines' binary copies), and all 24,019 points (next
states, outputs, clock-gate and SRAM pins) are proved. Every related group
has one clock. ``make rtl-compare`` took 719 s on 4 jobs (647 s of them in
the comparison, most of it ABC's sweep), at 3.2 GB. ``make rtl-compare-bad`` swaps the next
states of ``background_we_q[0]`` and ``[1]`` in a copy of the netlist, and
the comparison fails on exactly those two points (24,017 of 24,019 proved,
635 s).

Not checked
-----------

The stand-in compares from matching start states, and does not show that a
reset brings both designs into step. It recodes the RTL's state machines with
Yosys's own ``fsm`` pass, so the recoding itself is taken on trust, and it
compares the functional mode only. The final netlist is covered only through
sign-off's ``equiv``. The 39 registers left in sig-rtl-nofsm were not traced
one by one beyond the check's note, and sign-off's own handling of merged and
recoded registers was not read.

Registers listed under ``[[retimed]]`` (sig-retimed1)
------------------------------------------------------

The check's help says that registers which synthesis moved may be listed
under ``[[retimed]]``, so that what they feed rests on its random runs. A
scratch copy of ``signoff/tpe.toml`` (not committed) listed ``core_rst_n``,
the six miss slots' ``phase_q``, ``t10_after_q`` and the page-list
``fill_state_q``, with the reason that synthesis merges the first with
``ctx_rsp_ready`` and recodes the others one-hot, and ``rtl`` ran alone on
r12g's final netlist (sig-retimed1, 40 min 28 s, 4,498,080 kB maximum
resident)::

    OPEN  rtl          3 of 6 items passed, 2418 s
          fail outputs: 8 of 597 outputs differ from the RTL: pay_bytes[0] ...
          fail registers: 18192 of 20699 registers' next states differ ...
          fail macros: 32 of 1984 macro inputs differ from the RTL ...
          note: no register of [[retimed]] reaches these, so they must be
                proved: u_lookup.check_half ... and 43 more
          note: 381 registers of the RTL have no partner ...
          note: 225 registers of the final netlist have no partner ...

The listed registers stay without a partner (``core_rst_n``,
``t10_after_q``), and ``points.txt`` holds the same classes as before:
6,190 registers that differ, 12,002 unmatched, 213 undecided, and 8 outputs
and 4 macro inputs that differ, with no counterexample in ``abc.cases``. So
the setting changes nothing that the check reports (against sig-r12g-whole:
18,205 of 20,681 registers, 8 outputs, 32 macro inputs), and it is not kept.


The stand-in on the mended RTL (rtlc-20, rtlc-21)
-------------------------------------------------

On r20's synthesis (commit aad15fc) ``make rtl-compare`` failed: 368 of
26,282 points differ, all in the error events' held entries, verdict table
and lookup event (run rtlc-20, 988 s on 3 jobs). The netlist had named the
flop of ``newest_seg[0]`` after ``past_newest[0]``, a variable local to the
loop that clears the verdict entries, which for odd entries equals that bit.
The RTL register had no partner, and every point behind it was compared
against a free input. Writing the entry's offset as an expression, with no
named variable, leaves the flop its register's name. On that RTL's synthesis
(255 s, 129,447 cells, run syn21) every one of 26,283 points is proved,
23,265 registers related and none without a partner (run rtlc-21, 669 s on
3 jobs). r20's layout is of the RTL before that change, and the next layout
takes it. On the synthesis of commit 4fc07c3's RTL (run syn22, which r21
takes), all 26,265 points are proved, none without a partner (run rtlc-22,
810 s on 2 jobs).
