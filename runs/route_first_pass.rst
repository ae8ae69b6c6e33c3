First routed pass: clock trunks, run level at the centre, repair after global route
=================================================================================

The run at 8b3fe4b reached detailed routing but missed setup by 132 ps at SS
after global routing (TNS -8.2 ns). Its clock tree had 490 to 600 ps of
insertion, because the tree builder left the span from each root clock gate
at the south centre to the root of its tree (up to 240 um) as one wire, and
``repair_clock_nets`` then strung about ten small buffers along it. The
failing paths were the root gates' enables, which are launched at the end of
the tree and captured at its start, and the payload input paths.

Two runs followed on the frozen RTL (e34aea6), both from synthesis in
``build/``. Run A kept the placement of 8b3fe4b. Run B added the placement and
routing changes below and became the main run.

Changes
-------

- Clock tree (both runs): the span from each root gate gets ``BUFx12f``
  buffers every 40 um or less (``CTS_TRUNK_PITCH``), inserted after the
  tree is built. ``-repair_clock_nets`` was taken off the builder, since it
  buffered the same spans first. The first version of the trunk stopped on
  a NULL net: ``insert_buffer`` may leave the old name on either side of
  the new buffer, so the trunk is now followed from its driver.
- Hold repair (both runs) loads SS beside FF, so that no hold buffer goes on
  a path that would then miss setup at SS (``HOLD_SETUP_MARGIN`` = 30 ps
  covers the difference between the fast and slow aging derates).
- Placement (B): the reset synchronizer and the gate that makes the core
  run level move to the core's centre after global placement, the last gate
  before every output moves beside its port, and the run level reaches the
  output gates through one buffer per die edge.
- Routing (B): ``repair_design`` and ``repair_timing -setup`` on the global
  routes, with incremental global routing after each, before detailed
  routing. The tree's setup margin went from 5 to 20 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run A
     - Run B
   * - Placement, ideal clocks, WNS / TNS
     - -68.2 / -278 ps, five run-level outputs
     - -16.3 / -60 ps, the same five outputs
   * - After the tree and its repair, placement parasitics
     - 0.0 ps
     - 0.0 ps
   * - Clock insertion at SS (register clock pins)
     - 289 to 485 ps, 196 ps apart
     - not measured separately (same tree settings)
   * - Hold at FF before / after repair
     - -91.8 / +14.2 ps, 4,406 buffers
     - -77.0 / +14.3 ps, 4,377 buffers
   * - Setup at SS after hold repair (fast derates)
     - +17.5 ps
     - +38.2 ps
   * - Global route, overflow
     - 0
     - 0
   * - Global route, WNS / TNS before repair
     - -51.7 / -4,678 ps
     - -57.6 / -1,166 ps
   * - Global route, after repair
     - no repair
     - 0.0 ps; hold at SS +9.0 ps
   * - Detailed route, first iteration
     - 12,244 violations
     - 3,285 violations

Run A's worst paths after global routing were the prefetch root gate's
enable (-51.7 ps) and the payload's ``pw_valid`` input to ``write_data``
(-45.9 ps), where the input budget counts from the tree's mean latency
(412 ps) and the payload registers are clocked at 349 ps. Run A was
stopped in detailed routing once run B had reached the same point with
its timing met, and because both detailed routes together need more than
the machine's 48 GB.

The log of run B's global route was overwritten when its detailed route ran
as a stage of its own, so the figures above come from its reports and the
console. The make stages are now split the same way (``global-route``,
``route``).

Whole sign-off run
------------------

Run B's detailed route ended with 0 violations and no antenna violation.
Its final database (fillers of every flavour, ``make final
FINAL_INPUT=5_route``) and GDS went through a whole ``signoff run``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  electrical   slew/func/SS: 842 pins over; worst wire18770/A 0.1811 ns (at most 0.06)
   FAIL  clocks       port_skew/func/SS/clk: 0.064257 ns (at most 0.05555), u_payload.write_data[7]_reg/CLK at 0.4053, mean 0.341
                      slew/func/TT: 74.189 ps (at most 40), u_translate.hit_data[0][92]_reg/CLK; 58 of 6722 pins over
   FAIL  ir           drop/VSS: 4.1311 % (at most 2.5), 28.9 mV at u_translate.u_bank1_way1.u_macro (156.428, 240.144)
   FAIL  rtl          registers: 1364 of 5747 registers' next states differ from the RTL
   SIGNOFF FAIL mtu (not signed off): 22 passed; failed: rtl, structure, crossings, ir, clocks, electrical, record

The structure and crossings failures were entries of ``signoff/mtu.toml``
(reserved port bits not listed, crossings named by RTL signal rather than by
register instance), and both pass once corrected. The drop was fixed in the
bump plan (``doc/integration.rst``). The slew misses sit on long nets that
placement buffered for estimated wires. The flow's own extraction missed
them: read straight from the extractor, OpenSTA found 8 slew misses on the
same parasitics on which a SPEF read back gives 842, so the routed ECO stage
reads its parasitics back from SPEF. Its first round resized 289 cells and
added 1,368 buffers on 836 nets, and setup at SS went from -6.8 to +8.8 ps
on those parasitics. Routing the 10,488 touched nets failed: the
incremental global route took 25 minutes on one thread, and the detailed
route then worked on the whole die and stood at 632,747 violations at 30%
of its first iteration, so it was stopped. The final views are therefore
written from the detailed route (``FINAL_INPUT`` = ``5_route``), and the
ECO stage stays open. The ``rtl`` failure comes from the state
machines that synthesis re-encodes, which leaves 1,375 RTL registers
without a partner of the same name.

A second whole run on the same database, with the corrected entries, the
checkerboard bump plan and ``--record``, gave:

.. code-block:: text

   PASS  ir           2 of 2 items passed
   FAIL  record       fail pending/*: nothing fails under the pending row mtu:record: remove the row
   SIGNOFF FAIL mtu (not signed off): 25 passed; failed: record; open: rtl, clocks, electrical

Its figures are the first row of ``runs/signoff.csv``, and the pending row
for record is removed.

Still open from these runs: insertion is about 400 ps against the aim of
300, the register arrivals under one gate spread by up to 85 ps, and hold
repair needs over 4,000 buffers, which follows from that spread.
