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

The picture shows the final layout by unit (`make image-final` on run O
below): the translation cache macros in the north band with the miss-merge
table (orange), which reaches down into the middle band, the prefetcher
(green) and the translation logic (red) between them, the
descriptor queue (blue, west) and the scoreboard (purple, east) in the middle
band, and the payload macros (brown) in the south band, with the register
block (pink) at the south centre. The metal of the same layout is in
`doc/figures/mtu_routed.png`.

## Targets and results

Unless another run is named, figures come from run O: `make signoff` in a
fresh clone of commit 812be16, with nothing under `build/` at the start
(synthesis to GDS at 12 threads, the whole `signoff run signoff/mtu.toml`,
the own checks and their bad inputs), followed there by `make views`,
`make check-views` and `make reports`. It is described in
`runs/route_sixth_pass.rst`, with the report excerpt in
`runs/route_sixth_pass_handoff_o.txt`. Run O is the flow of 812be16 on the
RTL and synthesis of 4b4e2e8. Slack is with the sign-off extraction, the
aging derate at SS and 5% OCV.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, translations hitting | 500 meshlets per 1,000 cycles (450 M/s) | 500.0 | O, sign-off bench, `workload` |
| First L2 request after a hit | cycle 7 at the latest | 6 edges after the descriptor | O, sign-off bench, `latency` |
| Synthesized cells | 50,000 (1.5 times allowed) | 50,266 (39,940 logic cells) | O, sign-off size |
| Standard-cell area at synthesis | about 6,000 um2 (estimate) | 6,051.0 um2 | K, `make synth` (same synthesis) |
| Outline (RTL freeze) | die area 43,998 to 44,001 um2 | core 162.648 x 259.200 um, die 166.968 x 263.520 um (43,999.4 um2), 52.16% | O, sign-off goals, `make check-utilization` |
| Final utilization | at most 62% | 60.14% (60.61% with taps) | O, `make check-utilization`, sign-off placement |
| Setup, every mode and corner | not negative | +11.5 ps (func, SS aged) | O, sign-off slack |
| Hold, every mode and corner | not negative | +21.1 ps (func, SS), +8.5 ps (func, FF) | O, sign-off slack |
| Clock transition | at most 40 ps | 28.7 ps (TT), 0 of 6,704 pins over | O, sign-off clocks |
| Skew at port registers | at most 55.6 ps | **84.1 ps (SS), 60.2 ps (TT)**, 48.7 ps (FF); 40.1 ps on run K | O, sign-off clocks, failed |
| Data slew | at most 60 ps | 35 pins over at SS (0 at TT, 0 at FF), worst 78.2 ps | O, sign-off electrical, open |
| Insertion delay and skew at SS | about 300 ps and 30 ps (aims); issue aims 350 and 50 ps | 419.5 ps and 192.8 ps at the `clk` registers | O, `make clock-tree`, open |
| Non-leaf clock nets on M5 to M7 | none below M5 | 220 segments below M5 (179 on run K) | O, `make check-clock-layers`, open |
| Static IR drop per rail | at most 2.5% | 1.75% on `VSS`, 1.37% on `VDD` (estimate: typical-only SRAM models) | O, sign-off ir |
| Power at the workload | | 106.7 mW, 92.3 mW of it in the SRAM macros (estimate: typical-only SRAM models) | O, sign-off power |
| Idle over full-load cell power | at most 15% | 10.0% (TT, workload windows on the final netlist and SPEF) | O, `make idle-power` |
| SLVT share of cells | at most 35% | 3.57% | O, `make check-slvt` |
| Global-route overflow, routing DRC | 0 | 0 and 0 | O, flow, sign-off routing and drc |
| DRC and LVS | no class beyond a stock block's | pass, pass | O, sign-off drc, lvs |
| Scan chains | 16, balanced, one clock each | 15 on `clk`, 1 on `hclk` (6,688 flops); flush passes in order | O, `make scan-flush` |
| Four-state reset simulation | no control output unknown | passes in both release orders | O, `make four-state` |
| Line and branch coverage | 90% | 100% and 100% | O, sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | O, sign-off mutants |

## Status

The RTL is frozen from commit e34aea6 (`doc/spec.rst`, RTL freeze), with an
outline of 166.968 x 263.520 um (die, 43,999.4 um2) around a core of
162.648 x 259.200 um. Two changes followed, each with its reason in
`doc/spec.rst` (Changes after freeze): the register block's core half waits
for `hresetn` after a core reset (612347d), which the four-state reset
simulation found, and the fetch words' kind bits are constants (4b4e2e8),
which the sign-off register comparison found.

**The design is not signed off.** The clean-checkout run O gives
**SIGNOFF FAIL** with 26 checks passing, clocks failed and electrical open.
Slack passes at every mode and corner, and so do the clock transition, rtl,
DRC, LVS, routing, IR, equivalence, crossings, power, mutants and the
gate-level bench. Open or failed:

- clocks (failed): port skew 84.1 ps at SS and 60.2 ps at TT against
  55.6 ps, at `u_miss_merge.link_q_reg` (8 of 710 port registers over at
  SS). A few ungated port registers in the north and middle bands hang on
  the register block's tree from the south centre, whose branch there runs
  through five repeaters of the last clock net repair; the clock tree stage
  ended its balancing 81.4 ps out and went on. Runs K and M passed (40.1
  and 32.7 ps) with other placements.
- electrical (open, row in `signoff/pending`): 35 slew misses at SS, none
  at TT or FF, worst 78.2 ps. The route stage now repairs on the extracted
  detailed routes and routes again (run N: 126 misses before the
  threshold-voltage ECO down to 38; run O: 76 to 47, 35 after that ECO), but
  this router routes every net again and detours some new ones.
- own checks: the clock layer report, 220 segments below M5 (179 on run K),
  the detailed router's jogs from tree cells' M1 pins to the M5 tracks.
- clock transition at SS (row in `signoff/pending`): 11 of 8,333 clock
  pins over the constraints' 40 ps, worst 45.2 ps at a `clk_payload` leaf
  buffer input (`make reports`); sign-off judges the clock transition at TT,
  where it passes.
- clock tree aims: skew 192.8 ps and insertion 419.5 ps at SS against 50
  and 350 ps, and 3,245 hold buffers against the aim of fewer than half of
  run J's 4,336. The gate trees are balanced on their means; the spread
  inside each tree is left (`runs/clock_tree_balance.rst`).

After release 1.0, commit 421c792 repeats the clock tree stage's port
balancing after its last clock net repair and lets a far branch hang on
the delay chain by the root: on run O's placement the widest port register
at that stage falls from 81.4 to 32.9 ps (`runs/route_sixth_pass.rst`). No
sign-off run has tested it yet.

Known weaknesses: the detailed router of this installation routes every
net again in any later detailed route, in its own session or a fresh one
(runs H, H2 and N), so each routed repair makes some new detours; the
threshold-voltage ECO mends only what an SLVT twin of the same footprint
can; the route stage's repair gives its new buffers' nets no parasitics
until they are routed (run N); hold repair needs about 3,250 buffers, most
at the fakeram inputs, which need 50 ps of hold; six clock leaves split
after the port balancing delay their other registers by about 35 ps
(`doc/design_review.rst`, C3); the clock tree stage reports a port register
over the sign-off limit but does not stop; mutant 94 survives at sign-off
because sign-off starts mutants from all ones.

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
failing on bad views and a cut report. On run O the views check passes
(setup within 2.3 ps, clock-to-output within 10.7 ps), and the excerpt of
its reports is in `runs/route_sixth_pass_handoff_o.txt`; run K's is in
`runs/route_fifth_pass_handoff.txt`.

## Release

**Release 1.0** is commit 812be16 (tag `v1.0` on the commit that records
it, whose design and flow files are those of 812be16), with run O, the
clean-checkout `make signoff` of 812be16, as its run. **The block is not
signed off**: run O gives **SIGNOFF FAIL**, 26 checks passing, clocks
failed and electrical open, so `signoff run signoff/mtu.toml --release` was
not run. On run O `make views`, `make check-views` and `make reports` ran
in the same clone after `make signoff`; the views check passes, and the
views are those the top receives with 1.0, for floorplanning, timing
budgets and flat timing, with the misses below. Every miss, with its best
figure and cause:

| Miss | Best figure | Cause |
|---|---|---|
| Port skew on `clk` at SS and TT | 84.1 / 60.2 ps against 55.6 ps, 8 of 710 port registers over at SS (run O); 40.1 ps on run K | ungated port registers in the north and middle bands clocked from the register block's tree at the south centre through five repeaters of the last clock net repair, with no balancing after it (`runs/route_sixth_pass.rst`) |
| Data slew at SS | 35 pins, worst 78.2 ps, none at TT and FF (run O) | nets that the routers detour in the crowded north and middle bands; each later detailed route routes every net again and detours some new ones (four attempts: runs K, L, H and H2, N and O) |
| Clock layers | 179 segments below M5 (run K); 220 on run O | the detailed router's jogs from tree cells' M1 pins to the M5 tracks, median 0.72 um |
| Clock transition at SS | 11 of 8,333 pins over 40 ps, worst 45.2 ps (run O); 10 pins, worst 45.6 ps on run K | leaf buffer inputs at SS; sign-off judges TT (28.7 ps on run O) |
| Clock skew and insertion (aims) | 145.3 and 417.2 ps (run K); 192.8 and 419.5 ps on run O | spread inside each gate's tree; padding to the latest tree (`runs/clock_tree_balance.rst`) |
| Mutant 94 | 19 of 20 control mutants caught | sign-off starts mutants from all ones (`doc/verification.rst`) |

Hold at FF, which missed by 0.26 ps on run M, passes on run O with
+8.5 ps: the route stage repairs hold on the extracted routes, and the
threshold-voltage ECO undoes a swap on any path under 3 ps.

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
| `make scan` / `cts` / `hold` / `global-route` / `route` / `eco-vt` / `final` / `gds` | scan stitching, clock tree, hold repair in two sessions, global routing with a second slew and setup repair on fresh routes, detailed routing with a slew and hold repair on the extracted routes and a second detailed route in the same session, the threshold-voltage ECO on the routed database (no cell moves, no routing) and the final views; `FINAL_INPUT=5_route` leaves the ECO out, and `make eco` with `FINAL_INPUT=5_eco_setup` is the routed ECO that routes the whole block again |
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
