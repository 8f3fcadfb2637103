Integration notes
=================

Brolga-KF is delivered as one hard block, ``brolga_kf``, with its four partitions already merged into its GDS. The chip sees only the top's ports, its abstract and its timing views. This chapter gives what chip integration must provide and what it must do to bring the block up.

Placement in the die
--------------------

The block is a fixed 5:1 rectangle placed between the hit preprocessor to the south and the trigger output block to the north. Hit and seed pins lie at the centre of the south edge, the track pins at the centre of the north edge, and the AHB-Lite, TAP, scan and fabric clock pins on the west edge. Pin positions and the outline are in Floorplan.

The block routes signals up to TopMetal1. TopMetal2 over the block carries only the block's supply straps, which the chip's own TopMetal2 straps must join at six taps per rail, three on each long edge at the three channels between partitions. The static drop inside the block is budgeted at 1.2% of the supply at the top and 0.8% in a partition at 1.25 times the sustained workload's power, and the chip's grid must keep its own share within the rest of the 2% that the specification allows per rail.

Clocks and resets
-----------------

``clk_core`` (156.25 MHz), ``clk_fabric`` (100 MHz) and ``tck`` (25 MHz) are asynchronous to each other and enter the block unbalanced: each has its own tree inside. The resets may be asserted at any time and are synchronised inside, so they need no relation to their clocks. ``test_mode`` and ``scan_en`` must be held low in mission mode and during memory BIST, and come from the tester during scan.

Timing views are given for the modes ``func``, ``scan_shift`` and ``mbist`` at the slow (1.08 V, 125 C) and fast corners. The I/O budgets are measured from the mean clock arrival at the block's port registers: 2.6 ns in and out on the hit and seed links, 2.9 ns on the track link, 5.0 ns on the AHB-Lite port and 18 ns on the TAP, with an ``sg13g2_buf_4`` driver and 15 fF of load at every port.

Bring-up
--------

1. Release the three resets. The SRAM contents are undefined after power-up.
2. Load the lane configuration table and the material map of every partition over AHB-Lite (a broadcast write reaches all four partitions, Interface). The tables must be loaded again after every core reset, the maps only after power-up and after memory BIST.
3. Write 1 to CONTROL bit 0 to clear map stale.
4. Start the links. Every accepted seed gives one track on ``trk_*`` within 180 cycles when nothing waits.

Hits must keep the slot rule of the interface: a slot that an accepted seed refers to is not rewritten until 64 cycles after that seed's acceptance.

Memory BIST
-----------

Select MBIST_CTRL on the TAP and shift in 1 to raise the start request. The block closes its input ports, drains every track already accepted, runs both tests on all 24 SRAMs at 156.25 MHz and opens the ports again. Poll MBIST_STATUS until done is set, then read the fail bits. Shift 0 into MBIST_CTRL before the next run, since only a rising request starts one. The maps hold test data afterwards and must be loaded again (step 2 above).
