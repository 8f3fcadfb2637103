Metal density of the finished partition
=======================================

The partition's filled GDS missed the kit's density rules on Metal2 to Metal5 and on TopMetal2. The layout of this run was routed again from the placement of the previous finished partition with the scripts of commit 0170c53, and gave the same slack before fill (+0.292 ns slow setup and +0.118 ns fast hold), so only the finishing stage differs. Sign-off's DRC, routing, slack, electrical and parasitics checks were run on its ``final.def`` and ``final.gds``.

Cause
-----

The kit asks for 35% of every metal layer over the die and 25% in every 800 um window, and the partition is a single window in height. The routing itself covers only 16.6% of Metal2, 21.5% of Metal3, 19.6% of Metal4 and 15.6% of Metal5, and the four map banks (16.1% of the die) hold no fill on Metal2 to Metal4. Fill kept 1 um from the wires needs a gap of 3 um between two wires, which the signal tracks seldom leave, so it added only 4.0% on Metal2 and 3.8% on Metal3.

The fill had been kept 1 um from the wires because the fill 0.42 um from them had come with a setup miss of 0.24 ns at sign-off. That miss was not caused by the fill. Sign-off's extraction does not see fill shapes at all: on the same DEF it gave 491.8 pF of total net capacitance with the fill and after all fill shapes were deleted. The flow's own extraction does see them (502.5 pF without fill, 510.0 pF with the 1 um fill). The miss of that run came from its routing and repair, which the later port buffering and routed repair fixed.

Fix
---

Metal2 to Metal5 are now filled by a KLayout script on the routed DEF. It takes all the room 0.42 um from any metal and 1 um inside the outline, keeps Metal2 to Metal4 off the map banks, cuts the room into pieces of at most 5 um, drops pieces narrower than 1 um or closer than 0.42 um to each other, and writes them as rectangles that the finishing stage adds to the database as fill. The router's own fill still covers Metal1 and TopMetal1.

Because the fill does add capacitance that sign-off does not count, the finishing stage first times the routed layout without fill, and keeps fill 1 um from the wires of every net on a path with less than 0.6 ns of slow setup slack (2,224 nets). In a trial with fill 0.42 um from every wire, the flow's worst setup slack fell by 42 ps. With those nets kept clear it falls by 18 ps, for 0.5% less density on Metal2.

The first GDS of this fill failed the kit's filler shape rules (M2Fil.a1 to M5Fil.a2) in about 16,500 places, while every density rule passed. Two faults in the script caused this. The size filter was called with two arguments, which KLayout reads as a filter for one exact size, so no piece was cut across the layer's direction and some stayed longer than 5 um. A stepped piece can also be narrower than 1 um across an inner corner. The filter now takes its three-argument form, and a piece that fails the width check keeps only its largest rectangle.

::

    final, before fill: slow setup wns 0.292 ns, tns 0.000 ns, hold wns 0.346 ns, tns 0.000 ns
    fill: 2224 nets on paths under 0.6 ns kept 1.0 um from fill
    fill: Metal2 71969 shapes, metal 16.6% and fill 19.8% of the die, 36.4% in all, 9480 wires of critical nets
    fill: Metal3 43084 shapes, metal 21.5% and fill 16.1% of the die, 37.6% in all, 4579 wires of critical nets
    fill: Metal4 37912 shapes, metal 19.6% and fill 22.6% of the die, 42.3% in all, 1705 wires of critical nets
    fill: Metal5 38148 shapes, metal 15.6% and fill 35.1% of the die, 50.6% in all, 1390 wires of critical nets
    final, extracted: slow setup wns 0.274 ns, tns 0.000 ns, hold wns 0.368 ns, tns 0.000 ns
    final, extracted: fast setup wns 1.254 ns, tns 0.000 ns, hold wns 0.121 ns, tns 0.000 ns

Results
-------

Density is the global figure and the lowest of the six 800 um windows that the deck places, read with KLayout from the final GDS.

.. list-table::
   :header-rows: 1

   * - Layer
     - Fill 1 um from wires (3a873b7)
     - Fill 0.42 um from wires (this run)
   * - Metal2
     - 20.6%, lowest window 18.9%
     - 36.4%, lowest window 33.9%
   * - Metal3
     - 25.3%, 24.4%
     - 37.6%, 34.4%
   * - Metal4
     - 27.7%, 24.6%
     - 42.3%, 37.7%
   * - Metal5
     - 32.0%, 27.6%
     - 50.6%, 39.5%
   * - TopMetal2
     - 0%
     - 0%
   * - Sign-off setup, slow corner
     - +0.066 ns
     - +0.066 ns
   * - Sign-off hold, fast corner (``scan_shift``)
     - +0.056 ns
     - +0.056 ns
   * - Flow setup, slow corner, fill seen
     - +0.285 ns
     - +0.274 ns
   * - Flow hold, fast corner, fill seen
     - +0.118 ns
     - +0.121 ns
   * - Total net capacitance in the flow's extraction
     - 510.0 pF
     - 530.8 pF

TopMetal2
---------

TopMetal2 is left empty, and its rule still fails on the partition alone. In the assembled chip the top's supply straps (12 um for each rail at a pitch of 40 um) cover 60% of the partition, within the kit's 25% to 70%. The partition can't carry TopMetal2 fill under those straps, because the 8 um gaps between them are narrower than a 5 um filler shape with its 3 um space to TopMetal2 on both sides. Drawing the straps in the partition instead would put the partition's grid on TopMetal2, against the layer plan, and needs the top's grid to be built on them.

Sign-off
--------

::

    FAIL  drc          3 of 6 items passed, 976 s
            fail pending/rule/M*.j: nothing fails under the pending row kf_partition:drc:rule/M*.j: remove the row
            fail pending/rule/M*Fil.h: nothing fails under the pending row kf_partition:drc:rule/M*Fil.h: remove the row
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (712.32, 432.81) in kf_partition [open: ...]
    PASS  routing      6 of 6 items passed, 258 s
    PASS  electrical   28 of 28 items passed, 130 s
    PASS  parasitics   3 of 3 items passed, 132 s
    PASS  slack        63 of 63 items passed, 132 s
    figures: period_ns=6.4 setup_slack_ns=0.066168 hold_slack_ns=0.056249

The two density rows were removed from the pending list, and only TopMetal2's density stays open. Sign-off's slack is the same as before to the picosecond, since its extraction does not see the fill. The flow's extraction puts the fill's cost at 18 ps of slow setup, so the setup margin at sign-off's corner is estimated at about +0.048 ns once the fill is counted.

Not run or unchecked
--------------------

- LVS, antennas, IR drop and the rest of sign-off were not run on this GDS. The routing check, which traces the fill for shorts, passes, and so do the filler width, space and size rules in DRC.
- The fill's effect on timing rests on the flow's extraction alone, which is about 0.22 ns more optimistic than sign-off's on this layout.
- The density figures come from KLayout on the final GDS with the deck's window placement, and the DRC's density rules agree with them in passing.
