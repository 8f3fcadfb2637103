Trial synthesis and the number of lanes
=======================================

The first complete RTL was synthesized at the slow corner (1.08 V, 125 C) with a 6.4 ns clock, at each level on its own, with the partition as a black box at the top. The partition came out at 101,216 cells and 1.537 mm2 with its four SRAMs (0.198 mm2), against the specification's estimate of 28,500 instances. The two lanes held nearly all of it: 43,000 cells each, of which the six 24 x 24 multiply-add units took about 4,200 cells apiece and operand selection, registers and control about 16,700, with the layer table at another 10,000 cells (2,321 registers).

The outline is a fixed 5:1 rectangle within 7 mm2. With the bands of the plan (300 um of the height) and partitions at 62% starting utilisation, each partition may hold about 0.49 mm2 of synthesized standard cells, since scan flops, the clock tree and repair add about 30%. The first placement of the two-lane partition needed a die 3,485 um wide at 62% (Placement of the first partition netlist).

The lane was reworked for area: the multiply-add units take 16-bit windows of the 24-bit values (16 x 16 products), the layer table stores 16-bit constants and hands each lane only its current layer's constants, and every lane register group has its own clock gate. The fit against generated truth on the workload tracks did not change (rms y 0.096 mm against 0.097 mm before). The lane fell to about 26,000 cells, but two lanes still needed about 1.6 mm2 a partition.

The sizing parameter was therefore set to the value whose partition lies nearest the specification's 28,500 instances, which is one lane. The block then fits a track every 40 cycles (as the specification states for one lane), and the sustained workload target of 20 cycles per track is missed. The miss is listed in the pending file.

.. list-table::
   :header-rows: 1

   * - Commit
     - Build
     - Cells
     - Registers
     - Area with SRAMs (mm2)
     - Estimated slack (ns)
   * - 9cad70f
     - partition, two 24-bit lanes
     - 101,216
     - 9,402
     - 1.537
     - +0.05
   * - 638086b
     - partition, two 16-bit-operand lanes
     - 64,117
     - 8,694
     - 1.170
     - +0.02
   * - 708c98b
     - partition, one lane
     - 35,399
     - 5,737
     - 0.771
     - +0.002
   * - 638086b
     - top, partitions as black boxes
     - 16,325
     - 6,411
     - 0.805
     - +0.02

At one lane the implied outline is still about 7.2 mm2 (partition about 1,450 x 900 um with scan flops at 62%), so more area is being taken out of the partition before the outline is set. The estimated slack of +0.002 ns at one lane (the lane's measure_z select into a multiply-add unit) will not survive placement, and that path is being shortened with the same change.
