Serles-MTU design review
========================

The plan was reviewed by working concrete cases through it step by step, and
each fault that could be shown with a failing case is listed here with its
fix. Every fix is part of *Serles-MTU specification*. Rows R1 to R12 come from
the first review, rows S1 to S6 from a second review of the revised plan, and
rows C1 to C6 from a review of the changed clock structure (balanced gate
trees and macros clocked ahead of their registers, *Serles-MTU
specification*, Clock tree and gating). Rows F1 to F3 are faults that
simulation found in the RTL after layout, against the interface.
A check marked open in the last column does not exist yet, and a listed
miss is a check that runs and fails, with its row in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A unit's root gate opens only on activity, so during reset its
       synchronously reset flops see no clock edge and keep their power-up
       values.
     - high
     - Every gate is an instance of the clock-gate wrapper with its test pin
       on ``test_mode``, and every enable includes the unit's reset.
     - Four-state reset simulation (``make four-state``) in both release
       orders. Bench run core_reset.
   * - R2
     - After reset the prefetch gate is closed while the L2 returns credits,
       so they are never counted and no request leaves. An input settling
       910 ps after the edge cannot reach a root gate 250 um away in time.
     - high
     - Credit and completion port registers, the credit and outstanding-read
       counters, the reset synchronizers and the register handshake's core
       half sit on an ungated branch. Root gate enables come from registered
       state.
     - Bench runs latency and backpressure. Placed timing of the gate
       enables.
   * - R3
     - Valid bits live in the SRAM words, so after power-up a lookup hit is
       unknown, and after a core reset every old translation is still valid.
     - high
     - The cache is swept clear over 256 cycles after every core reset.
       Lookups wait while descriptors enter the queue.
     - Four-state reset simulation (``make four-state``) in both release
       orders. Bench run core_reset.
   * - R4
     - ``rst_n`` falls with ``desc_valid`` and ``desc_ready`` high, and the
       descriptor is handed to logic already in reset. ``pw_ready``,
       ``pr_req_ready`` and ``walk_fill_ready`` fail the same way.
     - high
     - Every valid and ready output is ANDed with the run level.
     - Bench runs core_reset and fabric_reset.
   * - R5
     - The L2 returns credits into a port register still in reset, and they
       are lost. After a core reset, a completion of a dropped read
       decrements the new meshlet in the same slot.
     - high
     - ``l2_link_up`` and ``walk_link_up`` outputs. Credits only after link-up
       rises, responses to requests from before its fall are dropped, and 16
       credits, each returned three cycles after its request at the earliest.
     - Bench runs core_reset and workload.
   * - R6
     - An AHB read of a core register during a core reset never completes.
       With a toggle handshake a fabric reset alone looks like a new request.
     - high
     - Control values in the ``clk`` half, read back by a four-phase
       handshake with unreset data flops. ERROR while the ``clk`` half is
       closed by a core reset, until the ``hclk`` half has seen it. The first
       access after a fabric reset waits for the handshake to be idle.
     - Bench runs core_reset, fabric_reset and registers.
   * - R7
     - A fill writes page P while a lookup of P has just read the set. The
       lookup misses and either walks P again or parks behind a replay that
       has passed, so its meshlet never launches.
     - high
     - A lookup that compares while the fill is written takes the held
       fill. An entry lives until all its fetches have replayed and hit, so
       an earlier lookup merges, and a fill never duplicates a tag.
     - make model, pipeline model. Bench run model_cases.
   * - R8
     - A block's walk faults, so no read and no completion come, and the
       slot is never freed.
     - high
     - The miss-merge table retires each faulted fetch on a second decrement
       input. One slot can lose two counts in one cycle.
     - Bench run faults.
   * - R9
     - A walk is outstanding at an invalidation, its old frame is written
       after the sweep passed its set, and later lookups hit it.
     - medium
     - Busy entries are marked and walk again, fills are held off during the
       sweep, and the command completes when no entry is marked.
     - make model, message model. Bench run invalidate.
   * - R10
     - A fine gate cannot drive a 128-bit register within 40 ps, buffers
       follow it, and its short non-leaf output is routed on M1 to M3.
     - medium
     - Fine gates only where one gate drives its group directly within
       40 ps. Root gates carry the idle limit. Non-leaf nets get M5 to M7.
     - Clock-layer report after routing (``make check-clock-layers``), which
       finds 193 segments below M5 on run C (listed miss). The same report after the
       clock tree, before routing (open). Sign-off electrical and clocks.
   * - R11
     - Hold buffers at the 1,568 macro inputs, scan and repair add 7,000 to
       10,000 cells after the synthesis that sets ``SB_ENTRIES``.
     - medium
     - The 50,000 are counted at synthesis, ten points of utilization are
       left, and the macro clock pins move onto the register tree.
     - First-synthesis count by unit (runs, first synthesis). Utilization after
       routing (``make check-utilization``: 58.89%).
   * - R12
     - Fed at every M9 pin, the IR check reads about 0.2% while bumps give
       well over 2.5%.
     - medium
     - The GPU lands bumps on the block's M9 straps, and the analysis is fed
       at those sites.
     - Sign-off ir with the bump sites as sources: 1.75% on ``VSS`` with the
       checkerboard plan (4.13% with the first plan).
   * - S1
     - A replayed fetch misses because its translation was evicted by
       another fill or swept by an invalidation, and replays for ever with no
       new walk.
     - high
     - When a replay misses, or an invalidation finds an entry whose fill
       has returned, the entry stops its replay and sends a new walk.
     - make model, both models. Bench runs merge, model_cases and
       invalidate (a fault retiring across an invalidation).
   * - S2
     - A run level that falls at once with the reset reaches running
       neighbours inside their setup window and makes runt pulses on gate
       enables, with no timing check on either.
     - high
     - ``rst_n`` is synchronized on assertion as well as release and acts at
       the second ``clk`` edge. ``hresetn``, which the fabric releases
       synchronously, is taken by one ``hclk`` flop and acts at the first
       edge. Either run level changes only after a clock edge, and its paths
       are ordinary timed paths.
     - Bench runs core_reset and fabric_reset. Four-state reset simulation
       (``make four-state``).
   * - S3
     - An invalidation completes while a fetch that hit the old translation
       waits for a credit, or its read is still inside the L2.
     - high
     - After the sweep, lookups are held until the prefetch queue is empty
       and no L2 read is outstanding, and the command completes only then.
     - make model, pipeline model. Bench run invalidate (reads held by
       withheld credits at the command).
   * - S4
     - 64 parking places against 256 fetches in flight, or a 17th page with
       16 busy walker entries, and the replays that would empty the table
       cannot enter it.
     - high
     - A new lookup starts only with a parking place of its bank and a
       walker entry reserved, and a replay keeps its place until it hits.
       Reserving the entry replaces the planned wait in the place, which
       needed 36 more bits in every place.
     - make model, pipeline model. Bench runs merge and model_cases.
   * - S5
     - A payload read accepted after a write to the same word is served
       first from the macro and returns old data.
     - high
     - Each payload macro serves requests in the order of their port
       handshakes, write first when both come in one cycle.
     - Bench run payload.
   * - S6
     - CONTEXT can change while walks and meshlets of the old context are in
       flight, with no safe point to switch.
     - medium
     - A CONTEXT write holds ``desc_ready`` low until every accepted meshlet
       has launched, then switches, sweeps and resumes.
     - Bench runs registers and invalidate.
   * - C1
     - The fakeram inputs need 50 ps of hold at every corner, while the
       macros' head start shrinks at FF. With the macro buffer one level
       above a leaf, the head start is about 14 ps at FF after derating, and
       a macro input misses hold by about 12 ps without hold buffers.
     - medium
     - The macro buffer hangs three levels above a leaf
       (``CTS_MACRO_LEVELS`` 3), about two stages ahead of its registers,
       and hold repair covers what is left. Write paths into the macros
       lose the same time at SS.
     - Sign-off hold at FF and setup at SS on run K. Hold buffers by variant
       in the clock tree record (4,803 to 3,274).
   * - C2
     - Port registers are aligned to the mean of the port registers at SS on
       placement estimates, while port skew is judged at every corner on the
       routed tree.
     - medium
     - None in this pass. The alignment target (30 ps) leaves 25 ps to the
       55.6 ps limit for the difference.
     - Sign-off port skew at every corner on run K.
   * - C3
     - A port delay buffer on a leaf makes the leaf drive a tree cell and
       register pins. The split that follows puts a buffer ahead of the
       other registers of that leaf and moves them about 35 ps later, after
       they were aligned.
     - medium
     - None in this pass (6 such nets on run K). The split has to run before
       the port alignment, and the alignment has to take its buffers from
       the leaf driver's input net.
     - Sign-off port skew and ``make check-clock-layers`` on run K.
   * - C4
     - Mean balancing pads in whole ``BUFx4f`` stages of about 23 ps, so two
       trees whose gap falls between 10 and 13.5 ps modulo a stage never
       come within the 10 ps window.
     - low
     - A tree is padded only while it is more than ``CTS_BALANCE_STEP``
       early, 20 ps since run M, a little over one stage. With 10 ps the trees leapfrogged on the clean-checkout run M
       (57 buffers in 20 rounds, 75 ps of insertion added).
     - Clock tree record, tree means after padding. Run M, listed miss.
   * - C5
     - The spread inside each tree (about 140 ps at SS) is kept, so the skew
       aims of 30 ps (specification) and 50 ps are not met, and extreme
       leaves cost setup at SS and hold buffers at FF.
     - medium
     - None in this pass. A step that works on each tree's earliest and
       latest leaves is needed.
     - ``make clock-tree``, listed as open in README.
   * - C6
     - A fakeram clock pin is 25 fF, and a ``BUFx4f`` driving it gives an
       86 ps transition at SS.
     - low
     - The macro buffer is a ``BUFx12f`` (``CTS_MACRO_BUFFER``) placed at the
       macro's clock pin.
     - Sign-off clock transition at every corner on run K.
   * - F1
     - Every slot is held by a meshlet with reads outstanding and the next
       descriptor waits. A launch frees a slot, the offer takes it while
       the scoreboard's gate then closes, and the spare still holds the same
       slot, so the next park gives it to a second meshlet and their
       completion tags collide.
     - high
     - The gate stays open for two cycles after every new offer, so the
       spare is always found against the offer that stands.
     - Bench run model_cases (slot phase).
   * - F2
     - A page faults on its first walk and is mapped later, while misses of
       it keep arriving. Each new miss joins the entry that is retiring the
       fault and keeps it from freeing, so every later meshlet on the page
       faults and the page is never walked again.
     - high
     - A miss no longer joins an entry in FAULT or one taking its fault in
       that cycle, and FAULT stays in FAULT at an invalidation mark, so a
       page keeps one entry that can walk.
     - Bench run faults (last phase) and invalidate. Protocol models.
   * - F3
     - The fabric master, released by ``hresetn``, starts a write in the
       first cycle after the release. The two-flop fabric run level is still
       low at its address phase, so the write gets OKAY and is dropped. A
       write cut by the reset in its wait states takes the data that the
       master drives in reset, and ``hreadyout`` stays low for two edges of
       the reset.
     - high
     - The ``hclk`` half takes ``hresetn`` through one flop, which AMBA AHB's
       synchronous release allows, and a write's data once, in the first
       data-phase cycle, with its request an edge later.
     - Bench run fabric_reset (cut writes, first access after each release,
       port outputs in reset).
