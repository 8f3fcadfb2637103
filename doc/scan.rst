Scan
====

Every flop of the design is a scan flop, and the flops of each level are stitched into chains by their place on the die. The partition has ``PART_SCAN_CHAINS`` chains of its own and the top ``TOP_SCAN_CHAINS``, both set in ``kf_pkg``. The top's scan ports carry its own chains first, and partition ``p`` takes ``scan_in`` and ``scan_out`` bits ``TOP_SCAN_CHAINS + p * PART_SCAN_CHAINS`` upwards, which pass straight through to the partition's own ports. In shift (``test_mode`` and ``scan_en`` high, every clock from one tester source at 25 MHz) each chain moves one bit a cycle from its ``scan_in`` bit to its ``scan_out`` bit.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Use
   * - ``test_mode``
     - in
     - takes every reset straight from its pin, past the synchronisers
   * - ``scan_en``
     - in
     - selects ``SCD`` on every scan flop, opens every clock gate and lets the scan outputs through
   * - ``scan_in[i]``
     - in
     - ``SCD`` of the first flop of chain ``i``
   * - ``scan_out[i]``
     - out
     - ``Q`` of the last flop of chain ``i``, AND ``scan_en``, so it is 0 outside shift

Chain counts
------------

The specification holds every chain of the design within 10% of the mean length over all chains, the top's and those of the four partitions together. With ``Np`` flops in a partition, ``Nt`` at the top, ``P`` chains in a partition and ``T`` at the top, the chains hold ``Np / P`` and ``Nt / T`` flops and the mean is ``(4 Np + Nt) / (4 P + T)``. The counts are therefore chosen so that ``T / P`` is close to ``Nt / Np``. Because the partition chains are four fifths of all chains, the mean follows them, and a top chain's distance from the mean is about 0.8 times the relative error of that ratio.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops
     - Chains
     - Flops a chain
     - Window for that level's flop count
   * - partition
     - 5,110
     - 9
     - 567 to 568
     - 4,628 to 5,847
   * - top
     - 3,451
     - 6
     - 575 to 576
     - 3,016 to 3,810

The window is the range over which that level's flop count can move, with the other level held, before a chain leaves the 10% band. When a count leaves it, ``T`` is set again to the nearest whole number to ``P * Nt / Np``. The partition had 5,377 flops in 10 chains until the area changes of release 1.2 took it to 5,110 (synthesis of commit bb82cad), below its window of 5,151 to 6,486, where the top's chains would sit 10.7% above the mean of 519.4. Nine partition chains with six at the top give a mean of 568.8 over 42 chains, with the partition's chains 0.2% below it and the top's 1.1% above. The Results below are those of the 46 chains of release 1.1.

Stitching
---------

Chains are stitched after the first global placement, once every flop has a place, and before electrical repair and legalisation, so that repair buffers the new scan wires and builds the ``scan_en`` tree. The flops were already swapped for their scan twins after the floorplan, with ``SCE`` on ``scan_en`` and ``SCD`` on their own ``Q``. ``flow/common/scan_stitch.tcl`` then works on the database of the placement stage and finds the level's own chains as the ``scan_in`` ports that reach no hardened block.

Each flop's clock is traced back through buffers, inverters and clock gates to a clock port, so a flop on a gated clock belongs to its master clock. The number of inverters on the way gives its edge. A flop counts as a synchroniser's first stage if its name ends in ``stage`` inside a synchroniser (``kf_sync`` and ``kf_reset_sync``), or if the logic in front of its ``D`` holds a flop of another clock. A first stage whose ``Q`` feeds only one flop of its own clock is kept directly ahead of that flop in the chain, so it still drives nothing but its next stage.

The order is built per clock and edge, falling-edge flops first within a clock, and the clocks are taken in name order (``clk_core``, ``clk_fabric``, ``tck``). The flops of one clock are ordered along a serpentine, in bands across the shorter side of their bounding box, with about ``sqrt(n * span / (2 * length))`` bands for ``n`` flops. The whole order is cut into chains of equal length, never right after a first stage, and a chain that would still end on one takes the nearest plain flop of the same clock and edge as its last flop. Its ``Q`` then reaches ``scan_out`` through a new ``sg13g2_and2_1`` with ``scan_en``, which replaces the tie that the RTL leaves there.

The chain report is written to ``scan_chains.rpt`` in the stage's output folder. It has one header line a chain (index, ports, flop and lockup counts) and then each flop with its clock, its edge and ``first`` for a first stage, and each lockup latch, in shift order. ``scripts/scan_chains.py`` reads the reports of both levels, checks that each chain's lines agree with its header and that no chain ends on a first stage, and prints every chain's distance from the design's mean. It exits with 1 on a miss.

Lockup latches
--------------

A lockup latch (``sg13g2_dllrq_1``, ``RESET_B`` tied high) is placed beside the launching flop wherever the next flop could take the launched bit in the same edge. Its ``GATE_N`` is on the launching flop's own clock pin net, so it is transparent while that clock is low and holds the old bit through the high phase. It adds no stage to the chain.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Latch
   * - rising edge
     - rising edge, same clock
     - none
   * - rising edge
     - rising edge of another clock, or a falling edge
     - yes
   * - falling edge
     - rising edge of any clock
     - none, half a period in hand
   * - falling edge
     - falling edge of another clock
     - yes

The partition has one clock and no lockup latch. The top needs two, both in its last chain, where the order passes from ``clk_core`` to ``clk_fabric`` and from ``clk_fabric`` to the three falling-edge flops of ``tck`` (``u_tap.tdo`` and the reset synchroniser on the inverted ``tck``). The falling-edge flops pass to the rising-edge ``tck`` flops without a latch.

Scan enable
-----------

``scan_en`` drives every scan flop, every clock gate's test enable and the scan output gates. Electrical repair in the placement stage builds its tree, and the stitching test counts it.

.. list-table::
   :header-rows: 1

   * - Level
     - Pins on the port's net
     - Loads reached
     - Buffers in the tree
   * - partition
     - 2
     - 5,551
     - 878
   * - top
     - 1
     - 3,482
     - 621

Shift simulation
----------------

``tests/scan/tb_scan_shift.sv`` runs a stitched netlist with the PDK's cell and SRAM models, four-state and without timing. It holds ``test_mode`` and ``scan_en`` high and every reset released, drives one tester clock into every clock port, and reads each chain's expected length from a file in ``scan_out`` order. Each chain gets its own random pattern of twice the longest chain plus 64 bits. A bit is driven a quarter period after the rising edge and ``scan_out`` is taken 1 ns before the next, so every bit that leaves chain ``i`` after its first ``L[i]`` cycles must equal the bit driven ``L[i]`` cycles earlier, with no X. This proves the chain's order and length, and passes a bit of both values through every flop. Finally ``scan_en`` is lowered and every ``scan_out`` bit must read 0. At the top, all four partitions run from the partition's netlist of the same kind, stitched or final.

The cell models switch ``Q`` in the same instant as the clock, so a bit could race through to a flop whose clock passes one more gate. The run therefore uses a copy of the cell models, made in the build folder, with 50 ps on each flop's and latch's ``Q`` in place of its clock-to-output delay.

With ``SCAN_CAPTURE`` defined, the same bench loads every chain, holds ``scan_en`` low for one period and unloads while the next pattern goes in. The value that each flop is expected to capture is its own ``D`` pin at its clock edge, and a model of every chain predicts the load and the unload on both edges of the tester clock. In the early window ``scan_en`` is low from a quarter period after a rising edge, and with ``+late_capture`` from three quarters. Only the late window observes the capture of a falling-edge flop that is followed by a rising-edge one (``u_tck_reset.released`` at the top), because in the early window the next falling edge shifts over it before the unload starts. The capture runs are recorded in the run record Netlist simulation of memory BIST and scan.

.. code-block:: sh

   make -f tests/scan/scan.mk scan-shift-final BUILD=build  # final netlists of both levels and two fault runs
   make -f tests/scan/scan.mk scan-stitch BUILD=build       # stitch copies of both placements
   make -f tests/scan/scan.mk scan-shift BUILD=build        # the stitched copies and three fault runs

``scan-shift-final`` runs the routed and filled netlists of the layout, ``build/LEVEL/final.v``, against the chain reports that the placement stage wrote, ``build/LEVEL/pnr/scan_chains.rpt``. The top takes the partition's final netlist for all four partitions. Two runs on these netlists must fail: the partition with the scan inputs of its first two scan flops swapped, and the top with its lockup latches made buffers. ``SCAN_FINAL_PART``, ``SCAN_FINAL_TOP``, ``SCAN_REPORT_PART`` and ``SCAN_REPORT_TOP`` point the runs at other netlists and reports. The targets only read the layout's files, and a missing netlist or report stops them with an error.

``scan-stitch`` stitches copies of ``build/LEVEL/pnr/4_global_place.odb`` under ``build/scan/stitch`` and legalises them, as the placement stage does, and writes the stitched DEF, database and Verilog netlist. ``scan-shift`` runs the partition and the top on these copies, and three runs that must fail: a partition netlist with the scan inputs of two flops swapped, the top with its lockup latches made buffers, and an unbalanced chain report ending on a first stage (``tests/cases/scan/unbalanced.rpt``), which must give exactly two misses. ``SCAN_PART_DIR`` and ``SCAN_TOP_DIR`` point the runs at other stitched netlists and reports. ``SCAN_BUILD`` moves the work folder of every target away from ``build/scan``.

Results
-------

Taken at commit 9f8e309 on the final netlists of both levels and on stitched copies of their global placements. The copies' chain reports are identical to those that the placement stage wrote. The four runs on the final netlists were repeated on the rebuild of commit 470d005 (its ``make signoff``) with the same figures, and their rows name the failing chains of that run. The stitched copies were not made again.

Main has nine chains in each partition. ``make signoff`` at commit 114891b ran the four runs on its final netlists. The partition's nine chains of 569 to 570 flops shifted every bit intact in 1,204 cycles, and the top's 42 chains, 23,939 flops in all with the top's six chains of 575 to 576 flops, in 1,216 cycles. The partition with the scan inputs of its first two scan flops swapped failed chains 0 and 1, with 339 and 421 of 635 bits wrong, and the top with its two lockup latches made buffers failed chain 5, with 310 of 641 bits wrong, the first at cycle 576. The stitched copies were not made at that commit, and the table below keeps the figures of commit 9f8e309.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains
     - Flops a chain
     - Lockup latches
     - Cycles
     - Bits checked a chain
     - Result
   * - partition, final
     - 10
     - 537 to 538
     - 0
     - 1,140
     - 602 to 603
     - every bit intact
   * - top with four partitions, final
     - 46
     - 537 to 576
     - 2
     - 1,216
     - 640 to 679
     - every bit intact
   * - partition, final, two scan inputs swapped
     - 10
     - 537 to 538
     - 0
     - 1,140
     - 602 to 603
     - chain 5 fails, as it must
   * - top, final, lockup latches made buffers
     - 46
     - 537 to 576
     - 0
     - 1,216
     - 640 to 679
     - chain 5 fails, as it must
   * - partition, stitched copy
     - 10
     - 537 to 538
     - 0
     - 1,140
     - 602 to 603
     - every bit intact
   * - top with four partitions, stitched copies
     - 46
     - 537 to 576
     - 2
     - 1,216
     - 640 to 679
     - every bit intact
   * - partition, stitched copy, two scan inputs swapped
     - 10
     - 537 to 538
     - 0
     - 1,140
     - 602 to 603
     - fails, as it must
   * - top, stitched copy, lockup latches made buffers
     - 46
     - 537 to 576
     - 0
     - 1,216
     - 640 to 679
     - chain 5 fails, as it must

All 46 chains lie within 6.16% of their mean of 542.6 flops. The top's six chains of 575 to 576 flops are the farthest from it, because the partitions' 40 chains set the mean. The unbalanced report gave its two misses.

The final netlists carry the clock trees, the hold and repair buffers, the spare cells and the fill and decap cells of the routed layouts, and the 24,959 flops of the 46 chains shifted every bit intact through them. The partition's 56 spare flops lie on no chain. The two scan flops swapped in the partition's fault run are the first two in the netlist's order, ``access_addr[0]`` and ``access_addr[10]``. On the rebuild both sit in chain 5, as its 422nd and 400th flops from ``scan_in``. The swap therefore closes the 22 flops from the 400th to the 421st into a ring of their own and leaves chain 5 with 515 flops, so chain 5 alone fails, with 302 of its 603 bits wrong. The chains that this run reaches follow from where the stitching places those two flops. With its lockup latches made buffers the top's last chain gets 310 of its 641 bits wrong, the first at cycle 576.

On four threads the four runs of ``scan-shift-final`` take 8 s together, 0.9 s for the partition and 2.3 s for the top. Shift timing is judged by sign-off in the ``scan_shift`` mode, not here. The runs take no delays from the layout, so they prove each chain's order and length but not its hold margins. The simulation has not been run in Verilator.
