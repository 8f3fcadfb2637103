Brolga-KF specification
=======================

Brolga-KF is the material-map Kalman track fitter of an electron-tracking trigger. It takes seeds from the pattern finder and hits from four front-end links, fits every seed over eight detector layers with a Kalman filter that reads radiation length and energy loss from a material map, and returns fitted tracks, tagged with their event numbers, to the trigger decision block. It is built in IHP SG13G2 at 156.25 MHz, the word clock of the 3.125 Gb/s links at 20 bits.

The block has two levels. The top, ``brolga_kf``, holds the hit intake, the eight hit-buffer banks, the dispatcher, the result merge, the AHB-Lite bridge, the registers, the TAP and the top BIST engine. Four copies of the hardened partition ``kf_partition`` (``u_part0`` to ``u_part3``) each hold ``LANES`` fit lanes and their own copy of the material map in four SRAM banks. What is seen at the ports and registers is in the chapter Interface, and the lane's arithmetic and step schedule in Lane arithmetic.

Units and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Units
     - Planned instances
     - Cells of the frozen RTL
     - SRAMs
   * - ``brolga_kf``
     - ``kf_hit_intake``, ``kf_hit_buffer``, ``kf_dispatcher``, ``kf_result_merge`` with ``kf_merge_stage``, ``kf_ahb_bridge``, ``kf_regs``, ``kf_tap``, ``kf_mbist_sequencer``, ``kf_mbist``, reset synchronisers
     - 22,000
     - 10,442
     - 8
   * - ``kf_partition`` (each of four)
     - ``kf_lane`` (``LANES`` copies, with ``kf_mac`` and ``kf_recip``), ``kf_map``, ``kf_layer_table``, ``kf_mbist``, ``kf_part_ingress``, ``kf_part_egress``, reset synchroniser
     - 28,500
     - 33,930
     - 4

The planned instances are the specification's estimate at two lanes a partition. The cells of the frozen RTL are counted after synthesis at one lane (RTL freeze). Sign-off's size check allows 44,000 cells at the top and 57,000 in the partition, twice each planned size, because synthesis settings alone can move a count by half.

Every SRAM is ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (416.64 x 118.78 um) behind the wrapper ``kf_sram_256x32``. Clock gates, synchronisers and SRAMs are reached only through the wrappers ``kf_clock_gate``, ``kf_sync``, ``kf_reset_sync`` and ``kf_sram_256x32``.

The sizing parameter ``LANES`` (in ``kf_pkg``) may be 1 to 3, and is built at 1. The partition is instantiated four times with no parameter override. A two-lane partition needs about 1.6 mm2 at the starting utilisation, which the 7 mm2 outline cannot hold four times, so the block fits a track every 40 cycles instead of the 20 that two lanes would give. The cell counts behind the choice are in the run record Trial synthesis and the number of lanes.

Throughput and latency
----------------------

A lane carries one track and starts a layer step every 20 cycles, so one lane fits an eight-layer track in 160 cycles, and the four lanes of the one-lane build fit a track every 40 cycles. The seed-to-track latency of an eight-layer track without contention is budgeted as follows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - seed register and lane reservation
     - 1
   * - hit-buffer bank read
     - 3
   * - record to the dispatch flops
     - 1
   * - dispatch bus
     - 1
   * - lane load of both beats
     - 2
   * - eight layer steps
     - 160
   * - result register to ``trk_*``
     - 5
   * - total
     - 173

A wait for a free map read phase adds at most ``LANES`` - 1 cycles, and a hit accepted in the same cycle as its seed adds up to 3, which leaves 3 cycles of the 180-cycle limit at ``LANES`` = 2.

Lanes are handed out by credit. Each lane holds one next-track record and returns a credit when it moves that record into its working state, its first credit coming four cycles after its own reset ends. The delay covers the top's dispatcher, whose reset is synchronised separately and registered once more in its band, so it may end up to two cycles after a partition's. The dispatcher hands out credits in the order in which they were returned. A lane that has just started a track returns its credit at once, so with lowest-numbered-first a second seed would wait 160 cycles behind a busy lane while idle lanes stand by. Oldest-first gives every new seed the lane that has been free the longest, which is an idle lane whenever one exists.

Data flow
---------

**Hits.** ``kf_hit_intake`` queues each of the four streams in a four-entry FIFO and writes each layer's bank through a round-robin arbiter of its own, one write per bank per cycle. A dispatcher read of a bank takes that bank's cycle, and the intake's write waits one cycle.

**Ordering between links.** For each stream the intake counts accepted and written hits. A seed records the accepted counts when it is accepted, and its bank reads wait until every stream's written count has reached them. The wait is bounded by the intake's drain time, at most 20 cycles with all four streams on one bank. Because a seed is accepted only with a lane reserved for it, its reads are done within 24 cycles of acceptance, and the upstream rewrites a referenced slot no sooner than 64 cycles after acceptance.

**Dispatch.** The dispatcher reads the eight banks in parallel, checks the layer and slot of every word, and sends the 200-bit record in two 100-bit beats over the dispatch bus, which runs along the south band to all four partitions with one valid per partition.

**Lane step.** A step propagates the five track parameters (y, ty, z, tz, q/p) and their 15 covariance terms to the next layer plane, reads the map at the predicted crossing, interpolates radiation length and energy-loss coefficient from the four neighbouring cells, applies mean energy loss and multiple-scattering variance for the mass hypothesis, and updates with the hit. The update chain takes 17 of the 20 cycles and the map chain 15. A layer that the seed masks out is propagated and gets material, with no update.

**Shared map port.** Each lane reads the map once a step, in its step cycle 5. Every running lane keeps its own step phase. A lane may begin a step that does not directly follow its own previous step (a new track in an idle lane, or a restart after a hold) only in a cycle in which no other lane begins one, so two lanes never read the map in the same cycle. The wait is at most ``LANES`` - 1 cycles. This rule covers restarts after a hold, because a held lane has lost its phase while its neighbour kept running.

**Results.** A finished lane writes its track into a one-entry result register. ``kf_part_egress`` merges the lanes round-robin onto ``res_*``, which is credit-based with a one-entry queue per partition in the first merge stage (``RESULT_QUEUE_DEPTH`` in ``kf_pkg``), so a partition holds one credit after reset. A lane whose result register is still full at the end of its next track holds at that step boundary and returns no credit meanwhile. The first merge stage of each pair sits at the inner partition's result pins (``u_part1`` and ``u_part2``), and the second at the die's centre under the ``trk_*`` pins.

**Configuration.** ``kf_ahb_bridge`` passes every access to the core through a four-phase request and acknowledge handshake, and the core side returns a busy level from request seen until acknowledge dropped. After a fabric reset the fabric side starts no new request until busy is low. The fabric side's address, data and write flops are not cleared by the fabric reset and are loaded only when a new request starts with busy low, so an access that a fabric reset cuts is performed in the core exactly as it was requested, never with part of its address cleared. The core side drives the configuration bus with one access outstanding, registered at each partition, and read data returns on an OR of the partitions' ``cfg_rdata``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - 6.4 ns
     - 0.2 ns
     - 50 ps
   * - ``clk_fabric``
     - 10 ns
     - 0.3 ns
     - 50 ps
   * - ``tck``
     - 40 ns
     - 0.3 ns
     - 50 ps

The three clocks are asynchronous in ``func`` and ``mbist``. The crossings are the bridge handshake (synchronised request, acknowledge and busy, with data qualified by them), the BIST start request (a level, synchronised, with a rising-edge detector in the core), the BIST status (done synchronised, fail bits qualified by it), the core-reset indications seen by the fabric and TAP domains, and the resets. Every crossing path is bounded to at most 6.4 ns.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
     - Purpose
   * - ``func``
     - core 6.4 ns, fabric 10 ns, test 40 ns
     - ``test_mode`` 0, ``scan_en`` 0
     - mission mode
   * - ``scan_shift``
     - all three at 40 ns from the tester, timed together
     - ``test_mode`` 1, ``scan_en`` 1
     - shifting every chain
   * - ``mbist``
     - as ``func``
     - ``test_mode`` 0, ``scan_en`` 0
     - production memory BIST at 156.25 MHz

``test_mode`` bypasses the reset synchronisers, so that the resets come straight from their pins during scan. Memory BIST runs with ``test_mode`` at 0 because a reset that reaches thousands of flops straight from its pin, released by the tester with no relation to ``clk_core``, would let flops leave reset in different cycles at 156.25 MHz. The TAP starts BIST in mission mode anyway.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Count
     - Organisation
     - Written by
     - Read by
   * - hit buffer
     - 8 (top)
     - one bank per layer, 256 slots of one hit word
     - hit intake
     - dispatcher
   * - map bank
     - 4 per partition
     - cell parity (y, z) selects the bank, 8 layers x 32 cells a bank
     - configuration bus
     - lanes, one read per step

Each layer's map grid is 16 cells in y and 8 in z. A crossing is clamped to the grid's interior, so its four neighbours are four distinct cells in four different banks.

The SRAM's slow-corner clock-to-output is 5.1 to 5.3 ns of the 6.4 ns period and its input hold up to 0.91 ns (0.36 ns at the fast corner). Every ``A_DOUT`` bit is captured by a flop beside the pins with no logic in front of it, and every input is driven from a flop. The SRAM clock pin is clocked 0.3 to 0.5 ns ahead of the flops around it, which pays for the output side's setup and most of the input side's hold, because the input side has about 4 ns of setup slack. ``A_DLY`` is tied to 1 and both bit masks to all ones. SRAM contents are kept through every reset.

Test
----

Every flop is a scan flop, and chains are stitched by location after the first global placement, inside each partition and at the top. A chain that passes from one clock domain to another has a lockup latch (``sg13g2_dllrq_1``), and no chain ends on a synchroniser's first stage. Every chain of the design is within 10% of the mean length, so the chain counts of both levels (``PART_SCAN_CHAINS`` and ``TOP_SCAN_CHAINS`` in ``kf_pkg``) are chosen from the measured flop counts. Clock gates take ``scan_en`` on their test enable, and the scan outputs are gated by ``scan_en``.

Each SRAM group has a BIST engine (``kf_mbist``), eight banks at the top and four in each partition, running March C- and then an address-line walking test on all its banks in parallel through their BIST ports at 156.25 MHz (Memory BIST). A run is started through the TAP, and the top lets the engines start only once the block is empty. The block counts seeds accepted minus tracks delivered on ``trk_*``, and starts the engines only when that count is zero, the intake queues are empty, every ``part_busy`` is low and the merge holds nothing. A test based on the dispatcher and ``part_busy`` alone would miss a record travelling between the dispatch flops and its lane, whose map would then be overwritten under a live fit.

Floorplan
---------

The outline is a fixed 5:1 rectangle of at most 7 mm2, with the partitions in a row between the hit preprocessor to the south and the trigger output block to the north. The die is 5,900 x 1,180 um (6.962 mm2). The bands, their derivation and the pin plan are in Floorplan.

.. list-table::
   :header-rows: 1

   * - Band, south to north
     - Height
     - Contents
   * - edge
     - 15 um
     - pins, south power strap
   * - hit-buffer row
     - 135 um
     - eight hit-buffer SRAMs, pins facing north, intake logic between them, AHB slave, bridge and TAP at the west end
   * - top logic band
     - 145.48 um
     - bank registers, dispatcher at the centre, dispatch and configuration buses
   * - partition row
     - 805.14 um
     - ``u_part0`` to ``u_part3``, 1,424.64 um wide each, channels of 40.32 um
   * - north band
     - 64.26 um
     - result merge, its last stage under the ``trk_*`` pins
   * - edge
     - 15.76 um
     - pins, north power strap

Partitions start at 62% utilisation, counted as standard-cell area over the core less the macros and their halos. The top logic band is taller than the plan's 85 um, because the top does not route with it, and the partition is shorter by as much; its starting utilisation is 70.1%, a listed miss (see the floorplan).

Power
-----

Partitions route on Metal1 to Metal5 and carry their grid on Metal5 (horizontal) and TopMetal1 (vertical), with supply pins on TopMetal1. TopMetal1 between a partition's supply straps is the top's over the whole partition. The top routes signals up to TopMetal1, and TopMetal2 carries power only. Each rail is fed at six taps from the chip's TopMetal2 straps, three on each long edge at the three channels. The static drop at 1.25 times the sustained workload's power is at most 2% per rail, shared as 1.2% for the top and 0.8% for a partition, because the drops of the two levels add. Sign-off measures drop at the workload's own power, so its limits are 0.96% at the top and 0.64% in a partition.

Decap fills at least 60% of the free row sites. Spare cells are 1% of the instances at each level, in groups no more than 280 um apart, so that no point is more than 200 um from a group, with two groups in each channel and in each die-end strip at the top. Fill, decap and spares go into a layout whose timing is closed, and sign-off runs on the filled GDS.

RTL freeze
----------

The RTL was frozen for release 1.0 at commit 764a097, which added assertions on each step of the one-entry credit and queue counts (design review D2). Any later change to the RTL must name, in its commit, the sign-off report line, review item or failing test that calls for it. The changes since are the partition's area work (run record Partition area for release 1.2), which the floorplan check's utilisation report calls for, and the core reset that keeps the answers crossing to the fabric and TAP clocks (commit b260abe), which the core-reset sweeps of the bridge and BIST unit benches call for.

The floorplan uses the areas that synthesis and placement measured on the frozen RTL. Cell areas include the SRAMs (49,489 um2 each).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after synthesis
     - Registers
     - Cell area after synthesis
     - Outline
   * - ``kf_partition``
     - 33,930
     - 5,377
     - 743,697 um2 with four SRAMs; 623,996 um2 of standard cells over 889,883 um2 of rows when placed (70.1%)
     - 1,424.64 x 805.14 um, 1.147 mm2
   * - ``brolga_kf``
     - 10,442
     - 3,451
     - 631,370 um2 with eight SRAMs
     - 5,900 x 1,180 um (5:1), 6.962 mm2, within the 7 mm2 limit
