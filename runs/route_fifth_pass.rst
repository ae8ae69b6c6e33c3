Fifth routed pass: balanced tree and a slew repair after the setup repair
=========================================================================

Run K rebuilt the block from the synthesis of 4b4e2e8 with the flow of
d25c6fa and 8115ebd: the clock tree of *Clock tree balanced across the root
gates* (variant p), hold in two sessions as before, the global route stage
as in run J, and a new stage (``flow/global_repair.tcl``) between global and
detailed routing. Detailed routing took 41 minutes at 12 threads (28.5 GB
at most), then the threshold-voltage ECO, fill and GDS. The recorded whole
sign-off run is ``signoff run signoff/mtu.toml -D flow=flow_k -j 14
--record``.

Slew misses left by the setup repair
------------------------------------

The global route stage ends with a setup repair, which removed 77 buffers
and rerouted its nets. Its own electrical report then read 113 slew misses
on the global-route estimates, up to 133.5 ps, mostly in the miss-merge
table (``u_miss_merge._31088_/A1`` and repair buffers such as
``wire33851``). Every one of them goes into detailed routing unrepaired.

``flow/global_repair.tcl`` reads the database again, routes it afresh,
repairs slew on those routes and then setup with the buffers kept
(``-skip_buffer_removal``). A first version without the setup repair found
73 slew misses and fixed them, but the fresh routes moved setup to -73.7 ps
(``u_translate.fill_page_q[3]_reg/D``, the endpoint that the stage before
had taken from -221.5 ps to its margin). With the setup repair in the same
incremental round, setup was back at +10.3 ps after 59 resizes and 8
buffers, and 36 report lines stayed over at the estimates.

Correlation of estimates and extraction
---------------------------------------

``scripts/correlate_parasitics.py`` compares the estimates of the final
global routes (``5_global_repair.spef``) with the extraction of the final
layout (``6_final.spef``), net by net. The threshold-voltage ECO and fill
change no signal net.

.. list-table:: Extracted over estimated, run K, 86,953 nets
   :header-rows: 1

   * - Estimated wire C
     - Nets
     - C ratio, median
     - C ratio, 90th percentile
     - R ratio, median
   * - under 2 fF
     - 70,785
     - 0.69
     - 1.07
     - 0.73
   * - 2 to 5 fF
     - 12,460
     - 0.99
     - 1.23
     - 0.89
   * - 5 to 10 fF
     - 3,523
     - 1.01
     - 1.24
     - 0.92
   * - 10 to 20 fF
     - 185
     - 1.04
     - 1.20
     - 0.96

The estimates are right on the median and the tail is 20 to 24% over, which
is where the slew misses are. The margin of the repair on placement
parasitics before global routing stays at 27%, and the repair on the final
global routes now takes the tail's 20% (``ROUTE_REPAIR_SLEW_MARGIN``), in
two rounds (run L).

Results
-------

.. list-table:: Run J against run K, recorded sign-off runs
   :header-rows: 1

   * - Figure
     - Run J
     - Run K
   * - Verdict
     - OPEN, 27 pass, electrical open
     - OPEN, 27 pass, electrical open
   * - Setup, func SS aged
     - +16.8 ps
     - +11.6 ps
   * - Hold, func FF
     - +6.2 ps
     - +3.5 ps (+2.7 ps at SS, ``scan_in[10]``)
   * - Slew misses SS / TT / FF
     - 80 / 5 / 3, worst 107.8 ps
     - 40 / 1 / 1, worst 91.6 ps (``wire19488/A``)
   * - Clock transition
     - 38.8 ps (TT)
     - 35.4 ps (TT)
   * - Port skew, ``clk``, SS
     - 45.8 ps
     - 40.1 ps
   * - Static IR drop, worse rail
     - 1.75%
     - 1.75% (``VSS``)
   * - Power at the workload
     - 106.8 mW
     - 106.6 mW
   * - Clock insertion and skew, ``clk`` registers, SS (``make clock-tree``)
     - 372.4 and 174.5 ps
     - 417.2 and 145.3 ps
   * - Non-leaf clock segments below M5 (``make check-clock-layers``)
     - 365
     - 179
   * - Final utilization
     - 60.29%
     - 60.17%
   * - SLVT share
     - 3.61%
     - 3.84%

Of the 40 slew misses at SS, 17 were already over on the estimates of the
final global routes, and all but three are within 8 ps of the limit. The
threshold-voltage ECO took 94 cells to SLVT (49 drivers of slew misses, 45
cells of setup paths) and left 40 pins over on its own extraction.

The global router applies ``set_routing_layers -clock M5-M7`` in two
parts: the top layer to every clock net, which changes nothing here since
signals stop at M7 too, and the bottom layer only to nets that it takes for
non-leaf, that is clock nets with no register clock pin on them. Leaf nets
are therefore free to use M2 to M7, and a net that drives tree cells and
registers alike counts as a leaf there while our check counts it as
non-leaf. The clock layer report fell from 365 to 179 segments once no clock
net drives both tree cells and register pins. The segments left are short: the
median is 0.72 um, 28 are over 2 um and one is 30 um, 122 of them on M4.
They are the detailed router's jogs from the tree cells' M1 pins to the
vertical M5 tracks, over the 0.5 um allowance, on 80 nets of every kind
(trunk, H-tree, balance and split buffers). One free site beside each tree
cell did not remove them.

The worst miss shows what the rest are. ``wire19489`` (``BUFx2``, SLVT after
the ECO) drives ``wire19488`` 19 um to the south, in the north band at
x = 75 um, but the route is 2.7 kohm and 12.4 fF, about 60 um of M2 and M3.
The estimate of the final global route already had 11.0 fF and 91 ps there,
so the detour comes from global routing, and the repair on those routes
neither buffered the wire nor could mend it by sizing the driver, since the
wire's own RC sets the slew. 84 nets with more than 1 fF estimated read over
1.5 times their estimate after extraction. The cause to work on next is the
routing congestion in the north and middle bands around the miss-merge
table, before global routing, not a larger margin.

Run L: two rounds with the correlated margin
--------------------------------------------

Run L took run K's database from the global route stage and repaired the
final global routes in two rounds, each with a 20% slew margin (the tail of
the correlation above) under a utilization cap of 61.5%
(``ROUTE_REPAIR_ROUNDS`` 2, ``ROUTE_REPAIR_SLEW_MARGIN`` 20). The first
round buffered 354 nets (621 buffers), the second 124 (186), and the setup
repair after the second round stopped at -9.1 ps on the estimates (RSZ-0062).
48 report lines stayed over the real limit after each round, most on nets
between two repair buffers, such as ``wire17999`` (``BUFx2``) driving
``wire17998`` 23 um away in the north band at x = 58 um, which the repair
neither splits nor sizes. After detailed routing (38 minutes) the
threshold-voltage ECO took 183 cells to SLVT, 149 of them for setup.

.. list-table:: Run K against run L, sign-off ``--only electrical,slack,clocks`` for run L
   :header-rows: 1

   * - Figure
     - Run K
     - Run L
   * - Slew misses SS / TT / FF
     - 40 / 1 / 1, worst 91.6 ps
     - 29 / 2 / 0, worst 89.9 ps (``wire17998/A``)
   * - Setup, func SS aged
     - +11.6 ps
     - +10.8 ps
   * - Hold, func SS and FF
     - +2.7 and +3.5 ps
     - +1.0 and +4.1 ps
   * - Port skew, ``clk``, SS
     - 40.1 ps
     - 47.7 ps
   * - Clock transition, TT
     - 35.4 ps
     - 36.3 ps
   * - Final utilization
     - 60.17%
     - 60.31%
   * - Clock layer segments below M5
     - 179
     - 185

Run L was judged by those three groups only, not by a whole sign-off run.
The margin took 11 misses off at SS for 0.14 points of utilization, and the
misses that stay are the same kind of net as on run K. It is not the flow's
default: the gain is small, port skew came 7.6 ps nearer its limit, and the
clean-checkout run of this pass was already under way on run K's settings.
Three attempts at the data slew (the threshold-voltage ECO from run J, the
repair on fresh global routes from run K, the correlated margin of run L)
have not closed it; its cause, detours of global routing in the crowded
north and middle bands, is the next work.

Run M: the clean-checkout make signoff
--------------------------------------

Run M is ``make signoff`` on a fresh clone of commit 1b1d15a, with an empty
build folder and the default eight threads, followed there by ``make views
check-views`` and ``make reports``. It uses run K's settings, but placement
at eight threads came out differently from run K's at twelve, and the trees
did too: before padding the intake gate's tree was the latest by 25 to 87
ps. With the 10 ps window of that commit the padding leapfrogged, every
round making a padded tree the new latest, and stopped at the round limit
with 57 buffers and the port registers at a mean of 563 ps instead of
about 440 ps. The root gates' enables, launched from the ungated tree,
then missed by 88 ps at the start of the repair on the final global routes.
The window is 20 ps from the commit after run M (design review row C4); no
run has tested it yet.

.. list-table:: Run M, recorded by ``make signoff`` in the clone
   :header-rows: 1

   * - Figure
     - Run M
   * - Verdict
     - SIGNOFF FAIL, 26 pass, slack failed, electrical open
   * - Setup, func SS aged
     - +0.96 ps (``walk_fill_valid``)
   * - Hold, func FF
     - -0.26 ps on one endpoint (``u_miss_merge.place_used[21]_reg/SI``)
   * - Slew misses SS / TT / FF
     - 47 / 6 / 5, worst 82.3 ps at ``clkbuf_4_15_0_clk_miss/A``, the input
       of a tree buffer
   * - Port skew, ``clk``, SS
     - 32.7 ps
   * - Clock transition, TT
     - 24.4 ps
   * - Clock insertion and skew, ``clk`` registers, SS
     - 531.4 and 164.7 ps
   * - Hold buffers
     - 3,893
   * - Clock layer segments below M5
     - 200
   * - Final utilization, SLVT
     - 60.31%, 3.94%
   * - IR drop, power
     - 1.75%, 106.9 mW
   * - ``make check-views``
     - pass
   * - Clock transition at SS (``make reports``)
     - 9 pins over 40 ps, worst 82.3 ps at ``clkbuf_4_15_0_clk_miss/A``

The excerpt of run M's reports is in ``route_fifth_pass_handoff_m.txt``.
Run K's figures therefore stand for a database built stage by stage, and a
clean checkout of the same flow does not give them. The flow's results
depend on the thread count from placement on.
