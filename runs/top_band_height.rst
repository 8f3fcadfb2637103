Height of the top's bands
=========================

The partition row takes what the top's bands leave of the 1,180 um die (Floorplan, Outline). Each row of 3.78 um that the top logic band or the north band gives back adds 5,349 um2 of partition rows, 0.42 points of the partition's starting utilisation at release 1.1's cell area (623,996 um2, 70.1% at 805.14 um) and 0.37 points at the release 1.2 target of about 551,700 um2. This record measures how far each band can shrink with release 1.1's buses, at the global route and through the detailed route, and which buses fill the band where it is tightest.

Each trial ran the flow's own layout scripts for the top, from the floorplan to the global route stage and, where named, the detailed route stage, outside the flow at 4 threads with two trials side by side. The netlist is release 1.1's top, and the partition comes in as release 1.1's timing views and a trial abstract: release 1.1's abstract with every shape above its middle moved up by the height given back, every shape across the middle stretched by it, and its size grown to match, so that the result pins stay on the north edge and the TopMetal1 supply pins run the full height. The floorplan stage confirmed each height (for example ``partitions 1424.64 x 827.82 um at y 294.84``). Placement is the flow's, whose first draw is the placer's default; draws 2 and 3 set the placer's random seed and change nothing else.

Trials
------

The bands are given as set (``top_logic_band``) and as placed (north band). Placement slack is the placement stage's last figure, on ideal clocks. Overflow, the tightest area and the share of the die above 100% are those of the stage's first global route (GRT-9010 and GRT-9011, or the last overflow line of a route that failed). The worst column is the router's own count from the database: in one gcell column of a band, the wires that it routed on Metal3 and Metal5 against its tracks there less the layer adjustments. The global route stage column gives the setup slack after the stage's repair and antenna diodes, and the detailed route column the violations after the first pass and at the end of the stage, with the slow setup slack on the stage's extraction. Release 1.1's eco stage, which mends that slack on the routed database, was not run.

.. list-table:: First placement draw
   :header-rows: 1

   * - Top logic band (um)
     - North band (um)
     - Partition (um)
     - Starting utilisation
     - Placement slack (ns)
     - Overflow, edges (tracks)
     - Tightest area
     - Die above 100%
     - Worst south column, wires / tracks
     - Worst north column, wires / tracks
     - Global route stage
     - Detailed route
   * - 145.48
     - 64.26
     - 805.14
     - 70.1%
     - +0.415
     - 94 (102)
     - 127% at (3053, 216)
     - 5.7%
     - 1,336 / 1,263 at x = 3,053
     - 313 / 343 at x = 3,067
     - passed, -0.061 ns
     - 5,137, 0, +0.183 ns
   * - 145.48
     - 52.92
     - 816.48 (+3 rows)
     - 68.9%
     - +0.414
     - 112 (137)
     - 128% at (2808, 216)
     - 5.7%
     - 1,334 / 1,263
     - 313 / 296
     - failed after the repair (GRT-0232)
     - not run
   * - 145.48
     - 45.36
     - 824.04 (+5)
     - 68.1%
     - +0.338
     - 99 (123)
     - 128% at (2808, 216)
     - 5.3%
     - 1,359 / 1,263
     - 284 / 262
     - passed, -0.627 ns
     - 4,910, 0, -0.363 ns
   * - 145.48
     - 41.58
     - 827.82 (+6)
     - 67.7%
     - +0.194
     - 118 (137)
     - 127% at (2779, 144)
     - 5.7%
     - 1,331 / 1,263
     - 280 / 246
     - passed, -0.033 ns
     - 4,151, 0, +0.170 ns
   * - 145.48
     - 37.80
     - 831.60 (+7)
     - 67.3%
     - +0.437
     - 335 (455)
     - 135% at (2794, 115)
     - 6.6%
     - 1,392 / 1,263
     - 285 / 230
     - passed, -0.397 ns
     - 10,622, 0, +0.144 ns
   * - 145.48
     - 34.02
     - 835.38 (+8)
     - 66.9%
     - +0.120
     - 1,501 (2,118), 391 edges short
     - 141% at (2822, 130)
     - 8.4%
     - 1,324 / 1,263
     - 269 / 212
     - failed, congestion left (GRT-0116)
     - not run
   * - 137.9
     - 64.26
     - 812.70 (+2)
     - 69.3%
     - +0.428
     - 395 (477)
     - 136% at (3082, 144)
     - 5.6%
     - 1,329 / 1,231
     - 317 / 343
     - passed, -0.177 ns
     - 5,178, 0, -0.142 ns
   * - 130.3
     - 64.26
     - 820.26 (+4)
     - 68.5%
     - +0.415
     - 984 (1,290)
     - 143% at (2779, 216)
     - 6.7%
     - 1,348 / 1,198
     - 296 / 343
     - passed, -0.102 ns
     - 9,467, gave up at 1,291
   * - 122.7
     - 64.26
     - 827.82 (+6)
     - 67.7%
     - +0.434
     - 1,045 (1,245), 222 edges short
     - 155% at (3096, 216)
     - 7.1%
     - 1,293 / 1,166
     - 308 / 343
     - failed, congestion left (GRT-0116)
     - not run
   * - 137.9
     - 45.36
     - 831.60 (+7)
     - 67.3%
     - +0.358
     - 649 (820)
     - 141% at (2794, 115)
     - 6.4%
     - 1,377 / 1,231
     - 307 / 262
     - passed, -0.972 ns
     - 9,149, gave up at 858
   * - 137.9
     - 41.58
     - 835.38 (+8)
     - 66.9%
     - +0.417
     - 343 (432)
     - 135% at (2750, 101)
     - 6.6%
     - 1,343 / 1,231
     - 274 / 246
     - failed after the repair (GRT-0232)
     - not run
   * - 130.3
     - 45.36
     - 839.16 (+9)
     - 66.5%
     - +0.349
     - 607 (759)
     - 141% at (2750, 101)
     - 6.8%
     - 1,315 / 1,198
     - 288 / 262
     - passed, -0.342 ns
     - 9,332, gave up at 1,197
   * - 130.3
     - 41.58
     - 842.94 (+10)
     - 66.1%
     - +0.423
     - 1,298 (1,706)
     - 144% at (3067, 115)
     - 7.3%
     - 1,332 / 1,198
     - 288 / 246
     - passed, -0.796 ns
     - not run

The first row is release 1.1's floorplan run this way. Its global route and detailed route give the same overflow, violation counts and slacks as the flow's run of that release. The utilisation assumes release 1.1's cell area.

.. list-table:: Placement draws 2 and 3
   :header-rows: 1

   * - Top logic band (um)
     - North band (um)
     - Draw
     - Overflow, edges
     - Tightest area
     - Die above 100%
     - Global route stage
     - Detailed route
   * - 145.48
     - 64.26
     - 2, 3
     - 64, 54
     - 127%, 120%
     - 5.1%, 4.4%
     - passed, passed
     - 0 (+0.164 ns), 0 (+0.160 ns)
   * - 145.48
     - 45.36
     - 2, 3
     - 637, 128
     - 140%, 132%
     - 6.7%, 5.4%
     - passed, passed
     - 0 (-0.333 ns), not run
   * - 145.48
     - 41.58
     - 2, 3
     - 129, 154
     - 124%, 131%
     - 5.2%, 5.6%
     - passed, passed
     - 0 (-0.224 ns), 0 (-0.064 ns)
   * - 145.48
     - 37.80
     - 2, 3
     - 1,103, 503
     - 142%, 139%
     - 7.5%, 6.9%
     - passed, passed
     - 0 (+0.163 ns), 0 (+0.228 ns)
   * - 145.48
     - 34.02
     - 2, 3
     - 131, 2,091 with 358 short
     - 132%, 162%
     - 6.0%, 8.6%
     - passed, failed (GRT-0116)
     - 0 (+0.155 ns), not run
   * - 137.9
     - 64.26
     - 2, 3
     - 198, 154
     - 137%, 131%
     - 5.6%, 5.6%
     - passed, passed
     - 0 (-0.145 ns), 0 (+0.175 ns)
   * - 130.3
     - 64.26
     - 2, 3
     - 508, 931 with 69 short
     - 152%, 149%
     - 6.5%, 7.7%
     - passed, failed (GRT-0116)
     - 0 (+0.173 ns), not run
   * - 137.9
     - 45.36
     - 2, 3
     - 984 with 57 short, 195
     - 161%, 130%
     - 8.5%, 5.8%
     - failed (GRT-0116), passed
     - not run, 0 (+0.157 ns)
   * - 137.9
     - 41.58
     - 2, 3
     - 1,735 with 210 short, 1,091
     - 152%, 144%
     - 8.5%, 7.7%
     - failed (GRT-0116), passed
     - not run, 0 (+0.192 ns)
   * - 130.3
     - 45.36
     - 2, 3
     - 414, 536 with 57 short
     - 140%, 153%
     - 7.0%, 6.7%
     - passed, failed (GRT-0116)
     - gave up at 752, not run

::

    [INFO GRT-9011] Tightest area (3052.8, 216.0) (3081.6, 244.8) um: 127% of what detailed routing can fill; 5.7% of the die is above 100%.
    [INFO GRT-9011] Tightest area (2779.2, 144.0) (2808.0, 172.8) um: 127% of what detailed routing can fill; 5.7% of the die is above 100%.
    [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill, up to 141% near (2822.4, 129.6) um. With 7266 tracks over 115% and 17 gcell edges short of free tracks (0.6 tracks a crowded gcell), it is unlikely to close
    [WARNING GRT-1285] 405 nets must cross the edge of the area from (2916.0, 295.2) to (2973.6, 1101.6) um, but at these settings the router counts 225 tracks across it, so the route can't finish. Macros there: u_part1, u_part2.
    [WARNING DRT-9910] 1291 violations are left after 5 rounds; this call does not close the route.
    route, extracted: slow setup wns 0.170 ns, tns 0.000 ns, hold wns 0.618 ns, tns 0.000 ns

The lines are, in order, release 1.1's first route, the north band of 41.58 um, the north band of 34.02 um, the north band of 52.92 um after the stage's repair, the detailed route of the 130.3 um band, and the end of the detailed route at 41.58 um.

What fills the bands
--------------------

The north band alone sets no limit down to 37.80 um. Its share of the first route's overflow is 0 tracks at 64.26, 52.92 and 45.36 um, 8 to 31 tracks at 41.58 um, 16 to 359 at 37.80 um and 114 to 1,711 at 34.02 um, where two draws of three fail. At 41.58 um its worst column holds 280 wires against 246 tracks, and the detailed route still closes in all three draws, so the global router's derated count is pessimistic there. At the worst north cut of that trial (x = 2,887 um, 231 nets), 131 nets run from the west pair's merge entries to the last merge stage, 27 from the last stage to the ``trk_data`` pins and 17 hold the last stage's own registers. Another 28 are the hit-buffer BIST engine's walk and phase registers, which placement put in the north band although the engine serves the south.

Every other overflow, and every violation of the detailed routes that gave up, lies in the south bands between x = 2,500 and 3,400 um, as the congestion maps of the first routes show, mostly on Metal5 and TopMetal1 around y = 125 um, where the band's wires climb to Metal5 over the hit buffers beside the middle gap. Each row off the top logic band takes 16 tracks from its columns (1,263, 1,231, 1,198 and 1,166 tracks at 145.48, 137.9, 130.3 and 122.7 um), while the wires in the worst column stay between 1,280 and 1,400. Release 1.1 routes with that column at 106%, 137.9 um at 108% and 130.3 um at 112%.

The middle of the bands is also full of cells, which a picture of the placed middle shows as rows packed from the hit buffers to the partitions. Between x = 2,400 and 3,200 um the placed cells after the clock tree take 80 to 95% of the rows below the partitions in release 1.1, and 83 to 98% after the global route's repair. When the repair adds more cells there than the rows hold, legalisation moves them up the middle channel, whose soft blockage no longer holds them. In the two trials that failed after the repair, the channel between ``u_part1`` and ``u_part2`` held 141 and 140 cells after the clock tree and 365 and 498 after the repair (release 1.1: 103 and 167), and the following route asked for 405 and 531 nets across the channel's 225 tracks. These failures do not follow the band heights in order, since 45.36 and 41.58 um passed where 52.92 um failed, but they show that the repair can break any trial whose middle is full.

Each net across the tightest column of release 1.1 (x = 3,052.8 um, 975 nets by the route guides) was traced back through buffers and gates to the registers, ports or partition pins that drive it, and forward to those that it drives, and counted for the unit that supplies most of its sources:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Nets
   * - intake queues (entries, read pointers, fill counts)
     - hit-buffer address and write data registers
     - 269
   * - intake queues
     - intake queues and arbiters
     - 54
   * - dispatcher
     - the partitions' ``dsp_data`` pins
     - 94
   * - dispatcher seed register and read stages, and the seed pins
     - seed register, bank read slots, dispatch registers
     - 97
   * - bank read data
     - dispatcher
     - 89
   * - configuration bridge, and the partitions' ``cfg_rdata``
     - the partitions' request registers and the read data return
     - 88
   * - hit link pins
     - intake queues
     - 80
   * - hit-buffer BIST engine, and the partitions' ``mbist_fail``
     - the banks' compare and write data, the BIST status
     - 70
   * - scan ports and the partitions' ``scan_out``
     - the partitions' ``scan_in`` and the scan ports
     - 40
   * - other, and nets with no register within eight cells
     -
     - 94

The intake's 323 nets are four 29-bit stream heads and their bank requests, but the heads are multiplexed from the queue entries by their read pointers, and that selection spreads over the middle gap, so the entries and pointers themselves cross the column. At 130.3 um the same column holds 974 nets, split by the unit that drives them much as in release 1.1 (intake 300 against 324, dispatcher 111 against 115, seed register and stages 108 against 91, configuration 97 against 83, bank read data 93 against 89, hit links 77 against 80, BIST 59 against 68).

A trial floorplan put each link's hit pins under its own intake strip, with a quarter of the seed pins beside them. At x = 3,052.8 um the link wires fell from 80 to 45 and the seed wires rose from 11 to 37. Its first routes were 99 edges over, 126% and 4.9% at 145.48 um, 449 and 178 edges, 136% and 132% at 137.9 um, and 499 and 419 edges, 139% and 140% at 130.3 um, within the spread of the draws above, and its detailed route at 130.3 um gave up at 1,171 violations. The change is not worth a port move on its own.

Recommendation
--------------

Either band can give rows back alone, and the north band gives more. The north band can go to 41.58 um (``north_band`` 40), six rows and 32,093 um2 for the partition (70.1% to 67.7% on release 1.1's cells): all three draws routed with no violation, with first routes like release 1.1's (118 to 154 edges over, 124 to 131%, 5.2 to 5.7%) and the north band all but free of overflow. At 37.80 um (``north_band`` 37, seven rows, 67.3%) all three draws routed with no violation too, but their first routes overflow in the north band and reach 135 to 142%, and at 34.02 um two draws of three fail the global route, so 37.80 um is one step above a failing height and is kept for a trim that needs the seventh row.

The top logic band can go to 137.9 um, two rows: all three draws routed with no violation, although their first routes are tighter than release 1.1's (154 to 395 edges over, 131 to 137%). At 130.3 um one draw in three routed.

Together the two cuts are not safe. With 137.9 um and a north band of 45.36 or 41.58 um, one draw in three routed, and the others failed the global route, failed after the repair or gave up in the detailed route, every time at the middle of the south bands or in the middle channel above them. With 130.3 and 45.36 um (nine rows) no draw routed. The recommended pair is therefore 145.48 and 41.58 um, six rows, with 137.9 and 64.26 um (two rows) as the alternative where the north band must stay. Release 1.2 trims the height last, once the partition's cell area is known (Brolga-KF architecture, Changes for release 1.2: the partition's area), so these heights are bounds for that trim, not settings.

Bus changes that would shrink the top logic band
------------------------------------------------

The figures are estimates from the nets at release 1.1's tightest column, not trials. Each row off the band takes 16 derated tracks from that column, so holding it at release 1.1's 106% needs about 30 fewer wires for 137.9 um, 65 for 130.3 um and 100 for 122.7 um, as long as the rows also hold the cells.

- Registered stream heads. Each intake stream keeps its head word in a register of its own, loaded from the link or from the entry behind it, as the head's decoded bank already is. The banks' write multiplexers then read four 29-bit heads and their 32 bank requests from flops in the middle gap, about 150 wires, in place of the 323 nets of queue entries, pointers and counts that cross the column today. The queue keeps four words, so the flop count and the cycle in which a written word reaches the banks can stay, and the column saves about 170 nets.
- BIST compare and write data made at each bank. The RTL already builds each bank's March and walk data from the engine's control bits, but synthesis merges the eight identical copies into one, so the 32-bit expected word and the write data run along the row. Keeping the copies apart (per-bank copies of the control registers, or the generators kept as separate instances) leaves about 24 control wires and saves about 40 at the column. Registers added at the top move the top's chain balance (design review, case R17), which the chain counts of this release must then take.
- The partitions' scan chains fed from ports at the middle of the south edge instead of the west edge, which takes the 40 scan nets off the column and up to 80 off the west end. The plan puts the scan ports on the west edge, so this needs a change of the plan.
- The configuration read data as an OR chain takes 64 wires off the band west of ``u_part1`` (Routing the top's south bands) but none off this column, where the request bus (about 54 wires) and the joined read data (about 30) of the eastern partitions must cross anyway.

The first two together save about 210 nets at the column, more than the 100 wires that 122.7 um needs by the track count, without a change of the partition's pins. The cell density of the middle rows, 80 to 98% today, is the other limit, so a band under 130.3 um also needs the intake and dispatcher logic to spread beyond the middle gap. In the north band, holding the BIST engine's registers in the south frees about 28 wires at the worst cut, which a placement hold can do, and a result bus in two beats of 65 bits would take about 65 wires off it, but that changes the partition's pins and the merge latency and needs a change of the plan.

Not run, and weaknesses
-----------------------

- The eco stage, finishing, extraction and sign-off were not run on any trial, so the setup slack after the detailed route (-0.363 to +0.228 ns) is not shown to close. Release 1.1's eco stage mended -0.135 ns.
- Three placement draws at most for each height, and one for the pair of 130.3 and 41.58 um. Draws moved the first route's overflow by up to sixteen times and decided whether a pair routed, so a height that routed in every draw here can still fail in another.
- The trial abstract stretches release 1.1's partition rather than a partition built at each height, and the timing views are release 1.1's.
- The worst column counts the wires and tracks of the router's own gcells, 7.2 um square. A gcell across a partition's edge is counted with the tracks outside the partition only, which is this record's estimate and not the router's.
- The trace of the nets across the column gives each net to the unit with the most sources, and 94 nets are counted under other. The savings above are estimates from that count.
- The north bands of 37.80 and 34.02 um, the hit pins under their strips and the draws were run beyond the planned trials. The pair of 130.3 and 41.58 um was not detailed-routed, nor was any trial whose global route stage failed.
