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

The picture shows the final layout by unit (`make image-final` on the run
below): the translation cache macros in the north band with the miss-merge
table (orange) and the prefetcher (green) between them, the descriptor queue
(west) and the scoreboard (purple, east) in the middle band, and the payload
macros in the south band, with the register block at the south centre. The
metal of the same layout is in `doc/figures/mtu_routed.png`.

## Targets and results

Unless another run is named, figures come from the second whole sign-off
run, `signoff run signoff/mtu.toml --record` (figures in `runs/signoff.csv`),
on the final database of the flow at commit b7c73ee with the routed ECO
left out (`make gds FINAL_INPUT=5_route`), on the frozen RTL of e34aea6.
The first whole run judged the same database with the earlier bump plan and
configuration. Both are recorded in `runs/route_first_pass.rst`.
Slack is with extracted parasitics, the aging derate at SS and 5% OCV.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, translations hitting | 500 meshlets per 1,000 cycles (450 M/s) | 500.0 | sign-off bench, `workload` |
| First L2 request after a hit | cycle 7 at the latest | 6 edges after the descriptor | sign-off bench, `latency` |
| Synthesized cells | about 50,000 | 50,549 (40,229 logic cells) | sign-off size |
| Standard-cell area at synthesis | about 6,000 um2 (estimate) | 6,088 um2 | `make synth` |
| Outline (RTL freeze) | 52% at height to width 1.6 | core 162.648 x 259.200 um, die 166.968 x 263.520 um, 52.25% | `make floorplan`, `make check-utilization` |
| Final utilization | at most 62% | 58.89% (sign-off: 59.37% with the macros' halo rows) | `make check-utilization` |
| Setup, every mode and corner | not negative | +0.3 ps (func, SS) | sign-off slack |
| Hold, every mode and corner | not negative | +4.3 ps (func, FF) | sign-off slack |
| Clock transition | at most 40 ps | 74.2 ps at 58 of 6,722 clock pins (TT) | sign-off clocks, open |
| Skew at port registers | at most 55.6 ps | 64.3 ps at 9 of 714 (SS) | sign-off clocks, open |
| Data slew | at most 60 ps | 842 pins over at SS, worst 181 ps | sign-off electrical, open |
| Insertion delay and skew at SS | about 300 ps and 30 ps (aims) | 378 ps, 122 ps over the whole domain | `make clock-tree` |
| Non-leaf clock nets on M5 to M7 | none below M5 | 181 segments below M5 on 76 nets | `make check-clock-layers`, open |
| Static IR drop per rail | at most 2.5% | VDD 1.36%, VSS 1.75% with the checkerboard bump plan (2.41% and 4.13% with the first plan) | sign-off ir |
| Power at the workload | | 105.9 mW, of which macros 92.3 mW | sign-off power |
| Idle over full-load cell power | at most 15% | 10.1% (1.665 of 16.515 mW, TT, workload windows on the final netlist and its SPEF) | `make idle-power` |
| SLVT share of cells | at most 35% | 3.52% | `make check-slvt` |
| Global-route overflow, routing DRC | 0 | 0 and 0 | flow, sign-off routing and drc |
| DRC and LVS | no class beyond a stock block's | pass (0 judged markers), pass | sign-off drc, lvs |
| Scan chains | 16, balanced, one clock each | 15 x 443-444 on `clk`, 56 on `hclk`; flush passes in order | `make scan-flush` |
| Four-state reset simulation | no control output unknown | fails when the core leaves reset before the fabric | `make four-state`, open |
| Line and branch coverage | 90% | 100% and 100% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | sign-off mutants |

## Status

The RTL is frozen from commit e34aea6 (`doc/spec.rst`, RTL freeze): 50,549
cells and 6,088.4 um2 of standard cells at synthesis, and an outline of
166.968 x 263.520 um (die, 43,999.4 um2) around a core of 162.648 x
259.200 um, 52.25% full at the start. Later RTL changes need a reason from a
report, a review or a failing test.

The design is not signed off. The first whole run gave SIGNOFF FAIL with
22 checks passing. A second whole run on the same database, with the
corrected `signoff/mtu.toml` and `--record`, gives 25 checks passing (among
them slack in both modes at every corner, DRC, LVS, routing, IR,
equivalence, crossings and the gate-level bench), rtl, clocks and
electrical open as listed in `signoff/pending`, and record failing only
because its pending row was still listed when the figures were first
written to `runs/signoff.csv`. The open items:

- rtl: synthesis re-encodes the state machines, so 1,364 registers have no
  partner of the same name in the RTL. The fix (synthesis without FSM
  extraction) needs a whole new run.
- clocks: clock transition at TT on the translate leaf that also feeds two
  macro clock pins, and skew at nine payload port registers.
- electrical: data slew at SS on long repair-buffered nets. The routed ECO
  stage (`make eco`) repairs them on extracted parasitics (1,368 buffers),
  but its reroute of the touched nets did not converge (632,747 violations
  at 30% of the first detailed-route iteration) and was stopped, so the
  final views are written from the detailed route.
- ir, structure and crossings failed in the first run and pass in the
  second. The drop was 4.13% on `VSS` at the north-east translation macros,
  with no bump of that rail in the top 47 um, and the bump plan in
  `doc/integration.rst` is now a 21.6 um checkerboard. The other two were
  entries of `signoff/mtu.toml` that did not match the final netlist.
- The project's own checks: the four-state reset simulation and the clock
  layer report fail (see `doc/verification.rst`).

Known weaknesses: clock insertion is about 380 ps against the aim of 300 and
the hold repair needs over 4,000 buffers; the `--seed 2` mutant draw fails
its bar with 25 of 30; the four-state failure points at a power-up order in
which the core half can act on unreset handshake flops of the fabric half.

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
| `make scan` / `cts` / `hold` / `global-route` / `route` / `eco` / `final` / `gds` | scan stitching, clock tree, hold repair, routing, the routed timing ECO and the final views (`FINAL_INPUT=5_route` leaves the ECO out) |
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
