Intake, prefetch and scoreboard pipeline
========================================

A meshlet passes through three units between the descriptor port and the
launch port. The descriptor intake queues the descriptor, gives it a
scoreboard slot and splits it into a vertex-block fetch and an index-block
fetch. Once a fetch is translated, the prefetch issuer turns it into one L2
read and hands its completion back. The dependency scoreboard holds the
meshlet's launch word until both blocks are resident and then launches it.
What is seen at the ports is given in the Serles-MTU interface and is not
repeated here.

Hit path
--------

With the descriptor queue empty, translations hitting, a credit held and no
bank conflict, a descriptor whose handshake is at edge 0 puts its vertex-block
read on the L2 port in cycle 7. No stage can be added to this path.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - 0
     - intake
     - Descriptor handshake. The descriptor is captured in the input register.
   * - 1
     - intake
     - Descriptor written to its queue macro.
   * - 2
     - intake
     - Queue read issued.
   * - 3
     - intake
     - Queue data out. The slot on offer is taken, and the two fetch registers and the park register are loaded.
   * - 4
     - translation
     - Bank arbitration and translation macro read. The scoreboard marks the slot valid and writes the park word in this cycle or the next.
   * - 5
     - translation
     - Tags compared, way selected, hit registered.
   * - 6
     - prefetch
     - The hit passes the empty queue. Address, length and tag are formed and a credit is taken.
   * - 7
     - prefetch
     - ``l2_req_valid`` high at the port.

The index-block read follows in cycle 8, because the link carries one request
per cycle. If both fetches fall on one translation bank, the second read
leaves a cycle later again.

Descriptor intake
-----------------

Queue and schedule
~~~~~~~~~~~~~~~~~~

The 512-entry queue lives in two single-port 256x128 macros. Entry *n* is held
in ``u_queue_even`` when *n* is even and in ``u_queue_odd`` when it is odd, at
row *n*/2. Consecutive descriptors therefore alternate between the macros, and
a write and a read can go on in one cycle whenever they use different macros.

A descriptor is written in the cycle after its handshake, always. A read that
needs the macro being written waits a cycle, so the input register is free
again after every cycle and needs no skid entry. Reads are issued at most every
second cycle, because a read's data is out in the next cycle and the intake
allocates from one read at a time. The allocation is made in that data cycle
when the scoreboard offers a slot and both fetch registers are empty or being
taken by the translation unit. The read pointer then moves on, and the two
fetch registers and the park register load. If the allocation cannot be made,
the read data is dropped and the same entry is read again two cycles later,
since the macro output is valid for one cycle only.

``desc_ready`` is low in the cycle after every handshake, so descriptors are
taken at most every second cycle, which is the full rate. Without this rule a
source offering one descriptor per cycle would lock the reads out. The writes
would then alternate between the macros every cycle, and a read every second
cycle wants the macro that is being written in that cycle. Reads would fall to
one in three cycles. At one write in two cycles a conflict delays a read once,
and after that the reads and writes fall in alternate cycles.

Fill count and room
~~~~~~~~~~~~~~~~~~~

The fill count counts descriptors written and not yet allocated. It is lowered
one cycle after the allocation, from the park flag, because the fetch readies
arrive late from the translation arbiter and must not reach an adder. The
queue counts as empty when the fill count equals the park flag. ``desc_ready``
rises only while the fill count plus a descriptor in the input register is
below 512. That check leaves out the allocation of the current cycle and the
one before, so when the queue is full the ready comes back up to two cycles
late, and the queue still fills to 512.

Clock gate and ready
~~~~~~~~~~~~~~~~~~~~

The intake runs on its own root-gated clock. A descriptor offered to an idle
block is sampled by one flip-flop on the free-running clock, and that flop
opens the gate. The ready register rises only while that flop or other work in
the intake is present, and the ready register is itself a term of the clock
enable. So ``desc_ready`` is never high while the gate is closed. At an idle
block ``desc_ready`` rises two cycles after ``desc_valid``, and the handshake
follows at the end of that cycle. The ready falls one cycle after
``hold_descriptors`` rises. A handshake in the cycle in which the hold rises
is still taken, and it clears ``intake_empty`` from the next cycle on.

``intake_empty`` is high when no descriptor is in the input register or the
queue and both fetch registers are empty. It is registered from the next
state, including the handshake of the current cycle.

Prefetch issuer
---------------

Queue, bypass and request register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hits arrive from the two translation banks, up to two per cycle and without
backpressure, into an eight-entry queue of translated read words. One request
leaves per cycle, and only with a credit. The queue is served first. When it is
empty, a hit goes straight to the request register (cycle 6 of the hit path),
and a second hit of that cycle is queued. The request register drives
``l2_req_valid`` and ``l2_req_data`` directly, so forming the request is only
wiring and a two-way select.

``read_queue_ready`` is registered. It is loaded at the edge before the cycle in
which a lookup may start, and a lookup's hit arrives two cycles after it
starts. At that edge up to six more hits can still arrive beyond the queue's
next fill: the lookups in the two translation stages and those that may start
in the next cycle, two banks each. The ready is therefore high only when the
next fill is at most 8 - 6 = 2. Two entries is also the least that keeps the
link busy when the ready rises again after a stall, because the first new hit
arrives two cycles later. So the queue has 6 + 2 = 8 entries.

Credits and completions
~~~~~~~~~~~~~~~~~~~~~~~

The credit counter, the count of reads outstanding and the port registers of
``l2_req_credit`` and ``l2_cpl_*`` run on the free-running clock, so a pulse
that arrives while the gate is closed is never lost. A credit pulse is
registered at the port and counted at the next edge. A request is formed only
while the gate is open, because every term of the send condition is also a
term of the clock enable. The completion port registers feed the scoreboard
directly as ``cpl_valid``, ``cpl_tag`` and ``cpl_error``. ``l2_link_up`` is a
register that follows ``link_up`` from the clock and reset unit, ANDed with the
run level, so it lags ``link_up`` by one cycle when it rises and falls with the
run level at once.

A credit spent on a request in cycle *t* can be spent again in cycle
*t* + *D* + 3 when the L2 returns it in cycle *t* + 1 + *D*. Sixteen credits
therefore carry one request per cycle while *D* is at most 13.

``prefetch_idle`` is registered from the next state. It is high when the queue
is empty and no read is outstanding. A request in the request register has
already been counted as outstanding, so it needs no term of its own.

Dependency scoreboard
---------------------

Slot state
~~~~~~~~~~

Each of the ``SB_ENTRIES`` slots keeps its state in flip-flops.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Set
     - Changed
   * - valid
     - 1
     - on park
     - cleared when the slot is read for launch
   * - pending count
     - 2
     - 2 on park
     - lowered by one for each completion and each walk fault of the slot
   * - vertex walk fault, index walk fault
     - 2
     - 0 on park
     - set by a walk fault of that block
   * - vertex read error, index read error
     - 2
     - 0 on park
     - loaded from ``cpl_error`` by the completion of that block

A slot is ready when it is valid and its count is zero. The count and the
flags have no reset, because a park writes them before they are read.

``cpl_tag`` and ``fault_tag`` each carry the slot in bits [8:1] and the block
kind in bit 0. Each tag is decoded once, by nibble, and the two decodes fan out
to every slot, so one slot can lose two counts in one cycle. The slot's
flip-flops change at the edge that ends the cycle in which ``cpl_valid`` or
``fault_valid`` is high.

Park and launch schedule
~~~~~~~~~~~~~~~~~~~~~~~~

The launch word is parked in two single-port 256x64 macros at the slot's row:
``u_park_low`` holds park word bits [63:0] and ``u_park_high`` bits [91:64]
with zeros above. At the full rate both macros are busy every cycle with one
park and one launch read every two cycles, so a phase flip-flop alternates
park cycles and launch cycles. The slot becomes valid at once when
``park_valid`` is seen. When the park arrives in a launch cycle, the word is
written in the next cycle, a park cycle, straight from the intake's park
register. That register holds until the intake's next allocation, which is at
least two cycles later.

Free-slot offer
~~~~~~~~~~~~~~~

``slot_available`` and ``slot_id`` offer one free slot. The intake takes it at
the end of cycle 3, and the scoreboard sees the park in cycle 4. The offer
changes only on a park, or every cycle while no slot is available, so the slot
that was taken is still shown in cycle 4. This is safe because the intake never
allocates in two cycles running.

The new offer comes from a spare, a free slot other than the one on offer,
which is searched for every cycle from registered state. This keeps the park
out of the search, which covers every slot. The search has two registered
levels. The first finds the lowest and the highest free slot in each group of
16, with the slot on offer masked. The second takes the lowest group with a
free slot. Right after a park the lowest free slot of a group may be the new
offer, because the first level still masked the old one, and then the group's
highest free slot is taken instead. A spare is two cycles old when it is used.
Every park was masked as the offer when the first level saw it, and no park
falls in between, so the spare is still free.

A spare is masked only against the offer that stood when it was found, so
each new offer needs two clock edges of search before a park may take the
spare. The gate therefore stays open for two cycles after every new offer:
after each park, and after an edge that puts a slot on offer when none was.
In the second case the spare loaded at the same edge was found with nothing
on offer and equals the new offer, and the intake parks on that offer two
edges later at the earliest, after the search has replaced it. The spare
settles on a free slot other than the offer, and the choice of slot does not
depend on whether the gate stays open. A spare exists whenever a free slot
other than the offer exists. The offer is also kept
decoded by nibble, so that the mask costs one gate.

Launch pick
~~~~~~~~~~~

The pick is a two-level round robin, one level per cycle. In a launch cycle
each group of 16 slots chooses one ready slot, the first one after the group's
last grant, and the choice is registered. In the following park cycle the
groups with a candidate are arbitrated the same way, and the winner is
registered as the pick. In the next launch cycle the pick's word is read and
the slot is freed at the end of that cycle. The first level masks that slot in
this cycle, because it is still valid. A group's pointer moves only when the
group wins, so every ready slot is reached. Later meshlets are never held
behind an older one.

For example, with slots 3, 17 and 20 ready and slot 18 the last grant in
group 1, group 0 offers slot 3 and group 1 offers slot 20. If group 1 was also
the last group to win, the second level wraps round to group 0 and takes
slot 3. Two cycles later group 1 wins with slot 20, and slot 17 follows after
that. When ``SB_ENTRIES`` is not a multiple of 16, the last group is padded
with slots that are never free or ready.

Output queue
~~~~~~~~~~~~

The launch word is ``{read error index, read error vertex, walk fault index,
walk fault vertex, park word}``, with the flags taken from the slot's
flip-flops in the read cycle. It enters a two-entry output queue. The head
register drives ``launch_valid`` and ``launch_data``. A pick is made only when
the queue will have room for its word two cycles later, counting the word that
lands in the current cycle and assuming no launch. With ``launch_ready`` high,
one entry would allow only one launch every four cycles, because the word of
the previous pick is still landing when the next pick is decided. Two entries
keep one launch every two cycles.

``event_launch``, ``event_launch_fault`` and ``event_launch_error`` are
registered from the launch handshake, so each pulses in the cycle after it.
``scoreboard_empty`` is registered from the current state. It is low while any
slot is valid, a park is in flight, a launch word is being read or the output
queue holds a word. At every step of a meshlet's passage from the intake to the
scoreboard, at least one of ``intake_empty`` and ``scoreboard_empty`` is low.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Reason
   * - Descriptor queue
     - 512 entries
     - Two 256-row macros at half load each at the full rate
   * - Prefetch queue
     - 8 entries
     - Six hits in flight behind the ready, and two to keep the link busy
   * - Launch output queue
     - 2 entries
     - One word landing while the next pick is decided
   * - L2 latency at the full rate
     - at most 2 x ``SB_ENTRIES`` - 13 cycles
     - Slot turnaround, below
   * - Credit return at the full rate
     - at most 13 cycles after the request
     - Sixteen credits over a loop of *D* + 3 cycles

A slot is taken at the end of cycle 3. With an L2 latency of *L* cycles from
request to completion, the later of its two completions is at the port in
cycle 8 + *L*, counted at the end of cycle 9 + *L*, and the slot is ready in
cycle 10 + *L*. The pick takes two or three cycles depending on the phase, and
the slot is freed at the end of cycle 12 + *L* or 13 + *L*. The spare search
needs two more cycles before the slot can be offered again. A slot is thus
busy for about *L* + 13 cycles between allocations, and one slot is allocated
every two cycles, so ``SB_ENTRIES`` slots hold the rate while *L* is at most
2 x ``SB_ENTRIES`` - 13 cycles. That is 243 cycles at 128 slots, 179 at 96 and
371 at 192, which leaves seven cycles in hand over the bound of
2 x ``SB_ENTRIES`` - 20 given in the Serles-MTU interface (Rate and latency).

Clock enables
-------------

Every enable is built from registered state only, either the unit's own
flip-flops or valid signals that come straight from another unit's
flip-flops. The root gate adds the reset.

.. list-table::
   :header-rows: 1

   * - Unit
     - Enable terms
   * - Intake
     - descriptor wake flop, ready register, input register, queue not empty, either fetch register
   * - Prefetch
     - ``hit0_valid``, ``hit1_valid``, queue not empty, request register
   * - Scoreboard
     - ``park_valid``, two cycles of spare search after each new offer, ``cpl_valid``, ``fault_valid``, a completion or fault in the cycle before, a ready slot in the cycle before, pick, launch read, output queue head, ``event_launch``

Slots that are waiting for completions need no clock. When a completion
arrives, its own valid opens the gate for the cycle in which the slot's count
changes. The OR of the ready slots is registered, because it is too wide to
reach the root gate in the same cycle, and the flag of the completion keeps the
gate open for the one cycle until that register catches up. After a slot is
freed, the launch read and then the output queue hold the scoreboard gate open
for the three cycles that the spare search and the offer need.
