Serles-MTU specification
========================

Serles-MTU is the meshlet-descriptor translation and payload unit of the
mesh-shading front end. It takes meshlet descriptors from the task stage,
translates the virtual addresses of each meshlet's vertex block and index
block, prefetches both blocks from L2, and launches the meshlet to the mesh
stage once both blocks are resident. It also holds the task payload that mesh
workgroups read back. The GPU carries four copies, one per shader engine, so
the block is delivered as one hardened macro with its own LEF, Liberty and
GDS.

The block is implemented flat, as one level named ``mtu`` with top module
``mtu``, in ASAP7 at 900 MHz (SS, 0.63 V, 100 C, with ten-year aging). It has
about 50,000 standard cells and 16 SRAM macros. At that size a flat run fits
one machine, and the two hard paths (the tag compare beside the translation
macros and the completion fan-out into the scoreboard) stay inside one timing
graph with no partition budgets on them.

What is seen at the ports and registers, including every ordering rule, is
given in *Serles-MTU interface* and is not repeated here. The units are
described in detail in their own documents (see `Unit documents`_).

Data flow
---------

A descriptor accepted on the west port is written to the descriptor queue.
When it reaches the head of the queue, the intake allocates a scoreboard slot,
parks the launch word in the scoreboard macros and splits the meshlet into a
vertex-block fetch and an index-block fetch. Each fetch is looked up in the
translation bank selected by bit 0 of its page number. A hit goes to the
prefetch issuer, which forms one L2 read for the block and sends it once it
holds a credit. A miss goes to the miss-merge table, which folds all misses to
one page into one walker request and replays the parked fetches through the
lookup when the fill returns.

Each L2 completion carries the slot number and the block kind in its tag, so
it decrements its slot's pending count directly, and the slot becomes ready
once both blocks are in. The ready select takes any ready slot, reads its
launch word and sends it east. A meshlet whose blocks arrive early therefore
launches ahead of older ones. Payload writes from the task stage and payload
reads from the mesh stage use their own buffer beside this pipeline.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 18 20 44

   * - Unit
     - Module
     - Macros
     - Contents
   * - Descriptor intake
     - ``mtu_intake``
     - 2 x ``fakeram_256x128``
     - 512-entry descriptor queue, even entries in one macro and odd entries
       in the other. Allocates the slot, parks the launch word and forms the
       two fetches.
   * - Translation cache
     - ``mtu_translate``
     - 8 x ``fakeram_256x64``
     - Two banks of four ways with 256 sets each, 2,048 translations. One
       lookup per bank per cycle.
   * - Miss-merge table
     - ``mtu_miss_merge``
     - none
     - 16 walker entries searched by page and 64 parking places for missed
       fetches, replayed on the fill.
   * - Prefetch issuer
     - ``mtu_prefetch``
     - none
     - Forms one L2 read per block, spends credits, counts outstanding reads
       and retires completions.
   * - Dependency scoreboard
     - ``mtu_scoreboard``
     - 2 x ``fakeram_256x64``
     - ``SB_ENTRIES`` slots (118, set from the first synthesis within 96 to 192) with pending
       counts, ready select and launch.
   * - Payload buffer
     - ``mtu_payload``
     - 4 x ``fakeram_256x128``
     - 1,024 words of 128 bits. Word address bits [1:0] select the macro and
       bits [9:2] the row.
   * - Register block
     - ``mtu_registers``
     - none
     - AHB-Lite subordinate on ``hclk``. Control and status cross to ``clk``
       by a four-phase handshake.
   * - Clock and reset
     - ``mtu_clock_reset``
     - none
     - Reset synchronizers, run levels, root clock gates and test-mode
       controls.

Every SRAM sits behind ``mtu_sram_256x64`` or ``mtu_sram_256x128``, every
clock gate behind ``mtu_clock_gate`` and every synchronizer behind
``mtu_sync``.

Addresses and translations
~~~~~~~~~~~~~~~~~~~~~~~~~~

Virtual addresses are 48 bits and physical addresses 40 bits, with 4 KB pages.
Each block lies inside one page and is 1 to 16 lines of 64 bytes.

.. list-table:: Address fields
   :header-rows: 1

   * - Field
     - Bits
   * - Page number (36 bits)
     - virtual address [47:12]
   * - Bank
     - page number [0]
   * - Set
     - page number [8:1]
   * - Tag (27 bits)
     - page number [35:9]
   * - Frame number (28 bits)
     - physical address [39:12]
   * - L2 line address (34 bits)
     - physical address [39:6], the frame number and the block's first line

.. list-table:: Translation entry (one 64-bit macro word)
   :header-rows: 1

   * - Bits
     - Field
   * - [63]
     - Valid
   * - [62:36]
     - Tag
   * - [35:8]
     - Frame number
   * - [7:0]
     - Attributes from the page table entry

A lookup reads one set from the four way macros of its bank and compares the
four tags. On a fill the victim is an invalid way if the set has one, else a
pseudo-random way, and a fill never writes a tag that its set already holds.
Because the valid bits live in the SRAM words and are not touched by reset, the
cache is swept clear over 256 cycles after every core reset and on every
invalidation. Lookups wait during a sweep, while descriptors still enter the
queue.

A fill and a lookup of the same page can pass each other in the two-stage
lookup pipeline (cycles 4 and 5 of the hit path). A fill writes its set in one
cycle, and a lookup that read the set a cycle earlier would miss. In cycle 5
every lookup is therefore also compared with the page of the fill being
written in that cycle, and on a match it takes the fill's frame and counts as
a hit. A lookup that compared earlier still reaches the miss-merge table while
the page's entry is busy, because an entry is freed only after every fetch
parked on it has replayed and hit. It merges and is replayed, and no second
walk of the page leaves.

Miss-merge table
~~~~~~~~~~~~~~~~

A missed fetch parks in one of 64 parking places, 32 for each bank. If a walker
entry is busy with its page, the fetch joins that entry and no request is sent.
Otherwise it takes a free entry, which sends one walk request carrying the page
number, the entry number and the context byte. When the fill returns, the entry
writes the translation and replays its parked fetches through the lookup. A
fill with the fault bit set is not written. Every fetch waiting on it is
retired with a walk fault on the scoreboard's second decrement input, because
such a fetch never reaches L2. A miss of the page whose compare falls in the
cycle in which the fault is judged, or later, no longer joins that entry but
takes a new one and walks again, so a page that faulted once (before the operating system mapped it,
for example) does not fault the fetches that come after. A page can then have
one entry retiring the fault beside one that walks it, and never more than one
entry that can walk.

The table must never deadlock against the replays that would empty it. There
can be up to 256 fetches in flight against 64 parking places, and a 17th page
can miss while all 16 walker entries are busy. Two rules prevent it:

- A new fetch's lookup starts only once a parking place of its bank and a
  walker entry have been reserved for it. A hit returns both when it leaves
  the compare stage, so with translations hitting only the fetches inside the
  lookup pipeline hold a reservation and the rate is not limited.
- A replayed fetch keeps its place until it hits, and needs no new
  reservation, so the replays that empty the table can always enter the
  pipeline.

A miss therefore always finds a place and an entry. An earlier form of the
design let a fetch whose page had no entry wait in its place for a free entry
instead. Such a place has to keep the fetch's 36-bit page, and in a unit
synthesis that made the table about 43,700 cells against about 24,500 with the
entry reserved (*Serles-MTU translation cache and miss-merge table*,
Decisions). New lookups now wait while every free entry is reserved or busy,
which slows them only once 12 or more entries are busy.

A replay can miss, because another fill to the same set may have evicted the
translation or an invalidation may have swept it. Replaying again would then
loop for ever without a new walk. So when a replay misses, its entry stops the
replay and sends a new walker request, and its fetches stay parked and replay
on the new fill. The same happens at an invalidation to every entry whose fill
has already returned.

Scoreboard
~~~~~~~~~~

Each slot keeps valid, a two-bit pending count, the four status bits of the
launch word (walk fault and read error for each block) and the ready bit in
flip-flops. The other 92 bits of the launch word come from the descriptor and
are parked in the two scoreboard macros, 64 bits in one and 28 in the other.

The completion tag is the slot number and the block kind, so
``l2_cpl_tag[8:0]`` decodes straight to one slot. A completion decrements its
slot's count and sets ready in the cycle after it is registered at the port,
and its tag therefore fans out to every slot. A faulted fetch is retired on
the second decrement input, and one slot can lose two counts in one cycle. The
ready select takes any ready slot round robin, reads its launch word and frees
the slot.

Invalidation and context change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At an invalidation command lookups are held until the command completes.
Every miss-merge entry with a walk requested, outstanding or being written is
marked, and a marked entry discards its fill and walks again. Every entry that
is replaying walks again at once. An entry retiring a fault goes on, because
its fetches were all compared before the fault was judged and so before the
command.
Once any fill in progress
has been written, the cache is swept, and no fill is written during the sweep.
The command completes only when the sweep has ended, no entry is marked, the
prefetch queue is empty and the outstanding-read counter is zero. Without the
last two conditions the command could complete while a fetch that hit the old
translation was still waiting for a credit in the prefetch issuer, or while
its read was still inside the L2. Fetches accepted before the command may
still use the old mapping.

A write to CONTEXT holds ``desc_ready`` low until every accepted meshlet has
launched. The new context then takes effect, an invalidation sweeps the cache,
and intake resumes when the invalidation completes. A walk of the old context
can still be outstanding at the switch, because an entry can outlive the
fetches parked on it, but the invalidation marks it and its fill is
discarded.

Protocol models
~~~~~~~~~~~~~~~

The walker protocol and the lookup pipeline around it were model-checked in
Murphi before their RTL was written (``make model``, outside CI). One model
holds the messages between the miss-merge table, the walker and the cache,
with invalidation and core reset, at three pages, two walker entries and three
fetches. The other runs one bank with one set of two ways cycle by cycle, with
the tables, the held fill, the reservations and the invalidation sequencer.
Both check ownership, data, order and deadlock, and both pass
(*Serles-MTU protocol models*, Runs). They leave out the second bank, the
context change, the clock gates and the exact sweep length.

The models found the following, and each finding is in the design above:

- A replay that misses loops for ever unless its entry walks again.
- A fault retired after an invalidation can reach a fetch accepted after it,
  unless no fetch joins an entry that is retiring a fault.
- A walk from before a core reset can answer the new owner of its entry,
  unless the walker drops it, as the interface requires.
- Without the place reservation a miss would have to stall the lookup, and no
  lookup stage may stall. Without the entry reservation a third page can miss
  with both entries busy and have nowhere to go.
- Without the wait on an empty prefetch queue and no outstanding read, an
  invalidation completes with an old read still in flight.
- The held fill is not needed for correctness. It only saves a miss and a
  replay, and it gives the outcome that the interface promises.

Writing them, we had to decide these points, which the RTL follows:

- A fetch counts as accepted before an invalidation when the intake offered
  it before the command pulse reached the cache. A descriptor accepted after
  the INVALIDATE write has completed on AHB-Lite is after the command.
- Entries whose walk is only requested are marked too, because the request
  may already have left.
- A fill is not judged in the cycle of a mark, so a fill and a mark never
  update one entry in the same cycle.
- A replaying or fault-retiring entry with no fetch left is freed, not sent to
  walk again, when a mark arrives in the same cycle.
- A miss joins an entry of its page only while the entry has not taken a
  fault. The fetches whose page compare came before the cycle in which the
  fault fill is judged take the fault (the last of them joins in that cycle),
  and a miss compared in that cycle or later takes a new entry and walks
  again.
- An invalidation requested during the sweep after a core reset is accepted
  and completes after that sweep.

Each counterexample gives a directed bench case (*Serles-MTU protocol
models*, Directed bench cases).

Payload buffer
~~~~~~~~~~~~~~

The four payload macros are single-port. Requests to each macro are served in
the order of their port handshakes, and a write goes first when a write and a
read to one macro are accepted in the same cycle. A read therefore never
overtakes an accepted write to the same word. A write and a read to different
macros are served in the same cycle. The buffer is not cleared by reset.

Hit path
--------

With the queue empty, translations hitting, a credit available and no bank
conflict, the first L2 request leaves seven cycles after the descriptor
handshake. The stages are fixed and no stage may be added to them, which is why
the compare stage cannot be pipelined away.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - Descriptor handshake at the port
   * - 1
     - Descriptor written to its queue macro
   * - 2
     - Queue read issued
   * - 3
     - Queue data out, slot allocated, two fetches formed
   * - 4
     - Bank arbitration, translation macro read issued
   * - 5
     - Macro data out, four tags compared, way selected, registered
   * - 6
     - Physical address, length and tag formed, credit taken
   * - 7
     - ``l2_req_valid`` high at the port

Rate
----

With translations hitting the block accepts one meshlet every two cycles, 450
million meshlets per second at 900 MHz. Each meshlet makes two fetches, so
the block performs one lookup per cycle against the two that the banks offer,
and sends one L2 request flit per cycle on a link that carries one, which is
then full. The scoreboard parks one launch word and reads one every two
cycles. Both of its single-port macros take part in every park and every
launch. They are busy every cycle at the full rate, and the scoreboard
alternates park and launch cycles on a fixed schedule. The descriptor queue
macros and the translation banks run at half load.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Setup / hold uncertainty
   * - Core
     - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - 30 / 8 ps
   * - Fabric
     - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``
     - 10 ns
     - 75 / 8 ps

There are two modes. In ``shift`` the constraints hold ``scan_en`` and
``test_mode`` at 1 by case analysis. Every crossing between ``clk`` and
``hclk`` is a four-phase handshake or a two-flop synchronizer behind
``mtu_sync``, bounded by ``set_max_delay -ignore_clock_latency`` of at most
1.111 ns.

Resets
~~~~~~

``rst_n`` is synchronized into ``clk`` by two flip-flops on assertion as well
as on release, so the block acts on a change of ``rst_n`` at the second rising
edge of ``clk`` after it. The synchronizer output is the core run level. Every
valid and ready output of the core is the AND of its register and the core
run level, so from the edge at which the run level falls no handshake
completes, and no port accepts a transfer while the logic behind it is in
reset.

Synchronizing the assertion costs two cycles of reaction and is deliberate. A
run level that fell at once with the reset would send an untimed edge to
running neighbours (the task stage would see ``desc_ready`` fall inside its
setup window, and an L2 or walker not in reset would see ``l2_req_valid`` or
``walk_req_valid`` change at any time) and to the clock-gate enables, where it
could make runt pulses. Because the run level changes only after a clock edge,
its paths to outputs, flip-flops and clock gates are ordinary single-cycle
paths, timed like any other.

The fabric is different, because every neighbour of the AHB-Lite port shares
``hresetn`` with the block. AMBA AHB (Clock and reset) releases ``hresetn``
synchronously to ``hclk`` and lets a master start a transfer in the first
cycle after the release, and it wants ``hreadyout`` high in reset. A
synchronized level that lagged the pin by two edges would drop that first
transfer and keep answering for two edges after the fabric had gone into
reset. ``hresetn`` is therefore taken by one flip-flop at each rising edge of
``hclk``, and that flop's output is the fabric run level. The release arrives
as a timed input with its own hold check, so the port leaves reset at the
first edge at which ``hresetn`` is high, together with the master. The
assertion is asynchronous, and the flop has a whole ``hclk`` cycle to settle
before the ``hclk`` half, its outputs or its clock gate use it, at a time when
every neighbour of the port is in reset. The fabric run level forces
``hreadyout`` high and holds ``hresp``, ``hrdata`` and ``irq`` low. The
``clk`` half of the register block, which does run on, takes ``hresetn``
through a two-flop synchronizer of its own.

All other flip-flops reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. Every clock-gate enable includes its unit's reset, which
opens the gates during reset and lets the synchronous reset reach every flop.
Each clock must run for at least four of its cycles while its reset is low.

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While the run level is low
     - After the run level rises
   * - ``rst_n``
     - Every core valid and ready output is low and both link-up outputs are
       low. The descriptor queue, scoreboard, miss-merge table, prefetch
       queue and the credit and outstanding-read counters are emptied, so
       accepted meshlets that have not launched are lost and reads and walks
       in flight are abandoned. Control registers return to their defaults
       and counters to zero. The payload buffer keeps its contents, but an
       access accepted within the last eight cycles may or may not have been
       performed. The ``hclk`` half answers any access to a core register at
       once with ERROR, and ID still answers.
     - The cache sweep runs for 256 cycles. A descriptor presented in the
       first cycle is accepted once ``desc_ready`` rises (two cycles
       while the intake clock turns on), waits in the queue and is looked up
       when the sweep ends. ``l2_link_up`` and ``walk_link_up`` rise five
       cycles after the run level, and the block holds no credit until the L2
       returns them. A payload access in the first cycle is accepted once its
       ready rises and is handled normally. An AHB access to a core register
       gets ERROR until the ``clk`` half has opened again, a few cycles of
       each clock after the run level rises, and then completes normally.
   * - ``hresetn``
     - From the first ``hclk`` edge at which ``hresetn`` is low, ``hreadyout``
       is high, ``hresp`` OKAY, ``hrdata`` zero and ``irq`` low, and no
       transfer is taken. The core keeps running with its control values,
       which live in the ``clk`` half. A handshake that had started is
       finished by the core side, so a write takes effect with its data once
       or not at all.
     - A transfer whose address phase is sampled at the first edge after the
       one at which ``hresetn`` is high is handled normally, so a master may
       start in the first cycle after the release. The first access waits
       with ``hreadyout`` low until the handshake is idle, and then completes
       normally. When the core left reset while
       ``hresetn`` was low and its half was closed (at power-up, for
       example), an access to a core register gets ERROR until that half
       has opened, a few cycles of each clock after ``hresetn`` rises.

The ``clk`` half of the register block closes at a core reset, and its open
level is synchronized into ``hclk``. While the ``hclk`` half sees it closed it
answers accesses to core registers with ERROR, so the bus never waits on a core
in reset. The ``clk`` half opens again only after the ``hclk`` half has shown
that it saw the closure, which keeps a request raised just before a short reset
from being performed after it. The ``hclk`` half shows no closure while it is
in reset, and a closed ``clk`` half also waits for ``hresetn`` itself, which it
synchronizes into ``clk``. At power-up the handshake flops hold unknown values
until the fabric reset reaches them. Without the wait, a core that leaves reset
first could open on a stale answer while a stale request is up, and then no
access would ever complete. An open ``clk`` half stays open through a fabric
reset. The handshake's data flops have no reset, and a
fabric reset does not clear the request, so a started access is performed
exactly once and a fabric reset never looks like a new request to the core.
Two rules follow for the neighbours, given in *Serles-MTU integration notes*:
both resets are asserted at power-up with both clocks running, and ``rst_n``
stays high for at least eight ``clk`` cycles between two core resets.

Clock tree and gating
~~~~~~~~~~~~~~~~~~~~~

Each unit on ``clk`` has one root clock gate (``clk_intake``,
``clk_translate``, ``clk_miss``, ``clk_prefetch``, ``clk_scoreboard`` and
``clk_payload``), and the register block has one on ``hclk``
(``hclk_registers``). The root gates are placed beside the clock root at the
south centre. Every gate is an instance of ``mtu_clock_gate`` around an ICG
cell, with its test pin on ``test_mode``.

Root gate enables come from registered state. An input that arrives 610 ps
after the clock settles about 910 ps after the source edge, which leaves only
125 to 163 ps to reach a gate at the root 250 um away, against about 230 ps
of buffers. The logic that must see such inputs in every cycle therefore sits
on an ungated branch of ``clk``:

- the port registers of ``l2_req_credit`` and ``l2_cpl_*``, which have no
  backpressure,
- the credit counter and the outstanding-read counter,
- the reset synchronizers and the link-up shift register,
- the core half of the register block, with the control values and counters,
- the flops that sample ``desc_valid``, ``pw_valid`` and ``pr_req_valid`` and
  turn on their unit's gate, and the payload's ready flops, which rise only
  with the gate open.

On ``hclk`` the ungated branch holds the AHB-Lite address-phase and response
flops, because an address phase lasts one cycle and cannot be held off, and
the synchronizers into ``hclk``.

Finer gates are used only where one gate drives its register group directly
within the 40 ps clock transition limit, so that its output is a leaf net. At
SS an ICGx1 reaches 40 ps at about 3 fF (six flop clock pins) and an ICGx4 at
about 11.5 fF (twenty pins). A 128-bit register has 59 fF of clock pins, so
it cannot sit behind one fine gate. Idle, with clocks running and no
descriptors, only the root buffers, the root gates, the ungated branch and
the enable logic toggle, which is what holds idle standard-cell power to 15%
of full load.

We aim at about 300 ps insertion delay and 30 ps skew at SS. Each root gate
drives a trunk of strong buffers from the clock root to the centre of its
registers, and the gate trees are balanced against each other and against
the ungated tree by delay buffers beside the root, on the mean register
arrival of each tree. The macros' clock pins are moved onto the register
tree of their own gate after clock tree synthesis, two buffer levels above
the registers' leaves, so that a macro is clocked about two buffers ahead of
the registers that feed it. The fakeram inputs need about 50 ps of hold, and
the earlier clock pays for most of it in place of hold buffers. Paths into a
macro lose the same amount of setup, and its read paths gain it. Flip-flops
and clock buffers are LVT, RVT serves paths with slack, and SLVT stays under
35% of cells. Clock nets above
the leaf level are routed on M5 to M7 only (see `Grade change`_).

Floorplan
---------

The outline is a rectangle with height to width 1.6 at 52% starting
utilization, where utilization is standard cells plus macros over the core
area. The outline is fixed at RTL freeze from the measured cell area (see
`Outline`_). With the planned figures the core is about 161 um wide and 257
um tall (estimate). The 84 um macros then stack into three bands, and the
west-to-east data path crosses only 161 um.

.. list-table:: Bands, north to south
   :header-rows: 1
   :widths: 16 84

   * - Band
     - Contents
   * - North (84 um)
     - Translation cache as two clusters of four macros, bank 0 at the west
       and bank 1 at the east. Each cluster is two by two, with both columns
       facing the cluster's compare logic in a 20 um channel between them.
       Miss-merge table in the centre under the walker pins, and prefetch
       issuer in the centre under the L2 pins.
   * - Middle
     - Descriptor queue macros at the west, facing each other across the
       intake logic. Scoreboard macros stacked at the east with their pins
       facing the slot logic, and the launch registers in a 12 um strip
       between them and the east edge. Split stage and slot state in the
       centre.
   * - South (84 um)
     - Payload macros as two facing pairs, banks 0 and 1 at the west beside
       the payload-write registers and banks 2 and 3 at the east beside the
       read-response registers. Register block, clock root and root clock
       gates in the centre channel.

The fakeram pins all lie on one long edge, on M4, at the west side of the
macro as drawn. Every macro is therefore placed R0 (pins west) or MY (pins
east) to face its logic, and is never rotated.

.. list-table:: Macro placement
   :header-rows: 1

   * - Instance
     - Band
     - Orientation
   * - ``u_translate/u_bank0_way0``, ``u_bank0_way2`` (west column of bank 0)
     - North, at the west edge
     - MY
   * - ``u_translate/u_bank0_way1``, ``u_bank0_way3`` (east column of bank 0)
     - North
     - R0
   * - ``u_translate/u_bank1_way0``, ``u_bank1_way2`` (west column of bank 1)
     - North
     - MY
   * - ``u_translate/u_bank1_way1``, ``u_bank1_way3`` (east column of bank 1)
     - North, at the east edge
     - R0
   * - ``u_intake/u_queue_even``
     - Middle, at the west edge
     - MY
   * - ``u_intake/u_queue_odd``
     - Middle, west
     - R0
   * - ``u_scoreboard/u_park_low``, ``u_park_high``
     - Middle, 12 um from the east edge
     - R0
   * - ``u_payload/u_bank0``, ``u_bank2``
     - South, bank 0 at the west edge
     - MY
   * - ``u_payload/u_bank1``, ``u_bank3``
     - South, bank 3 at the east edge
     - R0

The two macros of a stack are 0.192 um apart, and the middle band is centred
between the other two. Each facing pair, and each translation cluster, keeps
a 20 um channel between its columns for the logic that the pins face. Every
macro carries a 2 um halo for standard cells. The outer macros sit flush with
the core edges, because the three bands leave no height for a halo there
(see `Macro area and bands`_), and the 2.16 um core margin outside them takes
the pins. North and south pins are on M5 and pass over the macros, and west
and east pins on M4 step up in the margin to cross them. The placement density
limit is 0.62, which leaves the ten points of utilization that the
post-synthesis buffers need (see `Sizing`_); the placer aims at 0.55 within
it, since at 0.62 the miss-merge table packed the centre of the north and
middle bands and its nets detoured there. Macros are placed on the site
grid in x and on the M4 track grid in y, so their pins stay on track. The
macros block M1 to M4, and 128-bit buses and clock trunks cross them on M5 to
M7.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
     - Layer
   * - West
     - Descriptors (130), payload write (140)
     - 270
     - M4
   * - East
     - Launch (98), payload read (142)
     - 240
     - M4
   * - North
     - L2 credit link (78), page walker (117)
     - 195
     - M5
   * - South
     - Clocks and resets (4), AHB-Lite and ``irq`` (87), test (34)
     - 125
     - M5

Each interface keeps its pins together and in bit order. On the west edge the
descriptor pins span the middle band and the payload-write pins the south
band, and on the east edge the launch pins span the middle band and the
payload-read pins the south band, each pin on the M4 track nearest its even
share of the band (about 0.6 um apart), so that the pins behind a macro
leave room over it for their wires. On the north edge the walker pins lie
between bank 0's cluster and the centre, over the miss-merge table, and the
L2 pins between the centre and bank 1's cluster, over the prefetch issuer. On
the south edge the clock and reset pins lie within 4 um of the centre beside
the clock root, with AHB-Lite to their west and the test pins to their
east.

The north centre between the two clusters is about 50 x 84 um, 4,200 um2.
At the 0.62 density limit it holds about 2,600 um2 of cells, while the unit
synthesis puts the miss-merge table alone at about 2,860 um2 (estimate). Part
of the table will therefore spread into the middle band beside the split
stage. Its port registers stay within 30 um of the north edge, and placement
shows whether its internal paths pay for the spread.

Power
-----

The grid uses M1 and M2 rails, M5 to M7 straps and an M8/M9 mesh, whose M9
straps are the block's supply pins. The M5 straps cross every macro to reach
its M4 supply stripes. The GPU lands its bumps on the block's M9 straps, so
the specification's 2.5% static IR limit per rail covers the whole on-die drop
and belongs to the block alone.

For IR analysis each ``fakeram_256x64`` draws 3 mW and each ``fakeram_256x128``
5 mW, 60 mW for the 16 macros. With 60 to 80 mW of cells (estimate) over about
0.041 mm2 the block draws about 3 W/mm2. The analysis is fed at the bump
sites, whose pitch and pad size the integration notes give. The plan review
(*Serles-MTU design review*, R12) puts the cost of getting this wrong in
figures: fed at every M9 pin the drop reads about 0.2%, while bumps 50 um apart
at 1.6 W/mm2 give about 2.7% on this kit, so a check fed at every pin could
pass while the die drops well over 2.5%. Scaling the 2.7% with power density
and with the square of the pitch, 3 W/mm2 needs bumps about 35 um apart or a
stronger mesh (estimate). The power-grid run sets the sites.

Test
----

Full scan uses 16 chains, each within one clock domain. Chain 15 holds the
``hclk`` flip-flops and chains 0 to 14 the ``clk`` ones. The floorplan stage
swaps the flip-flops for ``SDFH`` scan flops by script, and the chains are
stitched by location after global placement. ``SDFH`` has only a QN output, so
the chains invert: each flop passes on the complement of what it holds, and a
bit comes out of a chain of N flops inverted when N is odd. Every
synchronizer flip-flop is left off the chains, and the scan step lists them,
because a shifting synchronizer would move the run level or sample the other
clock domain.

In ``shift``, ``test_mode`` opens every clock gate through its test pin, holds
both run levels high and keeps the macros' chip enables low. ``scan_out`` is
tied to zero in the RTL and connected when the chains are stitched.

Grade change
------------

The qualification plan of the cockpit part adds three changes to the installed
kit, applied at build time by the constraints and flow scripts.

.. list-table:: Derates
   :header-rows: 1

   * - Corner
     - Used for
     - Cells late / early
     - Nets late / early
     - Macros late / early
   * - SS (0.63 V, 100 C), aged
     - setup
     - 1.1235 / 0.95
     - 1.05 / 0.95
     - 1.177 / 0.90
   * - FF, unaged
     - hold
     - 1.05 / 0.95
     - 1.05 / 0.95
     - 1.10 / 0.90

OCV is 5% on cells and nets at every corner. The macros have a typical view
only and carry 10%. At SS a further 7% late derate on every cell delay
models ten-year aging, giving 1.05 x 1.07 = 1.1235 on cells and 1.10 x 1.07 =
1.177 on macros. Hold is checked unaged at FF.

The maximum transition is 60 ps on data nets and 40 ps on clock nets.

Clock nets above the leaf level are routed on M5 to M7 only. Global routing
gives every non-leaf clock net that layer range, and a script lists every
non-leaf clock segment below M5 after clock tree synthesis and after routing.
It must list none.

Derivations
-----------

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers. The time left
inside the block is the period less the external delay and the setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Left inside
   * - ``desc_*``, ``pw_*``
     - ``clk``
     - 440 ps
     - 1,111 - 440 - 30 = 641 ps
   * - ``launch_*``, ``pr_*``
     - ``clk``
     - 500 ps
     - 1,111 - 500 - 30 = 581 ps
   * - ``l2_*``, ``walk_*``, every other ``clk`` port
     - ``clk``
     - 610 ps
     - 1,111 - 610 - 30 = 471 ps
   * - AHB-Lite and ``irq``
     - ``hclk``
     - 1,125 ps
     - 2,500 - 1,125 - 75 = 1,300 ps
   * - every port in ``shift``
     - ``clk``, ``hclk``
     - 4 ns
     - 10,000 - 4,000 - 30 = 5,970 ps, or 5,925 ps on ``hclk``

The north ports have the least. Their pins are about 257 um from the clock and
reset unit, and every valid and ready output also carries the run level from
there, which is the longest path on that budget. We keep the L2 and walker
port registers within about 30 um of the north edge, so that the data side
of each port is one flop, the run-level AND and a short wire, and only the run
level crosses the block. The west and east ports have 110 to 170 ps more. The
launch registers sit in the strip at the east edge and the descriptor and
payload-write registers beside the west macros. The AHB-Lite ports are close
to the register block and have ample margin.

Compare stage
~~~~~~~~~~~~~

The fakeram clock-to-output is 218 ps in its typical model, and the aged late
macro derate makes it 218 x 1.177 = 257 ps (estimate, typical-only model).
Taking that, the 30 ps uncertainty and about 30 ps of aged scan-flop setup
from the period leaves 1,111 - 257 - 30 - 30 = 794 ps. We budget about 600 ps
of it for the wires from the macro pins, the four 27-bit compares and the way
select. The remaining 190 ps covers the skew between the macro clock pins and
the capture flops under the late and early derates, and the uncertainty of a
macro that has only a typical view. A unit synthesis of the cache at SS with
the aging derate and no wires reaches the result flops 634 ps after the clock
edge, so the logic takes about 634 - 257 = 377 ps of the 600 (*Serles-MTU
translation cache and miss-merge table*, Tag compare and the held fill,
estimate). The rest of the 600 is for wires, which is why the eight
translation macros face their compare logic across a 20 um channel.

Credit loop
~~~~~~~~~~~

A credit spent in cycle t goes out with its request (``l2_req_valid`` high in
cycle t), comes back from the L2 in cycle t + D, passes the credit port
register and is counted, and can be spent again in cycle t + D + 3. The
interface lets the L2 return the credit of a request sent in cycle t in cycle
t + 3 at the earliest, so D is at least 3, each credit serves at most one
request in six cycles and one request per cycle needs at least six credits. With the 16 that the interface specifies, the full rate
holds while D stays at or below 13, a loop of up to 15 cycles.

Slot count against L2 latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A meshlet holds its slot from allocation to launch, about L + 20 cycles for an
L2 completion latency of L cycles. Counted cycle by cycle in *Intake, prefetch
and scoreboard pipeline* (Sizes), the slot's own turnaround is L + 13: four
cycles from allocation to the first request, one more for the second block,
two to count the completion and set ready, two or three for the pick and the
launch read, and two for the free-slot search. We plan with 20, which keeps
about seven cycles for bank conflicts and credit waits. At one meshlet every
two cycles the block needs (L + 20) / 2 slots, so the rate holds while
L < 2 x ``SB_ENTRIES`` - 20.

.. list-table::
   :header-rows: 1

   * - ``SB_ENTRIES``
     - Rate holds while L is below
   * - 96
     - 2 x 96 - 20 = 172 cycles
   * - 128
     - 2 x 128 - 20 = 236 cycles
   * - 118 (set)
     - 2 x 118 - 20 = 216 cycles
   * - 192
     - 2 x 192 - 20 = 364 cycles

For example, an L2 that answers in 200 cycles needs 110 slots, which 128 holds
and 96 does not.

Macro area and bands
~~~~~~~~~~~~~~~~~~~~

The ten ``fakeram_256x64`` (16.72 x 42 um) and six ``fakeram_256x128``
(16.72 x 84 um) take 10 x 16.72 x 42 + 6 x 16.72 x 84 = 7,022 + 8,427 =
15,449 um2. Every band is one 84 um macro high, or two 42 um macros stacked.
The three bands take 3 x 84 = 252 um, and the halos between them 2 x 2 = 4 um,
so they need a core at least 256 um tall. That is why the north and south
macros sit on the core edge without a halo. Across, the north band holds two
clusters of 16.72 + 20 + 16.72 = 53.4 um, leaving about 50 um in the centre
after the halos, and the middle band leaves about 75 um for the split stage
and slot state.

Outline
~~~~~~~

The core area is (standard-cell area + 15,449 um2) / 0.52 at height to width
1.6. With the estimate of about 6,000 um2 of cells this gives
21,449 / 0.52 = 41,250 um2, and sqrt(41,250 / 1.6) = 161 um wide by 257 um
tall (estimate). The outline is set from the cell area that the first
synthesis measures. Below about 5,850 um2 of cells the core would be under
256 um tall and the three bands would not fit at 52%. The floorplan is then
reviewed again before the outline is frozen.

Sizing
~~~~~~

``SB_ENTRIES`` is set after the first synthesis, within 96 to 192, to bring
the synthesized cell count nearest 50,000. The plan costed a slot at about 30
cells. The first full synthesis counted 51,036 cells (6,112 um2) at 128 slots,
and the scoreboard measured about 65 cells a slot between 108 and 128 slots,
because each slot also carries four status flags and its share of the two
decoders and the two-level pick. We therefore set ``SB_ENTRIES`` to 118, which
synthesized to 50,068 cells (5,987 um2). The count by unit is recorded in
*Serles-MTU runs* (first synthesis). The miss-merge table is the largest
unit at about 25,000 cells, half of the total, so the scoreboard range alone
could never move the total far.

The 50,000 cells are counted at synthesis. Placement repair, hold fixing and
the clock tree add roughly 8,000 more, most of them at the 1,568 macro inputs
(74 on each ``fakeram_256x64`` and 138 on each ``fakeram_256x128``), which
need 50 ps of hold. Those buffers crowd the macro pin edges, where local
density rises well above the average. The floorplan leaves about ten
points of utilization for them (52% at the start, at most 62% in placement).

.. list-table:: Figures set from the first synthesis
   :header-rows: 1

   * - Figure
     - Plan
     - Measured (first synthesis)
   * - ``SB_ENTRIES``
     - 128
     - 118
   * - Synthesized cells
     - about 50,000 (estimate)
     - 50,068
   * - Standard-cell area
     - about 6,000 um2 (estimate)
     - 5,987 um2
   * - Core outline at 52%
     - about 161 x 257 um (estimate)
     - 160.5 x 256.8 um from (5,987 + 15,449) / 0.52 = 41,223 um2; fixed at RTL freeze

RTL freeze
~~~~~~~~~~

The RTL is frozen from the commit that adds this section. Later RTL changes
need a reason from a report, a review or a failing test, and are recorded in
*Serles-MTU runs*. The outline is fixed with it, in ``FLOOR_CORE_SIZE`` in
``flow/settings.mk``.

The frozen RTL synthesizes to 50,549 cells and 6,088.4 um2 of standard
cells (LVT 44.6%, RVT 55.4%). The floorplan swaps every flip-flop outside
the synchronizers for its scan twin before sizing, which brings the cells to
6,577.4 um2. With the 15,449.3 um2 of macros, 52% at height to width 1.6
gives (6,577.4 + 15,449.3) / 0.52 = 42,359 um2, or 162.7 x 260.3 um, which
the floorplan would round to 162.756 x 261.360 um (two sites in width, eight
rows in height).

.. list-table:: Frozen outline
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 162.648 x 259.200 um (42,158.4 um2)
   * - Die
     - 166.968 x 263.520 um (43,999.4 um2), a 2.16 um margin on each side
   * - Starting utilization
     - 52.25% (standard cells after the scan swap, and macros, over the core)
   * - Height to width
     - 1.594

We freeze the next step down, 162.648 x 259.200 um, which is 0.5% less area
and 0.25 points more utilization. At the taller outline the power grid fails
its connectivity check on ``VDD`` (PSM-0069), and the lower one keeps the
grid that every placement so far was run on.

Changes after freeze
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - A closed ``clk`` half of the register block stays closed while
       ``hresetn`` is low, and the ``hclk`` half holds ``core_open_seen``
       high in fabric reset
     - The four-state reset simulation failed when both resets were held for
       their minimum and the core left reset first: ``core_open`` became
       unknown from the fabric half's unreset handshake flops, and with it
       ``desc_ready``, five root gates and STATUS. In silicon this is a
       power-up hang of the AHB port (above).
   * - The kind bit of each fetch word (bit 46, 0 for the vertex block and
       1 for the index block) is a constant beside the intake's fetch
       registers instead of a register bit
     - The sign-off comparison of registers found ``index_fetch_data[46]``
       without a partner: synthesis ties the unreset constant-1 flop high,
       while the comparison starts unreset registers at 0. The function is
       unchanged.
   * - The scoreboard keeps its gate open for two cycles after an offer
       that follows a time with no slot on offer, as it does after a park
     - The spare loaded at that edge was found with nothing on offer, so it
       was the new offer itself. With the gate closed the next park took it
       again, and two meshlets shared one slot and its completion tags.
   * - A miss no longer joins an entry that holds a fault or takes one in
       that cycle, and an entry in FAULT stays in FAULT at an invalidation
       mark
     - Each join kept the faulting entry from freeing, so while misses of
       the page kept arriving every later meshlet on the page took the old
       fault and the page was never walked again.
   * - The hclk half of the register block takes ``hresetn`` through one
       flop instead of a two-flop synchronizer, and takes a write's data
       once, in the first cycle of its data phase
     - With the two-edge lag, a transfer started in the first cycle after
       the fabric reset was answered OKAY and dropped, ``hreadyout`` stayed
       low for two edges of the reset, and a write cut by the reset could
       take the data that the master drove in reset.

Unit documents
--------------

- *Serles-MTU interface*: ports, registers, ordering and the behaviour at
  each reset.
- *Serles-MTU translation cache and miss-merge table*, and *Serles-MTU
  protocol models*: the lookup pipeline, fills, replays and invalidation, and
  the Murphi models of the walker protocol and of the pipeline.
- *Intake, prefetch and scoreboard pipeline*: the descriptor queue, the
  prefetch queue and credits, and the slot logic, with their sizes.
- *Serles-MTU payload, registers, clocks and resets*: the payload buffer, the
  register block and its handshake, the clock gates and the reset
  synchronizers.
- *Serles-MTU verification*: the testbench, the reference model and the runs.
- *Serles-MTU integration notes*: views, pins, clocks, power and test for the
  GPU top.
- *Serles-MTU design review*: the faults found in this design by working cases
  through it, and their fixes.
