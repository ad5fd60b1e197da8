Clock trees and global route of the first integrated RTL
========================================================

The place-2 database (first integrated RTL, 8 miss slots) was taken through
the clock-tree and global-route scripts on 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Runtime
     - WNS / TNS
     - Hold WNS
     - Utilization
     - Notes
   * - cts
     - 45 min
     - -310 ps / -1,233 ns
     - -47 ps
     - 55.1%
     - mean insertion at SS: core_clk 415 ps, reg_clk 416 ps; 6,104 hold buffers
   * - grt
     - over 1 h, stopped in repair
     - -791 ps before repair
     - -276 ps on scan-in paths
     -
     - overflow 0, 1.86 m of wire

The reg_clk root delay brought the two insertions within 1 ps of each other
at the slow corner. The SRAM clock pins, hung on their own buffers from the
nearest register-tree leaf, still arrive between 164 and 504 ps against the
registers' 415 ps, and that spread, with the scan-in paths, gives the hold
misses after global route. Setup is limited by logic depth: the worst paths
start at the miss slots' command select and cross about 9 buffer levels and
20 logic levels (failing endpoints: miss 2,335, framing 1,841, placement 857).
The landing RTL shortens these paths (ci-1), but it has not been through the
clock-tree stage yet. The next work is the clock-tree and global-route stages
on ci-1's database, with the SRAM clock pins balanced to the register
insertion, before any detailed routing.

Not run: detailed routing, finish, GDS and views of the real design. The
runtime of the clock-tree and global-route stages at this size (45 minutes
and over an hour) keeps them out of CI.
