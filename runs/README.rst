Runs
====

Every run that we kept is one row below, the tile's and the top's. Timing is at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and 35 ps of setup uncertainty on
``core_clk``. Until the clock tree is built the clocks are ideal, and hold is
not repaired, so the hold column is only a first look there. Overflow is that
of global routing, in tracks. DRC counts are the router's own markers and
those of sign-off's routing check. Cell area includes the scan flops, taps
and repair buffers.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - tile-trial-1
     - uncommitted
     - global placement, floorplan check failed
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - ``tile-trial-notch.rst``
   * - tile-trial-2
     - uncommitted
     - placement repair, equivalence failed
     - +33.3
     - 0
     - not read
     - not routed
     - not routed
     - 3,582
     - ``tile-trial-equivalence.rst``
   * - tile-place-0
     - 89d3f01
     - placement repair
     - +47.6
     - 0
     - +11.3
     - not routed
     - not routed
     - 3,557
     -
   * - tile-place-1
     - 21c3a45
     - placement repair
     - +56.6
     - 0
     - +7.4
     - not routed
     - not routed
     - 3,428
     - ``tile-place-1.rst``

   * - tile-route-trial
     - 21c3a45
     - final database, router markers at the read pins
     - +44.9
     - 0
     - +6.6
     - 6
     - 2,048 (router)
     - 3,531
     - ``tile-route-1.rst``
   * - tile-route-0
     - d39c7f3
     - final database and views, sign-off hold and port buffer misses
     - +31.8
     - 0
     - +10.6
     - 6
     - 1,024 (router), 0 (sign-off)
     - 3,556
     - ``tile-route-1.rst``
   * - tile-route-1
     - e4ef94c
     - final database, views and abstract
     - +45.2
     - 0
     - +10.5
     - 3
     - 1,024 (router), 0 (sign-off)
     - 3,562
     - ``tile-route-1.rst``
   * - tile-resize-trial
     - 27bc360, 86.400 um wide
     - final database, routed area 58.2% of the rows
     - +29.4
     - 0
     - +9.5
     - 1
     - 1,024 (router)
     - 3,583
     - ``tile-resize.rst``
   * - tile-resize
     - 27bc360
     - final database, views and abstract, 86.022 um wide
     - +33.4
     - 0
     - +9.5
     - 3
     - 1,024 (router), 0 (sign-off)
     - 3,549
     - ``tile-resize.rst``
   * - tile-signoff-1
     - 72aa7a1
     - whole sign-off (its figures), 86.022 um wide: OPEN (gate simulation)
     - +48.9
     - 0
     - +10.5
     - 3
     - 1,024 (router), 0 (sign-off)
     - 3,513
     - ``tile-signoff.rst``
   * - tile-signoff-2
     - 8a0e4cd
     - whole sign-off (its figures), 86.022 um wide: FAIL (stale pending rows)
     - +27.6
     - 0
     - +9.6
     - 3
     - 1,024 (router), 0 (sign-off)
     - 3,514
     - ``tile-signoff.rst``
   * - tile-signoff-3
     - 8513777
     - whole sign-off (its figures), 86.562 um wide: PASS
     - +39.9
     - 0
     - +11.6
     - not read
     - 0 (sign-off)
     - 3,517
     - ``tile-signoff.rst``
   * - top-notch-overlap
     - first top synthesis
     - floorplan and placement trial
     - in record
     - in record
     - in record
     - not routed
     - not routed
     - in record
     - ``top-notch-overlap.rst``
   * - top-cts-sram-clock
     - trial
     - clock tree trial
     - in record
     - in record
     - in record
     - not routed
     - not routed
     - in record
     - ``top-cts-sram-clock.rst``
   * - top-place
     - 9a1e22d
     - clock tree and repair
     - +0.7
     - 0
     - +0.3
     - not routed
     - not routed
     - 2,112 before the tree
     - ``top-place.rst``
   * - top-resize
     - 679f15f
     - clock tree and repair, 400 x 300 um die
     - +5.0
     - 0
     - +0.3
     - not routed
     - not routed
     - 3,269 after the tree
     - ``top-resize.rst``
   * - top-resize-views
     - 679f15f
     - clock tree and repair, 400 x 300 um die, narrow tile views
     - -33.3
     - -105.9
     - +0.8
     - not routed
     - not routed
     - 3,421 after the tree
     - ``top-resize.rst``
   * - top-wide-tile
     - 8513777
     - clock tree and repair, 400 x 300 um die, 86.562 um tiles with their own views
     - -5.7
     - -5.7
     - +0.3
     - not routed
     - not routed
     - 2,987 after the tree
     - this table (flow reports of ``make ci-top timing-repaired-top cts-top timing-cts-top``: +21.7 ps placed, +103.3 ps repaired, the miss is ``scan_en`` into tile 3)
   * - tile-signoff-4
     - 8513777 (tile unchanged to c9853ed)
     - whole sign-off at the start of the top's routing: PASS, same figures as tile-signoff-3
     - +39.9
     - 0
     - +11.6
     - not read
     - 0 (sign-off)
     - 3,517
     - ``tile-signoff.rst``
   * - tile-signoff-5
     - same tile, final benches (d91cf12)
     - whole sign-off with the benches' last tests: PASS
     - +39.9
     - 0
     - +11.6
     - not read
     - 0 (sign-off)
     - 3,517
     - ``tile-signoff.rst``
   * - top-route-1 to 8
     - 9ecc38d to a64152c
     - global route failures, then routed top
     - see record
     - see record
     - see record
     - 11,200 to 1,462
     - 144 to 0 (router)
     - 2,904 to 2,773
     - ``top-route.rst``
   * - top-eco-1
     - dc9ac8d
     - ECO on the routed top, routed anew, final database and GDS
     - +33.7
     - 0
     - -24.5 (flow), -31.6 FF func (sign-off)
     - accepted at the read pins
     - 0 (router)
     - 3,252
     - ``top-signoff.rst``
   * - top-eco-2
     - 537fd9c
     - ECO aimed 30 ps higher, final database and GDS, whole sign-off
     - +11.9
     - 0
     - -33.2 (flow), -37.6 FF func (sign-off)
     - accepted at the read pins
     - 0 (router)
     - 3,459
     - ``top-signoff.rst``
   * - top-clock-1
     - 3a609c2
     - global route; SRAM gates tapped up their own branch, port registers 25 ps early, mux pins not joined
     - not read
     - not read
     - not read
     - 0 (6 edges over adjusted capacity, free tracks)
     - not read
     - 2,998
     - ``top-hold-cells.rst``
   * - top-clock-2
     - 3a609c2
     - global route; SRAM gates tapped from any tree net within 120 um
     - +0.4
     - 0
     - -7.1
     - 0
     - not read
     - 2,757
     - ``top-sram-hold.rst``
   * - top-clock-3
     - 3a609c2
     - global route; clock mux pins joined
     - +26.3
     - 0
     - -4.4
     - 0
     - not read
     - 2,611
     - ``top-hold-cells.rst``
   * - top-eco-3
     - 3a609c2
     - final; ECO rounds with one corner timed without wires
     - +82.4 (false)
     - 0
     - -93.7 (false)
     - 0
     - not read
     - 2,669
     - ``top-eco-rounds.rst``
   * - top-eco-4
     - 3a609c2
     - final; ECO rounds with each corner extracted, SRAM lead 20 ps
     - +4.5
     - 0
     - +7.4; 39 slews
     - 0
     - not read
     - 2,801
     - ``top-eco-rounds.rst``
   * - top-clock-4
     - 3a609c2
     - global route; port registers 40 ps early on the corrected tree
     - +6.3
     - 0
     - +1.2
     - 0
     - not read
     - 2,732
     - ``top-hold-cells.rst``
   * - top-final-3
     - c205ec0
     - final; SRAM lead 5 ps; ECO rounds spent
     - +24.2
     - 0
     - +9.2; 24 slews
     - 0
     - not read
     - 2,862
     - ``top-eco-rounds.rst``
   * - top-final-3b
     - c205ec0
     - final; read wires out of repair; ECO clean in round 2; sign-off slack and electrical (top-slack-2)
     - +23.0
     - 0
     - +1.9 (flow); sign-off slack passes; 1 slew 0.3246 ns
     - 0
     - not read
     - 2,792
     - ``top-sram-hold.rst``
   * - top-final-4
     - c205ec0
     - final; tile pins aimed 15 ps early, slew margin 8%; ECO rounds spent
     - +51.6
     - 0
     - +5.8; 1 slew 1.1% over
     - 0
     - not read
     - 2,833
     - ``top-tile-clocks.rst``
   * - top-final-5
     - c205ec0
     - final; SRAM inputs buffered; ECO clean in round 2; sign-off slack and electrical (top-slack-3)
     - +46.8
     - 0
     - +2.0 (flow); sign-off slack and slews pass; lvl0_valid without a port buffer
     - 0
     - not read
     - 2,827
     - ``top-eco-rounds.rst``
   * - top-final-6
     - f170f4b
     - final; input ports buffered again; ECO clean in round 2; sign-off slack and electrical pass (top-slack-3b)
     - +20.8
     - 0
     - +1.0 (flow)
     - 0
     - not read
     - 2,827
     - ``top-eco-rounds.rst``
   * - top-final-7 (release-3)
     - df9bd78
     - make signoff from a clean checkout: tile SIGNOFF PASS; the top failed sign-off rtl and equiv (SRAM clocks tapped ahead of the clock mux), run stopped
     - +1.5
     - 0
     - +5.8 (flow); sign-off slack passes in release-3 (setup +27.4, hold +7.6)
     - 0
     - 0 (router)
     - not read
     - ``top-sram-hold.rst``
   * - top-final-9
     - df9bd78 with the flow changes of 4503d57 in part
     - clock tree: SRAM taps behind the mux in chains; stopped at global route, hold repair out of buffers (RSZ-0060)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - ``top-sram-hold.rst``
   * - top-final-10
     - df9bd78 with uncommitted flow changes
     - clock tree: clock mux hung on the port's first net, register tree delayed; 30 ps gained, stopped at global route (RSZ-0060)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - ``top-sram-hold.rst``
   * - top-final-11
     - 4503d57
     - final; SRAM taps behind the mux, hold repair up to three fifths of the cells; ECO clean in round 3; sign-off slack, electrical and equiv pass (top-slack-4)
     - -4.2 (flow), +12.1 (sign-off)
     - 0
     - +4.0 (flow), +12.8 (sign-off)
     - 0
     - not read
     - 3,040
     - ``top-hold-cells.rst``
   * - release-1.0 (tile-signoff-6, top-signoff-2)
     - 4503d57
     - make signoff from a clean checkout: both levels to GDS, sign-off of both, project checks, hand-off views; tile SIGNOFF PASS, top SIGNOFF FAIL on DRC
     - +39.9 tile, +12.1 top
     - 0
     - +11.6 tile, +12.8 top
     - 0
     - 0 tile; 16 top (V6 spacing)
     - 3,517 tile, 3,040 top
     - ``release-1.0.rst``
   * - top-final-12
     - 318ffec
     - final; M7 straps placed from the block edges, 3.406 um or more from each; ECO clean in round 3. Built again by a release run that was stopped during the top's sign-off, for the change below
     - +3.6 (flow)
     - 0
     - +2.1 (flow)
     - 0
     - not read
     - 2,981
     - ``top-hold-cells.rst``
   * - top-final-13
     - 9e85226
     - final; hold repair pads only the ends that miss; ECO clean in round 3; sign-off's slack and electrical checks pass in every mode at SS, TT and FF (its clock check was stopped before it ended)
     - +0.6 (flow), +13.2 (sign-off, func SS)
     - 0
     - +3.8 (flow), +5.0 (sign-off, capture FF)
     - 0
     - not read
     - 2,605
     - ``top-hold-cells.rst``
   * - release-1.1 (tile-signoff-7, top-signoff-3)
     - aff72a6
     - make signoff from a clean checkout: both levels to GDS, sign-off of both, project checks, hand-off views; tile SIGNOFF PASS, top SIGNOFF OPEN on the macro check's tool row alone, every project check passing
     - +39.9 tile, +13.2 top
     - 0
     - +11.6 tile, +5.0 top
     - 0
     - 0 tile, 0 top
     - 3,517 tile, 2,605 top
     - ``release-1.1.rst``
   * - top-eco-incr-1
     - aff72a6 and the new ECO stage
     - ECO only, on a copy of the routed top of release 1.1: one repair round, 404 cells added, none moved, 883 nets rerouted; sign-off's slack, electrical, routing and frozen checks pass
     - +1.2 (flow), +19.6 (sign-off, func SS)
     - 0
     - +3.9 (flow), +1.1 (sign-off, capture FF)
     - 0
     - 0
     - not read
     - ``top-eco-incremental.rst``
   * - tile-spares-1
     - 8ef47f7
     - final with 10 spare clusters; sign-off SIGNOFF PASS
     - +27.2
     - 0
     - +11.1
     - 0
     - 0
     - 3,518
     - ``top-spares.rst``
   * - top-spares-1
     - 8ef47f7 and the new ECO stage
     - final with 32 spare clusters; hold cells 9.0% of the top's own cell area, a miss
     - +0.7 (flow), +24.7 (sign-off)
     - 0
     - +2.6 (flow), +7.0 (sign-off)
     - 0
     - not read
     - 2,570
     - ``top-spares.rst``
   * - top-spares-2
     - uncommitted
     - final; the clock mux pins lifted to the scan clock's root, ECO rounds spent, hold cells 14.9%
     - -15.7 (flow)
     - not read
     - -32.2 (flow)
     - 0
     - not read
     - 2,786
     - ``top-spares.rst``
   * - top-spares-3
     - uncommitted
     - final; the clock mux pins lifted three nets, hold cells 8.1%
     - +11.7 (flow)
     - 0
     - +9.2 (flow)
     - 0
     - not read
     - 2,606
     - ``top-spares.rst``
   * - top-spares-4
     - cc661f6, ecf4dee
     - final; ECO aims hold 5 ps high, hold cells 7.7%
     - +7.1 (flow), +24.7 (sign-off)
     - 0
     - +5.1 (flow), +5.8 (sign-off)
     - 0
     - not read
     - 2,595
     - ``top-spares.rst``
   * - top-spares-5
     - 50ad4b8
     - final; the tree hook's hold buffers taken out, hold cells 7.4%
     - +6.5 (flow), +26.1 (sign-off)
     - 0
     - +5.2 (flow), +4.7 (sign-off, func FF)
     - 0
     - not read
     - 2,585
     - ``top-spares.rst``
   * - metal-eco-trial-1
     - 9cefbba
     - metal-only ECO on a scratch copy of the top of release 1.2: a spare buffer pair into one net; sign-off's frozen, equiv and routing checks pass, frozen fails with one spare moved a site
     - not read
     - not read
     - not read
     - 0
     - 0
     - 2,585
     - ``metal-eco-trial.rst``
   * - release-1.2 (tile-signoff-8, top-signoff-4)
     - efe20ec
     - make signoff from a clean checkout: both levels to GDS with spare cells and incremental ECO rounds, sign-off of both, project checks, hand-off views; tile SIGNOFF PASS, top SIGNOFF OPEN on the macro check's tool row alone, every project check passing
     - +27.2 tile, +26.1 top
     - 0
     - +11.1 tile, +4.7 top
     - 0
     - 0 tile, 0 top
     - 3,518 tile, 2,585 top
     - ``release-1.2.rst``
   * - eco-clear-1
     - a550f65 (patch)
     - metal-only ECO of the ERROR clear on release 1.2's top, register-port inputs wired straight to the new flops; sign-off's slack and electrical checks only
     - +25.1 (sign-off)
     - 0
     - -81.2 (shift FF), -37.9 (func SS)
     - 0
     - 0 (router)
     - 2,585
     - ``eco-error-clear.rst``
   * - eco-clear-2
     - a550f65 (patch)
     - the same with the inputs taken through spine spares; the address decode before its delay cells, an XOR2 stage over 140 um
     - +24.7 (sign-off)
     - 0
     - -36.5 (shift FF)
     - 0
     - 0 (router)
     - 2,585
     - ``eco-error-clear.rst``
   * - eco-clear-3
     - a550f65 (patch)
     - delayed address terms, strong stages on long stretches; slack and electrical pass in every mode, then every other item of the ECO'd top's configuration in runs of their own
     - +24.7 (sign-off)
     - 0
     - +4.7 (sign-off)
     - 0
     - 0 (router)
     - 2,585
     - ``eco-error-clear.rst``
   * - release-1.3 (tile-signoff-9, top-eco-signoff-1, top-signoff-5)
     - 513bae6 (with the ECO's patches)
     - make signoff from a clean checkout: both levels to GDS, sign-off of the tile, the ERROR clear's metal-only ECO on release 1.2's top, sign-off of the ECO'd top and of release 1.2's top, project checks on the ECO'd top, new-path report, hand-off views from the ECO'd top; tile SIGNOFF PASS, ECO'd top SIGNOFF OPEN on the macro check's tool row alone, every project check passing
     - +27.2 tile, +24.7 ECO'd top
     - 0
     - +11.1 tile, +4.7 ECO'd top
     - 0
     - 0 tile, 0 ECO'd top
     - 3,518 tile, 2,585 top
     - ``release-1.3.rst``
   * - tile-gating-1
     - uncommitted (before review G6)
     - GDS and views; the first tile with its logic behind the tile gate
     - +18.6
     - 0
     - +11.5
     - 0
     - 0 (router)
     - 3,617 (flow)
     - ``gating-closure.rst``
   * - tile-gating-2, tile-signoff-10
     - f2ba5ee
     - sign-off FAIL on ``constrained`` (the tile gate's SE left unknown in the test modes) and ``record``; every other item passed
     - +28.6 (sign-off)
     - 0
     - +10.2 (sign-off)
     - 0
     - 0
     - 3,569 (sign-off)
     - ``gating-closure.rst``
   * - tile-gating-3
     - uncommitted (8c031c4's constraints)
     - GDS; utilization of the L's rows 58.7%, over the 58% limit
     - +28.6
     - 0
     - +10.0
     - 0
     - 0 (router)
     - 3,630 (flow)
     - ``gating-closure.rst``
   * - tile-gating-4
     - uncommitted, hold margin 7 ps
     - GDS; utilization 59.0%, not kept
     - +21.6
     - 0
     - +10.3
     - 0
     - 0 (router)
     - 3,648 (flow)
     - ``gating-closure.rst``
   * - tile-gating-5
     - 0e116d8
     - GDS; group analysis on the ungated clock, utilization 58.1%
     - +19.4
     - 0
     - +10.5
     - 0
     - 0 (router)
     - 3,592 (flow)
     - ``gating-closure.rst``
   * - top-gating-1
     - uncommitted (on tile-gating-1)
     - GDS with ECO rounds; read data of tile 5's B SRAM 24.4 ps short of hold at SS
     - +17.4
     - 0
     - -24.4
     - 0
     - 0 (router)
     - not read
     - ``gating-closure.rst``
   * - top-gating-2, top-signoff-6
     - f2ba5ee
     - sign-off on tile-gating-2's views: every item passed but the macro tool row, ``levels`` (tile-signoff-10) and ``record``
     - +36.9 (sign-off)
     - 0
     - +3.1 (sign-off)
     - 0
     - 0
     - 2,657 (sign-off)
     - ``gating-closure.rst``
   * - release-1.4 start 1
     - 5348d14
     - make signoff, stopped by hand after the tile's SIGNOFF PASS: flat timing 15.3 ps short of hold at SS on tile 5's B SRAM read data, and the flat miss stopped the other project checks
     - +5.2 flat (SS)
     - 0
     - -15.3 flat (SS)
     - 0
     - 0
     - not read
     - ``release-1.4.rst``
   * - top-gating-3
     - f07c09c
     - GDS; every SRAM clock within 10 ps of its target at FF; flat timing passes in every mode; sign-off slack and electrical pass
     - +36.2 (sign-off)
     - 0
     - +4.0 (sign-off)
     - 0
     - 0 (router)
     - not read
     - ``release-1.4.rst``
   * - release-1.4 (tile-signoff-11, top-signoff-7)
     - af7c585
     - make signoff from a clean checkout: both levels to GDS, sign-off of the tile and the top beside the project's checks, SRAM clock count, idle power, metal-only trial, hand-off views; tile SIGNOFF PASS, top SIGNOFF OPEN on the macro check's tool row alone; project checks missed on the tile's utilization (58.1%), the top's hold cells (10.3%) and the top's spare check (corrected after the run)
     - +29.9 tile, +36.2 top
     - 0
     - +10.7 tile, +4.0 top
     - 0
     - 0 tile, 0 top
     - 3,555 tile, 2,797 top
     - ``release-1.4.rst``
   * - hold-trace-1.4
     - af7c585
     - read-only trace of release 1.4's final layouts: hold cells by port and module, clock arrivals around the gates, gate enables, the thinnest hold paths
     - +153.3 (beat gate enable, sign-off SS)
     - not read
     - +4.0 top, +4.8 flat shift (FF)
     - not routed again
     - not read
     - not read
     - ``hold-trace-1.4.rst``
   * - tile-rel15-1
     - 7feddb1
     - GDS; the new gates' test enable on scan_en, clock select still the synthesized OA222
     - +29.5 (flow)
     - 0
     - not read
     - 0
     - 0 (router)
     - 3,551 (58.0% of the L's rows, over the limit)
     - ``release-1.5.rst``
   * - tile-rel15-2
     - 88b54d0
     - GDS; hold repaired on global routes only at ends under the margin
     - +28.6 (flow)
     - 0
     - +10.2 (flow)
     - 0
     - 0 (router)
     - 3,530 (57.7%)
     - ``release-1.5.rst``
   * - top-rel15-1
     - 79197c3 with the tile of tile-rel15-2
     - GDS; the clock select from kit cells at the top only; one ECO round
     - +15.4 (flow)
     - 0
     - +4.9 (flow)
     - 0
     - 0 (router)
     - 2,612 (hold cells 5.0%, SLVT 12.6%)
     - ``release-1.5.rst``
   * - top-rel15-2 (tile-rel15-3)
     - 79197c3 with the threshold recovery at 20 ps
     - GDS of both levels with the new clock select; sign-off timing of both levels
     - -3.9 top (sign-off, ``lvl0_data[64]`` to ``beat_nonzero``), +63.6 tile
     - -3.9
     - +3.7 top, +8.4 tile (sign-off)
     - 0
     - 0 (router)
     - 2,546 top (hold cells 6.0%), 3,564 tile (57.7%)
     - ``release-1.5.rst``
   * - top-rel15-3 (tile-rel15-4)
     - c2c7694 with the ECO aimed at 15 ps and the recovery at 20 ps
     - GDS of both levels; sign-off timing of both; flat timing and tile clock pins
     - +6.9 top, +37.6 tile (sign-off)
     - 0
     - +2.3 top, +9.9 tile (sign-off, FF); flat +3.8 (FF)
     - 0
     - 0 (router)
     - hold cells 6.0% top; 3,570 tile (57.8%)
     - ``release-1.5.rst``
   * - top-rel15-4
     - 3fd3905
     - GDS; sign-off timing, electrical, coverage, equivalence, crossings and constraints of both levels; flat timing and tile clock pins; CI trial of 8717df0 passed in 12.1 min
     - +12.5 top (sign-off)
     - 0
     - +5.3 top (sign-off, SS), flat +6.8 (FF)
     - 0
     - 0 (router)
     - hold cells 5.7% top, SLVT 0.2%
     - ``release-1.5.rst``
   * - release-1.5 start 1
     - e4e71ac
     - make signoff from a clean checkout, stopped by hand: the top's spare check found a write-bus register 39.5 um from its nearest cluster (limit 35), moved 9.8 um by the clock tree's legalization
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
     - ``release-1.5.rst``
   * - release-1.5 (tile-signoff-12, top-signoff-8)
     - 25036a4
     - make signoff from a clean checkout: both levels to GDS, sign-off of the tile and the top beside the project's checks, SRAM clock count, idle power, metal-only trial, hand-off views; tile SIGNOFF PASS, top SIGNOFF OPEN on the macro check's tool row alone; every project check passes, exit 0
     - +37.6 tile, +29.2 top
     - 0
     - +9.9 tile, +5.2 top
     - 0
     - 0 tile, 0 top
     - 3,533 tile, 2,536 top
     - ``release-1.5.rst``
   * - top-cts-1.6
     - f47ca48
     - make final-top in a work folder: stopped in the clock-tree stage on a deleted net (two SRAM gates left one leaf); mended in 1bb4604, then final with flow setup +25.8 ps and hold +7.9 ps
     - +25.8 top (flow)
     - 0
     - +7.9 top (flow)
     - not read
     - not read
     - not read
     - ``bist-status.rst``
   * - release-1.6 start 1
     - be30813
     - make signoff from a clean checkout, exit 2: tile SIGNOFF PASS, top SIGNOFF OPEN on the macro check's tool row alone, flat timing missed hold at FF on three register port outputs (shift -4.9 ps, capture -5.6 ps); every other check passed
     - +37.6 tile, +13.0 top
     - 0
     - +9.9 tile, +5.0 top
     - 0
     - 0 tile, 0 top
     - 3,533 tile, 2,610 top
     - ``release-1.6.rst``
   * - release-1.6 (tile-signoff-13, top-signoff-9)
     - 4c280d6
     - make signoff from a clean checkout: both levels to GDS, sign-off of the tile and the top beside the project's checks, SRAM clock count, idle power, metal-only trial, hand-off views; tile SIGNOFF PASS, top SIGNOFF OPEN on the macro check's tool row alone; every project check passes, exit 0
     - +37.6 tile, +13.0 top
     - 0
     - +9.9 tile, +5.0 top
     - 0
     - 0 tile, 0 top
     - 3,533 tile, 2,613 top
     - ``release-1.6.rst``
   * - top-picture-1.6
     - 31f2a78
     - make final-tile views-tile abstract-tile, make final-top and make picture-final-top in an empty build folder at 8 threads, with the flow files of 4c280d6: the ECO rounds and threshold recovery give release 1.6's figures (hold -17.5 ps before round 1, +8.0 ps after round 2, 22 of 21,121 cells SLVT); the README's picture. make picture-final-top alone in an empty build folder stops, because the tile's final database and timing views are not its prerequisites
     - +25.6 top (flow)
     - 0
     - +7.9 top (flow)
     - not read
     - 0 top (router)
     - not read
     - ``release-1.6.rst``

Runs top-clock-1 to top-clock-4, top-eco-3 and top-eco-4 were trials of the
top's clock structure and ECO on the RTL of 3a609c2, in a work tree of their
own with the flow scripts of that moment, which commits 9d37f23 to 16df9b3
then took in. Their WNS and hold are the flow's own figures at the slow and
fast corners, at global route or from the ECO's last judgement.

A tile run is repeated from a clean export of its commit with
``make ci-tile check-tile-fault picture-tile``.
