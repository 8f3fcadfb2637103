Netlist simulation of memory BIST and scan
==========================================

The final netlists of both levels, from the layout of commit 977015f, were run through memory BIST at the top and through a scan load, capture and unload at each level. The top reads the partition's final netlist for all four partitions. The SRAMs use the kit's behavioural model, and every cell model is the kit's own.

Memory BIST
-----------

``tests/netlist/tb_netlist_bist.sv`` drives only the pins. It reads the IDCODE, starts the engines through ``MBIST_CTRL`` and polls ``MBIST_STATUS`` until done is set, and then prints one verdict for each of the 24 SRAMs from the fail bits read through the TAP. A module bound into every SRAM model counts the BIST writes and reads at its pins and compares the array with the image that a finished run must leave (zeros, and the 18 walk words). ``tests/netlist/check_netlist.py`` holds the run to an expectation list of failing SRAMs and to 1,298 writes and 1,298 reads in every SRAM, which are the 2,560 operations of March C- and the 36 of the address walk.

The fault run sets ``+stuck_at`` to hold bit 7 of word 0x5A at 1 in map bank 2 of partition 1, and bit 20 of word 0xC3 at 0 in hit-buffer bank 5. The bound module writes the cell back after every clock edge, so the stuck value is what every read returns.

.. list-table::
   :header-rows: 1

   * - Run
     - Delays
     - Failing SRAMs read through the TAP
     - Result
     - Wall time
   * - clean
     - none
     - none
     - pass
     - 4 s
   * - stuck-at cells
     - none
     - hit_buffer.bank5, part1.map_bank2
     - pass, exactly the two
     - 5 s
   * - clean
     - slow corner
     - none
     - pass
     - 15 s
   * - stuck-at cells
     - slow corner
     - hit_buffer.bank5, part1.map_bank2
     - pass, exactly the two
     - 13 s
   * - clean
     - fast corner
     - none
     - pass
     - 11 s
   * - stuck-at cells
     - fast corner
     - hit_buffer.bank5, part1.map_bank2
     - pass, exactly the two
     - 10 s

Done is read back 18.9 us after the update of ``MBIST_CTRL`` in every run. The check refuses the fault run against a list that leaves out part1.map_bank2 and against one that adds part3.map_bank0.

The simulator annotates SDF. Each corner's SDF is written by OpenROAD from sign-off's database and extraction of each level (``tests/netlist/write_sdf.tcl``), with the mbist constraints, and the partition's SDF is annotated on each of the four instances. The top's SDF also times the partitions at their pins from their Liberty views, and that shell is left out (the partitions are timed through their own netlists). Timing checks only report:

.. code-block:: text

   slow: 56043 violation(s) on 655 instance(s)
   fast: 784405 violation(s) on 228 instance(s)

Every violation after the first microsecond is a hold check of the SRAM model that keeps the model's own 1.0 ns limit, because the SDF's conditions on those checks do not match the model's and so do not replace it. The remaining 590 (slow) and 204 (fast) violations fall in the reset phase, while flops still start from X. No violation with a limit taken from the SDF occurs during the run.

Scan capture
------------

``tests/scan/tb_scan_shift.sv`` with ``SCAN_CAPTURE`` defined loads every chain, lowers ``scan_en`` for one rising edge and unloads while the next pattern is shifted in. The bench runs a model of every chain in the order of the chain report on both edges of the tester clock. Each flop takes its predecessor, or ``scan_in``, on its own clock edge, each lockup latch is open while its launching flop's clock is low, and in the capture cycle each flop takes its ``D`` pin at its own edge, or keeps its value where its clock gate stays closed. The load and the unload are compared with the model bit by bit, and an unknown model value counts as wrong. The probes, with each flop's edge and any lockup latch ahead of it, are generated from the chain reports by ``tests/netlist/capture_probes.py``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains
     - Flops clocked in the capture
     - Flops changed by it
     - Result
     - Wall time
   * - partition
     - 10
     - 2,203 of 5,377
     - 1,008
     - pass
     - 3 s
   * - top with four partitions
     - 46
     - see below
     - see below
     - pass (24,959 flops)
     - 9 s
   * - partition, two scan inputs swapped
     - 10
     - 2,203
     - 990
     - fails, as it must
     - 3 s
   * - partition, every scan enable tied high
     - 10
     - 5,377
     - 2,553
     - fails on captured bits only, as it must
     - 2 s

Every chain of the top loads, captures and unloads as the model predicts. A first version of the bench expected chain 5 to fail with one flop loaded wrong and three bits wrong, because it predicted the three flops on the falling edge of ``tck`` as if they were clocked on the rising edge. ``scan_en`` falls a quarter period after the last rising load edge, so those flops never take their last shift bit, and it rises again before the next falling edge, so they shift once more before the first rising unload edge. The chain itself is stitched as doc/scan.rst gives it: ``u_fabric_reset.released`` on the rising edge of ``clk_fabric``, the lockup latch ``scan_lockup_5_1``, then ``u_tap.tdo``, ``u_tck_reset.stage`` and ``u_tck_reset.released`` on the falling edge of ``tck``, then ``u_tap.instruction[2]`` on its rising edge. On the top with its lockup latches made buffers the bench fails on all 12 seeds tried.

Targets
-------

.. code-block:: sh

   make -f tests/netlist/netlist.mk netlist BUILD=build NETLIST_OUT=DIR
   make -f tests/netlist/netlist.mk netlist-bist-sdf BUILD=build NETLIST_OUT=DIR

``netlist-bist`` runs the clean and fault runs and the check of the altered lists, and ``netlist-scan`` runs both levels and the two faulty partitions. ``netlist-bist-sdf-slow`` and ``netlist-bist-sdf-fast`` write the SDF and run both BIST runs at that corner. The simulator runs on four threads.

Not covered
-----------

The capture runs use no delays. Only about 40% of the flops are clocked in the capture, because clock gates follow their functional enables when ``scan_en`` is low, and the unknown values from the SRAM outputs are carried as X. A chain report must belong to the same layout as the netlist. A report from another layout loads with about half the bits wrong. The SDF runs annotate the maximum delay of each corner only. The benches have not been run in Verilator.

A stuck scan enable on ``u_tck_reset.released`` survives all 12 seeds. With this capture timing its captured value is overwritten by the falling edge that follows before ``u_tap.instruction[2]`` can take it, so no pattern can observe it. A second capture run with ``scan_en`` low from three quarters of a period to three quarters of a period would observe every falling-edge flop, and has not been written. Both lockup latches take their ``GATE_N`` from another leaf of the clock tree than their launching flop (``clknet_leaf_0_clk_fabric`` against ``leaf_1``, and ``clknet_leaf_15__00989_`` against ``leaf_16``), because the tree split the net that the stitching used. Both leaves have the same driver and polarity, and the hold of the latches is left to sign-off's ``scan_shift`` mode. The run that swaps two scan inputs fails chain 5 only, where doc/scan.rst expects chains 0 and 5.
