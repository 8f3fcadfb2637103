Height of the top's bands
=========================

The partition row takes what the top's bands leave of the 1,180 um die (Floorplan, Outline). Each row of 3.78 um that the top logic band or the north band gives back adds 5,349 um2 of partition rows, about 0.37 points of the partition's starting utilisation (70.1% at 805.14 um). This record measures how far each band can shrink before the top's global route suffers, and which buses fill the band at its tightest cut.

Each trial took the top of release 1.1 from its floorplan to its global route, outside the flow, at 4 threads with two trials side by side. The partition came in as a trial abstract: release 1.1's partition abstract with every shape above its middle moved up by the height given back, every shape across the middle stretched by it, and its size grown to match, so that the north-edge result pins stay at the north edge. The timing views are release 1.1's. The floorplan stage confirmed each height (for example ``partitions 1424.64 x 831.60 um at y 287.28``). No detailed route was run.

Trials
------

Placement slack is the placement stage's last figure, on ideal clocks. Overflow, the tightest area and the share of the die above 100% are those of the stage's first global route. A cut is a vertical line through a band, one gcell apart along the die, and the worst cut is the one with the most nets against the tracks that the router allows itself there (free Metal3 and Metal5 tracks less the layer adjustments). The last column is the setup slack on the route's estimates after the stage's own repair and antenna diodes, where the stage finished.

.. list-table:: Global routes of the top at smaller bands
   :header-rows: 1

   * - Top logic band (um)
     - North band (um)
     - Partition (um)
     - Starting utilisation
     - Placement slack (ns)
     - Overflow, edges (tracks)
     - Tightest area
     - Die above 100%
     - Worst south cut, nets / tracks
     - Worst north cut, nets / tracks
     - Global route stage
   * - 145.48
     - 64.26
     - 805.14
     - 70.1%
     - +0.415
     - 94 (102)
     - 127% at (3053, 216)
     - 5.7%
     - 1,183 / 1,262 at x = 2,981
     - 249 / 341
     - passed, -0.061 ns
   * - 145.48
     - 52.92
     - 816.48 (+3 rows)
     - 68.9%
     - +0.414
     - 112 (137)
     - 128% at (2808, 216)
     - 5.7%
     - 1,156 / 1,262
     - 253 / 292
     - failed after repair (GRT-0232)
   * - 145.48
     - 45.36
     - 824.04 (+5)
     - 68.1%
     - +0.338
     - 99 (123)
     - 128% at (2808, 216)
     - 5.3%
     - 1,166 / 1,262
     - 240 / 260
     - passed, -0.627 ns
   * - 145.48
     - 41.58
     - 827.82 (+6)
     - 67.7%
     - +0.194
     - 118 (137)
     - 127% at (2779, 144)
     - 5.7%
     - 1,179 / 1,262
     - 254 / 244
     - passed, -0.033 ns
   * - 137.9
     - 64.26
     - 812.70 (+2)
     - 69.3%
     - +0.428
     - 395 (477)
     - 136% at (3082, 144)
     - 5.6%
     - 1,178 / 1,230
     - 252 / 341
     - passed, -0.177 ns
   * - 130.3
     - 64.26
     - 820.26 (+4)
     - 68.5%
     - +0.415
     - 984 (1,290)
     - 143% at (2779, 216)
     - 6.7%
     - 1,159 / 1,198
     - 252 / 341
     - passed, -0.102 ns
   * - 122.7
     - 64.26
     - 827.82 (+6)
     - 67.7%
     - +0.434
     - 1,164 (1,390), 231 edges short of tracks
     - 157% at (3096, 216)
     - 7.2%
     - 1,154 / 1,165
     - 263 / 341
     - failed, congestion left (GRT-0116)
   * - 137.9
     - 45.36
     - 831.60 (+7)
     - 67.3%
     - +0.358
     - 649 (820)
     - 141% at (2794, 115)
     - 6.4%
     - 1,211 / 1,230
     - 260 / 260
     - passed, -0.972 ns
   * - 137.9
     - 41.58
     - 835.38 (+8)
     - 66.9%
     - +0.417
     - 343 (432)
     - 135% at (2750, 101)
     - 6.6%
     - 1,159 / 1,230
     - 241 / 244
     - failed after repair (GRT-0232)
   * - 130.3
     - 45.36
     - 839.16 (+9)
     - 66.5%
     - +0.349
     - 607 (759)
     - 141% at (2750, 101)
     - 6.8%
     - 1,136 / 1,198
     - 243 / 260
     - passed, -0.342 ns
   * - 130.3
     - 41.58
     - 842.94 (+10)
     - 66.1%
     - +0.423
     - 1,298 (1,706)
     - 144% at (3067, 115)
     - 7.3%
     - 1,132 / 1,198
     - 239 / 244
     - passed, -0.796 ns

The first row is release 1.1's floorplan run the same way, and it matches the flow's run of that release (102 tracks on 93 gcell edges). The utilisation assumes release 1.1's cell area of 623,996 um2.

::

    [INFO GRT-9011] Tightest area (3052.8, 216.0) (3081.6, 244.8) um: 127% of what detailed routing can fill; 5.7% of the die is above 100%.
    [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to 136% near (3081.6, 144.0) um. With 4186 tracks over 115% and 0 gcell edges short of free tracks (0.6 tracks a crowded gcell), most such dies close.
    [WARNING GRT-1285] 1292 nets must cross the edge of the area from (3110.4, 122.4) to (3513.6, 468.0) um, but at these settings the router counts 1273 tracks across it, so the route can't finish. Macros there: u_hit_buffer.g_bank\[4\].u_sram.u_sram, u_part2.
    [WARNING GRT-1285] 405 nets must cross the edge of the area from (2916.0, 295.2) to (2973.6, 1101.6) um, but at these settings the router counts 225 tracks across it, so the route can't finish. Macros there: u_part1, u_part2.

The lines are, in order, release 1.1's floorplan, a top logic band of 137.9 um, a band of 122.7 um, and the north band of 52.92 um after the stage's repair.

What the bands carry
--------------------

In the congestion maps of the first routes every trial's overflow lies in the top logic band and the hit-buffer gaps from x = 2,200 to 3,700 um, thickest in the middle gap and over the top corners of hit buffers 3 and 4. None lies over the partitions, and the north band had 0 to 26 tracks of overflow in each first route. Two rows off the top logic band take 32 tracks from its middle cut (1,262, 1,230, 1,198 and 1,165 tracks at 145.48, 137.9, 130.3 and 122.7 um), while the nets across that cut stay near 1,150 to 1,210. Release 1.1 routes with its middle cut at 94% of the tracks. At 137.9 um the cut runs at 96% and the overflow is four times release 1.1's, at 130.3 um ten times, and at 122.7 um the route does not finish.

The north band's worst cut lies just west of the middle channel, where both result buses run to the last merge stage. Release 1.1's 64.26 um give 341 tracks there for about 250 nets. At 45.36 um the cut has 260 tracks for 240 to 260 nets, and at 41.58 um 244 tracks for 239 to 254 nets, so below 45 um the buses alone fill the band.

The two trials that failed after the repair (north band 52.92 um, and 137.9 um with 41.58 um) had first routes as good as their neighbours'. In both, the route that follows the stage's timing repair sent 405 and 531 nets of the top logic band, the dispatcher's and the intake's among them, up the middle channel between ``u_part1`` and ``u_part2``, which has 225 tracks. These failures do not follow the band heights in order (52.92 um failed where 45.36 and 41.58 um passed), so on their own they measure neither band, but they show how little margin the repair's second route has.

Each net across a cut was traced back through buffers to the first cell that is not a buffer. At x = 2,984 um in the top logic band of release 1.1 (1,149 nets):

.. list-table::
   :header-rows: 1

   * - Source
     - Nets
   * - dispatcher registers (dispatch bus and record stages)
     - 205
   * - hit and seed input pins, on their way to the intake queues
     - 147
   * - intake registers
     - 140
   * - hit-buffer bank registers
     - 87
   * - configuration bridge, with the partitions' configuration read data
     - 79
   * - scan (``scan_in``, the partitions' ``scan_out``, ``scan_en``)
     - 61
   * - memory BIST (top engine, sequencer, the partitions' fail and done)
     - 24
   * - clock
     - 10
   * - gates without a register name, mostly the intake's and the dispatcher's selection
     - 350
   * - other
     - 46

At x = 2,905 um in the north band of 41.58 um (253 nets), the result merge drives 198 (64 from its registers and 134 from the and-or gates of its selection), the top BIST engine's address and walk registers 31, scan 6 and others 18. The top BIST engine serves the hit buffers in the south, but placement has put part of its logic in the north band.

Recommendation
--------------

The north band can give five rows back. At 45.36 um (``north_band`` 45) the first route matches release 1.1's (99 against 94 edges over, 128% against 127%, 5.3% against 5.7% of the die), its north cut keeps 8% of its tracks free, and the partition gains 26,745 um2 of rows, 2.0 points (70.1% to 68.1% on today's cells). A sixth row leaves the result buses more wires than tracks.

The top logic band stays at 145.48 um with today's buses. 137.9 um (two rows, 0.8 points) is the only smaller band that a detailed route could close, since its router expects that most such dies close, and it needs that detailed route before it is used. The best pair, 137.9 and 45.36 um, gives seven rows (67.3%) and passed the global route, but with 649 edges over, the north cut at 260 nets for 260 tracks and -0.972 ns after the stage's repair, so it is a candidate for a detailed route and not a setting.

No setting changes in this record. The plan makes the band height the last trim once the partition's new cell area is measured (Brolga-KF architecture, Changes for release 1.2: the partition's area), and a north band of 45 um is taken with the partition's new height in that build.

Bus changes that would shrink the bands
---------------------------------------

Each change below is estimated from the wire counts at the cuts above, not from a trial. To keep the middle cut at release 1.1's 94%, the top logic band needs about 30 fewer nets there for 137.9 um, 60 for 130.3 um and 91 for 122.7 um.

- The partitions' scan ports on the south edge under each partition, chained there, take 42 of the 61 scan wires (``scan_in`` and the ``scan_out`` of ``u_part2`` and ``u_part3``) off the middle cut and up to 80 off the west end. The scan port count may change in this release (Brolga-KF architecture, Changes for release 1.2: the partition's area), so the chains can be chosen with this in mind.
- The configuration read data as an OR chain that synthesis keeps, each partition's bits joined beside its own pins, saves 32 wires east of the middle and 64 west of ``u_part1`` (Routing the top's south bands).
- The March data made beside each bank from the engine's control bits, with the copies kept through synthesis, removes the shared 32-bit write data and 32-bit expected word, up to 64 wires along the row.
- The dispatch bus sent in two beats would halve its 106 wires each way and save about 100 at the middle cut. It changes the partition's pins and adds a cycle to the latency (177 of 180), so it needs a change of the plan.

The first three together save about 100 to 140 wires at the middle cut, which would allow 130.3 um by the count above (four rows, 1.6 points) and perhaps 122.7 um, without touching the partition's function. In the north band, keeping the top BIST engine's cells out of it frees about 30 tracks, which is a placement change. The result bus in two beats of 65 bits would take 130 wires off the north cut and let the band go towards 30 um, four more rows, but it also changes the partition's pins and adds a cycle, so it too needs a change of the plan.

Not run, and weaknesses
-----------------------

- No detailed route, so none of these heights is shown to route without violation.
- One placement per trial. Placement has moved the top's overflow by up to ten times between seeds (Routing the top's south bands), which is more than several of the differences above, and two trials failed after the repair where their neighbours passed.
- The trial abstract stretches release 1.1's partition rather than a partition built at each height, and the timing views are release 1.1's, so the top's timing at a taller partition is estimated.
- Of the nets across the cuts, 350 in the top logic band start at gates without a register name and were not traced further, and the north band's were named from the inputs of those gates.
- Four pairs were run where one was planned; all are listed above.
