Routing the top to the end
==========================

Until commit e38472b the top stopped at its global route (Routing the top's south bands). This record follows the three trial detailed routes that failed, the two changes that ended the congestion, and the first run of the flow that routed the top with no violation and met timing on its own extraction.

Cause
-----

The third trial layout (the clock-tree database of commit 7cffab3, global route let through at 266 gcell edges over) stopped in detailed routing after two rounds, with 109,325 violations after the first and 174,205 after the second. Its last report holds 178,300 markers, of which 140,076 are shorts and 33,363 spacing faults, nearly all between two signal nets:

.. list-table:: Violations of the third trial, by place
   :header-rows: 1

   * - Place
     - Markers
     - Layers
   * - bottom of the corridor over the partitions, y = 234 to 270 um, mostly x = 1,800 to 4,000 um
     - 63,167
     - Metal5
   * - north band, mostly its first tracks above the partitions (y = 1,100 to 1,104 um) at x = 1,800 to 2,400 and 3,600 to 4,600 um
     - 82,641
     - Metal2 to Metal5 and their vias
   * - south bands, mostly x = 1,800 to 3,800 um
     - 31,029
     - every layer
   * - elsewhere over the partitions, and markers without a box
     - 1,463
     - several

In the corridor the shorts sit on every Metal5 track from 234 to 252 um. A wire in the band can reach them only through TopMetal1 or a channel, since Metal2 and Metal4 belong to the partition, so the router climbed into the corridor with wrong-way Metal5 jogs. The global router's own estimate said as much: 11% of the die asked for more than detailed routing can fill, with 30,998 tracks over 115%, although only 266 gcell edges exceeded the adjusted capacity. In the north band the shorts lie over the result merge. Its four-entry queues held 2,048 of the top's 5,017 flops and their 8-to-1 read multiplexers, packed between the result pins of ``u_part1`` and ``u_part2`` and the outer partitions' pins, under the 130-bit buses that run along the band.

Fixes
-----

- The first merge stage keeps one entry per partition (commit e38472b). A partition returns at most one track a track time and its credit comes back within a few cycles, so one entry sustains the rate, and the partition's starting credits follow the same package constant. The top drops to 3,451 flops and 10,465 cells, and takes six scan chains of 575 flops.
- The top logic band is 145.48 um tall and the partitions 805.14 um (213 rows), and the partitions keep their Metal5 (commit 5618413). The corridor is gone, since the band now carries the buses itself.

Each trial below ran outside the flow at 4 threads, from the floorplan to the global route and, where named, through the detailed route stage. The trials with a squeezed partition took the finished partition's abstract with 30.24 or 60.48 um cut out of its middle, which is enough for the top's wiring. The trials without a corridor took the abstract of a partition built at that height.

.. list-table:: Global routes of the top
   :header-rows: 1

   * - Trial
     - Merge entries
     - Top logic band
     - Partition
     - Edges over
     - Die above 100%
     - Detailed route
   * - third trial, commit 7cffab3
     - 4
     - 85 um
     - 865.62 um, corridor
     - 266
     - 11.4%
     - 174,205 violations, gave up
   * - taller band
     - 4
     - 115.24 um
     - 835.38 um, corridor
     - 3,332
     - 10.1%
     - not run
   * - taller band
     - 4
     - 145.48 um
     - 805.14 um, corridor
     - 1,908
     - 7.9%
     - not run
   * - one entry
     - 1
     - 85 um
     - 865.62 um, corridor
     - 5,699, stopped
     - 8.4%
     - not run
   * - one entry, taller band
     - 1
     - 145.48 um
     - 805.14 um, corridor
     - 21
     - 4.8%
     - 0 violations, +0.181 ns setup, +0.129 ns hold
   * - one entry, taller band, no corridor
     - 1
     - 115.24 um
     - 835.38 um
     - 2,151, stopped
     - 9.5%
     - not run
   * - one entry, taller band, no corridor
     - 1
     - 145.48 um
     - 805.14 um
     - 83
     - 5.6%
     - 0 violations, +0.292 ns setup, +0.118 ns hold

One entry alone cleared the north band, where the trials with four entries had 437 to 505 tracks of overflow in each 20 um row from 1,100 to 1,160 um, and left the south bands. The taller band alone cleared the south bands and left the north. Together, the trial routed in under a minute with the corridor and without it, so the corridor was taken out: it cost the partition its Metal5 over 200 um and left the coupling between the two levels' wires unextracted. A band of 115.24 um was not enough without the corridor.

Results
-------

The flow at commit 88ccb99, at 4 threads (slack on the nominal extraction, slow corner for setup and fast for hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - partition placement
     - 70.1% starting utilisation (623,996 um2 of cells over 889,883 um2 of rows)
   * - partition route
     - 0 violations, +0.176 ns setup, +0.110 ns hold
   * - top placement
     - 10,465 cells, +0.429 ns on ideal clocks
   * - top clock tree and repair
     - +0.411 ns setup, +0.100 ns hold
   * - top global route
     - 83 gcell edges over the adjusted capacity, all with free tracks; 5.7% of the die above what detailed routing can fill, up to 127% at (2995, 115)
   * - top global route after repair and antenna diodes
     - -0.226 ns setup, +0.071 ns hold on the route's estimates
   * - top detailed route
     - 3,310 violations after the first pass, 0 after 17; -0.135 ns setup, +0.116 ns hold
   * - top eco
     - 0 violations, +0.062 ns setup, +0.124 ns hold

::

    [INFO GRT-9010] 83 gcell edges exceed the adjusted capacity by 98 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (2995.2, 115.2) (3024.0, 144.0) um: 127% of what detailed routing can fill; 5.7% of the die is above 100%.
    [INFO DRT-0199]   Number of violations = 0.
    eco, extracted: slow setup wns 0.062 ns, tns 0.000 ns, hold wns 0.283 ns, tns 0.000 ns
    eco, extracted: fast setup wns 1.525 ns, tns 0.000 ns, hold wns 0.124 ns, tns 0.000 ns

The detailed route ended at -0.135 ns, on ``u_hit_buffer.mbist_fail[3]`` through the BIST compare logic, after its own repair had reached -0.062 ns on the raised slow extraction and stopped gaining. The second route moved wires that the repair had timed, so the eco stage repairs those paths on the routed database and routes only the nets it touched.

The partition's starting utilisation now misses its target of 62% by 8.1 points, against 1.4 to 1.7 points in earlier placements at the old height; this is listed in the pending file with the reason. The partition still routes with no violation and meets timing.
