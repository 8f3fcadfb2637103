Closure of both levels
======================

The full sign-off of commit 977015f left the partition SIGNOFF OPEN on TopMetal2 density alone and the top SIGNOFF FAIL on DRC, LVS, levels and its record, while the project's own checks missed flat timing, the partitions' clock balance and one SRAM lead. This record takes the misses class by class. The figures marked "rebuilt" come from the layouts that the flow of commit b2cd926 made from a clean placement, extracted by sign-off alone (``signoff run --only parasitics``) and checked with ``make flat-timing clock-levels`` on those extractions. The full run that ends the work is recorded at the end.

Top DRC on the merged GDS
-------------------------

The Metal3 and Metal5 fill markers lay along the partitions' north and south edges. The top's fill kept off each partition's outline, but a partition's own wires and pins reach that outline, so a fill piece could stand closer than the fill space to them. The keep-out around each partition is now grown by the fill space (0.42 um) on every layer that the top fills.

The 8,192 Metal1 pin markers, the deck's cap, came from the SRAMs inside the partitions. Reading the partition's GDS into the top brought a second copy of every kit cell, which the reader renamed (``RM_IHPSG13_1P_256x32_c2_bm_bist$1`` and 205 others). Sign-off treats the kit's SRAM as a black box by its name, so it checked the renamed copies as drawn, and the SRAM's own bit-line driver cell has Metal1 pin shapes 1 nm off the 5 nm grid. The traced marker at (5,852.49, 1,011.02) um lies in ``RM_IHPSG13_1P_BLDRV$1`` of the north-east bank of ``u_part3``. The merge now replaces each renamed copy by the cell of that name when the two are alike, and stops on a copy that differs, which it was seen to do on a partition GDS with one inverter altered.

A probe of the merged GDS counted the top's fill shapes closer than 0.42 um to a partition shape within 3 um of a partition's edge, on every filled layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - 977015f
     - rebuilt
   * - Metal2
     - 0
     - 0
   * - Metal3
     - 111
     - 0
   * - Metal4
     - 0
     - 0
   * - Metal5
     - 109
     - 0
   * - TopMetal1
     - 0
     - 0

The rebuilt top's GDS holds 236 cells and no renamed copy, against 441 before.

Hierarchy
---------

With density judged on the merged GDS, the partition's full run of commit d57a5c0 (inside ``make signoff``) ended SIGNOFF PASS with 28 checks passed. A run of the top's LVS group alone on the same layouts then found the partition clean from that run, and failed only on the pending row that had listed it, which was removed.

Timing across the levels
------------------------

The partition's timing views were written in a session that ran the flow's extraction without bringing it to the timer, so the views carried no wires. An input pin's load was its first cell alone (1.4 fF on ``mbist_start``, whose wire inside the partition holds 0.084 pF), and the model's clock tree path came out at 0.97 ns, where the partition's registers sit 1.49 ns behind its pin on average. The top's repair therefore drove the partition pins as light loads, and its tree hung the partitions late. The views are now timed on sign-off's own extraction of the finished partition at each corner, and the view's ``max_clock_tree_path``, by which the tree builder balances a block's clock pin, is moved to the mean arrival at the partition's registers.

.. code-block:: text

   view: clk_core, 5377 registers, insertion delay mean 1.493 ns, latest 1.923 ns, max_clock_tree_path moved by -0.429 ns

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - 977015f
     - rebuilt
   * - ``mbist_start`` pin capacitance in the view
     - 0.0014 pF
     - 0.0839 pF
   * - ``max_clock_tree_path`` at zero input slew
     - 0.969 ns
     - 1.402 ns
   * - ``u_part3/mbist_start``: top's own timing with the view, against flat timing of both netlists
     - +0.822 ns against -0.071 ns
     - +1.821 ns against +1.826 ns
   * - flat setup, worst of func and mbist
     - -0.071 ns
     - +0.054 ns
   * - flat hold, worst of every mode and corner
     - +0.054 ns
     - +0.110 ns
   * - partitions' registers against the top's, mean
     - +0.252 to +0.351 ns
     - -0.002 to +0.102 ns
   * - port registers over 0.3 ns from the mean arrival
     - 599 of 972 at the top
     - none at either level
   * - hit-buffer SRAM leads outside 0.3 to 0.5 ns
     - bank 6 at 0.512 ns
     - bank 2 at 0.515 ns, bank 3 at 0.187 ns

With the views right, the tree no longer swaps the partitions' clock drivers for ``sg13g2_buf_16``, and the top's registers move from a mean arrival of 1.94 to about 2.4 ns to meet the partitions. On the first rebuild the fast-corner hold of the result ports then read 0.27 ns worse at global route than on the tree's estimates, and the route's own repair put 364 delay cells around the ports, which stopped the global route on congestion at the north band's middle (GRT-0232). The tree's hold repair now keeps 0.35 ns in hand, so those cells are placed before the first global route, which then ends with every edge over capacity still holding free tracks.

The BIST start path needed no register: on the rebuilt top it has 1.826 ns in hand in flat timing.

Two hit-buffer SRAM leads remain outside their window. Each SRAM's branch is chosen on the tree's placement estimates, and the routed trunk moved these two by about 0.2 ns. Resizing the branch buffer on the routed database moved a clock by 0.03 ns at most. Moving the branch to another trunk net on the routed database brought bank 2 to 0.440 ns but took bank 3 from 0.19 to 0.70 ns and cost 0.14 ns of setup, since the routed arrival of a distant trunk net and the new branch wire were not known before routing. Neither change was kept, and both leads are listed in the pending file.

Correlation
-----------

The fit of the top's wire RC to sign-off's extraction has a record of its own (Wire RC of the top fitted to sign-off's extraction). On the rebuilt top the flow's last figure and sign-off's extraction agree within 0.017 ns, and the last repair on sign-off's SPEF finds nothing to mend:

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow's last slow setup
     - On sign-off's SPEF
   * - 977015f
     - +0.624 ns
     - -0.034 ns
   * - rebuilt
     - +0.188 ns
     - +0.205 ns

Starting utilisation
--------------------

The partition's starting utilisation stays at 70.1% against 62%, listed with the three changes made and what limits it (Floorplan, Partition, Outline). No further rework was done.

The full run
------------

``make signoff`` on a clean clone of commit 1627f50 rebuilt both levels from their RTL and ended with both levels SIGNOFF PASS (run record Make signoff at commit 1627f50): the partition with 28 checks passed, the top with 30, its DRC clean on the merged GDS and its LVS taking the partition as clean. The rebuilt layouts came out as the figures above, and the top's sign-off read setup +0.296 ns and hold +0.175 ns.
