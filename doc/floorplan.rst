Floorplan
=========

The die is a strip five times longer than tall. Data enters at the south edge, is buffered in the hit-buffer row, crosses the top logic band to the four partitions and leaves from the north band. Each partition holds its lane between its map banks, with its inputs on the south edge and its results at the middle of its north edge. The outline is fixed, and every band, block and channel is derived from it. The layout scripts find every macro, block and port by master or name pattern, and take the sizes below from the settings of each level and stage.

All coordinates are in microns from the lower left corner of the level's die. Rows are ``CoreSite`` rows (0.48 x 3.78 um), and the signal tracks on Metal1 to Metal5 have a pitch of 0.48 um in x and 0.42 um in y from the origin, which is the cells' pin grid. Every block and row origin is placed on that grid.

Unless a figure names another run, the figures of this chapter come from the placement of commit 6976a51 (Placement of one lane per partition). The band heights and the partition's outline are those of commit 5618413, whose figures are named where they appear (Routing the top to the end).

Outline
-------

The outline is a 5:1 rectangle of at most 7 mm2, so its height is at most 1,183.2 um. The die is 5,900 x 1,180 um (6.962 mm2), which keeps 3.2 um of the height in hand. The height is shared by the bands below, from south to north.

.. list-table::
   :header-rows: 1

   * - Band
     - Height
     - y range as placed
     - Contents
   * - edge
     - 15 um
     - 0 to 15.12
     - south pins, the outermost TopMetal2 straps
   * - hit-buffer row
     - 135 um
     - 15.12 to 150
     - eight hit-buffer SRAMs, intake logic between them, AHB slave, bridge and TAP at the west end
   * - top logic band
     - 145.48 um
     - 150 to 294.84
     - bank registers, dispatcher, dispatch and configuration buses
   * - partition row
     - 824.04 um
     - 294.84 to 1,118.88
     - ``u_part0`` to ``u_part3``, channels and die ends
   * - north band
     - 45.36 um
     - 1,118.88 to 1,164.24
     - result merge
   * - edge
     - 15.76 um
     - 1,164.24 to 1,180
     - north pins, the outermost TopMetal2 straps

The core starts at y = 15.12 um, the first multiple of the 0.42 um track pitch above the edge band, and holds 304 rows up to y = 1,164.24 um. The partition row starts on the row boundary nearest to 295.48 um.

The top logic band is taller than the plan's 85 um. With bands of 85 um the top's detailed route did not close: the global router put 16% of the die above what detailed routing can fill, and trial detailed routes stopped at over 100,000 violations in the south bands and in the corridor that the partitions then left them. At 145.48 um the south bands carry every bus themselves, and the top routes with no violation (Routing the top to the end).

The north band holds the result merge. Its first stage of each pair sits at the result pins of ``u_part1`` and ``u_part2``, with one entry for each partition, and its last stage at the middle under the ``trk_*`` pins. The band's 64 um were sized for four entries a partition, when the merge held 2,230 flops and the placed band 182,931 um2 of cells. With one entry the merge holds 664 flops, and the placed band of commit 5618413 holds 63,315 um2 of cells, 17% of its rows. Release 1.1 kept the band's 64.26 um for the two 130-bit result buses that run along it. Trial global routes of the top (run record Height of the top's bands) found the band's worst cut at 240 nets against 260 tracks at 45.36 um, with a first route as clean as at 64.26 um. At 41.58 um the same cut asks for more than its tracks in the first route, yet three placements routed with no violation, so 41.58 um is the next step of the trim once the partition's area is known. The settings therefore ask for at least 45 um (``north_band``), which gives the partition five rows, and the floorplan stops with an error if the rows above the partitions are fewer.

The partition row takes the rest of the height. Its top is the last row boundary that leaves the north band its 45 um, so the partition is 218 rows (824.04 um) tall, against 213 rows (805.14 um) in release 1.1.

Partition row
~~~~~~~~~~~~~

The partitions are placed R0 from west to east in name order. With channels ``c`` = 40.32 um (the nearest whole number of sites above 40 um) and die ends ``e`` of 40 um, so that a die end holds the same strap pair and spare groups as a channel, the partition width is

.. math::

   W_p = \frac{5900 - 3 c - 2 e}{4}

rounded down to a whole site, which gives 1,424.64 um. The west die end is the half of what is left, rounded down to a whole site (39.84 um), and the east die end takes the rest (40.64 um). The floorplan stops with an error if a channel exceeds 50 um or a die end falls under 35 um, the least that holds the die end's TopMetal1 pair (26 um) inside the core, which starts 4.8 um from the die edge.

Channels and die ends keep their rows for spare cells, and carry soft placement blockages over the height of the partition row, so that the placer keeps logic out of them while a later legalisation can still use them.

Partition
---------

Outline
~~~~~~~

The partition's die is the block that the top's partition row allots, 1,424.64 x 824.04 um. Its core is inset by 4.8 um (10 sites) on the west and east edges and by one row on the south and north edges, which leaves 1,415.04 x 816.48 um (216 rows). The utilisation table below is that of release 1.1, whose partition was 805.14 um tall.

The four map banks (416.64 x 118.78 um) sit in the corners of the core, so each has a halo on its two inner sides only. With halos ``hx`` and ``hy``, bank width ``w`` and height ``h``, the rows that remain for standard cells are

.. math::

   A_{rows} = W_{core} H_{core} - 4 (w + h_x)(h + h_y)

and the starting utilisation is the netlist's cell area over them, with every flop counted at the area of its scan twin, since the swap follows the floorplan. The target is 62%.

.. list-table:: Partition utilisation, placement of make signoff at commit 114891b
   :header-rows: 1

   * - Quantity
     - Value
   * - Core
     - 1,415.04 x 816.48 um (1,155,352 um2)
   * - Banks and halos (``hx`` = 10 um, ``hy`` = 20 um), cut from whole rows
     - 238,724 um2
   * - Rows after the bank cut
     - 916,628 um2
   * - Cell area of the netlist, scan flops included
     - 586,615 um2 (5,122 flops)
   * - Starting utilisation
     - 64.0%
   * - Placed cell area and utilisation, after repair
     - 652,235 um2, 71.2%

The starting utilisation misses the target of 62% by 2.0 points, and stays a listed miss. Five changes were made to bring it down. The lane's multiply-adds take 16-bit windows of their 24-bit operands (Lane arithmetic), which keeps each multiplier at 16 x 16 bits. The partition holds one lane instead of the planned two (Specification, Units and sizes), which roughly halved its logic. The banks' halos went from 40 um on the pin side and 20 um on the short side to 20 um and 10 um, which gave back 40,482 um2 of rows (2.8 points). Release 1.1 started at 70.1% (placement of commit 5618413, unchanged at the RTL freeze). Three RTL changes after it removed 37,381 um2 of cells, and the north band gave the partition five rows, 26,745 um2 (run record Partition area for release 1.2). What limits it is the outline. At the plan's partition height of 865.62 um the rows were 977,353 um2, but the top's south bands need 145.48 um to route their buses (Outline), while the die is held to 7 mm2. Channels of 30 um would win back under one point, and are not taken, because a narrower channel leaves no room for two spare groups beside the TopMetal1 pair. The partition routes with no violation at this utilisation, with +0.217 ns of setup slack at the slow corner on the flow's extraction before its last repair.

Map banks
~~~~~~~~~

The banks' pins all lie on one long edge, the bottom edge in R0. The south pair is mirrored about the x axis (MX) so that its pins face north to the lane, and the north pair stays R0 with its pins facing south. Banks are taken in name order: the first two go to the south-west and south-east corners, the other two to the north-west and north-east corners.

The halo is 20 um on the pin side and 10 um on the inner short side. The sides on the core's edge need none. Each bank has 186 signal pins on Metal2 and Metal3 along its 416.64 um edge, of which the 64 bit-mask pins are tied, and the halo keeps cells off the first 20 um in front of them, which leaves 47 horizontal Metal3 tracks and every vertical track of the bank's width for the pins to escape. The short side has no pins, so 10 um is enough there. A trial global route of this run's placement, outside the flow, put the tightest spot of the partition at 106% of the routing capacity, in the lane logic at (806, 504) um, with 0.8% of the partition above 100% and none of it within 50 um of a bank's pins. The earlier 40 um on the pin side and 20 um on the short side would cost 40,482 um2 of rows (2.8 points of utilisation). Rows are cut under each bank and its halo, so the placer cannot put a cell there.

Logic regions
~~~~~~~~~~~~~

No placement region or fence is set, since the placer closes a region to every cell outside it, repair buffers included. The ingress and BIST logic is drawn under the south input pins by its ports and by the south banks' input pins, and the egress logic under the result pins. The lanes fill the middle in order: global placement starts with the cells of lane ``i`` of ``n`` (instances under ``g_lane[i]``) at ``(i + 0.5) / n`` of the core width, and every other cell at the middle, so that lane 0 settles to the west without a constraint that repairs would have to obey. The flops that take a bank's read data are held in front of their pins (see Placement).

Pins
~~~~

Partition pins are on Metal4, at a pitch of at least four tracks (1.92 um), and every bus is placed in bit order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span
     - Ports, west to east
   * - south
     - from the west bank's halo to 10 um west of the middle
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
   * - south
     - at the middle
     - ``clk_core``, then ``rst_core_n`` 4.8 um east of it
   * - south
     - from 15 um east of the middle to the east bank's halo
     - ``dsp_valid``, ``dsp_lane``, ``dsp_beat``, ``dsp_data``, ``lane_credit``, ``mbist_start``, ``mbist_done``, ``part_busy``, ``mbist_fail``
   * - north
     - 320 um centred on the middle
     - ``res_credit``, ``res_data``, ``res_valid``

Power grid
~~~~~~~~~~

Signals route on Metal2 to Metal5. The supply is on Metal1 rails, TopMetal1 straps and Metal5 straps over the banks. TopMetal1 carries the block's supply pins, which the top joins from its TopMetal2 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch of a pair
     - Joined to
   * - Metal1
     - rails along the rows
     - 0.44 um
     - 3.78 um (one row)
     - TopMetal1, by stacks of at most four cuts a level
   * - TopMetal1
     - vertical straps over the whole core, VSS centred at x = 14.8 um and VDD at 39.8 um
     - 7 um
     - 50 um
     - block pins
   * - Metal5
     - horizontal straps over each bank
     - 2 um
     - 20 um
     - the banks' Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``, and TopMetal1

Over the logic the rails climb straight to TopMetal1, which leaves Metal5 to the signals. The stacks under a strap are limited to four cuts (1.7 um wide) so that most vertical tracks on Metal2 and Metal4 under the straps stay free. The straps cover 27.8% of the partition, inside the kit's global TopMetal1 density window of 25 to 70%, so the partition needs no TopMetal1 fill and leaves the rest of the layer to the top.

Top wires over the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition keeps every layer up to Metal5 over its whole outline. Its abstract opens TopMetal1 between the supply pins, so that the top can cross the partition there. From commit 4ef8266 to commit 5618413 the partition also left the bottom 200 um of its Metal5 to the top as a corridor for the south bands' buses. The top could reach that strip only through TopMetal1 and the channels, and its detailed route failed there, so the corridor was taken out when the top logic band was made taller (Routing the top to the end).


Top
---

Hit buffers
~~~~~~~~~~~

The top's TopMetal1 straps repeat at a pitch ``p`` that divides the partition pitch ``W_p + c`` into the whole number of parts nearest to 125 um, and pairs are centred on the channels. For ``W_p`` = 1,424.64 um this is 1,464.96 / 12 = 122.08 um. The hit buffers are placed at a pitch of ``4p`` (488.32 um), so that each of the six outer gaps (71.68 um) holds one pair centred in it, and the middle gap is ``4p - w + 2p`` (315.84 um) and holds three. The middle gap is centred on the middle channel (x = 2,949.60 um) and takes the hit and seed pins and the intake's input queues.

The buffers lie on the core's south edge, mirrored (MX) so that their pins face north to the top logic band. Their halos are 10 um on the west and east sides and 15 um on the north side, as hard placement blockages, and they extend from x = 910.08 to 4,989.12 um.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Span
     - Ports
     - Layers
   * - south
     - middle gap, west of the middle
     - ``seed_valid``, ``seed_ready``, ``seed_data``
     - Metal2, Metal4
   * - south
     - at the middle
     - ``clk_core``, then ``rst_core_n`` 4.8 um east of it
     - Metal4
   * - south
     - middle gap, east of the middle
     - ``hit0_*`` to ``hit3_*``, one group a link
     - Metal2, Metal4
   * - north
     - 320 um centred on the middle
     - ``trk_valid``, ``trk_ready``, ``trk_data``
     - Metal2, Metal4
   * - west
     - from the core's south edge to the partition row
     - ``ahb_*``, ``clk_fabric``, ``rst_fabric_n``, ``tck``, ``trst_n``, ``tap_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - Metal3, Metal5

Pins keep at least two tracks between them on each layer.

Power grid
~~~~~~~~~~

Signals route on Metal2 to TopMetal1, and TopMetal2 carries the supply alone.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width and spacing
     - Pitch of a pair
     - Joined to
   * - Metal1
     - rails along the top's rows
     - 0.44 um
     - 3.78 um
     - TopMetal1, by stacks of at most four cuts a level
   * - TopMetal1
     - vertical pairs across the hit-buffer row and both bands, and at full height in the channels
     - 10 um, 6 um apart
     - 122.08 um
     - TopMetal2
   * - TopMetal1
     - one pair at the middle of each die end
     - 10 um, 6 um apart
     - single
     - TopMetal2
   * - TopMetal2
     - horizontal straps over the whole die, from VSS at y = 15.12 um to VDD at y = 1,155.12 um, and the supply taps (Supply taps)
     - 12 um
     - 40 um
     - the partitions' TopMetal1 pins, the top's TopMetal1 straps
   * - Metal5
     - horizontal straps over each hit buffer
     - 2 um
     - 40 um
     - the buffers' Metal4 pins and TopMetal1

The grid is cut where a partition stands, so the top's TopMetal1 straps never cross a partition's own TopMetal1 pins. Every rail segment of the top, including those between two hit buffers and in the channels and die ends, is crossed by a TopMetal1 pair. The Metal5 straps over the hit buffers are sparse, since the bank read and write buses run on Metal5 over the buffers. TopMetal2 covers 60% of the die, inside the kit's density window of 25 to 70%.


Supply taps
~~~~~~~~~~~

Each rail is fed at six taps from the chip's TopMetal2 straps, three on each long edge, one at each of the three channels. A tap is a TopMetal2 wire of its rail, 12 um wide like the straps, so that a chip strap of that width lands on it. It runs from the die edge across the full width of its rail's outermost strap on that edge, and it lies over its rail's TopMetal1 strap of the channel pair, whose two straps (VSS to the west, VDD to the east) are 6 um apart. The two taps of a channel are 8 um apart, centred on the pair, so each overlaps its own TopMetal1 strap by 9 um. The chip's straps continue the taps outside the block, and two TopMetal2 lines of 5 um or wider that run side by side for more than 50 um need 5 um between them, which 4 um would break.

On each long edge the outermost strap belongs to one rail, VSS on the south edge (y = 9.12 to 21.12 um) and VDD on the north edge (y = 1,149.12 to 1,161.12 um). The other rail's tap passes it through a gap that keeps 5 um on each side of the tap, and reaches that rail's next strap. Each of the four pieces left of a cut strap keeps 12 or 13 TopVia2 arrays onto TopMetal1 straps of its rail, so it stays on its rail through the TopMetal1 pairs under it. The taps add no cut, and no layer below TopMetal2 changes.

The taps are drawn by the taps stage (``flow/brolga_kf/taps.tcl``) on the finished release 1.0 top, after its last repair and its fill, and the stage writes them to ``supply_taps.txt`` beside its database. Each tap is also a pin of its rail in the DEF and in the abstract. A change in the power stage would reach placement and the repairs on extracted wires, and a change drawn into the GDS alone would leave the database, the abstract and sign-off's checks on the uncut straps, so neither is used. The stage starts only after the build has matched the release 1.0 files that carry no write time (final DEF, database and netlist, abstract and timing views of both levels) against ``runs/release_1_0.sha256``, and sign-off's ``frozen`` check compares its result with the release 1.0 DEF.

.. list-table:: Supply taps in the final DEF of the taps stage (um)
   :header-rows: 1

   * - Rail
     - Edge
     - x spans, channels 1 to 3
     - y span
   * - VSS
     - south
     - 1,463.64 to 1,475.64, 2,928.60 to 2,940.60 and 4,393.56 to 4,405.56
     - 0 to 21.12
   * - VDD
     - south
     - 1,483.64 to 1,495.64, 2,948.60 to 2,960.60 and 4,413.56 to 4,425.56
     - 0 to 41.12
   * - VSS
     - north
     - as on the south edge
     - 1,129.12 to 1,180
   * - VDD
     - north
     - as on the south edge
     - 1,149.12 to 1,180

The gaps in the outermost straps are 22 um wide, from 1,478.64 to 1,500.64 um (south, VSS) and from 1,458.64 to 1,480.64 um (north, VDD) at channel 1, and 1,464.96 um further east at each later channel. Sign-off's IR analysis feeds each rail at its six taps, on the tap's centre line 1 um inside the die edge (``signoff/brolga_kf.toml``, section ``power``), so it counts the drop from where the chip feeds.

Release 1.0 fed each rail on its outermost strap at the channel, and left the south VDD taps and the north VSS taps behind the other rail's strap, where a chip strap could not reach them.

Scan
----

Every flop is swapped for its scan twin after the floorplan and before the power grid (``sg13g2_dfrbp_N`` becomes ``sg13g2_sdfrbp_N`` and ``sg13g2_dfrbpq_N`` becomes ``sg13g2_sdfrbpq_N``). The order matters on this kit, where cell replacement under a finished grid is known to crash. The swap keeps each flop's name, place and connections, ties ``SCE`` to ``scan_en`` and feeds ``SCD`` from the flop's own ``Q``, so that no input floats and the loads are close to their final value. Clock gates (``sg13g2_slgcp_1``) are kept as synthesized.

The chains are stitched by location after the first global placement, into as many chains as the RTL's scan ports give (10 in a partition and 6 at the top), each within 10% of the mean length. The placement stages do not stitch yet, so the checks report chain balance as skipped.

Placement
---------

Global placement is timing-driven at a target density of 0.80 in the partition and 0.70 at the top, without changes to the netlist. The flops that take an SRAM's read data are set just outside the SRAM's halo, in front of their pins, and held there until global placement ends. Without that, the placer draws a hit buffer's capture flops towards the dispatcher, and the SRAM's late read data crosses that wire: in a run of commit 6976a51 without the hold, the top placed at +0.190 ns against +0.439 ns with it. Electrical repair then buffers and sizes for the slew, capacitance and fanout limits, one setup repair follows on the estimated wires, and detailed placement legalises.

The top holds three more groups of registers through global placement, so that its south bands carry each bus once (Routing the top's south bands):

.. list-table::
   :header-rows: 1

   * - Registers
     - Held
   * - each hit buffer's address, write data and enable flops
     - one row beyond its read data flops, at the x of the pin that each drives
   * - the intake queues (``u_intake.g_stream[k]``)
     - in the middle gap, in four strips of equal width, link 0 to the west, from the core's south edge upwards, taking 60% of each row
   * - each partition's configuration request registers
     - packed downwards from 2 um under the partition's configuration pins, taking 50% of each row
   * - the dispatcher's seed register
     - over the middle gap, packed downwards from 2 um under the partitions, taking 50% of each row

Without the second group the placer put three of the queues 400 to 1,300 um east of their pins, and without the third the bridge's four copies of the request bus all started at the west end. In a trial at commit 4f8f11e, releasing the bank flops raised the top's overflow from 82,107 to 158,522 tracks.

The placed timing report uses the mode ``func`` constraints (with their 5% derates and uncertainty), the slow-corner Liberty of the cells and the SRAM, ideal clocks and wire parasitics estimated from the layers' resistance and capacitance. The stage prints the slack after global placement, after electrical repair and at the end. The first figure counts the unbuffered nets of synthesis and is not a path delay.

.. list-table:: Placed slack and size, commit 6976a51
   :header-rows: 1

   * - Level
     - Cells placed
     - Utilisation
     - WNS after electrical repair
     - WNS and TNS placed
   * - ``kf_partition``
     - 40,340
     - 69.8% of the rows
     - -1.500 ns
     - +0.198 ns, 0.000 ns
   * - ``brolga_kf``
     - 20,902
     - 34.4% of the rows
     - -1.905 ns
     - +0.439 ns, 0.000 ns

The partition's abstract and timing views are written in a session of its own for each view, because with several corners loaded every view takes the slow corner's clock-to-output. The abstract blocks every layer that the partition uses over its outline except its pins and TopMetal1 between the supply pins. Each timing view is a model made from the ``func`` constraints without the port drivers, which a model would otherwise count into every arc, with only its own corner's Liberty loaded. Views for the top's placement come from the partition's placed database with ideal clocks. The views that the top routes and signs off with come from the finished partition, timed on sign-off's own extraction of it at the view's corner, so that each input pin carries the capacitance of the partition's wire behind it (0.084 pF on ``mbist_start`` at the slow corner, where a view without wires gave 1.4 fF) and each arc carries the partition's own clock insertion delay.

The tree builder balances a block's clock pin by the view's ``max_clock_tree_path``, which the model writes as the latest register (1.92 ns at the slow corner). The view therefore lowers that table to the mean arrival at the partition's 5,377 registers (1.49 ns slow, 0.93 ns typical, 0.62 ns fast), which the top's registers must match, and keeps the earliest sink in ``min_clock_tree_path``. Timing does not read these tables, since the arcs carry each register's own latency.

Each stage writes a DEF and a database under ``build/LEVEL/pnr``, and the next stage starts from the database of the one before it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Output
   * - floorplan
     - ``1_floorplan``
   * - scan swap
     - ``2_scan``
   * - power grid
     - ``3_pdn``, ``supply_taps.txt`` at the top
   * - global placement
     - ``4_global_place``
   * - repair, legalisation and reports
     - ``5_place``, ``LEVEL_placed.rpt``, ``LEVEL_placed.png``
   * - partition abstract
     - ``kf_partition.lef``
   * - partition timing views
     - ``kf_partition_slow.lib``, ``kf_partition_typ.lib``, ``kf_partition_fast.lib``

Top routing
-----------

The top's signals route on Metal2 to TopMetal1. Over the hit buffers only Metal5 and TopMetal1 are free, so a cut across the south bands over a buffer has 666 horizontal Metal5 tracks (15.12 to 294.84 um) and 382 Metal3 tracks above the buffer, 1,048 in all, against 760 with the plan's band of 85 um. Metal5 over a buffer can be reached only from the gaps beside it or through TopMetal1. The global router cuts Metal3 by 15% and Metal5 by 5%, because the bands' long buses run on them and Metal5 over the buffers has no pins to reach, and Metal2, Metal4 and TopMetal1 by 20%, 20% and 10%. It routes on the tracks only, since the detailed router can't follow wires that the global router puts between them.

Each hit buffer's clock pins are taken off the tree and hung on a branch of their own, 0.36 to 0.45 ns ahead of the flops around the buffer, as in the partition. The partitions' clock pins are sinks of the tree with the views' insertion delay, so the tree reaches them that much ahead of the top's registers.

Repairs after the tree keep 40% of the slew limit in hand and cut wires at 1,000 um. After the detailed route the eco stage repairs on the flow's extraction, raised by the slow corner's share, until 0.4 ns is in hand. A last stage then reads sign-off's own extraction of the finished top onto the routed database, repairs what it finds short without moving cells, routes the changed nets and finishes the layout again (``make signoff-eco-brolga_kf``), because the flow's extraction read some long bridge and band nets up to 0.6 ns faster than sign-off's.

At commit 88ccb99 the global route ends with 83 gcell edges over the adjusted capacity, all with free tracks, and 5.7% of the die above what detailed routing can fill. The detailed route closes with no violation, and an eco stage on the routed database mends the setup paths that the second route left short, to +0.062 ns at the slow corner on the flow's extraction (Routing the top to the end). Before the band was made taller and the merge given one entry a partition, the global route stopped on congestion and trial detailed routes gave up at over 100,000 violations (Routing the top's south bands).

Before detailed routing a diode (``sg13g2_antennanp``) is placed beside each partition input and beside each top cell input that a partition drives, because the partition's abstract carries no antenna areas. Spare groups stand every half hit buffer along both bands, beside the hit-buffer row, in each gap between hit buffers and twice in each channel and die-end strip.

Fill and density
----------------

Metal density is a rule of the filled chip, so it is judged where every layer is present. Each partition fills Metal1 to Metal5 in its own layout, and the top fills its bands, channels and die ends on Metal1 to Metal5 and TopMetal1, and its straps cover TopMetal2. The partition's own DRC checks every rule but density. The top's DRC reads the merged GDS with the four partitions in it, so every density window is judged there, including those over a partition, where TopMetal2 comes only from the top's straps.

The top's fill keeps the fill space (0.42 um) from each partition's outline on every layer it fills, because a partition's wires and pins reach its outline.

Checks
------

``scripts/check_floorplan.py`` reads a level's placed DEF, its flow settings and the routing limits of the specification, and fails on any miss.

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - utilisation over the rows
     - 62% within 2 points
     - reported only
   * - cells inside a macro, or inside an SRAM's halo
     - none
     - none
   * - pins on their planned edges, ``clk_core`` within 1% of the die width from the middle, north pins within their span
     - yes
     - yes
   * - SRAM pins facing the logic (the middle of the die), blocks R0
     - yes
     - yes
   * - highest signal layer and supply layer
     - Metal5, TopMetal1
     - TopMetal1, TopMetal2
   * - channels at most 50 um, outline 5:1 within 7 mm2
     - not applicable
     - yes
   * - every flop a scan flop
     - yes
     - yes
   * - chains within 10% of their mean, every scan flop on a chain
     - once stitched
     - once stitched

The check reads the placed layout, whose cell area includes the buffers and resized cells of the repairs, so its utilisation runs about 6 points above the starting utilisation of the floorplan (69.8% against 63.7% in the run above), and the partition misses it.

A partition layout that breaks each of these targets is kept with the tests, and ``make test-check-floorplan`` shows that the check fails on it with ten misses.
