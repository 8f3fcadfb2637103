Partition area for release 1.2
==============================

Release 1.1 starts the partition at 70.1% utilisation, 623,996 um2 of cells with every flop at its scan twin's area over 889,883 um2 of rows. The target of 62% needs about 551,700 um2 at those rows, 72,300 um2 (11.6%) less, or more rows. This record breaks the area down by unit and cell class and sets out the changes that release 1.2 makes, with the gain expected of each.

Breakdown
---------

``make area-breakdown`` synthesizes the partition with the settings of its own synthesis but keeps the lane, the multiply-add units, the reciprocal, the table, the map, the BIST engine, the ingress and the egress as units, and ``scripts/area_breakdown.py`` classes each cell by where it sits in the logic (the script's help gives the rules). Flops are counted at their scan twin's area, as the floorplan check counts them, and the SRAMs are left out. The run on the RTL of commit 64730c9 gives 34,586 cells and 630,230 um2, 1.0% above the flat run's 623,996 um2, since logic is not shared over the kept borders.

.. list-table:: Area by unit, um2 (RTL of commit 64730c9)
   :header-rows: 1

   * - Unit
     - Flops
     - Flop area
     - Clock gates
     - Arithmetic
     - Selection
     - Other
     - Total
   * - lane, control, registers and write-back
     - 2,115
     - 134,378
     - 1,789
     -
     - 41,887
     - 36,945
     - 214,999
   * - six multiply-add units
     - 480
     - 30,571
     -
     - 143,018
     -
     -
     - 173,589
   * - configuration table
     - 1,889
     - 119,959
     - 3,239
     -
     - 31,881
     - 3,400
     - 158,479
   * - map (bank access)
     - 394
     - 25,028
     -
     -
     -
     - 8,259
     - 33,287
   * - reciprocal
     - 100
     - 6,358
     -
     -
     -
     - 9,346
     - 15,704
   * - egress
     - 132
     - 8,383
     -
     -
     -
     - 3,026
     - 11,409
   * - memory BIST
     - 71
     - 4,509
     - 31
     -
     -
     - 4,857
     - 9,397
   * - ingress, configuration pins and reset
     - 196
     - 12,447
     -
     -
     -
     - 921
     - 13,368
   * - total
     - 5,377
     - 341,632
     - 5,059
     - 143,018
     - 73,768
     - 66,753
     - 630,230

.. list-table:: Area by cell class
   :header-rows: 1

   * - Class
     - um2
     - Share
   * - flops, at the scan twin's area
     - 341,632
     - 54.2%
   * - multipliers with their operand windows
     - 85,901
     - 13.6%
   * - product sums and shifters
     - 39,396
     - 6.3%
   * - adders and saturation of the multiply-add units
     - 17,721
     - 2.8%
   * - operand selection of the lane
     - 41,887
     - 6.6%
   * - table selection for the lane
     - 14,163
     - 2.2%
   * - table read-back selection
     - 17,718
     - 2.8%
   * - clock gates
     - 5,059
     - 0.8%
   * - other logic
     - 66,753
     - 10.6%

Each multiply-add unit takes 27,900 to 30,100 um2: about 14,300 of multiplier, 6,600 of product sum and shifter, 2,950 of adder and saturation, and 80 flops. The lane's other registers are the 26 hold registers (600 bits), the state and covariance (504), the record slot (200), the running track's record (168), the step constants (230), the fixed stages (about 240) and the result word (128). The table's 1,889 flops are its 1,856 stored bits, its read data and its answer. The map holds each bank's input and read data registers, 81 flops a bank.

Changes
-------

Each gain below is of cell area at the scan twin's flop area. A row of partition height adds 5,349 um2 of rows, which at 62% holds 3,316 um2 of cells.

.. list-table::
   :header-rows: 1

   * - Change
     - Flops
     - Expected gain
     - Basis
   * - the partition's ``res_data`` is the lane's result register, without the egress's copy
     - -128
     - 10,900 um2
     - the lane's register holds its word until a cycle after the send; 128 flops and their 2,800 um2 of enables
   * - one write data register for the four map banks
     - -96
     - 6,400 um2
     - every bank writes the same configuration word or March data in the same cycle
   * - the map's pending request read from the partition's configuration registers
     - -43
     - 3,000 um2
     - the bridge holds a request's fields until the answer, one access outstanding
   * - the table's read-back through its selection for the lane
     - 0
     - 13,000 um2
     - the lane samples the selection in two cycles of a step, so a read can steer it in the others and pick among one layer's fields
   * - the shifter of each multiply-add unit cut to the 27 bits that the sum uses
     - 0
     - 6,000 um2
     - the overflow test reads the product's leading sign bits against the shift count
   * - north band from 64.26 to about 45 um
     - 0
     - 16,600 um2 (5 rows)
     - the band carries the two 130-bit result buses and 17% of its rows hold cells
   * - top logic band from 145.48 to about 130 um
     - 0
     - 13,300 um2 (4 rows)
     - the band's buses, to be found by trial routes of the top
   * - total
     - -267
     - 69,200 um2
     - against 72,300 um2

The five RTL changes are expected to give 39,300 um2 and the two bands 29,900 um2, which leaves about 3,100 um2, one more row. The heights are chosen last (design review, case R18): the RTL changes are measured at synthesis, and the band heights then bring the measured cell area to 62.0% of the rows.

Considered and not taken:

- Five multiply-add units in place of six. The step issues 84 operations and five units have 85 issue slots in cycles 0 to 16. The 21 update operations need five cycles on five units, which pushes the write-back past cycle 17, and the operations that wait for a free unit need more hold registers than a unit's 80 flops.
- The addend registers behind the product stage. In units 0 to 4 an addend's source is rewritten at the end of its own issue cycle (cycles 2 to 5), so the register is needed there, and unit 5 alone would save 25 flops.
- Shared hold registers. At the end of cycle 11 all 26 hold registers carry a value that is still read, so the schedule leaves none to share.
- The table in a map bank, or fewer stored bits (design review, case R16).
- The map's read data registers. The SRAM read path is the one that binds, and the lane would then take the SRAM's output through the neighbour selection and the differences in one cycle.
- Smaller scan flops. The kit's scan flops all have a reset and none is smaller than 63.5 um2.

Scan chains
-----------

The five RTL changes take the partition from 5,377 to about 5,110 flops, and the top keeps 3,451. With 10 chains a partition and 6 at the top, the mean over all 46 chains becomes 519.4 flops and the top's chains of 575.2 sit 10.7% above it, outside the band of 10% (design review, case R17). Nine chains a partition and six at the top give 567.8 and 575.2 flops against a mean of 568.8 (42 chains, -0.2% and +1.1%). Ten and seven give 511.0 and 493.0 against 508.3 (47 chains, +0.5% and -3.0%). Nine and six is chosen, so the design has 42 scan ports in place of 46, and the counts are checked again on the measured flops.

Measured
--------

Each change was synthesized with the flow's own partition synthesis (``make synth-kf_partition``), and the area is that of the netlist's cells with every flop at its scan twin's area, which is the figure that the floorplan check takes at placement (the synthesis of commit 64730c9 gives its 623,996 um2 exactly). Utilisation is over release 1.1's 889,883 um2 of rows.

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - Flops
     - Area (um2)
     - Gain (um2)
     - Expected
     - Utilisation
     - Estimated slack (ns)
   * - release 1.1
     - 64730c9
     - 5,377
     - 623,996
     -
     -
     - 70.1%
     - +0.001
   * - result word from the lane's register
     - fe0549f
     - 5,249
     - 607,822
     - 16,174
     - 10,900
     - 68.3%
     - +0.007
   * - one write data register for the map banks, and the map's request from the configuration pins
     - bb82cad
     - 5,110
     - 603,740
     - 4,082
     - 9,400
     - 67.8%
     - +0.008
   * - table read-back through the lane's selection
     - 47b3efb
     - 5,122
     - 586,615
     - 17,125
     - 13,000
     - 65.9%
     - +0.020

The write data register alone, synthesized on commit 794f35f, gave 2,101 um2 against the 6,400 expected: the four banks' registers leave, but the shared register drives the four banks across the partition and synthesis keeps its BIST multiplexer. The first change gave more than expected, since the egress's enables and the output multiplexer of its copy go with it. Differences of a few hundred um2 between runs are within the spread of synthesis. The three changes together give 37,381 um2, against 33,300 expected for them.

The narrower shifter was built and proved equal to the unit of commit 64730c9 bit for bit, both by an equivalence proof of the two units and on the partition's netlist, and the benches passed. It tests the 32-bit product against the shift count for a fit in 26 signed bits, which saturates alike for any 25-bit addend, and shifts only the 25 bits below the sign. The unit alone came to 23,650 um2 from 24,208, but the partition grew from 743,697 to 750,883 um2 of synthesized area (flops at their own area), and two other narrowed forms gave 746,154 and 746,655 um2, since the unit's area moves by more than its gain with its surroundings (26,100 to 31,700 um2 for six identical units). The change was not taken.

The trials of the top's bands (run record Height of the top's bands) find that the north band can give five rows at 45.36 um with a first global route as clean as today's, and that the top logic band keeps its 145.48 um until about 100 wires leave its middle cut. Commit eb7a4ac takes the north band to 45.36 um and the partition to 824.04 um (218 rows), so the rows become 916,628 um2 and the partition starts at 64.0%. The continuous-integration build of commit ff5df3d, with the new partition and the old bands, stopped in the top's detailed route with 739 violations (410 spacing, 318 shorts), all in the south bands between x = 2,500 and 3,500 um, where the trials also put the tightest area. A build of the same RTL with the new heights (``make route-brolga_kf eco-brolga_kf`` from a clean clone) routed the partition and the top with no violation, at +0.188 ns of setup in the partition and +0.417 ns at the top after its ECO, both on the flow's extraction at the slow corner. About 18,300 um2 of cell area, or the top logic band at 137.9 um and about 11,700 um2, are still to be found for 62%.

Not run
-------

The breakdown is of one synthesis with kept units, and the gains are those of synthesis alone. The partition has not been placed with the changes, so the floorplan check's figure, placement and routing of the new netlist, and the band heights at the new partition height are still to be run.
