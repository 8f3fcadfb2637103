Placement of the first partition netlist
========================================

The two-lane partition netlist with 24-bit lanes (commit 9cad70f, 108,046 cells after scan swap, 10,024 flops) was taken through floorplan, scan swap, power grid and placement with the partition's own stages. The floorplan sizes the width from the cell area at 62% of the rows, so the die came out at 3,484.80 x 860 um against about 1,400 x 860 in the plan. The placement itself was sound: the map banks sit in the corners with their pins facing the lanes, lane 0 to the west, the ingress and BIST logic by the south pins and the egress by the north pins.

::

    cell area 1669771 um2, row area 2671668 um2, utilisation 62.5%
    wns -1.195 ns, tns -1027.089 ns
    g_lane[1].u_lane.h43[14]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    5.84    7.04   -1.20 (VIOLATED)
    g_lane[0].u_lane.g_unit[0].u_mac.high_product[27]$_DFF_P_/D (sg13g2_sdfrbpq_1)    5.83    7.01   -1.18 (VIOLATED)

The worst paths end in the multiply-add units and their result registers. About 1.4 ns of the worst one is a single ``sg13g2_a22oi_1`` driving a 0.14 pF wire across the oversized lane, which sizing repairs and a smaller lane shortens. No timing repair was run.

The run decided that the partition must shrink by about a factor of three to fit the outline, which led to the area rework and the one-lane build (Trial synthesis and the number of lanes). A trial top placement on a stand-in partition abstract of the planned width showed two more points for the top: the 50 um north band cannot hold the result merge's 3,658 flops at a usable density, so 54% of them spilled into the south band, and the reset release at the top missed recovery by 1.48 ns before any buffering.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Die (um)
     - Utilisation
     - WNS (ns)
     - TNS (ns)
   * - ``kf_partition``, two 24-bit lanes
     - 108,046
     - 3,484.80 x 860
     - 62.5%
     - -1.195
     - -1,027
   * - ``brolga_kf`` trial, stand-in partitions
     - 16,721
     - 5,800 x 1,160
     - 52.5%
     - -4.73
     - -437

Not run: clock tree, timing repair, routing. Scan chains were not stitched, so the floorplan check printed chain balance as skipped.
