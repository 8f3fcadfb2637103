Runs
====

One line per run that decided something. Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and the clock uncertainty, in ns. Overflow is the global router's, and DRC counts the router's violations. The records below the table give the reports and the reasoning.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (mm2)
   * - Trial synthesis, two 24-bit lanes
     - 9cad70f
     - ``kf_partition``
     - synthesis
     - +0.05 (estimate)
     - 
     - not run
     - not run
     - not run
     - 1.537 with SRAMs
   * - First partition placement
     - 9cad70f
     - ``kf_partition``
     - placement
     - -1.195
     - -1,027
     - not run
     - not run
     - not run
     - 3.00 die
   * - Top trial on stand-in partitions
     - 638086b
     - ``brolga_kf``
     - placement
     - -4.73
     - -437
     - not run
     - not run
     - not run
     - 6.73 die
   * - One-lane synthesis
     - 708c98b
     - ``kf_partition``
     - synthesis
     - +0.002 (estimate)
     - 
     - not run
     - not run
     - not run
     - 0.771 with SRAMs
   * - Placement of one lane per partition
     - 6976a51
     - ``kf_partition``
     - placement
     - +0.198
     - 0
     - not run
     - 790 (trial route)
     - not run
     - 1.233 die
   * - Placement of one lane per partition
     - 6976a51
     - ``brolga_kf``
     - placement
     - +0.439
     - 0
     - not run
     - 94,213 (trial route)
     - not run
     - 6.962 die
   * - Routing of one lane per partition
     - b0e9d9a
     - ``kf_partition``
     - detailed route
     - +0.090
     - 0
     - +0.024
     - 3,032 over the adjusted capacity, no edge short of tracks
     - 0
     - 1.233 die
   * - Routing the top's south bands
     - 38a8a2c
     - ``brolga_kf``
     - global route, stopped on congestion
     - +0.359 (estimated wires, after the tree)
     - 0
     - +0.100
     - 25,023
     - not run
     - 6.962 die
   * - First sign-off of the finished partition
     - b8aab90
     - ``kf_partition``
     - filled GDS, full sign-off
     - -0.079
     - -0.449
     - -0.012
     - 4,759 over the adjusted capacity, no edge short of tracks
     - 0
     - 1.233 die
   * - Finished partition with every port buffered
     - 3a873b7
     - ``kf_partition``
     - filled GDS, sign-off's slack, electrical, parasitics and DRC
     - +0.066
     - 0
     - +0.056
     - 1,918 over the adjusted capacity, no edge short of tracks
     - 0
     - 1.233 die
   * - Metal fill 0.42 um from the wires
     - 0170c53
     - ``kf_partition``
     - filled GDS, sign-off's slack, electrical, parasitics, routing and DRC
     - +0.066
     - 0
     - +0.056
     - 1,918 over the adjusted capacity, no edge short of tracks
     - 0
     - 1.233 die
   * - Top global route, one address and a 21-bit record a bank, staged record fields only
     - dc02275
     - ``brolga_kf``
     - global route, stopped on congestion
     - +0.387 (estimated wires, after the tree)
     - 0
     - +0.101
     - 8,327
     - not run
     - 6.962 die
   * - Partition with the top's corridor and 7 um TopMetal1 straps
     - 4ef8266
     - ``kf_partition``
     - filled GDS, sign-off's physical, timing and deck checks
     - +0.277
     - 0
     - +0.020
     - 2,782 over the adjusted capacity, no edge short of tracks
     - 0
     - 1.233 die
   * - Top global route over the partitions' corridor
     - 7cffab3
     - ``brolga_kf``
     - global route, stopped on congestion
     - +0.051 (estimated wires, after the tree and spares)
     - 0
     - +0.100
     - 10,422 (16.0% of the die above what detailed routing can fill)
     - not run
     - 6.962 die
   * - Top detailed route trial, congestion allowed
     - 7cffab3 with trial settings
     - ``brolga_kf``
     - detailed route, stopped by the router
     - not timed
     - 
     - 
     - 1,111
     - 109,788
     - 6.962 die
   * - Full partition sign-off with --record
     - bb954ee
     - ``kf_partition``
     - every sign-off check (27 passed, DRC open on TopMetal2 density, record failed on its stale pending row)
     - +0.277
     - 0
     - +0.020
     - 2,782 over the adjusted capacity, no edge short of tracks
     - 0
     - 1.233 die
   * - Top routed with one result entry a partition and a 145 um top logic band
     - 88ccb99
     - ``brolga_kf``
     - detailed route and eco
     - +0.062 (flow's extraction)
     - 0
     - +0.124
     - 83 over the adjusted capacity, all with free tracks (5.7% of the die above what detailed routing can fill)
     - 0
     - 6.962 die
   * - Partition of 805.14 um without the corridor
     - 5618413
     - ``kf_partition``
     - filled GDS and views
     - +0.176 (flow's extraction)
     - 0
     - +0.110
     - not recorded
     - 0
     - 1.147 die

   * - Full sign-off of both levels, top repaired on sign-off's extraction
     - 977015f
     - ``kf_partition`` and ``brolga_kf``
     - every sign-off check (partition OPEN, 27 passed; top FAIL, 26 passed, DRC on fill spacing and Metal1 pin grid, LVS inside the partition)
     - partition +0.055, top +0.156, flat -0.071
     - 0
     - partition +0.036, top +0.069, flat +0.054
     - not recorded
     - 0
     - 1.147 and 6.962 die
   * - Top rebuilt on views timed by sign-off's extraction and wire RC fitted to it
     - b2cd926
     - ``brolga_kf``
     - filled GDS, repair on sign-off's extraction (nothing to mend), flat timing and clock levels
     - top +0.205 (sign-off's extraction), flat +0.054
     - 0
     - top +0.198 (flow's extraction), flat +0.110
     - 161 over the adjusted capacity, all with free tracks
     - 0
     - 6.962 die
   * - make signoff from a clean clone, both levels signed off
     - 1627f50
     - ``kf_partition`` and ``brolga_kf``
     - every sign-off check (partition PASS, 28 passed; top PASS, 30 passed), flat timing, clock levels, IR split and hand-off
     - partition +0.055, top +0.296, flat +0.054
     - 0
     - partition +0.036, top +0.175, flat +0.110
     - 161 over the adjusted capacity, all with free tracks
     - 0
     - 1.147 and 6.962 die
   * - Release 1.0: make signoff from a clean clone, then the release runs of both levels
     - 470d005
     - ``kf_partition`` and ``brolga_kf``
     - every sign-off check (partition PASS, 28 passed; top PASS, 30 passed), flat timing, clock levels, IR split and hand-off, then ``--release`` on each level (partition PASS, 29 passed; top PASS, 31 passed)
     - partition +0.055, top +0.296, flat +0.054
     - 0
     - partition +0.036, top +0.175, flat +0.110
     - 102 tracks on 93 gcell edges over the adjusted capacity (the global route's last line), 3 edges short of tracks; no router violation after detailed routing
     - 0
     - 1.147 and 6.962 die
   * - Release 1.1: make signoff from a clean clone with the taps stage on the rebuilt release 1.0 top, then the release runs of both levels
     - 0309d59
     - ``kf_partition`` and ``brolga_kf``
     - every sign-off check (partition PASS, 28 passed; top PASS, 31 passed, frozen against release 1.0 included), flat timing, clock levels, IR split and hand-off, then ``--release`` on each level (partition PASS, 29 passed; top PASS, 32 passed)
     - partition +0.055, top +0.296, flat +0.054
     - 0
     - partition +0.036, top +0.175, flat +0.110
     - as release 1.0, since the taps stage changes no signal wire
     - 0
     - 1.147 and 6.962 die
   * - Height of the top's bands: 38 global routes of the top with smaller bands against a stretched partition abstract, 23 of them taken through the detailed route
     - 64730c9
     - ``brolga_kf``
     - detailed route (29 global routes passed, 7 stopped with congestion, 2 failed after the repair)
     - -0.363 to +0.228 after the detailed route
     - 
     - +0.123 to +0.222
     - 54 to 2,091 gcell edges over in the first route
     - 0 in 18 detailed routes, 752 to 1,291 left in 5
     - 6.962 die

   * - Layout of the core-reset fix: make signoff from clean clones of 72993c9 and b72582b, a third from the build folder of b72582b, and a trial top
     - 72993c9, b72582b, f40b252, c218a72
     - ``kf_partition`` and ``brolga_kf``
     - full sign-off of the partition at 72993c9 (27 of 28 checks passed, slack failed); the top's sign-off up to DRC (slack failed on the partition's ``min_period``); full sign-off of the trial's partition (28 of 29, record failed without ``--record``) and top (30 passed, levels failed on that partition report)
     - partition -0.007 at 72993c9, +0.061 after its last repair (slack group only); trial top +0.043 (slack group only)
     - 
     - partition +0.016, trial top +0.034
     - top first global route 60,963 (72993c9), 63,294 (b72582b, stopped), 47,966 (unweighted placement), 63,011 (trial)
     - 0 at 72993c9 and in the trial; 22 left with the unweighted placement
     - 1.174 and 6.962 die
   * - make signoff from clean clones of 3118928 and 114891b, both levels signed off at 114891b
     - 3118928, 114891b
     - ``kf_partition`` and ``brolga_kf``
     - every sign-off check at both builds (partition PASS, 28 passed; top PASS, 31 passed); at 3118928 the route check read the wrong log and flat timing missed shift hold at ``scan_out[5]``; at 114891b every step passed, flat timing, clock levels, IR split and hand-off included
     - partition +0.061, top +0.043, flat +0.033
     - 0
     - partition +0.016, top +0.034, flat -0.092 at 3118928 and +0.034 at 114891b
     - top first global route 63,011, as the trial's
     - 0
     - 1.174 and 6.962 die
   * - Area breakdown of the partition, units kept apart (``make area-breakdown``)
     - 64730c9
     - ``kf_partition``
     - synthesis
     - 
     - 
     - not run
     - not run
     - not run
     - 0.630 standard cells, flops at the scan twin's area

``signoff.csv`` holds the figures that the sign-off command wrote with ``--record`` in the full runs of both levels inside ``make signoff`` at commit 114891b. Release 1.1's figures, written at commit 1627f50 and again unchanged at 470d005 and 0309d59, are in the file as of commit 0309d59.

Records:

- Trial synthesis and the number of lanes
- Placement of the first partition netlist
- Placement of one lane per partition
- Routing of the partition
- Routing the top's south bands
- Routing the top to the end
- First sign-off of the finished partition
- Metal density of the finished partition
- Sign-off of both levels
- Wire RC of the top fitted to sign-off's extraction
- Netlist simulation of memory BIST and scan
- Closure of both levels
- Make signoff at commit 1627f50
- Release 1.0
- Hand-off SDC timed endpoint by endpoint
- Release 1.1
- Partition area for release 1.2
- Height of the top's bands
- Layout of the core-reset fix
