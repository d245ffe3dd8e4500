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
   * - ``mutants`` (8fc27c0 RTL)
     - both
     - mutant checks, 30 of 30 and 19 of 20 at each level
     -
     -
     -
     -
     -
     -
