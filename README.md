# Serles-MTU

Serles-MTU is the meshlet-descriptor translation and payload unit of the
mesh-shading front end of an automotive cockpit GPU. It takes meshlet
descriptors from the task stage, translates the virtual addresses of each
meshlet's vertex and index blocks in a two-bank, four-way translation cache,
folds misses to one page into one page-walker request, prefetches both
blocks from L2 over a credit link, and launches each meshlet to the mesh
stage, in any order, once both of its blocks are resident. It also holds the
16 KB task payload that mesh workgroups read back. The block is one flat
hardened macro (`mtu`) on ASAP7 at 900 MHz (SS, 0.63 V, 100 C, with a
ten-year aging derate), about 50,000 cells and 16 SRAM macros, and the GPU
carries four of them.

![Final layout by unit](doc/figures/mtu_final.png)

The picture shows the final layout by unit (`make image-final` on run AC, the same as run AA's, since the clock layer repair moves no cell):
the translation cache macros in the north band with the miss-merge
table (orange), which reaches down through the middle band into the south
centre, the prefetcher (green) and the translation logic (red) between them,
the descriptor queue (blue, west) and the scoreboard (purple, east) in the
middle band, and the payload macros (brown) in the south band, with the
register block (pink) at the south centre. The metal of the same layout is
in `doc/figures/mtu_routed.png` (run AC).

## Targets and results

Unless another run is named, figures come from run AC, the clock layer
repair (`runs/clock_layer_repair.rst`): run AA's layout up to the detailed
route (the flow of 1ced544 from an empty `build/`, `runs/functional_mends.rst`),
then, at commit f0a3d0b, which changes no input of an earlier stage, the
clock layer repair, the threshold-voltage ECO, the final stage and `make
signoff` (the whole `signoff run signoff/mtu.toml`, the own checks and their
bad inputs) at 10 threads. It gives **SIGNOFF PASS**, with the verdict lines
in `runs/clock_layer_repair_signoff_ac.txt`. Run AA (release 1.5) is the
same layout without the repair, and run Z (0e78580) the last before the RTL
mends.
Slack is with the sign-off extraction, the aging derate at SS and 5% OCV.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, translations hitting | 500 meshlets per 1,000 cycles (450 M/s) | 500.0 | AC, sign-off bench, `workload` |
| First L2 request after a hit | cycle 7 at the latest | 6 edges after the descriptor | AC, sign-off bench, `latency` |
| Synthesized cells | 50,000 (1.5 times allowed) | 50,182 (39,850 logic cells) | AC, sign-off size (synthesis of run AA) |
| Standard-cell area at synthesis | about 6,000 um2 (estimate) | 6,045.1 um2 | AA, `make synth` |
| Outline (RTL freeze) | die area 43,998 to 44,001 um2 | core 162.648 x 259.200 um, die 166.968 x 263.520 um (43,999.4 um2), 52.14% | AC, sign-off goals, `make check-utilization` |
| Final utilization | at most 62% | 60.23% (60.71% with taps) | AC, `make check-utilization`, sign-off placement |
| Setup, every mode and corner | not negative | +13.1 ps (func, SS aged, `launch_ready` to the scoreboard's launch register; +184.2 at TT, +244.9 at FF, +594.5 in shift at SS); run AA +13.1 ps | AC, sign-off slack |
| Hold, every mode and corner | not negative | +15.6 ps (func, SS), +14.2 ps (TT), +8.1 ps (func, FF) | AC, sign-off slack |
| Clock transition | at most 40 ps | 25.7 ps at the register clock pins at TT, as sign-off judges it; at SS no clock pin over 40 ps, worst 38.2 ps (own check on the sign-off extraction; run AA 37.4 ps) | AC, sign-off clocks, `make check-clock-transition` |
| Skew at port registers | at most 55.6 ps | 46.4 ps (run AA 45.5 ps) | AC, sign-off clocks |
| Data slew | at most 60 ps | 0 pins over at SS, TT and FF | AC, sign-off electrical |
| Insertion delay and skew at SS | about 300 ps and 30 ps (plan); 350 and 50 ps (aims) | 405.7 ps and 183.7 ps at the `clk` registers (run AA 405.2 and 189.3 ps) | AC, `make clock-tree`, open |
| Non-leaf clock nets on M5 to M7 | none below M5 | 24 segments below M5 on 8 nets after the clock layer repair (219 on run AA without it, 228 on runs Z and Y) | AC, `make check-clock-layers`, open |
| Static IR drop per rail | at most 2.5% | 1.75% on `VSS` (estimate: typical-only SRAM models) | AC, sign-off ir |
| Power at the workload | | 106.8 mW, 92.3 mW of it in the SRAM macros (estimate: typical-only SRAM models) | AC, sign-off power |
| Idle over full-load cell power | at most 15% | 10.5% (TT, workload windows on the final netlist and SPEF) | AC, `make idle-power` |
| SLVT share of cells | at most 35% | 3.50% | AC, `make check-slvt` |
| Global-route overflow, routing DRC | 0 | 0 and 0 | AC, flow, sign-off routing and drc |
| DRC and LVS | no class beyond a stock block's | pass, pass | AC, sign-off drc, lvs |
| Scan chains | 16, balanced, one clock each | 15 on `clk`, 1 on `hclk` (6,697 flops); flush passes in order | AC, `make scan-flush` |
| Four-state reset simulation | no control output unknown | passes in both release orders | AC, `make four-state` |
| Line and branch coverage | 90% | 99.8% and 99.7% | AC, sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | AC, sign-off mutants |

## Status

The RTL is frozen from commit e34aea6 (`doc/spec.rst`, RTL freeze), with an
outline of 166.968 x 263.520 um (die, 43,999.4 um2) around a core of
162.648 x 259.200 um. Five changes followed, each with its reason in
`doc/spec.rst` (Changes after freeze): the register block's core half waits
for `hresetn` after a core reset (612347d); the fetch words' kind bits are
constants (4b4e2e8); and three mends (1ced544): the scoreboard keeps its
gate open for two edges after every new slot offer, a miss no longer joins
a miss-merge entry that holds a walk fault, and the AHB-Lite port takes
`hresetn` through one flop and a write's data once, in the first data-phase
cycle (`doc/verification.rst`; design review rows F1 to F3).

**The block is signed off by the project's sign-off command: run AC gives
SIGNOFF PASS at `mtu`**, 28 checks passing and none failing or open (not
applicable: lock, which finds no locked limits beside a fresh clone,
frozen, antenna, rebuilt, levels, faults). Setup is +13.1 ps at SS aged
(`launch_ready` to `u_scoreboard.launch_data[79]_reg`, on the port budget),
hold +8.1 ps at FF, no data pin over 60 ps at any corner, port skew 46.4
ps, clock transition 25.7 ps at TT as sign-off judges it, and no clock pin
over 40 ps at SS (worst 38.2 ps), which the requirements ask and sign-off
does not judge (`make check-clock-transition`). Run AA, the same layout
before the clock layer repair, is release 1.5.

The clock layer repair (`make clock-layers`, `runs/clock_layer_repair.rst`)
routes the non-leaf clock nets with wire below M5 again in a scratch copy
with every other net held and M1 to M4 blocked except round their pins, and
checks the result with the router's own checker, since the router does not
judge corner spacing against held wiring: run AB, the first version, failed
sign-off on 14 corner-spacing violations that the check now finds and
mends. It takes the clock layer report from 219 segments below M5 to 24.

Every own check passes on run AC except the clock layer check (24
non-leaf clock segments below M5), and the clock tree aims are not met.

Open:

- own checks: the clock layer report, 24 segments below M5 on 8 nets on
  run AC (219 on run AA before the repair, 228 on runs Z and Y). They are
  the nets that the blocked pass could not route cleanly, where a pin's
  opening is too small for the via stack or a held signal wire beside the
  pin leaves no room, and these were routed without blockages. Taking the
  nets in the way out of the pass (`CLOCK_LAYER_CLEAR=1`, runs AD and AE)
  routes those clock nets clean, but the signal nets taken out then add
  corner and end-of-line violations against held wiring that the repair's
  check rounds did not mend, so it is off by default. The miss stays in
  `signoff/pending` with its attempts.
- clock tree aims: skew 183.7 ps and insertion 405.7 ps at SS on run AC
  (189.3 and 405.2 ps on run AA, 143.3 and 416.1 ps on run Z) against 50
  and 350 ps, and 3,382 hold
  buffers in the hold stage against the aim of fewer than half of run J's
  4,336. The gate trees are balanced on their means; the spread inside each
  tree is left (`runs/clock_tree_balance.rst`).
- mutant 94 survives (below).
- the core_reset rounds that reset the block while walk faults retire
  (added after release 1.6, `doc/verification.rst`) pass on the RTL and, in
  the sign-off gate-level check, on the synthesized netlist of dc9e3c9 from
  every start, but have not run on a final netlist, since run AC was not
  built again with them.
- the `hresetn` flop of the AHB-Lite port is listed to the sign-off crossing
  check with scheme `other`, which takes it on its reason and does not
  verify it, because the check has no one-stage synchronizer; the bench
  checks the port at both edges of the fabric reset.
- no bench entry runs 192 slots: the design's bench may not override
  `SB_ENTRIES`, and an extra bench that does would not build in the mutant
  check, which takes the flattened design at its default size. The size
  was run from copies of the RTL and of the bench
  (`doc/verification.rst`, Known misses).

What run AC changed (`runs/clock_layer_repair.rst`): the clock layer
repair between the detailed route and the threshold-voltage ECO, on run
AA's route; 97 clock nets routed again, the timing within a picosecond.

What run AA changed (`runs/functional_mends.rst`): the RTL mends of
1ced544, synthesized and laid out again at the frozen outline with the flow of run
Z, and the threshold-voltage ECO's port step, five clock cells to SLVT.

What run Z gained over run Y (`runs/tree_slew.rst`): the threshold-voltage
ECO takes register clock pins over 38 ps at SS (45 ps before, aa2293a) to
an SLVT driver. On run Y's routes, which run Z reproduces, that is one leaf
buffer of `clk_miss`, and its two far registers fall from 43.3 to 39.3 ps,
so no clock pin is over 40 ps at SS; nothing else moves.

What run Y gained over run X (`runs/tree_slew.rst`): one `BUFx12f` of
the `clk_payload` tree stood 25 um from the fifteen leaf buffers it drove,
and the detailed route's detour on that net took their inputs to 55.9 ps
at SS; an SLVT driver alone reads 53.6 ps there, since the wire makes most
of it. The clock tree stage now moves the driver of any tree net over 30 ps
on placement parasitics toward its loads, and keeps a move only where both
of the buffer's nets improve (43 moves on run Y); the threshold-voltage ECO
takes the drivers of tree inputs over 38 ps at SS to SLVT (none on run Y).
Every tree buffer input of run Y is within 37.3 ps at SS; the port
registers' spread rose from 30.2 to 38.1 ps, and setup from +11.2 to +14.9
ps.

What run X gained over run W (`runs/root_gate_enables.rst`): placement
times ideal clocks, so it read the translation gate's enable at +26 ps
where the built tree reads about -364 ps, and the later stages could not
find the difference on placed cells (run W: -2.82 ps at sign-off). The
repair stages now give the six `clk` root gates' enables a maximum delay
of the period less a margin: 430 ps at placement (the tree's early arrival
at the gates and 40 ps) and 40 ps from the clock tree on. Sign-off, the
reports and the views read the SDC alone. The enable then kept +35.7 ps
after the global route repair (run W: -7.9 ps) and +69.8 ps at the end.

What runs U and W gained over runs Q, R and S (`runs/route_eighth_pass.rst`):

- The routed sessions chose the port budgets' reference register
  (`at_mean_arrival`) before reading the extraction, on bare pins, so the
  threshold-voltage ECO read +5.51 ps on the path where sign-off read -0.56
  ps on run R. They now read the SPEF, the SDC and the SPEF again, as
  sign-off does, and the route stage's passes repair setup under 5 ps as
  well as slew and hold (48b779a).
- The placer aims at a density of 0.55, not 0.62: the miss-merge centre
  falls from 0.74 to 0.66 of its area, and the global-route repair leaves 2
  pins over the slew limit instead of 68 (848c1a9). The first detailed
  route of run U left 7 misses, run R's 92.
- The west and east interfaces span their bands, as `doc/spec.rst` says
  (8be3daf), and a split clock net that drives a macro gets the macro clock
  buffer (d15986c): run W's global-route repair left no pin over the slew
  limit, and its sign-off none.

Known weaknesses: clean-checkout runs of one commit before 5f19874 differ
even at the pinned thread count, since synthesis numbered its gates in run
order (runs O and P), and small changes still move the placement, so each
run is a new draw of a few slew, clock slew or setup misses (runs Q, R, U
and W); the detailed router of this installation routes every net again in any
later detailed route, in its own session or a fresh one (runs H, H2 and N),
so each routed repair makes some new detours; the threshold-voltage ECO
mends only what an SLVT twin of the same footprint can; the route stage's
repair judges its new buffers' nets on its own Steiner wires until they are
routed (runs N and P), and it cannot see a net that the global router
leads round a macro (run U); with two corners loaded the routed sessions
take the register nearest the mean at both as the budgets' reference,
which may differ from sign-off's one-corner choice by a few picoseconds;
hold repair needs about 3,400 buffers, most at the fakeram inputs, which
need 50 ps of hold; six clock leaves split after the port balancing delay
their other registers by about 35 ps (`doc/design_review.rst`, C3); the
clock tree stage reports a port register over the sign-off limit but does
not stop; mutant 94 survives at sign-off because sign-off starts mutants
from all ones. The root gate margin is a setting, not a
measurement: its 390 ps stands for the tree's arrival at the registers
less that at the gates, and a tree that changes that by much needs the
setting changed with it; the global-route repair routes the block again
and can lead an enable another way (experiment A: -39.7 ps on run W's
placement with the 40 ps margin alone); the register block's invalidation
term of the translation enable climbs to the translation unit's OR in the
north and back down to the gate (run W: fifteen repeaters).

## Hand-off views and reports

The GPU top takes the block four times. `make views` builds every view
from the final database into `build/flow/views/` and `make check-views`
checks them against the design they came from; `make reports` writes the
aged timing, clock tree and clock layer reports into
`build/flow/reports/handoff/` from the final database and the sign-off
run's extraction (`SIGNOFF_OUT`, default `build/signoff/mtu`). Nothing of
either is committed. `doc/integration.rst` tells the top's team how to place
and connect the block and what each view holds.

| View | File | Built by |
|---|---|---|
| GDS with fill, as sign-off judged it | `mtu.gds` | copy of `6_final.gds` |
| Netlist, without and with supply pins | `mtu.v`, `mtu_pg.v` | final step |
| SPEF (the kit has one extraction corner) | `mtu.spef` | `flow/views_spef.tcl` |
| SDC by mode, values resolved, exceptions with reasons | `mtu_func.sdc`, `mtu_shift.sdc` | `flow/views_sdc.tcl` |
| LEF abstract: outline, pins on M4 and M5, M9 supply straps | `mtu.lef` | `flow/views_lef.tcl` |
| Liberty: SS aged, TT and FF unaged, one session a corner | `mtu_SS.lib`, `mtu_TT.lib`, `mtu_FF.lib` | `flow/views_derate.tcl`, `flow/views_model.tcl` |

`make check-views` compares the LEF's size and pins with the final
database, reads each model with OpenSTA and Yosys and compares its ports,
and holds each model's port-to-register setup within 5 ps and its
clock-to-output within 15 ps of the flat block's own timing at SS. The
models add the top's load to the last driver and not to the wire behind it,
which reads long output wires up to 12 ps early (`pr_rsp_data` on run K,
10.7 ps on run O).
`make check-views-cases` and `make check-reports-cases` show both checks
failing on bad views and a cut report. On run AC the views check passes
(setup within 1.8 ps, clock-to-output within 6.3 ps, and each faster
corner's clock-to-output earlier than the slower one's on all 776 arcs),
and `make reports` gives no clock pin over 40 ps at SS (worst 38.2 ps) and
fails on its clock layer report (24 segments); the excerpt is in
`runs/clock_layer_repair_handoff_ac.txt`. On run AA the views check passes
(setup within 1.8 ps, clock-to-output within 6.3 ps, and each faster
corner's clock-to-output earlier than the slower one's on all 776 arcs),
and `make reports` gives no clock pin over 40 ps at SS (worst 37.4 ps) and
fails on its clock layer report (219 segments); the excerpt is in
`runs/functional_mends_handoff_aa.txt`. On run Z the views check passes
(setup within 2.1 ps, clock-to-output within 6.4 ps, and each faster
corner's clock-to-output earlier than the slower one's on all 776 arcs),
and `make reports` gives no clock pin over 40 ps at SS (worst 39.3 ps) and
fails on its clock layer report (228 segments); the excerpt is in
`runs/tree_slew_handoff_z.txt`. On run Y the views check passes
(setup within 2.1 ps, clock-to-output within 6.4 ps, and each faster
corner's clock-to-output earlier than the slower one's on all 776 arcs),
and `make reports` gives 2 clock pins over 40 ps at SS and 228 clock layer
segments. On run X the views check passes
(setup within 2.2 ps, clock-to-output within 6.3 ps), and `make reports`
writes every report and then fails on its clock layer report (218
segments); the excerpt is in `runs/root_gate_enables_handoff_x.txt`. On run
P the views check passed (setup within 2.1 ps, clock-to-output within 9.8
ps), with its excerpt in `runs/route_sixth_pass_handoff_p.txt`; run O's is in
`runs/route_sixth_pass_handoff_o.txt` and run K's in
`runs/route_fifth_pass_handoff.txt`.

## Release

**Release 1.6** is commit f0a3d0b (tag `v1.6`), with run AC as its run:
run AA's layout up to the detailed route, then at f0a3d0b, which changes no
input of an earlier stage, the clock layer repair, the VT ECO, the final
stage and `make signoff`. **It is signed off by the sign-off command:** run
AC gives SIGNOFF PASS, and `signoff run signoff/mtu.toml --release` on the
same build (its own `--out`) gives SIGNOFF PASS as well
(`runs/clock_layer_repair_signoff_ac.txt`, `runs/clock_layer_repair.rst`).
`make views`, `make check-views` and `make reports` ran on the same build;
the views check passes (setup within 1.8 ps, clock-to-output within 6.3 ps
of the flat block, each faster corner earlier on all 776 arcs), and the
views of 1.6 are those the top receives
(`runs/clock_layer_repair_handoff_ac.txt`). Against 1.5 it brings the clock
layer report from 219 segments below M5 to 24, with timing within a
picosecond. Two items stay open, neither judged
by sign-off: the clock layer report (24 segments) and the clock tree aims.

**Release 1.5** is commit c51b4b8 (tag `v1.5`), with run AA as its run:
the flow of 1ced544 from an empty `build/`, and in the same clone at
c51b4b8, which changes no input of an earlier stage, the VT ECO, the final
stage and `make signoff`. **It is signed off by the sign-off command:** run
AA gives SIGNOFF PASS, and `signoff run signoff/mtu.toml --release` on the
same build (its own `--out`) gives SIGNOFF PASS as well
(`runs/functional_mends_signoff_aa.txt`). `make views`, `make check-views`
and `make reports` ran in the same clone; the views check passes (setup
within 1.8 ps, clock-to-output within 6.3 ps of the flat block, each faster
corner earlier on all 776 arcs), and the views of 1.5 are those the top
receives (`runs/functional_mends_handoff_aa.txt`). It carries the RTL mends of
1ced544, so the AHB-Lite port now leaves reset with the fabric master and
takes a transfer in the first cycle after `hresetn` rises. Two items stay
open, neither judged by sign-off: the clock layer report (219 segments
below M5) and the clock tree aims. The commit after it
(ae9da98) records the run and corrects one RTL comment.

**Release 1.4** is commit 0e78580 (tag `v1.4`), with run Z, the
clean-checkout `make signoff` of 0e78580, as its run. **It is signed off by
the sign-off command:** run Z gives SIGNOFF PASS, and `signoff run
signoff/mtu.toml --release` on the same build (in the clone, its own
`--out`) gives SIGNOFF PASS as well (`runs/tree_slew_signoff_z.txt`). `make
views`, `make check-views` and `make reports` ran in the same clone after
`make signoff`; the views check passes (setup within 2.1 ps,
clock-to-output within 6.4 ps of the flat block), and the views of 1.4 are
those the top receives. No clock pin is over the requirement's 40 ps at
SS (worst 39.3 ps). Two items stay open, neither
judged by sign-off: the clock layer report (228 segments below M5) and the
clock tree aims. Release 1.3 (0968893, tag `v1.3`, run Y) is the one
before; its routes are the same, and it left 2 register clock pins at 43.3
ps at SS.

**Release 1.3** is commit 0968893 (tag `v1.3`), with run Y, the
clean-checkout `make signoff` of 0968893, as its run. **It is signed off by
the sign-off command:** run Y gives SIGNOFF PASS, and `signoff run
signoff/mtu.toml --release` on the same build (in the clone, its own
`--out`) gives SIGNOFF PASS as well (`runs/tree_slew_signoff_y.txt`). `make
views`, `make check-views` and `make reports` ran in the same clone after
`make signoff`; the views check passes (setup within 2.1 ps,
clock-to-output within 6.4 ps of the flat block), and the views of 1.3 are
those the top receives. Three items stay open,
none judged by sign-off: the clock transition at SS (2 register clock pins
at 43.3 ps against the requirement's 40 ps; run Y2 of the next commit,
aa2293a, reads 39.3 ps), the clock layer report (228 segments below M5)
and the clock tree aims. Release 1.2 (02de89f, tag `v1.2`, run X) is the
one before.

**Release 1.2** is commit 02de89f (tag `v1.2` on the commit that records
it), with run X, the clean-checkout `make signoff` of 02de89f, as its run.
**It is signed off by the sign-off command:** run X gives SIGNOFF PASS, and
`signoff run signoff/mtu.toml --release` on the same build (in the clone,
its own `--out`) gives SIGNOFF PASS as well (`runs/root_gate_enables_signoff_x.txt`). `make views`, `make
check-views` and `make reports` ran in the same clone after `make
signoff`; the views check passes (setup within 2.2 ps, clock-to-output
within 6.3 ps of the flat block). Three items stay open, none judged by
sign-off: the clock transition at SS (17 tree buffer inputs up to 55.9 ps
against the requirement's 40 ps; sign-off judges the register clock pins
at TT), the clock layer report (218 segments below M5) and the clock tree
aims. **Release 1.1** is commit 421c792 (tag `v1.1`), with run P, and
**release 1.0** is commit 812be16 (tag `v1.0`), with run O; neither is
signed off. The items left after release 1.6, with their best figure and
cause:

| Item | Best figure | Cause |
|---|---|---|
| Clock layers (own check) | 24 segments below M5 on 8 nets (run AC, after the clock layer repair); 219 on run AA, 228 on runs Z and Y, 218 on run X; 59 with the tree routed alone (run W2) | without the repair, the detailed router's last microns into a tree cell's pin on M4 in place of the global route's M6 crossing (`runs/clock_layers_alone.rst`); after it, the nets whose pins leave no room for a via stack inside the blocked openings, routed without blockages (`runs/clock_layer_repair.rst`) |
| Clock skew and insertion (aims) | 183.7 and 405.7 ps (run AC); 189.3 and 405.2 ps (run AA); 143.3 and 416.1 ps (runs Z and Y) | spread inside each gate's tree; padding to the latest tree (`runs/clock_tree_balance.rst`) |
| Mutant 94 | 19 of 20 control mutants caught | sign-off starts mutants from all ones (`doc/verification.rst`) |

Port skew, which failed on run O (84.1 ps at SS), passes on runs P, U, W, X, Y, Z, AA and AC
(26.3, 44.7, 36.7, 30.2, 38.1, 38.1, 45.5 and 46.4 ps; run AA after the VT ECO's
port step, 66.2 ps before it). The clock transition at SS, which sign-off
does not judge, was within the constraints' 40 ps at every clock pin on run
P (worst 39.0 ps, `make reports`); on run X 17 pins are over, up to 55.9 ps
(11 pins up to 45.2 ps on run O), on run Y 2, up to 43.3 ps, and on runs Z,
AA and AC none (39.3, 37.4 and 38.2 ps). `make check-clock-transition` now fails on
any such pin.

Hold at FF, which missed by 0.26 ps on run M, passes on runs O and P
(+8.5 and +8.9 ps): the route stage repairs hold on the extracted routes,
and the threshold-voltage ECO undoes a swap on any path under 3 ps.

## Using the repository

The tools come installed on the team's machines: Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 kit in
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`, used in place). The
project's sign-off is the installed `signoff` command, which the project
needs and does not carry. `make model` also needs Debian's `rumur`.

The test command is `make ci`. It runs the reference model's self-test,
`signoff run signoff/mtu.toml --only lock,design,bench,coverage,mutants`,
the four-state reset simulation and its bad inputs, the flow through placement with its checks (an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply
stops it), the floorplan and scan check and its bad inputs, and
`signoff run signoff/mtu.toml --early` on the placed database.

| Target | What it does |
|---|---|
| `make synth` | Yosys synthesis, `build/flow/1_synth.v`, cell count by unit |
| `make floorplan` / `make pdn` / `make place` | OpenROAD stages, one database each under `build/flow/` |
| `make scan` / `cts` / `hold` / `global-route` / `route` / `clock-layers` / `eco-vt` / `final` / `gds` | scan stitching, clock tree, hold repair in two sessions, global routing with a second slew and setup repair on fresh routes, detailed routing with a slew and hold repair on the extracted routes and a second detailed route in the same session, the clock layer repair (the non-leaf clock nets with wire below M5 routed again with M1 to M4 blocked away from their pins and every other net held, then checked as plain routing, `runs/clock_layer_repair.rst`; `CLOCK_LAYER_CLEAR=1` adds the passes that take the nets in the way out, which did not converge on runs AD and AE), the threshold-voltage ECO on the routed database (no cell moves, no routing) and the final views; `VT_INPUT=5_route` leaves the clock layer repair out, `FINAL_INPUT=5_route` both, and `make eco` with `FINAL_INPUT=5_eco_setup` is the routed ECO that routes the whole block again |
| `make signoff` | every result from a clean checkout to GDS, the whole `signoff run` and the project's own checks with their bad inputs; hours, outside CI |
| `make own-checks` | four-state reset simulation, SLVT share, utilization, insertion and skew, clock layers, clock transition at SS on the sign-off extraction, scan flush, idle power |
| `make check-own-cases`, `check-four-state-cases`, `check-scan-cases`, `check-power-cases` | each own check fails on its bad inputs under `tests/cases/` |
| `make image-final` | the pictures of the final layout in `doc/figures/` |
| `make clock-layers-alone` | the non-leaf clock nets routed alone on the global routes and judged by the clock layer check (an analysis, `runs/clock_layers_alone.rst`); about 40 minutes at three threads |
| `make views`, `make check-views`, `make check-views-cases` | the hand-off views of the final database and their check |
| `make reports`, `make report-excerpt`, `make check-reports-cases` | the aged timing, clock tree and clock layer reports, with the sign-off extraction |
| `make check-floorplan` | holds the placed design and the settings to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the two Murphi protocol models |
| `scripts/run_bench.sh` | quick local testbench runs with Verilator |

`build/` is a link to a folder under `/var/cache` on the team's machines and
an ordinary folder elsewhere. Nothing in it is committed.

## Documents

- `doc/spec.rst`: the specification, with its floorplan, clocking and the
  derived budgets.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/translation.rst`, `doc/pipeline.rst`, `doc/control.rst`: the units.
- `doc/models.rst`: the protocol models.
- `doc/verification.rst`: the testbench and its runs.
- `doc/design_review.rst`: faults found in the plan and what covers each.
- `doc/integration.rst`: notes for the GPU top.
- `runs/`: the table of runs and a record of each run that decided something.
