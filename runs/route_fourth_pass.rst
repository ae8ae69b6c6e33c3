Fourth routed pass: a second ECO round on run H, and run I without the ECO
=========================================================================

The third pass left three misses at sign-off on run H: setup at SS after
the routed ECO's whole-block reroute, clock slew at 45 intake port-register
clock pins, and 207 data slew misses. This pass tried a second ECO round
on run H that routes only what it changed (run H2), and then took the
synthesis of 4b4e2e8 again from the scanned placement through a bounded
register rehang, a second hold session and a larger slew margin at global
route, to detailed routing without the ECO (run I).

Run H2: a second ECO round that keeps the untouched wires
---------------------------------------------------------

Run H2 started from run H's ``5_eco_setup.odb`` with a draft of the ECO
stage (not kept) that records each net's pins as well as each cell, so
that pin swaps and moved loads count as changes, splits clock nets whose
sinks read over 45 ps at SS over copies of their driver, and, after the
incremental global route, clears the global-route guides of every net that
keeps its wires, so that the track assignment sees only the changed nets.

- Read back from SPEF, its own extraction gave -8.71 ps of setup at SS, the
  figure sign-off read on run H (-8.706 ps). The figure that the ECO stage
  printed after run H's reroute (+5.06 ps) was the extractor's own
  networks, unchanged since before routing; ``flow/eco.tcl`` now reads its
  extraction back after routing too.
- The repair at a slew margin of 20% found 963 misses and put in 1,205
  buffers on 803 nets; setup repair failed to rebuffer
  ``u_prefetch.cpl_tag[1]_reg/QN`` (RSZ-0075), the start of run H's
  failing paths. One clock net was split in two:
  ``clknet_leaf_12_clk_intake`` (46 loads, 72.1 ps at SS).
- 2,526 nets lost their wires and 82,962 kept them; the detailed router
  read 38,242 guides and assigned tracks to those nets only, then counted
  2,440,475 violations at the end of its first iteration, reported 252
  kept nets as disconnected (``checkConnectivity break``) and stopped with
  signal 11 after 40 minutes (35.4 GB).

Run B had shown the same with the guides left in place (862,237 violations
in the first iteration). The routes read back from the database are not
usable to this installation's detailed router, so a routed ECO here routes
the whole block again (``ECO_REROUTE = all``), and the data slew misses
that detours make cannot be repaired after routing: each whole route makes
about as many as it mends (217 before run H's ECO, 207 after). The misses
have to be prevented before detailed routing.

Run I: bounded rehang, slow-role hold, slew margin 27
-----------------------------------------------------

Run I is the flow of bc238e4 on run H's scanned placement (same synthesis
of 4b4e2e8, same floorplan, placement and scan chains), with
``FINAL_INPUT = 5_route``.

- Clock tree: the register rehang now fills a leaf only up to 24 loads and
  undoes a move whose clock slew reads over 40 ps on placement estimates.
  After two passes (20 branch moves, 24 delay buffers in the second) the
  widest port register was 63.1 ps from the mean; the rehang moved 41
  registers and undid 33, the branch rehang moved 7 leaves, and 4 clock
  buffers left without loads were removed. Widest port register at the
  end: 28.4 ps from a mean of 428.3 ps (placement parasitics).
- Hold: the fast-role session took hold at FF from -86.2 to +14.9 ps with
  4,292 buffers. The second session, in the slow role, found 43 endpoints
  (worst +2.1 ps at the slow role's derates, under its 5 ps margin) and
  added 44 buffers: +5.0 ps.
- Global route: at a slew margin of 27%, the margin pass found 4,992
  misses and put in 7,476 buffers on 3,482 nets (run H, at 20%: 2,731 and
  3,915). A first try at 35% put in 12,100 and was stopped, since it would
  have taken the final utilization past 62%. Setup at SS read -39.0 ps
  before repair and 0.0 after; hold at SS +12.4 ps; no overflow.
- Detailed route: 0 violations after the sixth stubborn-tiles iteration,
  about 65 minutes at 12 threads, 26.6 GB at most. Final utilization
  60.29% (60.77% with taps), SLVT 3.47% of the cells.

The recorded whole sign-off run of run I before the threshold-voltage ECO
below, ``signoff run signoff/mtu.toml -D flow=flow_i -j 10 --record``
(``make gds FINAL_INPUT=5_route`` at bc238e4):

.. code-block:: text

   OPEN  electrical   slew/func/SS: 189 pins over; worst u_payload._7131_/A 0.1078 ns (at most 0.06)
                      slew/func/TT: 9 pins over; slew/func/FF: 3 pins over (the same worst pin)
   FAIL  slack        setup/func/SS: -0.005043 ns (at least 0), walk_fill_valid to u_miss_merge.fill_ready_q_reg/D; 1 of 14929 endpoints miss
   OPEN  clocks       slew/func/TT: 40.762 ps (at most 40), u_miss_merge.entry_page[9][28]_reg/CLK; 1 of 6704 pins over
   SIGNOFF FAIL mtu (not signed off): 25 passed; failed: slack; open: clocks, electrical

Against run H: setup -5.0 ps on one input path (run H: -8.7 ps on 8),
hold passes at every corner without a routed ECO (+8.7 ps at SS, +6.2 ps
at FF), port skew 45.8 ps (limit 55.6), the 45 moved intake clock pins are
gone and one miss_merge clock pin reads 0.8 ps over, 189 data slew misses
with the worst at 107.8 ps (run H: 207, 204.7 ps). The own checks on run I:
four-state, SLVT, utilization and scan flush pass; clock insertion 372.4 ps
and skew 174.5 ps at the registers at SS (aims 300 and 30); the clock layer
report fails with 365 segments below M5.

Threshold-voltage ECO
---------------------

``flow/eco_vt.tcl`` works on the routed database without moving a cell or
a wire: the kit's LVT, RVT and SLVT cells share footprint and pin shapes, so
a master swapped to its SLVT twin keeps its routes, and only the GDS is
written again. It takes to SLVT the drivers of the pins over the slew limit,
the leaf drivers of register clock pins over 45 ps at SS
(``VT_CLOCK_SLEW``), and every cell of the setup paths under 10 ps at SS
(``VT_SETUP_MARGIN``), and undoes a swap on any path that then misses hold.
On its own extraction, read back from SPEF, run I read -3.0 ps of setup
before it, where sign-off read -5.0 ps.

On run I's routed database it took 65 drivers of slew misses, one clock
leaf driver (``u_miss_merge.entry_page[9][28]_reg/CLK`` read 50.4 ps at SS,
the next pin 41.4 ps) and 51 cells of setup paths to SLVT, 117 in all; no
swap had to be undone for hold. On its own extraction setup went from -3.0
to +13.1 ps and the slew misses at SS from 189 to 80; the drivers of those
left are SLVT already or have no twin of the same footprint.

A first version wrote the database from the session that had run the
extractor: its DEF was half the size of the routed one (50.5 against
94.5 MB), and sign-off's lvs found nine M2 wires of the database missing
from the GDS (``gds/wires``), since the extractor rewrites the wires it
orders. That sign-off run was stopped; the stage now applies the swaps to
a fresh copy of the routed database, whose DEF is as large as run I's, and
lvs passes.

Run J: run I with the threshold-voltage ECO
-------------------------------------------

Run J is run I's routed database through ``flow/eco_vt.tcl`` (flow of
8651b85, ``make gds``, where ``FINAL_INPUT`` is now ``5_eco_vt``). Its
recorded whole sign-off run, ``signoff run signoff/mtu.toml -D flow=flow_i
-j 14 --record`` (figures in ``runs/signoff.csv``):

.. code-block:: text

   OPEN  electrical   slew/func/SS: 80 pins over; worst u_payload._7131_/A 0.1078 ns (at most 0.06)
                      slew/func/TT: 5 pins over; slew/func/FF: 3 pins over (the same worst pin)
   PASS  slack        36 of 36 items passed (setup +0.016764 ns at SS, hold +0.006166 ns at FF)
   PASS  clocks       16 of 16 items passed (slew 38.751 ps at TT, port skew 0.045809 ns at SS)
   SIGNOFF OPEN mtu (not signed off): 27 passed; open: electrical

A first sign-off run of run J was stopped after the clocks check, which
failed only because the pending row for the clock slew of run H had
nothing left to cover (the row is gone); every check it had finished gave
the figures above. IR drop 1.75% (VSS), power 106.8 mW, mutants 29 of 30
and 19 of 20, DRC and LVS pass.

The own checks on run J: four-state, SLVT 3.61%, utilization 60.29% (start
52.16%), scan flush (16 chains, 6,688 flops) and idle power 10.0% pass;
clock insertion 372.4 ps and skew 174.5 ps at the ``clk`` registers at SS
(aims 300 and 30 ps); the clock layer report fails with 365 segments below
M5.
