Clock layer repair on the routed database
=========================================

Every routed run so far left 160 to 250 non-leaf clock segments below M5,
219 on run AA. Nearly all are the last micron or two into a tree cell's
pin, where the detailed router leaves the trunk's M5 column and runs on M4
to the via stack over the pin, since that saves two vias against the global
route's M6 crossing (``runs/clock_layers_alone.rst``). The router has no
per-net layer range, and in any later detailed route it lays every net
again, clock trunks and fixed wiring included.

The repair stage
----------------

``make clock-layers`` (``flow/clock_layers.sh``) works on the detailed
route, ``5_route.odb``, and the VT ECO starts from its result.

1. ``scripts/clock_layers_hold.py`` writes a scratch copy of the design as
   DEF. Every non-leaf clock net with wire below M5, as the clock layer
   check finds it, loses its wiring. Every other net keeps its shapes as
   special wiring (patches included), so the router cannot move it. M1 to M4
   are blocked over the whole die except an opening 0.44 um round each pin
   of the nets to route, inside the check's 0.5 um allowance. Where two
   openings overlap, both are cut back to the line midway between their
   pins, with a 0.02 um strip left blocked, so that no wire below M5 can run
   from one pin's opening to another's.
2. ``flow/clock_layers.tcl`` reads the copy, routes those nets globally and
   in detail, and ``scripts/clock_layers_splice.py`` copies their wiring
   into the routed database opcode by opcode and compares each copy with
   its source.
3. A net can still come down from M5 into another net's opening, so up to
   three blocked passes take the nets that still have wire below M5. A net
   that a blocked pass leaves with a routing violation is skipped from
   then on and routed once at the end without the blockages.

Run AB
------

Run AB is the stage of 96b0a81 on run AA's detailed route (the flow of
1ced544, unchanged in every earlier stage), followed by the VT ECO, the
final stage and ``make signoff`` at 10 threads in the same build.

.. list-table:: Run AB, the repair passes
   :header-rows: 1

   * - Pass
     - Nets routed
     - Result
     - Time, peak memory
   * - 1, blocked
     - 97 (699 pins, 1,941 blockage rectangles a layer)
     - 11 violations on 7 nets; 9 segments below M5 on 6 others, each an
       M4 jog down from M5 into the opening of another net's pin
     - 20 min, 26.1 GB
   * - 2, blocked
     - the 6 nets (53 rectangles)
     - no violation, no segment below M5
     - 1.5 min, 4.9 GB
   * - unblocked
     - the 7 nets with violations
     - no violation, 16 segments below M5
     - 2 min, 5.8 GB

The stage leaves 16 segments below M5 on 7 nets, against 219. Of pass 1's
violations, five are shorts with a blockage at a pin whose opening is too
small for the via stack (an M5 power strap above it, or a neighbour's
opening cut close), and six are spacing to a held signal wire beside the
pin.

The sign-off of run AB failed. Every check passed except routing and DRC,
on the same fault:

.. code-block:: text

   FAIL  routing      4 of 6 items passed, 1094 s
           fail rules/Corner_Spacing/M2: 2 in build/signoff/mtu/routing/violations.txt: clknet_3_7__leaf_clk_payload and u_payload._3204_ at 133.440 39.483 um, ...
           fail rules/Corner_Spacing/M3: 12 in build/signoff/mtu/routing/violations.txt: clkbuf_split_38_net22027 and clknet_5_26__leaf_clk_miss at 59.895 244.830 um, ...
   FAIL  drc          3 of 5 items passed, 1186 s
           fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (133.44, 39.48) in mtu, (133.44, 33.31) in mtu; stock blocks have none
           fail rule/M3.S.6: 5 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (86.10, 229.44) in mtu, (70.91, 94.03) in mtu, (59.89, 244.83) in mtu and 2 more; stock blocks have none
   SIGNOFF FAIL mtu (not signed off): 26 passed; failed: routing, drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Each of the 14 lies between a rerouted clock net and a held net. The
detailed router judges corner spacing between the nets it routes, but not
against special wiring, so the scratch copy showed none of them. The
router's own checker (``drt::check_drc``) on the routed database, where
every net is ordinary wiring again, finds exactly these 14 beside 857
markers that run AA's route has as well and sign-off does not count.
Setup (+13.0 ps at SS aged), hold (+8.1 ps at FF), port skew (46.4 ps),
clock slew (25.7 ps at TT, 38.2 ps worst at SS), power and IR drop were
within a few tenths of run AA.

The check of the result
-----------------------

The stage now checks the input and its result with that checker, in 16
tiles (one check over the whole die writes no report in this
installation), and ``scripts/clock_layers_drc.py`` lists the violations
that the result has and the input has not. Every one of them must involve
a rerouted net, or the stage stops. The nets involved are routed again,
blocked as before and with each violation's box, widened by 0.04 um, kept
out. A net whose keep-out the router cannot meet, as at a pin, is routed
without blockages together with the other net of its violation, so that
the router judges the pair itself. Up to three rounds run, and the stage
fails if the check still finds an added violation.

Run AC
------

Run AC is the stage of f0a3d0b on run AA's detailed route, followed by the
VT ECO, the final stage and ``make signoff`` at 10 threads in the same
build as run AB. The blocked and unblocked passes are those of run AB. The
check then runs three rounds.

.. list-table:: Run AC, the check rounds
   :header-rows: 1

   * - Round
     - Violations added
     - Routed again
   * - 1
     - the 14 corner-spacing violations of run AB, on 12 clock nets
     - the 12, blocked, with 14 keep-outs: one cannot meet its keep-out
       beside its pin (``clknet_3_7__leaf_clk_payload``) and goes unblocked
       with its two signal neighbours
   * - 2
     - 2 corner-spacing violations of the freed signal net
       ``u_payload._3204_`` with held signal nets
     - that net, blocked, with the keep-outs
   * - 3
     - none
     -

The router's checker finds 856 markers on the result against 857 on the
input, none of them new. The stage took 41 minutes, pass 1 20 minutes of
it at a peak of 26.1 GB, each check 4 minutes. The unblocked route of
``clknet_3_7__leaf_clk_payload`` runs 8 more segments below M5, so the
stage leaves 24 on 8 nets.

Results
~~~~~~~

.. list-table:: Run AA against runs AB and AC
   :header-rows: 1

   * - Figure
     - Run AA
     - Run AB
     - Run AC
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF FAIL (routing, drc)
     - SIGNOFF PASS, 28 checks
   * - Non-leaf clock segments below M5 (own check)
     - 219
     - 16
     - 24
   * - Setup, func SS aged / TT / FF; shift SS
     - +13.1 / +184.4 / +245.0; +596.0 ps
     - +13.0 / +184.2 / +244.9; +594.4 ps
     - +13.1 / +184.2 / +244.9; +594.5 ps
   * - Hold, SS / TT / FF
     - +15.6 / +14.5 / +8.5 ps
     - +15.4 / +14.2 / +8.1 ps
     - +15.6 / +14.2 / +8.1 ps
   * - Port skew, clock transition at TT, worst clock pin at SS
     - 45.5, 25.7, 37.4 ps
     - 46.4, 25.7, 38.2 ps
     - 46.4, 25.7, 38.2 ps
   * - Insertion and skew at the clk registers, SS (own check)
     - 405.2 and 189.3 ps
     - 405.7 and 183.6 ps
     - 405.7 and 183.7 ps
   * - Wire, power, IR drop
     - 519,539 um, 106.8 mW, 1.75%
     - 519,579 um, 106.8 mW, 1.75%
     - 519,575 um, 106.8 mW, 1.75%
   * - Final utilization, SLVT share
     - 60.23%, 3.50%
     - 60.23%, 3.50%
     - 60.23%, 3.50%
   * - Line and branch coverage, mutants
     - 99.8% and 99.7%, 29 of 30 and 19 of 20
     - 99.8% and 99.7%, 29 of 30 and 19 of 20
     - 99.8% and 99.7%, 29 of 30 and 19 of 20

The trunks now cross on M6 where they ran on M4, which moves the clock
figures by under a picosecond, except that the VT ECO takes two more tree
drivers to SLVT: the intake root gate's trunk read 43.7 ps at SS after the
repair. Verdict lines are in ``runs/clock_layer_repair_signoff_ac.txt``.

On the same build, ``make views`` with ``make check-views`` passes (setup
within 1.8 ps, clock-to-output within 6.3 ps of the flat block, each faster
corner earlier on all 776 arcs), and ``make reports`` writes every report
and fails on its clock layer report (24 segments); the excerpt is in
``runs/clock_layer_repair_handoff_ac.txt``. ``signoff run signoff/mtu.toml
--release`` on the same build (its own ``--out``) gives SIGNOFF PASS. Run AC
is release 1.6.

Nets in the way
---------------

Run AC's 24 segments lie on the nets that the blocked pass could not route
cleanly and that were then routed without blockages. Routed blocked again
on run AC's result, in a scratch copy of their own, their router reports
name what stands in the way: a held signal wire in the opening
(``u_translate._2131_`` between the two pins of ``net21984``; two signal
wires on M5 over the input of the translate gate's fourth trunk buffer), a
leaf clock net beside the input of a stacked leaf buffer
(``clknet_leaf_67_clk_payload`` in the payload's column of twelve leaf
buffers), or the blockage itself, where no free M5 track lies over the pin
within the opening (``net21987``). From run AC's result, four of the seven
nets route clean in the openings of 0.44 um and the other three fail again.
Openings of 0.5 and 0.6 um leave all three with violations; at 0.8 and 1.2
um one and two of them route without one, but with wire beyond the check's
0.5 um allowance, as did ``clknet_0_clk``. Clearing every signal net that
crosses the openings of the three (at 0.6 and 0.8 um) took 356 and 476
nets out, and their own route then left 5 and 12 violations. Taking out
only the 4 signal nets that the reports name routed two of the three clean
in the openings of 0.44 um, and the router's check of the result found no
added violation; ``net21987`` routed clean with openings of 0.5 um and 20
nets out, those named and those with M4 or M5 wiring beside its violation
against the blockage (that result was not checked).

With ``CLOCK_LAYER_CLEAR=1`` the stage works that way (runs AD and AE
below; neither converged, so it is off by default and the stage takes the
path of run AC):

4. A clock net that a blocked pass leaves with a violation is routed
   blocked again with openings of 0.5 um, the check's allowance (the router
   keeps its spacing to the blockage, so no wire centre reaches the edge).
   The signal and leaf clock nets named in its violations, and those with
   M4 or M5 wiring within 0.5 um of a violation against a blockage, sit out
   that pass as special nets without wiring, which the router leaves alone.
   They are routed next without blockages, every other net held. Up to two
   such rounds run; what still fails is routed without blockages.
5. In each check round, the clock nets of the added violations are routed
   blocked with the keep-outs while the round's signal nets sit out; the
   signal nets are then routed without blockages, with the keep-outs,
   together with the other signal and leaf clock nets of their added
   violations. A clock net that cannot keep out goes through the pass of
   step 4 before it goes unblocked. Up to five rounds run.

Run AD
------

Run AD is the stage of 2107cd1 on run AA's detailed route at 10 threads,
an earlier form of steps 4 and 5: only signal nets could sit out, and a
signal net of a check round was routed again alone. Its blocked passes are
those of run AC (pass 1 took 18 minutes).

.. list-table:: Run AD, after the blocked passes
   :header-rows: 1

   * - Step
     - Nets routed
     - Result
   * - Clearing round 1
     - the 7 failed clock nets (91 blockage rectangles a layer), 25 of the
       34 named nets sitting out; then the 25
     - no violation on the clock nets and no wire below M5 on them; 4
       violations on one of the 25
   * - Check round 1
     - 23 added violations on 19 nets: run AC's 14 corner-spacing
       violations, and 9 of the 25 against held wiring
     - 12 clock nets blocked, 1 failed (``clknet_3_7__leaf_clk_payload``,
       a short with the leaf clock net ``clknet_leaf_67_clk_payload``,
       which could not sit out); its clearing pass failed on the same
       short, and it went unblocked with its two signal neighbours
   * - Check rounds 2 and 3
     - 7 added violations on 8 nets, then 3 on 1
     - one freed signal net, ``net12644``, routed again alone with the
       keep-outs, 7 router violations
   * - Last check
     - 4 added violations on ``net12644`` (three end-of-line keep-outs and
       a short against held signal nets)
     - the stage stops, after 65 minutes

Run AD ends the stage with an error and gives no database. The two faults
it found are what steps 4 and 5 then did differently in run AE: a leaf
clock net in the way may sit out, and a freed signal net goes again with
the other nets of its violations, so that the router judges the pair.

Run AE
------

Run AE is the stage of 769a8c5 (steps 4 and 5 as above, five check rounds)
on run AA's detailed route at 10 threads. Its blocked passes and its
clearing round are those of run AD (pass 1 took 24 minutes beside a CI run).

.. list-table:: Run AE, the check rounds
   :header-rows: 1

   * - Round
     - Violations added
     - Routed again
   * - 1
     - 23 on 19 nets, as in run AD
     - 12 clock nets blocked, ``clknet_3_7__leaf_clk_payload`` failed; 16
       signal nets unblocked, no violation; the clearing pass of
       ``clknet_3_7__leaf_clk_payload`` failed on a short with
       ``clknet_leaf_67_clk_payload``, which was named only by that pass and
       so had not sat out; the net went unblocked with its two signal
       neighbours
   * - 2
     - 6 on 7 nets, corner spacing of freed signal nets beside the payload
       column
     - 1 clock net blocked, clean; 11 signal nets, 5 violations on 2
   * - 3
     - 7 on 4 nets
     - 6 signal nets, 10 violations on 2
   * - 4
     - 1 on ``u_payload._4508_``
     - 2 signal nets, 7 violations on one: spacing to the keep-outs over
       its own pin, and end-of-line keep-outs against a held neighbour
   * - 5
     - stopped by hand during the check, 75 minutes into the stage
     -

The signal nets freed in the dense payload area each added a corner or
end-of-line violation against held wiring that the router does not judge,
and the keep-outs that each round adds close in on their pins, so the
rounds did not converge. A probe on run AD's state before its clearing pass
for ``clknet_3_7__leaf_clk_payload``, with ``clknet_leaf_67_clk_payload``
named to sit out as well, routed that net clean with no wire below M5 (one
router violation on the 12 nets that sat out, not checked further).

Run AF
------

Run AF is the stage of 5c4e4d3 at its default settings (clearing off) on
run AA's detailed route at 10 threads, in a fresh clone, to show that the
stage as it stands on main still takes run AC's path. It took 46 minutes
and wrote a ``5_clock_layers.odb`` byte-identical to run AC's (every net's
wiring equal as well); the clock layer check on it reads 24 segments below
M5. The later stages were not run again, since their input is the same.

Not checked or still open
-------------------------

- 24 segments below M5 remain on 8 nets, all routed without blockages:
  where a pin's opening is too small for the via stack (a power strap
  above, or a neighbour's opening cut close), where a held signal wire
  beside the pin leaves no room, and the one net freed with its neighbours
  in round 1. Taking the nets in the way out (``CLOCK_LAYER_CLEAR=1``)
  routed the seven that failed the blocked passes clean (runs AD and AE)
  and, in a probe, the eighth, but the signal nets taken out then add corner
  and end-of-line violations against held wiring that the check rounds did
  not mend (runs AD and AE). Next: route those signal nets again in a form
  where the router judges corner spacing against their neighbours, or
  check each freed signal net's result before the next pass and keep its
  old wiring where it adds a violation; take out the nets that a clearing
  pass itself names in a second attempt.
- The router does not judge corner spacing against special wiring, so the
  stage rests on the router's own checker for what it adds. Run AC's
  sign-off agrees with it on every corner-spacing marker of run AB.
- A signal net routed again blocked (``u_payload._3204_`` in round 2) keeps
  to M5 and above away from its pins, which is legal but not what the
  detailed route would choose.
- The blocked pass costs 20 minutes and 26 GB for 1,941 blockage
  rectangles a layer, against 1.5 minutes for 53; blockages limited to the
  nets' own regions would cut it.
