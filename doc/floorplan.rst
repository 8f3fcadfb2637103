Floorplan
=========

The die is a strip five times longer than tall. Data enters at the south edge, is buffered in the hit-buffer row, crosses the top logic band to the four partitions and leaves from the north band. Each partition holds two lanes between its map banks, with its inputs on the south edge and its results at the middle of its north edge. The layout scripts find every macro, block and port by master or name pattern, and take the sizes below from the settings of each level and stage.

All coordinates are in microns from the lower left corner of the level's die. Rows are ``CoreSite`` rows (0.48 x 3.78 um), and the signal tracks on Metal1 to Metal5 have a pitch of 0.48 um in x and 0.42 um in y from the origin, which is the cells' pin grid. Every block and row origin is placed on that grid.

Partition
---------

Outline
~~~~~~~

The partition is 860 um tall, the height of the partition row at the top. Its core is inset by 4.8 um (10 sites) on the west and east edges and by one row on the south edge, which leaves 225 rows (850.50 um) of core.

The width is set from the synthesized netlist when the floorplan is made. The four map banks (416.64 x 118.78 um) sit in the corners of the core, so each has a halo on its two inner sides only. With the cell area ``A`` (flops counted at the area of their scan twin, since the swap follows the floorplan), the allowance ``r`` = 0.045 for the buffers and resizing of electrical repair in the placement stage, the target utilisation ``u`` = 0.62, bank width ``w``, bank height ``h``, halos ``hx`` = 20 um and ``hy`` = 40 um and core height ``H`` = 850.50 um, the core width is

.. math::

   W_{core} = \frac{A (1 + r) / u + 4 (w + h_x)(h + h_y)}{H}

rounded up to a whole site, and the die is 9.60 um wider. The keep-out term is 4 x 436.64 x 158.78 = 277,320 um2. Utilisation is counted as standard-cell area over the rows that remain once the rows under the banks and their halos are cut, which is the core less macros and halos, and it is 62% on the placed layout. The allowance is the growth that repair gave on the first full netlist (7,657 buffers and 2,356 resized cells, 4.3% of the cell area), and the current netlist grew by 5.1%.

.. list-table:: Partition outline for the current netlist (108,046 cells, 10,024 flops)
   :header-rows: 1

   * - Quantity
     - Value
   * - Cell area with scan flops
     - 1,588,993 um2
   * - Core
     - 3,475.20 x 850.50 um
   * - Die
     - 3,484.80 x 860.00 um
   * - Rows after the bank cut
     - 2,671,668 um2
   * - Placed cell area and utilisation
     - 1,669,771 um2, 62.5%

The plan allows about 1,400 um for a partition. At 3,484.80 um the partition row would need 14.06 mm against the top's 5.8 mm, so the top's floorplan stops with an error until the partition's area comes down to its share or the number of lanes per partition is reduced.

Map banks
~~~~~~~~~

The banks' pins all lie on one long edge, the bottom edge in R0. The south pair is mirrored about the x axis (MX) so that its pins face north to the lanes, and the north pair stays R0 with its pins facing south. Banks are taken in name order: the first two go to the south-west and south-east corners, the other two to the north-west and north-east corners.

The halo is 40 um on the pin side, where about 180 signal pins a bank need room for their capture flops and wires, and 20 um on the inner short side. The sides on the core's edge need none. Rows are cut under each bank and its halo, so the placer cannot put a cell there.

Logic regions
~~~~~~~~~~~~~

No placement region or fence is set, since the placer closes a region to every cell outside it, repair buffers included. The ingress and BIST logic is drawn under the south input pins by its ports and by the south banks' input pins, and the egress logic under the result pins. The lanes fill the middle in order: global placement starts with the cells of lane ``i`` of ``n`` (instances under ``g_lane[i]``) at ``(i + 0.5) / n`` of the core width, and every other cell at the middle, so that lane 0 settles to the west without a constraint that repairs would have to obey.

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
     - vertical straps over the whole core, VDD first at x = 14.8 um
     - 8 um
     - 50 um
     - block pins
   * - Metal5
     - horizontal straps over each bank
     - 2 um
     - 20 um
     - the banks' Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``, and TopMetal1

Over the logic the rails climb straight to TopMetal1, which leaves Metal5 to the signals. The stacks under a strap are limited to four cuts (1.7 um wide) so that most vertical tracks on Metal2 and Metal4 under the 8 um straps stay free. TopMetal1 covers 32% of the partition, inside the kit's global density window of 25 to 70%.

Top
---

Outline and bands
~~~~~~~~~~~~~~~~~

The die height is the sum of the bands, and the width is five times the height.

.. list-table::
   :header-rows: 1

   * - Band, south to north
     - Planned height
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
     - 85 um
     - 150 to 234.36
     - bank registers, dispatcher, dispatch and configuration buses
   * - partition row
     - 860 um
     - 234.36 to 1094.36
     - ``u_part0`` to ``u_part3``, channels and die ends
   * - north band
     - 50 um
     - 1094.36 to 1141.56
     - result merge
   * - edge
     - 15 um
     - 1141.56 to 1160
     - north pins, the outermost TopMetal2 straps

The die is 5,800 x 1,160 um (6.728 mm2). The core starts at y = 15.12 um, the first multiple of the 0.42 um track pitch above the edge band, and holds 298 rows. The partition row starts on the row boundary nearest to 235 um, at 234.36 um.

Partition row
~~~~~~~~~~~~~

The partitions are placed R0 from west to east in name order. The channel is 40.32 um, the nearest whole number of sites above 40 um, and each die end takes half of what is left:

.. math::

   e = \frac{5800 - 4 W_p - 3 c}{2}

rounded down to a whole site, with ``W_p`` the partition width and ``c`` the channel. The floorplan stops with an error if a channel exceeds 50 um or the partitions exceed their band. For a partition of 1,400.64 um the die ends are 37.92 um on the west and 38.56 um on the east.

Channels and die ends keep their rows for spare cells, and carry soft placement blockages over the height of the partition row, so that the placer keeps logic out of them while a later legalisation can still use them.

Hit buffers
~~~~~~~~~~~

The top's TopMetal1 straps repeat at a pitch ``p`` that divides the partition pitch ``W_p + c`` into the whole number of parts nearest to 125 um, and pairs are centred on the channels. For ``W_p`` = 1,400.64 um this is 1,440.96 / 12 = 120.08 um. The hit buffers are placed at a pitch of ``4p`` (480.32 um), so that each of the six outer gaps (63.68 um) holds one pair centred in it, and the middle gap is ``4p - w + 2p`` (303.84 um) and holds three. The middle gap is centred on the middle channel (x = 2,899.68 um) and takes the hit and seed pins and the intake's input queues.

The buffers lie on the core's south edge, mirrored (MX) so that their pins face north to the top logic band. Their halos are 10 um on the west and east sides and 15 um on the north side, as hard placement blockages, and they extend from x = 890.16 to 4,909.20 um.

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
     - 120.08 um
     - TopMetal2
   * - TopMetal1
     - one pair at the middle of each die end
     - 10 um, 6 um apart
     - single
     - TopMetal2
   * - TopMetal2
     - horizontal straps over the whole die, VSS outermost at y = 15.12 and 1,135.12 um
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

Each rail is fed at six taps from the chip's TopMetal2 straps, on the rail's outermost TopMetal2 strap at each long edge, at each of the three channels, on the x of the channel's TopMetal1 strap of that rail. The power stage writes them to ``supply_taps.txt`` beside its database, and the sign-off configuration lists them as the power sources.

.. list-table:: Taps for a partition of 1,400.64 um
   :header-rows: 1

   * - Rail
     - Layer
     - x
     - y south
     - y north
   * - VDD
     - TopMetal2
     - 1,450.72, 2,891.68 and 4,332.64
     - 35.12
     - 1,115.12
   * - VSS
     - TopMetal2
     - 1,466.72, 2,907.68 and 4,348.64
     - 15.12
     - 1,135.12

Scan
----

Every flop is swapped for its scan twin after the floorplan and before the power grid (``sg13g2_dfrbp_N`` becomes ``sg13g2_sdfrbp_N`` and ``sg13g2_dfrbpq_N`` becomes ``sg13g2_sdfrbpq_N``). The order matters on this kit, where cell replacement under a finished grid is known to crash. The swap keeps each flop's name, place and connections, ties ``SCE`` to ``scan_en`` and feeds ``SCD`` from the flop's own ``Q``, so that no input floats and the loads are close to their final value. Clock gates (``sg13g2_slgcp_1``) are kept as synthesized.

The chains are stitched by location after the first global placement, between the global placement stage and the legalisation stage, into 8 chains in a partition and 6 at the top, each within 10% of the mean length. Stitching is not implemented yet, and the checks report chain balance as skipped until it is.

Placement
---------

Global placement is timing-driven at a target density of 0.70, without changes to the netlist, so that the placed timing report shows the paths as synthesized. Electrical repair then buffers and sizes for slew, capacitance and fanout limits, and detailed placement legalises. No timing repair runs at this stage. The placed timing report uses the mode ``func`` constraints (with their 5% derates and uncertainty), the slow-corner Liberty of the cells and the SRAM, and wire parasitics estimated from the layers' resistance and capacitance.

The partition's abstract is written from its placed database, with every layer that it uses blocked over its outline except its pins, together with a slow-corner timing model made from constraints without the port drivers, which a model would otherwise count into every arc. The top places the partitions as blocks of that size and times its paths into them with that model.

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
   * - legalisation and reports
     - ``5_place``, ``LEVEL_placed.rpt``, ``LEVEL_placed.png``
   * - partition views
     - ``kf_partition.lef``, ``kf_partition_slow.lib``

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

A partition layout that breaks each of these targets is kept with the tests, and ``make test-check-floorplan`` shows that the check fails on it with ten misses.
