First placements of the integrated RTL
======================================

The first integrated RTL (8 miss slots, before the stream-path latency fixes
and the lookup-path timing rework) was placed twice with the flow's placement
script. Repair at the slow corner ended with these lines::

    place-1   final |  0 | 2161 | 103 | 24 | 131 | +0.1% | -175.453 | -69076.9 | -578429.4 | 6554
    place-2   final |  0 | 3591 | 158 |  5 | 103 | +0.1% | -345.427 | -227371.9 | -1537968.8 | 8400

place-1 then stopped on ``check_setup`` (21,664 unconstrained endpoints, the
SE and SI pins of scan flops before stitching), so the flow now stitches the
chains before it checks the constraints. The worst paths of both runs were the
same classes: slot decision to the slot owner registers in ``tpe_miss``
(``command_pick_q`` through nine fanout-10 buffers of the synthesized netlist,
-347.9 ps unplaced in place-2's netlist), the ``plc_`` output registers, and
the stream path's CRC data registers.

What followed: the lookup path registered the picked slot's number and
connection, added a ``plc_`` skid register and moved the credit decision
earlier (unplaced group slack -78.5 to +155.2 ps), and the stream path
registered the write-back push and moved the queue search out of the preload
(-107 to +179 ps, unplaced). ci-1 (``ci_placement.rst``) places the result.
