Clock transition on the tree's own nets at SS
=============================================

Run X (release 1.2, the clean-checkout ``make signoff`` of 02de89f) signs
off with a clock transition of 30.0 ps, which sign-off reads at the
registers' clock pins at TT. The requirement gives 40 ps on the clock nets,
and the hand-off report of run X (``make reports``, clock transition at SS
on sign-off's extraction) reads 17 of 8,406 clock pins over it, all inputs
of tree buffers, the worst at 55.9 ps. This record traces those pins to
their cause on run X's databases, gives the flow change made for them
(0968893), and the runs that judged it.

Where the transition comes from
-------------------------------

Fifteen of the seventeen pins are the inputs of the leaf buffers
``clkbuf_leaf_15`` to ``clkbuf_leaf_29`` of ``clk_payload``, which stand in
a column at x = 133 um, y = 65 to 80 um. One ``BUFx12f``,
``clkbuf_3_1__f_clk_payload``, drives all of them from (108.2, 73.2) um,
25 um to the west, where the builder formed its cluster. The other two are
inputs of ``clk_miss`` tree buffers behind ``clkbuf_1_1_0_clk_miss``, which
drives four buffers spread over 13 by 37 um from one end.

Every clock net of run X, placement parasitics of the clock tree stage
(``4_cts.odb``) against sign-off's extraction at SS (``6_final.odb``),
worst input transition of the net (a probe of run X's databases):

.. list-table:: Worst input transition by net, run X
   :header-rows: 1

   * - Net
     - Driver, loads
     - Clock tree stage (ps)
     - Sign-off, SS (ps)
   * - ``clknet_3_1__leaf_clk_payload``
     - BUFx12f, 15 leaf buffers
     - 39.9
     - 55.9
   * - ``clknet_1_1_0_clk_miss``
     - BUFx12f, 4 tree buffers
     - 34.0
     - 48.6
   * - ``clknet_3_5__leaf_clk_payload``
     - BUFx12f, 16 leaf buffers
     - 41.7
     - 39.5
   * - ``clknet_3_7__leaf_clk_payload``
     - BUFx12f, 13 leaf buffers
     - 37.2
     - 39.3
   * - ``clknet_leaf_139_clk_miss``
     - BUFx8, 8 registers
     - 34.4
     - 39.0

Of 1,092 clock nets, six read more than 1.2 times their placement figure at
sign-off and 100 less than 0.9 times it. The two that break the limit are
the ones the detailed route lengthened: ``clknet_3_1__leaf_clk_payload``
has 63.2 um of wire for a span of about 40 um, since it leaves its driver
northward on M5 to y = 86.7 um, crosses 25.2 um on M6 and comes back down
the column (M5 29.0, M6 26.0, M3 5.6, M2 1.8, M4 0.8 um); its neighbour
``clknet_3_5__leaf_clk_payload`` of the same shape runs straight on M6
(43.2 um) and reads 39.5 ps. ``clknet_1_1_0_clk_miss`` has 82.1 um. The
global routes do not show the detour: read with the guides, every clock net
of run X is under 31.6 ps after the global route repair.

The driver is not what is short. With ``clkbuf_3_1__f_clk_payload`` and
``clkbuf_1_1_0_clk_miss`` swapped to SLVT on run X's final database (same
extraction), the worst pins read 53.6 and 46.3 ps (from 55.9 and
48.6 ps), while the first driver's own output went from 29.1 to 24.9 ps:
the wire makes most of the transition. A wire that long belongs on the light side of
the buffer, the net into its one input pin, and the clock tree stage had
nothing that reads a tree buffer's input: the VT ECO read register clock
pins only, and the clock net repair only wires over 40 um.

The change
----------

- The clock tree stage (``flow/tree_slew.tcl``, after the port registers'
  last balancing) takes each tree net whose loads are all tree buffers and
  whose worst input is over ``CTS_TREE_SLEW`` = 30 ps on placement
  parasitics at SS, and moves its driver to the centre of its loads, or half
  the way; a move stays only where the worse of the buffer's two nets (its
  own and the one into it) improves. Leaf nets, the root gates and the root
  are not moved. Up to ``CTS_TREE_SLEW_ROUNDS`` = 8 rounds.
- The VT ECO takes the driver of any tree cell input over ``VT_TREE_SLEW`` =
  38 ps at SS (the flow's own extraction of the routes) to SLVT, and undoes
  all such swaps if hold at SS or FF then stands under its 3 ps margin.

Runs
----

Experiments C and D start from run X's placement (``3_scan.odb``) at 6
threads; run X's own figures are at 12. Slack is the flow's view, which
holds the root gates' enables to the period less 40 ps.

.. list-table:: Clock tree and global route, run X's placement
   :header-rows: 1

   * - Figure
     - Run X
     - C: moves after the last port balancing
     - D: moves before the final port rounds
   * - Tree nets over 30 ps, placement parasitics
     - 46 (worst 40.8)
     - 22 (worst 38.1), 43 moves
     - 20 (worst 38.1), 46 moves
   * - Port registers of clk, widest from their mean, placement parasitics
     - 27.7 ps
     - 39.1 ps
     - 62.4 ps after the moves, 69.6 ps after the three final rounds
   * - Hold buffers (fast and slow sessions)
     - 3,368 + 214
     - 3,176 + 292
     - stopped
   * - Worst setup after the global route repair
     - -4.26 ps (translation gate enable), +9.68 ps data
     - -12.99 ps (translation gate enable), +8.40 ps data
     - stopped
   * - Worst tree net input, global routes with guides
     - 31.6 ps
     - 31.9 ps
     - stopped

D was stopped after its clock tree stage: moved ahead of the final rounds,
the port balancing did not settle (40.8, 74.6 and 69.6 ps over three
rounds). C is the committed order. Its translation gate enable reads
-12.99 ps against a required time 40 ps early, that is +27 ps as sign-off
times it; run X read +35.7 ps there at the same stage and +69.8 ps at
sign-off. The global routes read both trees alike, so only a detailed route
can judge the change: run Y.

The VT ECO's new step, run on run X's detailed routes (``5_route.odb``):
five tree drivers to SLVT (the nets above at 55.9, 39.5, 39.3, 38.4 and
48.6 ps on the flow's extraction), 57 setup swaps in place of run X's 26,
worst setup +11.64 ps (run X +11.21), worst hold 3.80 ps (run X 5.03), over
the 3 ps margin, so the tree swaps stay.

Run Y
-----

The clean-checkout ``make signoff`` of 0968893 at 12 threads
(``/var/cache`` clone, nothing under ``build/`` at the start). Its clock
tree stage is experiment C to the picosecond (43 moves, 22 tree nets over
30 ps, worst 38.1 ps, port registers' widest 39.1 ps, 3,176 + 292 hold
buffers, -12.99 ps at the global route repair). The VT ECO found no tree
input over 38 ps and no path under its setup margin, and swapped nothing.

.. list-table:: Clock inputs at SS, worst by net, after the detailed route
   :header-rows: 1

   * - Figure
     - Run X
     - Run Y
   * - First detailed route, flow extraction: nets over 40 / 38 / 35 ps
     - 2 / 7 / 18
     - 1 / 1 / 8
   * - Worst tree buffer input, first detailed route
     - 55.9 ps
     - 37.7 ps
   * - Final, sign-off extraction (``make reports``): pins over 40 ps
     - 17 of 8,406, worst 55.9 ps, all tree buffer inputs
     - 2 of 8,406, worst 43.3 ps, both register clock pins
   * - Worst tree buffer input, final, sign-off extraction
     - 55.9 ps
     - 37.3 ps (``clkbuf_0_hclk_registers/A``)

The two pins over the limit on run Y are ``u_miss_merge.entry_page[15][17]_reg``
and ``[15][22]``, the far end of ``clknet_leaf_139_clk_miss`` (a ``BUFx8``
and eight loads); run X read 39.0 ps there. The VT ECO mends register clock
pins from ``VT_CLOCK_SLEW``, which stood at 45 ps because sign-off judges
the clock transition at TT. With that driver in SLVT the flow's extraction
reads 39.3 ps at both pins (a probe on run Y's final database), and
``VT_CLOCK_SLEW`` is 38 ps from aa2293a: run Y2 below.

Sign-off of run Y against run X (``make signoff``, verdict lines in
``runs/tree_slew_signoff_y.txt``):

.. list-table:: Sign-off, run X and run Y
   :header-rows: 1

   * - Figure
     - Run X (02de89f)
     - Run Y (0968893)
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - Setup, func SS aged / TT / FF; shift SS
     - +11.2 / +160.9 / +225.8; +569.5 ps
     - +14.9 / +168.5 / +231.6; +577.2 ps
   * - Hold, SS / TT / FF
     - +18.6 / +14.7 / +7.0 ps
     - +21.8 / +13.6 / +6.9 ps
   * - Port skew, clk at SS (limit 55.6 ps)
     - 30.2 ps
     - 38.1 ps
   * - Clock transition at TT register pins, as sign-off judges it
     - 30.0 ps
     - 34.0 ps (``entry_page[15][17]_reg``)
   * - Data pins over 60 ps, SS, TT, FF
     - 0, 0, 0
     - 0, 0, 0
   * - Wire, power, IR drop
     - 522,588 um, 106.8 mW, 1.75%
     - 521,985 um, 106.8 mW, 1.75%
   * - Final utilization (own check), SLVT share
     - 60.33%, 3.94%
     - 60.32%, 3.95%
   * - Insertion and skew at the clk registers, SS (own report)
     - 422.1 and 145.5 ps
     - 416.1 and 143.3 ps
   * - Hold buffers
     - 3,582
     - 3,468
   * - Non-leaf clock segments below M5 (own check)
     - 218
     - 228

The port registers' spread rose by 7.9 ps as the moves foretold at the
clock tree stage, and stays inside its limit. The clock layer count is
within the spread of earlier runs (162 to 246); the moves did not change
what makes it.

On the same build, ``signoff run signoff/mtu.toml --release`` (its own
``--out``) gives SIGNOFF PASS, and ``make views`` with ``make check-views``
passes (setup within 2.1 ps, clock-to-output within 6.4 ps of the flat
block). Run Y is release 1.3.

Run Y2
------

Run Y's databases up to the detailed route (``5_route.odb``, made by
0968893), and from the VT ECO on the flow of aa2293a at 8 threads:
``make signoff`` in a fresh clone of aa2293a with run Y's stage products
copied in, so that make started at the VT ECO. aa2293a changes only
``VT_CLOCK_SLEW``, which no stage before the VT ECO reads, so a clean run of
aa2293a at 12 threads is expected to reach the same routes; that run is not
made, and run Y2 is not a clean-checkout run.

The VT ECO swapped one cell, ``clkbuf_leaf_139_clk_miss`` to SLVT, and kept
hold at 5.05 ps (flow view). Sign-off: SIGNOFF PASS, 28 checks, with
setup, hold and port skew as run Y (+14.9 ps at SS aged, +6.9 ps at FF,
38.1 ps) and the clock transition at TT register pins 32.0 ps (run Y 34.0).
``make reports``: **no clock pin over 40 ps at SS**, worst 39.3 ps at
``u_miss_merge.entry_page[15][17]_reg`` (run Y 43.3 ps), then 37.3 ps at
``clkbuf_0_hclk_registers/A``. The own checks (four-state reset, SLVT
share 3.95%, utilization 60.32%, clock tree 416.1 and 143.3 ps, scan flush,
idle power 10.5%) pass as on run Y, and the clock layer check fails at 228
segments.

Run Z
-----

The clean-checkout run of the VT ECO setting: ``make signoff`` in a fresh
clone of 0e78580 (the flow of aa2293a; the commits after aa2293a change
documents only), with nothing under ``build/`` at the start, 12 threads.
Its stages up to the detailed route reproduce run Y (wire 521,984.8 um,
setup, hold and port skew to the tenth of a picosecond), as the pinned
thread count should, and its VT ECO swaps the one cell that run Y2's did,
``clkbuf_leaf_139_clk_miss`` to SLVT, with hold at 5.05 ps (flow view).

.. list-table:: Sign-off and reports, run Y and run Z
   :header-rows: 1

   * - Figure
     - Run Y (0968893)
     - Run Z (0e78580)
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - Setup, func SS aged / TT / FF; shift SS
     - +14.9 / +168.5 / +231.6; +577.2 ps
     - +14.9 / +168.5 / +231.6; +577.2 ps
   * - Hold, SS / TT / FF
     - +21.8 / +13.6 / +6.9 ps
     - +21.8 / +13.6 / +6.9 ps
   * - Port skew, clk at SS (limit 55.6 ps)
     - 38.1 ps
     - 38.1 ps
   * - Clock transition at TT register pins, as sign-off judges it
     - 34.0 ps
     - 32.0 ps
   * - Clock pins over 40 ps at SS, sign-off extraction (``make reports``)
     - 2 of 8,406, worst 43.3 ps
     - **0 of 8,406, worst 39.3 ps** (``u_miss_merge.entry_page[15][17]_reg``)
   * - Data pins over 60 ps, SS, TT, FF
     - 0, 0, 0
     - 0, 0, 0
   * - Wire, power, IR drop
     - 521,985 um, 106.8 mW, 1.75%
     - 521,985 um, 106.8 mW, 1.75%
   * - Final utilization (own check), SLVT share
     - 60.32%, 3.95%
     - 60.32%, 3.95%
   * - Insertion and skew at the clk registers, SS (own report)
     - 416.1 and 143.3 ps
     - 416.1 and 143.3 ps
   * - Non-leaf clock segments below M5 (own check)
     - 228
     - 228

So the clock transition meets the requirement's 40 ps at every clock pin at
SS on a clean-checkout run, and the figures that run Y2 gave on run Y's
routes are those of a clean run. The own checks pass as on run Y except the
clock layer check (228 segments). Verdict lines are in
``runs/tree_slew_signoff_z.txt``.

On the same build, ``signoff run signoff/mtu.toml --release`` (its own
``--out``) gives SIGNOFF PASS, ``make views`` with ``make check-views``
passes (setup within 2.1 ps, clock-to-output within 6.4 ps of the flat
block, each faster corner earlier on all 776 arcs), and ``make reports``
writes every report and fails on its clock layer report; the excerpt is in
``runs/tree_slew_handoff_z.txt``. Run Z is release 1.4.
