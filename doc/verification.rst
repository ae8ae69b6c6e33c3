Serles-MTU verification
=======================

The block is verified by one self-checking top-level testbench, ``mtu_tb``,
written from *Serles-MTU interface* and checked against a transaction-level
reference model. The bench sees the block only at its ports. It plays the
task stage, the mesh stage, the L2, the page walker and the AHB-Lite manager,
and it judges every output in every cycle in which the interface defines it.

Bench structure
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Role
   * - ``mtu_tb``
     - Clocks and resets, the descriptor source and launch sink, the meshlet
       scoreboard, the reset-level checks and the test programs.
   * - ``mtu_tb_l2``
     - The L2 end of the credit link: 16 credits after link-up, one credit
       back for each request taken and never before cycle t + 3,
       completions after a set or random latency in or out of order, read
       errors for frames marked bad, and the link-up rules.
   * - ``mtu_tb_walker``
     - The page walker: fills from the case's page table, by version and
       context, in any order, with ``walk_req_ready`` low at random and in
       stalls of several cycles, the hold check of waiting requests and the
       link-up rules.
   * - ``mtu_tb_ahb``
     - The AHB-Lite manager, with single and pipelined transfers, and the
       bus-level checks of the subordinate.
   * - ``mtu_tb_payload``
     - Payload write and read traffic, a shadow of the buffer kept in
       handshake order, and the response checks.

Each run is picked by ``+test=NAME``. ``+seed=N`` seeds the bench's own
random streams, ``+period_ns`` sets the ``clk`` period (1.111 ns by default)
and ``+errors=N`` lets a run report N failures before it stops (one by
default). ``+debug`` prints every handshake. ``hclk`` runs at 2.5 ns with its
phase unrelated to ``clk``.

Inputs are driven 100 ps after the rising edge of their clock and outputs are
sampled 50 ps before it, so the bench behaves the same on RTL and on netlists
whatever the clock tree does in zero-delay simulation. No output is judged
before the fourth edge of ``clk`` or ``hclk``, so that the random start of a
gate-level run does not count. Every variable of the bench is set before it
is read. A watchdog in cycles ends every run with ``BENCH FAIL``, and a run
that stops early or hangs also fails.

Reference model and case files
------------------------------

``model/mtu_model.py`` is a transaction-level model of the block in Python
3.11 with the standard library only. It holds the descriptor queue, the
scoreboard slots, the translation cache, the miss-merge table with its walks,
fills and replays, invalidation and context change, the L2 requests and
completions, the payload buffer in handshake order and the register file.

The model also writes the case files that the bench reads, one folder per run
in ``tests/cases``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Contents
   * - ``desc.hex``
     - The descriptor rows of the run (128 bits each). Word 0 holds the
       number of rows.
   * - ``pages.hex``
     - The page table: version, context, page, bad frame, fault,
       attributes and frame.
   * - ``variants.hex``
     - The mappings in force during the run, as version and context.
   * - ``expect.hex``
     - For every row and mapping, the launch word and the two L2 requests
       with the slot left zero, as the model derives them. A faulting block
       has bit 63 set in place of a request.

Regenerate them with ``python3 model/mtu_model.py --generate tests/cases``.
``python3 model/mtu_model.py --check`` runs the model's self-test: every case
is streamed through the model with the walker and the L2 answering in random
order, the launch words and requests are compared with the expectation, the
payload and register rules are exercised, and the committed case files are
compared with what the generator writes.

Row ``r`` takes its vertex first line and length from the ``r``-th of the 904
legal block shapes and its index shape from the ``(3r + 101)``-th, and bit
[9:0] of its meshlet word is ``r``. No two meshlets in flight therefore share
a block shape of one kind, and the bench finds the meshlet of every L2
request from the request's line and length and the meshlet of every launch
from its word. The bench checks each request's frame, first line, length,
kind and attributes against the model, that both blocks of a meshlet use one
slot, and that a slot is not reused while its meshlet still waits on a read.
It then builds the launch word's status bits from what it saw: a walk fault
for a block that sent no request, which the page table must allow, and a read
error for a completion with ``l2_cpl_error``. Where one mapping is in force
the whole launch word must equal the model's.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - Core run level
     - From the second ``clk`` edge after ``rst_n`` falls until the second
       edge after it rises, every core valid and ready output and both
       link-up outputs are low.
   * - Link-up
     - ``l2_link_up`` and ``walk_link_up`` rise exactly five cycles after
       the run level, and are low whenever it is.
   * - Credits and tags
     - No request without a credit, and no tag reused before its completion.
       The bench's L2 returns credits only after it sees link-up rise and
       drops every read, credit and completion when link-up falls. It
       returns the credit of a request sent in cycle t in cycle t + 3 at the
       earliest, and a credit that it would return earlier fails the run.
   * - Walks
     - No entry walked again before its fill, no page walked while a walk of
       it is outstanding, the context is the one in force, and the page is
       one of the case. A request seen with ``walk_req_ready`` low keeps
       ``walk_req_valid`` high and ``walk_req_data`` unchanged at the next
       edge, unless the core run level has fallen. Fills carry random
       reserved bits, and random frame and attributes when they fault. The
       walker drops outstanding walks when link-up falls.
   * - Descriptors
     - ``desc_ready`` is low in the cycle after every handshake.
   * - Launch
     - Every accepted descriptor launches once with the exact word, only
       after its reads have completed, and the word holds while
       ``launch_valid`` waits for ``launch_ready``. A meshlet accepted before
       a core reset never launches after it.
   * - Payload
     - Responses in request order, one per request, at least three cycles
       after the request, with the data of the last write whose handshake
       came before or with the read's. The response holds while stalled.
   * - AHB-Lite
     - OKAY with ``hreadyout`` high whenever no transfer is in its data phase,
       ERROR in exactly two cycles, no transfer waits more than 40 ``hclk``
       cycles. From the first ``hclk`` edge at which ``hresetn`` is low until
       the first at which it is high again, ``hreadyout`` is high, ``hresp``
       OKAY, ``hrdata`` zero and ``irq`` low. The manager shares ``hresetn``
       with the block: in reset it drives IDLE and ``hwdata`` zero, then a new
       value each cycle, and it may start a transfer in the first cycle after
       the release. Every response is checked.
   * - Counters
     - At the end of each run LAUNCH_COUNT, FAULT_COUNT and WALK_COUNT equal
       the bench's counts since the last core reset, MISS_COUNT is not below
       WALK_COUNT where no invalidation re-walks, IRQ_STATUS equals the
       bench's model of it, and STATUS reads 0x8.

Inputs without a valid are random in every cycle (``desc_data``, ``pw_*``,
``pr_req_addr``, ``l2_cpl_tag`` and ``l2_cpl_error``, ``walk_fill_data``).

Runs
----

The runs are listed in the bench entry of ``design.json``. Together they take
about 2 seconds on RTL (1.8 s measured for the twelve with Verilator on one
thread).

.. list-table::
   :header-rows: 1
   :widths: 14 38 30 18

   * - Run
     - Drives
     - Checks beyond the common ones
     - Covers
   * - workload
     - 9,728 descriptors back to back on 64 pages, vertex pages in bank 0
       and index pages in bank 1. L2 latency 60 cycles in order, credits
       back after 3 cycles, walker latency 40, ``launch_ready`` high,
       payload writes and reads each in a quarter of the cycles.
     - Launch rate over 8,192 launches after a warm-up of 1,024: at most
       16,388 cycles. MISS_COUNT unchanged over that window. No request in
       the following 4,000 idle cycles.
     - Rate and latency. R5 (16 credits). Prints the figures below.
   * - latency
     - Credits returned 100 cycles after link-up and completions after 150
       cycles, so both arrive while the block is idle. Then 30 single
       meshlets on pages already cached, after idle gaps of 0 to 300 cycles.
       Then 3,072 descriptors back to back at an L2 latency of 210 cycles.
       Last, 119 descriptors one at a time, each after the previous one has
       sent its requests, with ``launch_ready`` low and completions held for
       3,000 cycles, then all of them launched in one burst.
     - First L2 request of each meshlet in the cycle after edge 7 of its
       handshake or earlier. At most 4,100 cycles for 2,048 launches at the
       long latency. In the fill, each meshlet after the first takes the
       lowest free slot, 118 take a slot and the 119th gets none. The burst
       follows the two-level round robin of the launch pick.
     - Rate and latency (the rate holds below 216 cycles of L2 latency). R2.
       Slot count, free-slot offer and launch pick.
   * - merge
     - 900 descriptors on a window of four pages that slides over 40 pages.
       Walker latency 20 to 300 cycles with fills out of order and
       ``walk_req_ready`` high 70% of the time, and low for one to six
       cycles at a time. L2 latency 10 to 100 out of order, credits back
       after 3 to 8 cycles.
       Then 24 single meshlets whose two pages lie in one bank and are
       cached.
     - Each page walked exactly once. Some walk request waits three cycles
       or more for ``walk_req_ready``. For the single meshlets, both
       requests are hits, and the block whose request leaves first
       alternates from one meshlet to the next.
     - Misses folded into one walk. S1, S4. Bank conflict order.
   * - faults
     - 400 meshlets mixing good pages, faulting pages and pages whose frames
       return read errors. Then 48 single meshlets with one block hitting
       and the other on a fresh faulting page, the walker latency stepping
       from 18 to 41 cycles against a fixed L2 latency of 30, so that the
       completion and the fault retirement meet in one cycle. Then every
       pairing of fault and error. Last, 300 descriptors at the full rate
       whose index blocks lie on a page that faults on its first walk and is
       mapped after it.
     - Exact launch status bits. IRQ_STATUS bits 2 and 3, ``irq`` with each
       enabled and after clearing. In the last phase no meshlet accepted
       after the fault fill takes the fault, every one accepted ten or more
       cycles before it does, the page is walked exactly twice and later
       index reads carry the mapped frame.
     - R8, F2. A completion and a walk fault in one cycle. Protocol model
       case: fault while misses arrive.
   * - backpressure
     - Four bursts of 200 descriptors with 600 idle cycles between them.
       ``launch_ready`` in random runs, ``pr_rsp_ready`` half the time,
       random gaps in descriptors, random walker and L2 latencies up to
       200 cycles, credits back after 3 to 30 cycles, ``walk_req_ready``
       low for one to eight cycles at a time, payload traffic on 64 words.
     - Stable launch word and response under backpressure.
     - R2 (completions and credits while idle between bursts).
   * - core_reset
     - Two core resets in mid-traffic with walks and reads outstanding and
       traffic on every port, the second during an AHB read of MISS_COUNT.
       Before each reset the walker holds ``walk_req_ready`` low until a
       walk request waits, so that the falling run level drops it. The page
       table changes at each reset.
     - Outputs in reset, link-up timing, ERROR for core registers and OKAY
       for ID during the reset, the interrupted read completes. A
       descriptor, a payload write and read of one word and an AHB access
       in the first cycle after the reset. Meshlets from before the reset
       never launch, later ones use the new frames. CONTEXT and IRQ_ENABLE
       back at zero. An invalidation written during the sweep after the
       second reset is taken and completes after the sweep. Then four core
       resets while the walk faults of one page of bank 0 retire, each
       followed by 44 misses of bank 0 behind one held fill, more than its
       32 parking places. Every meshlet launches within 2,000 cycles of
       that fill.
     - R1, R3, R4, R5, R6, S2. Protocol model cases: core reset with walks
       out, invalidation during the reset sweep.
   * - fabric_reset
     - Power-up with the core first (``+power_up=core_first``): ``rst_n``
       is released after five ``clk`` edges, ``hclk`` starts twelve
       ``clk`` cycles later, and ``hresetn`` is held for 16 ``hclk``
       cycles after that. Then traffic throughout. 40 fabric resets that cut
       a CONTEXT write and 120 that cut an IRQ_ENABLE write, each write
       following a LAUNCH_COUNT read back to back, the reset falling at a
       random point from the read's data phase to past the write, with
       ``hwdata`` zero or random in reset. After each release the first
       access (a read of ID, a read of the cut register, or a write of 0xF
       to IRQ_ENABLE) starts in the first cycle.
     - After power-up, ID in the first cycle, then core registers with at
       most eight ERROR responses before they answer, with their reset
       values, and a write that reads back. Outputs in reset. Launches
       continue during the reset. Each cut register holds the old or the
       written value, and a write cut before its first data-phase edge is
       dropped. IRQ_STATUS bit 1 is set exactly when CONTEXT changed, and
       later walks carry the context in force. The first access after each
       release completes normally with its data and effect.
     - R4, R6, S2, F3. Power-up order of the two resets.
   * - registers
     - Every register, reset values, writes to read-only registers and
       unused bits, ERROR for each other size, unaligned addresses, unmapped
       offsets and core registers during a core reset. BUSY, IDLE and
       unselected cycles, an address phase held by another subordinate, a
       SEQ transfer and pipelined pairs. Single meshlets for the counters,
       an invalidation, a context change with meshlets in flight, and a
       core reset in the middle of a second context change.
     - Exact counter values, including MISS_COUNT for two fresh pages, hits
       and one fresh page used by both blocks. RW1C, ``irq``. CONTEXT reads
       the old context until the meshlets in flight have launched. After
       the core reset no context change is left in progress.
     - R6, S6. Every register of the interface.
   * - invalidate
     - The page table changes three times, each time followed by an
       INVALIDATE write: first with 24 meshlets of hits whose reads are held
       by withheld credits, then with walks of 200 to 600 cycles in flight
       and a CONTEXT write during the invalidation, then while the walk
       faults of 50 meshlets on a page that the change maps are retiring.
       Then a context change with 40 meshlets held by ``launch_ready``, a
       second CONTEXT write and an INVALIDATE write during it.
     - Every request of a descriptor accepted after an INVALIDATE write
       uses the new frames, and meshlets from before it launch with either
       mapping, per block. When the invalidation reads as done, no read of
       an old translation is outstanding and none is sent later, and the
       held reads have been sent. No descriptor is accepted from the
       CONTEXT write until the held meshlets have launched and for 256
       cycles after. Walks carry the old context until then and the new one
       afterwards. Writes during a change are ignored.
     - R9, S3, S6. Protocol model cases: old read at an invalidation, fault
       then invalidation.
   * - backpressure, second seed
     - As backpressure, with other random streams.
     - As backpressure.
     - R2.
   * - payload
     - A fill and read-back, a write and a read of one word in one cycle, of
       two words of one macro in one cycle, reads after writes under a read
       on one macro every cycle, a write and a read every cycle on
       different macros, then random traffic with ``pr_rsp_ready`` half the
       time beside descriptors.
     - 256 writes and 256 reads on different macros in 264 cycles.
     - S5. Where requests meet, payload rows.
   * - model_cases
     - A second meshlet on the page being walked, its handshake placed at
       every offset from six edges before to six edges after the edge that
       takes the fill (the intake's wake-up is measured and an offset that
       is missed is tried again), with the page as its vertex block and then
       as its index block. Four rounds of twelve pages
       in one set, each used eight times, with their fills back to back, so
       that fills evict pages whose fetches are still replaying. 80 meshlets
       on one page pair at a walker latency of 500 cycles. Two rounds of
       sixteen fresh pages used one to five times each at 400 cycles. Then
       each walker entry in turn, upward from vertex blocks and downward
       from index blocks, with the entries below it held busy.
       Then the replay after eviction on set 5 of bank 0, forty meshlets on
       eight fresh pages of bank 0 with every fill held, eighteen fresh
       pages with every fill held, and forty meshlets whose fills come in
       the cycle after their request. Four fresh pages in one set of each
       bank, used again, and 56 meshlets held at the launch port over
       several slot groups. Last, bursts of vertex fetches parked on fresh
       pages of bank 0 with every fill held, each fill then released alone:
       four, eight after a quiet core reset, four, twelve, and 26 on two
       pages, one of which holds places 0 to 21 and 23 to 25. Last, four
       rounds of 1,000 meshlets on pages crowded into two sets, offered every
       cycle with ``launch_ready`` high, at an L2 latency of 2 x 118 + 40 or
       4 x 118 cycles and walker latencies of 1 to 400, so that every slot is
       held and the next descriptor waits for one.
     - One walk per page around the fill, and every offset from -6 to +6
       between the second handshake and the fill reached in both forms. A
       lookup two edges before the fill adds nothing to MISS_COUNT. No
       deadlock with more parked fetches than parking places. All 16 walker
       entries busy in both rounds, so that an entry lost in the first
       round shows in the second. Every entry takes a walk that is answered
       with no other request behind it. Bank 1 reads go on while bank 0 has
       no free place. Exactly 16 walks with 18 pages waiting. No miss on
       the four pages of a set once filled. The 56 launches follow the
       two-level round robin of the launch pick. The vertex reads of each
       released fill leave in round-robin order of their parking places,
       starting after the last place served, or at place 0 after a core
       reset (see `Replay order`_). In the last phase no slot is taken while
       a meshlet holds it, no tag is reused and every meshlet launches once.
     - R7, S1, S4, F1. Protocol model cases: fill and lookup race, replay after
       eviction, full parking places, seventeen pages, immediate fill.
       Order of the launch pick and of replays.

Replay order
~~~~~~~~~~~~

*Serles-MTU translation cache and miss-merge table* (Miss-merge table)
serves the parked fetches of a filled entry by a round-robin pick over the
parking places. The order shows at the L2 port when the index blocks of the
burst have already been read, because the vertex replays then hit one after
the other and leave in pick order. The bench keeps its own copy of the 32
places of bank 0 for the directed part at the end of model_cases. A miss
takes the lowest free place of its bank, so with the table empty the k-th
miss of a burst sits in place k. The first place served after a fill is the
lowest one above the last place served, wrapping round, and after a core
reset, or once the pointer has moved to bank 1, it is the lowest parked
place. For example, after rows 784 to 795 (places 0 to 11) the last place
served is 3, so rows 796 to 821 must replay as places 4 to 21, then 23 to
25 (place 22 belongs to row 818, whose fill is still held), then 0 to 3.

The bench reads the lowest-free-place rule from the behaviour of the RTL,
because the unit document says only that a miss parks in "a free place of
its bank". The check therefore fails on a change of that rule even when the
round robin itself is kept, and the rule should be written into the unit
document.

The workload run prints ``FIGURE meshlets_per_kcycle``, and the window of
full load and of idle as ``FIGURE load_from_ns``, ``load_to_ns``,
``idle_from_ns`` and ``idle_to_ns``. The latency run prints
``FIGURE hit_latency_edges``, the latest edge after the handshake after which
the first request appeared, and ``FIGURE long_latency_meshlets_per_kcycle``.

Results
-------

On the RTL with ``SB_ENTRIES`` at 118, all twelve runs pass, and the same
runs pass with seeds 1 to 5 for every test and with every register started
at zero, at one or at random (165 runs). ``signoff run signoff/mtu.toml
--only lock,design,bench,coverage,mutants -j 4`` on 612347d, which holds
the register block change, with the bench's checks for the free-slot offer,
the slot count, bank conflicts and the core-first power-up, gives the
results below. The second column is the same run with ``--seed 2``, which
draws other mutants.

.. list-table::
   :header-rows: 1

   * - Check
     - Default draw
     - ``--seed 2``
   * - bench
     - 16 of 16 items
     - 16 of 16 items
   * - coverage
     - lines 879 of 879, branches 304 of 304
     - lines 879 of 879, branches 304 of 304
   * - mutants, all
     - 29 of 30 caught (at least 85%), 1 proved equivalent, 2 set aside.
       Survivor 28.
     - 27 of 30 caught (at least 85%), 1 proved equivalent, 1 set aside.
       Survivors 2, 14, 31.
   * - mutants, control
     - 19 of 20 caught (at least 70%), 1 proved equivalent. Survivor 94.
     - 18 of 20 caught (at least 70%), 1 proved equivalent. Survivors 102,
       105.
   * - figures
     - ``meshlets_per_kcycle`` 500, ``long_latency_meshlets_per_kcycle``
       500, ``hit_latency_edges`` 6
     - the same

The first request of a meshlet that hits leaves in cycle 7, the cycle after
edge 6 of its handshake, as the interface states.

Mutant survivors
~~~~~~~~~~~~~~~~

Before the replay-order case, the default draw left four survivors (27 of 30
and 19 of 20 caught). Three of them change the round-robin mask of the
table's serving pick and are now caught by model_cases. We planted each of
them by hand in a copy of the RTL under ``build/`` before the sign-off run,
and each fails at the check named below.

.. list-table::
   :header-rows: 1
   :widths: 8 36 36 20

   * - Mutant
     - Change
     - Seen at the ports
     - Result
   * - 0 (all)
     - ``serve_mask`` keeps its value through a core reset
       (``mtu_miss_merge.sv`` line 530)
     - The first fill after the reset replays from the place after the last
       one served before it
     - Caught. Rows 772 to 779 replay from row 776.
   * - 16 (all)
     - ``places_below`` loses ``select_place[21]`` at bit 23 of its first
       step (line 121)
     - After place 21 the pick passes over the odd places above it
     - Caught. Row 820 replays before row 819.
   * - 96 (control)
     - ``serve_mask`` is never loaded (line 544)
     - Every fill replays from its lowest place
     - Caught. Rows 784 to 787 replay before row 788.
   * - 28 (all)
     - ``pick_valid`` left out of the scoreboard's clock enable
       (``mtu_scoreboard.sv`` line 513)
     - Nothing, while the L2 keeps the interface
     - Equivalent survivor, below.

Mutant 28 is the one survivor of the all draw in the default draw, and we
take it as equivalent. ``pick_valid`` rises at an edge only when a group offered a
candidate, and a candidate is registered only from a slot that is ready and
not being read in that cycle. That slot stays ready until its launch read
frees it, because a completion or walk fault never reaches a slot whose count
is zero (each request gets exactly one completion). ``ready_seen`` is
registered at the same edge from the OR of the ready slots, so it is high in
every cycle in which ``pick_valid`` is, and the enable never changes without
the term. We checked this three ways. The mutant planted by hand passes all
twelve runs. A copy of the RTL with an immediate assertion that
``pick_valid`` implies ``ready_seen`` passes all twelve runs, while the same
assertion inverted fails within the first microsecond of the workload run.
SymbiYosys proves the assertion by 1-induction for a scoreboard of 32 slots,
with the root gate modelled as a clock enable and with these assumptions: a
park takes the offered slot, which is free, and never comes in two cycles
running, and a completion or fault reaches only a valid slot whose count is
not zero (two when both reach one slot in one cycle). The proof needs the
offer's decode to match ``slot_id`` and a candidate's group to hold a ready
slot as helper invariants. At 118 slots the induction step did not finish in
20 minutes. The sign-off tool proves from zeros with every input free, and a
second completion for a block that has already completed takes the slot out
of the ready state under a pick, after which the gate closes a cycle early
and the launch read waits. No L2 that keeps the interface does this.

With ``--seed 2`` eight mutants survived the bench as it stood at e34aea6,
five of the all draw and three of the control draw, and the all draw fell
below its bar. Three of them are now caught by checks taken from the unit
documents, which the runs above list. As before, each was planted by hand in
a copy of the RTL (under ``build/bench_helper``) and failed at the line
given, and the sign-off run with ``--seed 2`` confirms 18, 23 and 101.

.. list-table::
   :header-rows: 1
   :widths: 8 34 38 20

   * - Mutant
     - Change
     - Seen at the ports
     - Result
   * - 18 (all)
     - ``slot_free[96]`` left out of the lowest-bit search of its group in
       the free-slot search (``mtu_scoreboard.sv`` line 50)
     - Slot 97 is offered while slot 96 is the lowest free slot
     - Caught by latency. ``descriptor 96 of the fill got slot 97,
       expected the lowest free slot 96``.
   * - 23 (all)
     - ``slot_valid[3]`` inverted in ``slot_free`` (line 199)
     - Slot 3 is never offered, so 117 slots are in use
     - Caught by latency. ``descriptor 4 of the fill got slot 4, expected
       the lowest free slot 3``.
   * - 31 (all)
     - ``group_request[32]`` left out of the lowest-bit search of the launch
       pick at bit 5 of group 2 (line 50)
     - When group 2 wraps round with slots 32 and 37 ready and 33 to 36
       not, slot 37 launches before slot 32
     - Survivor, see below
   * - 101 (control)
     - ``prefer_index`` held at 0 (``mtu_translate.sv`` line 306)
     - The vertex fetch wins every bank conflict
     - Caught by merge. ``block 0 of row 2 won the bank in two conflicts
       running``.
   * - 2 (all)
     - ``entry_sent[4]`` inverted (``mtu_miss_merge.sv`` line 637)
     - ``walk_fill_ready`` can rise while ``walk_req_ready`` holds entry 4's
       request back
     - Survivor, not specified
   * - 14 (all)
     - Reset value of entry 3's count becomes 4
     - Nothing
     - Survivor, expected equivalent
   * - 102 (control)
     - ``read_first_next`` stuck in the payload's ready on a macro conflict
     - The other port waits
     - Survivor, allowed by the interface
   * - 105 (control)
     - ``started[1]`` keeps its value through a core reset (line 553)
     - Nothing
     - Survivor, expected equivalent

The free-slot check rests on *Intake, prefetch and scoreboard pipeline*
(Free-slot offer). The search settles on the lowest free slot two cycles
after a park, so when descriptors arrive one at a time every offer after the
first is the lowest free slot. The first offer of the fill was chosen before
the earlier traffic drained, and it is not judged. Completions are held
back for 3,000 cycles during the fill, because a pick frees its slot into
the output queue even while ``launch_ready`` is low. The alternation of bank conflicts
is stated in *Serles-MTU translation cache and miss-merge table* (the lookup
pipeline), while the interface leaves free which fetch waits. Both checks
will therefore fail on a change of those unit documents that the interface
would allow.

The five that remain survive for these reasons:

- 2. The interface says nothing about when ``walk_fill_ready`` may be high.
  The translation cache document says it is high only while a walk is
  outstanding, but an entry counts as outstanding until the cache takes its
  fill, which the ports cannot see. The RTL itself offers ready in cycles
  with no walk outstanding at the port (8 such cycles in the merge run and
  62 in model_cases, most of them within four cycles of a fill). The
  mutant only raises ready earlier, before the request's handshake, and the
  walker never sends a fill that it was not asked for. A check needs a port rule
  in the interface first.
- 14. An allocation sets the entry's count to one, and the count is read
  only while the entry replays or retires faults, which always follows an
  allocation. The reset value is never seen.
- 31. We first planted it with slot 32 left out of the search at every
  bit of group 2. The latency run's burst then fails (``launch 58 of the
  burst from slot 33, expected slot 32 after the group's last grant 47``).
  The drawn mutant removes slot 32 at bit 5 alone, and in a burst of every
  slot, slots 33 to 36 are always ready beside it. Catching it needs a
  burst in which group 2 wraps round with only slots 32 and 37 ready, and
  the same for every other bit and group, that is fifteen sparse bursts,
  each with its own fill. The launch pick rule supports such a check, but
  it is not written yet.
- 102. The interface leaves free which port sees ready low when a payload
  write and read meet on one macro.
- 105. ``started`` counts the lookups of the last three cycles for the
  walker-entry reservation. With the mutant, ``started[1]`` keeps its old
  value through a core reset and is shifted out one cycle after it.
  Its only effect is to hold back new lookups for at most two cycles, while
  the 256-cycle sweep after every core reset holds them back in any case,
  with the unit's clock gate open.

Register block change
~~~~~~~~~~~~~~~~~~~~~

The clk half of the register block now stays closed after a core reset
while ``hresetn`` is low, and the hclk half holds its ``core_open_seen``
high in fabric reset. The default draw then took a new control mutant, 94,
which holds the clk half's synchronized ``hresetn`` at 1 in the opening
condition of ``core_open`` (``mtu_registers_core.sv`` line 108). That is the
logic from before the change.

The mutant acts only when the clk half leaves reset while the hclk half
still shows the power-up values of its flops, a ``core_open_seen`` of 0
together with a ``request`` of 1. The clk half then opens, takes the
request as already seen and never acknowledges it, so the first access to a
core register after the fabric reset waits for ever. Once ``hclk`` has
ticked, ``request`` implies ``core_open_seen`` at every edge, so that state
can only exist at power-up, and only if ``hclk`` starts after the core
reset has ended. The fabric_reset run now powers up in that order, with
``+power_up=core_first``, and requires every AHB access after it to
complete with the reset values. The core registers give one ERROR response
before they answer in that run, because the clk half opens only after the
fabric reset.

From a start of zeros or of ones the run passes with the mutant as well,
because the two flops then hold 0 and 0, or 1 and 1. We ran it from 400
random starts (``+verilator+rand+reset+2`` with seeds 1 to 400). The RTL
passed every one. The mutant, planted by hand, failed five (seeds 97, 172,
207, 363 and 391), because the state also needs the two synchronizers into
``hclk`` to hold the right values:

- seed 172: ``ahb: transfer to 008 waits more than 40 cycles``, with
  ``hreadyout`` held low,
- seed 97: ``STATUS after power-up reads 0000000f``, where a stale request
  was taken as a write to CONTEXT and started a context change.

Sign-off runs every mutant from a start of ones, and the bench cannot set
the flops itself. It may not reach inside ``dut``, and the mutant runs
simulate a flattened netlist in which the RTL's hierarchical names do not
exist. Mutant 94 therefore stays a survivor of the default draw. Should the
fix be lost, the gate-level check, which starts every run from three random
states, would see it only by chance, about one start in 80.

Faults retiring at a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fault_q`` of the miss-merge table, left out of the reset (line 545 of
``mtu_miss_merge.sv``), passed every CI step, because the bench starts from
zeros. The change shows only when a core reset falls in a cycle in which
``fault_valid`` is high. The flop then keeps its 1 through the reset. The
table's root gate stays closed after the sweep until the first miss, while
the translate unit's gate stays open on ``fault_valid``, so the unit counts a
returned parking place in every cycle until then and its count of bank 0
wraps at 64. A bank that counts more places than it has lets a lookup start
that finds no place, and that lookup is lost.

The core_reset run therefore ends with four rounds. The walker holds the
fill of the faulting page of bank 0 that most blocks of the case use until
24 of its blocks have parked. The core reset falls 20 or 21 cycles after the
fill is taken, because faulted fetches retire every second cycle, and the
run fails when no meshlet launched before the reset or none was lost at it.
After the sweep 44 blocks of bank 0 miss on one clean page whose fill is
held, offered from 16 or 48 cycles after the sweep so that either half of the
wrap is seen. The run checks that more than 32 blocks wait, and then that
every meshlet launches within 2,000 cycles of the fill.

With the change planted in a copy of the RTL of 499e1ce and the bench of
this commit, core_reset fails and the other eleven runs pass::

  BENCH FAIL 7935.417 ns cycle 7143: 13 meshlets never launched after the
  fill of page ba986679c, on which 44 blocks of bank 0 waited

The good RTL passed and the planted change failed with seeds 1 to 12 and
from random starts with seeds 1 to 8. The four-state reset simulation also
fails on the change (case ``fault_valid_unreset``), from an unknown start
rather than a timed reset.

The sign-off gate-level check of dc9e3c9 (``--only gatesim``) passes every
run on the synthesized netlist, core_reset with these rounds included, from
three random starts and from all ones. No final netlist was built with this
bench, so the rounds have not run on one.

*Serles-MTU interface* (Clocks and resets, Both resets together) states what an access
sees when a core reset ends while ``hresetn`` is low: ERROR responses with no
effect until the core side has seen the end of the fabric reset. The run
allows up to eight of them after power-up.

The gate-level check of the sign-off command (gatesim) runs twelve entries of
the bench on the synthesized and on the final netlist, each from three random
starts and from all ones. On run AA (the layout of the functional mends,
``runs/functional_mends.rst``) all 24 pass from every start, core_reset,
fabric_reset with ``+power_up=core_first`` and registers among them, with
the new phases of fabric_reset, faults and model_cases. On a
netlist synthesized before the last RTL change, core_reset and registers had
failed there because ``walk_link_up`` stayed high for one cycle after the run
level fell, which the RTL has since corrected.

Local runs
----------

``scripts/run_bench.sh`` builds the bench with Verilator (``-j 3``) against
behavioural models of the macros and the clock-gate cell in ``tb/models`` and
runs every entry of the bench, or those given on its command line. It starts
every register of the design at a random value. Sign-off uses its own macro
and cell models.

Scan flush
----------

``scripts/scan_flush.py`` shifts a pattern through all 16 chains of a
stitched netlist at once, checks what comes out of every ``scan_out`` and
then checks that every flop sits at its place in the chain list. It
simulates the gate-level netlist in Icarus Verilog with the kit's cell
models, used in place and renamed at run time for the L, R and SL flavours
(the kit ships the RVT views only), and with the bench's macro models.
``scan_en`` and ``test_mode`` are held at 1, both clocks run at 10 ns and
every other input is held low. The flop outputs get 10 ps of delay in the
run-time copy of the models, because the clock tree is otherwise zero-delay
and a flop on a deeper branch would take its neighbour's new value.

Each chain gets 8 zeros, a walking 1, 23 zeros, 32 alternating pairs and then
a pseudo-random tail, 604 bits in all, so that the pattern is longer than the
longest chain. The tails are taken from one maximal 16-bit LFSR sequence,
4,096 steps apart from one chain to the next, so no two chains carry the
same bits. A chain of N flip-flops must deliver exactly what was shifted in,
N cycles later, inverted when N is odd, from its first full cycle to the
end. The lengths come from the chain list of the scan step. Before
simulating, the script also checks that every ``SDFH`` of the netlist is on
exactly one chain, that chain 15 is on ``hclk`` and the others on ``clk``,
and that the listed synchronizer flip-flops are in the netlist and are not
scan flops.

Flop order
~~~~~~~~~~

A chain whose flops are swapped still delivers the pattern with its length
and inversion, so the output alone does not show the order. Before each of
the last 16 rising edges, the bench therefore holds both clocks low for one
period and reads the ``QN`` pin of every flop by hierarchical reference. The
reader is a task that the script writes from the chain list for each run
(``read_flops.svh`` in the work folder), with one ``$fdisplay`` per chain in
list order.

Positions are counted from ``scan_in``, the first flop being 1. Because
``SDFH`` has only ``QN``, the flop at position p holds, before edge t, the
bit that entered at edge t - p, inverted when p is odd. The script predicts
the 16 states of every flop in this way from its listed position. Every
other bit of each tail is inverted, counted from the end of the pattern,
which cancels the inversion at each stage. The 16 states of a flop are then
one 16-bit window of the LFSR sequence, and no two flops of the design share
one (the script checks this before simulating). A flop in the wrong place,
on its own chain or another, therefore reads differently from its
prediction, and its states tell where it actually is.

A chain fails on its output, on its order or on both, and each failure is
printed on its own line. An order failure names the first flop out of place
with its listed position and the position whose states it holds, for
example::

  FAIL  scan flush: chain 11 out of order at position 222 of 443, where u_scoreboard.slot_flags[0][1]_reg holds the states of position 223

Running the check
~~~~~~~~~~~~~~~~~

``make scan-flush`` runs it on ``build/flow/6_final.v`` with the chain list
and the synchronizer list in ``build/flow/reports``. Another netlist is given
as ``SCAN_FLUSH_NETLIST`` (for example ``build/flow/3_scan.v``) and another
folder of lists as ``SCAN_FLUSH_REPORTS``. A missing file, a build or run
error of Icarus, a time-out, a response of the wrong size and a state file
with the wrong number of lines or bits are failures.

``make check-scan-cases`` breaks a copy of the netlist at run time with
``tests/cases/scan_flush/break_chain.py`` and expects the check to fail for
the stated reason. The swapped flops must pass on the output and fail only
on the order.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Expected failure
     - Result on ``3_scan.v`` below
   * - ``si_tied_low``
     - SI of the middle flop of chain 7 tied to 0
     - chain 7 output
     - no delay matches, position 222 holds 1 in all 16 states, which fits
       no position
   * - ``flop_skipped``
     - SI of the middle flop of chain 3 taken from its predecessor's SI net
     - chain 3 output
     - pattern seen after 442 cycles without inversion, position 222 holds
       the states of 221
   * - ``flops_swapped``
     - middle flop of chain 11 and the one after it change places (three SI
       pins rewired)
     - chain 11 order, output passes
     - output passes at 443, position 222 holds the states of 223

Results
~~~~~~~

.. list-table:: Scan flush on ``3_scan.v`` of run A in *First routed pass* (Serles-MTU runs)
   :header-rows: 1

   * - Chains
     - Result
   * - 0 to 14 on ``clk``, 443 or 444 flops; 15 on ``hclk``, 56 flops
     - every chain passes on output and order, 6,708 flops, 604 shift
       cycles, 111 to 133 s

On ``6_final.v`` of run B in *First routed pass* (flow at b7c73ee,
``FINAL_INPUT`` = ``5_route``), with the clock tree, hold buffers and the
placement of that run, every chain passes on output and order as well. On
``6_final.v`` of run C of *Second routed pass* (Serles-MTU runs), the chains hold 442 or 443 flops on ``clk``
and 56 on ``hclk`` (6,692 scan flops), and every chain passes on output and
order (``make scan-flush``).

The run time depends on the load of the machine. Run side by side on the
same netlist, the output check alone took 117 s and the check with the order
took 111 s, so the order check costs no measurable time. Almost all of it is
spent in ``vvp``.

On the earlier flow run at 0017f68, the output check alone passed on
``3_scan.v`` (84 s) and on the netlist written from ``5_route.odb``.

The check has these limits:

* The chain list is its reference. It is written by the same step that
  stitches the chains, so an order that the step chose badly (a long detour,
  for example) passes as long as the netlist follows the list.
* Only shift is simulated. Capture through ``D`` with ``scan_en`` low is not
  exercised, and shift timing rests on static timing, because the clock tree
  is zero-delay here.
* Only the first flop out of place in each chain is named, and only a swap
  within one chain is kept as a bad input. A flop moved to another chain is
  found by the same comparison but has no case of its own.

Idle power
----------

The specification limits idle standard-cell power to 15% of full load, idle
meaning no descriptors with both clocks running. ``scripts/idle_power.py``
runs the workload run of the testbench on a gate-level netlist and computes
both powers at TT from the activity of the two windows that the run prints
(``FIGURE load_from_ns``, ``load_to_ns``, ``idle_from_ns`` and
``idle_to_ns``).

The bench is built with Verilator around the netlist, with the kit's
combinational cell models renamed for each flavour, plain models of the
sequential cells and the clock gate, and the bench's macro models. A first
run must end with BENCH PASS and gives the windows. Verilator counts SAIF
activity only from the start of the dump to the end of the run, so four more
runs dump from time 0 to each window edge and the script takes the difference
of the two dumps at the ends of each window. Every run uses the same random
start. Both clocks must toggle through each window at their periods, within
1%.

Power is computed by OpenROAD at TT (``SIGNOFF_ROLE=typical``) on the final
database with the func constraints and the final SPEF, or with parasitics
estimated from placement when there is no SPEF. Each window is read in its own
session with ``read_saif``, and at least 95% of the pins must be annotated.
Standard-cell power is the total less the 16 fakeram instances. The check
prints ``idle_mw``, ``load_mw`` and their ratio, and fails above 15%.

``make idle-power`` runs it on ``build/flow/6_final.v`` and
``build/flow/6_final.odb``. ``POWER_NETLIST``, ``POWER_ODB`` and
``POWER_SPEF`` select other inputs. ``make check-power-cases`` reuses the
activity of the last run and expects two failures:

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Expected failure
   * - ``windows_swapped``
     - the idle activity given as the load window and the other way round
     - ratio above 15%
   * - ``idle_without_activity``
     - every toggle count of the idle window set to 0
       (``tests/cases/idle_power/no_activity.sed``)
     - ``clk`` does not run through the idle window

.. list-table:: Idle power on the final netlist, database and SPEF of run C of *Second routed pass* (run B of *First routed pass* in brackets)
   :header-rows: 1

   * - Window
     - Time
     - Standard cells
     - Macros
   * - Full load
     - 2,901.5 to 21,104.1 ns (16,384 ``clk`` cycles)
     - 16.648 mW (16.515)
     - 39.130 mW (39.130)
   * - Idle
     - 22,600.6 to 27,044.6 ns (4,000 ``clk`` cycles)
     - 1.628 mW (1.665)
     - 2.062 mW (2.062)

Idle is 9.8% of full load on run C and was 10.1% on run B (``make
idle-power``). All 246,449 pins of run C were annotated in both windows. The macro figures rest on a typical-only model
and are estimates. An earlier run on a netlist written from ``5_route.odb``
with placement parasitics gave 10.6%. Both bad inputs fail on the final
files as well (``make check-power-cases``).

Four-state reset
----------------

*Serles-MTU design review* (R1 and R3) asks for a short four-state
simulation in which no control output is unknown after reset. A root gate
that stays closed during reset, or a lookup of an uncleared translation
macro, shows there as an unknown that reaches the ports.
``scripts/check_four_state.sh`` builds the RTL listed in ``design.json`` with
Icarus Verilog 13 around ``scripts/four_state_tb.sv`` and the bench's macro
and clock-gate models. Every flip-flop and macro word starts unknown, and
every input is defined from time zero. Each reset is held low for four cycles
of its clock, the minimum that *Serles-MTU interface* (Resets) allows, in two
runs:

.. list-table::
   :header-rows: 1

   * - Release order
     - Resets
   * - ``minimum``
     - ``rst_n`` rises after four ``clk`` cycles and ``hresetn`` after four
       ``hclk`` cycles, so the core leaves reset about 5 ns before the fabric
   * - ``together``
     - ``rst_n`` is held until ``hresetn`` rises

From the second edge of each clock the bench judges:

.. list-table::
   :header-rows: 1

   * - Signals
     - Rule
   * - ``desc_ready``, ``pw_ready``, ``launch_valid``, ``pr_req_ready``,
       ``pr_rsp_valid``, ``l2_link_up``, ``l2_req_valid``, ``walk_link_up``,
       ``walk_req_valid``, ``walk_fill_ready``
     - Known 50 ps before every ``clk`` edge, and low while the core run
       level is low
   * - ``hreadyout``, ``hresp``, ``irq``
     - Known 50 ps before every ``hclk`` edge. While the fabric run level is
       low ``hreadyout`` is high, ``hresp`` OKAY, ``hrdata`` zero and ``irq``
       low
   * - The six core root gate outputs and ``hclk_registers``
     - Known in the high phase of their clock, and open while their run level
       is low (R1)
   * - ``l2_req_data``, ``walk_req_data``, ``launch_data``
     - Known whenever their valid is high
   * - One descriptor after the sweep, one AHB read of STATUS
     - The descriptor is taken and its lookup of the cleared cache sends a
       walk (R3). The read completes with known ``hrdata``

The gate outputs are judged in place of the flops behind them, because Icarus
takes a change from 0 to x on a clock as a rising edge and would reset a flop
behind a gate that is not known to be open. Each run prints its sample counts
and the first 20 failures, and the script fails if either run fails, if
Icarus cannot build or run the bench, or if a run ends without a verdict.

``make four-state`` runs it on the RTL of the checkout. ``make
check-four-state-cases`` (part of ``make check-own-cases``) applies each
patch in ``tests/cases/four_state`` to a copy of the RTL and runs the
``together`` order, which passes on the unchanged RTL. Both run in CI, since
they need only Icarus and take seconds:

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Result
   * - ``gate_without_reset``
     - scoreboard gate enable without ``core_reset``
     - fails, the gate of ``clk_scoreboard`` is closed in core reset (7
       samples)
   * - ``launch_valid_unreset``
     - ``head_valid`` of the scoreboard left out of the reset
     - fails, ``launch_valid`` is unknown from ``clk`` edge 10 (792 samples)
   * - ``no_sweep_after_reset``
     - ``sweeping`` reset to 0
     - fails, ``clk_translate`` is unknown from the first lookup at edge 317
       (94 samples)
   * - ``fault_valid_unreset``
     - ``fault_q`` of the miss-merge table (``fault_valid``) left out of the
       reset
     - fails, ``clk_scoreboard`` is unknown from ``clk`` edge 11, the other
       core gates and ``desc_ready`` from the end of the sweep, and the
       descriptor's lookup sends no walk (810 samples)

On the RTL of e34aea6 the ``together`` order passed and the ``minimum`` order
failed with 573 failed samples. ``desc_ready`` was unknown in 98 of them, the
gates of ``clk_intake``, ``clk_translate``, ``clk_miss``, ``clk_prefetch``
and ``clk_scoreboard`` were unknown from ``clk`` edge 263, when the sweep
ends, and the STATUS read returned an unknown bit. The cause was in the
register block. ``request`` and ``core_open_seen`` of the fabric half are not
cleared by the fabric reset, and they were still unknown when the core run
level rose at ``clk`` edge 6. The core half opened on them, and
``hold_descriptors``, ``invalidation_active`` and ``invalidate_request``,
which hold their own value, stayed unknown. In silicon a stale
``core_open_seen`` of 0 with a stale ``request`` of 1 hangs the first AHB
access, so we changed the RTL (*Serles-MTU specification*, Changes after
freeze). A closed core half now also waits for ``hresetn``, synchronized
into ``clk``, and the fabric half holds ``core_open_seen`` high in reset.
With that change both orders pass (402 ``clk``, 177 ``hclk`` and 578 gate
samples in the ``minimum`` order, no failure), and the three cases above
still fail for their stated reasons.

Known weaknesses:

* Only two release orders and one reset at power-up are run. A reset in
  mid-traffic is covered by the bench runs core_reset and fabric_reset.
* Data outputs with their valid low are not judged. They are unknown in
  every sample and only counted (``FIGURE data_unknown_while_valid_low``).
* An unknown can be four-state pessimism rather than a fault in silicon. The
  ``minimum`` order failure above was a real one.
* The patches are written against the RTL of e34aea6. A patch that no longer
  applies fails the case for another reason, which ``make check-own-cases``
  reports.

SLVT share
----------

*Serles-MTU specification* (Clock tree and gating) keeps SLVT under 35% of
the cells, and the check fails above 35%. ``scripts/check_slvt.py`` counts the standard cells of a netlist
or database in OpenROAD by the flavour suffix of their masters (``_SL``,
``_L``, ``_R``). Taps, fillers and decaps are left out, because their flavour
follows the row and not timing, and macros are not standard cells. A master of
no known flavour fails the check. ``make check-slvt`` runs it on
``build/flow/6_final.v`` (``SLVT_NETLIST``).

.. list-table:: SLVT share on ``6_final.v``
   :header-rows: 1

   * - Run
     - Standard cells
     - SLVT
     - LVT
     - RVT
     - Share
   * - run B, *First routed pass*
     - 79,289
     - 2,792
     - 42,548
     - 33,949
     - 3.52%
   * - run C, *Second routed pass*
     - 82,383
     - 2,978
     - 45,523
     - 33,882
     - 3.61%
   * - run H, *Third routed pass*
     - 83,144
     - 3,043
     - 44,910
     - 35,191
     - 3.66%
   * - run J, *Fourth routed pass* (run I with the threshold-voltage ECO)
     - 86,309
     - 3,114
     - 48,056
     - 35,139
     - 3.61%
   * - run K, *Fifth routed pass*
     - 85,772
     - 3,295
     - 48,455
     - 34,022
     - 3.84%

``make check-own-cases`` expects two failures. ``tests/cases/slvt/slvt_heavy.v``
holds five logic cells, four of them SLVT, and gives 80.00%. A copy of the
final netlist with every LVT cell turned into its SLVT twin
(``tests/cases/slvt/lvt_to_slvt.sed``) gives 57.18%. Both fail.

The share is by count, not by area or leakage, and the flavour is taken from
the master name alone.

Utilization
-----------

*Serles-MTU specification* (Floorplan) sets 52% starting utilization, where
utilization is standard cells plus macros over the core area, and (Sizing)
leaves ten points for the buffers added after synthesis, at most 62% in
placement, which the check holds the final database to.
``scripts/check_utilization.py`` measures both from two databases in
OpenROAD. The starting figure comes from ``2_floorplan.odb``, after the scan
swap and before placement, and must lie within 0.5 points of 52%. That
tolerance is the check's own. It covers one step of the site and row grid on
which the outline is frozen (*Serles-MTU specification*, RTL freeze). The
final figure comes from ``6_final.odb`` and must not exceed 62%, and the two
cores must be equal. Fillers and decaps are left out. Taps are shown beside
each figure but not judged, as in the specification's own figure. ``make
check-utilization`` takes ``UTIL_START_ODB`` (``build/flow/2_floorplan.odb``)
and ``UTIL_FINAL_ODB`` (``build/flow/6_final.odb``).

.. list-table:: Utilization on run C of *Second routed pass* (run B of *First routed pass* in brackets)
   :header-rows: 1

   * - Database
     - Cells
     - Macros
     - Taps
     - Utilization
     - With taps
   * - ``2_floorplan.odb``
     - 6,562.3 um2 (6,577.4)
     - 15,449.3 um2
     - 200.8 um2
     - 52.21% (52.25%)
     - 52.69% (52.72%)
   * - ``6_final.odb``
     - 9,595.5 um2 (9,379.7)
     - 15,449.3 um2
     - 200.8 um2
     - 59.41% (58.89%)
     - 59.88% (59.37%)

Both have the core of 162.648 x 259.200 um (42,158.4 um2), and both figures
pass. Run H of *Third routed pass* (synthesis of 4b4e2e8) gives 52.16%
(52.63% with taps) at ``2_floorplan.odb`` and 59.71% (60.19%) at
``6_final.odb``, and passes too. On the way, ``3_scan.odb`` gave 57.18% and ``4_hold.odb`` 58.63%.

``make check-own-cases`` expects two failures. With ``6_final.odb`` given as
the starting database (``final_as_start``) the starting figure is 58.89% and
fails. ``tests/cases/utilization/add_buffers.py`` adds 4,000 um2 of unplaced
``BUFx12f`` buffers to a copy of the final database (``buffers_added``), and
the final figure of 68.38% fails.

The figures are averages over the whole core. Local density at the macro pin
edges, where the hold buffers crowd, is not judged. The CI floorplan check
(``scripts/check_floorplan.py``) also measures utilization at the floorplan,
with taps counted and a tolerance of one point, so the two figures differ by
the 0.47 points of taps.

Clock tree
----------

*Serles-MTU specification* (Clock tree and gating) aims at about 300 ps
insertion delay and 30 ps skew at SS. These are aims. Neither the
specification nor ``signoff/mtu.limits.toml`` gives them a bound (the limits
file bounds the clock transition at 40 ps, which sign-off judges), so
``scripts/report_clock_tree.tcl`` prints the figures and fails only when it
cannot measure them: a clock that reaches its gates and registers through no
buffer, a tree cell that is not placed, a SPEF that leaves a clock net
unannotated, fewer than 16 macro clock pins, or a register pin without a
clock arrival.

The script loads the database at SS through ``flow/load.tcl`` with the func
constraints and the tree taken as built. Parasitics come from
``CLOCK_TREE_SPEF``, or are estimated from placement when it is empty.
Insertion delay is the mean late rise arrival at the clock pins of the
edge-triggered registers of each clock, clock gates not counted, and skew is
the spread between the earliest and the latest of them. The 16 macro clock
pins are reported on their own. The figures are given with the aging derate
in force, as the SS timing model carries them, and again without derates.
``make clock-tree`` runs it on ``build/flow/6_final.odb`` with
``build/flow/6_final.spef`` (``CLOCK_TREE_DB``, ``CLOCK_TREE_SPEF``).

.. list-table:: Clock tree at SS on ``6_final.odb`` with ``6_final.spef`` of run C of *Second routed pass* (run B of *First routed pass* in brackets)
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion, aged
     - Skew, aged
     - Insertion, no derate
     - Skew, no derate
   * - ``clk``
     - 6,660 registers
     - 378.9 ps (378.1)
     - 138.6 ps (122.4)
     - 339.9 ps (339.1)
     - 124.3 ps (108.5)
   * - ``clk``
     - 16 macros
     - 433.2 ps (416.6)
     - 70.5 ps (60.4)
     - 388.4 ps (373.9)
     - 63.7 ps (53.4)
   * - ``hclk``
     - 64 registers
     - 134.9 ps (134.2)
     - 7.9 ps (9.6)
     - 120.9 ps (120.3)
     - 7.1 ps (8.7)

In run C the ``clk`` tree has 1,519 buffers and inverters and the ``hclk``
tree 18, and every one of the 960 clock nets is in the SPEF. Insertion at
the ``clk`` registers is 26% over the aim, and the skew is over four times
the aim. The macros are clocked 54 ps after the registers on average, since
their own ``BUFx4f`` buffers are slow on a 25 fF clock pin. On run B's
``4_cts.odb`` with parasitics estimated from placement the same figures were
405.6 ps and 128.3 ps.

On run H of *Third routed pass* the script fails: it cannot measure the
tree, because two leaf nets (driven by ``clkbuf_leaf_88_clk_payload`` and
``clkbuf_leaf_8_clk_intake``) have no parasitics in ``6_final.spef``. The
port balancing of that run moved every register off those two leaves, so
their buffers drive nothing and their nets have no wire. The clock tree
stage removes such buffers from aeb3bab on, after run H was built, so run H
has no figures from this script.

On run J of *Fourth routed pass* (Serles-MTU runs) the script measures,
at SS on ``6_final.spef``: insertion 372.4 ps and skew 174.5 ps at the
``clk`` registers, 422.3 ps and 149.2 ps at the macros, and 134.4 ps and
7.9 ps at the ``hclk`` registers. Insertion is 24% over the aim and the
skew nearly six times it: the port balancing holds the port registers
within sign-off's 55.6 ps (45.8 ps on run I) by moving them inside their
gates' trees, and the gated trees are not balanced against each other.

On run K of *Fifth routed pass*, with the gate trees balanced on their
means (*Clock tree balanced across the root gates*), the script measures
insertion 417.2 ps and skew 145.3 ps at the ``clk`` registers, 406.4 ps and
111.7 ps at the macros, and 134.0 ps and 8.0 ps at the ``hclk`` registers.
The balancing pads every tree up to the latest one, so insertion rose, and
the skew left is the spread inside each tree.

``make check-own-cases`` expects two failures. ``2_floorplan.odb``
(``no_tree``) fails because ``clk`` reaches its gates through no buffer, and
``tests/cases/clock_tree/no_clock_nets.spef`` (``no_clock_nets``), which holds
one data net, fails because none of the 950 clock nets has parasitics.

Skew here is the spread over the whole domain, gated branches included, and
not the skew between the registers of one path, so it overstates what timing
sees. Only rising edges are measured. A database counts as having a tree as
soon as one buffer lies on each clock, so a partly built tree passes this
test.

Clock layers
------------

*Serles-MTU specification* (Grade change) routes clock nets above the leaf
level on M5 to M7 only, and a script must list every non-leaf clock segment
below M5. It must list none. ``scripts/check_clock_layers.py`` reads a routed
database or DEF in OpenROAD and follows each clock from its port through
buffers, inverters and the ``CLK`` pin of clock gates. A net is non-leaf when
it drives one of those cells. Every wire segment of a non-leaf net on M1 to
M4 is listed, except one that stays within 0.5 um of one of the net's own
pins, which is the via stack down to that pin. A non-leaf net without wires
makes the check fail as not judged. ``make check-clock-layers`` runs it on
``build/flow/6_final.odb`` (``CLOCK_LAYERS_DB``).

On ``6_final.odb`` of run K of *Fifth routed pass* the check fails with 179
segments below M5, once no clock net drives both tree cells and register
pins. Their median length is 0.72 um and 28 are over 2 um: jogs of the
detailed router from the tree cells' M1 pins to the M5 tracks, just past
the 0.5 um allowance. On ``6_final.odb`` of run J of *Fourth routed pass* the check fails with
365 segments below M5, as on run I before its threshold-voltage ECO, which
changes no wire. On ``6_final.odb`` of run H of *Third routed pass* the check fails with 348
segments below M5 (326 on the same run before its ECO, which routes the
whole block again). The port balancing of that run added delay buffers and
moved branches, which made more non-leaf nets (291 of 1,023). On
``6_final.odb`` of run C of *Second routed pass* (Serles-MTU runs), the check fails with 193
segments below M5. Of 960 clock nets 223 are non-leaf. On ``6_final.odb`` of
run B in *First routed pass*, and on ``6_final.def`` of the same run, it
failed with 181 segments on 76 nets, which the rest of this section breaks
down:

.. list-table:: Non-leaf clock wire by layer on ``6_final.odb``
   :header-rows: 1

   * - Run
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - H
     - 160.0 um
     - 403.0 um
     - 258.5 um
     - 3,791.4 um
     - 2,641.6 um
     - 170.5 um
   * - C
     - 81.8 um
     - 183.6 um
     - 266.5 um
     - 3,501.4 um
     - 2,623.6 um
     - 150.1 um
   * - B
     - 83.2 um
     - 224.5 um
     - 262.3 um
     - 3,424.9 um
     - 2,404.1 um
     - 145.1 um

Of the 181 segments, 91 start at a pin of their net and run on past the
0.5 um allowance, 73 lie within 2 um of a pin and 17 further away. 96 are
shorter than 1 um and 13 are 3 um or longer, 269 um in all. The most wire
below M5 is on ``clknet_2_0__leaf_clk_regs`` (15 segments, 38 um), which
feeds leaf buffers of the ungated branch, and the longest segment is 32.5 um
of M4 on ``net21124``. Some leaf nets of the tree builder counted as non-leaf
because they also fed the buffers that the clock-tree stage added toward the
macro clock pins (``clknet_leaf_25_clk_translate``, for example). Run C gives
each macro a buffer of its own, and its count is still 193, so most of the
segments come from the pin access of ordinary tree buffers, which the
detailed router reaches through M2 to M4 over a few micrometres.

``make check-own-cases`` runs the small DEFs in ``tests/cases/clock_layers``:

.. list-table::
   :header-rows: 1

   * - Case
     - Contents
     - Result
   * - ``trunk_m6``
     - trunk between two tree buffers on M6
     - passes
   * - ``trunk_m3``
     - the same trunk on M3
     - fails, one segment below M5
   * - ``gate_output_m2``
     - a clock gate's output feeding a tree buffer on M2
     - fails, one segment below M5
   * - ``trunk_unrouted``
     - the trunk without wires
     - fails, not judged

On run AC (*Clock layer repair on the routed database*), after the flow's
clock layer repair, the check fails with 24 segments below M5 on 8 nets,
against 219 on run AA.

The repair stage checks its own result. The detailed router, which routes
the clock nets with every other net held as special wiring, does not judge
corner spacing against that wiring, so the stage checks the input and the
result with the router's checker as plain routing and
``scripts/clock_layers_drc.py`` lists what the result adds. An added
violation sends its rerouted nets to another round, and one without a
rerouted net stops the stage. On run AB, before this check, sign-off found
14 corner-spacing violations, and the checker finds the same 14.
``make check-own-cases`` runs the reports in
``tests/cases/clock_layer_repair``:

.. list-table::
   :header-rows: 1

   * - Case
     - Contents
     - Result
   * - ``same``
     - the input's report again
     - passes
   * - ``added``
     - a corner-spacing violation added on a rerouted clock net
     - fails, with the net and its keep-out listed
   * - ``stranger``
     - a violation added between two nets that were not rerouted
     - fails, not mended
   * - ``unparsed``
     - a violation whose box line is cut
     - fails, not understood

The stage also reads the router's own report of each pass, through
``scripts/clock_layers_splice.py``, for the nets that failed, the other
nets of their violations and the boxes of their violations against a
blockage, which decide the nets that sit out the next pass.
``tests/cases/clock_layer_repair/router_report.py`` prints what the splice
takes from a report:

.. list-table::
   :header-rows: 1

   * - Case
     - Contents
     - Result
   * - ``router``
     - a short with a signal net, a spacing violation with a supply net and
       one against a blockage, on two rerouted clock nets
     - passes, with both partners and the blockage's box
   * - ``router_box_cut``
     - the box of the violation against the blockage cut short
     - fails, not understood
   * - ``router_stranger``
     - a violation between a supply net and a net not rerouted
     - fails, a violation without a rerouted net

Known weaknesses:

* The check needs wires, so it judges a routed database only. After the
  clock tree and at global routing it fails as not judged, and the guides
  are not read.
* Vias and the small patches that the router adds at wire ends are not
  counted, and a wire below M5 within 0.5 um of a pin is allowed.
* Tree cells are recognised by name (``BUF``, ``HB``, ``INV``, ``CKINV``,
  ``ICG``). A cell that drives no net, such as a dummy load of the tree
  builder, makes no net non-leaf.

Running the checks
------------------

``make own-checks`` runs the four-state reset, SLVT share, utilization, clock
tree and clock layer checks, then ``scan-flush`` and ``idle-power``, and
fails if any of them failed. ``make check-own-cases`` runs every bad input
above and fails if one passes or fails for another reason. On the inputs
above, all 13 cases gave the expected result. On run C ``own-checks``
fails on the clock layers alone, on run H of *Third routed pass* on the
clock layers and on the clock tree, which it cannot measure, and on run J of
*Fourth routed pass* on the clock layers alone (idle power there: 10.0%,
1.761 mW idle against 17.670 mW at full load, TT). On run K of *Fifth routed pass* it fails on the
clock layers alone (idle power 9.9%, 1.720 mW against 17.439 mW, TT), and
every bad input gives the expected result.

Known misses
------------

- The rounds that reset the block while faults retire depend on the
  timing of the retirement and of the sweep. Should the sweep length, the
  serving rate or a gate enable change, the reset cycles (20 and 21) and
  the miss starts (16 and 48) may need to move. The run reports a reset
  that missed the retirement, but not miss starts that missed the wrong
  count.
- MISS_COUNT is checked exactly only where the documents fix it (fresh
  pages, hits, one page shared by both blocks, a lookup two edges before
  its page's fill). Otherwise the bench checks that it is not below
  WALK_COUNT.
- The slot phase of model_cases catches a slot given twice at 118 slots, and
  no bench entry runs it at 192. The sign-off bench rules forbid a parameter
  override in the design's bench. An extra bench (``[[extra_bench]]``) that
  sets ``SB_ENTRIES`` would be built in the mutant check against the
  flattened design at its default size, where the parameter no longer
  exists, and Verilator stops there (``PINNOTFOUND``), so the mutant check
  could not run. The 192-slot size was therefore run only from a copy of
  the RTL with that default and ``+slots=192 +stream=3500``, which failed on
  the RTL before the mend in 7 of 8 seeds and passes after it, and from a
  copy of the bench that sets the parameter, which passes with seeds 1, 2
  and 11. At the committed length of 1,000 meshlets per round the fault is
  rare at 192.
- From an all-ones start (``+verilator+rand+reset+1``) every run stops at
  the second ``clk`` edge on the assertion in ``mtu_translate`` that a fill
  never finds its own page. The synchronized reset has not reached the unit
  yet, so the assertion judges power-up contents. Runs from zeros and from
  random starts (seeds 5 and 9) pass, and the assertion stays as it is.
- The fault phase of faults accepts either outcome for meshlets accepted
  within ten cycles before the fault fill, a looser window than the join
  cycle that the interface states.
- The payload reset window is taken as nine edges up to the one at which the
  run level falls, one more than the interface states, to allow for either
  count of the boundary.
- The full-parking case of the protocol models uses sixteen pages of bank 0.
  With sixteen pages every walker entry is taken, and because a new lookup
  reserves an entry, lookups of both banks then stop. The run uses eight
  pages, so that the places of bank 0 run out first and bank 1 can go on.
- An invalidation that meets the cycle in which an entry's fill is written
  is not aimed at. Its outcome at the ports is one walk more or less.
- Scan (``scan_en``, ``test_mode``, ``scan_out``) is held at zero and not
  tested here.
- The replay-order check assumes that a miss takes the lowest free place of
  its bank, which the unit document does not state (see `Replay order`_).
- Mutant 28 of the default draw survives as an equivalent mutant, proved
  only at 32 slots. The ``--seed 2`` draw fails the all-draw bar with 25 of
  30 (see `Mutant survivors`_).
