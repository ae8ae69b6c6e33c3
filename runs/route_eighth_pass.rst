Eighth routed pass: the port budgets' reference register, and setup in the route repair
======================================================================================

Run R missed setup at sign-off by 0.56 ps on ``walk_fill_valid`` to
``u_miss_merge.fill_ready_q_reg/D``, a path of the north link's input
budget, while the flow's threshold-voltage ECO had read +5.51 ps on the
same routes. This pass finds the cause of that gap, mends it in every
routed session, and adds a setup repair to the route stage's passes.

The reference register
----------------------

The port budgets count from the mean clock arrival at the registers:
``constraints/mtu_ports.tcl`` calls the sign-off command's
``at_mean_arrival``, which returns ``-reference_pin`` of the register whose
clock arrival lies nearest the mean at every loaded corner. The choice is
made once, when the SDC is read, on the parasitics loaded at that moment.
Sign-off reads the extraction before the SDC and again after it. The
flow's routed sessions (the route repair in ``flow/detail_route.tcl``, the
threshold-voltage ECO, the final stage and the unused routed ECO) read the
SDC first, on bare pins, so the register they chose could lie several
picoseconds off the mean of the extracted tree.

Checked on run R's threshold-voltage ECO database (``5_eco_vt.odb``) and the
extraction it was swapped on (``5_route.spef``), SS and FF loaded with the
slow role's derates, in two sessions that differ only in that order:

.. list-table:: One database, two orders of reading
   :header-rows: 1

   * - Order
     - Reference register chosen for ``clk``
     - Worst setup (ps)
   * - SDC, then SPEF (the flow up to this pass)
     - ``u_scoreboard.launch_flags[1]_reg``
     - +5.51, ``fill_ready_q_reg/D``
   * - SPEF, SDC, SPEF (sign-off's order)
     - ``u_payload.response_buffer[3][22]_reg``
     - -1.93, ``fill_ready_q_reg/D``

The first figure is the threshold-voltage ECO's own. Sign-off chose
``u_miss_merge.request_data[38]_reg`` at SS alone and read -0.56 ps: with
two corners loaded the register nearest the mean at both is taken, which
was 1.4 ps more pessimistic here and may lean either way elsewhere; the
10 ps margin of the threshold-voltage ECO and the route repair's margin
cover that spread.

From this pass ``flow/load.tcl`` has ``read_routed_constraints``, which
reads the SPEF, the SDC and the SPEF again, and every routed session uses
it. Run again on run R's routed database (``5_route.odb``) with the new
order, the threshold-voltage ECO started at -20.04 ps (the old order:
-19.44), took 174 cells to SLVT for setup (the old order: 91) and ended at
-1.99 ps, not +5.51: every cell of the ``fill_ready_q_reg`` path was SLVT
already, so that ECO could not mend it and now says so.

Setup repair in the route stage
-------------------------------

The route stage's passes repaired slew and hold only. The global-route
repair before them mends setup on estimated wires, and the
threshold-voltage ECO after them can only swap flavours. A
``repair_timing -setup`` on paths under 5 ps now runs in each pass, after
the slew repair and before the hold repair
(``ROUTE_ECO_SETUP_MARGIN``), on the extraction with the new order.
Checked on run R's routed database without a detailed route (the repair's
own estimates on the nets it touched, the extraction on all others):

.. list-table:: Route repair on run R's routed database, SS and FF loaded
   :header-rows: 1

   * - Step
     - Worst setup (ps)
     - Changes
   * - Extraction read, new order
     - -20.0
     -
   * - Slew repair, 10% margin
     - -22.6
     - (as in the route stage)
   * - Setup repair, 5 ps margin
     - +5.4
     - 17 resized (11 up, 6 flavour), 13 endpoints
   * - Hold repair, 5 ps margin
     - +5.4 (hold +5.1)
     - 5 buffers

42 cells changed in all, so the detailed route that follows each pass has
little more to lay again than before. The repair may not swap pins, clone
gates or remove buffers: each of those changes the nets of a cell that
keeps its place and master, whose old wires the pass keeps. With pin swaps
allowed it reached +6.0 ps with 15 resizes and 2 swaps.

Target density: the crowded north and middle bands
--------------------------------------------------

Run T was ``make signoff`` in a fresh clone of 2a4161f at 12 threads. Its
global-route repair left 68 pins over the slew limit on its estimate (run
R: 16), the worst ``u_miss_merge._46122_/A1`` at 122.9 ps, nearly all on
miss-merge nets in the centre of the north and middle bands; a four-thread
run of bb18270 had left the same 68. Run T was stopped in its first
detailed route, since the change below went into run U. The last net that
run S left over the limit shows the mechanism: ``net10352`` joins
``load_slew10487`` at (71.2, 196.8) um to two loads 15 um north, and the
detailed router laid it south to y 188.6, east to x 94, north on M7 and
back west on M4 at y 210.5, about 76 um of wire (6_final.def of run S).

The placer spreads the cells to one target density over the whole core, so
the miss-merge table, pulled north by the walker and L2 ports, fills the
centre to that density and more, and the south centre between the payload
macros stays nearly empty. Cell area in 10 um bins of the placed database
(``3_place.odb``, tapcells and fill left out):

.. list-table:: Placement and global-route repair by target density
   :header-rows: 1

   * - Figure
     - 0.62 (run T, 12 threads)
     - 0.55 (this pass, 3 threads)
   * - Hot region x 60 to 100, y 150 to 240 um: mean, worst bin
     - 0.74, 0.88
     - 0.66, 0.81
   * - South centre x 60 to 100, y 20 to 80 um: mean
     - 0.06
     - 0.14
   * - Hold buffers (FF and SS rounds)
     - 149 + 3,170
     - 176 + 3,160
   * - Global route wire length, usage
     - 646,087 um, 21.33%
     - 651,480 um, 21.66%
   * - Global-route repair: slew buffers (nets)
     - 204 (111)
     - 69 (38)
   * - Pins over the slew limit left on the estimate
     - 68, worst 122.9 ps
     - 2, ``pr_rsp_data[27]`` 93.3 ps and ``pr_rsp_data[33]`` 61.6 ps
   * - Worst setup of ``clk`` after that repair (flow, SS)
     - +4.69 ps
     - +4.67 ps

Both start from the same synthesis netlist, floorplan and power grid
(identical files; the synthesis is repeatable). The thread count differs,
which changes the placement's draw, but run T's 68 misses repeated the
four-thread run of bb18270 exactly, so the count does not follow the
thread count. ``PLACE_DENSITY`` is 0.55 from this pass.

Run U: the clean-checkout ``make signoff`` of 848c1a9
-----------------------------------------------------

Run U is ``make signoff`` in a fresh clone of 848c1a9 (the reference
register order, setup in the route repair, target density 0.55), with
nothing under ``build/``, at 12 threads. Its global-route repair repeated
the three-thread run above exactly (69 buffers, the same 2 pins). The
first detailed route left 7 pins over the slew limit (run R: 92) with
setup at +10.55 ps on the extraction. Pass 1 repaired 41 slew nets (53
buffers), 13 setup endpoints (22 resized, -24.6 to +7.4 ps on its
estimate) and 75 hold endpoints, and routed 287 nets again; the route then
read -7.02 ps and 1 pin over. Pass 2 resized 6 cells for setup and routed
22 nets again, leaving +2.78 ps, hold +5.17 ps and 1 pin over. The
threshold-voltage ECO took 83 cells to SLVT for setup (+17.96 ps) and could
not mend the last pin. The route stage took 86 minutes, the whole make 2 h
10 min.

.. list-table:: Run U, sign-off in the clone (runs/route_eighth_pass_signoff_u.txt)
   :header-rows: 1

   * - Figure
     - Run U (848c1a9)
     - Run R (5f19874)
   * - Verdict
     - SIGNOFF OPEN, 27 pass, only electrical open; record passed
     - SIGNOFF FAIL, 26 pass
   * - Setup, func SS aged
     - +17.96 ps
     - -0.56 ps
   * - Hold, func SS and FF
     - +23.5 and +7.9 ps
     - +18.7 and +8.8 ps
   * - Slew misses SS / TT / FF
     - 1 / 1 / 1, ``pr_rsp_data[27]`` at 79.4 / 74.6 / 72.3 ps
     - 8 / 3 / 1, worst 81.5 ps
   * - Clock transition, TT
     - 20.3 ps, 0 of 6,704 pins over
     - 29.9 ps
   * - Port skew, ``clk``, SS / TT / FF
     - 44.7 / 32.2 / 25.5 ps
     - 43.2 ps at SS
   * - Clock insertion and skew, ``clk`` registers, SS
     - 418.2 and 186.9 ps
     - 403.2 and 174.7 ps
   * - Hold buffers in the final netlist
     - 3,412
     - 3,446
   * - Clock layer segments below M5
     - 162 (161 after the first detailed route)
     - 246
   * - Final utilization, SLVT, idle power
     - 60.34%, 3.73%, 10.1%
     - 60.20%, 3.94%, 10.1%
   * - IR drop (VSS), power, wire length
     - 1.75%, 106.8 mW, 537,677 um
     - 1.75%, 106.8 mW, 537,985 um

Every own check passes except the clock-layer report, and each of them
failed on its bad inputs in the same make.

The one pin left is the output ``pr_rsp_data[27]``. Its buffer
(``output591``, ``BUFx12f``) stands at x 141.5 um, west of the bank 3
payload macro, and the pin is on the east edge at y 63.7 um, behind the
macro. The global router led the net north along x 147 on M3 to y 83, over
on M6, east on M4 along the macro's top at y 86.6 and back south on M5 in
the 2 um margin east of the macro: about 72 um of wire for 25 um, 21 um of
it on M3. The detailed router followed that guide. All 142 payload-read
pins lay within y 59.8 to 73.3 um, two M4 tracks apart, because
``place_pins`` packs a grouped interface at its minimum distance, so their
wires had to cross the macro within those 13.5 um. ``doc/spec.rst`` (Pins by
edge) has each west and east interface span its band; from 8be3daf the
floorplan places each pin of those four interfaces on the M4 track nearest
its even share of the band (about 0.6 um apart).

Run V: the clean-checkout ``make signoff`` of 8be3daf, cut off
---------------------------------------------------------------

Run V was ``make signoff`` in a fresh clone of 8be3daf (pins spread over
their bands). Its machine was shut down during the route stage, so it has
no sign-off verdict and its databases are lost. Its global-route repair
left 2 pins over the slew limit, both on the clock: the output of
``clkbuf_split_6722692`` (a ``BUFx4f`` that the clock tree stage's split of
mixed nets had put in front of the bank 0 payload macro's clock pin, 25
fF) at 83.2 ps and that pin, ``u_payload.u_bank0.u_macro/clk``, at 62.6
ps. The flow's setup after that repair read -22.74 ps at
``u_clock_reset.u_gate_translate.u_icg/ENA``, which the route stage's setup
repair is built to mend; hold repair put in 197 buffers at placement and
3,454 in all. The payload-read output that run U missed was not among the
misses.

The split of mixed nets now takes ``CTS_MACRO_BUFFER`` (``BUFx12f``) when
a macro is among a split's sinks. Run W is the first clean run with it.

Run W: the clean-checkout ``make signoff`` of d15986c
-----------------------------------------------------

Run W is ``make signoff`` in a fresh clone of d15986c (pins spread over
their bands, the macro clock buffer for split nets), with nothing under
``build/`` at the start, at 12 threads. Its route stage was stopped once
by a mistaken ``pkill`` in this workspace a few minutes into the first
detailed route; ``make signoff`` was started again in the same clone and
went on from the global-routed database that the clean run had made
(``5_global_repair.odb``), so every stage ran once to completion from the
clean checkout. The flow repeats exactly at a fixed thread count (run U
against the three-thread run above).

The global-route repair left no pin over the slew limit (run U: 2; run V: 2
on the clock, mended by the macro clock buffer) and setup at -7.92 ps on
one endpoint, ``u_clock_reset.u_gate_translate.u_icg/ENA``. The first
detailed route left 43 pins over the slew limit, with setup at +12.22 ps.
Pass 1 repaired 61 slew nets (76 buffers, 10 resized) and 47 hold
endpoints and routed 242 nets again; setup then read -31.05 ps and 3 pins
were over. Pass 2 mended the 3 pins (6 buffers) and took setup to -12.15
ps on its estimate with 59 cells resized (its setup repair could not
buffer the drivers of the enable path, RSZ-0075), and routed 84 nets
again. The threshold-voltage ECO took 265 cells to SLVT for setup and left
-2.82 ps with no pin over the slew limit. The route stage took 173 minutes
from its restart (run U: 86); a two-thread detailed route of the clock tree
alone (``runs/clock_layers_alone.rst``) shared the machine for its first
hour.

.. list-table:: Run W against run U, sign-off in the clone (runs/route_eighth_pass_signoff_w.txt)
   :header-rows: 1

   * - Figure
     - Run W (d15986c)
     - Run U (848c1a9)
   * - Verdict
     - SIGNOFF FAIL, 26 pass: slack, and electrical only for a pending row with nothing under it
     - SIGNOFF OPEN, 27 pass: electrical open
   * - Setup, func, SS aged
     - -2.82 ps, 1 of 14,929 endpoints
     - +17.96 ps
   * - Hold, func, SS and FF
     - +18.7 ps and +6.9 ps
     - +23.5 ps and +7.9 ps
   * - Pins over the slew limit, SS, TT, FF
     - 0, 0, 0
     - 1, 1, 1 (``pr_rsp_data[27]``, 79.4 ps at SS)
   * - Clock transition at TT, port skew at SS (sign-off clocks)
     - 28.4 ps, 36.7 ps
     - 20.3 ps, 44.7 ps
   * - ``clk`` insertion and skew at SS (``make clock-tree``)
     - 416.0 and 141.1 ps
     - 418.2 and 186.9 ps
   * - Hold buffers
     - 3,627
     - 3,412
   * - Clock layer segments below M5
     - 208
     - 162
   * - Final utilization, SLVT, idle power
     - 60.34%, 4.14%, 10.5%
     - 60.34%, 3.73%, 10.1%
   * - IR drop, power, wire length
     - 1.75%, 106.8 mW, 522,759 um
     - 1.75%, 106.8 mW, 537,677 um

The pin spread did what it was for: no payload-read output detours round
the bank 3 macro, and no data pin is over the slew limit at any corner.
The one miss is setup by 2.82 ps on the enable of the translation cache's
root clock gate. The path starts at ``u_miss_merge.buffer_entry[3]_reg``
in the north band, whose clock arrives at about 468 ps, and runs through
eight repeaters of wire and the miss-merge and translation logic, which
forms the enable at about (85, 163) um, then 160 um south through two
``BUFx12f`` to the gate at (87.7, 2.7) um beside the clock root, whose
clock pin sits at about 62 ps. The gate's setup (36 ps) and the 400 ps between the two
clock arrivals leave the path about 640 ps of the 1,111 ps cycle. On run U
the same path met with more than 18 ps to spare; which change of the
placement lengthened it on run W is not traced. Every cell on
the path was already SLVT and the route stage's setup repair could not
buffer it further, so no routed repair of the installed flow mends it. The
fix belongs before the route: the enable computed a cycle earlier and
registered beside the gate, or placement weight on that path; neither has
been tried.

The pending row for data slew is removed, since run W leaves nothing
under it. The setup miss has no pending row: it is a failure of this run,
not a known limit of the flow.
