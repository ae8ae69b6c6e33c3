Miss-merge table pipelined for placement
========================================

The placement at full size (``make place``, ideal clocks, SS with the aging
derate) missed setup by up to 167 ps at 1,179 endpoints, almost all of them
in ``u_miss_merge``:

.. code-block:: text

   group                wns_ps       tns_ps    failing
   clk                  -166.7     -74231.7       1179
   u_miss_merge.entry_count[0][17]_reg/D (SDFHx1_ASAP7_75t_L) 1059.05 1225.80 -166.75 (VIOLATED)
   u_miss_merge.fault_tag_q[3]_reg/D (SDFHx1_ASAP7_75t_L) 1058.87 1223.25 -164.39 (VIOLATED)
   u_miss_merge.entry_page[14][5]_reg/D (SDFHx1_ASAP7_75t_L) 1053.22 1216.13 -162.91 (VIOLATED)

The worst path started at a place's select register, went through the
64-to-1 read of the place storage, the state of the place's entry and the
fault decision, and ended at an entry's count. That is about 20 levels of
logic, and it crossed the table three times, which cost about 25 wire
buffers. A unit synthesis of the table without wires gave 229 ps of slack,
so the wires took about 400 ps. The other failing families were the same
kind: the 16-entry page compare feeding the allocation and the entry page
registers, and the serving stage feeding ``replay_fetch``.

Fix
---

We pipelined the table so that each step that spans it starts and ends in
flip-flops (*Serles-MTU translation cache and miss-merge table*):

- The page compare moved to cycle 5, against the probe page that the cache
  now passes to the table. Its match, entry number and found flag are
  registered, so the miss lane in cycle 6 is a gate or two.
- The free place and the free entry of each lane are chosen a cycle ahead.
  The pages and fetch words are written into the offered entries and
  places in every cycle, so only the used flags and entry states wait for
  the miss.
- Places are served in four stages (pick, read, page, route) instead of
  two, and each stage moves on only when the next one was empty, so no
  stall crosses the table. The pick sees a registered view of the entry
  states.
- The walk request register is loaded a cycle after the entry is picked.
- The entry states are one-hot.
- The root gate enable is a registered activity flag and the cache's miss
  flags. The copy of ``link_up`` moved to the ungated clock.

The hit path, the fill latency from the walker port and the entry
reservation window are unchanged. A replay now reads its set in cycle W+10
after a fill taken at edge W (W+7 before), and a walk request leaves from
cycle 9 (8 before). The pipeline model follows the RTL and passes.

The fifth run below failed on a path at the table's edge. The fill's page
register in the cache is fed by the table's 16-way page mux, so the placer
put it toward the table, and its output then crossed back to the tag compare
beside the macros (``u_translate.fill_page_q[35]_reg`` to
``u_translate.hit_data[0][36]_reg``, -20.2 ps). The cache now registers the
fill's page again in the fill's read cycle, and the compare, the held fill
and the write take the copy.

Results
-------

Each run is ``make place FLOW_BUILD=build/flow_mm`` on 4 threads (about 8
minutes from synthesis). Slack in ps, ideal clocks, SS with the aged
derates:

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS
     - TNS
     - Failing
     - Worst in ``u_miss_merge``
     - ``u_translate.hit_data``
     - Worst run-gated output
   * - Before
     - -166.7
     - -74,231.7
     - 1,179
     - -166.7
     - -49.1
     - -97.8
   * - Lanes a cycle ahead, three serving stages
     - +1.5
     - 0
     - 0
     - +17.1
     - +5.4
     - +27.4
   * - Registered lane match, page stage
     - +2.0
     - 0
     - 0
     - +44.3
     - +2.7
     - +5.4
   * - Writes into offered entries and places, registered enable
     - -41.0
     - -167.7
     - 5
     - +86.2
     - +4.6
     - -41.0
   * - Same logic, comments only
     - -20.2
     - -293.3
     - 26
     - not read
     - -20.2
     - -13.6
   * - Fill page copy in the cache (outline held, see below)
     - -102.4
     - -499.4
     - 32
     - +47.4
     - +27.8
     - -102.4

The table no longer limits the block. Inside it the worst endpoint is now
``u_miss_merge.fill_ready_q_reg``, behind the walker's 610 ps input budget.
A unit synthesis without wires gives at least 468 ps of slack on every
path between the table's own registers, against 229 ps before. At synthesis the table
has 24,896 cells (24,620 before), 3,047 flip-flops (2,659) and 2,982 um2
(2,899), and the cache 3,616 cells with 478 flip-flops (3,497 and 442).

What fails now is mostly the outputs that are ANDed with the core run
level, from the reset synchronizer in ``u_clock_reset`` to the ports:

.. code-block:: text

   l2_link_up (output)                   471.00  573.35 -102.35 (VIOLATED)
   l2_req_valid (output)                 471.00  571.89 -100.89 (VIOLATED)
   walk_fill_ready (output)              471.00  554.02  -83.02 (VIOLATED)
   walk_req_valid (output)               471.00  521.49  -50.49 (VIOLATED)
   walk_link_up (output)                 471.00  516.52  -45.52 (VIOLATED)
   launch_valid (output)                 581.00  616.50  -35.50 (VIOLATED)

The run level is also the synchronous reset of every unit, so
``repair_design`` builds one large tree for it, and the north ports hang
about 500 ps down that tree while their budget leaves 471 ps. These paths
moved by up to 130 ps between placements of nearly the same netlist, which
is why the block WNS swings from +2.0 to -102.4 ps while the table's own
figures improve. A separate run-level net for the port gates is the likely fix and
belongs to the clock and reset unit. The payload's
``response_buffer`` (-5.9 ps) also fails in the last run.

The fill page copy adds 36 flip-flops, which moves the outline that the
floorplan derives from the cell area from 162.648 x 259.200 um to 162.648 x
261.360 um. At that outline the power grid stage stops with
``[ERROR PSM-0069] Check connectivity failed on VDD``. The last run held the
outline at 162.648 x 259.200 um with ``FLOOR_CORE_SIZE``, the value of the
earlier runs, and came out at 58% utilization.

Not checked here: the clock tree, routing and hold at FF. Repair stops at
zero slack, so most endpoints sit just above it and the figures inside the
table say only that it no longer limits the block.
