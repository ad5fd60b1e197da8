Design review of the tagged-placement engine
============================================

Each fault below was shown against the specification by a concrete failing
case, and the specification was fixed before design work went on. No limit was
eased. Rows 1 to 12 come from the first review of the plan, and rows 13 to 17
from a second review of the fixed plan. Rows 18 to 20 are faults of the miss
protocol that showed in the RTL, and the protocol and its models were fixed
with it. Tests named here are top-level
testbench cases unless another check is given.

.. list-table::
   :header-rows: 1
   :widths: 4 33 8 33 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Slot 0 fetches the entry of STag A, and the core is reset alone. After
       the bank walk slot 0 misses on STag B, and A's response returns at
       about cycle 1,000 under slot 0's tag. B is placed with A's base, length
       and key, and A's entry is installed under B's index. An invalidation
       that frees a parked slot does the same.
     - high
     - The request tag is the slot number and a generation that changes at
       each reuse and each core reset. The response echoes tag, kind and key,
       and a mismatch is dropped and counted. A slot is held until its last
       response returns.
     - Core reset and invalidations with fetches in flight, responses delayed
       past the slot's reuse. Miss-slot protocol model.
   * - 2
     - A segment of STag S hits in the region read at cycle c, the
       invalidation clears S at c+1 and its write response leaves at c+3,
       but the command reaches ``plc_`` at about c+7. Commands held under
       backpressure or for ordering leave later still, and a new miss on S
       can join a fetch that the invalidation has marked.
     - high
     - Before the acknowledge, S is compared with every stage after the
       region read, every slot and every queued command, and each match ends
       as a discard with the STAG error. Marked fetches are not installed and
       take no joiners.
     - Invalidation at every pipeline offset and under ``plc_``
       backpressure, with an assertion that no command for S leaves after the
       write response. Miss-slot protocol model.
   * - 3
     - With 4 KB pages, a 1,460-byte segment at region offset 0x1E00 runs
       from page 1 (upper half of line 0) into page 2 (lower half of line 1,
       in another set). One line read cannot give both addresses, and a slot
       fetched only one line. A 6,000-byte segment at page offset 3,000
       crosses twice and placed 808 bytes outside the region's pages.
     - high
     - A second line read in the next cycle, two line fetches per slot, and
       DDP segments over 4,096 bytes ended with the OVERSIZE error and a
       discard.
     - Crossings within a line and across lines with each line hit or
       missed, and an oversized segment.
   * - 4
     - An RDMA Write to S misses both caches and parks for about 2,000
       cycles. A Send on the same connection 47 cycles later is delivered at
       once, and the host reads the buffer before the data is placed. Held
       tagged commands with the L bit fill the output queue, stop every
       connection and block the fill that they wait for.
     - high
     - Untagged segments get commands too. A message end on a connection
       with a parked segment waits in a slot of its own, bounded by
       ``MISS_SLOTS``, and slot commands enter ``plc_`` through their own
       arbitration. The 12-cycle bound holds for hits with no earlier segment
       of their connection parked.
     - A Write miss followed by Sends and tagged L-bit hits on its
       connection and hits on others, checking order and that the others keep
       flowing. The miss-slot protocol model checks order and deadlock.
   * - 5
     - With ``rst_n`` low alone, ``axil_`` accepted a write to ``INVAL`` or
       the window while the logic behind it was in reset or walking its
       banks. A register reset during an invalidation left the core's
       acknowledge high, and the next invalidation got its write response
       before the core had swept.
     - medium
     - Core-ready is held in the register domain and, with ``rst_n``
       itself, keeps ``axil_awready``, ``axil_wready`` and ``axil_arready``
       low. Every request between the domains is four-phase.
     - Each reset alone in mid-transfer and both together, at the minimum
       lengths and from a random start, with an access in the first cycle
       after each reset.
   * - 6
     - An FPDU starts 12 bytes before the end of segment N, which leaves the
       MPA length and 10 header bytes in N and 4 bytes of TO in N+1, arriving
       after other connections' segments. The 128-bit row has no room for the
       80 to 120 bits.
     - high
     - An 8-entry split-header table in flip-flops. When it is full the
       segment goes out as a host segment with the SPLIT_FULL error and the
       connection passes to the host, because a stall would wait on segments
       queued behind it.
     - A split at every byte offset of the header, interleaved with other
       connections, and a table overflow.
   * - 7
     - One invalidation every 3,300 cycles (a region per storage I/O)
       cleared all 512 page-list lines, and 64 streaming connections then
       missed together. Eight slots carry about 93 Gb/s of misses.
     - medium
     - When the region entry is cached or in a slot, only the lines in its
       page-list range are cleared, by a walk of the tag rows in free cycles.
       Otherwise the whole cache is cleared.
     - Lines of other regions still hit after an invalidation.
   * - 8
     - Seven lookup stages were counted as nine cycles and three more were
       added for framing, which used all 12. The second command of a crossing
       segment left at cycle 13.
     - high
     - A stage table by cycle, the two commands at cycles 9 and 10, and 2
       cycles of reserve.
     - ``hit_latency_cycles`` over runs with crossings and line straddles.
   * - 9
     - The gap between the north clusters is 20 x 84 um (1,680 um2), but 8
       slots of 600 scan flops need 1,750 um2 for the flops alone.
     - medium
     - Slots and placement go in the centre band south of the north clusters
       (about 6,000 um2). The gap is a soft-blocked corridor for ``ctx_`` and
       ``plc_``.
     - Floorplan check in CI, and the density map of ``make review``. In run
       r3 the slot cells (1,815 um2) spread over 195 x 123 um from the centre
       band west under the region cluster, and that spread drives the
       global-route overflow over the region ways (run record "Global-route congestion over the mirrored macros").
       Holding them in the band made placement and congestion worse
       (exp-band). Open.
   * - 10
     - The 12 macros have 1,972 inputs that each need about 50 ps of hold,
       about five buffers, which add 140 to 205 ps at SS to the address paths
       of the one-cycle reads.
     - medium
     - Input registers at the macro pins with about 150 ps of their cycle
       kept for padding, and shared write data padded once ahead of its
       fan-out. ``MISS_SLOTS`` is set on synthesized logic cells, without
       buffers.
     - Hold-buffer count and macro input slack from ``make review``. After
       the clock tree of r1 the database holds 13,196 hold buffers, and the
       region ways' address inputs have -63 to -150 ps of setup slack, so the
       one-cycle read still binds. Open until a routed run.
   * - 11
     - Repair that stops at zero slack at 1.00 GHz leaves every repaired path
       28 to 38 ps short at 0.962 ns. Wide stages fail as whole words (about
       770 instances for the payload shifter), and three of them use the 4%
       budget of about 2,400 instances.
     - medium
     - The base repairs with a margin toward 0.962 ns while its SDC stays at
       1.00 ns, keeps SLVT near 20%, and records the endpoints within 50 ps of
       zero slack.
     - WNS at 0.962 ns and that endpoint count from ``make review``: -90.2 ps
       and 4,094 endpoints placed (r3), -299.3 ps and 7,644 after the clock
       tree of the landing RTL (r1). No routed run yet.
   * - 12
     - The ``core_clk`` tree inserts about 300 ps at SS and a ``reg_clk``
       tree of under 1,000 sinks about 120 ps. About 400 bits from
       ``reg_clk`` to ``core_clk`` then arrive some 70 ps early at FF and need
       about 1,600 hold buffers.
     - low
     - The ``reg_clk`` tree is built to the ``core_clk`` insertion within
       30 ps by a delay at its root.
     - ``check-clock-insertion``: +12.8 ps at SS, +8.3 ps at TT and +2.5 ps
       at FF after the clock tree of r2 (placement parasitics).
   * - 13
     - A region with base 0x1800 and 4 KB pages takes a segment at TO
       0x2100. A page index from ``TO - base`` gives page index 0 and offset
       0x900, where the data belongs at page index 1 and offset 0x100, and
       the payload goes to the wrong host address.
     - high
     - Page index ``(TO >> page_shift) - (base >> page_shift)``, page offset
       ``TO`` modulo the page size, and bounds from ``TO - base``.
     - Regions with an unaligned base, with segments in their first and later
       pages and crossing between them.
   * - 14
     - An FPDU's payload or CRC continues in the next TCP segment of its
       connection, after another connection's segment. The verdict and
       payload segment number were kept only for the segment in flight, and
       the FPDU's last beat lost both.
     - high
     - The payload segment number is kept in the connection row. An FPDU
       whose CRC lands in a later segment ends with a 0-byte beat that
       carries ``pay_last`` and the verdict.
     - CRC in the next segment with another connection's segment between,
       with good and bad CRC.
   * - 15
     - ``reg_rst_n`` is asserted alone during an invalidation. Once it is
       released the register domain starts a new invalidation, and the old
       acknowledge completes it before the core has swept.
     - medium
     - The core shows busy to the register domain, and a new request starts
       only when neither acknowledge nor busy is shown. The minimum length of
       ``reg_rst_n`` covers the crossing delay.
     - ``reg_rst_n`` during an invalidation, then a new invalidation.
   * - 16
     - All miss slots are full, and a further miss stops in the page-list
       stage. The replays that would free a slot need that stage, and the
       engine hangs.
     - high
     - Stopped lookups move into a holding queue, intake stops ahead of the
       region read, and replays always get the region and page-list stages.
     - Miss-slot protocol model (deadlock), and all slots full with further
       misses and fills.
   * - 17
     - A segment ended with an error gets no command, or only the first of a
       crossing pair when an invalidation arrives between the two. Its payload
       waits in the receive buffer with no command to release it.
     - high
     - Every DDP segment gets exactly one final command. A segment ended in
       error gets a discard with its payload segment number, also after the
       first command of a crossing segment has left.
     - A wrong-key segment, and an invalidation between the two commands of
       a crossing segment.
   * - 18
     - Region X (4 KB pages, 40 pages) is cached and the context round trip is
       1,000 cycles. A Write of 40 bytes to a page of X whose page-list line
       is not cached parks, and from then on the host writes ``INVAL`` with
       another, never cached STag every 400 cycles. Every invalidation marks
       every line fetch in flight, and the slot threw its marked response
       away and fetched again, so the segment got no command until the
       invalidations stopped (20,623 cycles), and slots so held stop the
       engine once all are taken.
     - high
     - A marked line is never installed, but its own slot takes it for its
       replay, since a live segment's own STag was not the one invalidated.
       A line request that has not left when the invalidation comes stays
       unmarked.
     - Miss-slot protocol model, run ``no_marked_line`` (a segment fetches
       each line at most once). Testbench case ``line_fetch_under_invals``
       (``pages`` run), whose final command is due within 3,000 cycles.
   * - 19
     - Region X is cached. Connection B sends ``MISS_SLOTS`` + 5 tagged
       Writes of 8 bytes, each to its own new STag whose region fetch is
       answered after 1,500 cycles, so every slot is busy and the holding
       queue fills. Connection A then sends a 1,460-byte TCP segment with a
       1,400-byte Write to X, whose first beat holds the DDP header and is
       accepted, and 0 to 120 cycles later the host writes ``INVAL`` for X.
       The header waits in the framing, which no compare covers, enters the
       holding queue after the write response and is placed about 1,500
       cycles later, also in X's new pages after a re-registration.
     - high
     - The acknowledge waits until every header accepted before the
       invalidation has entered the holding queue, where it is compared. The
       core counts down the beats that were between ``rx_`` and the framing's
       tracker when it started, then waits for the framing's header register
       to be seen empty or taken.
     - Miss-slot protocol model, run ``no_stream_drain`` (the old rule fails
       on a placement after the acknowledge). Testbench case
       ``header_waits_at_inval`` (``inval`` run), at 0 to 120 cycles after
       the first beat, also with a re-registration.
   * - 20
     - Connection A sends a tagged Write whose region fetch is answered after
       3,000 cycles, so it parks, then ``MISS_SLOTS`` untagged Sends of 8
       bytes with the L bit in 64-byte TCP segments. 200 cycles later
       connection B sends a cached hit every 20 cycles, 30 in all. Each Send
       takes a slot as a fence, the last finds none and is cancelled with
       every younger lookup, and B's hits leave 2,855 cycles after their
       descriptors, when A's fetch returns. The 16-slot build does the same
       with 16 Sends.
     - high
     - A fence that finds no free slot, or older fences queued, waits as a
       header in a fence queue of 8 entries and replays from a slot once one
       frees. Queued fences count as parked, and a later message end of
       their connection queues behind them. A full fence queue still stops
       the lookup path, because no finite storage holds every message end
       that one TCP segment can carry.
     - Miss-slot and lookup-pipeline models, runs ``fence3``,
       ``pipe_fence3``, ``no_fence_queue`` and ``pipe_no_fence_q`` (a
       message end that waits for order never cancels another connection's
       lookup while the queue has room). Testbench case
       ``fence_beside_hits`` (``miss`` run), with 6 and 10 Sends.
