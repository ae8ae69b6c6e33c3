Clock tree balanced across the root gates
=========================================

Run J's tree had 174.5 ps of skew over the ``clk`` registers at SS. Each root
gate got a tree of its own from the builder, and the trunk from the gate at
the south centre to the tree was added afterwards, two to seven ``BUFx12f``
stages long, so the gates' trees ended up 80 ps apart on average before
``flow/port_balance.tcl`` moved port registers to hide it at the ports. We
took the same synthesis (4b4e2e8) and the placed and scanned database of run
K (flow of ab8b85f with the settings of run J) through eight tree variants,
each to the end of the clock tree stage, and the useful ones through both
hold sessions. All figures are at SS on placement parasitics, from one
OpenROAD session per variant at four threads.

What we tried
-------------

- Trunks before the builder, so that its latency balancing would see them.
  The builder then found 4 clock nets instead of 11: it does not follow a
  gate's output through a buffer, and the six gated trees were not built at
  all (variants b to d, stopped).
- ``-no_insertion_delay``: the builder no longer puts delay buffers ahead of
  the ungated register tree, and the gate trees came out 520 to 650 ps late,
  with the ungated branch split into many small tops (variant i, stopped).
- ``-distance_between_buffers 40``: port registers at a mean of 550 ps
  against 442 ps (variant l).
- Port balancing over every register instead of the port registers: the
  widest register went from 81.3 to 96.9 ps off the mean (variant n).

What we kept
------------

- After the trunks, each gate tree whose mean register arrival is more than
  10 ps ahead of the latest tree of its clock gets a ``BUFx4f`` at its top,
  beside the gate, one per round (``CTS_BALANCE_*``). The ungated register
  tree counts as a tree of its own. Twelve to sixteen buffers took the
  trees' means from 372 to 457 ps to 432 to 445 ps.
- A clock net that drives both tree cells and register pins gives its
  register pins a ``BUFx4f`` of their own (40 nets after the builder and
  the trunks, 6 after the port balancing). The global router takes a net with
  a register clock pin for a leaf and routes it on any layer, while our
  clock layer check counts it as non-leaf. The builder's dummy loads, which
  drive nothing, do not count.
- Each macro hangs on a net three levels above its leaf
  (``CTS_MACRO_LEVELS``), chosen nearest the macro, so that it is clocked
  about two buffers ahead of the registers that feed it. The fakeram inputs
  need about 50 ps of hold, and macro data and address pins were half of
  the hold endpoints of variant h.
- Port balancing stays. Without it the widest port register was 79.7 ps off
  the mean, over the 55.6 ps limit.
- Clock tree cells keep one free site on each side through the clock tree,
  hold and global route stages (``CTS_TREE_PADDING``), for the via stacks of
  their non-leaf nets.

.. list-table:: Clock tree stage and hold, SS, placement parasitics
   :header-rows: 1

   * - Variant
     - Gate tree means (ps)
     - ``clk`` register skew (ps)
     - Widest port register (ps)
     - Hold buffers (FF, then SS)
   * - a, run J's flow
     - 376 to 457
     - 174.5
     - 96.7 before port balancing
     - 4,732 + 71
   * - h, means balanced
     - 434 to 443
     - 159.3
     - 79.7 (no port balancing)
     - 4,222 + 162
   * - o, and port balancing, macros 1 level early
     - 432 to 443
     - 156.5
     - 32.0
     - 3,106 + 235
   * - p, macros 2 levels early (kept)
     - 437 to 445
     - 141.3
     - 31.9
     - 3,016 + 258

What limits the skew
--------------------

The trees' means now agree, and the skew left is inside each tree. On
variant h, registers with no repeater from the clock net repair on their
path spread from 362 to 462 ps, and the ones behind repeaters are later:

.. list-table:: Register arrivals by repair repeaters on the clock path, variant h
   :header-rows: 1

   * - Repeaters
     - Registers
     - Arrival (ps)
   * - 0
     - 3,143
     - 362.0 to 461.5, mean 426.9
   * - 1
     - 3,224
     - 399.9 to 492.1, mean 447.3
   * - 2
     - 260
     - 414.3 to 514.2, mean 442.9
   * - 3 to 5
     - 29
     - 482.5 to 521.3

The builder's H-trees are shallow where the sinks are sparse. The ungated
tree has 253 registers over the whole die in 33 clusters, and a level-2
buffer at (94, 168) drives a leaf at (130, 53) through five repeaters. The
insertion (about 440 ps mean) is set by the root (100 ps through the
builder's tree to the gates), the gate, the longest trunk (seven stages) and
the deepest gate tree. The skew and insertion aims of 50 and 350 ps are not
reached by this tree, and the hold buffers fell by 32%, not by half.
