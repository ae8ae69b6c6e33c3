Third routed pass: the synthesis of 4b4e2e8 to GDS, port registers balanced, routed ECO
=====================================================================================

The second routed pass left rtl, clocks and electrical open at sign-off.
This pass took the synthesis of 4b4e2e8 (unpacked arrays mapped word by
word) through the whole flow for the first time, balanced the port
registers' clock arrivals after the tree, and made the routed ECO stage
route again.

Run E: the synthesis of 4b4e2e8
-------------------------------

Run E is the flow of 749d2cd (``BUFx12f`` macro clock buffers) on the
synthesis of 4b4e2e8, routed at 12 threads beside other jobs (75 minutes,
28.5 GB). Its whole sign-off run, ``signoff run signoff/mtu.toml
-D flow=flow_e -j 4``, without ``--record``:

.. code-block:: text

   FAIL  rtl          pending/registers: nothing fails under the pending row mtu:rtl:registers: remove the row
   OPEN  electrical   slew/func/SS: 198 pins over; worst u_miss_merge._34310_/B 0.09694 ns (at most 0.06)
   FAIL  slack        hold/func/SS: -0.010458 ns (at least 0), scan_in[10] to u_miss_merge.place_word[61][0]_reg/SI
   FAIL  slack        hold/func/FF: -0.001648 ns (at least 0), u_miss_merge.entry_page[10][33]_reg/QN to u_miss_merge.entry_page[10][34]_reg/SI
   FAIL  clocks       port_skew/func/SS/clk: 0.096975 ns (at most 0.05555), u_registers.u_core.invalidate_request_reg/CLK at 0.4333, mean 0.3363; 116 of 710 port registers over

The run was stopped before drc and mutants had finished, to give run H's
detailed route the machine; every other check had ended with the lines
above or passed. The register comparison and the macro inputs now pass, so their pending
rows are gone. Port skew, which run C had missed by 2.1 ps, was 41.4 ps over
on the same flow: the tree builder balances each root gate's tree on its
own, and which port registers end up far from their tree's centre changes
from run to run. Hold missed at SS on a scan input and at FF between two
scan flops, and the slew misses rose from 120 to 198, the worst on nets
whose detailed routes detour (a ``BUFx4f`` driving three gates 25 um away
through 18 fF of wire).

Port registers balanced after the tree
--------------------------------------

On run E's tree at placement parasitics, the late port registers were the
first twelve payload ``write_data`` bits (483 ps against a mean of 419 ps),
hung from a level-3 buffer 80 um away through three repeaters; intake
``input_data`` registers on repeater chains (482 ps); and the payload's
``read_ready`` and ``write_ready`` flags on the ungated register tree
(496 ps), 62 um from any other leaf of that tree. The early ones were the
prefetcher's (351 ps): its gate has the longest trunk (six stages over
240 um), which the builder balanced with eight delay buffers ahead of the
other gates, and the balance came out early. On run C, the same
estimates gave the latest port register 60 ps over the mean where sign-off
read 58 ps, and the earliest 60 ps under it where sign-off read 48 ps.

``flow/port_balance.tcl`` runs in the clock tree stage after the trunks and
macro buffers, and never moves a register or branch out of the tree of its
own root gate:

- two passes in which a late leaf's branch moves one level up its tree a
  round, where the new parent's driver is within ``CTS_MAX_WIRE_LENGTH``
  (40 um) of it, and early port registers get a ``BUFx4f`` of their own
  (``insert_buffer -load_pins``, at most two deep), with the clock net
  repair after each pass;
- late registers that remain join a leaf of their tree within 20 um
  (``CTS_PORT_REHANG_DISTANCE``, 50 um where none is that near) whose
  registers are clocked nearer the mean;
- a leaf still late, with no leaf of its tree near, is hung on the net of
  its tree that predicts the arrival nearest the mean.

A move that does not bring its registers nearer the mean is undone. The
target is 30 ps (``CTS_PORT_SKEW``) on these estimates. A first version
moved branches up regardless of distance: the clock net repair then put
repeaters back on the long wires and the widest port register went from
81 to 89 ps; a second could not reach the two ready flags.

Routed ECO
----------

The ECO stage repairs on its own extraction, read back from SPEF, and then
routes again. With the untouched nets' wires kept, the detailed router
restarted on the whole block (run B: 862,237 violations at 40% of the first
iteration), because the incremental global route hands it a guide for
every net. With ``ECO_REROUTE = all`` every signal wire is removed first
and the whole block is routed again on the new global routes, as long as
the first detailed route. Both corners are now loaded in each round, and
the setup round also repairs hold. A dry run of that round on run E's
routed database (stopped before routing) repaired 230 slew misses with 234
buffers on 217 nets, left 19 over 60 ps at SS on its own parasitics, and
took hold from -15.1 to +5.1 ps with 127 buffers.

Run H: port balancing and the routed ECO
----------------------------------------

Run H is the flow of 565d934 on the synthesis of 4b4e2e8 (run E's first
stages), with ``FINAL_INPUT = 5_eco_setup``: ``make gds
FINAL_INPUT=5_eco_setup`` at that commit rebuilds it. The comment lines of
``flow/port_balance.tcl`` changed after the run; aeb3bab, which removes
clock buffers that the balancing leaves without loads, came after it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run E
     - Run H
   * - Port registers at CTS, widest from the mean (placement parasitics)
     - 80.7 ps, not balanced
     - 27.8 ps after 36 branch moves, 62 delay buffers, 74 registers and
       1 branch moved
   * - Hold at FF before / after repair
     - -80.4 / +14.6 ps, 4,080 buffers
     - -86.2 / +14.9 ps, 4,315 buffers
   * - Global route, WNS before / after repair, overflow
     - -39.0 / 0.0 ps, 0
     - -38.5 / 0.0 ps, 0
   * - Detailed route
     - 0 violations, 75 minutes, 28.5 GB (beside other jobs)
     - 0 violations, 69 minutes, 29.1 GB (beside run E's sign-off run)
   * - Routed ECO (own extraction, SS and FF loaded)
     - not run
     - 232 slew misses repaired with 235 buffers on 216 nets; setup -24.2
       to +5.1 ps; hold -10.6 to +5.0 ps with 103 buffers; whole block
       routed again, 0 violations, 60 minutes, 31.4 GB
   * - Final utilization (``make check-utilization``)
     - not read
     - 59.71% (60.19% with taps)

The recorded whole sign-off run of run H, ``signoff run signoff/mtu.toml
-D flow=flow_h -j 8 --record`` (figures in ``runs/signoff.csv``):

.. code-block:: text

   OPEN  electrical   slew/func/SS: 207 pins over; worst wire11674/A 0.2047 ns (at most 0.06)
   FAIL  slack        setup/func/SS: -0.008706 ns (at least 0), u_prefetch.cpl_tag[1]_reg/QN to u_scoreboard.slot_count[10][0]_reg/D; 8 of 14929 endpoints miss
   OPEN  clocks       slew/func/TT: 58.495 ps (at most 40), u_intake.input_data[49]_reg/CLK; 45 of 6704 pins over
   SIGNOFF FAIL mtu (not signed off): 25 passed; failed: slack; open: clocks, electrical

Port skew passes at 45.1 ps (SS), hold passes at every corner (+8.6 ps at
FF), rtl passes, IR 1.75%, power 106.7 mW. A sign-off run of run H before
its ECO was stopped by a memory guard during the ECO's detailed route; its
timing reports had been written and read setup +7.7 ps and hold -6.0 ps at
SS, and 217 slew misses at SS. So the ECO mended hold but cost 16.4 ps of
setup on one path group and left the slew misses where they were: its new
buffers are sized without wire parasitics (the worst pin is fed by a
``BUFx2`` through 22 fF of detour), and the whole block is routed again.
The clock slew misses are port registers that the register move hung on
leaves up to 50 um away, and the clock-tree report cannot measure run H
because two leaves were left without loads (removed from aeb3bab on).
Own checks on run H: four-state, SLVT 3.66%, utilization 59.71%, scan
flush and idle power 10.1% pass; clock tree and clock layers (348) fail.
