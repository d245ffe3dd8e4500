Runs
====

One row a run that decided something. ``runs/signoff.csv`` holds the main
figures of the last whole sign-off run of each level, written by that run
(``signoff run --record``), and the next whole run is held to them. Slack is in ps at SS for setup and at
FF for hold, with 5% OCV and the specification's uncertainty. Overflow is the
global router's, and DRC counts the router's markers. Each run has its record
beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um²)
   * - ``llc_slice_first_route``
     - slice
     - GDS and views
     - +38.4
     - 0
     - +12.2
     - 190 tracks
     - 4 (router), 0 (sign-off)
     - 5,883 cells, 17,157 macros
   * - ``llc_cluster_first_place``
     - top
     - detailed placement
     - -21.3
     - -6,953
     - +60.2 (ideal clocks)
     - not routed
     - not routed
     - 6,274 cells
   * - ``llc_slice_signoff``
     - slice
     - full sign-off (mutants unfinished)
     - +35.0
     - 0
     - +3.5
     - 1 track
     - 0 (router), drc passed
     - see record
   * - ``llc_cluster_first_route``
     - top
     - GDS, sign-off by groups
     - -110.6
     - -51,420
     - +8.7
     - 650 tracks over reserve, no edge short
     - 0 (router)
     - 59,801 cells
   * - ``flat_timing``
     - both, flat
     - flat timing on the routed levels
     - -126.4
     - -45,458
     - +11.0
     -
     -
     -
   * - ``llc_cluster_first_route`` (second pass)
     - top
     - GDS, sign-off timing, power and IR
     - -142.7
     - -112,200
     - not rerun
     - not recorded
     - 0 (router)
     - see record
   * - ``whole_signoff`` (slice, efb7fd9, clean clone)
     - slice
     - whole sign-off, FAIL on mutants and the missing record
     - +35.0
     - 0
     - +3.5
     - 1 track
     - 0 (router), drc passed
     - 43,274 die
   * - ``llc_cluster_closure`` (efb7fd9, clean clone)
     - top
     - GDS, sign-off slack
     - -0.5
     - -0.001
     - +3.6
     - 426 tracks over reserve, no edge short
     - 0 (router)
     - 355,762 cells and blocks
   * - ``llc_cluster_closure`` (323efa3)
     - top
     - whole sign-off, stopped in drc
     - met
     - 0
     - +12.9
     - 249 tracks over reserve, no edge short
     - 0 (router)
     - 356,609 cells and blocks
   * - ``whole_signoff`` (slice, aa87de8)
     - slice
     - whole sign-off, PASS
     - +35.0
     - 0
     - +3.5
     - 1 track
     - 0 (router), drc passed
     - 43,274 die
   * - ``llc_cluster_closure`` (c9878de)
     - top
     - GDS, sign-off slack and clocks
     - +6.5
     - 0
     - +6.8
     - 327 tracks over reserve, no edge short
     - 0 (router)
     - 464,150 die
   * - ``whole_signoff`` (both, 17cc4f7, clean clone)
     - both
     - whole sign-off: slice PASS, top cut off in its drc by a machine
       shutdown
     - slice +35.0, top -8.0
     - top -0.048
     - slice +3.5, top +13.1
     - top 993 tracks over reserve, no edge short
     - 0 (router), top drc not finished
     - 43,274 and 464,150 die
   * - ``llc_cluster_closure`` (93a2ae2, crosstalk cures off)
     - top
     - GDS, sign-off slack: setup and shift hold fail
     - -30.5 (``scan_in``)
     - -0.062
     - +12.5; shift -25.5 (``rst_n``)
     - 231 tracks over reserve, no edge short
     - 0 (router)
     - 464,150 die
   * - ``llc_cluster_closure`` (0e6a800 trial, routed repair from the 93a2ae2 route)
     - top
     - GDS, sign-off slack PASS
     - +6.6
     - 0
     - +12.5
     - 231 tracks over reserve, no edge short
     - 0 (router)
     - 464,150 die
   * - ``whole_signoff`` (both, 0e6a800, clean clone)
     - both
     - whole sign-off: slice PASS, top FAIL on drc and clocks (26 passed)
     - slice +35.0, top +6.6
     - 0
     - slice +3.5, top +12.5
     - top 231 tracks over reserve, no edge short
     - 0 (router); top drc 44,624 V6.S.1-2-3 markers
     - 43,274 and 464,150 die
   * - ``llc_cluster_closure`` (trial of 9ebfed5 from the placement of 0e6a800)
     - top
     - GDS; sign-off slack, clocks, electrical, ir, lvs and drc run alone
     - +7.2
     - 0
     - +11.5
     - 231 tracks over reserve, no edge short
     - 0 (router); drc passed (on the top before the routed repair's two limits)
     - 464,150 die
   * - ``top_at_slice_budgets`` (trial from the floorplan of 39a1754)
     - top
     - clock tree, stopped at global route
     - -129.3 (placement), -224.3 (tree), both against the budgets
     - -669,825 (tree)
     - +3.0 (tree, FF)
     - not routed
     - not routed
     - 354,044 (placement)
   * - ``whole_signoff`` (both, 1d3c700, clean clone)
     - both
     - whole sign-off: slice PASS, top PASS (28 passed); flat timing fails on six crossing budgets
     - slice +35.0, top +7.1 (flat, first register end; 0.0 at the latches)
     - 0
     - slice +3.5, top +11.5
     - top 231 tracks over reserve, no edge short
     - 0 (router); drc passed at both levels
     - 43,274 and 464,150 die
   * - ``release_1_0`` (1d3c700, tag v1.0, clean clone)
     - both
     - ``signoff run --release``: slice PASS, top PASS
     - as the whole run
     - 0
     - as the whole run
     - as the whole run
     - as the whole run
     - 43,274 and 464,150 die
   * - ``slice_budgets`` (trial of the re-derived budgets, scratch checkout)
     - both
     - both levels to GDS, top extracted by sign-off and timed flat
     - slice +17.5 (layout), flat 0.0 at the latches
     - 0
     - flat +6.6 (functional), -3.7 (shift, FF)
     - not recorded
     - not run
     - 356,032 top design area
   * - ``whole_signoff`` (both, 52d2069, clean clone)
     - both
     - whole sign-off: slice PASS, top PASS (28 passed); flat timing fails on two crossing budgets
     - slice +18.3, top 0.0 (at the latches)
     - 0
     - slice +9.9, top +15.5
     - not recorded
     - 0 (router); drc passed at both levels
     - 43,274 and 464,150 die
   * - ``top_at_slice_budgets`` (second trial, scratch copies of the 52d2069 build)
     - top
     - ECO (routed repair only) or clock tree (from the tree on) to GDS, extracted by sign-off and timed flat
     - flat 0.0 at the latches in both; every crossing within its share
     - 0
     - flat +10.3 in both
     - not recorded
     - not run
     - 378,450 and 364,828 top components
   * - ``whole_signoff`` (both, 5aa191b, clean clone)
     - both
     - whole sign-off: slice PASS, top PASS (28 passed); every project check passes, flat timing included
     - slice +18.3, top 0.0 (at the latches)
     - 0
     - slice +9.9, top +15.5
     - not recorded
     - 0 (router); drc passed at both levels
     - 43,274 and 464,150 die
   * - ``release_1_1`` (5aa191b, tag v1.1, clean clone)
     - both
     - ``signoff run --release``: slice PASS (28 passed), top PASS (29 passed)
     - as the whole run
     - 0
     - as the whole run
     - as the whole run
     - as the whole run
     - 43,274 and 464,150 die
   * - ``whole_signoff`` (all three, eb70978, clean clone)
     - slice, frozen top, ECO top
     - whole sign-off: slice PASS (27), ECO top PASS (30), frozen top PASS (28); every project check passes on the ECO top, hand-off SDC check 10 of 10
     - slice +18.3, tops 0.0 (at the latches); ECO top's worst flip-flop end +36.0
     - 0
     - slice +9.9, ECO top +15.3, frozen top +15.5
     - not recorded
     - 0 (router); drc passed at every level
     - 43,274 and 464,150 die
   * - ``release_1_2`` (eb70978, clean clone, not tagged)
     - slice, ECO top
     - ``signoff run --release``: slice PASS (28 passed), ECO top PASS (31 passed); frozen top not run
     - as the whole run
     - 0
     - as the whole run
     - as the whole run
     - as the whole run
     - 43,274 and 464,150 die
   * - ``sensor_flush`` (5f8b397, clean clone)
     - slice, top
     - top laid out anew with the flush fix and SENSOR_STATUS [15:12]; slice PASS (27); top FAIL clocks (port skew 74.3 ps at SS against 55.5 ps), stopped in drc
     - slice +18.3, top 0.0 (at the latches)
     - 0
     - slice +9.9, top +13.4
     - 379 gcell edges over the adjusted capacity, all with free tracks
     - 0 (router)
     - 43,274 and 464,150 die
   * - ``whole_signoff`` (both, a15f167, clean clone)
     - slice, top
     - whole sign-off: slice PASS (27), top PASS (29); every project check passes but the hand-off SDC check (1.6 to 2.5 ps against 1 ps), mended in 91f8953
     - slice +18.3, top 0.0 (at the latches); worst flip-flop end +37.7
     - 0
     - slice +9.9, top +14.4
     - 503 gcell edges over the adjusted capacity, all with free tracks
     - 0 (router); drc passed at both levels
     - 43,274 and 464,150 die
   * - ``whole_signoff`` (both, b3af80a, clean clone)
     - slice, top
     - whole sign-off: slice PASS (27), top PASS (29); every project check passes, hand-off SDC check 10 of 10 with no difference; view-arcs fails on the slice's views (8 edges at 3.1 ps against 3 ps)
     - slice +18.3, top 0.0 (at the latches); worst flip-flop end +37.7
     - 0
     - slice +9.9, top +14.4
     - 503 gcell edges over the adjusted capacity, all with free tracks
     - 0 (router); drc passed at both levels
     - 43,274 and 464,150 die
   * - ``release_1_3`` (f4cf940, tag v1.3, the b3af80a run's build)
     - both
     - ``signoff run --release``: slice PASS (28 passed), top PASS (30 passed, 3 faults caught)
     - as the whole run
     - 0
     - as the whole run
     - as the whole run
     - as the whole run
     - 43,274 and 464,150 die
   * - ``whole_signoff`` (both, d3a464c, clean clone)
     - slice, top
     - whole sign-off: slice PASS (27), top PASS (29); every project check passes; every stage's DEF and every sign-off figure as at b3af80a
     - as at b3af80a
     - 0
     - as at b3af80a
     - as at b3af80a
     - 0 (router); drc passed at both levels
     - 43,274 and 464,150 die
   * - ``whole_signoff`` (both, ae3acdb, clean clone)
     - slice, top
     - whole sign-off: slice PASS (27), top PASS (29, 4 of 4 faults caught); every project check passes; final DEFs and every sign-off figure as at b3af80a
     - as at b3af80a
     - 0
     - as at b3af80a
     - as at b3af80a
     - 0 (router); drc passed at both levels
     - 43,274 and 464,150 die
   * - ``mutants`` (8fc27c0 RTL)
     - both
     - mutant checks, 30 of 30 and 19 of 20 at each level
     -
     -
     -
     -
     -
     -
   * - ``mutants`` (ae3acdb, function checks with faults)
     - top
     - lock, design, bench, coverage, mutants and faults passed: 30 of 30 and 19 of 20 mutants, 4 of 4 planted faults caught
     -
     -
     -
     -
     -
     -
