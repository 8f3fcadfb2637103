Routing the top's south bands
=============================

The trial global route of the top at commit 6976a51 found 94,213 tracks of overflow, all of it in the hit-buffer row and the top logic band. This record follows the overflow from that trial to the first global route stage of the top, which still stops on congestion. Every figure is the global router's, on the slow-corner estimates, with the partitions as abstracts whose timing views carry ideal clocks.

Cause
-----

A cut across the south bands over a hit buffer has 522 Metal5 tracks over its whole height (15.12 to 234.36 um) and 238 Metal3 tracks above the buffer, where Metal3 is free. That is 760 horizontal tracks before any derating, since Metal1 to Metal4 are blocked over the SRAMs and TopMetal1 is vertical. The trial route put 811 wires across the cut at x = 3,312 um over the fifth hit buffer, 531 on Metal5 and 280 on Metal3, against about 530 tracks that it allowed itself at 30% adjustment.

::

    GRT-9011 Tightest area (3312.0, 100.8) (3340.8, 129.6) um: 721% of what detailed routing can fill; 11.6% of the die is above 100%.

Tracing each crossing through its repair buffers to the flops at its ends gave the buses at that cut:

.. list-table:: Wires across x = 3,312 um in the trial route
   :header-rows: 1

   * - Bus
     - Wires
     - Note
   * - write data from the intake queues to the west banks
     - about 100
     - queues for links 0 to 2 placed east of the fifth buffer, beyond their pins
   * - hit link data from the pins to those queues
     - 96
     - pins in the middle gap, queues 400 to 1,300 um east
   * - dispatch bus
     - 92
     - as planned
   * - configuration requests
     - 71
     - the per-partition registers of the bridge all placed at the west end, so four copies ran along the band
   * - configuration read data
     - 56
     - the four 32-bit buses meet at one four-input OR gate per bit near x = 2,080 um
   * - read data of the east banks
     - about 90
     - as planned
   * - partition scan chains
     - 31
     - from the west pins to the partitions' south pins

Metal5 over the buffers can only be reached at the gaps between them and through TopMetal1, which has a 2.28 um pitch and loses a fifth of its tracks to the supply straps there. The congestion report shows this as vertical overflow in the gcells at the buffers' north edge (y 122 to 137 um), with 1 to 6 tracks of capacity against 10 to 15 wires.

Fixes
-----

The placement stage now holds three groups of registers through global placement and then sets them free for legalisation:

- each hit buffer's address and write data flops one row beyond its read data flops, in front of its pins,
- the four intake queues in the middle gap, one strip a link from the west, from the core's south edge upwards at 60% of each row,
- each partition's configuration request registers under its configuration pins, at 50% of each row,
- the dispatcher's seed register over the middle gap, above the queues and under the partitions, at 50% of each row.

Releasing the address and write data flops instead raised the trial's overflow to 158,522 tracks. Starting the dispatcher and the BIST engine at the middle of the band for the first placement spread the dispatcher from x = 889 to 4,703 um and raised it to 164,821 tracks, so that start was dropped.

The global route of the top cuts Metal3 by 15% and Metal5 by 5%, because the bands' buses run on them and Metal5 over the buffers has no pins to reach. Metal2 and Metal4 are cut by 20% and TopMetal1 by 10%. The clock tree stage hangs each hit buffer on its own branch 0.36 to 0.45 ns ahead of the flops around it, as the partition does for its map banks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Layer adjustments
     - Overflow (tracks)
     - Tightest area
     - Die above 100%
   * - trial, commit 6976a51
     - free
     - 30% on every layer
     - 94,213
     - 721% at (3312, 101)
     - 11.6%
   * - trial, held registers, netlist of the recorded placement
     - held
     - 30% on every layer
     - 82,107
     - 787% at (3283, 101)
     - 9.3%
   * - the same placement
     - held
     - the top's
     - 21,045
     - 625% at (3182, 101)
     - 10.7%
   * - the same, after the clock tree
     - held
     - the top's
     - 14,910
     - 460% at (3283, 101)
     - 11.0%
   * - flow, netlist synthesized at commit edbf512
     - held
     - the top's
     - 33,178
     - 507% at (3312, 101)
     - 16.4%
   * - flow, commit 38a8a2c, seed register held too
     - held
     - the top's
     - 25,023
     - 902% at (3283, 101)
     - 11.4%

The flow run of commit edbf512 placed at +0.219 ns. In it 853 wires still crossed x = 3,300 um, 524 of them on Metal5, and 45 of those were seed bits whose dispatcher registers were placed east of that cut, although the seed pins lie west of the middle. Holding the seed register over the middle gap took the overflow to 25,023 tracks. That run of commit 38a8a2c places at +0.442 ns and 33.9% of the rows. Its clock tree repairs to +0.359 ns setup at the slow corner and +0.100 ns hold at the fast corner, and the global route stage then stops:

::

    GRT-9011 Tightest area (3283.2, 100.8) (3312.0, 129.6) um: 902% of what detailed routing can fill; 11.4% of the die is above 100%.
    GRT-0116 Global routing finished with congestion.

The same placement flow gave 14,910 and 33,178 tracks on two netlists of the same RTL size, so differences of a few thousand tracks between runs are within the spread of the placer. The tightest area stays over the fifth hit buffer, in the gcells next to its signal pins, where the wires between the band and Metal5 over the buffer must change layer through TopMetal1.

What the band needs
-------------------

With every register where the plan puts it, the cut east of the middle gap still carries about 640 wires: the dispatch bus (106), one configuration request bus (46), the read data of two partitions on their way to the OR gates (64), the read data, read address and write bus of four banks (328), the BIST write data and address (40), the scan chains of two partitions (40) and a few status wires. That is 84% of the 760 tracks, more than the router can fill once pin access and the supply straps take their share. The RTL and the plan would have to remove about 150 of those wires:

- the configuration read data as a chain that synthesis keeps, each partition's bits ORed with those from the east beside its own pins, which saves 32 wires east of the middle and 64 west of ``u_part1``,
- the hit check at each bank, against the slot in that bank's own read address register, so that 22 bits come back a bank instead of 32,
- the March data made beside each bank from its few control bits, in place of a 40-bit broadcast,
- the partitions' scan ports on the south edge under each partition, in place of the west edge, which frees up to 80 wires at the west end.

The floorplan check passes on the placement of commit 38a8a2c with no miss, and the early sign-off run on it ends SIGNOFF PARTIAL with lock, exceptions, constrained and sdc passed. Not run: detailed routing, the antenna repair after global route and extraction. The partition's timing views still have ideal clocks, so the top's tree does not balance to the partitions' insertion delay.

Narrower bank buses and the band's cut
--------------------------------------

Commit bf34590 sends each bank one address, chosen between read and write in the intake, and only the hit's coordinate and width, and the bank puts the word back together. Commit dc02275 carries only the record's fields through the dispatcher's three read stages, after the equivalence pairing found the staged slot bits unread. Each run below takes the flow from synthesis to the global route, at 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (gcell edges)
     - Tightest area
     - Nets against tracks at the worst cut
   * - commit bf34590
     - 10,658
     - 355% at (3312, 101)
     - 1,067 against 923, over hit buffer 4
   * - bf34590, each bank's slot, check and fail registers held over their bank
     - 20,693
     - 328% at (3197, 101)
     - 1,434 against 1,276, over hit buffers 4 and 5
   * - the same, with the dispatch record registers held beside the seed register as well
     - 21,780
     - 692% at (3168, 101)
     - 1,214 against 873, over hit buffer 4
   * - commit dc02275
     - 8,327
     - 256% at (3312, 101)
     - 952 against 923, over hit buffer 3

::

    GRT-9011 Tightest area (3312.0, 100.8) (3340.8, 129.6) um: 256% of what detailed routing can fill; 9.5% of the die is above 100%.
    GRT-1285 952 nets must cross the edge of the area from (2376.0, 122.4) to (2779.2, 237.6) um, but at these settings the router counts 923 tracks across it
    GRT-0116 Global routing finished with congestion.

Holding registers by hand made the route worse in both trials, so neither landed. The bank registers held over their banks pulled the intake's write multiplexers after them, and the four stream heads (about 120 wires) then ran along the whole row. The record registers held beside the seed register split the dispatch bus between two flanks, so that both halves crossed the middle.

A count of the nets whose pins straddle x = 3,150 um below the partitions, each traced back through buffers and gates to its first register, gave 826 nets on the placement of the second trial: bank read data 132, dispatch bus 124, intake stream heads 121, BIST engine 71, configuration bus 74, seed and record stages 87, partition outputs 40 and about 180 others. The BIST engine's share stays high although each bank makes its own March data from the engine's control bits: synthesis shares the identical logic of the eight banks, so the 32-bit write data and the 32-bit expected word run along the row once more. A trial gave each bank its own copies of the engine's control registers, a cycle late, which synthesis keeps, with the engine's done and running flags delayed to match. The top bench's nine runs passed in both simulators, but the flow on that netlist (14,119 cells) gave 24,275 congested gcell edges and 277% at (2462, 101), three times the run of commit dc02275, so the change did not land. Runs of one flow on netlists of nearly the same size have differed by a factor of two before, so this trial does not show whether the copies help.

Not run: detailed routing, antenna repair and extraction of the top, since the global route does not finish.

The partitions' corridor
------------------------

With the RTL at commit dc02275 the band still needed more horizontal tracks than it has around the middle of the die. Commit 4ef8266 gives the top a corridor over the partitions: each partition keeps its own signals and fill off Metal5 in the bottom 200 um of its outline, and its abstract opens that strip, less its supply shapes, and TopMetal1 between the supply pins. The runs below take the top from its floorplan to the global route at 4 threads, each with the partition abstract named. Overflow is in gcell edges, and the last column is the router's own estimate (GRT-9011) of the share of the die above what detailed routing can fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Die above 100%
   * - commit dc02275, no corridor
     - 8,327
     - 9.5%
   * - corridor of 120 um, TopMetal1 open, 8 um straps
     - 6,081
     - 9.3%
   * - corridor of 200 um, Metal5 and TopMetal1 kept whole, Metal3 cut by 10%
     - 1,671
     - 9.5%
   * - the same with 4 um straps
     - 1,399
     - 10.0%
   * - the same, Metal3 kept whole, Metal2 and Metal4 cut by 10%, 150 rounds
     - 389
     - 10.5%
   * - supply shapes in the abstract, 4 um straps
     - 3,627
     - 13.6%
   * - supply shapes in the abstract, 7 um straps
     - 333
     - 10.8%
   * - the same, two other placement seeds
     - 1,672 and 651
     - 12.1% and 11.0%
   * - the same placement, routed on the tracks only
     - 266
     - 11.4%
   * - commit 7cffab3 (the flow's cuts, Metal5 in the corridor cut by 35%, on the tracks only)
     - 10,422
     - 16.0%

The corridor removes nearly all horizontal overflow from the band. What is left is vertical, where wires climb from the band into the corridor (in the middle channel and on TopMetal1 over the partitions, y = 230 to 340 um) and beside the hit buffers' top corners. Blocking TopMetal1 above the corridor, so that the partition could fill it, raised the overflow to 5,438 edges, and the straps were widened to 7 um instead, which meets the kit's TopMetal1 density without fill. Placement moves these figures by a factor of up to ten between seeds, and in some placements, the flow's among them, 199 to 258 of the result merge's cells land in the south band.

The runs before the one routed on the tracks only let the router place upper-layer wires off the tracks as a last resort (GRT-9013), so their overflow reads low. The abstract also first left out the landings of the partition's rail stacks on Metal5 in the strip, which an independent review of the change found (case C1). The flow now routes on the tracks only and keeps every supply shape in the abstract.

Three of these layouts were taken on to detailed routing with their congestion allowed (285, 266 and 1,111 edges over). Each time the router gave up after its first start:

::

    [WARNING DRT-9910] 109788 violations are left after 2 rounds; this layout does not close.
    [INFO DRT-9984] Why: 23256 nets met in far more places than rounds can part.

The violations lie in the middle of the south band (x = 2,000 to 4,000 um), at the bottom of the corridor over the partitions (y = 238 to 250 um, mostly Metal5 shorts) and in the north band's lowest rows over the result buses from ``u_part0`` to ``u_part1`` and from ``u_part3`` to ``u_part2``, where the merge queues spread along the band. With the cuts at zero on Metal3, Metal5 and TopMetal1 the global route passes more easily without telling more, so the flow keeps its earlier cuts. The top therefore still stops at the global route. The band's and the north band's wiring must shrink before detailed routing can close, for example with narrower or time-shared buses, fewer merge queue entries or queues nearer their partitions, and the latency goal (177 of 180 cycles) leaves little room for extra pipeline stages on the dispatch path.

The top's stages after the global route (spares, diodes, decap, detailed route, finishing and the GDS merge) were run on the trial layout routed with congestion allowed. Its filled layout merged into a GDS with the partition's, and the spare and decap check on it found 1.07% spares and 68.6% decap. The spare reach was then 215 um beside the hit-buffer row, and groups were added there (187.4 um on the flow's clock-tree layout). The finishing stage's metal fill took 18 minutes at the top.

The partition's own sign-off with the corridor and 7 um straps (commit 4ef8266, slack, electrical, parasitics, clocks, placement, macros, grid, routing, antenna, IR, DRC and LVS):

::

    PASS  slack        63 of 63 items passed
    PASS  ir           2 of 2 items passed  (VDD 0.0585 %, VSS 0.0641 %, at most 0.64)
    OPEN  drc          3 of 4 items passed  (TM2.c only, listed)
    figures: ... setup_slack_ns=0.27709 hold_slack_ns=0.019798 ... router_violations: 0

Not run: the top's detailed route in the flow, its finishing, GDS and any sign-off of the top on a routed layout.
