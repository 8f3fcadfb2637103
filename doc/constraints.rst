Constraints
===========

Each level has one SDC file for each mode: ``constraints/brolga_kf.MODE.sdc`` and ``constraints/kf_partition.MODE.sdc``, with ``MODE`` one of ``func``, ``scan_shift`` and ``mbist``. Synthesis, layout and sign-off read the same files. The port drivers stand in ``LEVEL.drivers.sdc`` and the loads and derates in ``LEVEL.common.sdc``, which every mode file sources.

Clocks
------

Each clock takes the name of its port. The partition has ``clk_core`` alone.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func`` and ``mbist``
     - Period in ``scan_shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - 6.4 ns
     - 40 ns
     - 0.2 ns
     - 0.05 ns
   * - ``clk_fabric``
     - 10 ns
     - 40 ns
     - 0.3 ns
     - 0.05 ns
   * - ``tck``
     - 40 ns
     - 40 ns
     - 0.3 ns
     - 0.05 ns

Clocks are ideal until the clock tree is built. A flow sets ``::clock_tree_built`` to 1 and sources the mode file again after clock tree synthesis, and the clocks are then propagated and every port budget counts from the mean clock arrival at the registers of its clock.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - asynchronous to each other
   * - ``scan_shift``
     - 1
     - 1
     - one tester source, timed together
   * - ``mbist``
     - 0
     - 0
     - asynchronous to each other

The memory BIST runs with ``test_mode`` low. With ``test_mode`` high the reset synchronisers are bypassed, and a reset released at 156.25 MHz could then start flops in different cycles. The TAP starts the BIST whatever ``test_mode`` is, so nothing is lost. The ``mbist`` files therefore source the ``func`` files, and the two modes are timed alike.

Top ports
---------

Every budget is the external part of the cycle, set as ``-max`` of the port delay, with ``-min`` at 0. Each port is driven by ``sg13g2_buf_4`` and loaded with 15 fF, and 5% derates apply early and late to cells and nets.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget in ``func`` and ``mbist``
   * - hit links
     - ``hitN_valid``, ``hitN_data``, ``hitN_ready``
     - ``clk_core``
     - 2.6 ns in and out
   * - seed link
     - ``seed_valid``, ``seed_data``, ``seed_ready``
     - ``clk_core``
     - 2.6 ns in and out
   * - track link
     - ``trk_valid``, ``trk_data``, ``trk_ready``
     - ``clk_core``
     - 2.9 ns in and out
   * - AHB-Lite
     - ``ahb_*``
     - ``clk_fabric``
     - 5.0 ns in and out
   * - TAP
     - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - ``tck``
     - 18 ns in and out

``tap_tdo`` is launched on the falling edge of ``tck`` and taken on the next rising edge, so it has 2 ns inside the block.

In ``scan_shift`` every data port has 18 ns in and out on the clock of its interface, and the scan ports go with ``clk_core``. The tester holds the three resets steady while it shifts and moves them only between shifts, with every clock stopped. ``test_mode`` takes them straight to the flops, so each has the mission mode's bound of 6.4 ns, the limit for an asynchronous input, split for the core reset as below, and no hold check. A test program that moved a reset within a shift would break this rule, and the bound would not cover it: the falling-edge flop behind ``tap_tdo`` then misses its recovery check by 5.13 ns at the slow corner (sign-off's timing of the top's first finished layout, flow of commit 88ccb99).

While ``scan_en`` is high every scan flop takes its scan input, so the data that the bridge and BIST crossings present at the D pins of the other clock domain is never captured in shift. Hold from each clock to the D pins of the other clocks' registers is therefore not checked in ``scan_shift``. The scan paths between clocks run through the lockup latches and the flops' scan inputs and keep every check.

Crossings and resets
--------------------

In ``func`` and ``mbist`` no path between two clocks is timed as synchronous. Each direction that carries a crossing has ``set_max_delay -ignore_clock_latency`` of 6.4 ns and ``set_false_path -hold``. The bound keeps the wire of a synchronised or qualified signal within one core cycle, so qualified data settles before the synchronised strobe that selects it. Qualified data is not cleared by the reset of its own domain, because the synchronised strobe can still show it valid for two cycles of the other clock after that reset.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - ``clk_fabric``
     - ``clk_core``
     - bridge request (synchronised), address, write data and direction (qualified by the request)
   * - ``clk_core``
     - ``clk_fabric``
     - bridge acknowledge, busy and core-reset indicator (synchronised), read data (qualified by the acknowledge and kept through a core reset)
   * - ``tck``
     - ``clk_core``
     - BIST start request (a level, synchronised)
   * - ``clk_core``
     - ``tck``
     - BIST done, running and core-reset indicator (synchronised), fail bits (qualified by done and kept through a core reset)

The reset ports ``rst_core_n``, ``rst_fabric_n`` and ``trst_n`` have no input delay in these modes. They feed only two-flop synchronisers and have the same 6.4 ns bound with no hold check. The core reset also runs on to the partitions, whose own synchronisers and, in ``scan_shift``, whose flops it reaches through their reset pins. Its 6.4 ns is therefore split between the levels, 3.0 ns from the top's pin to each partition's ``rst_core_n`` and 3.4 ns inside the partition, in every mode. Flat timing of both levels found the reset 2.02 ns late at the partitions' flops in shift while each level met the whole bound on its own (run record Sign-off of both levels).

The layout's stages of both levels read a file of their own (``LEVEL.flow.sdc``), which is the ``func`` file with ``test_mode`` left free. Their repairs then also meet the bounds on the reset paths that ``test_mode`` opens in ``scan_shift``, which mission mode alone never times. The scan ports keep their 18 ns shift budget on ``clk_core`` in every mode. Because ``scan_en`` is held low, the scan inputs select nothing, so their setup is cut by a false path. Their hold stays timed, so that the repairs pad the scan inputs, which the tester drives at the clock edge in shift. The scan outputs, which ``scan_en`` gates, are constant.

Partition port budgets
----------------------

Every partition input is captured by a flop and every output comes from one, with no logic between pin and flop. A path between a top flop and a partition flop must fit one core cycle, less 0.2 ns of setup uncertainty, so 6.2 ns are shared between the top and the partition. The estimate of each side uses these figures at the slow corner, 5% derates included:

.. list-table::
   :header-rows: 1

   * - Item
     - Delay
   * - clock to output of a port flop, driving its first buffer
     - 0.45 ns
   * - buffered wire, ``sg13g2_buf_8`` every 0.5 to 0.75 mm
     - 0.5 ns/mm
   * - setup of the capturing flop
     - 0.35 ns
   * - a port register clocked apart from the mean arrival
     - 0.3 ns
   * - one OR stage of the read-data chain
     - 0.2 ns
   * - partition input: pin buffer, wire to the flop, setup and skew
     - 1.05 ns
   * - partition output: clock to output, wire, pin buffer and skew
     - 1.2 ns

The longest top wires are the dispatch bus to the far partition (about 2.9 mm), the result bus from ``u_part0`` to its first merge stage (about 1.5 mm) and the configuration bus from the west end to ``u_part3`` (about 5.5 mm), whose read data returns through three OR stages. The BIST wires are taken to run with the configuration bus. The time left after both estimates is shared equally, and the budget is the top's estimate plus its half, rounded down to 0.1 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Top wire
     - Top estimate
     - Partition estimate
     - Budget (top)
     - Left to the partition
   * - ``dsp_*``
     - in
     - 2.9 mm
     - 2.2 ns
     - 1.05 ns
     - 3.6 ns
     - 2.6 ns
   * - ``lane_credit``
     - out
     - 2.9 mm
     - 2.1 ns
     - 1.2 ns
     - 3.5 ns
     - 2.7 ns
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 5.5 mm
     - 3.5 ns
     - 1.05 ns
     - 4.3 ns
     - 1.9 ns
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 5.5 mm and the OR chain
     - 4.0 ns
     - 1.2 ns
     - 4.5 ns
     - 1.7 ns
   * - ``mbist_start``
     - in
     - 5.5 mm
     - 3.5 ns
     - 1.05 ns
     - 4.3 ns
     - 1.9 ns
   * - ``mbist_done``, ``mbist_fail``, ``part_busy``
     - out
     - 5.5 mm and an OR chain
     - 4.0 ns
     - 1.2 ns
     - 4.5 ns
     - 1.7 ns
   * - ``res_valid``, ``res_data``
     - out
     - 1.5 mm
     - 1.4 ns
     - 1.2 ns
     - 3.2 ns
     - 3.0 ns
   * - ``res_credit``
     - in
     - 1.5 mm
     - 1.5 ns
     - 1.05 ns
     - 3.3 ns
     - 2.9 ns

The budgets are the ``[[timing.port]]`` entries of the partition's sign-off configuration, and ``-min`` is 0 on every port. A top path that needs more than its budget must gain a register in the top. ``rst_core_n`` is asynchronous and bounded at 3.4 ns in every mode, the share of the top's 6.4 ns that the top leaves to the partition, and in ``scan_shift`` every other partition port has 18 ns on ``clk_core``.

Timing views
------------

A timing view of the partition is written from the mode file with ``::without_port_drivers`` set to 1, which leaves out ``kf_partition.drivers.sdc``. The abstract would otherwise count the slow driver into every arc. Each corner's view is written in a session of its own, so that no view takes another corner's clock to output. The finished partition's views are timed on sign-off's extraction of the partition at that corner.

Checks
------

``make early`` runs the early sign-off of each level on its placed layout, or on its synthesized netlist before placement, and holds the constraints to the limits in every mode and corner. On the synthesized netlists the partition passes the ``sdc`` and ``constrained`` checks and gives every exception its reason. Its false path from the scan inputs matches no path until the chains are stitched, which the pending list records. The top's run needs the partition's timing views at all three corners and cannot run while only the slow view is written. With that view standing in for every corner, the top passed all but the derate rule, which a view of one corner given for all three breaks by itself. The crossings entries of both configurations are checked only in a full run on a routed layout.
