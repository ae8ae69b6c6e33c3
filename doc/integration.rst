Serles-MTU integration notes
============================

The ``mtu`` block is a hardened macro that the GPU top places four times, once
per shader engine. The copies are identical and share nothing: each has its
own clocks, resets, bumps, ports and scan chains, and every figure in these
notes is for one copy. The ports and registers are specified in *Serles-MTU
interface*, and the structure behind them in *Serles-MTU specification*.

The views handed to the top come from run AC (*Clock layer repair on the
routed database*, Serles-MTU runs), the layout of release 1.6, which the
project's sign-off command passes (SIGNOFF PASS, and its release bars):
setup +13.1 ps at SS aged, hold +8.1 ps at FF, no data pin over 60 ps at
any corner, port skew 46.4 ps, no clock pin over 40 ps at SS (worst 38.2
ps; 25.7 ps at TT, where sign-off judges it), DRC, LVS and IR pass, with
3,382 hold buffers. Two items stay open that sign-off does not judge: 24
non-leaf clock segments run below M5, and the clock tree's skew and
insertion at SS (183.7 and 405.7 ps) are over their aims. Run AA (release
1.5) is the same layout before the clock layer repair, with the same placement
and 219 segments below M5. Run Z (release 1.4) is the layout before
the RTL mends of 1ced544, which changed the AHB-Lite port's reset
behaviour (`Resets and link-up`_). The tables below give earlier runs where
they have not been measured again. Figures from an earlier run name it.
Figures that rest on the
typical-only SRAM models are estimates, and `Estimates`_ lists them.

Placement
---------

Outline and orientation
~~~~~~~~~~~~~~~~~~~~~~~

The die is 166.968 x 263.520 um (43,999.4 um2), fixed at RTL freeze, with a
core of 162.648 x 259.200 um and a 2.16 um margin on each side. The origin of
the abstract is the south-west corner of the die, and the coordinates in
these notes are measured from it with the block placed R0.

The block is laid out north up, with L2 and the walker to the north, AHB-Lite,
clocks and test to the south, the task stage to the west and the mesh stage to
the east. A copy can be placed R0 or MY. MY mirrors the block about its
vertical axis, so the task-stage pins move to the east edge and the
mesh-stage pins to the west, while the north and south edges keep their
interfaces. Rotations by 90 degrees are not allowed, because the block's pins
and wiring follow the kit's layer directions (M4 horizontal, M5 vertical), and
a rotated copy would have its M4 pins on the north and south edges.

The pins are on the kit's track grids as counted from the die origin (M4 in y,
M5 in x). A copy whose origin lies on a multiple of 0.048 um in x and in y
therefore has all its pins on the top's M4 and M5 tracks, in R0 and in MY
alike, as long as the top uses the kit's tracks as well.

We suggest a halo of 2 um around each copy, the same keep-out that the block
keeps around its SRAM macros (``FLOOR_MACRO_HALO``), with the top's tap and
end-cap rows cut around it. The buffer that the top places beside each pin
(see `Port budgets`_) then sits just outside the halo.

Pins
~~~~

Pins are placed by ``flow/floorplan.tcl`` with ``PIN_LAYER_H`` (M4) on the
west and east edges and ``PIN_LAYER_V`` (M5) on the north and south edges.
Each interface keeps its pins together and in bit order within the span below,
at least two tracks apart, and the LEF gives the position of each pin.

.. list-table:: Pins by edge, R0
   :header-rows: 1

   * - Edge
     - Interface
     - Ports
     - Pins
     - Layer
     - Span (um)
   * - West
     - Descriptors (task stage)
     - ``desc_*``
     - 130
     - M4
     - y 89.76 to 173.76 (middle band)
   * - West
     - Payload write (task stage)
     - ``pw_*``
     - 140
     - M4
     - y 2.16 to 86.16 (south band)
   * - East
     - Launch (mesh stage)
     - ``launch_*``
     - 98
     - M4
     - y 89.76 to 173.76 (middle band)
   * - East
     - Payload read (mesh stage)
     - ``pr_*``
     - 142
     - M4
     - y 2.16 to 86.16 (south band)
   * - North
     - Page walker
     - ``walk_*``
     - 117
     - M5
     - x 57.60 to 83.48
   * - North
     - L2 credit link
     - ``l2_*``
     - 78
     - M5
     - x 83.48 to 109.37
   * - South
     - AHB-Lite and interrupt
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``, ``hreadyout``, ``hrdata``, ``hresp``, ``irq``
     - 87
     - M5
     - x 57.60 to 79.48
   * - South
     - Clocks and resets
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``
     - 4
     - M5
     - x 79.48 to 87.48 (centre)
   * - South
     - Test
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34
     - M5
     - x 87.48 to 109.37

That is 270 pins on the west edge, 240 east, 195 north and 125 south. The
spans follow the units inside: the descriptor and launch pins face the middle
band with the descriptor queue and the scoreboard, the payload pins face the
payload macros in the south band, the walker pins lie over the miss-merge
table and the L2 pins over the prefetch issuer, and the clock pins lie beside
the clock root at the south centre. In a copy placed MY each x above becomes
166.968 - x.

Routing over the block
----------------------

The block routes its signals and clocks on M1 to M7 over its whole area,
and its power grid covers the whole core (``flow/pdn.tcl``): M1 and M2 rails,
M5 to M7 straps, and an M8 and M9 mesh of 1.6 um straps with one ``VDD`` and
one ``VSS`` strap in every 21.6 um. The top therefore routes no signal and no
clock over the block, on any layer. M8 and M9 carry power only, and over the
block they are already taken by the block's mesh. The only top-level metal over
the block is the bumps that land on its M9 straps (see `Power`_). The
abstract obstructs each layer that the block uses over its whole outline
(see `Views`_), so the top's router keeps out as well.

Power
-----

Supply pins and bumps
~~~~~~~~~~~~~~~~~~~~~

The block's ``VDD`` and ``VSS`` pins are its M9 straps (``PDN_PIN_LAYER``).
The straps run north to south, 1.6 um wide, with ``VSS`` strap centres at
x = 4.16 + 21.6 k and ``VDD`` strap centres at x = 7.36 + 21.6 k um, for k = 0
to 7. The GPU lands its bumps directly on these straps, and the block's IR
analysis is fed at those sites (the ``[power]`` sources in
``signoff/mtu.toml``), so a copy with bumps placed differently is not covered
by it.

The bumps sit on a checkerboard of 21.6 um squares, one column for each pair
of straps and one row every 21.6 um from y = 21.6 um to 237.6 um, with
``VDD`` and ``VSS`` in turn along each row and swapped from one row to the
next. Each bump lands on the strap of its rail in its pair. Bumps of one
rail are therefore 30.5 um apart on the diagonal and 43.2 um apart along a row
or column, and both rails reach all four edges of the block.

.. list-table:: Bump sites, per copy, R0
   :header-rows: 1

   * - Rows (y, um)
     - ``VDD`` bumps (x, um)
     - ``VSS`` bumps (x, um)
   * - 21.6, 64.8, 108.0, 151.2, 194.4, 237.6
     - 7.36, 50.56, 93.76, 136.96
     - 25.76, 68.96, 112.16, 155.36
   * - 43.2, 86.4, 129.6, 172.8, 216.0
     - 28.96, 72.16, 115.36, 158.56
     - 4.16, 47.36, 90.56, 133.76

That is 44 bumps on each rail. Each pad connects to the strap of its rail
over 16 um of the strap's length, and the drop analysis is fed at three
points 6 um apart along the strap under each pad. ``scripts/bump_sites.py``
generates the list of points from the power-grid database, and the list is
pasted into ``signoff/mtu.toml``. In a copy placed MY the sites mirror with
the straps (x becomes 166.968 - x), and each bump stays on a strap of its
rail.

The first plan put each rail on its own 43.2 um grid, with the ``VSS`` rows
21.6 um above the ``VDD`` rows, so neither rail had a bump within 30 um of
the north-east corner and ``VSS`` had none in the top 47 um. On run B the
translation macros there read 4.13% on ``VSS`` and 2.41% on ``VDD``, and the
checkerboard read 1.75% and 1.36% on the same database (sign-off ir).

IR budget
~~~~~~~~~

The specification allows a static drop of 2.5% on each rail
(``ir_drop_pct`` in ``signoff/mtu.limits.toml``), which is 17.5 mV of the
0.7 V typical supply at which sign-off analyses it. In a hierarchy the drops
of the levels add, so the limit is shared out between them. Here the bumps
land on the block's straps and no top-level metal lies between a bump and
the block's cells, so the block takes the whole 2.5% and the top's share on
the block's supply is zero. The top must not add a grid, strap or via of its
own between the bumps and the block.

If a copy cannot have a bump on each site, the top feeds it through its
grid and the two drops add. The block's 2.5% then no longer holds, and the
block has to be analysed again against what the top's drop at its straps
leaves of the limit.

.. list-table:: Power and drop
   :header-rows: 1

   * - Figure
     - Run K
     - Run O
   * - Power at the workload
     - 106.6 mW (estimate)
     - 106.7 mW (estimate)
   * - Of which in the 16 macros
     - 92.3 mW (estimate)
     - 92.3 mW (estimate)
   * - Static drop, worse rail
     - 1.75% on ``VSS`` (estimate)
     - 1.75% on ``VSS`` (estimate)
   * - Standard-cell power idle (no descriptors, clocks running) over full
       load, at most 15%
     - 9.9%
     - 10.0%

For IR analysis the specification assumes 3 mW for each ``fakeram_256x64``
and 5 mW for each ``fakeram_256x128``, 60 mW for the 16 macros
(``[power]`` in the limits), and sign-off adds it to the macros' modelled
power.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Setup / hold uncertainty
     - Ports timed on it
   * - ``clk``
     - 900 MHz (1.111 ns)
     - 100 MHz (10 ns)
     - 30 / 8 ps
     - Task stage, mesh stage, L2, walker, ``scan_en``, ``test_mode`` and
       chains 0 to 14.
   * - ``hclk``
     - 400 MHz (2.5 ns), asynchronous to ``clk``
     - 100 MHz (10 ns)
     - 75 / 8 ps
     - AHB-Lite, ``irq`` and chain 15.

Both clock pins lie at the south centre, within 4 um of x = 83.48 um, beside
the block's clock root. The net from the top's tree into each clock pin is a
clock net above the leaf level, so the grade change's routing rule puts it on
M5 to M7, and the pins are on M5. The block's constraints drive all inputs,
the clock pins included, from a ``BUFx4_ASAP7_75t_L``, so the top must deliver
each clock with a transition no slower than that, and within the 40 ps clock
limit. The four copies need no phase relation to each other, and ``clk`` and
``hclk`` need none between them.

The block's port budgets count from the mean clock arrival at its registers.
The top balances its tree so that this mean, which is the arrival at the
block's clock pin plus the block's insertion delay, coincides with the clock
at the top's own registers on the other side of each port.

.. list-table:: Block clock figures at SS, aged
   :header-rows: 1

   * - Figure
     - Run K
     - Run O
   * - Insertion delay to the ``clk`` registers
     - 417.2 ps
     - 419.5 ps
   * - Skew of the ``clk`` registers
     - 145.3 ps
     - 192.8 ps
   * - Widest port register from its clock's mean (at most 5% of the
       period, 55.6 ps on ``clk``)
     - 40.1 ps
     - 84.1 ps (fails; ``u_miss_merge.link_q_reg``, 8 of 710 over)
   * - Insertion delay to the ``hclk`` registers
     - 134.0 ps
     - 134.8 ps

The skew of the whole tree is far over the 30 ps aim. The port registers are
held near their clock's mean by moving them inside their gates' trees, and
only they face the top. On run O eight of them stand over the limit at SS,
late by up to 28.5 ps beyond it: the top sees their outputs that much later
and their inputs that much more hold margin than the budgets assume. Every arc of the Liberty models includes the insertion
delay (see `Views`_), so a top timed with them sees it directly.

Port budgets
------------

The top must meet the external delays below on all paths between its
registers and the block's pins. An input delay is the latest arrival at the
block's pin after the clock edge, and an output delay is the time that the
top needs after the block's pin before its capturing edge. Minimum delays
are 0 ps, so the top needs no hold padding at the block's pins. The figures
are the specification's port budgets in ``signoff/mtu.limits.toml``, and
``constraints/mtu_ports.tcl`` sets them in the block's SDC.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``desc_*``, ``pw_*`` (task stage, adjacent)
     - ``clk``
     - 440 ps
     - 440 ps
   * - ``launch_*``, ``pr_*``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``l2_*``, ``walk_*`` (across the GPU)
     - ``clk``
     - 610 ps
     - 610 ps
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - ``hclk``
     - 1,125 ps
     - none (inputs)
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``, ``irq``
     - ``hclk``
     - none (outputs)
     - 1,125 ps
   * - ``scan_en``, ``test_mode``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 610 ps
     - 610 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 610 ps
     - 610 ps
   * - ``rst_n``
     - asynchronous
     - 610 ps (default entry)
     - none (inputs)
   * - ``hresetn``
     - asynchronous assertion, release on ``hclk``
     - 610 ps (default entry)
     - none (inputs)

In scan shift each port has 4 ns each way, on the same clock as above.

The limits give each AHB-Lite port its own entry, so that no pattern also
catches ``hclk`` or ``hresetn``. The two resets and the test ports take the
default entry of 610 ps. Both edges of ``rst_n`` are synchronized inside the
block, and the block's SDC bounds the path from the pin to its synchronizer
by 1,111 ps and checks no hold on it (``constraints/mtu_crossings.tcl``). The
top needs no timing relation between ``rst_n`` and ``clk``, and a reset that
arrives later than its budget only moves the block's reaction by one cycle.
``hresetn`` must be released synchronously to ``hclk``, as AMBA AHB (Clock
and reset) requires of the fabric. The AHB-Lite port takes it with one flop,
whose path from the pin is bounded by 1,111 ps and keeps its hold check, and
leaves reset at the first ``hclk`` edge at which ``hresetn`` is high, like
the fabric master. Its assertion may be asynchronous. The ``clk`` half of the
register block has its own two-flop synchronizer on ``hresetn``, with no hold
check.

Each input is driven by at least a ``BUFx4_ASAP7_75t_L`` and each output sees
at most 10 fF. The top therefore places a buffer beside each pin. The L2 and
walker budgets hold across the GPU, and the copy farthest from L2 sets the
top's longest path.

Resets and link-up
------------------

``rst_n`` and ``hresetn`` are independent, with four rules:

- Each must stay low for at least four cycles of its clock with the clock
  running. The block acts on ``rst_n`` at the second rising edge of ``clk``
  after a change, and on ``hresetn`` at the first rising edge of ``hclk``.
- ``hresetn`` is released synchronously to ``hclk``, and a fabric master may
  start a transfer in the first ``hclk`` cycle after the release.
- At power-up both resets are asserted with both clocks running, so that the
  two halves of the register block start from a known handshake state.
- ``rst_n`` stays high for at least eight ``clk`` cycles between two core
  resets. A second reset sooner than that can let an AHB write that gets an
  ERROR response be performed all the same.

The neighbours must also keep the rules below, on which the block relies
after a core reset alone.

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

Each reset alone
~~~~~~~~~~~~~~~~

A reset of one domain leaves the other domain running. The table gives what
the neighbours see, counted from the run level, which falls and rises at the
second ``clk`` edge after ``rst_n`` changes and at the first ``hclk`` edge at
which ``hresetn`` has its new level. The full
behaviour is in *Serles-MTU interface* (Core reset alone, Fabric reset
alone).

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While the run level is low
     - After the run level rises
   * - ``rst_n``
     - Every core valid and ready output is low (``desc_ready``,
       ``pw_ready``, ``launch_valid``, ``pr_req_ready``, ``pr_rsp_valid``,
       ``l2_req_valid``, ``walk_req_valid``, ``walk_fill_ready``), and so are
       ``l2_link_up`` and ``walk_link_up``. Meshlets accepted and not launched
       are lost, and reads and walks in flight are abandoned. The payload
       buffer keeps its contents, but an access accepted within the last
       eight cycles may or may not have been performed. AHB-Lite keeps
       working: ID answers, and the core registers answer at once with
       ERROR.
     - Descriptors are accepted once ``desc_ready`` rises, two cycles later,
       and wait while the 256-cycle cache sweep runs. ``l2_link_up`` and
       ``walk_link_up`` rise five cycles after the run level, and the block
       holds no credit until the L2 returns them. Payload accesses are
       accepted once their ready rises. Core registers answer ERROR until the
       ``clk`` half of the register block has opened again, a few cycles of
       each clock after the run level rises.
   * - ``hresetn``
     - ``hreadyout`` is high, ``hresp`` OKAY, ``hrdata`` zero and ``irq``
       low, and no transfer is taken. The core keeps running with its
       control values, and the core ports go on as before. A register access
       whose handshake had started is finished by the core, so a write takes
       effect with its data once or not at all.
     - A transfer started in the first ``hclk`` cycle after the release is
       handled normally. The first access waits with ``hreadyout`` low until
       the handshake is idle, and then completes normally. If the core left
       reset while ``hresetn`` was low (at power-up, for example), core
       registers answer ERROR until the ``clk`` half has opened, a few cycles
       of each clock after ``hresetn`` rises.

Test
----

Each copy has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
shifted at 100 MHz on both clocks. ``SCAN_CHAINS_BY_CLOCK`` in
``flow/settings.mk`` puts chains 0 to 14 on ``clk`` and chain 15 on ``hclk``,
and each chain stays within its clock domain. The chains are stitched by
location after global placement, each up the west half of its strip of the
block and back down the east half, so both ends are at the south edge beside
the test pins. Each ``scan_in`` and ``scan_out`` pin has a buffer next to
it.

.. list-table:: Chains
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops, run K
     - Flip-flops, run O
   * - 0 to 14
     - ``clk``
     - 442 or 443 each
     - 442 or 443 each
   * - 15
     - ``hclk``
     - 56
     - 56
   * - All
     - both
     - 6,688
     - 6,688

In shift, ``scan_en`` and ``test_mode`` are held at 1. ``test_mode`` stays at
1 for the whole scan test, which opens every clock gate, holds both run
levels high and keeps the macros' chip enables low, and it is held at 0 in
functional use. The block is timed in two modes only, ``func`` and ``shift``,
so a capture cycle (``scan_en`` low with ``test_mode`` high) is not timed as a
separate mode.

The chains are built from ``SDFH`` flops, which have only a QN output, so
each chain inverts once per flop: a bit comes out of a chain of N flops
inverted when N is odd. The scan step writes the chain list
(``scan_chains.txt``) with the clock, length and order of each chain, and
the floorplan step writes the list of synchronizer flip-flops, which are on
no chain (``scan_excluded.txt``). Both are in the flow's reports folder.
``make scan-flush`` shifts a pattern through all 16 chains of the final
netlist and checks the output of each chain and the order of its flops.

Views
-----

``make views`` builds the views from the final database and GDS of one run
(``6_final.odb`` and ``6_final.gds``) into ``views/`` in the flow's build
folder, and ``make reports`` writes the reports that go with them. The
views handed to the top come from run AC.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - View
     - File
     - Contents and how it is built
   * - GDS
     - ``mtu.gds``
     - The full layout with the filler and decap cells of the final step, as
       sign-off judges it. The fakeram macros have no layout in the kit, so
       the GDS refers to them by name and leaves them empty, as in a stock
       ASAP7 block. The top merges it as it is.
   * - LEF
     - ``mtu.lef``
     - The abstract, class BLOCK, from ``write_abstract_lef
       -bloat_occupied_layers``. Every layer that the block uses is
       obstructed over the whole outline. The pins are the signal pins on M4
       (west and east) and M5 (north and south) and the ``VDD`` and ``VSS``
       straps on M9.
   * - Netlist
     - ``mtu.v``, ``mtu_pg.v``
     - The final flat Verilog netlist with the scan chains stitched, as the
       final step writes it, without and with supply pins. The first serves
       gate-level simulation and flat timing of the top with the SPEF, the
       second LVS.
   * - SPEF
     - ``mtu.spef``
     - Parasitics of the final routing, extracted as sign-off extracts them.
       The kit's extraction rules hold one process corner, which sign-off
       extracts once and times at SS, TT and FF alike, so one SPEF serves
       all three corners.
   * - SDC
     - ``mtu_func.sdc``, ``mtu_shift.sdc``
     - The block's constraints for each mode, read on the final layout with
       its SPEF and written out with all values resolved, so they read
       without the project's scripts. The port budgets are written against
       the clock pin of the register nearest the mean clock arrival, and the
       derates are those of SS with aging. Each exception keeps the reason
       from ``constraints/``.
   * - Liberty
     - ``mtu_SS.lib``, ``mtu_TT.lib``, ``mtu_FF.lib``
     - A timing model of the ports in ``func``, from ``write_timing_model``
       on the final layout and SPEF with the clocks propagated, one corner to
       a session: SS with the aging derate, TT and FF unaged. Every arc is
       measured from the clock pin and so includes the block's insertion
       delay.

Two points about the Liberty models need care. ``write_timing_model`` sets
the SDC's derates aside, so the cell derates of each corner (*Serles-MTU
specification*, Grade change) are scaled into copies of the cell and macro
Liberty that the model is built from, and the 5% net derate enters as wire
resistance scaled by 5% each way in copies of the SPEF. A model adds the
top's load to the last driver only, not to the wire between that driver and
the pin, so an output at the end of a long wire reads early in the model: by
up to 12 ps on ``pr_rsp_data`` on run K and 10.7 ps on run O (``make check-views`` allows 15 ps
for clock-to-output and 5 ps for setup against the flat block). Flat timing
of the top with the netlist and SPEF shows the full figure.
The models are also written without the SDC's input drivers, because the
command would otherwise count a ``BUFx4_ASAP7_75t_L`` into each arc. The
top therefore times its driver at each pin, and derates its own paths only,
not the arcs inside the block.

The Liberty models are enough for the top's own timing. The netlist and SPEF
allow flat timing of the top across the block, which also checks the models.

.. list-table:: Reports
   :header-rows: 1
   :widths: 20 80

   * - Report
     - Contents
   * - Setup and hold
     - Setup at SS with the aging derate and hold at FF unaged, for each mode.
   * - Clock tree
     - Insertion delay and skew of each clock at SS.
   * - Clock layers
     - Every clock segment above the leaf level that lies below M5. The grade
       change requires none.

Estimates
---------

The fakeram macros have a typical timing and power view only. The block's
constraints give them 10% each way, and a further 7% late at SS for aging
(1.177 late, 0.90 early). The figures below rest on those models and are
estimates until real SRAM views replace them.

- Setup and hold on the paths into and out of the macros. The block's worst
  slack covers these paths too: +16.8 ps of setup at SS and +6.2 ps of hold
  at FF on run J, +11.6 ps and +3.5 ps on run K, and +11.5 ps and +8.5 ps
  on run O. The translation stage
  depends on them most, since it starts from 257 ps of aged macro
  clock-to-output (*Serles-MTU specification*, Compare stage).
- The power of the macros, 92.3 mW of the 106.8 mW at the workload on run J,
  92.3 mW of 106.6 mW on run K and 92.3 mW of 106.7 mW on run O. It rests on the fakeram power model and on
  the 3 and 5 mW per macro that the specification assumes for IR analysis.
- The static drop, 1.75% on ``VSS`` on runs J, K and O,
  because it is analysed at that power.

The port timing in the Liberty models does not rest on the macros, because
each port is registered at the boundary.
