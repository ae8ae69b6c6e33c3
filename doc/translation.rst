Serles-MTU translation cache and miss-merge table
=================================================

The translation cache (``mtu_translate``) turns the page number of each block
fetch into a frame number in two lookup stages, cycles 4 and 5 of the hit
path. Misses go to the miss-merge table (``mtu_miss_merge``), which folds all
misses to one page into one walk, has the fill written into the cache and
then replays the parked fetches through the same two stages until they hit.
The cache also owns the sweep counter and the invalidation sequencer, and the
table owns the marking of walks at an invalidation. The two units sit on
their own root clock gates, ``clk_translate`` and ``clk_miss``. Field layouts,
port timing and the ordering rules seen from outside are in *Serles-MTU
interface*. The protocol was checked in the Murphi models described in
*Serles-MTU protocol models* before this RTL was written.

Lookup pipeline
---------------

Each bank has one port per cycle on its four way macros (``u_bank0_way0`` to
``u_bank1_way3``), so we run one lookup per bank per cycle. A fetch is looked
up in the bank given by page bit 0. The set is page bits [8:1] and the tag
page bits [35:9].

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work in each bank
   * - 4
     - The bank port goes to one requester, in this order: the sweep, the fill
       (its read or its write), a replay from the miss-merge table, then a new
       fetch from the intake. The address is muxed to the four macros, which
       latch it at the end of the cycle. The fetch word is registered as the
       probe.
   * - 5
     - The four entries come out of the macros. Each valid entry's tag is
       compared with the probe's tag, the hitting way's frame and attributes
       are selected, and the result is registered: a hit on ``hit0``/``hit1``
       for the prefetch unit, or a miss for the miss-merge table. The
       table compares the probe's page with its entries in the same cycle.
   * - 6
     - The prefetch unit forms the L2 request from the hit. The miss-merge
       table takes the miss or the replay result.

A lookup starts only while no sweep and no invalidation is running and
``read_queue_ready`` is high, and this holds for replays as well as new
fetches. When both new fetches want the same bank, one waits a cycle and the
two alternate from one conflict to the next. A replay wins over a new fetch
in its bank, so the table drains before new work enters it.

A new fetch must also hold two reservations, described under `Reservations`_:
a parking place of its bank and a walker entry. A hit returns both. A replay
needs neither, because it already owns its place and its entry.

Tag compare and the held fill
-----------------------------

The cycle-5 compare starts from the macro outputs, which arrive about 257 ps
after the clock edge at SS with aging. We compare all four tags in parallel
and select the way with an AND-OR of the four one-hot hits, so the path is
one 27-bit equality, one AND tree and a 36-bit four-input select before the
result flops. A unit synthesis with the project's ABC script gives 634 ps to
the flop at SS with the 1.1235 aging derate on cells and no wires, against
about 1,050 ps available (estimate, typical-only macro model).

A fill writes its set in one cycle, while a lookup of the same page may have
read that set in the cycle before. That lookup sees the old contents and
would miss. So in cycle 5 every probe is also compared with the page of the
fill that is being written in that same cycle, and on a match it takes the
fill's frame and attributes. It counts as a hit, not as a miss. This is the
only cycle in which the race exists: a lookup one cycle earlier compared
before the write and reaches the miss-merge table while the page's entry is
still busy (it merges and is replayed), and a lookup one cycle later reads
the new contents.

Fills
-----

The miss-merge table hands one fill at a time to the cache. A fill takes
three cycles of the pipeline:

#. Read the set in the fill page's bank (this uses the bank port).
#. Compare the four tags against the fill's tag, using the bank's cycle-5
   compare, and pick the victim: the lowest invalid way, else the way given
   by bits [1:0] of a 5-bit LFSR (x^5 + x^3 + 1, reset to 1), which steps on
   every fill write.
#. Write the victim way (this uses the bank port again).

``fill_done`` is pulsed in the cycle after the write, and the table starts
the replays from then on. A fill never finds its own page in the set: only
the entry that owns the page writes it, and every copy left by an earlier
fill is gone before that entry walks again (the replay that missed saw it
gone, or the sweep removed it). The pipeline model checks this, and an
immediate assertion in ``mtu_translate`` watches it in simulation. Fills are
not accepted while a sweep runs or an invalidation is draining.

The fill's page is registered when the cache accepts the fill and again in
the read cycle. The first register is fed by the table's page mux and so is
placed toward the table. The compare and the write take the copy, which can
sit beside the macros.

Miss-merge table
----------------

The table has 16 walker entries and 64 parking places, 32 for each bank. An
entry holds a page, its state, a mark bit and the count of places that point
to it. A place holds a parked fetch without its page (slot, kind, first line
and length, 19 bits), the number of its entry and three flags (used,
serving, and ready, which is set while its entry was in REPLAY or FAULT in
the cycle before).

.. list-table:: Entry states
   :header-rows: 1
   :widths: 14 86

   * - State
     - Meaning and next step
   * - FREE
     - Unused. A miss whose page has no entry takes the free entry that its
       lane chose in the cycle before, the lowest in bank 0's lane and the
       highest in bank 1's lane.
   * - WAIT
     - Needs a walk. Waiting entries are picked round robin, and the page of
       the picked entry is loaded into the request register in the next
       cycle.
   * - REQUEST
     - Picked for the request register. The handshake moves it to WALK.
   * - WALK
     - Walk outstanding. The fill is judged in the fill buffer: a marked
       entry discards it and goes back to WAIT, a fault goes to FAULT, and a
       good fill goes to FILL once the cache accepts it.
   * - FILL
     - The cache is writing the fill. ``fill_done`` moves it to REPLAY, or
       back to WAIT if it was marked.
   * - REPLAY
     - Its places are replayed. A replay that misses sends it back to WAIT.
   * - FAULT
     - Its places are retired with a walk fault on ``fault_valid``, one per
       cycle. No miss joins it, and an invalidation mark leaves it in FAULT.

A REPLAY or FAULT entry whose count is zero, and which no miss joins in that
cycle, becomes FREE. So an entry lives until every fetch parked on it has
replayed and hit or has been retired.

Misses are taken in two lanes, one per bank, in cycle 6. A lane either
joins the entry of its page or takes a free entry, and it parks the fetch in
a free place of its bank. Both happen in the same cycle, so a miss of the
same page in the next cycle already finds the entry. The two lanes never
meet on one page, because a page belongs to one bank.

The table covers a large area, so every step that spans it starts and ends
in flip-flops. The lanes therefore make their choices a cycle ahead:

- The page compare (16 x 36 bits for each lane) runs in cycle 5 against the
  probe page of the cache's compare stage, which is the page that the lane
  sees in cycle 6. It matches every entry that stays busy across the edge,
  except one in FAULT or one whose fault fill is judged in that cycle, and
  the result is registered as a match vector, its entry number and a found
  flag. The fetches whose compare came before the fault was judged take it
  (the last of them joins in that cycle), and a miss compared from that
  cycle on takes a new entry and walks again. A page
  can therefore have an entry in FAULT beside one that walks it, but only
  one entry that can walk, because FAULT never leads back to WAIT.
- The entry that the lane takes in cycle 5 has its page written only at the
  edge, so for that entry the probe page is compared with the lane's own
  page instead. For example, when a miss of page P takes entry 3 in cycle 5,
  entry 3 still holds an old page in that cycle. The lookup behind it, also
  on P, finds entry 3 because its page equals the lane's page.
- The free place and the free entry that a lane will take are registered in
  the cycle before, from those that are free and not offered to a miss of
  the current cycle. A lane that joins an entry still leaves its offered
  entry out for that cycle.

Places are served in four registered stages:

#. Pick. A round-robin choice among places that are used and not serving,
   and whose entry was in REPLAY or FAULT in the cycle before. The place is
   marked serving.
#. Read. The place's entry number and fetch word (the 64-to-1 mux of the
   place storage).
#. Page. The page of the place's entry (a 16-to-1 mux).
#. Route. If the entry is in FAULT now, the place is retired with
   ``fault_valid`` and ``fault_tag`` (slot and kind) and freed. Otherwise
   the fetch goes to the replay register once that is empty, and the cache
   takes it in cycle 4 like a new fetch.

A stage hands its place on only when the next stage was empty at the start
of the cycle. No stall signal then crosses the table, and a place is served
at most every second cycle. A replay result comes back in cycle 6: a hit
frees the place, a miss clears its serving flag and sends its entry back to
WAIT, so the fetches stay parked and replay on the next fill.

The pick sees the entry states one cycle late, and the route stage looks at
them three cycles after the pick. A place may therefore be picked just
after its entry went back to WAIT, on a replay miss or at an invalidation
mark. It is then replayed like any other, and at worst it misses once more.

The fill port has a one-word buffer. ``walk_fill_ready`` is high only while
the buffer is empty and a walk is outstanding, so a fill can only arrive
while the table's clock runs. The buffer samples the port's data in every
cycle in which ready is offered, so the fill's valid drives only the
buffer's valid flag. The buffer is judged in the cycle after the
fill arrives, but not in the cycle of an invalidation mark, so that the mark
always reaches the entry before its fill is judged.

Reservations
------------

The table must never fill up with fetches whose replays cannot get in. Up to
2 x 128 fetches can be in flight against 64 places and 16 entries. We
therefore reserve before the lookup starts, not when the miss arrives.

- Places. The cache keeps a count of free, unreserved places for each bank
  (32 at reset). A new lookup takes one in cycle 4. A hit returns it in cycle
  6, a miss turns it into a parked place, and the place is returned when its
  replay hits or its fault is retired (``fault_bank`` tells which bank).
- Walker entries. The table reports the number of free entries
  (``free_entries``, registered). An allocation shows in that count four
  cycles after its lookup started, so the cache subtracts the new lookups of
  the last four cycles and registers the result as two flags, room for one
  and room for two. A stale count while the table's clock is stopped is only
  ever too low.

With translations hitting, only the fetches inside the two lookup stages hold
a reservation, so neither count limits the rate. A replay keeps its place
until it hits, and it needs no new reservation, so the replays that empty the
table can always enter the pipeline.

The lanes' choices made a cycle ahead fit these windows. The cache counts a
place as free at the earliest at the edge at which the table frees it, and a
lookup that then reserves it misses two cycles later at the earliest, by
which time the table offers it. Every lookup in flight holds an entry of its own until its allocation
shows in ``free_entries``, so an entry left out for a cycle by a lane that
joined another is never the one that a later miss needs.

Interface between the units
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Signal
     - From
     - Meaning
   * - ``probe_page0``, ``probe_page1``
     - cache
     - The page of the lookup in bank b's compare stage (registered, cycle
       5), for the table's early page compare.
   * - ``lookup_miss[1:0]``
     - cache
     - The lookup in bank b ended in a miss (registered, cycle 6).
   * - ``lookup_replay[1:0]``
     - cache
     - The lookup in bank b was a replay.
   * - ``lookup_fetch0``, ``lookup_fetch1``
     - cache
     - The fetch word of that lookup.
   * - ``lookup_place[5:0]``, ``lookup_entry[3:0]``
     - cache
     - The place and entry of the replay that ended (at most one per cycle).
   * - ``replay_valid``, ``replay_ready``
     - table, cache
     - Replay handshake. Ready is the cycle-4 grant.
   * - ``replay_fetch``, ``replay_place``, ``replay_entry``
     - table
     - The replayed fetch, with its page from the entry.
   * - ``fill_valid``, ``fill_ready``
     - table, cache
     - Fill handshake, one fill at a time.
   * - ``fill_page``, ``fill_frame``, ``fill_attributes``
     - table
     - The fill, with its page from the entry.
   * - ``fill_done``
     - cache
     - The fill was written in the previous cycle.
   * - ``invalidate_mark``
     - cache
     - One-cycle pulse at an accepted invalidation command.
   * - ``marked_any``
     - table
     - Some entry still waits for a fill to discard.
   * - ``free_entries[4:0]``
     - table
     - Free walker entries (registered).
   * - ``fault_valid``, ``fault_bank``
     - table
     - A place was retired with a fault and is free again in that bank.

Invalidation
------------

``invalidate_request`` is accepted when no invalidation is running, and a
request while one runs is ignored. The sequence is:

#. Mark. In the cycle after the command, every entry in REQUEST, WALK or
   FILL is marked. Every entry in REPLAY goes back to WAIT and walks again,
   unless it frees in that cycle. Entries in FAULT go on retiring. Lookups
   are held from the command on.
#. Drain. The fill in the cache, if any, finishes its write. It is one of the
   marked FILL entries, so it will walk again.
#. Sweep. All 256 sets of all eight macros are written invalid, one set per
   cycle. Fills wait, walks and fault retirements go on.
#. Settle. Fills are written again. The command completes with
   ``invalidate_done`` when no entry is marked and ``prefetch_idle`` is high.
   Lookups resume in the next cycle.

A marked entry clears its mark when it discards its fill, or at
``fill_done`` for a marked FILL entry. Marking REQUEST entries is
conservative: their walk may leave after the command, and walking once more
costs little. A FAULT entry keeps only fetches that were compared before its
fault was judged, and so before the command, and no later miss joins it. That is
what stops a fault from before the command reaching a fetch accepted after
it. The conversion of REPLAY entries saves each of their parked fetches a
miss after the sweep.
Fetches whose lookups had started before the command may still hit the old
translation. Their reads are in the prefetch queue or in L2 by the time the
256-cycle sweep ends, which is why the final wait on ``prefetch_idle`` covers
them.

After a core reset the sequencer starts in the sweep, with lookups held and
the miss-merge table empty. An invalidation request during that sweep is
accepted and completes after it.

Clock enables
-------------

Both enables are ORs of flip-flop outputs, our own or a neighbour's.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Enable terms
   * - Cache
     - A fetch offered by the intake, a replay or a fill offered by the
       table, ``fault_valid``, ``invalidate_request``, the sweep, an
       invalidation, a fill in progress or just done, a lookup in either
       stage, and the hit and miss result registers until they clear.
   * - Table
     - A miss from the cache, and ``table_active``, a flip-flop set for the
       cycle after one with a busy entry, a used place, a miss or a
       free-entry count below 16. An entry or place can only become busy
       through a miss, so the flip-flop covers every cycle in which one is.

When the cache and the table are both empty, the intake offers nothing and
no sweep or invalidation runs, both enables are low. The table keeps its copy
of ``link_up`` on the ungated clock, as the prefetch unit does, so that
``walk_link_up`` follows it without the gate. The table's enable is then the
OR of ``table_active`` and the cache's two miss flags, not an OR across the
whole table, which would have to cross the block to the gate at the clock
root.

The table's registers that are computed a cycle ahead (the lanes' matches
and their free place and entry) stay correct while its clock is stopped.
The clock runs in every cycle in which an entry is busy or a place is used
and in the cycle after the last one is freed, so the last values written
hold no match and offer places and entries that are free.

Decisions
---------

The review raised the cases below, and the models settled the details. Each
counterexample behind them is described in *Serles-MTU protocol models*.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - What the design does
   * - Replays loop for ever after an eviction or an invalidation
     - A replay that misses sends its entry back to WAIT, so it walks again
       and its fetches replay on the new fill. At a mark, REPLAY entries walk
       again at once.
   * - Invalidation completes with old reads still to come
     - Completion waits for the end of the sweep, no marked entry and
       ``prefetch_idle``. Lookups are held from the command to completion.
   * - A full table deadlocks against its replays
     - A new lookup starts only with a place of its bank and a walker entry
       reserved, and a replay keeps its place until it hits. A miss therefore
       always finds a place and an entry, and no fetch waits for an entry.
   * - R7, a fill and a lookup pass each other
     - An entry lives until all its places have replayed and hit, which covers
       every lookup that compared before the write. The lookup that compares
       during the write takes the held fill.
   * - R9, invalidation misses walks in flight
     - Marking as above, fills held during the drain and the sweep.
   * - R3, the cache holds old contents after reset
     - Sweep after every core reset, lookups held, fetches wait in the intake.

Two choices depart from the first plan and need noting. The plan let a
fetch whose page had no entry wait in its place for a free walker entry.
That place then has to keep the fetch's page, which makes each of the 64
places 36 bits wider. In a unit synthesis the table came to about 43,700
cells that way. Reserving a walker entry before the lookup removes those
fetches altogether, and with the places split by bank the table is about
24,900 cells and 3,000 um2 at synthesis (estimate, including about 6,700
buffers and inverters inserted by ABC). The cost is that new lookups wait
while every free entry is reserved or busy. At one lookup per cycle four
entries are reserved at any time, so lookups slow down only once 12 or more
entries are busy.

The held fill is not needed for correctness: the pipeline model finds no
error without it, because the entry outlives every lookup that compared
before the write. It is kept because it turns a miss and a replay into a
hit, and because the interface promises that outcome.

A walk can be outstanding while no fetch is parked on its entry. This
happens when the entry went back to WAIT after one replay missed, while the
replays of its other places were still in flight and then hit. The walk
completes, the fill is written and the entry frees itself with nothing to
replay.

Sizes
-----

.. list-table:: Unit synthesis, SS, aging derate on cells, no wires (estimate)
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area
     - Worst setup slack
   * - ``mtu_translate``
     - 3,590
     - 478
     - 440 um2
     - 200 ps (sweep to free-place count)
   * - ``mtu_miss_merge``
     - 24,900
     - 3,047
     - 2,988 um2
     - 468 ps (entry state update)

The table's area goes mostly to the place storage and its read mux, the
three 16-way page muxes, the per-place view of the entry states for the
pick and the two 16-entry page compares. The first version of the table,
with the page compare in the miss lane and two serving stages, had 229 ps
of slack in the same synthesis and missed setup by 167 ps after placement,
because about 20 levels of logic also crossed the table up to three times
in one cycle. The choices made a cycle ahead, the two added serving stages,
the one-hot entry states and the registered enable cost about 390
flip-flops and 90 um2. Paths through the walker ports have less slack,
because the ports' 610 ps budget leaves 471 ps inside the block, and each
is a gate or two from its flip-flop.
