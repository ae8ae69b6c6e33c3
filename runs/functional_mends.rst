Layout of the functional mends
==============================

Three functional faults were mended in the RTL (1ced544): the scoreboard
could offer one freed slot twice, a page that faulted once kept faulting
every later miss, and the AHB-Lite port followed a fabric run level that
lagged ``hresetn`` by two edges. The RTL change takes the block through the
whole flow again at the frozen outline. This record gives run AA, that
layout, the one violation its first sign-off found and the ECO that mends
it, and the sign-off of the result.

Run AA
------

``make gds image-final`` at 12 threads in a fresh clone of 1ced544, with
nothing under ``build/`` at the start. The commits up to c51b4b8 change the
testbench, the documents, the own checks and the threshold-voltage ECO, and
no input of an earlier stage, so ``make`` in the same clone at c51b4b8 ran
the VT ECO, the final stage and the GDS again and found every other stage up
to date. ``make signoff`` then ran the whole ``signoff run signoff/mtu.toml``
and the own checks with their bad inputs.

The flow went to GDS in 1 h 56 min, the detailed route's three passes
taking 1 h 25 min of it (peak 32.0 GB). Synthesis gives 50,182 cells against
run Z's 50,266. The route stage's repairs were as before, except that the
translation root gate's enable read 110 ps short of its 40 ps margin after
the second pass and 11.4 ps short after the repair, that is about 29 ps of
slack at the gate as the SDC times it.

The first sign-off
------------------

The first ``signoff run`` on run AA (flow of 1ced544) failed two checks:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 616 s
           fail port_skew/func/SS/clk: 0.066214 ns (at most 0.05555), u_prefetch.cpl_tag[6]_reg/CLK at 0.4329, mean 0.3667; 5 of 708 port registers over
   FAIL  record       20 of 22 items passed, 0 s
           fail excepted_endpoints: 214, recorded as 216 (within 0.02)
           fail exceptions: 11, recorded as 10 (within 0.02)

The five late registers are ``u_prefetch.cpl_tag[0]`` and ``[5]`` to
``[8]``, which take ``l2_cpl_tag`` from the port. They hang on one
``BUFx4f`` split buffer at (104.4, 183.6) um at the end of a chain of six
wire repeaters on the ungated ``clk`` tree that runs from
``clkbuf_1_1_0_clk_regs`` at y = 131 um up to 156, back down to 131 and up
again to 184 um. The chain adds 152 ps between the tree buffer and the split
buffer, where a direct run of 61 um would need two repeaters. The clock
tree stage balanced the port registers on placement parasitics, and the
detailed route of the repeater chain made the rest.

The record check compares the run with ``runs/signoff.csv``. The hold
false path on ``hresetn`` now names the core half's synchronizer alone, so
the SDC has one exception more and two excepted endpoints fewer.
``signoff run --only constrained,exceptions,sdc --record`` renewed those
figures.

The ECO
-------

Moving the registers to another leaf or building the chain again needs a
routed ECO, and every detailed route in this installation routes the
whole block again. The threshold-voltage ECO changes masters only, so it
took the fix (6d61b86). It now finds the port registers of ``clk`` as the
clock tree stage does and swaps the buffers of a late register's clock path
to SLVT, from the leaf up, one cell a round, until every register is within
5% of the period less 8 ps of the mean. Its own reading of the arrivals, at
SS with the aging derate, gave 64.4 ps where sign-off gave 66.2 ps.

.. code-block:: text

   VT ECO: port round 1, 5 of 710 port registers of clk over 47.6 ps, worst 64.4 ps
   VT ECO: port round 2, 0 of 710 port registers of clk over 47.6 ps, worst 41.6 ps
   VT ECO: 5 port clock cells to SLVT, 0 port registers over 47.6 ps, worst 41.6 ps
   VT ECO: hold 3.98 ps after the swaps, tree and port swaps kept

Results
-------

.. list-table:: Run Z against run AA
   :header-rows: 1

   * - Figure
     - Run Z (0e78580)
     - Run AA (1ced544, ECO and checks of c51b4b8)
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - Synthesized cells (logic cells)
     - 50,266 (39,940)
     - 50,182 (39,850)
   * - Setup, func SS aged / TT / FF; shift SS
     - +14.9 / +168.5 / +231.6; +577.2 ps
     - +13.1 / +184.4 / +245.0; +596.0 ps
   * - Hold, SS / TT / FF
     - +21.8 / +13.6 / +6.9 ps
     - +15.6 / +14.5 / +8.5 ps
   * - Port skew, clk at SS (limit 55.6 ps)
     - 38.1 ps
     - 45.5 ps (66.2 ps before the ECO)
   * - Clock transition at TT register pins, as sign-off judges it
     - 32.0 ps
     - 25.7 ps
   * - Clock pins over 40 ps at SS (own check, sign-off extraction)
     - 0 of 8,406, worst 39.3 ps (``make reports``)
     - 0, worst 37.4 ps at ``clkbuf_leaf_36_clk_translate/A``
   * - Wire, power, IR drop
     - 521,985 um, 106.8 mW, 1.75%
     - 519,539 um, 106.8 mW, 1.75%
   * - Final utilization (own check), SLVT share
     - 60.32%, 3.95%
     - 60.23%, 3.50%
   * - Insertion and skew at the clk registers, SS (own check)
     - 416.1 and 143.3 ps
     - 405.2 and 189.3 ps
   * - Non-leaf clock segments below M5 (own check)
     - 228
     - 219
   * - Line and branch coverage, mutants
     - 100% and 100%, 29 of 30 and 19 of 20
     - 99.8% and 99.7%, 29 of 30 and 19 of 20

Run AA signs off at its targets. The clock layer check still fails (219
segments), and the spread inside the gate trees is wider than on run Z
(189.3 against 143.3 ps by the own check, 133.5 ps by sign-off's clock
skew figure), with port skew held by the clock tree stage and the ECO.
Verdict lines are in ``runs/functional_mends_signoff_aa.txt``.

On the same build, ``signoff run signoff/mtu.toml --release`` (its own
``--out``) gives SIGNOFF PASS, ``make views`` with ``make check-views``
passes (setup within 1.8 ps, clock-to-output within 6.3 ps of the flat
block, each faster corner earlier on all 776 arcs), and ``make reports``
writes every report and fails on its clock layer report; the excerpt is in
``runs/functional_mends_handoff_aa.txt``. Run AA is release 1.5.

Not checked or still open
-------------------------

- The own idle-power check could not build the bench on the netlist after
  the testbench change: Verilator 5.046 stopped with an internal error at a
  fork of the fabric reset run. The testbench change of c51b4b8 avoids the
  construct, and run AA's ``make signoff`` ran the check on it.
- The hresetn flop of the AHB-Lite port is listed to the sign-off crossing
  check with scheme ``other``, which takes it on its reason and does not
  verify it, because a synchronizer of one stage is not a scheme the check
  has. Its release is timed with a hold check, and the bench's
  fabric_reset run checks the port at both edges of the reset.
- The comment above the miss lanes' page compare in
  ``rtl/mtu_miss_merge.sv`` said that only fetches that joined before the
  judging cycle get the fault. The fetch compared in the cycle before joins
  in that cycle and gets it, as the documents say. The comment was corrected
  after run AA, in the commit that records it; synthesis reads no comment.
