Serles-MTU interface
====================

This document gives what is seen at the ports and registers of the ``mtu``
block, fully enough to build a testbench from. Internal structure is in the
specification. Bit 0 is the least significant bit of every field. All timing
is in cycles of ``clk`` unless another clock is named.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 900 MHz (1.111 ns). Every port except AHB-Lite and ``irq`` is sampled and driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to ``clk``.
   * - ``hclk``
     - in
     - Fabric clock, 400 MHz (2.5 ns), asynchronous to ``clk``. AHB-Lite and ``irq`` use its rising edge.
   * - ``hresetn``
     - in
     - Fabric reset, active low, asserted asynchronously, released synchronously to ``hclk``.

``rst_n`` is synchronized into ``clk`` by two flip-flops, both on assertion
and on release, so the block acts on a change of ``rst_n`` at the second
rising edge of ``clk`` after it. The synchronized level is the core run level.
``hresetn`` is taken by one flip-flop at each rising edge of ``hclk``, and that
level is the fabric run level. AMBA AHB (Clock and reset) releases
``hresetn`` synchronously to ``hclk``, so the port leaves reset at the first
rising edge at which ``hresetn`` is high, as a master on the same reset does,
and enters it at the first rising edge at which ``hresetn`` is low. Every
valid and ready output of a domain is the AND of its register and that run
level, so from the edge at which the run level falls no handshake
completes. Either clock must run for at least four of its cycles while its
reset is low, and at power-up both resets must be asserted while both clocks
run. Between two core resets ``rst_n`` must stay high for at least eight
cycles of ``clk``.

Core reset alone
~~~~~~~~~~~~~~~~

While the core run level is low:

- ``desc_ready``, ``pw_ready``, ``launch_valid``, ``pr_req_ready``,
  ``pr_rsp_valid``, ``l2_req_valid``, ``walk_req_valid`` and
  ``walk_fill_ready`` are low, and ``l2_link_up`` and ``walk_link_up`` are low.
- The descriptor queue, the scoreboard, the miss-merge table, the prefetch
  queue and the credit and outstanding-read counters are emptied. Meshlets
  that were accepted and not launched are lost. Reads and walks in flight are
  abandoned, and their responses are never used.
- The control registers return to their reset values and the counters to zero.
- The payload buffer keeps its contents, but a payload write or read accepted
  within the last eight cycles before the run level fell may or may not have
  been performed, and its response is not delivered.
- AHB-Lite accesses to core registers complete at once with an ERROR response
  (see Registers). The fabric side keeps working. It learns of the core reset
  and of its end through a synchronizer, so an access within a few ``hclk``
  cycles of either edge of the core reset gets either an ERROR response with no
  effect or a normal response. The first access that finds the core side open
  again completes normally.

After the core run level rises, the translation cache is swept clear, which
takes 256 cycles. Descriptors are accepted during the sweep and wait in the
queue. ``l2_link_up`` and ``walk_link_up`` rise five cycles after the run
level. The block holds no L2 credit until the L2 returns them. A descriptor,
payload write or payload read presented in the first cycle after the reset
ends is accepted once the block raises its ready, and is then handled as in
normal operation.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

From the first rising edge of ``hclk`` at which ``hresetn`` is low until the
first one at which it is high again, ``hreadyout`` is high, ``hresp`` is
OKAY, ``hrdata`` is zero, ``irq`` is low and no transfer is taken. The core
keeps running with its control values. An access whose handshake to the core
had started when the fabric reset came is finished by the core side. A write
whose data phase the reset cuts therefore takes effect with the data written
or not at all, and a master in reset may drive any ``hwdata``.

A master may start a transfer in the first ``hclk`` cycle after ``hresetn``
rises, so that its address phase is sampled at the second rising edge with
``hresetn`` high. That transfer, like any later one, is handled normally. The
first access after the fabric reset waits, with ``hreadyout`` low, until any
handshake still running from before the reset is idle, and then completes
normally.

Both resets together
~~~~~~~~~~~~~~~~~~~~

The core side opens to register accesses only when the core run level is
high and the fabric reset has ended, so a core reset that ends while
``hresetn`` is still low (for example at power-up, with ``hclk`` starting
after the core reset) leaves the core registers closed until the fabric
reset ends. The first access after the fabric reset may therefore find the
core side still closed: ID answers at once, and an access to a core register
gets the two-cycle ERROR response with no effect until the core side has
seen the end of the fabric reset through its synchronizer, after which every
access completes normally with the reset values. A fabric master retries
such an access; the bench's core-first power-up run allows up to eight
ERROR responses before it requires a normal one.

Descriptors (west)
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``desc_valid``
     - in
     - A descriptor is offered.
   * - ``desc_ready``
     - out
     - The block takes the descriptor in a cycle where both are high.
   * - ``desc_data[127:0]``
     - in
     - The descriptor, held stable while ``desc_valid`` is high and ``desc_ready`` low.

The source must hold ``desc_valid`` and ``desc_data`` until the handshake.
``desc_ready`` may be low for any number of cycles. It is always low in the
cycle after a handshake, since the block takes at most one descriptor every
two cycles, and it is low for two cycles when a descriptor arrives at an idle
block, while the block turns on its clocks.

.. list-table:: Descriptor fields
   :header-rows: 1

   * - Bits
     - Field
   * - [35:0]
     - Vertex block page number, virtual address bits [47:12]
   * - [41:36]
     - Vertex block first line in its page, virtual address bits [11:6]
   * - [45:42]
     - Vertex block length in 64-byte lines, minus one
   * - [81:46]
     - Index block page number
   * - [87:82]
     - Index block first line in its page
   * - [91:88]
     - Index block length in lines, minus one
   * - [127:92]
     - Meshlet word, carried to the launch word unchanged

A block lies inside one 4 KB page, so first line plus length must not exceed
64 lines. The block does not check this. A block that runs past its page is
read from the lines that follow its frame.

Launch (east)
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``launch_valid``
     - out
     - A meshlet is launched.
   * - ``launch_ready``
     - in
     - The mesh stage takes it in a cycle where both are high.
   * - ``launch_data[95:0]``
     - out
     - The launch word, stable while ``launch_valid`` is high and ``launch_ready`` low.

Every accepted descriptor launches exactly once, after both of its blocks are
resident (their L2 reads have completed) or have failed. Launches come in any
order: a meshlet whose blocks arrive early launches ahead of older ones.

.. list-table:: Launch word fields
   :header-rows: 1

   * - Bits
     - Field
   * - [45:0]
     - Descriptor bits [45:0] (vertex block page, first line and length)
   * - [55:46]
     - Descriptor bits [91:82] (index block first line and length)
   * - [91:56]
     - Meshlet word, descriptor bits [127:92]
   * - [92]
     - Vertex block walk fault: its translation faulted and no read was sent
   * - [93]
     - Index block walk fault
   * - [94]
     - Vertex block read error: its L2 completion had ``l2_cpl_error`` set
   * - [95]
     - Index block read error

Payload write (west) and payload read (east)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pw_valid``, ``pw_ready``
     - in, out
     - Write handshake.
   * - ``pw_addr[9:0]``
     - in
     - Word address of the write.
   * - ``pw_data[127:0]``
     - in
     - Write data.
   * - ``pr_req_valid``, ``pr_req_ready``
     - in, out
     - Read request handshake.
   * - ``pr_req_addr[9:0]``
     - in
     - Word address of the read.
   * - ``pr_rsp_valid``, ``pr_rsp_ready``
     - out, in
     - Read response handshake.
   * - ``pr_rsp_data[127:0]``
     - out
     - Read data, stable while ``pr_rsp_valid`` is high and ``pr_rsp_ready`` low.

The payload buffer holds 1,024 words of 128 bits. Word address bits [1:0]
select one of four single-port macros and bits [9:2] the row. Read responses
come back in the order of the requests, one per request, at least three cycles
after the request handshake. With ``pr_rsp_ready`` high, one write and one
read can be accepted every cycle when they go to different macros.

Order is by handshake. A read returns the data of the last write to the same
word whose handshake came before the read's handshake or in the same cycle.
So a write and a read of one word accepted in the same cycle return the new
data, and a write accepted after a read does not change that read's data. A
write and a read that meet on one macro in one cycle are performed one after
the other, write first, and the port whose request waits holds its ready low.
The payload buffer is not cleared by reset. A word never written reads an
unknown value.

L2 credit link (north)
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``l2_link_up``
     - out
     - High while the core is out of reset and ready to receive credits.
   * - ``l2_req_valid``
     - out
     - A read request is sent in this cycle. Each request spends one credit.
   * - ``l2_req_data[63:0]``
     - out
     - The request, valid in the cycle that ``l2_req_valid`` is high.
   * - ``l2_req_credit``
     - in
     - One credit is returned in each cycle that it is high.
   * - ``l2_cpl_valid``
     - in
     - A read has completed. There is no backpressure.
   * - ``l2_cpl_tag[8:0]``
     - in
     - The tag of the completed request.
   * - ``l2_cpl_error``
     - in
     - The read failed.

.. list-table:: L2 request fields
   :header-rows: 1

   * - Bits
     - Field
   * - [33:0]
     - Physical line address, physical address bits [39:6]: the frame number and the block's first line
   * - [37:34]
     - Length in lines, minus one
   * - [46:38]
     - Tag: bit 38 is the block kind (0 vertex, 1 index) and bits [46:39] the scoreboard slot
   * - [54:47]
     - Translation attributes from the page table entry
   * - [63:55]
     - Reserved, driven zero

The L2 holds 16 credits. After ``l2_link_up`` rises the L2 returns them on
``l2_req_credit``, and afterwards it returns one credit for each request that
it has taken out of its queue. The block resets its credit count to zero and
never sends a request without a credit. The L2 returns the credit of a
request sent in cycle t (``l2_req_valid`` high) in cycle t + 3 at the
earliest. Each request receives exactly one completion, with the request's tag,
in any order and after any delay. When ``l2_link_up`` falls the L2 drops every
request issued before the fall and sends no completion or credit for it, and
it returns no credit before ``l2_link_up`` rises again. A tag is not reused
before its completion arrives.

Page walker (north)
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``walk_link_up``
     - out
     - High while the core is out of reset.
   * - ``walk_req_valid``, ``walk_req_ready``
     - out, in
     - Walk request handshake.
   * - ``walk_req_data[47:0]``
     - out
     - The request.
   * - ``walk_fill_valid``, ``walk_fill_ready``
     - in, out
     - Fill handshake.
   * - ``walk_fill_data[63:0]``
     - in
     - The fill.

.. list-table:: Walk request fields
   :header-rows: 1

   * - Bits
     - Field
   * - [35:0]
     - Page number
   * - [39:36]
     - Miss-merge entry number
   * - [47:40]
     - Context, from the CONTEXT register

.. list-table:: Fill fields
   :header-rows: 1

   * - Bits
     - Field
   * - [27:0]
     - Frame number
   * - [35:28]
     - Translation attributes
   * - [36]
     - Fault: the page has no valid translation; the frame and attributes are ignored
   * - [40:37]
     - Miss-merge entry number, from the request
   * - [63:41]
     - Reserved, ignored

The walker answers each request with one fill carrying the request's entry
number, in any order and after any delay. ``walk_req_valid`` and
``walk_req_data`` hold until ``walk_req_ready`` is high. An entry has at most
one walk outstanding. When ``walk_link_up`` falls the walker drops every
request issued before the fall and sends no fill for it.

Misses to one page from any meshlet are folded into one walk. A fetch that
misses a page that already has a walk outstanding waits for that walk's fill
and sends no new request. A fill that returns a fault gives every fetch
waiting on it a walk fault, and the translation is not kept. The fetches
waiting on it are those whose lookup compared its tags before the cycle after
the fill handshake (cycle W for a fill taken at edge W). A miss of the page
compared in cycle W or later does not get that fault and sends a new walk
request, so once the page is mapped the meshlets that follow get its
translation.

AHB-Lite and interrupt (south)
------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - AHB-Lite subordinate inputs.
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     - AHB-Lite subordinate outputs.
   * - ``irq``
     - out
     - Interrupt, active high, on ``hclk``: any IRQ_STATUS bit whose IRQ_ENABLE bit is set.

A transfer starts when ``hsel``, ``hready`` and ``htrans[1]`` are high at a
rising edge of ``hclk``. Only 32-bit transfers (``hsize`` = 2) to
word-aligned addresses of the map below are allowed. Any other transfer, and
any access to a core register while the core is in reset, gets a two-cycle
ERROR response (``hresp`` high with ``hreadyout`` low, then both high) and has
no effect. ID answers with no wait state. Every other register lives in the
core and answers after a handshake to ``clk``, with ``hreadyout`` low for a
few cycles. A read returns the register's value at the time the core side
answers.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x4D545531
     - Block identifier. Answers during a core reset.
   * - 0x004
     - STATUS
     - RO
     - 0
     - [0] sweep in progress, [1] invalidation in progress, [2] context change in progress, [3] no meshlet accepted and not launched.
   * - 0x008
     - CONTEXT
     - RW
     - 0
     - [7:0] context sent with every walk request. A write starts a context change (below). Reads return the context in force.
   * - 0x00C
     - INVALIDATE
     - RW
     - 0
     - Writing 1 to bit 0 starts an invalidation (below). Reads return [0] invalidation in progress.
   * - 0x010
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] invalidation done (a command written to INVALIDATE), [1] context change done (its own invalidation sets only this bit), [2] a meshlet launched with a walk fault, [3] a meshlet launched with a read error. Writing 1 clears a bit.
   * - 0x014
     - IRQ_ENABLE
     - RW
     - 0
     - [3:0] enables for the IRQ_STATUS bits.
   * - 0x018
     - LAUNCH_COUNT
     - RO
     - 0
     - Meshlets launched, wrapping at 2^32.
   * - 0x01C
     - MISS_COUNT
     - RO
     - 0
     - Lookups that missed the translation cache, replays included.
   * - 0x020
     - WALK_COUNT
     - RO
     - 0
     - Walk requests sent.
   * - 0x024
     - FAULT_COUNT
     - RO
     - 0
     - Meshlets launched with any of launch word bits [95:92] set.

Writes to read-only registers and to unused bits are ignored. Unused bits
read as zero.

Invalidation
~~~~~~~~~~~~

An invalidation makes every later translation come from the walker. When it
starts, every miss-merge entry with a walk outstanding is marked, and a marked
entry discards its fill and walks again. The cache is then swept clear over
256 cycles, during which lookups wait and fills are not written, while
descriptors still enter the queue. The invalidation completes when the sweep
has ended, no entry is marked, the prefetch queue is empty and no L2 read is
outstanding. An invalidation written during the sweep after a core reset runs
no sweep of its own and completes once that sweep has ended. At that point no read that used a translation from before the
command is still to be sent or answered. Fetches accepted before the command
may use the old translation. A write to INVALIDATE while an invalidation or a
context change is in progress is ignored.

Context change
~~~~~~~~~~~~~~

A write to CONTEXT stops descriptor intake (``desc_ready`` low) until every
accepted meshlet has launched. The new context then takes effect, an
invalidation runs, and intake resumes when it completes. IRQ_STATUS bit 1 is
then set. A write to CONTEXT while a context change or an invalidation is in
progress is ignored.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Payload write and read of one word in one cycle
     - The write is performed first and the read returns the new data.
   * - Payload write and read of different words of one macro in one cycle
     - Both are accepted only if the block can hold both; they are performed write first. Which port sees ready low is free.
   * - Payload read of a word after a write to it was accepted
     - The read returns the written data, whatever other traffic waits.
   * - Two lookups on one translation bank in one cycle
     - One is served and the other waits a cycle. Which one is free.
   * - A fill and a lookup of one page in adjacent cycles
     - The lookup returns the filled frame. No second walk of that page is sent.
   * - A miss to a page that already has a walk outstanding
     - The fetch waits for that walk. No new walk request is sent.
   * - A completion and a walk fault for one meshlet in one cycle
     - Both are counted. The meshlet launches once, with both its status bits.
   * - An AHB access to a core register during a core reset
     - ERROR response, no effect.
   * - An invalidation with walks in flight
     - Their fills are discarded and the pages walked again. Later lookups never see a fill from before the command.
   * - A write to CONTEXT with meshlets in flight
     - They all launch under the old context before the new one is used.
   * - Descriptors during a sweep
     - Accepted and queued. They are looked up once the sweep ends.

Rate and latency
----------------

With translations hitting, credits available and no bank conflict, the block
accepts one descriptor every two cycles, 450 million meshlets per second at
900 MHz. The first L2 request of a meshlet that hits, with the queue empty,
leaves seven cycles after its descriptor handshake. Cycle 0 is the cycle in
which ``desc_valid`` and ``desc_ready`` are both high, ending at the edge that
takes the descriptor (edge 0), and ``l2_req_valid`` is high in cycle 7, the
cycle after edge 6. The rate holds while
the L2 completion latency stays below 2 x 118 - 20 = 216 cycles, with the
scoreboard at its 118 slots.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``test_mode``
     - in
     - Held at 0 in functional use. In scan shift it opens every clock gate, holds both run levels high and keeps the macros' chip enables low.
   * - ``scan_en``
     - in
     - Selects the scan path of every scan flip-flop. Held at 0 in functional use.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - Sixteen scan chains. ``scan_out`` is zero in the RTL and is connected when the chains are stitched.
