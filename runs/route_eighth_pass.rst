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
