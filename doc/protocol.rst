Miss, fill, fence and invalidation protocol
===========================================

The lookup path parks every region or page-list miss in one of ``MISS_SLOTS``
miss slots, fetches what is missing over the context port, and replays the
lookup once the fill is in. The same slots hold message-end commands that must
wait for earlier parked segments of their connection, and a small fence queue
keeps those that find no free slot out of the way of other connections' lookups.
An STag invalidation from the register domain reaches every lookup, slot and
queued command before it is acknowledged. This document gives the rules that
``tpe_miss`` and the lookup stages implement, and the results of the two Murphi
models that check them.

In this document a segment is *older* than another when its payload segment
number (``plc_seg``) is smaller, compared as a signed 16-bit difference. The
segments inside the engine always span far fewer than 32,768 numbers.

Slot states
-----------

A slot is owned by exactly one segment from its allocation until it is freed.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Next state
   * - ``FREE``
     - Not owned.
     - ``WAIT`` on a miss, ``CMD`` on a fence, at the end of the page-list stage.
       ``REPLAY`` when it takes the oldest entry of the fence queue, or ``CMD``
       with the discard if an invalidation ended that entry.
   * - ``WAIT``
     - Own fetches outstanding, or joined fetches still in flight.
     - ``REPLAY`` when neither is left. ``CMD`` (discard) on an invalidation.
   * - ``REPLAY``
     - Waits for the region read.
     - ``PIPE`` when it is issued.
   * - ``PIPE``
     - The replay is in the region and page-list stages.
     - ``CMD`` when the lookup completes, ``WAIT`` when it misses again.
   * - ``CMD``
     - Holds the segment's commands (placement or discard).
     - ``FREE`` after the final command, or ``DRAIN`` if own fetches are outstanding.
   * - ``DRAIN``
     - The segment has ended, but responses to its fetches are still due.
     - ``FREE`` when the last of them returns.

A slot is never reused while one of its own fetches is outstanding, also when an
invalidation ended its segment.

Context requests and responses
------------------------------

The request tag is ``{generation, slot}``, with the slot number in the low
``ceil(log2(MISS_SLOTS))`` bits and the generation in the rest (5 bits at 6 or
8 slots). The generation is a reset epoch. It changes at every core reset, so
it must be kept in flip-flops that ``rst_n`` alone does not clear. We keep it on
``clk``, cleared while ``rst_n`` is low and the last ``reg_clk`` edge sampled
``reg_rst_n`` low, and otherwise incremented by one in the first cycle of
``rst_n`` low. Because a slot is held until all its responses are back, the
generation does not need to change when a slot is reused.

A response is accepted when its slot is not ``FREE``, its generation equals the
current one, and the slot has an outstanding fetch of the same kind and key.
Every other response is dropped and counted (``count_ctx_drop``). A response to
a marked fetch (see Invalidation) is accepted, which clears the outstanding
fetch, but it is never installed. A marked region entry is not copied into the
slot either, because a region fetch is marked only for the slot's own STag,
whose segment the invalidation has ended. A marked page-list line is copied for
the slot's own replay. Its segment is still live only if its own STag was not
the one invalidated, so its own entries in the line are current, and the
segment completes however often invalidations come. ``ctx_rsp_ready`` is high
outside reset, so a response never waits.

Fetching, joining and replay
----------------------------

A region miss fetches the region entry. Its fill is copied into the slot, which
uses this copy for all its replays, so an eviction cannot change the entry under
a parked segment. The slot then replays. The replay takes its region entry from
the copy and reads the page-list cache; the one or two lines that miss are
requested together, their fills are copied into the slot, and a further replay
builds the commands from the copies. The first command of a crossing segment
whose first line hits can leave before the second line is fetched. A region
entry or page-list line that returns with ``ctx_rsp_error`` is never installed,
and neither is a region entry that is not registered (``valid`` = 0) or has a
bad page size, so a later registration cannot be hidden by a cached invalid
entry.

A miss on a key joins instead of fetching when another slot has an unmarked
fetch of that key outstanding, or a fill of that key waiting to be installed.
The joining slot stays in ``WAIT`` until no such fetch or fill is left, whether
it was installed, dropped or marked, and then replays. If it misses again it
fetches for itself.

Fills are installed in a cycle in which the lookups do not use the macro. Before
installing, the fill's key is compared with every way of its set, and a fill
whose key is already held is dropped, so a line is never held in two ways. A
fill waiting for its cycle counts as in flight for joining and for
invalidation. Pending installs are abandoned when their slot is freed.

Holding queue and the full-slot stall
-------------------------------------

Headers enter a holding queue ahead of the region read. An entry leaves the
queue only when its lookup, at the end of the page-list stage, has put its
commands into the output queue, has taken a slot or has entered the fence queue
(see Order). If a miss needs a slot and none is free, or a fence finds the fence
queue full, that lookup and every younger new lookup in the stages are
cancelled, and the queue issues them again from its head later. Replays in the
stages go on. A lookup that is issued again is not counted again by the hit and
miss counters.

The region read is issued at most once every 2 cycles, and replays and new
lookups share these issue cycles. A waiting replay takes the issue, except that
after a replay a waiting new lookup goes first. A new lookup keeps its entry
from its acceptance in cycle 4 to its slot decision at the end of cycle 9, or
at the end of cycle 10 for a page-crossing segment. At one new lookup every 2
cycles, up to three entries are therefore taken when the next header arrives.
The queue's ready is registered from its count and does not see a retire in
the same cycle, so that header needs a fourth entry, and a fifth holds the
header that waits while a replay takes the issue. The queue is 5 deep.

New lookups are issued only when the output queue has room for the commands of
every new lookup in flight, counted as 2 until the slot decision and as the
real number after it. The count is updated a cycle late, so a lookup's 2
entries are counted from cycle 5 to cycle 10. At one issue every 2 cycles the
three lookups ahead of a new one then hold 6 entries, and the new one needs 2
more, so the output queue is 8 deep.

Order
-----

A segment whose final command has the L bit, placement or discard, tagged or
untagged, is a *fence* when its lookup is complete and a slot holds an older
live segment of its connection, or whenever the fence queue holds a message end
of its connection, also if it misses. A fence takes a free slot of its own when
the fence queue is empty. Otherwise it enters the fence queue, which keeps the
headers of up to 8 fences in decision order. In a cycle without a slot decision
the oldest entry takes the lowest free slot and replays from there, or holds
its ``ERR_STAG`` discard if an invalidation ended it in the queue. A queued
fence counts as parked, so later segments of its connection without the L bit
pass it as they pass a parked miss, and a later message end queues behind it.

For example, with 6 slots a Write of connection A parks on a miss, and A then
sends untagged Sends with the L bit. The first 5 take the free slots as fences
and the next 8 wait in the fence queue, while hits of connection B leave within
their latency. A further message end of A finds the queue full and stops the
lookup path until a slot frees, as a miss does when every slot is taken. Since
a single TCP segment can carry hundreds of message ends of one connection and
the receive stream is one ordered stream, no finite queue avoids this for
every input. Eight entries keep 13 message ends waiting behind one parked
segment with 6 slots, at 164 flip-flops an entry.

A command held in a slot is sent to ``plc_`` only when both of these hold:

* for a final command with the L bit, no other slot holds an older live
  segment of its connection;
* for every command, no entry of the output queue or the command stage belongs
  to an older segment of its connection.

The second condition keeps a replayed command from passing an older hit of its
connection that waits in the output queue under ``plc_ready`` backpressure. Only
the output queue has to be compared, because a slot offers a command two cycles
after its segment's decision at the earliest, and every older lookup has sent its
commands through the command stage by then.

The slot entry shares ``plc_`` with the output queue and the command stage. A
slot command is sent in any cycle in which neither of them holds a command.
Otherwise it stands back for two of their commands and takes the next cycle, and
a command that is in the command stage in that cycle goes into the output queue,
in the entry that its lookup reserved. The queue therefore needs no room beyond
the reservations. With ``plc_ready`` high, a slot command that meets both
conditions is sent at most 2 cycles after it is first offered, however busy the
lookups are. It waits longer only through the second condition, which
``plc_ready`` alone resolves, since the slot entry takes at most one cycle in
three while the queue holds commands. No command of the output queue depends on
a slot.

For example, connection A has a Write parked and 5 message ends waiting as
fences, while connection B sends a long run of small Writes that each cross a
page, so its lookups give a command every cycle. When A's fill arrives, the
Write's replay takes a region read, and its command goes out in the gap that
this leaves on ``plc_``. The message ends then follow as their slots become
eligible, and each takes one cycle from B, so B's commands behind it are one
cycle later.

Invalidation
------------

The register domain passes an invalidation to the core as a four-phase request.
The core handles it in these steps:

1. The STag index is compared with every holding-queue entry (these include all
   new lookups in the stages), every fence-queue entry, every slot that holds a
   live segment, the command stage and every output-queue entry. A matching
   segment is ended with a discard carrying ``ERR_STAG``. Queued entries are
   rewritten in place, and a queued first command of a page-crossing segment is
   dropped, so the discard is its only command. Slots in ``WAIT``, ``REPLAY`` or
   ``CMD`` go to ``CMD`` with the discard. A replay in the stages produces the
   discard when it completes, and may still request its page-list lines in the
   cycle in which it is ended.
2. The region entry of that index is cleared, and the page-list lines of its
   range are cleared, or the whole page-list cache when the entry is not at
   hand.
3. Every outstanding fetch of that region entry, and every outstanding page-list
   line fetch, is marked, and their fills waiting to install are dropped. A
   marked fetch takes no joiners and is never installed. A line request that
   has not yet left the slot stays unmarked, because it reads the context
   memory after the invalidation.
4. The compare stays on until every header that was accepted on ``rx_``
   before the invalidation has entered the holding queue, which compares each
   header as it enters. Such a header can wait in the framing behind a full
   holding queue for as long as the slots take to free. The core takes the
   number of beats between ``rx_`` and the framing's tracker at step 1, counts
   them down as the tracker passes them, and then waits until the framing's
   header register is seen empty or taken.
5. ``inval_done`` is pulsed.

The lookup stages, slots and fetches go on during step 4, and nothing that
drains the holding queue waits for the invalidation, so the wait ends. When
the holding queue is full it lasts until a slot frees, about a fetch round
trip.

A segment of the STag whose DDP header was accepted on ``rx_`` before the
``INVAL`` write was accepted, and whose final command leaves after the write
response, is a discard with ``ERR_STAG``, unless it had already been ended with
another error. One whose header is accepted while the invalidation is in
progress may be either. A segment whose final command left before the
invalidation was accepted is not affected. Discards obey the order rules like
any other final command.

The host writes a region entry and its page-list entries in context memory
before the ``INVAL`` write that makes them visible. A re-registration that
rewrites page-list entries needs an ``INVAL`` after its memory writes, because a
line that is shared with another region can be fetched and cached by that
region's traffic between the first ``INVAL`` and the rewrite.

Core reset
----------

A core reset frees every slot, clears the cache valid bits, empties the stages
and queues, and changes the generation. Segments inside the engine at the reset
get no command. Responses to requests from before the reset carry the old
generation and are dropped and counted. An invalidation that was pending across
the reset is acknowledged once the core is ready, with nothing left to clear.

The generation has 5 bits at 8 slots (4 at 16), so a response would be taken
wrongly only if it were held over 32 (16) core resets. After a reset of both
domains the generation can restart at 0 (see "Interface of the tagged-placement
engine", Resets), so the context memory must have no response outstanding to
the engine when both are asserted.

Models
------

Both models are in ``model/murphi`` and run with ``make model``, which builds
each configuration of ``model/murphi/runs.txt`` with rumur, compiles it with
``-O2 -mcx16`` and runs it with 4 threads. Each protocol rule has a constant,
and the target also runs the model with each rule turned off and requires the
failure that the rule prevents.

The message model (``miss_slots.m``) has 2 slots, 2 STags in one region-cache
set of 2 ways, 2 page-list lines in one set of 2 ways that all STags share, 2
connections, the framing's header register, a holding queue of 2, a fence
queue of 1, a region stage, an output queue and a context memory that reads at
any time after the request and answers in any order. A line holds a version of
every STag's page-list entries. The host may deregister or re-register one STag
and then invalidate it, and the core may be reset once. Tagged segments may
straddle two lines. Caches may lose one way to other traffic.

The cycle model (``lookup_pipeline.m``) has one rule per clock cycle with the
region read, protection, two page-list cycles, the command stage, the output
queue with ``plc_ready`` backpressure, replay injection, the slot-entry
arbiter, the region and page-list valid bits and their fills, 2 slots, a
holding queue of 3, a fence queue of 1 and an output queue of 4. Its inputs in
each cycle are a header (1 or 2 pages, straddling a line or not, L bit),
``plc_ready``, one slot's response and an invalidation.

The checks are:

.. list-table::
   :header-rows: 1

   * - Kind
     - Check
   * - Ownership
     - A slot is owned by one segment. A region entry or page-list line is held
       in at most one way. A live segment is in exactly one place.
   * - Data
     - A placement uses the region entry and page-list lines of its own STag at
       the current registration, or at the previous one while its invalidation
       is not yet acknowledged. A discard for an invalid STag rests on the
       current entry. No placement leaves after the acknowledge for a segment
       that was inside the engine when the invalidation was taken.
   * - Order
     - A final command with the L bit never passes an earlier command of its
       connection. A command passes an earlier segment of its connection only
       if that segment is parked. Each segment gets exactly one final command,
       after its first command, discards included.
   * - Deadlock
     - A state in which nothing can move is an error unless every segment has
       its final command and every slot is free.
   * - Progress
     - A segment fetches each of its page-list lines at most once, so no
       invalidation of another STag sends it round again.
   * - Other connections
     - A message end that waits for order never cancels a lookup of another
       connection while the fence queue has room.
   * - Structure
     - The page-list macros are read at most once per cycle, and the output
       queue never overflows (cycle model).
   * - Messages
     - A response that matches an outstanding fetch of a slot that is not
       waiting for one is an error.

Findings
--------

Each finding has a counterexample from a run with one rule turned off, and a
directed test in the protocol test cases.

.. list-table::
   :header-rows: 1

   * - Run
     - Failure without the rule
     - Rule
   * - ``no_hold_queue``, ``pipe_no_hold_queue``
     - With both slots busy, a further miss or fence stops in the stages. The
       fill of a parked segment arrives, but its replay cannot get the region
       read, so nothing moves again.
     - Holding queue with cancel and reissue.
   * - ``no_slot_order``
     - A replayed command from the slot entry passes an older hit of its
       connection that waits in the output queue. A fence released from its
       slot does the same with an L-bit command.
     - Slot commands wait for older queued commands of their connection.
   * - ``no_tag_check``
     - The second of two misses on one STag finds the first fetch already
       filled and fetches again. Both fills are installed, in two ways.
     - Tag check before install.
   * - ``no_marking``
     - A region fill that waits for a free macro cycle when the invalidation is
       taken is installed after the acknowledge, and a later segment is placed
       from the old entry.
     - Fills waiting to install count as in flight and are dropped.
   * - ``free_on_kill``
     - An invalidation ends a parked segment and frees its slot while its fetch
       is outstanding. The next miss on the STag takes the slot and accepts the
       old response.
     - A slot is held until its responses return.
   * - ``no_reset_epoch``
     - A fetch from before a core reset returns after the reset to a slot that
       fetches the same key, and the segment is placed from the entry that was
       invalidated during the reset.
     - The generation changes at each core reset.
   * - ``no_fence_queue``, ``pipe_no_fence_q``
     - A Write of connection A is parked in the only slot, and a Send of A with
       the L bit finds no free slot. It is cancelled with the lookups behind
       it, and a hit of connection B waits for A's fetch.
     - Fences that find no free slot wait in the fence queue.
   * - ``no_stream_drain``
     - A header waits in the framing while the invalidation runs, and enters
       the holding queue after the acknowledge. Its lookup fetches the
       re-registered entry, and the old segment is placed with the new one.
     - The acknowledge waits until the headers accepted before the
       invalidation have met the compare.
   * - ``no_marked_line``
     - A parked segment's line fetch is marked by an invalidation of another
       STag. Its response is thrown away, and the segment fetches the line
       again, which each further invalidation repeats.
     - A marked line serves its own slot's replay.
   * - ``pipe_no_cadence``
     - A replay issued in the cycle after a new lookup reads its first line in
       the cycle in which the straddling new lookup reads its second.
     - Replays share the 2-cycle issue.
   * - ``pipe_no_read_cmp``
     - A compare of only the stages after the region read misses the lookup
       whose region read is in the invalidation's cycle, which then hits the
       old entry and is placed after the acknowledge.
     - The compare includes the holding queue and so every new lookup.
   * - ``pipe_no_credit``
     - Under ``plc_ready`` backpressure the command stage finds the output
       queue full.
     - Output-queue credit at issue.

Decisions
---------

These points were left open by the specification and the interface document,
and were decided here.

* The generation is a reset epoch kept across ``rst_n`` (it restarts as
  "Resets" in "Interface of the tagged-placement engine" states), not a
  per-slot count that ``rst_n`` would clear. A slot is held until its
  responses return, so reuse needs no new generation.
* The invalidation compare covers the holding queue, so a segment whose header
  was accepted before the invalidation is a discard even if it had not yet
  read the region.
* The acknowledge waits for the framing to hand over the headers accepted
  before the invalidation, rather than keeping a compare armed after the write
  response. Only the beats then in the framing need counting, and a segment
  accepted after the write response is never ended by the invalidation. The
  cost is a write response that can wait about a fetch round trip when the
  holding queue is full.
* Every outstanding page-list line fetch is marked on any invalidation, since
  the range of a line fetch is not known to the slot that made it. A marked
  line still serves its own slot's replay, so only its install is lost.
* Fills of invalid entries are never installed.
* A fence that finds no free slot waits as a header in the fence queue and
  replays once it has a slot, rather than keeping its command, so that an
  entry costs a header and not a slot's copies. The replay costs one region
  read issue (2 cycles), which comes out of the latency reserve as any replay
  does.
* A message end of a connection with a queued fence queues as well, also on a
  miss, because a slot's order rule looks at slots only and would let it pass
  the queued fence.
* The lookup path does not stall after the region read. It cancels and reissues
  from the holding queue instead, and issues only with output-queue credit, so
  no stage holds an SRAM output beyond the cycle after its read.
* A replay delays new lookups by one issue (2 cycles). A hit behind one replay
  uses the 2-cycle reserve of the latency budget. Under a steady stream at the
  full rate with misses, replays back up the holding queue, and the 12-cycle
  bound then holds only for hits that find the queue empty. The statement in
  the interface assumes no replay in the hit's window.
* The host rule on rewriting page-list entries (see Invalidation).

What the models leave out
-------------------------

* Tags are abstracted to slot and generation. The message model has one core
  reset, so a generation that wraps is not checked.
* The message model treats the invalidation's compare, clear and marking as one
  atomic step, followed by its acknowledge, and the page-list range as all
  lines. Its framing is the one header register, so the beat count of step 4
  is not modelled, only the wait for the header that it stands for. The walk
  of the tag rows over several cycles is not modelled, nor ``ctx_rsp_error``,
  bad page sizes, protection errors other than an unregistered STag, or
  oversized segments.
* The message model has no page-crossing commands. At its full size with 3
  segments it explored more than 23 million states in 10 minutes without
  finishing, so its runs are cut down as the table of runs shows. Three
  segments run only with one connection, one STag and one line, and without
  evictions, invalidations or resets. The invalidation run has one connection
  and one line, the reset run one connection and one STag, and neither has
  evictions. A run that must fail stops at its first error, so some of them
  use a larger configuration than the passing run they mirror.
* Both models have a fence queue of 1, against 8 in the RTL, and their fence
  runs have one slot, so that a queued fence and a full queue both occur with
  3 segments. The check on other connections holds only while the queue has
  room, and a queue that fills is the stall described under Order.
* The cycle model runs 3 segments on one connection, or 2 segments on two, or
  3 on two with one slot.
* The cycle model has one STag, no evictions, no core reset, no context tags or
  stale responses, and a response granularity of one fetch per slot. It does not
  check throughput or latency, only that nothing deadlocks.
* Deadlock detection finds states in which nothing can move. Livelock under an
  unfair arbiter, such as a lookup that is cancelled and reissued forever while
  slots free and fill again, or a queued fence whose free slot is taken by a
  new miss each time, is not checked.

Runs
----

The figures are from ``make -C model/murphi model`` (4 threads, rumur 2025.02.02), which took
8 min 5 s in all. For the runs that must fail, the state count is where the first error was
found and varies between runs with the threads' interleaving.

.. list-table::
   :header-rows: 1

   * - Run
     - Model
     - Settings
     - Result
     - States
     - Seconds
   * - ``traffic3``
     - miss_slots
     - SEGS=3 CONNS=1 STAGS=1 LINES=1 OQ_DEPTH=1 EVICTIONS=0 CHANGES=0 RESETS=0
     - no error
     - 579,814
     - 13
   * - ``collide2``
     - miss_slots
     - SEGS=2 CHANGES=0 RESETS=0
     - no error
     - 888,358
     - 25
   * - ``inval2``
     - miss_slots
     - SEGS=2 CHANGES=1 RESETS=0 EVICTIONS=0 CONNS=1 LINES=1
     - no error
     - 1,223,778
     - 30
   * - ``fence3``
     - miss_slots
     - SEGS=3 SLOTS=1 STAGS=1 LINES=1 CHANGES=0 RESETS=0 EVICTIONS=0
     - no error
     - 642,086
     - 13
   * - ``fence_inval3``
     - miss_slots
     - SEGS=3 SLOTS=1 CONNS=1 STAGS=1 LINES=1 CHANGES=1 RESETS=0 EVICTIONS=0
     - no error
     - 2,227,810
     - 43
   * - ``reset2``
     - miss_slots
     - SEGS=2 CHANGES=1 RESETS=1 EVICTIONS=0 CONNS=1 STAGS=1
     - no error
     - 1,938,184
     - 49
   * - ``pipeline3``
     - lookup_pipeline
     - CONNS=1
     - no error
     - 2,777,196
     - 18
   * - ``pipeline2``
     - lookup_pipeline
     - SEGS=2
     - no error
     - 138,988
     - 1
   * - ``pipe_fence3``
     - lookup_pipeline
     - SLOTS=1
     - no error
     - 2,810,608
     - 23
   * - ``no_hold_queue``
     - miss_slots
     - SEGS=3 CONNS=1 STAGS=1 LINES=1 OQ_DEPTH=1 EVICTIONS=0 CHANGES=0 RESETS=0 HOLD_QUEUE=false
     - fails: deadlock
     - 22,602
     - 1
   * - ``no_slot_order``
     - miss_slots
     - SEGS=2 CHANGES=0 RESETS=0 SLOT_ORDER=false
     - fails: not parked
     - 3,756
     - 0
   * - ``no_tag_check``
     - miss_slots
     - SEGS=2 CHANGES=0 RESETS=0 TAG_CHECK=false
     - fails: held in one way
     - 5,014
     - 0
   * - ``no_marking``
     - miss_slots
     - SEGS=2 CHANGES=1 RESETS=0 EVICTIONS=0 CONNS=1 MARK_FETCHES=false
     - fails: stale
     - 570,936
     - 12
   * - ``free_on_kill``
     - miss_slots
     - SEGS=2 CHANGES=1 RESETS=0 EVICTIONS=0 CONNS=1 KEEP_SLOT=false
     - fails: stale
     - 638,965
     - 15
   * - ``no_reset_epoch``
     - miss_slots
     - SEGS=2 CHANGES=1 RESETS=1 EVICTIONS=0 CONNS=1 STAGS=1 RESET_EPOCH=false
     - fails: stale
     - 316,525
     - 6
   * - ``no_fence_queue``
     - miss_slots
     - SEGS=3 SLOTS=1 STAGS=1 LINES=1 CHANGES=0 RESETS=0 EVICTIONS=0 FENCE_QUEUE=false
     - fails: stopped another connection
     - 9,334
     - 0
   * - ``no_stream_drain``
     - miss_slots
     - SEGS=2 CHANGES=1 RESETS=0 EVICTIONS=0 CONNS=1 LINES=1 DRAIN_STREAM=false
     - fails: after its acknowledge
     - 100,069
     - 2
   * - ``no_marked_line``
     - miss_slots
     - SEGS=2 CHANGES=1 RESETS=0 EVICTIONS=0 CONNS=1 LINES=1 USE_MARKED_LINE=false
     - fails: fetched a page-list line twice
     - 76,368
     - 1
   * - ``pipe_no_cadence``
     - lookup_pipeline
     - SEGS=2 CADENCE=false
     - fails: read twice
     - 22,089
     - 0
   * - ``pipe_no_read_cmp``
     - lookup_pipeline
     - SEGS=2 COMPARE_READ=false
     - fails: invalidated STag
     - 12,272
     - 0
   * - ``pipe_no_credit``
     - lookup_pipeline
     - CONNS=1 OQ_DEPTH=2 CREDIT=false
     - fails: overflow
     - 57,803
     - 1
   * - ``pipe_no_fence_q``
     - lookup_pipeline
     - SLOTS=1 FENCE_QUEUE=false
     - fails: stopped another connection
     - 51,954
     - 0
   * - ``pipe_no_hold_queue``
     - lookup_pipeline
     - CONNS=1 HOLD_QUEUE=false
     - fails: deadlock
     - 2,955
     - 0
