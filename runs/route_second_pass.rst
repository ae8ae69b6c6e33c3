Second routed pass: slew margin after global route, macro clock buffers, register block fix
========================================================================================

The first routed pass left three sign-off checks open (rtl, clocks and
electrical) and two of the project's own checks failing (four-state reset and
clock layers). This pass changed the RTL once for the four-state failure
(*Serles-MTU specification*, Changes after freeze), synthesized without FSM
extraction, and changed the clock tree and the repair after global route.
Run C is the one that reached GDS and a whole sign-off run. It is the flow of
749d2cd with ``CTS_MACRO_BUFFER`` at ``BUFx4f_ASAP7_75t_L``, which was the
value while it ran (``make gds CTS_MACRO_BUFFER=BUFx4f_ASAP7_75t_L`` at that
commit rebuilds it).

Changes
-------

- Register block: a closed core half also waits for ``hresetn``,
  synchronized into ``clk``, and the fabric half holds ``core_open_seen``
  high in reset. The four-state reset simulation now passes in both release
  orders.
- Synthesis runs with ``-nofsm``.
- Clock tree: each macro clock pin gets its own buffer beside it, driven
  from the net above the leaf that it used to hang on. On run B the
  translate leaf that also drove two macro clock pins reached 74 ps at TT.
- After global route, ``repair_design`` first runs with a 20% slew and
  capacitance margin on placement parasitics, and then without margin on the
  global routes. Run B had 842 pins over 60 ps at SS on extracted
  parasitics, most by up to a third, where the estimates had none.

The margin was first tried on global-route parasitics. There every new
buffer reroutes its nets at once (``updateDirtyRoutes`` under
``repair_design``), and the runs at 25% and 10% were stopped after 36 and 20
minutes without a result. On placement parasitics the whole stage took 277 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run B (b7c73ee)
     - Run C
   * - Synthesis
     - 50,549 cells, 6,088.4 um2
     - 50,444 cells, 6,074.5 um2
   * - Placement, ideal clocks, WNS / TNS
     - -16.3 / -60 ps
     - -47.1 / -1,056 ps
   * - Hold at FF before / after repair
     - -77.0 / +14.3 ps, 4,377 buffers
     - -65.0 / +14.3 ps, 4,119 buffers
   * - Global route, WNS / TNS before repair
     - -57.6 / -1,166 ps
     - -65.6 / -5,160 ps
   * - Slew repair after global route
     - no margin
     - 3,350 buffers on 1,604 nets at 20% margin, then 49 on 30 nets
   * - Global route after repair, overflow
     - 0.0 ps, 0
     - 0.0 ps, 0
   * - Detailed route
     - 0 violations
     - 0 violations, 55 minutes at 12 threads, 27.6 GB
   * - Setup / hold (sign-off, func)
     - +0.3 ps SS / +4.3 ps FF
     - +1.6 ps SS / +2.1 ps FF
   * - Data slew over 60 ps (sign-off)
     - 842 pins at SS, worst 181 ps
     - 120 pins at SS, worst 99.7 ps
   * - Clock slew at TT (sign-off, at most 40 ps)
     - 74.2 ps
     - 39.5 ps
   * - Port skew at SS (sign-off, at most 55.6 ps)
     - 64.3 ps
     - 57.7 ps, 10 payload registers over
   * - Utilization (sign-off)
     - 59.37%, 79,289 cells
     - 59.88%, 82,383 cells
   * - IR drop, worst rail
     - 1.75%
     - 1.74%

The first whole sign-off run of run C, without ``--record``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   OPEN  electrical   slew/func/SS: 120 pins over; worst u_translate.u_bank0_way0.u_macro/addr_in[4] 0.0997 ns (at most 0.06)
   FAIL  clocks       port_skew/func/SS/clk: 0.057712 ns (at most 0.05555), u_payload.write_data[7]_reg/CLK at 0.3996, mean 0.3419
   OPEN  rtl          registers: 1401 of 5678 registers' next states differ from the RTL
   FAIL  record       cell_area_um2: 9595.5, recorded as 9379.7 (within 188)
   SIGNOFF FAIL mtu (not signed off): 25 passed; failed: clocks, record; open: rtl, electrical

Clocks also failed on the pending row for clock slew at TT, under which
nothing fails any more, and record failed because ``runs/signoff.csv`` held
run B. The rerun with that row removed and ``--record`` (its figures are
now ``runs/signoff.csv``) read the RTL and bench of 4b4e2e8, which differs
from the RTL of run C only in the constant kind bits of the fetch words, and
gave:

.. code-block:: text

   OPEN  electrical   slew/func/SS: 120 pins over; worst u_translate.u_bank0_way0.u_macro/addr_in[4] 0.0997 ns (at most 0.06)
   OPEN  clocks       port_skew/func/SS/clk: 0.057712 ns (at most 0.05555), 10 of 715 port registers over
   OPEN  rtl          registers: 1324 of 5764 registers' next states differ from the RTL
   SIGNOFF OPEN mtu (not signed off): 25 passed; open: rtl, clocks, electrical

The register comparison gave different counts in the two runs of one
netlist, and we have not looked into why. Of the 120 slew misses, 32 are the macro clock buffers of this run
(83 ps at SS on a ``BUFx4f`` driving a 25 fF clock pin) and the clock pins
they drive, which the settings now give ``BUFx12f``, and 12 are translate
macro address pins.

The register comparison did not improve with ``-nofsm``. Its cause is the
way unpacked arrays are synthesized: ``read_slang`` makes each of them a
memory, and ``memory_dff`` and ``opt_mem_widen`` inside ``synth`` fold them
into read ports and wider words, whose flops then carry other element names
or none. Synthesis at 4b4e2e8 maps the arrays first. On a separate probe
(that synthesis with the floorplan database as the final view), rtl left 2
of 6,769 registers differing and macros passed. Both remaining registers
came from the constant-1 kind bit of the index fetch word, which is now a
constant beside the intake's registers (*Serles-MTU specification*, Changes
after freeze). No whole run of that synthesis has reached GDS yet.

Runs that did not finish
------------------------

- Run D, the same as run C with ``BUFx12f`` macro clock buffers, was killed
  by the kernel for lack of memory 52 minutes into detailed routing, while
  run C's sign-off run shared the machine. A detailed route needs up to
  28 GB, so it must run alone with the other large jobs.
- Run E, synthesis of 4b4e2e8, reached global route with WNS 0.0 and hold
  at SS +1.3 ps, and its detailed route was stopped for the recorded
  sign-off run of run C.
- The routed ECO stage, tried on run B with unchanged cells locked around
  legalization, repaired 1,015 slew misses (10% margin) with 1,368 buffers
  on 836 nets and sent 2,849 nets to be routed again. Its detailed route
  stood at 862,237 violations at 40% of the first iteration after 11
  minutes and was stopped. Locking the cells did not change the picture
  from the first pass, so the cause lies elsewhere and is not yet found.

Still open: the register comparison (needs a whole run of the current
synthesis), 120 slew misses, port skew 2.1 ps over its limit at ten payload
registers, and the clock layer report (193 segments below M5 on run C,
mostly within a few micrometres of a buffer's pin).
