Placement of one lane per partition
===================================

Both levels were synthesized and placed at commit 6976a51 with the one-lane partition (5,411 flops) and the top with the smaller result merge (4,979 flops, 2,230 of them in the merge). The outline no longer follows the partition's area. The die is the fixed 5,900 x 1,180 um, and the partition is the block that the top's partition row leaves, 1,424.64 x 865.62 um (Floorplan, Outline).

::

    floorplan: die 1424.64 x 865.62 um, core 1415.04 x 858.06 um, 977353 um2 of rows outside the banks and halos
    floorplan: cell area 622668 um2 as scan flops, utilisation 63.7% against 62%
    floorplan: die 5900.00 x 1180.00 um, partitions 1424.64 x 865.62 um at y 234.36, channels 40.32 um, die ends 39.84 um
    floorplan: north band rows 1099.98 to 1164.24 um (64.26 um)

The partition starts at 63.7% against the target of 62%, which is a miss of 1.7 points. The map banks' halos were cut from 40 um to 20 um on the pin side and from 20 um to 10 um on the short side, which gave 40,482 um2 of rows, and the north band was cut from 100 um to 64 um once the merge fell to 2,230 flops, which gave 36 um of partition height. The cell area must fall to 605,959 um2 for the target to hold, since the other band and halo choices gain at most 1.4 points (Floorplan, Partition).

Placement slack
---------------

The placement stage had run electrical repair alone. It now runs one setup repair after it. Before that repair, the partition's 63 failing registers all had paths whose logic, setup, launch and uncertainty fit in the period (at most 5.23 ns of 6.4 ns), with the rest spent on wires that run 1.2 to 2.8 mm for 0.2 to 1.1 mm of distance and on weak drivers. Sizing and buffering closed them. The top's worst path ran 4.8 mm from a merge stage's select to the track register. It was closed in the same way.

::

    electrical repair: wns -1.500 ns, tns -360.744 ns
    wns 0.198 ns, tns 0.000 ns                         (partition)
    electrical repair: wns -1.905 ns, tns -163.970 ns
    wns 0.439 ns, tns 0.000 ns                         (top)

The top's slack is set by the hit buffers' read paths, since the SRAM's clock-to-output at the slow corner is 5.44 ns. In a run of commit 6169943 the placer had drawn a capture flop 1 mm from its hit buffer towards the dispatcher, which missed by 0.18 ns. The flops that take an SRAM's read data are now held in front of the SRAM's pins through global placement, at both levels. At commit 6976a51 the top places at +0.190 ns without the hold and at +0.439 ns with it.

No path needs an RTL change at this stage. The paths with the least room for wires are listed below, because the clock tree and routing will take that room first.

.. list-table:: Paths with the most logic, before the setup repair
   :header-rows: 1

   * - Level
     - Path
     - Gates
     - Logic (ns)
     - Logic, setup, launch and uncertainty (ns)
   * - ``kf_partition``
     - ``u_lane.phase`` to ``g_unit[5].u_mac.low_product``
     - 26
     - 4.23
     - 5.23
   * - ``kf_partition``
     - ``g_unit[1].u_mac.low_product`` to ``u_lane.c11``
     - 32
     - 4.28
     - 5.19
   * - ``kf_partition``
     - ``u_recip.shift`` to ``u_lane.tz`` and ``u_lane.c13``
     - 30
     - 4.07
     - 5.18
   * - ``brolga_kf``
     - ``hit0_valid`` to ``u_dispatcher.same_count`` (2.6 ns input delay)
     - 11
     - 1.96
     - 5.16
   * - ``brolga_kf``
     - ``u_intake.fill`` to ``u_intake.fill``
     - 17
     - 3.96
     - 4.89

Reset release and result merge
------------------------------

The top's core reset is now released from one registered copy in each band, which an RTL change brought in. The worst recovery slack at the top is +0.95 ns (into the bridge's configuration registers) and +1.78 ns into the merge, against the 1.48 ns miss of the trial. On the netlist of commit b1a63c9, a trial that moved each copy to the middle of its loads lowered the merge's recovery slack from +0.97 to +0.36 ns, because the electrical repair's buffer chains set the delay, so the copies are left where the placer puts them. Of the merge's 2,230 flops, 2,202 sit in the north band, with the first stage of each pair at the result pins of ``u_part1`` and ``u_part2`` and the last stage under the ``trk_*`` pins. The north band holds 182,931 um2 of cells, 62% of its rows over the span of the result pins.

Checks
------

::

    MISS utilisation within 2 points of 62%: 69.8% (681006 um2 of cells over 975465 um2 of rows)
    SKIP scan chain balance: chains are not stitched yet
    1 missed                                            (partition)
    0 missed                                            (top)

The partition's floorplan check misses utilisation, since it counts the placed cells with the repairs' buffers and resizing. Both early sign-off runs on the placed layouts end SIGNOFF PARTIAL. The partition's is open on the scan inputs' false path, which matches no path until the chains are stitched and which signoff/pending lists. The top's passes exceptions, constrained and sdc.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Starting utilisation
     - Placed utilisation
     - WNS before and after setup repair (ns)
     - TNS after (ns)
   * - ``kf_partition``, first netlist (commit 9cad70f)
     - 3,484.80 x 860
     - 59.5%
     - 62.5%
     - -1.195, not run
     - -1,027
   * - ``kf_partition``, one lane (commit 6976a51)
     - 1,424.64 x 865.62
     - 63.7%
     - 69.8%
     - -1.500, +0.198
     - 0
   * - ``brolga_kf``, stand-in partitions (commit 638086b)
     - 5,800 x 1,160
     - not set
     - 52.5%
     - -4.73, not run
     - -437
   * - ``brolga_kf`` (commit 6976a51)
     - 5,900 x 1,180
     - not set
     - 34.4%
     - -1.905, +0.439
     - 0

Not run: clock tree, hold, routing and scan stitching. Slack rests on ideal clocks and estimated wires, and the top times the partitions by their slow view, which has ideal clocks too. A trial global route of the top, outside the flow, found 12% of the die over the routing capacity, all of it in the hit-buffer row and the top logic band and up to seven times the capacity over the hit buffer east of the middle gap. The nets there are mostly the hit buffers' read data on their way to the dispatcher and the seed bus. Releasing the capture flops gave the same picture (10%), and a lower placement density made it worse, so the band's track budget is the open point for routing. The partition's trial route peaked at 106%, with 0.8% of its area over the capacity.
