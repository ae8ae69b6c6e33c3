Serles-MTU integration notes
============================

The ``mtu`` block is a hardened macro that the GPU top places four times, once
per shader engine. The copies are identical and share nothing: each has its
own clocks, resets, bumps, ports and scan chains, and every figure in these
notes is for one copy. The ports and registers are specified in *Serles-MTU
interface*, and the structure behind them in *Serles-MTU specification*.

Views
-----

Every view is built by make from the final routed database. None has been
built yet, so the figures in these notes are the specification's estimates
until the first routed run replaces them.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents and use
   * - GDS
     - The full layout of the block. The fakeram macros have no layout in
       the kit, so the GDS refers to them by name and leaves them empty, as
       in a stock ASAP7 block. The top merges it as it is.
   * - LEF
     - The abstract, with class BLOCK. Signal pins are on M4 (west and east)
       and M5 (north and south). Every layer is obstructed over the whole
       block except for the ``VDD`` and ``VSS`` pins on the M9 straps. The
       top routes no signal across the block.
   * - Liberty, per corner
     - A timing model of the ports at SS (aged, for setup), FF (unaged, for
       hold) and TT (for power). The SS model is written with the block's own
       derates in force. The top derates its own paths only and never the
       arcs inside the block. Each model carries the block's clock insertion
       delay on ``clk`` and ``hclk``.
   * - Netlist
     - The final flat Verilog netlist with the scan chains stitched, for
       gate-level simulation and for flat timing of the top with the SPEF.
   * - SPEF
     - Parasitics extracted from the final routing, to go with the netlist.
   * - SDC, by mode
     - The block's own constraints for ``func`` and ``shift``: clocks, port
       budgets, drivers and loads, and the crossing bounds with their reasons.
       They are written out with every value resolved, so they read without
       the project's scripts. The top checks its side of each port against
       them.

The Liberty models are enough for the top's own timing. The netlist and SPEF
allow flat timing of the top across the block, which also checks the models.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Ports
     - Pins
     - Layer
   * - West
     - Descriptors (task stage)
     - ``desc_*``
     - 130
     - M4
   * - West
     - Payload write (task stage)
     - ``pw_*``
     - 140
     - M4
   * - East
     - Launch (mesh stage)
     - ``launch_*``
     - 98
     - M4
   * - East
     - Payload read (mesh stage)
     - ``pr_*``
     - 142
     - M4
   * - North
     - L2 credit link
     - ``l2_*``
     - 78
     - M5
   * - North
     - Page walker
     - ``walk_*``
     - 117
     - M5
   * - South
     - Clocks and resets
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``
     - 4
     - M5
   * - South
     - AHB-Lite and interrupt
     - ``h*`` (other than the clock and reset), ``irq``
     - 87
     - M5
   * - South
     - Test
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34
     - M5

The edges follow the GPU's data flow, with the task stage to the west, the
mesh stage to the east and L2 and the walker to the north. A copy placed
mirrored moves its west and east pins with it, and the top places each copy
with its edges facing those neighbours.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Notes
   * - ``clk``
     - 900 MHz (1.111 ns)
     - 100 MHz
     - Every port except AHB-Lite and ``irq``.
   * - ``hclk``
     - 400 MHz (2.5 ns)
     - 100 MHz
     - Asynchronous to ``clk``. AHB-Lite and ``irq``.

The block's port budgets count from the mean clock arrival at its port
registers. The top therefore balances its own tree against the insertion
delay that the Liberty model gives for each clock pin (about 300 ps at SS,
estimate). Both clock pins lie at the south centre. The four copies need no
phase relation to each other.

Resets and link-up
------------------

``rst_n`` and ``hresetn`` are independent and may be asserted and released at
any time, with three rules:

- Each must stay low for at least four cycles of its clock with the clock
  running, because the block synchronizes both edges and acts at the second
  rising edge after a change.
- At power-up both resets are asserted with both clocks running, so that the
  two halves of the register block start from a known handshake state.
- ``rst_n`` stays high for at least eight ``clk`` cycles between two core
  resets. A second reset sooner than that can let an AHB write that gets an
  ERROR response be performed all the same.

After a core reset, accesses to core registers get ERROR for a few cycles of
each clock beyond the reset itself, while the two halves of the register
block agree that the core is open again. ID answers throughout. A core half
that is closed also waits for ``hresetn`` to rise, so after a power-up in
which ``rst_n`` rose first, the first accesses after the fabric reset can get
ERROR in the same way. The neighbours
must also keep the rules below, on which the block relies after a core reset
alone.

- The L2 holds 16 credits. It returns them on ``l2_req_credit`` only after it
  sees ``l2_link_up`` rise, and then one for each request that it takes out
  of its queue.
- When ``l2_link_up`` falls, the L2 drops every request issued before the
  fall, sends no completion or credit for it, and returns no credit before
  ``l2_link_up`` rises again.
- The L2 sends exactly one completion per request, with the request's tag.
  Completions have no backpressure.
- The walker answers each request with one fill. When ``walk_link_up`` falls
  it drops every request issued before the fall and sends no fill for it.
- The task stage holds ``desc_valid`` and ``desc_data`` (and ``pw_valid`` with
  its address and data) until the handshake, and must accept ``desc_ready``
  low for any number of cycles.

Port budgets
------------

The top must meet the external delays below on every path between its own
registers and the block's pins. An input delay is the latest arrival at the
block's pin after the clock edge, and an output delay is the time that the
top needs after the block's pin before its own capturing edge. Minimum delays
are 0 ps, so the top needs no hold padding at the block's pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``desc_*``, ``pw_*``
     - ``clk``
     - 440 ps
     - 440 ps
   * - ``launch_*``, ``pr_*``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``l2_*``, ``walk_*``
     - ``clk``
     - 610 ps
     - 610 ps
   * - AHB-Lite and ``irq``
     - ``hclk``
     - 1,125 ps
     - 1,125 ps
   * - every other port
     - ``clk``
     - 610 ps
     - 610 ps
   * - every port in scan shift
     - both
     - 4 ns
     - 4 ns

Each input is driven by at least a ``BUFx4_ASAP7_75t_L`` and each output sees
at most 10 fF. The top therefore places a buffer beside every pin. The L2 and
walker budgets hold across the GPU, and the copy farthest from L2 sets the
top's longest path.

Power
-----

The GPU lands its bumps directly on the block's M9 straps. The block's static
IR budget of 2.5% per rail is the whole on-die drop from the bump to the
cells, so the top must not add a grid or any resistance of its own between
the bumps and the block. The block's IR analysis is fed at exactly these bump
sites, and a copy with bumps placed differently is not covered by it.

.. list-table:: Bump sites, per copy
   :header-rows: 1

   * - Rail
     - Bump pitch
     - Pad size
     - Sites
   * - ``VDD``
     - 21.6 um checkerboard with ``VSS``
     - 16 um
     - 44, on the even squares (first strap pair, first row at y = 21.6 um)
   * - ``VSS``
     - 21.6 um checkerboard with ``VDD``
     - 16 um
     - 44, on the odd squares

The M9 straps run north to south, 1.6 um wide, with one ``VDD`` and one
``VSS`` strap in every 21.6 um, as the power-grid step draws them. The bumps
sit on a checkerboard of 21.6 um squares, one column for each pair of straps
and one row every 21.6 um from y = 21.6 um to 237.6 um, with ``VDD`` and
``VSS`` in turn along each row and swapped from one row to the next. Each
bump lands on the strap of its own rail in its pair, so bumps of one rail
are 30.5 um apart on the diagonal and 43.2 um apart along a row or column,
and both rails reach every edge of the block. The drop analysis is fed at
three points 6 um apart along the strap under each pad. The list of points
is generated from the power-grid database by ``scripts/bump_sites.py`` and
pasted into ``signoff/mtu.toml``.

The first plan put each rail on its own 43.2 um grid, ``VSS`` rows 21.6 um
above the ``VDD`` rows, so neither rail had a bump within 30 um of the
north-east corner, and ``VSS`` had none in the top 47 um. The translation
macros there read 4.13% on ``VSS`` and 2.41% on ``VDD``. The checkerboard
reads 1.75% and 1.36% on the same database (sign-off ir).

For IR analysis the 16 macros draw 60 mW, and the cells 60 to 80 mW
(estimate), about 3 W/mm2. Idle, with clocks running and no descriptors,
standard-cell power is at most 15% of full load.

Test
----

Each copy has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
shifted at 100 MHz on both clocks. Chain 15 is on ``hclk`` and chains 0 to 14
on ``clk``. In
shift, ``scan_en`` and ``test_mode`` are held at 1. ``test_mode`` stays at 1
for the whole scan test, which opens every clock gate, holds both run levels
high and keeps the macros' chip enables low, and it is held at 0 in
functional use.

The chains are built from ``SDFH`` flops, which have only a QN output, so
each chain inverts once per flop: a bit comes out of a chain of N flops
inverted when N is odd. The stitched chain list gives the length and the
order of every chain. The synchronizer flip-flops are on no chain.
