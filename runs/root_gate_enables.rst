Root gate enables: the margin that placement could not see
==========================================================

Run W (the clean-checkout ``make signoff`` of d15986c) missed setup by
2.82 ps on one endpoint, the enable of the translation cache's root clock
gate (``u_clock_reset.u_gate_translate.u_icg/ENA``). This record traces
the miss to its cause on run W's databases, gives the flow change made for
it, and the runs that judged it.

Where the margin went
---------------------

The root gates stand beside the clock root at the south edge (doc/spec.rst,
*Clock tree and gating*), so the tree reaches their clock pins about 50 ps
after the port, while the registers that form their enables see the clock
about 400 ps later: 443 ps at ``u_miss_merge.buffer_entry[3]_reg``, whose
``clk_miss`` branch passes four balance buffers and four trunk buffers. An
enable formed in the north band then crosses the die to its gate. Run W's
sign-off path at SS, aged:

.. list-table:: The missing path on run W (sign-off extraction, SS aged)
   :header-rows: 1

   * - Part
     - ps
   * - Launch clock at ``buffer_entry[3]_reg``
     - 443
   * - Clock to output
     - 70
   * - Seven repeaters from the register to the fill buffer's mark select
     - 171
   * - Mark select and fill valid (``u_miss_merge``, five cells)
     - 150
   * - Two-level OR of the enable terms (``u_translate``, OR4x1, OR5x1, BUFx6f)
     - 106
   * - Six ``BUFx12f`` over 160 um south to the gate
     - 125
   * - ``AO21`` with the core reset and its buffer (``u_clock_reset``)
     - 45
   * - Arrival
     - 1,111
   * - Required: the next edge at the gate (1,111 + 50), uncertainty 30, gate setup 29
     - 1,108

The OR of the translation enable's fourteen terms sits in the translation
unit at about (85, 163) um, beside most of its sources. One source is not
there: ``u_registers.u_core.invalidate_request_reg`` stands at (84, 36) um,
a few micrometres from the gate, and its term climbs 130 um to that OR
through fifteen ``BUFx2`` repeaters and comes back down; run W read +4.1 ps
on it.

The flow's stages read the worst path to that enable as follows
(``build/flow/reports``, run W):

.. list-table:: Translation gate enable by stage, run W
   :header-rows: 1

   * - Stage
     - Slack (ps)
   * - Placement (ideal clocks)
     - +25.9
   * - Clock tree, before its setup repair (built tree)
     - -364.3
   * - Clock tree, after its repair (margin 20 ps)
     - +13.5, repair stopped short of the margin (RSZ-0062)
   * - Global route, before its repair
     - -27.0
   * - Global route repair
     - -7.9
   * - First detailed route, passes 1 and 2
     - +12.2, -31.1, -12.2
   * - Threshold-voltage ECO and sign-off
     - -2.8

Placement times ideal clocks, so it counts the enable as an ordinary path
of a full cycle and saw 26 ps of slack where the built tree takes about
390 ps of it; its setup repair left the path alone, and the placement of
the enable's logic and repeaters was made blind to it. The clock tree
stage's repair then had to find 378 ps on placed cells and ended 6.5 ps
short of its margin, and the global routes read these long wires about
40 ps slower than the placement estimates, as they do on the long input
paths (``flow/global_route.tcl``). The other five gates on ``clk`` kept
between 78 and 496 ps at sign-off.

The change
----------

The repair stages now time the enables of the root gates on ``clk`` with
an extra setup margin (``root_gate_margin`` in ``flow/load.tcl``, settings
``ROOT_GATE_*`` in ``flow/settings.mk``):

- placement: 430 ps (390 ps for the tree's early arrival at the gates and
  40 ps) around its setup repair only;
- clock tree, hold, global route and its repair, the route stage's passes,
  the threshold-voltage ECO: 40 ps, for the wires' later reading on the
  global routes.

The margin is a maximum delay of the clock period less the margin on the
six enable pins, which OpenSTA times with the clock arrivals, the
uncertainty and the gate's setup as it does the SDC's check, against an
earlier edge. The first form, a setup uncertainty on the gates' clock pins,
reached every register behind the gates: at placement 4,235 endpoints read
a miss (worst -517 ps at ``u_intake.park_word[81]_reg/D``) and the repair
swapped 1,644 cells to SLVT, so that run and its experiment were stopped
at the clock tree stage. Checked on run W's databases, the maximum delay
moves only the enables: at the clock tree stage the translation gate's
enable reads 13.4 ps with the SDC and -26.6 ps with the 40 ps margin, the
endpoints under 60 ps go from 0 to the 5 gate enables, and hold is
unchanged (-92.3 ps before hold repair); at placement 430 ps takes it from
+25.9 to -404.1 ps, about the -364 ps that the built tree read, less 40.

These are flow settings only: sign-off, ``make reports`` and the views read
the SDC alone. The stage reports under ``build/flow/reports`` from the clock
tree on include the 40 ps at the six enables. Placement finds the six gates
before it places anything and stops on a clock without root gates (case
``root_gate_clock`` of ``make check-cases``).

Not done: OR-ing the register block's term beside the gate in place of in
the translation unit would take its detour away, but it changes the RTL,
which the margin did not need.
Judged before the detailed route
--------------------------------

Two runs judged the change at the clock tree and global route, both with
the maximum-delay form. Experiment A ran the clock tree, hold and global
route stages of 02de89f at three threads on run W's placed and scan-stitched
database (``3_scan.odb``), so it has the 40 ps margin from the clock tree on
but not the placement model. Run X is ``make signoff`` in a fresh clone of
02de89f at 12 threads, with nothing under ``build/`` at the start. The
figures are the translation gate's enable as the SDC times it (the flow's
reports, less the 40 ps); the placement row is with ideal clocks.

.. list-table:: Translation gate enable, SDC slack (ps) by stage
   :header-rows: 1

   * - Stage
     - Run W (d15986c)
     - Experiment A (W's placement)
     - Run X (02de89f)
   * - Placement setup repair: worst at its start, after it (430 ps model)
     - not seen (+25.9, ideal clocks)
     - run W's
     - -420.1 at its start, every endpoint met after it (136 cells to a faster threshold voltage, 12 buffers)
   * - Clock tree, after its repair
     - +13.5
     - +37.2
     - +61.1
   * - Global route, before its repair
     - -27.0
     - -2.6
     - +32.9
   * - Global route repair
     - -7.9
     - -39.7
     - +35.7

Experiment A shows that the margin alone does not hold the path: on run
W's placement the clock tree stage's repair reached +37 ps, but the global
route repair, which routes the block again from the start, led the enable
round another way and read -39.7 ps, which its setup repair could not mend
(RSZ-0062). With the placement model the placement repair worked on the
enables while cells could still be sized and buffered on short wires, the
clock tree stage started from -168.5 ps on an ordinary register path in
place of -364 ps on the enable, and the enable kept more than 30 ps on
every global route.

Run X: the clean-checkout ``make signoff`` of 02de89f
----------------------------------------------------

Run X is ``make signoff`` in a fresh clone of 02de89f with nothing under
``build/`` at the start, at 12 threads; its route stage took about 2 h 35 min. Its first detailed route left 43 pins over the slew
limit and setup at +9.5 ps on the flow's reading (the enables with their
40 ps); pass 1 left none and +3.2 ps, pass 2 rerouted 8 nets, and the
threshold-voltage ECO swapped 26 cells for setup and left +11.2 ps. The
sign-off verdict lines are in ``runs/root_gate_enables_signoff_x.txt``.

.. list-table:: Run X against run W, sign-off in the clone
   :header-rows: 1

   * - Figure
     - Run X (02de89f)
     - Run W (d15986c)
   * - Verdict
     - SIGNOFF PASS, 28 pass
     - SIGNOFF FAIL, 26 pass: slack, electrical
   * - Setup, func, SS aged
     - +11.2 ps (``u_translate.lookup_miss[1]_reg`` to ``u_miss_merge.entry_page[11][8]_reg``)
     - -2.82 ps (the translation gate's enable)
   * - Root gate enables at SS (flow extraction, SDC only)
     - 69.8 (translation) to 503.4 ps; 111.7 to 148.4 on intake, miss, prefetch and scoreboard
     - -2.8 to 495.7 ps; 78.6 to 87.4 on the same four
   * - Setup at TT and FF; shift at SS
     - +160.9, +225.8; +569.5 ps
     - +179.4, +241.6; +579.0 ps
   * - Hold, func, SS, TT, FF
     - +18.6, +14.7, +7.0 ps
     - +18.7, +10.8, +6.9 ps
   * - Pins over the slew limit, SS, TT, FF
     - 0, 0, 0
     - 0, 0, 0
   * - Clock transition, port skew (sign-off clocks)
     - 30.0 ps, 30.2 ps
     - 28.4 ps, 36.7 ps
   * - Clock transition at SS, every clock pin (``make reports``)
     - 55.9 ps, 17 of 8,406 pins over 40 ps
     - not made
   * - ``clk`` insertion and skew at SS (``make clock-tree``)
     - 422.1 and 145.5 ps
     - 416.0 and 141.1 ps
   * - Hold buffers
     - 3,627
     - 3,627
   * - Clock layer segments below M5
     - 218
     - 208
   * - Final utilization, SLVT
     - 60.33%, 3.94%
     - 60.34%, 4.14%
   * - IR drop, power, wire length
     - 1.75%, 106.8 mW, 522,588 um
     - 1.75%, 106.8 mW, 522,759 um

The enables now keep more than 69 ps, and the worst setup path is an
ordinary register path in the miss-merge table. The placement repair
resized 165 cells (136 of them to a faster threshold voltage) and put in
12 buffers, against 55 and 2 on run W; the final utilization and SLVT share
did not grow. The clock layer report and the clock tree
aims are as before: the change does not touch them.

``make views``, ``make check-views`` and ``make reports`` ran in the same
clone after ``make signoff`` (``runs/root_gate_enables_handoff_x.txt``).
The views check passes: each model's port-to-register setup within 2.2 ps
and clock-to-output within 6.3 ps of the flat block at SS. The reports show
a miss that sign-off does not judge: at SS, 17 of 8,406 clock pins read
over the 40 ps clock transition limit, worst 55.9 ps. Fifteen are the
inputs of ``BUFx8`` leaf buffers of ``clk_payload`` stacked at x 133 um, y
65 to 80 um, on one net driven by one ``BUFx12f``
(``clkbuf_3_1__f_clk_payload``) 25 um away at (108, 73) um; the other two
are ``clk_miss`` buffers. Sign-off judges the clock transition at the
register clock pins at TT (30.0 ps on run X), so it passes; run P's reports
read 39.0 ps at SS with none over. The flow's threshold-voltage ECO reads
only register clock pins (``flow/eco_vt.tcl``) and the clock tree stage's
wire repair takes wires over 40 um (``CTS_MAX_WIRE_LENGTH``), so no stage
reads a tree buffer's input transition at SS.


``signoff run signoff/mtu.toml --release`` on the same build, in its own
output folder, gives SIGNOFF PASS with the same 28 checks
(``runs/root_gate_enables_signoff_x.txt``). Release 1.2 names 02de89f and
run X.
