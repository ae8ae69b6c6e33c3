Serles-MTU protocol models
==========================

The walker protocol of the miss-merge table, and the lookup pipeline that
reads and writes its state, were checked in two Murphi models before the RTL
of ``mtu_translate`` and ``mtu_miss_merge`` was written. Both are in
``model/murphi`` and are checked with Rumur. ``make model`` generates,
compiles and runs both in ``build/model`` and fails if either finds an error,
misses a cover or runs past five minutes. It is not part of CI. The design
itself is described in *Serles-MTU translation cache and miss-merge table*.

Message model
-------------

``messages.m`` holds the fetches, the walker entries, the walker channel
(one request or fill per entry), the cache as one line per page, the page
table and the invalidation phases (drain, sweep, settle). A lookup is one
atomic step, and so is a replay. The walker answers any request at any time,
in any order, with the page table as it stood when the request left, which is
the oldest answer it can give. A fill for an entry that has no walk
outstanding is an error. Lines can be evicted at any time, which stands for
every other fill in the set. Software can remap one page and write the
invalidation command once. A core reset clears the block and the channel,
because the walker drops every walk issued before link-up fell.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - Pages, walker entries, fetches
     - 3, 2, 3
   * - Frames per page
     - 0, 1 or a fault
   * - Invalidation commands
     - 1
   * - Start states
     - every page mapped to frame 0 or every page faulting, each with and
       without core resets

Three pages against two entries let a third page miss while both entries are
busy. The model leaves out the parking places and their reservation (the
pipeline model has them), the timing of every step, and the context change,
which reaches this protocol only as an invalidation.

Pipeline model
--------------

``pipeline.m`` is one bank with one set of two ways, cycle by cycle. Rule
``clock`` is one rising edge and computes every register from the values
before the edge, in the same order of priority as the RTL. It covers the
sweep, the fill pipeline (read, compare, write), replays and new fetches in
cycle 4, and the tag compare and the held fill in cycle 5. From cycle 6 on it
covers the miss lane with the place and entry offered to it a cycle ahead,
the replay results, the counts of free places and entries, the fill buffer,
the walk pick, request and handshake registers, the four serving stages with
the pick's one-cycle-old view of the entry states, and the entry states. The
invalidation sequencer comes last. The neighbours act between edges: the
intake loads its fetch register, the walker takes a request or presents a
fill for any outstanding walk, the prefetch queue reports full for a cycle,
an L2 read completes, and software remaps a page and pulses the command. The
victim of a full set is chosen both ways at every fill.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - Pages, ways, walker entries, parking places, fetches
     - 3, 2, 2, 2, 3
   * - Sweep
     - 2 cycles (one set)
   * - Invalidation commands
     - 0 or 1, by start state
   * - Start states
     - the set holds any two old translations of frame 1, or fewer

Three pages in two ways are needed for a page to be evicted while its own
fetches replay. The start states without a command check liveness where no
invalidation can break a loop.

The model leaves out the second bank and with it the second miss lane, the
conflict between the vertex and index fetches and the two-lane choice of
free entries and places. It compares a miss's page with the entries at the
lane, where the RTL compares it a cycle earlier against the probe page. Both
give the same match. The RTL's compare covers exactly the entries that are
busy in the lane's cycle, and it leaves out an entry that is in FAULT or is
judging its fault fill in the compare cycle, which is an entry in FAULT in
the lane's cycle. A page faults in this model only once the command has
remapped it, so no entry is in FAULT at a mark. The message model covers
that case. The sweep is two cycles instead of 256, which is harder on the
design, not easier. The fetch fields other than the page, the
attributes, the context byte, the core reset (the message model has it), the
clock gates and the LFSR are left out. The prefetch unit is reduced to
``read_queue_ready`` and the set of reads still outstanding, and
``prefetch_idle`` is taken to follow that set at once.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Property
     - Messages
     - Pipeline
     - Kind
   * - At most one entry per page outside FAULT, and one walk per page
     - yes
     - yes
     - ownership
   * - A parked fetch belongs to a busy entry of its page, and an entry's
       count equals its parked fetches
     - yes
     - yes
     - ownership
   * - One walk per entry, and a fill only for a walking entry
     - yes
     - yes
     - ownership, message
   * - Every active fetch is in exactly one place in the pipeline
     - no
     - yes
     - ownership
   * - Every reserved place exists, and every miss finds an entry
     - no
     - yes
     - ownership
   * - A fetch accepted after the command never gets the old frame or fault
     - yes
     - yes
     - data
   * - A fetch never retires with a fault that was judged before its miss
     - yes
     - yes
     - data
   * - No tag twice in a set, and a fill never finds its own page
     - yes
     - yes
     - data
   * - Once an invalidation completes, the cache and every unmarked walk hold
       the current mapping
     - yes
     - yes
     - data
   * - Faults are never cached
     - yes
     - yes
     - data
   * - No read of an old translation is outstanding when the command
       completes, and no fill is written during a sweep
     - no
     - yes
     - order
   * - From every state, all fetches can retire
     - yes
     - yes
     - liveness

A fetch counts as accepted after the command once the command pulse has
reached the cache. A fetch's miss is its lookup in the message model and its
cycle in the miss lane in the pipeline model. The pipeline model also covers
six situations, and a cover that is never hit fails the run: a lookup takes
the held fill, a fill evicts a page that is replaying, a miss of a page whose
entry is in FAULT takes a new entry, a new fetch waits for a parking place, a
new fetch waits for a walker entry, and an invalidation marks a walk.

Runs
----

Each model has switches, all true in the design. Setting one false removes
one design choice and shows the counterexample that led to it. Runs on two
threads.

.. list-table::
   :header-rows: 1
   :widths: 18 26 16 12 28

   * - Model
     - Switch set false
     - States
     - Time
     - Result
   * - messages
     - none
     - 623,342
     - 18 s
     - no error
   * - pipeline
     - none
     - 4,233,964
     - 236 s
     - no error, every cover hit
   * - messages
     - ``REPLAY_MISS_WALKS``
     - 108,379
     - 1 s
     - deadlock
   * - messages
     - ``FAULT_IGNORES_MARK``
     - 9,947
     - 0 s
     - two entries of one page can walk
   * - messages
     - ``WALKER_DROPS``
     - 701
     - 0 s
     - message for an entry not walking
   * - pipeline
     - ``REPLAY_MISS_WALKS``
     - 3,676,851
     - 198 s
     - liveness fails
   * - pipeline
     - ``RESERVE_PLACES``
     - 21,536
     - 0 s
     - a miss finds no entry
   * - pipeline
     - ``RESERVE_ENTRIES``
     - 531,205
     - 12 s
     - a miss finds no entry
   * - pipeline
     - ``SETTLE_WAITS_FOR_READS``
     - 86,502
     - 2 s
     - old read outstanding at completion
   * - pipeline
     - ``HOLD_FILL``
     - 4,232,100
     - 98 s
     - no error, held-fill cover not hit

What the models found
---------------------

#. A replay that misses loops for ever. Three fetches park on page P, the
   fill is written, and P is evicted before the replays read it. Each replay
   misses and parks again on the same entry, which is still replaying, so
   no walk ever leaves (messages: deadlock; pipeline: liveness, with a third
   page's fill evicting P in the cycles between P's fill and its first
   replay). The entry now goes back to WAIT on a replay miss.
#. A fault reaches fetches that missed after it was judged. P faults and its
   entry retires the fault one fetch at a time. A fetch of P that misses in
   the meantime and joins the entry takes the same fault, even when it was
   accepted after an invalidation that remapped P. While misses of P keep
   arriving the entry never frees, and every later fetch of P faults. A miss
   therefore never joins an entry in FAULT, nor one whose fault fill is
   judged in the cycle of its page compare. It takes a new entry and P is
   walked again, while the entry in FAULT retires only the fetches that
   missed before the fault was judged.
#. With that rule an entry in FAULT that went back to WAIT at a mark would
   sit beside the new entry of its page, and both would walk P (messages).
   An entry in FAULT therefore goes on retiring through the mark and never
   walks again. Its fetches all missed before the fault was judged, and so
   before the mark. A fetch accepted after the command takes a new entry and
   never sees the old fault.
#. A walk from before a core reset answers the new owner of its entry. The
   walker must drop every walk issued before link-up fell, as the interface
   requires.
#. Without the place reservation a miss with no free place has to hold the
   pipeline. A held lookup outlives the fixed four-cycle window of the entry
   reservation, and in an earlier form of the model the one-cycle window of
   the held fill, so a page walked twice or a miss found no entry. No stage
   of the lookup may stall, and the reservation keeps it so.
#. Without the entry reservation a third page misses while both entries are
   busy and has nowhere to go. The first plan let such a fetch wait in its
   place, which costs a stored page per place (see the translation cache
   document).
#. Without waiting for ``prefetch_idle`` the command completes while a
   fetch that hit the old translation just before the command still has its
   read outstanding.
#. The held fill is not needed for correctness. A lookup that compared before
   the write always reaches the miss-merge table while the page's entry is
   busy, and it merges and replays. The held fill only saves that miss.
#. While writing the pipeline model, a fill arrived one cycle after its
   request handshake, while the entry still showed REQUEST. The entry moves
   to WALK at the same edge as the fill enters the buffer, and the fill is
   judged one cycle later, so this is correct. The check belongs where the
   fill is judged, not at the port.
#. Also while writing it: a fetch that the intake offered in the cycle of the
   command pulse looked up before the hold and got the old frame. Such a
   fetch was accepted at the descriptor port at least four cycles before the
   pulse, so it counts as accepted before the command.
#. When the table began to choose each miss's place and entry a cycle
   ahead, the entry offered to a miss had to be left out of the next
   cycle's choice. Without that, the model offers one entry to misses of two
   pages in consecutive cycles (75 states). The merge and workload runs, in
   which fresh pages miss back to back, fail the same way.

What we had to decide
---------------------

- When a fetch counts as accepted before a command: before the command
  pulse reaches the cache. A descriptor accepted after the INVALIDATE write
  has completed on AHB is after it.
- Entries in REQUEST are marked as well as those in WALK and FILL, because
  their request may already have left. One more walk is cheap.
- The fill buffer is not judged in the cycle of a mark, so that a fill and a
  mark never update one entry in the same cycle.
- An entry in REPLAY or FAULT with no fetch left is freed. In the cycle of a
  mark this wins over sending a REPLAY entry to walk again.
- A miss joins the entry of its page only if that entry is not in FAULT and
  is not judging its fault fill in the cycle of the page compare (cycle 5).
  The fetches whose compare came earlier take the fault. A later miss takes a
  new entry and walks, so a page can have an entry in FAULT beside one that
  walks it again, but only one entry per page can walk (WAIT, REQUEST, WALK,
  FILL or REPLAY).
- An entry in FAULT ignores a mark, while an entry in REPLAY goes back to
  WAIT.
- A new lookup reserves a walker entry as well as a place, so no fetch waits
  for an entry.
- An invalidation requested during the sweep after reset is accepted and
  completes after that sweep.

Directed bench cases
--------------------

Each counterexample above gives a directed case. Edges are counted from the
named handshake, and "cycle n" is the cycle after edge n, as in the
interface. With the descriptor queue empty and no bank conflict, the lookup
of a descriptor accepted at edge 0 reads its set in cycle 4. A miss sends its
walk request (``walk_req_valid`` high) from cycle 9. A fill accepted at edge W
is written in cycle W+3, and the first replay of its page reads the set in
cycle W+10.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Case
     - Inputs
     - Expected
   * - Fill and lookup race
     - Page P misses and its walk is held by the walker. Accept a descriptor
       whose vertex block is on P at edge W-2, where W is the edge that
       takes P's fill. Repeat with that descriptor at every offset from W-6
       to W+6.
     - One walk for P at every offset. Every block on P reads P's frame. At
       W-2 the second descriptor's lookup does not add to MISS_COUNT.
   * - Replay after eviction
     - Pages A and B1 to B8 share bank 0 and set 5. Cache B1 to B3 first.
       With the walker holding fills, send 20 descriptors on A and one on
       each of B4 to B8. Then stop returning L2 credits and send descriptors
       that hit B1 to B3 until the prefetch queue is full and lookups stop.
       Return A's fill, then the fills of B4 to B8, then the credits.
     - Every meshlet launches with its frames. A second walk request for A
       appears whenever A was evicted before its replays ran.
   * - Fault, then invalidation
     - Page P faults. Send 30 descriptors on P. When the fault fill is
       taken, remap P in the walker and write INVALIDATE so that it lands
       while the faults retire.
     - Meshlets accepted before the write launch with a walk fault or P's
       new frame. Meshlets accepted after it completes launch with the new
       frame and no fault. At most one walk of P is outstanding at any
       time.
   * - Fault while misses arrive
     - Every descriptor's index block is on page P, which is not cached. The
       walker answers 40 cycles after each request, with a fault for the
       first walk of P and a frame for every later one. Send descriptors at
       the full rate.
     - The meshlets whose index fetch missed P before the fault fill was
       judged launch with the index walk fault, about 20 of them. P is
       walked again while they retire, and every later meshlet launches with
       P's frame. At most one walk of P is outstanding at any time.
   * - Core reset with walks out
     - Two walks outstanding. Reset the core alone. The walker drops both.
       After link-up rises, a descriptor misses a new page.
     - A fresh walk request, which may reuse entry 0. The block accepts
       only the fill for that request.
   * - Full parking places
     - The walker holds every fill. Send 40 descriptors whose blocks are on
       16 pages of bank 0, then descriptors on bank 1 pages that hit.
     - Bank 0 lookups stop once its 32 places are taken or reserved. Bank 1
       lookups go on. All launch once the fills return, with one walk per
       page.
   * - Seventeen pages
     - The walker holds every fill. Send descriptors on 17 different pages.
     - At most 16 walks outstanding, each entry number once. The 17th page
       is walked only after a fill returns. All launch.
   * - Old read at an invalidation
     - L2 returns no credit. Hit a cached page a few times, then write
       INVALIDATE, then return the credits late.
     - IRQ_STATUS bit 0 and the INVALIDATE read-back stay busy until the
       held reads have been sent and completed.
   * - Immediate fill
     - The walker presents each fill in the cycle after the request
       handshake.
     - Every fill is taken, at most one cycle later. No error.
   * - Invalidation during the reset sweep
     - Write INVALIDATE in the first cycles after a core reset, with
       descriptors waiting.
     - The invalidation completes after the sweep, and the descriptors
       launch after it.
