Serles-MTU payload, registers, clocks and resets
================================================

Three units sit beside the meshlet pipeline. ``mtu_clock_reset`` turns the two
reset ports into run levels and holds the root clock gates. ``mtu_payload``
keeps the task payload in four macros and serves one write and one read per
cycle. ``mtu_registers`` answers AHB-Lite on ``hclk`` and keeps the control
values and counters on ``clk``, with a four-phase handshake between its two
halves. What the ports and registers show is given in *Serles-MTU interface*.
This document says how the three units produce it.

Clocks and resets
-----------------

``rst_n`` feeds a two-flop synchronizer (``mtu_sync``) in ``clk``. Both edges
pass through the two flops, so the core run level changes only after a clock
edge, and everything that it drives (port ANDs, synchronous resets and
clock-gate enables) is an ordinary timed path. ``hresetn`` is taken by one
flop in ``hclk`` (``mtu_sample``). The fabric releases it synchronously to
``hclk``, as AMBA AHB (Clock and reset) requires, so the release is a timed
input and the AHB-Lite port acts from the first edge at which ``hresetn`` is
high, as the master on the same pin does. Its assertion is asynchronous, and
the flop has a whole ``hclk`` cycle to settle before anything uses it, while
the fabric beyond the port is in reset itself. In scan shift ``test_mode``
holds both run levels high through an OR after the flops.

.. list-table:: Reset synchronizers and run levels
   :header-rows: 1

   * - Instance
     - Clock
     - Input
     - Outputs
   * - ``u_clock_reset/u_core_reset_sync``
     - ``clk``
     - ``rst_n``
     - ``core_run`` = synchronizer or ``test_mode``, ``core_reset`` = not ``core_run``
   * - ``u_clock_reset/u_fabric_sample``
     - ``hclk``
     - ``hresetn``
     - ``fabric_run``, ``fabric_reset``, formed the same way

``link_up`` comes from a four-flop shift register on the ungated ``clk``,
cleared by ``core_reset`` and filled with ones while the core runs. Its last
flop is ANDed with ``core_run``, so ``link_up`` falls in the cycle in which the
run level falls and rises four cycles after it rises. The units that drive
``l2_link_up`` and ``walk_link_up`` register it once more at their ports.

Every unit has one root gate, an ``mtu_clock_gate`` instance beside the clock
root. Each enable is the unit's registered ``clock_enable`` ORed with its
domain's reset, so a synchronous reset always reaches the flops behind the
gate, and each test pin is on ``test_mode``.

.. list-table:: Root clock gates
   :header-rows: 1

   * - Instance
     - Clock in
     - Enable
     - Gated clock
   * - ``u_gate_intake``
     - ``clk``
     - ``intake_clock_enable`` or ``core_reset``
     - ``clk_intake``
   * - ``u_gate_translate``
     - ``clk``
     - ``translate_clock_enable`` or ``core_reset``
     - ``clk_translate``
   * - ``u_gate_miss``
     - ``clk``
     - ``miss_clock_enable`` or ``core_reset``
     - ``clk_miss``
   * - ``u_gate_prefetch``
     - ``clk``
     - ``prefetch_clock_enable`` or ``core_reset``
     - ``clk_prefetch``
   * - ``u_gate_scoreboard``
     - ``clk``
     - ``scoreboard_clock_enable`` or ``core_reset``
     - ``clk_scoreboard``
   * - ``u_gate_payload``
     - ``clk``
     - ``payload_clock_enable`` or ``core_reset``
     - ``clk_payload``
   * - ``u_gate_registers``
     - ``hclk``
     - ``registers_clock_enable`` or ``fabric_reset``
     - ``hclk_registers``

The flops of these three units that stay on an ungated clock are the reset
synchronizers and the link-up shift register, the payload's wake-up and ready
flops, the whole core half of the register block, and on ``hclk`` the AHB
address-phase and response flops, the three synchronizers into ``hclk`` and
the flop that returns the core half's open level. All synchronizer flops are
named ``sync_stage1`` and ``sync_stage2`` inside their ``mtu_sync`` instance.
They and the flops of ``mtu_clock_reset`` are kept off the scan chains.

Payload buffer
--------------

The buffer holds 1,024 words of 128 bits in ``u_bank0`` to ``u_bank3``. Word
address bits [1:0] pick the macro and bits [9:2] the row, so consecutive words
fall in different macros.

Requests
~~~~~~~~

A write handshake loads the write register (address and data) and a read
handshake loads the read register (address). Each holds one request. In the
next cycle both are offered to their macros. When they want different
macros, both are performed in that cycle. When they want the same macro, the
older handshake is performed first and the younger one waits a cycle. If both
handshakes came at the same edge, the write is older. A flop (``read_first``)
records at each edge whether a read left waiting is older than a write just
accepted. A request waits at most one cycle, because the one that goes first
leaves its register free.

For example, a write and a read of word 5 accepted at edge 0 both want macro
1. The write is performed in the cycle after edge 0 and the read in the cycle
after edge 1, so the read returns the new data. If instead the read of word 5
was accepted at edge 0 and had to wait behind an older write, and a write of
word 5 is accepted at edge 1, then the read is older than that write and is
performed first, so it returns the old data. This is the order by handshake
that the interface requires.

The readies are registered, so we decide at each edge whether the next cycle
may take a request. ``pw_ready`` is low for the next cycle exactly when the
write held after this edge will lose its macro to an older read, and
``pr_req_ready`` exactly when the read held after this edge will lose to an
older or simultaneous write, or when no response slot is free. With no
conflict both stay high, so the buffer takes one write and one read every
cycle on different macros.

Responses
~~~~~~~~~

A read performed in the cycle after edge 1 has its macro data in the cycle
after edge 2, when it is written into a four-entry response buffer. The
output register takes the oldest entry at edge 3, so ``pr_rsp_valid`` rises
three cycles after the request handshake, and the response handshake comes
at edge 4 at the earliest. The buffer never passes data straight to the
output register, so no response is early.

Each read takes a response slot at its handshake and gives it back at its
response handshake. The ready for the cycle before edge k + 1 is decided at
edge k, so a slot given back at edge 4 takes a new read at edge 5 at the
earliest, while the reads accepted at edges 1 to 4 hold theirs. Five slots
(the four buffer entries and the output register) therefore keep one read per
cycle going with ``pr_rsp_ready`` high. With ``pr_rsp_ready`` low, at most
five reads are outstanding and the output register holds its word.

Wake-up
~~~~~~~

The write, read and response registers and the macros run on ``clk_payload``.
``clock_enable`` is a flop on the ungated ``clk`` that samples ``pw_valid`` and
``pr_req_valid`` and is also high while a write is held or a read is
outstanding. Both ready flops sit on the ungated clock as well and are raised
only together with ``clock_enable``, so a handshake happens only at an edge on
which the gate is open. A request that arrives at an idle buffer opens the
gate at the next edge and is accepted at the edge after. When both ports are
quiet and nothing is outstanding, the gate closes one cycle later.

Register block
--------------

The hclk half (``u_registers/u_ahb``) is the AHB-Lite subordinate. The clk
half (``u_registers/u_core``) holds every register except ID and drives the
control outputs. Between them a four-phase handshake carries one access at a
time.

.. list-table:: AHB-Lite responses
   :header-rows: 1

   * - Access
     - Data phase
   * - ID, read or write
     - No wait state, OKAY, ``hrdata`` = 0x4D545531
   * - Core register, core half open
     - ``hreadyout`` low until the handshake answers, then OKAY
   * - Core register, core half closed
     - Two-cycle ERROR
   * - Unmapped, unaligned or not 32 bits
     - Two-cycle ERROR

The address phase is captured on the ungated ``hclk``, because it lasts one
cycle and may come while the gate is closed. The response flops
(``hreadyout``, ``hresp``, ``hrdata``) are on the ungated clock for the same
reason. A core access sets ``access_pending``, which opens the ``hclk`` gate
for the handshake flops from the next edge.

Handshake
~~~~~~~~~

A write's ``hwdata[7:0]`` is taken once, at the end of the first cycle of its
data phase, into ``write_data``. The hclk half loads the register index, the
write flag and ``write_data`` into holding flops in each cycle of the data
phase until it raises ``request``, and then leaves them alone until the
request falls. No register has a writable bit above bit 7, so only the low
byte crosses. The request is raised only when the handshake is idle (request
and synchronized acknowledge both low), and for a write no earlier than the
edge after the data was taken, on a fabric run level that was high at the
edge that took it. A master in reset may drive any ``hwdata``, so this keeps
a write that the fabric reset cuts from carrying data that was never
written.

In the clk half, a rising edge of the synchronized request starts a command.
The command flops take the index, write flag and data under that start, and
in the next cycle the command is performed. A write updates its register, and
every command loads ``read_data`` with the addressed register's value and
raises ``acknowledge``. The acknowledge stays high until the synchronized
request falls.

When the synchronized acknowledge rises, the hclk half loads ``hrdata`` from
``read_data``, raises ``hreadyout`` and drops the request. A core-register
read takes six or seven wait states at 900 and 400 MHz, and a write one more.

.. list-table:: Handshake signals
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``request``
     - hclk half
     - An access is held for the core half
   * - ``request_index``, ``request_write``, ``request_data``
     - hclk half, no reset
     - The access, stable while ``request`` is high
   * - ``acknowledge``
     - clk half
     - The access has been performed
   * - ``read_data``
     - clk half, no reset
     - The register's value, stable while ``acknowledge`` is high
   * - ``core_open``
     - clk half
     - The clk half takes requests
   * - ``core_open_seen``
     - hclk half
     - The hclk half sees ``core_open`` high or still holds a request
   * - ``irq_pending``
     - clk half
     - OR of IRQ_STATUS and IRQ_ENABLE

Core reset
~~~~~~~~~~

The clk half is closed while the core is in reset, and it opens again only
once the hclk half has seen it closed. A core reset clears ``core_open``. The
hclk half synchronizes it, and while its copy is low it answers every
core-register access with ERROR, gives up an access it was waiting on (also
with ERROR) and drops any request it had raised. It returns its view through
``core_open_seen``, a flop that stays high until both its copy of
``core_open`` and its request are low. The clk half sets ``core_open`` again
only when ``core_open_seen`` arrives low, and it treats any request that is
still up at that moment as already seen.

This closes a race that the core run level alone would leave open. Suppose
the hclk half raises a request just as a short core reset begins, before it
has seen the reset. The request may reach the clk half only after the reset
has ended, and taken as new it would be performed while the bus gets an
ERROR. With the open level, the clk half does not open until the request has
been dropped, and a request raised after that comes from an access that
started with the core half open.

The closed time covers the reset and the round trip of ``core_open`` and
``core_open_seen``, so the first access after a core reset may get one or two
more ERROR responses than the run level alone would give. An access never
waits across a core reset, because the hclk half sees the closed level within
three ``hclk`` cycles of the reset. If ``hclk`` is stopped during a core reset,
the clk half stays closed until ``hclk`` runs again and the hclk half has seen
it closed.

One case is left to the integration. If a second core reset begins within
about five ``clk`` cycles of the clk half opening after the first, the
returned level may still show the first closure, and a request raised in that
gap can be performed although the bus gets an ERROR. ``rst_n`` must therefore
stay high for at least eight ``clk`` cycles between two resets.

Fabric reset
~~~~~~~~~~~~

The fabric run level is ``hresetn`` taken at the last ``hclk`` edge, so the
fabric reset acts from the first edge at which ``hresetn`` is low and ends at
the first edge at which it is high, as it does for the fabric master. It
clears the AHB-Lite response flops, ``access_pending`` and the first-cycle
flag of a write, and the port ANDs force ``hreadyout`` high and ``hresp``,
``hrdata`` and ``irq`` low. A transfer sampled at the next edge is taken as
usual. The fabric reset does not clear ``request``. A request that was up
stays up until the clk half acknowledges it or closes, so the access is
performed once and its answer is dropped. A flop ``access_requested``, cleared by the fabric
reset, marks a request as raised for the current access. The first access
after the fabric reset therefore waits until the old request has been answered
and the handshake is idle, raises its own request and completes on its own
acknowledge. The core half and every control value are untouched.

Both halves start from their resets, so at power-up both resets must be
asserted with both clocks running. A fabric reset alone then finds
``request`` in a defined state.

Control
~~~~~~~

A CONTEXT write stores the new value in ``pending_context`` and raises
``hold_descriptors``. We trust ``intake_empty`` and ``scoreboard_empty`` only
from the third cycle of the hold. The intake registers its ready, so a
descriptor can still be taken at the end of the first cycle of the hold, and
the next two cycles let that descriptor reach ``intake_empty`` through one
more register. When both flags are then high, the new context goes to
``context_id``, ``invalidate_request`` pulses and the invalidation runs. Its
``invalidate_done`` drops ``hold_descriptors`` and sets IRQ_STATUS bit 1.

An INVALIDATE write of 1 pulses ``invalidate_request``, and its
``invalidate_done`` sets IRQ_STATUS bit 0. The invalidation of a context
change sets only bit 1. STATUS bit 1 and INVALIDATE bit 0 show an invalidation
from its request to its done, whichever started it. Writes to CONTEXT or
INVALIDATE are ignored from the write that starts a change or an invalidation
to the cycle of its ``invalidate_done``.

IRQ_STATUS bits 2 and 3 are set by ``event_launch_fault`` and
``event_launch_error``. A set wins over a clear in the same cycle, so no event
is lost. ``irq_pending`` is registered from IRQ_STATUS and IRQ_ENABLE, crosses
through its own synchronizer, and is ANDed with ``fabric_run`` at the port.

The four counters add their event inputs in every cycle, wrap at 2^32 and
return to zero at a core reset. FAULT_COUNT adds one for a launch with a walk
fault, a read error or both.

Contracts with the other units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Input
     - What the register block relies on
   * - ``intake_empty``, ``scoreboard_empty``
     - Both high means that every accepted meshlet has launched. The intake
       flag is low from the cycle after a descriptor handshake, or one cycle
       later at most, and no meshlet is between the two units while both are
       high.
   * - ``invalidate_done``
     - One pulse for each ``invalidate_request``, and none for the sweep after
       a core reset.
   * - ``event_launch``, ``event_launch_fault``, ``event_launch_error``,
       ``event_walk``
     - One-cycle pulses, one per event. A launch with faults pulses
       ``event_launch`` and its fault or error input in the same cycle.
   * - ``event_miss[1:0]``
     - The number of missed lookups in the cycle, 0 to 2.

``invalidate_busy`` is not used, because the register block tracks each
invalidation itself from request to done.

Crossings
---------

Every signal between ``clk`` and ``hclk`` in these units goes through an
``mtu_sync`` or is data held stable under a synchronized handshake.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - ``rst_n``
     - port
     - ``u_clock_reset/u_core_reset_sync``
     - reset synchronizer
   * - ``hresetn``
     - port
     - ``u_clock_reset/u_fabric_sample``
     - one flop, released synchronously to ``hclk`` (listed with its reason)
   * - ``request``
     - ``u_registers/u_ahb`` (``hclk``)
     - ``u_registers/u_core/u_request_sync``
     - synchronizer
   * - ``core_open_seen``
     - ``u_registers/u_ahb`` (``hclk``)
     - ``u_registers/u_core/u_open_seen_sync``
     - synchronizer
   * - ``acknowledge``
     - ``u_registers/u_core`` (``clk``)
     - ``u_registers/u_ahb/u_acknowledge_sync``
     - synchronizer
   * - ``core_open``
     - ``u_registers/u_core`` (``clk``)
     - ``u_registers/u_ahb/u_core_open_sync``
     - synchronizer
   * - ``irq_pending``
     - ``u_registers/u_core`` (``clk``)
     - ``u_registers/u_ahb/u_irq_sync``
     - synchronizer
   * - ``request_index``, ``request_write``, ``request_data``
     - ``u_registers/u_ahb`` holding flops
     - ``u_registers/u_core`` command flops, loaded on a start from
       ``u_request_sync``
     - qualified
   * - ``read_data``
     - ``u_registers/u_core`` holding flops
     - ``u_registers/u_ahb`` ``hrdata`` flops, loaded on a completion from
       ``u_acknowledge_sync``
     - qualified
   * - ``test_mode``
     - port
     - run levels, clock-gate test pins, macro chip enables
     - static

Each reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Unit
     - Core reset alone
     - Fabric reset alone
   * - ``mtu_clock_reset``
     - ``core_run`` low from the second ``clk`` edge, every ``clk`` gate
       open, ``link_up`` low until four cycles after the run level rises.
     - ``fabric_run`` low from the first ``hclk`` edge at which ``hresetn``
       is low, the ``hclk`` gate open.
   * - ``mtu_payload``
     - Readies and ``pr_rsp_valid`` low from the edge at which the run level
       falls. Held requests, the response buffer and the slot count are
       cleared at the next edge, so a request accepted just before may or may
       not have reached its macro, and no response is delivered. The macros
       keep their contents. After the reset a request waits one cycle for the
       gate and is then accepted.
     - No effect.
   * - ``mtu_registers``
     - Control values to their defaults, counters to zero, the clk half
       closed. The hclk half answers core-register accesses with ERROR until
       the clk half has opened again, and ID answers throughout.
     - AHB-Lite outputs quiet. A raised request is finished by the clk half
       and its answer dropped. The first access waits for the handshake to be
       idle. Control values, counters and ``irq_pending`` are kept.
