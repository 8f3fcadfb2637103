Netlist simulation of memory BIST and scan
==========================================

The final netlists of both levels were run through memory BIST at the top and through a scan load, capture and unload at each level, first on the layout of commit 977015f and again on the release layout, which ``make signoff`` rebuilt at commit 470d005. The tables give the release runs, with the scan capture in a second window too. On the release layout every run took the ``make netlist`` targets of commit f1cb00f, and the whole set with both SDF corners took 143 s on four threads. The top reads the partition's final netlist for all four partitions. The SRAMs use the kit's behavioural model, and every cell model is the kit's own.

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
     - 5 s
   * - stuck-at cells
     - none
     - hit_buffer.bank5, part1.map_bank2
     - pass, exactly the two
     - 4 s
   * - clean
     - slow corner
     - none
     - pass
     - 16 s
   * - stuck-at cells
     - slow corner
     - hit_buffer.bank5, part1.map_bank2
     - pass, exactly the two
     - 15 s
   * - clean
     - fast corner
     - none
     - pass
     - 10 s
   * - stuck-at cells
     - fast corner
     - hit_buffer.bank5, part1.map_bank2
     - pass, exactly the two
     - 9 s

Done is read back 18.9 us after the update of ``MBIST_CTRL`` in every run, as on the layout of commit 977015f. The check refuses the fault run against a list that leaves out part1.map_bank2 and against one that adds part3.map_bank0.

The simulator annotates SDF. Each corner's SDF is written by OpenROAD from sign-off's database and extraction of each level (``tests/netlist/write_sdf.tcl``), with the mbist constraints, and the partition's SDF is annotated on each of the four instances. The top's SDF also times the partitions at their pins from their Liberty views, and that shell is left out (the partitions are timed through their own netlists). Timing checks only report:

.. code-block:: text

   slow: 25219 violation(s) on 594 instance(s)
   fast: 797759 violation(s) on 46 instance(s)

Every violation after the first microsecond (24,624 slow and 797,737 fast) is a hold check of the SRAM model that keeps the model's own 1.0 ns limit, because the SDF's conditions on those checks do not match the model's and so do not replace it. The remaining 595 (slow) and 22 (fast) violations are setup checks of scan flops and clock gates in the reset phase, while flops still start from X. No violation with a limit taken from the SDF occurs after the first microsecond. On the layout of commit 977015f the counts were 56,043 and 784,405, with the same split.

Scan capture
------------

``tests/scan/tb_scan_shift.sv`` with ``SCAN_CAPTURE`` defined loads every chain, holds ``scan_en`` low for one period of the tester clock and unloads while the next pattern is shifted in. In the early window ``scan_en`` falls a quarter period after a rising edge, and in the late window (``+late_capture``) three quarters of a period after it, so each window holds one rising and one falling edge. The bench runs a model of every chain in the order of the chain report on both edges of the tester clock. Each flop takes its predecessor, or ``scan_in``, on its own clock edge, each lockup latch is open while its launching flop's clock is low, and in the capture cycle each flop takes its ``D`` pin at its own edge, or keeps its value where its clock gate stays closed. The load and the unload are compared with the model bit by bit, and an unknown model value counts as wrong. The probes, with each flop's edge and any lockup latch ahead of it, are generated from the chain reports by ``tests/netlist/capture_probes.py``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Layout
     - Window
     - Chains
     - Flops clocked in the capture
     - Flops changed by it
     - Result
     - Wall time
   * - partition
     - 977015f
     - early
     - 10
     - 2,203 of 5,377
     - 1,008
     - pass
     - 3 s
   * - top with four partitions
     - 977015f
     - early
     - 46
     - see below
     - see below
     - pass (24,959 flops)
     - 9 s
   * - partition, two scan inputs swapped
     - 977015f
     - early
     - 10
     - 2,203
     - 990
     - fails, as it must
     - 3 s
   * - partition, every scan enable tied high
     - 977015f
     - early
     - 10
     - 5,377
     - 2,553
     - fails on captured bits only, as it must
     - 2 s
   * - partition
     - 470d005
     - early
     - 10
     - 1,043 of 5,377
     - 477
     - pass
     - 3 s
   * - top with four partitions
     - 470d005
     - early
     - 46
     - 11,945 of 24,959
     - 5,121
     - pass
     - 10 s
   * - partition, two scan inputs swapped
     - 470d005
     - early
     - 10
     - 1,043
     - 476
     - fails on chain 5, as it must
     - 3 s
   * - partition, every scan enable tied high
     - 470d005
     - early
     - 10
     - 5,377
     - 2,560
     - fails on captured bits only, as it must
     - 2 s
   * - partition
     - 470d005
     - late
     - 10
     - 1,043 of 5,377
     - 477
     - pass
     - 2 s
   * - top with four partitions
     - 470d005
     - late
     - 46
     - 11,945 of 24,959
     - 5,122
     - pass
     - 10 s
   * - top, every scan enable of its own cells tied high
     - 470d005
     - late
     - 46
     - 12,585
     - 5,476
     - fails on chains 0 to 5, on captured bits only, as it must
     - 9 s
   * - top, scan enable of ``u_tck_reset.released`` tied high
     - 470d005
     - early
     - 46
     - 11,945
     - 5,121
     - pass, on 12 seeds
     - 11 s
   * - top, scan enable of ``u_tck_reset.released`` tied high
     - 470d005
     - late
     - 46
     - 11,945
     - 5,122
     - pass, on 12 seeds
     - 9 s

On the layout of commit 977015f every chain of the top loads, captures and unloads as the model predicts. A first version of the bench expected chain 5 to fail with one flop loaded wrong and three bits wrong, because it predicted the three flops on the falling edge of ``tck`` as if they were clocked on the rising edge. ``scan_en`` falls a quarter period after the last rising load edge, so those flops never take their last shift bit, and it rises again before the next falling edge, so they shift once more before the first rising unload edge. The chain itself is stitched as the Scan chapter gives it: ``u_fabric_reset.released`` on the rising edge of ``clk_fabric``, the lockup latch ``scan_lockup_5_1``, then ``u_tap.tdo``, ``u_tck_reset.stage`` and ``u_tck_reset.released`` on the falling edge of ``tck``, then ``u_tap.instruction[2]`` on its rising edge. On the top with its lockup latches made buffers the bench fails on all 12 seeds tried.

The rebuild's chain 5 has the same three falling-edge flops, with ``u_bridge.pending_addr[1]`` ahead of the latch and ``u_tap.ir_shift[1]`` after ``u_tck_reset.released``. Every chain of both levels passes in both windows, and the late window passes on seeds 1 to 12 (``--seed``) at both levels. The early-window runs give the same verdicts as on the layout of commit 977015f. The run that swaps two scan inputs fails chain 5 alone, with 80 flops loaded wrong and 257 bits wrong, because both swapped flops (``access_addr[0]`` and ``access_addr[10]``) sit in chain 5 and the swap closes the 22 flops between them into a ring. The bench is right here, and the Scan chapter, which named chains 0 and 5, is corrected.

In the early window the falling-edge flops capture a quarter period after ``scan_en`` falls, and the falling edge after it rises shifts each of them once before the first rising unload edge. The captures of ``u_tap.tdo`` and ``u_tck_reset.stage`` move on into the next falling-edge flop and reach ``scan_out``, but that of ``u_tck_reset.released`` is overwritten by the capture of ``stage`` before ``u_tap.ir_shift[1]`` can take it. In the late window the rising-edge flops capture first and the falling-edge ones half a period later, and ``scan_en`` rises before the next rising edge, so ``ir_shift[1]`` takes the capture of ``released`` at the first unload edge. The partition has no falling-edge flop, so its two windows give the same figures. ``netlist-scan-late-fault`` ties every scan enable of the top's own netlist high (3,451 flops and 21 clock gates), and the late window fails on the six top chains on captured bits only, with every chain loaded:

.. code-block:: text

   MISS chain 0: 324 bits wrong
   MISS chain 1: 337 bits wrong
   MISS chain 2: 324 bits wrong
   MISS chain 3: 288 bits wrong
   MISS chain 4: 295 bits wrong
   MISS chain 5: 274 bits wrong
   netlist scan FAIL capture-late-fault: 46 chains, 24959 flops, 12585 clocked and 5476 changed by the capture

A stuck scan enable on ``u_tck_reset.released`` still passes in both windows on all 12 seeds, and each late run gives the clean netlist's figures for its seed. The late window does observe the capture of ``released``, but the fault cannot change it, because the flop's ``D`` and ``SCD`` are the same net, the ``Q`` of ``stage``:

.. code-block:: text

   sg13g2_sdfrbpq_1 \u_tck_reset.released$_DFF_NN0_  (.Q(\u_tck_reset.released ),
       .CLK(_07479_),
       .RESET_B(net59130),
       .SCD(net72341),
       .D(net72341),
       .SCE(net67616));

The stitching keeps a synchroniser's first stage directly ahead of the flop that it feeds, so that flop's scan enable selects between two copies of one signal. The fault is redundant, and no capture window or pattern can observe it. The partition's ``u_reset_sync.released``, a rising-edge flop that both windows observe, behaves the same way: with its scan enable tied high both windows pass. Since ``released`` is the only flop at either level whose capture the early window loses, the late window observes the capture of one more flop at the top and, on this layout, catches no single stuck scan enable that the early window misses. It is kept so that every capture is observed whatever the stitching places after a falling-edge flop. The netlists with one stuck scan enable were made by hand:

.. code-block:: sh

   python3 tests/scan/break_netlist.py scan-enable build/brolga_kf/final.v OUT.v 'u_tck_reset.released$_DFF_NN0_'
   python3 tests/scan/break_netlist.py scan-enable build/kf_partition/final.v OUT.v 'u_reset_sync.released$_DFF_PN0_'

Targets
-------

.. code-block:: sh

   make -f tests/netlist/netlist.mk netlist BUILD=build NETLIST_OUT=DIR
   make -f tests/netlist/netlist.mk netlist-bist-sdf BUILD=build NETLIST_OUT=DIR

``netlist-bist`` runs the clean and fault runs and the check of the altered lists. ``netlist-scan`` runs both levels and the two faulty partitions in the early window, and both levels (``netlist-scan-late-kf_partition``, ``netlist-scan-late-brolga_kf``) and the faulty top (``netlist-scan-late-fault``) in the late window. ``netlist-bist-sdf-slow`` and ``netlist-bist-sdf-fast`` write the SDF and run both BIST runs at that corner. The simulator runs on four threads.

Not covered
-----------

The capture runs use no delays. Only part of the flops are clocked in the capture (19% to 59% of the partition's and 33% to 54% of the top's over seeds 1 to 12 on the rebuild, with the partition's lowest on the default seed), because clock gates follow their functional enables when ``scan_en`` is low, and the unknown values from the SRAM outputs are carried as X. A chain report must belong to the same layout as the netlist. A report from another layout loads with about half the bits wrong. The SDF runs annotate the maximum delay of each corner only. The benches have not been run in Verilator.

A stuck scan enable on ``u_tck_reset.released`` is missed by both capture windows. The second window observes that flop's capture, but the fault is redundant, since the flop's data and scan inputs are one net (see Scan capture). The capture check takes each flop's expected value from its own ``D`` pin at its clock edge, so it proves the scan path, the clocking and the capture of ``D``, and not the logic in front of ``D``. A copy of the partition with the ``D`` pin of ``u_reset_sync.released`` tied high passes both windows. Both lockup latches take their ``GATE_N`` from another leaf of the clock tree than their launching flop (``clknet_leaf_0_clk_fabric`` against ``leaf_1``, and ``clknet_leaf_15__00989_`` against ``leaf_16``), because the tree split the net that the stitching used. Both leaves have the same driver and polarity, and the hold of the latches is left to sign-off's ``scan_shift`` mode. The rebuild has the same leaves. The rebuild's runs shared the machine with its sign-off.
