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

The picture shows the final layout by unit (`make image-final` on run J
below): the translation cache macros in the north band with the miss-merge
table (orange), which reaches down into the middle band, the prefetcher
(green) and the translation logic (red) between them, the
descriptor queue (blue, west) and the scoreboard (purple, east) in the middle
band, and the payload macros (brown) in the south band, with the register
block (pink) at the south centre. The metal of the same layout is in
`doc/figures/mtu_routed.png`.

## Targets and results

Unless another run is named, figures come from the recorded whole sign-off
run of run J, `signoff run signoff/mtu.toml -D flow=flow_i -j 14 --record`
(figures in `runs/signoff.csv`), described in `runs/route_fourth_pass.rst`.
Run J is the flow of commit 8651b85 on the RTL and synthesis of 4b4e2e8,
from run H's scanned placement: run I (`FINAL_INPUT=5_route`) with the
threshold-voltage ECO on its routed database (`make gds` at that commit).
Slack is with extracted parasitics, the aging derate at SS and 5% OCV.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, translations hitting | 500 meshlets per 1,000 cycles (450 M/s) | 500.0 | sign-off bench, `workload` |
| First L2 request after a hit | cycle 7 at the latest | 6 edges after the descriptor | sign-off bench, `latency` |
| Synthesized cells | about 50,000 | 50,266 (39,940 logic cells) | sign-off size |
| Standard-cell area at synthesis | about 6,000 um2 (estimate) | 6,051.0 um2 | `make synth` (run E, same synthesis) |
| Outline (RTL freeze) | 52% at height to width 1.6 | core 162.648 x 259.200 um, die 166.968 x 263.520 um, 52.16% | `make floorplan`, `make check-utilization` |
| Final utilization | at most 62% | 60.29% (60.77% with taps) | `make check-utilization` |
| Setup, every mode and corner | not negative | +16.8 ps (func, SS) | sign-off slack |
| Hold, every mode and corner | not negative | +6.2 ps (func, FF) | sign-off slack |
| Clock transition | at most 40 ps | 38.8 ps (TT), 0 of 6,704 pins over | sign-off clocks |
| Skew at port registers | at most 55.6 ps | 45.8 ps (SS) | sign-off clocks |
| Data slew | at most 60 ps | 80 pins over at SS (5 at TT, 3 at FF), worst 107.8 ps | sign-off electrical, open |
| Insertion delay and skew at SS | about 300 ps and 30 ps (aims) | 372.4 ps and 174.5 ps at the `clk` registers | `make clock-tree` |
| Non-leaf clock nets on M5 to M7 | none below M5 | 365 segments below M5 | `make check-clock-layers`, open |
| Static IR drop per rail | at most 2.5% | 1.75% on the worse rail | sign-off ir |
| Power at the workload | | 106.8 mW, of which macros 92.3 mW | sign-off power |
| Idle over full-load cell power | at most 15% | 10.0% (TT, workload windows on run J's final netlist and SPEF) | `make idle-power` |
| SLVT share of cells | at most 35% | 3.61% | `make check-slvt` |
| Global-route overflow, routing DRC | 0 | 0 and 0 | flow, sign-off routing and drc |
| DRC and LVS | no class beyond a stock block's | pass (0 judged markers), pass | sign-off drc, lvs |
| Scan chains | 16, balanced, one clock each | 15 x 442-443 on `clk`, 56 on `hclk` (6,688 flops); flush passes in order | `make scan-flush` |
| Four-state reset simulation | no control output unknown | passes in both release orders | `make four-state` |
| Line and branch coverage | 90% | 100% and 100% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | sign-off mutants |

## Status

The RTL is frozen from commit e34aea6 (`doc/spec.rst`, RTL freeze), with an
outline of 166.968 x 263.520 um (die, 43,999.4 um2) around a core of
162.648 x 259.200 um. Two changes followed, each with its reason in
`doc/spec.rst` (Changes after freeze): the register block's core half waits
for `hresetn` after a core reset (612347d), which the four-state reset
simulation found, and the fetch words' kind bits are constants (4b4e2e8),
which the sign-off register comparison found.

The design is not signed off. The recorded whole run of run J gives
SIGNOFF OPEN with 27 checks passing and only electrical open. Slack passes at every mode and corner (setup +16.8 ps at SS,
hold +6.2 ps at FF), the clock transition and port skew pass (38.8 ps at TT,
45.8 ps at SS), and so do rtl, DRC, LVS, routing, IR, equivalence,
crossings, power and the gate-level bench. Open, with rows in
`signoff/pending`:

- electrical: 80 slew misses at SS (5 at TT, 3 at FF), worst 107.8 ps, on
  nets that the detailed router detours. The threshold-voltage ECO
  (`flow/eco_vt.tcl`) took the misses from 189 to 80 by moving their
  drivers to SLVT in place; the drivers left are SLVT already or have no
  twin of the same footprint. A routed ECO that adds buffers routes the
  whole block again here and makes as many misses as it mends.
- own checks: the clock layer report (365 segments below M5).

The clock tree changes of this pass (register rehang bounded by fanout and
clock slew, hold repaired again in the slow role) took the clock slew miss
of run H (45 pins, 58.5 ps) and its hold at SS to passes without a routed
ECO; setup, which run I missed by 5.0 ps on one input path, passes after
the threshold-voltage ECO.

Known weaknesses: the detailed router makes slew misses on nets that detour
(80 left at SS), and a routed ECO that adds cells has to route the whole
block again, since this installation's detailed router cannot use the
routes it reads back (runs B and H2); the threshold-voltage ECO mends only
what an SLVT twin of the same footprint can; the clock tree is 24% over the
insertion aim and its skew is nearly six times the aim, held at the port
registers by moving them inside their gates' trees; runs vary (run E, the
same flow as run C on the new synthesis, missed port skew by 41 ps); hold
repair needs about 4,300 buffers; mutant 94 survives at sign-off because
sign-off starts mutants from all ones.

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
| `make scan` / `cts` / `hold` / `global-route` / `route` / `eco-vt` / `final` / `gds` | scan stitching, clock tree, hold repair in two sessions, routing, the threshold-voltage ECO on the routed database (no cell moves, no routing) and the final views; `FINAL_INPUT=5_route` leaves the ECO out, and `make eco` with `FINAL_INPUT=5_eco_setup` is the routed ECO that routes the whole block again |
| `make signoff` | every result from a clean checkout to GDS, the whole `signoff run` and the project's own checks with their bad inputs; hours, outside CI |
| `make own-checks` | four-state reset simulation, SLVT share, utilization, insertion and skew, clock layers, scan flush, idle power |
| `make check-own-cases`, `check-scan-cases`, `check-power-cases` | each own check fails on its bad inputs under `tests/cases/` |
| `make image-final` | the pictures of the final layout in `doc/figures/` |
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
