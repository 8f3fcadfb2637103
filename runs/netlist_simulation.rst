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

``tests/scan/tb_scan_shift.sv`` with ``SCAN_CAPTURE`` defined loads every chain, lowers ``scan_en`` for one rising edge and unloads while the next pattern is shifted in. The expected captured value of each flop is its ``D`` pin at the edge of its own clock pin in the capture cycle, or its loaded value where its clock gate stays closed, so the prediction is the netlist's own logic from the loaded state. The probes are generated from the chain reports by ``tests/netlist/capture_probes.py``.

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
     - fail, chain 5
     - 10 s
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

At the top, chains 0 to 4 and the 40 partition chains load, capture and unload intact. Chain 5 has one flop whose loaded value disagrees with the pattern and three wrong bits in the unload. This chain holds the falling-edge ``tck`` flops and both lockup latches, and the miss is still open: the prediction for a falling-edge flop has not been checked against the shift timing, so it is not yet known whether the bench or the netlist is at fault.

Targets
-------

.. code-block:: sh

   make -f tests/netlist/netlist.mk netlist BUILD=build NETLIST_OUT=DIR
   make -f tests/netlist/netlist.mk netlist-bist-sdf BUILD=build NETLIST_OUT=DIR

``netlist-bist`` runs the clean and fault runs and the check of the altered lists, and ``netlist-scan`` runs both levels and the two faulty partitions. ``netlist-bist-sdf-slow`` and ``netlist-bist-sdf-fast`` write the SDF and run both BIST runs at that corner. The simulator runs on four threads.

Not covered
-----------

The capture runs use no delays. Only about 40% of the flops are clocked in the capture, because clock gates follow their functional enables when ``scan_en`` is low, and the unknown values from the SRAM outputs are carried as X. A chain report must belong to the same layout as the netlist. A report from another layout loads with about half the bits wrong. The SDF runs annotate the maximum delay of each corner only. The benches have not been run in Verilator.
