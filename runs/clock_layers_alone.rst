Clock layers: the non-leaf clock nets routed alone
=================================================

The clock layer report has stayed between 162 and 246 segments below M5 on
every routed run since the clock nets that drove both tree cells and
register pins were split (run K, 179). The breakdown of run P
(``runs/route_seventh_pass.rst``) found most of them at the tree cells'
pins: via stacks set off from the pin by 0.4 to 3.5 um, and sibling pins
joined on M2 to M4. This run tests whether routing the non-leaf nets
before the signals would remove them. The installed detailed router has no net
order, but it keeps a net whose wiring is marked fixed, so the non-leaf
nets could be routed first in a session of their own and handed to the
full route as fixed wiring. Before building that, this run measures the
best such an order could give: the non-leaf nets routed with nothing else
on the die.

``make clock-layers-alone`` takes the global-routed database
(``5_global_repair.odb``), keeps the non-leaf clock nets as
``scripts/check_clock_layers.py`` defines them, the cells on them, the
macros and the tap cells, with their global routes, removes every other
net and cell (``scripts/clock_tree_alone.py``), routes what is left with
the route stage's layers, adjustments and iterations
(``flow/route_clock_alone.tcl``) and judges the result with the clock layer
check.

Run W2 is that target on run W's global routes (the clean-checkout
``make signoff`` of d15986c).

.. list-table:: Non-leaf clock segments below M5
   :header-rows: 1

   * - Routed
     - Segments below M5
     - Nets with segments
     - Median and longest segment (um)
   * - With every net (run W, final database)
     - 208 (143 on M4, 44 on M3, 21 on M2; 265.9 um)
     - 98
     - 0.91; 37 over 2 um
   * - Non-leaf nets alone, on run W's global routes (run W2)
     - 59 (36 on M4, 15 on M3, 8 on M2; 41.9 um)
     - 41
     - 0.60; 1 over 2 um (5.6 um)

Run W2 kept 289 non-leaf nets and the 1,092 cells on them (tree buffers and
root gates) and removed
86,990 nets and 84,940 cells. The route took 39 minutes at three threads
and 10.2 GB, and ended with no routing violations; the same steps by hand
at two threads gave the same 59 segments. The non-leaf nets carry 2,463.5
um on M5, 1,573.3 um on M6 and 207.7 um on M7, and 35.9, 72.4 and 71.6 um
on M2, M3 and M4.

Two findings follow.

- With every other net gone, the router still leaves 59 segments below M5
  on 41 nets. They are the via stacks at the tree cells' pins: the router
  climbs from the M1 pin through M2, M3 and M4 with a step of mostly 0.5
  to 1 um on the way (median 0.60 um), just past the check's 0.5 um
  allowance. 28 of them are the very segments of run W's final layout.
  With only the power grid, the macros and the tap cells left beside the
  tree, it is the router's own pin access and via placement that puts
  them there, so no net order of this flow removes them; that would take
  a stacked via straight over the pin, which this router did not choose
  even with the die empty.
- The other 149 segments of run W (about 224 um, the long ones among them)
  appear only when the signals are routed too. A clock-first route, with
  the non-leaf nets routed alone and handed to the full route as fixed
  wiring, could remove most of them: about 208 down to about 60 is the
  most it can give. It is not built yet; the installed router keeps a
  net whose wiring is marked fixed, so it is the next attempt.

This is the third attempt at the clock layers after the split of mixed
nets (run K, 365 to 179) and one free site beside each tree cell (no
change, ``runs/route_fifth_pass.rst``). The clock layer report stays open
in ``signoff/pending`` with run W's 208 and this floor of 59.

Run Y's segments by distance from the pin
-----------------------------------------

``scripts/clock_layer_reach.py`` on run Y's final database (the
clean-checkout ``make signoff`` of 0968893, ``runs/tree_slew.rst``) takes
each of the 228 segments that ``scripts/check_clock_layers.py`` reports and
measures how far it reaches past the nearest pin of its own net (the check
allows 0.5 um):

.. list-table:: Run Y, non-leaf clock segments below M5 by reach past the nearest pin
   :header-rows: 1

   * - Reach past the pin (um)
     - Segments
     - Wire (um)
   * - 0.5 to 1
     - 105
     - 73.3
   * - 1 to 2
     - 65
     - 81.9
   * - 2 to 5
     - 51
     - 124.9
   * - over 5
     - 7
     - 26.4

By layer and pin they are 146 on M4, 40 on M3 and 16 on M2 at the input of
a tree cell, and 26 at its output or at a clock gate's pins. So nearly all
of them are the last few microns into a tree cell's input, not trunk
wiring.

One of them shows how the router gets there.
``clkbuf_2_0__f_clk_prefetch/A`` lies at x = 99.73 um. The global route
(``5_route.guide``) brings the trunk down on M5 in the next column of
routing cells (x = 100.32 to 100.89 um), crosses to the pin's cell on M6
and gives the pin's cell M1 to M5 for the stack. The detailed router
instead leaves M5 at the trunk's westmost track (x = 100.332 um) and runs
0.60 um on M4 to the stack over the pin: two vias fewer than the planned
M6 crossing, and 0.57 um past the allowance. The router has no per-net
layer range or layer cost to forbid that, so the crossing stays wherever
the trunk's column and the pin's column differ.

A scratch reroute of the 289 non-leaf nets on run Y2's routes, with every
other net held as special wiring as the sign-off command's closing notes
describe for ECOs, took 19.6 GB at three threads and was still in its
second pass of the detailed router after 40 minutes (676 violations after
the first). It was stopped so as not to share the memory with the
clean-checkout run's detailed route, and it gave no figure. Such a
reroute lets the tree nets keep their own room only; the tracks over the
pins that signals hold stay held, so on its own it is not expected to
go below the 59 of run W2.
