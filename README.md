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

The picture shows the final layout by unit (`make image-final` on run K
below): the translation cache macros in the north band with the miss-merge
table (orange), which reaches down into the middle band, the prefetcher
(green) and the translation logic (red) between them, the
descriptor queue (blue, west) and the scoreboard (purple, east) in the middle
band, and the payload macros (brown) in the south band, with the register
block (pink) at the south centre. The metal of the same layout is in
`doc/figures/mtu_routed.png`.

## Targets and results

Unless another run is named, figures come from the recorded whole sign-off
run of run K, `signoff run signoff/mtu.toml -D flow=flow_k -j 14 --record`
(figures in `runs/signoff.csv`), described in `runs/route_fifth_pass.rst`
and `runs/clock_tree_balance.rst`. Run K is the flow of commit 8115ebd on
the RTL and synthesis of 4b4e2e8, built from synthesis to GDS with `make`
in stages (`make gds` at that commit). It is not a clean-checkout
`make signoff` run. Slack is with extracted parasitics, the aging derate at
SS and 5% OCV.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, translations hitting | 500 meshlets per 1,000 cycles (450 M/s) | 500.0 | K, sign-off bench, `workload` |
| First L2 request after a hit | cycle 7 at the latest | 6 edges after the descriptor | K, sign-off bench, `latency` |
| Synthesized cells | 50,000 (1.5 times allowed) | 50,266 (39,940 logic cells) | K, sign-off size |
| Standard-cell area at synthesis | about 6,000 um2 (estimate) | 6,051.0 um2 | K, `make synth` |
| Outline (RTL freeze) | die area 43,998 to 44,001 um2 | core 162.648 x 259.200 um, die 166.968 x 263.520 um (43,999.4 um2), 52.16% | K, sign-off goals, `make check-utilization` |
| Final utilization | at most 62% | 60.17% (60.65% with taps) | K, `make check-utilization` |
| Setup, every mode and corner | not negative | +11.6 ps (func, SS aged) | K, sign-off slack |
| Hold, every mode and corner | not negative | +2.7 ps (func, SS), +3.5 ps (func, FF) | K, sign-off slack |
| Clock transition | at most 40 ps | 35.4 ps (TT), 0 of 6,704 pins over | K, sign-off clocks |
| Skew at port registers | at most 55.6 ps | 40.1 ps (SS) | K, sign-off clocks |
| Data slew | at most 60 ps | 40 pins over at SS (1 at TT, 1 at FF), worst 91.6 ps | K, sign-off electrical, open |
| Insertion delay and skew at SS | about 300 ps and 30 ps (aims); issue aims 350 and 50 ps | 417.2 ps and 145.3 ps at the `clk` registers | K, `make clock-tree`, open |
| Non-leaf clock nets on M5 to M7 | none below M5 | 179 segments below M5 | K, `make check-clock-layers`, open |
| Static IR drop per rail | at most 2.5% | 1.75% on `VSS`, 1.37% on `VDD` (estimate: typical-only SRAM models) | K, sign-off ir |
| Power at the workload | | 106.6 mW (estimate: typical-only SRAM models) | K, sign-off power |
| Idle over full-load cell power | at most 15% | 9.9% (TT, workload windows on run K's final netlist and SPEF) | K, `make idle-power` |
| SLVT share of cells | at most 35% | 3.84% | K, `make check-slvt` |
| Global-route overflow, routing DRC | 0 | 0 and 0 | K, flow, sign-off routing and drc |
| DRC and LVS | no class beyond a stock block's | pass, pass | K, sign-off drc, lvs |
| Scan chains | 16, balanced, one clock each | 15 on `clk`, 1 on `hclk` (6,688 flops); flush passes in order | K, `make scan-flush` |
| Four-state reset simulation | no control output unknown | passes in both release orders | K, `make four-state` |
| Line and branch coverage | 90% | 100% and 100% | K, sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | K, sign-off mutants |

## Status

The RTL is frozen from commit e34aea6 (`doc/spec.rst`, RTL freeze), with an
outline of 166.968 x 263.520 um (die, 43,999.4 um2) around a core of
162.648 x 259.200 um. Two changes followed, each with its reason in
`doc/spec.rst` (Changes after freeze): the register block's core half waits
for `hresetn` after a core reset (612347d), which the four-state reset
simulation found, and the fetch words' kind bits are constants (4b4e2e8),
which the sign-off register comparison found.

**The design is not signed off.** The recorded whole run of run K gives
SIGNOFF OPEN with 27 checks passing and only electrical open. Slack passes
at every mode and corner, the clock transition and port skew pass, and so
do rtl, DRC, LVS, routing, IR, equivalence, crossings, power, mutants and
the gate-level bench. Open, with rows in `signoff/pending`:

- electrical: 40 slew misses at SS (1 at TT, 1 at FF), worst 91.6 ps, all
  but three within 8 ps of the limit. The worst nets detour in global
  routing already (a 19 um connection routed as about 60 um of M2 and M3 in
  the north band), which the repair on those routes does not mend. The
  threshold-voltage ECO took 49 drivers to SLVT in place.
- own checks: the clock layer report, 179 segments below M5 (365 on run
  J), short jogs from the tree cells' M1 pins to the M5 tracks.
- clock transition at SS: 10 clock pins over the constraints' 40 ps, worst
  45.6 ps at `clk_scoreboard` leaf buffer inputs (`make reports`); sign-off
  judges the clock transition at TT, where it passes.
- clock tree aims: skew 145.3 ps and insertion 417.2 ps at SS against 50
  and 350 ps, and 3,274 hold buffers against the aim of fewer than half of
  run J's. The gate trees are balanced on their means; the spread inside
  each tree is left (`runs/clock_tree_balance.rst`).

Known weaknesses: a routed ECO that adds cells has to route the whole block
again, since this installation's detailed router cannot use the routes it
reads back (runs B and H2); the threshold-voltage ECO mends only what an
SLVT twin of the same footprint can; hold repair needs about 3,300 buffers
(4,800 with run J's tree), most at the fakeram inputs, which need 50 ps of
hold; six clock leaves split after the port balancing delay their other
registers by about 35 ps (`doc/design_review.rst`, C3); mutant 94 survives
at sign-off because sign-off starts mutants from all ones.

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
which reads long output wires up to 12 ps early (`pr_rsp_data` on run K).
`make check-views-cases` and `make check-reports-cases` show both checks
failing on bad views and a cut report. On run K the views check passes, and
the excerpt of its reports is in `runs/route_fifth_pass_handoff.txt`.

## Release

Release 1.0 is not made. The block does not sign off: run K, built stage
by stage, gives SIGNOFF OPEN with 40 data slew misses at SS, and the
clean-checkout `make signoff` of commit 1b1d15a (run M, eight threads)
gives **SIGNOFF FAIL**, 26 checks passing: hold misses by 0.26 ps at FF on
one scan input (`u_miss_merge.place_used[21]_reg/SI`), and 47 slew misses
at SS (6 at TT, 5 at FF), the worst 82.3 ps at the input of a `clk_miss`
tree buffer. Its placement differed from run K's, and the gate tree padding
of that commit leapfrogged to 531 ps of insertion; the window was widened
afterwards (design review C4) and no run has tested that yet
(`runs/route_fifth_pass.rst`). On run M `make views`, `make check-views` and
`make reports` ran from the clean checkout after `make signoff`, and the
views check passes. The views of run K are a pre-release for the top's
floorplanning and timing budgets. Every miss, with its best figure and
cause:

| Miss | Best figure | Cause |
|---|---|---|
| Data slew at SS, TT, FF | 40 / 1 / 1 pins, worst 91.6 ps (run K); 29 / 2 / 0, worst 89.9 ps with two repair rounds at a 20% margin (run L, sign-off electrical only) | nets that detour in global routing in the north and middle bands; the repair on the global routes neither buffers nor sizes them away (`runs/route_fifth_pass.rst`) |
| Clock layers | 179 segments below M5 (run K; 200 on run M) | the detailed router's jogs from tree cells' M1 pins to the M5 tracks, median 0.72 um |
| Clock transition at SS | 10 pins over 40 ps, worst 45.6 ps (run K) | `clk_scoreboard` leaf buffer inputs; sign-off judges TT (35.4 ps) |
| Clock skew and insertion (aims) | 145.3 and 417.2 ps (run K) | spread inside each gate's tree; padding to the latest tree (`runs/clock_tree_balance.rst`) |
| Hold at FF on a clean checkout | -0.26 ps on one endpoint (run M); +3.5 ps on run K | results depend on the thread count from placement on; run M's tree was padded to 531 ps |
| Mutant 94 | 19 of 20 control mutants caught | sign-off starts mutants from all ones (`doc/verification.rst`) |

## Using the repository

The tools come installed on the team's machines: Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 kit in
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`, used in place). The
project's sign-off is the installed `signoff` command, which the project
needs and does not carry. `make model` also needs Debian's `rumur`.

The test command is `make ci`. It runs the reference model's self-test,
`signoff run signoff/mtu.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with its checks (an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply
stops it), the floorplan and scan check and its bad inputs, and
`signoff run signoff/mtu.toml --early` on the placed database.

| Target | What it does |
|---|---|
| `make synth` | Yosys synthesis, `build/flow/1_synth.v`, cell count by unit |
| `make floorplan` / `make pdn` / `make place` | OpenROAD stages, one database each under `build/flow/` |
| `make scan` / `cts` / `hold` / `global-route` / `route` / `eco-vt` / `final` / `gds` | scan stitching, clock tree, hold repair in two sessions, global routing with a second slew and setup repair on fresh routes, detailed routing, the threshold-voltage ECO on the routed database (no cell moves, no routing) and the final views; `FINAL_INPUT=5_route` leaves the ECO out, and `make eco` with `FINAL_INPUT=5_eco_setup` is the routed ECO that routes the whole block again |
| `make signoff` | every result from a clean checkout to GDS, the whole `signoff run` and the project's own checks with their bad inputs; hours, outside CI |
| `make own-checks` | four-state reset simulation, SLVT share, utilization, insertion and skew, clock layers, scan flush, idle power |
| `make check-own-cases`, `check-scan-cases`, `check-power-cases` | each own check fails on its bad inputs under `tests/cases/` |
| `make image-final` | the pictures of the final layout in `doc/figures/` |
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
