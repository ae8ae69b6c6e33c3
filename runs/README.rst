Runs
====

Each run that decided something has a record beside this file. Up to the
first routed pass, slack is at SS with the aged derates and ideal clocks,
before the clock tree, so those figures are estimates; the routed runs give
the stage at which each figure was read. Area is the placed standard cells and
macros over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - *First synthesis and the scoreboard size*
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 50,068 cells
   * - *Threshold voltage mix at synthesis*
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 22,036 cells
   * - *Scan enable in functional timing*, ``scan_en`` free
     - placement
     - -1,614
     - -1,804,160
     - not run
     - not run
     - not run
     - 45%
   * - *Scan enable in functional timing*, ``scan_en`` held
     - placement
     - -313
     - -1,785
     - not run
     - not run
     - not run
     - 45%
   * - *Placement run time at full size*, 69,622 cells
     - placement
     - -64.7
     - -1,289
     - not run
     - 0
     - not run
     - 55%
   * - *Placement run time at full size*, 50,068 cells
     - placement
     - -166.7
     - -74,232
     - +11.9 (SS)
     - not run
     - not run
     - 58%
   * - *First full-size placement*, ports buffered by ``buffer_ports``
     - placement
     - -35.1
     - -76.7
     - +13.7 (SS)
     - 0
     - not run
     - 58%
   * - *First full-size placement*, ``BUFx6f`` on outputs
     - placement
     - -35.2
     - -79.8
     - +13.7 (SS)
     - 0
     - not run
     - 58%
   * - *Miss-merge table pipelined for placement*, CI run of commit 338ea40
     - placement
     - -22.6
     - -497.4
     - +13.8 (SS)
     - not run
     - not run
     - 58%
   * - *Miss-merge table pipelined for placement*, fill page copy in the
       cache, outline held at 162.648 x 259.200 um
     - placement
     - -102.4
     - -499.4
     - +33.8 (SS)
     - not run
     - not run
     - 58%
   * - *First routed pass*, run A (placement of 8b3fe4b)
     - detailed route, stopped
     - -51.7 (global route)
     - -4,678
     - +14.2 (FF, placed)
     - 0
     - 12,244 in the first iteration
     - not read
   * - *First routed pass*, run B, whole sign-off run
     - GDS
     - +0.3 (signoff, SS)
     - 0
     - +4.3 (signoff, FF)
     - 0
     - 0 (signoff drc, none judged)
     - 59.37%
   * - *Second routed pass*, run C, whole sign-off run
     - GDS
     - +1.6 (signoff, SS)
     - 0
     - +2.1 (signoff, FF)
     - 0
     - 0 (signoff drc, none judged)
     - 59.88%
   * - *Second routed pass*, run D
     - detailed route, killed (memory)
     - 0.0 (global route)
     - 0
     - not read
     - 0
     - 2,907 after the second iteration
     - not read
   * - *Second routed pass*, run E (synthesis of 4b4e2e8)
     - global route
     - 0.0
     - 0
     - +1.3 (SS, global route)
     - 0
     - not run
     - not read
   * - *Third routed pass*, run E to GDS, sign-off run stopped before drc
     - GDS
     - +4.9 (signoff, SS)
     - 0
     - -10.5 (signoff, SS)
     - 0
     - 0 (detailed route)
     - not read
   * - *Third routed pass*, run H, whole sign-off run
     - GDS
     - -8.7 (signoff, SS)
     - -32.2
     - +8.6 (signoff, FF)
     - 0
     - 0 (detailed route and ECO route)
     - 59.71%
   * - *Fourth routed pass*, run H2, second routed ECO round on run H
     - detailed route, crashed
     - -8.7 (own extraction, SS, before)
     - not read
     - not read
     - not read
     - 2,440,475 after the first iteration
     - not read
   * - *Fourth routed pass*, run I, whole sign-off run, no ECO
     - GDS
     - -5.0 (signoff, SS)
     - -5.0
     - +6.2 (signoff, FF)
     - 0
     - 0 (detailed route)
     - 60.29%
   * - *Fourth routed pass*, run J (run I with the threshold-voltage ECO), whole sign-off run
     - GDS
     - +16.8 (signoff, SS)
     - 0
     - +6.2 (signoff, FF)
     - 0
     - 0 (detailed route)
     - 60.29%
   * - *Clock tree balanced across the root gates*, variants a to p
     - hold
     - 0 at the clock tree stage (placement)
     - 0
     - not read
     - not run
     - not run
     - 3,274 hold buffers (variant p)
   * - *Fifth routed pass*, run K, whole sign-off run
     - GDS
     - +11.6 (signoff, SS)
     - 0
     - +3.5 (signoff, FF)
     - 0
     - 0 (detailed route)
     - 60.17%
   * - *Fifth routed pass*, run L (two repair rounds with a 20% margin), sign-off electrical, slack and clocks
     - GDS
     - +10.8 (signoff, SS)
     - 0
     - +4.1 (signoff, FF)
     - 0
     - 0 (detailed route)
     - 60.31%
   * - *Fifth routed pass*, run M (clean-checkout ``make signoff`` of 1b1d15a)
     - GDS
     - +0.96 (signoff, SS)
     - 0
     - -0.26 (signoff, FF)
     - 0
     - 0 (detailed route)
     - 60.31%
   * - *Sixth routed pass*, run N (route stage of 812be16 on run K's global routes)
     - threshold-voltage ECO
     - +11.42 (flow, SS)
     - 0
     - +2.79 (flow, slow role)
     - 0
     - 0 (second detailed route)
     - not read
   * - *Sixth routed pass*, run O (clean-checkout ``make signoff`` of 812be16, release 1.0)
     - GDS
     - +11.5 (signoff, SS)
     - 0
     - +8.5 (signoff, FF)
     - 0
     - 0 (detailed route)
     - 60.14%
   * - *Sixth routed pass*, run P (clean-checkout ``make signoff`` of 421c792, release 1.1)
     - GDS
     - +15.9 (signoff, SS)
     - 0
     - +8.9 (signoff, FF)
     - 0
     - 0 (detailed route)
     - 60.01%
   * - *Seventh routed pass*, run Q (clean-checkout ``make signoff`` of 6173718)
     - GDS
     - +16.0 (signoff, SS)
     - 0
     - +8.5 (signoff, FF)
     - 0
     - 0 (detailed route)
     - 60.14%
   * - *Seventh routed pass*, run R (clean-checkout ``make signoff`` of 5f19874)
     - GDS
     - -0.56 (signoff, SS)
     - -0.56
     - +8.8 (signoff, FF)
     - 0
     - 0 (detailed route)
     - 60.20%
   * - *Seventh routed pass*, run S (two route repair passes of a1dc741 on run R's global routes)
     - GDS
     - +10.1 (signoff, SS)
     - 0
     - +8.8 (signoff, FF)
     - 0
     - 0 (detailed route)
     - 60.68% (with taps)
   * - *Eighth routed pass*, run T (clean-checkout ``make signoff`` of 2a4161f, stopped in its first detailed route)
     - global route
     - +4.69 (global-route repair, flow)
     - 0
     - 
     - 0
     - 
     - 
   * - *Eighth routed pass*, run U (clean-checkout ``make signoff`` of 848c1a9)
     - GDS
     - +17.96 (signoff, SS)
     - 0
     - +7.9 (signoff, FF)
     - 0
     - 0 (detailed route)
     - 60.34%
   * - *Eighth routed pass*, run V (clean-checkout ``make signoff`` of 8be3daf, cut off in the route stage by a machine shutdown)
     - global route
     - -22.74 (global-route repair, flow)
     - 
     - 
     - 
     - 
     - 
   * - *Eighth routed pass*, run W (clean-checkout ``make signoff`` of d15986c)
     - GDS
     - -2.82 (signoff, SS)
     - -2.82
     - +6.9 (signoff, FF)
     - 0
     - 0 (detailed route)
     - 60.34%
   * - *Clock layers alone*, run W2 (the non-leaf clock nets routed alone on run W's global routes)
     - detailed route
     - not run
     - not run
     - not run
     - 
     - 0 (detailed route)
     - 
   * - *Root gate enables*, experiment A (clock tree to global route of 02de89f on run W's placement, three threads)
     - global route
     - -39.7 (global-route repair, SDC, the translation gate's enable)
     - 
     - 
     - 0
     - 
     - 
   * - *Root gate enables*, run X (clean-checkout ``make signoff`` of 02de89f)
     - GDS, SIGNOFF PASS
     - +11.2 (signoff, SS)
     - 0
     - +7.0 (signoff, FF)
     - 0
     - 0 (detailed route)
     - 60.33%
   * - *Clock transition on the tree's own nets*, experiment C (clock tree to global route of 0968893 on run X's placement, six threads)
     - global route
     - -12.99 (global-route repair, flow SDC with the 40 ps root gate margin, the translation gate's enable)
     - 
     - +7.57 (global-route repair, flow)
     - 0
     - 
     - 
   * - *Clock transition on the tree's own nets*, experiment D (the moves ahead of the final port rounds)
     - clock tree, stopped
     - 
     - 
     - 
     - 
     - 
     - 
   * - *Clock transition on the tree's own nets*, run Y (clean-checkout ``make signoff`` of 0968893)
     - GDS, SIGNOFF PASS
     - +14.9 (signoff, SS)
     - 0
     - +6.9 (signoff, FF)
     - 0
     - 0 (detailed route)
     - 60.32%
   * - *Clock transition on the tree's own nets*, run Y2 (run Y's routes, VT ECO onward of aa2293a, eight threads)
     - GDS, SIGNOFF PASS
     - +14.9 (signoff, SS)
     - 0
     - +6.9 (signoff, FF)
     - 0
     - 0 (detailed route)
     - 60.32%
   * - *Clock transition on the tree's own nets*, run Z (clean-checkout ``make signoff`` of 0e78580, the flow of aa2293a)
     - GDS, SIGNOFF PASS
     - +14.9 (signoff, SS)
     - 0
     - +6.9 (signoff, FF)
     - 0
     - 0 (detailed route)
     - 60.32%
   * - *Layout of the functional mends*, run AA (flow of 1ced544 from an empty ``build/``, VT ECO and ``make signoff`` of c51b4b8)
     - GDS, SIGNOFF PASS
     - +13.1 (signoff, SS)
     - 0
     - +8.5 (signoff, FF)
     - 0
     - 0 (detailed route)
     - 60.23%
   * - *Clock layer repair on the routed database*, run AB (run AA's route, repair stage of 96b0a81, VT ECO and ``make signoff``)
     - GDS, SIGNOFF FAIL (routing, drc: 14 corner-spacing violations)
     - +13.0 (signoff, SS)
     - 0
     - +8.1 (signoff, FF)
     - 0
     - 14 (sign-off routing)
     - 60.23%
   * - *Clock layer repair on the routed database*, run AC (run AA's route, repair stage with its check of f0a3d0b, VT ECO and ``make signoff``)
     - GDS, SIGNOFF PASS
     - +13.1 (signoff, SS)
     - 0
     - +8.1 (signoff, FF)
     - 0
     - 0 (detailed route)
     - 60.23%
   * - *Clock layer repair on the routed database*, run AD (run AA's route, repair stage of 2107cd1)
     - none: the stage stopped at its last check on 4 added violations of one freed signal net
     -
     -
     -
     -
     - 4 (repair check)
     -
   * - *Clock layer repair on the routed database*, run AE (run AA's route, repair stage of 769a8c5)
     - none: stopped by hand in the fifth check round, not converging
     -
     -
     -
     -
     - 1 and more (repair check)
     -
   * - *Clock layer repair on the routed database*, run AF (run AA's route, repair stage of 5c4e4d3 at its defaults)
     - the stage only: a database byte-identical to run AC's
     -
     -
     -
     -
     - 0 added (repair check)
     -

The scan-enable runs had the translation cache and miss-merge table still
empty and a fixed outline of 161 x 257 um. Hold is only meaningful at FF,
which none of these runs checked. DRC starts with routing.
