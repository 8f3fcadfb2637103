Integration notes
=================

Brolga-KF is delivered as one hard block, ``brolga_kf``, of 5,900 x 1,180 um (6.962 mm2). Its GDS contains the top level, the four partitions ``u_part0`` to ``u_part3``, the 24 SRAMs and the standard cells' layouts, and it is filled on all layers. The block sits between the hit preprocessor to the south and the trigger output block to the north. The hit, seed and core clock pins are at the middle of the south edge, the track pins at the middle of the north edge, and the configuration, TAP and scan pins on the west edge. The chip sees the block only through its ports, its abstract, its timing views and the other hand-off files.

These notes describe main as built and signed off by ``make signoff`` at commit 114891b. Every step of that run passed, and its sign-off ended SIGNOFF PASS at both levels. The last release is release 1.1, built from commit 0309d59 (run record Release 1.1), and main is not a release. Against release 1.1, main's partition holds 5,122 flops in place of 5,377 and is 824.04 um tall in place of 805.14 um, the block has 42 scan ports in place of 46 (nine chains a partition, Scan, Chain counts), a configuration read of a partition's table may wait up to two cycles more (Interface, Partition ports), and a core reset no longer clears the answers that cross to the fabric and TAP clocks (Interface, Resets). Every figure in this chapter comes from the layouts and sign-off runs of that ``make signoff``, unless it names another run. The items still open are listed at the end of this chapter.

Placement in the die
--------------------

The block is placed R0, since its pin edges follow the data flow of the die. Its signal tracks start at its lower left corner with a pitch of 0.48 um in x and 0.42 um in y (Floorplan), so an origin on the chip's track grid puts every pin on a chip track.

Pins
~~~~

Each signal pin is a 0.2 x 0.72 um rectangle on the outline. Buses are placed in bit order, with bit 0 to the west on the south and north edges and to the south on the west edge. Pins on one layer are two tracks apart, 0.96 um on Metal2 and Metal4 and 0.84 um on Metal3. The east edge has no pin.

.. list-table:: Pins in the final DEF of make signoff at commit 114891b
   :header-rows: 1

   * - Edge
     - Span (um)
     - Ports, in order
     - Layer
   * - south
     - x = 2,846.40 to 2,939.52
     - ``seed_data``, ``seed_ready``, ``seed_valid``
     - Metal2
   * - south
     - x = 2,949.60 and 2,954.40
     - ``clk_core``, ``rst_core_n``
     - Metal4
   * - south
     - x = 3,007.68 to 3,039.36
     - ``hit1_data``, ``hit1_ready``, ``hit1_valid``
     - Metal2
   * - south
     - x = 3,009.60 to 3,041.28
     - ``hit2_data``, ``hit2_ready``, ``hit2_valid``
     - Metal4
   * - south
     - x = 3,065.28 to 3,096.96
     - ``hit0_data``, ``hit0_ready``, ``hit0_valid``
     - Metal2
   * - south
     - x = 3,065.28 to 3,096.96, over the ``hit0`` pins
     - ``hit3_data``, ``hit3_ready``, ``hit3_valid``
     - Metal4
   * - north
     - x = 2,931.84 to 3,055.68
     - ``trk_data``, ``trk_ready``, ``trk_valid``
     - Metal2
   * - west
     - y = 136.08 to 216.72
     - ``ahb_haddr``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hrdata``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hsel``, ``ahb_hsize``, ``ahb_htrans``, ``ahb_hwdata``, ``ahb_hwrite``
     - Metal3
   * - west
     - y = 217.56 to 224.28
     - ``clk_fabric``, ``rst_fabric_n``, ``tap_tdi``, ``tap_tdo``, ``tap_tms``, ``tck``, ``trst_n``, ``scan_en``, ``test_mode``
     - Metal3
   * - west
     - y = 225.12 to 294.84
     - ``scan_in[41:0]``, ``scan_out[41:0]``
     - Metal3
   * - south and north
     - the supply taps, three of each rail on each edge (Supply)
     - ``VDD``, ``VSS``
     - TopMetal2
   * - west and east
     - every TopMetal2 strap
     - ``VDD``, ``VSS``
     - TopMetal2

The Floorplan chapter gives the spans and layers that the pin placer may use. The table gives what it chose.

Abstract and keep-outs
~~~~~~~~~~~~~~~~~~~~~~

The abstract ``brolga_kf.lef`` is written from the finished layout by ``flow/brolga_kf/abstract.tcl``. It blocks Metal1 to TopMetal2 over the whole outline, so the chip cannot route over the block on any layer and reaches it only at its pins. Each connected signal pin carries its antenna areas, so the chip's router can check antennas across the boundary. The inputs that the block does not read (``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]``) connect to nothing inside and carry none. The supply pins are the twelve supply taps and the block's TopMetal2 straps along their whole length.

The chip keeps its cells and wires outside the outline and approaches each pin from outside on the pin's layer. Its metal fill must stay at least the fill space (0.42 um) from the outline on every layer, because the block's pins, wires and TopMetal2 straps reach the outline, and 3 um from the supply taps and their straps on TopMetal2. The top keeps the same distance from each partition for the same reason (Floorplan, Fill and density).

Supply
------

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V nominal. Inside, it is carried on Metal1 rails, vertical TopMetal1 pairs and horizontal TopMetal2 straps 12 um wide, one pair every 40 um over the whole die, with VSS lowest at y = 15.12 um and VDD highest at y = 1,155.12 um (Floorplan, Power grid). TopMetal2 carries the supply alone.

Each rail is fed at six taps, three on each long edge, one at each of the three channels between partitions. Every tap is a TopMetal2 wire of its rail, 12 um wide, that starts at the die edge and runs across the rail's outermost strap on that edge, and the abstract offers it as a TopMetal2 pin of its rail on that edge. The chip must bring a TopMetal2 strap of the right rail, 12 um wide, to each tap, straight out from the edge. The two taps of a channel are 8 um apart, so the chip's two straps that continue them keep the kit's wide-metal spacing on TopMetal2 (5 um for lines of 5 um or wider that run side by side for more than 50 um). The chip's TopMetal2 fill must keep 3 um from the taps and from the chip straps on them, not the layer's 0.42 um fill space. Sign-off's IR analysis takes the taps as its only sources, on each tap's centre line 1 um inside the edge (``signoff/brolga_kf.toml``, section ``power``).

.. list-table:: Supply taps in the final DEF of make signoff at commit 114891b, in um from the block's origin
   :header-rows: 1

   * - Rail
     - Edge
     - x span of the tap at channel 1, 2 and 3
     - Width
     - y span inside the block
   * - VSS
     - south
     - 1,463.64 to 1,475.64, 2,928.60 to 2,940.60, 4,393.56 to 4,405.56
     - 12
     - 0 to 21.12
   * - VDD
     - south
     - 1,483.64 to 1,495.64, 2,948.60 to 2,960.60, 4,413.56 to 4,425.56
     - 12
     - 0 to 41.12
   * - VSS
     - north
     - 1,463.64 to 1,475.64, 2,928.60 to 2,940.60, 4,393.56 to 4,405.56
     - 12
     - 1,129.12 to 1,180
   * - VDD
     - north
     - 1,483.64 to 1,495.64, 2,948.60 to 2,960.60, 4,413.56 to 4,425.56
     - 12
     - 1,149.12 to 1,180

On each long edge the outermost strap belongs to one rail, VSS on the south edge and VDD on the north edge. The other rail's tap passes it through a 22 um gap, 5 um clear of the tap on each side, and each piece of the cut strap stays on its rail through the TopMetal1 pairs under it (Floorplan, Supply taps). The straps of both rails also end on the west and east edges, where the abstract offers them as pins too, but the IR figures below count only the twelve taps.

The static drop is limited to 2% of the supply per rail at 1.25 times the power of the sustained workload, counted from the taps. The drops of the two levels add, so the 2% is shared as 1.2% for the top and 0.8% for a partition, and sign-off, which measures at the workload's own power, holds them to 0.96% and 0.64%. The two levels take the whole 2%, so the drop of the chip's own grid up to the taps lies outside this budget and must be budgeted by the chip.

.. list-table:: Static IR drop, make signoff at commit 114891b
   :header-rows: 1

   * - Level
     - Share at 1.25 times the workload
     - Sign-off limit at the workload
     - VDD
     - VSS
   * - ``kf_partition``
     - 0.8%
     - 0.64%
     - 0.053%
     - 0.056%
   * - ``brolga_kf``, top grid, fed at the twelve taps
     - 1.2%
     - 0.96%
     - 0.321%
     - 0.331%
   * - both levels, each partition's drop added to the top's at its pins
     - 2%
     - 1.60%
     - 0.241% or less
     - 0.250% or less

The top's worst points are ``clkbuf_leaf_114_clk_core`` at (2,519.02, 283.01) um on VDD and ``_13591_`` at (2,646.13, 287.03) um on VSS, both in the top logic band below ``u_part1``. The partition's are ``clkbuf_leaf_105_clk_core`` at (762.70, 15.61) um on VDD and ``output35204`` at (944.61, 11.13) um on VSS, along its south edge. The sum over both levels is that of the IR split check (``make ir-split``), which adds each partition's own drop to the top's drop at that partition's supply pins. Its worst copies are ``u_part0`` on VDD and ``u_part3`` on VSS.

In the same runs the block draws 82.17 mW at the sustained workload, in which each partition counts with the 12.45 mW of its own run.

Clocks
------

``clk_core``, ``clk_fabric`` and ``tck`` are asynchronous to each other in mission mode and memory BIST, and each has a separate tree inside the block, so the chip needs no relation between them there. Their periods and uncertainties are in Constraints, Clocks.

The block's timing counts each port budget from the mean clock arrival at the registers behind the ports of that clock. The chip's tree must therefore treat each clock pin as a sink with the insertion delay below, and reach it that much earlier than the chip's own registers that talk to the block. Sign-off also holds every port register within 0.5 ns of that mean (1.2 ns for ``tck`` and in shift), and the last column gives the farthest one.

.. list-table:: Clock arrival at the block's port registers, make signoff at commit 114891b (ns)
   :header-rows: 1

   * - Clock
     - Mean, slow
     - Mean, typical
     - Mean, fast
     - Farthest port register from the mean, slow
   * - ``clk_core``
     - 2.502
     - 1.608
     - 1.098
     - 0.265
   * - ``clk_fabric``
     - 0.621
     - 0.411
     - 0.288
     - 0.008
   * - ``tck``
     - 0.861
     - 0.598
     - 0.443
     - 0.016

The arrivals are sign-off's, measured from the pin on sign-off's extraction over the 846 ``clk_core``, 84 ``clk_fabric`` and 9 ``tck`` port registers of the functional mode. The clock levels check of both levels on the same layouts (``make clock-levels``) puts the mean ``clk_core`` arrival at the top's own 3,283 registers at 2.628 ns slow and 1.153 ns fast, and over all 23,771 registers at 2.687 ns and 1.174 ns. Each partition's registers lie +0.056 to +0.075 ns from the top's at the slow corner. In the hand-off Liberty each clock pin's ``max_clock_tree_path`` gives the mean arrival at that clock's rising-edge registers, which a tree builder balances by. For ``clk_core`` it reads 2.36 to 2.74 ns slow, 1.52 to 1.78 ns typical and 1.05 to 1.23 ns fast over its range of input slew (0 to 2.5 ns), and 2.47 ns slow at an input slew of 0.33 ns. The views are timed without the port drivers, while the clock levels check drives ``clk_core`` through the ``sg13g2_buf_4`` of the port budgets, so its arrivals include that driver and are not compared with the views'. Each corner's view of either level is timed in a session of its own on sign-off's extraction of that corner, so that the fast view carries the fast corner's delays.

The chip's registers at the other end of a port are taken to be clocked at the block's mean arrival. Any offset of theirs from it comes out of the chip's part of the cycle.

In scan shift the three clocks come from one tester source and are timed together, defined at their pins with the same edge. The chip must bring them to the pins with matched delay, or time the difference in its own shift analysis.

Resets
------

Each reset is active low, may be asserted at any time and asynchronously, and is released inside through a two-flop synchroniser of its domain, in the top and in each partition. In mission mode and memory BIST a reset therefore needs no timing relation to its clock, but its clock must run for the release to take effect. A transfer may start in the first cycle after the reset has ended for the port.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Reset ends for the ports on
     - Ports while in reset
   * - ``rst_core_n``
     - ``clk_core``
     - the third rising edge of ``clk_core`` after the release
     - ``hitN_ready``, ``seed_ready`` and ``trk_valid`` low, configuration transfers answered with ERROR
   * - ``rst_fabric_n``
     - ``clk_fabric``
     - the second rising edge of ``clk_fabric`` after the release
     - ``ahb_hreadyout`` high, and the AHB-Lite master keeps ``ahb_htrans`` at IDLE
   * - ``trst_n``
     - ``tck``
     - the second falling edge of ``tck`` after the release
     - TAP in Test-Logic-Reset with IDCODE selected

What a reset of one domain alone does to a transfer in the others is in Interface, Resets. The fabric side learns of the end of a core reset through a synchroniser, so a configuration transfer that starts within 8 ``clk_fabric`` cycles of it may still get ERROR.

In scan shift ``test_mode`` takes every reset straight to the flops. The tester must then hold the three resets steady while it shifts and move them only between shifts, with every clock stopped, because the reset paths are timed only as asynchronous inputs bounded at 6.4 ns from the pin. A reset moved within a shift would miss recovery at the falling-edge TAP flops (Constraints, Top ports).

Port budgets
------------

The budgets of the top ports are in Constraints, Top ports. A budget is the part of the cycle outside the block, set as the maximum input or output delay against the mean clock arrival at the block's registers, and the minimum is 0. A link's budget holds in both directions. The block was timed with an ``sg13g2_buf_4`` driving every input and 15 fF on every output. A weaker driver, or more load than that on an output pin, must be buffered by the chip next to the pin.

The minimum of 0 means that the chip must not change an input at the pin before the clock edge as it arrives at the block's registers, and that an output holds its value until that edge. ``tap_tdo`` is launched on the falling edge of ``tck``. The scan ports keep their shift budget on ``clk_core`` in every mode, and the reset ports have no budget, since they are asynchronous.

The hand-off SDC holds each budget already placed against the clock pin of the block's register nearest the mean arrival at that corner (``-reference_pin``). Each corner's file must therefore be used at its own corner, and the chip's timer must accept ``-reference_pin``. The hand-off Liberty views are models of the ``func`` constraints, which also stand for ``mbist``. Shift timing needs the netlist, the SPEF and the ``scan_shift`` SDC.

Test
----

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Operation
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Timed in
   * - mission
     - 0
     - 0
     - three asynchronous clocks
     - ``func``
   * - memory BIST
     - 0
     - 0
     - as in mission, ``clk_core`` at 156.25 MHz
     - ``mbist``
   * - scan shift
     - 1
     - 1
     - all three from one tester source at 25 MHz
     - ``scan_shift``
   * - scan capture
     - 1
     - 0 for one period, holding one edge of each clock
     - as in shift
     - not timed

``test_mode`` bypasses the reset synchronisers, and ``scan_en`` selects the scan input of each flop, opens the clock gates and lets the scan outputs through. Capture is not a timed mode. Hold from one clock to the data pins of another clock's registers is not checked in any mode, so a pattern that captures across clocks rests on unchecked timing.

Scan chains
~~~~~~~~~~~

The block has 42 chains, one on each bit of ``scan_in`` and ``scan_out``. Bits 0 to 5 are the top's chains of 575 to 576 flops. Partition ``p`` takes bits ``6 + 9 p`` to ``14 + 9 p``, nine chains of 569 to 570 flops that pass straight through the top to the partition's own ports. A load therefore takes 576 shift cycles. Each ``scan_out`` bit is its chain's last flop gated by ``scan_en``, so it is 0 outside shift. Chain 5 holds the falling-edge ``tck`` flops and the two lockup latches, which add no shift stage, and ends on a rising-edge ``tck`` register of the TAP (``u_tap.dr_shift[28]``). The order of every chain is in the chain report that the placement stage writes (``build/LEVEL/pnr/scan_chains.rpt``, described in Scan, Stitching). That report is not part of the hand-off set, and the chip's pattern generation must take it from the same layout as the netlist.

``make signoff`` shifts a pattern through every chain of main's final netlists in the simulator, without delays, the partition's nine chains in 1,204 cycles and the block's 42 in 1,216, and no bit came out wrong. The same step must fail, and did, on a partition netlist with two scan inputs swapped (chains 0 and 1) and on a top netlist whose lockup latches are made buffers (chain 5). A load, capture and unload of each chain was run only on the final netlists of commit 470d005, with 46 chains, and is recorded in Scan, Results and in the run record Netlist simulation of memory BIST and scan. There the capture was run with ``scan_en`` low from a quarter period after a rising edge and from three quarters after one, so that the captures of the rising-edge and of the falling-edge flops both reach ``scan_out``, and every chain loaded, captured and unloaded as predicted in both windows. The capture runs were not repeated on main's final netlists.

Memory BIST through the TAP
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The TAP has a 4-bit instruction register, and its instructions and data registers are in Interface, TAP. A run tests all 24 SRAMs with March C- and an address-line walk (Memory BIST).

1. Hold ``test_mode`` and ``scan_en`` low, release ``rst_core_n`` and run ``clk_core`` at 156.25 MHz.
2. Load MBIST_CTRL (``1000``) and shift in 1. The run starts on the rising edge of this request as the core sees it. A request raised while the core is in reset is refused and sets bit 3 of MBIST_STATUS.
3. Keep ``trk_ready`` high. The block closes its hit, seed and configuration ports and starts the engines only after every accepted seed has left as a track.
4. Load MBIST_STATUS (``1001``) and poll its 28 bits until done (bit 2) is set. Bits 11:4 are the fail bits of the eight hit buffers, and bit ``12 + 4 p + b`` is the fail bit of map bank ``b`` in partition ``p``. They are valid while done is set.
5. Shift 0 into MBIST_CTRL before the next run, since only a rising request starts one.
6. Load the maps again and clear map stale (Bring-up, steps 2 and 3), because the SRAMs hold test data after a run.

In the gate-level runs on the final netlists of commit 470d005, which release 1.1 keeps byte for byte, done was read 18.9 us after the update of MBIST_CTRL, with and without sign-off's delays. These runs were not repeated on main's final netlists, so main's done time has not been measured. A TAP reset during a run leaves it running, and a core reset cuts it and leaves partial test data.

Bring-up
--------

1. Hold the three resets asserted through power-up, with ``test_mode`` and ``scan_en`` low and the clocks running, then release them. The SRAM contents are undefined after power-up.
2. Load the lane configuration table and the material map of each partition over AHB-Lite. A broadcast write reaches all four partitions (Interface, Configuration). The tables must be loaded again after every core reset, the maps only after power-up and after memory BIST.
3. Write 1 to bit 0 of CONTROL to clear map stale.
4. Start the links. Each accepted seed gives one track on ``trk_*``, within 180 cycles when nothing waits.

The upstream must not rewrite a hit slot that an accepted seed refers to until 64 cycles after that seed was accepted (Interface, Hits and seeds).

Fill and density
----------------

The block is delivered filled. Each partition fills Metal1 to Metal5, the top fills its bands, channels and die ends on Metal1 to Metal5 and TopMetal1, and the top's straps cover 60% of TopMetal2. Density is judged by the top's DRC on the merged GDS with the four partitions in it, because a partition carries no TopMetal2 and its TopMetal2 density is met only by the top's straps over it. The chip adds no fill inside the outline. Density windows that straddle the outline are judged by the chip's own DRC.

Spare cells
-----------

Each level has spare groups of its own. The top's stand outside the partitions, in the bands, in the gaps between hit buffers and in each channel and die end. A partition group contains 18 cells (inverters, buffers, NAND, NOR, AOI, OAI, a multiplexer, an XOR, a flop with reset and a scan flop) and a top group contains five (an inverter, a NAND, a NOR, a buffer and an AOI). The signal, clock and reset inputs of a spare are held low by an ``sg13g2_tielo`` of its group, with no more than six inputs on one tie. Cells are named ``spare_GROUP_N``, their ties ``spare_GROUP_tieN`` and the tie nets ``spare_GROUP_lowN``. The flow marks them ``dont_touch``, so no repair or tree uses them.

.. list-table:: Spare groups, hand-off spare-cell maps of make signoff at commit 114891b
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Share of the instances, fill and decap left out
     - Farthest point of the rows from a group
   * - ``kf_partition``
     - 28
     - 504
     - 1.16%
     - 149.9 um
   * - ``brolga_kf``
     - 77
     - 385
     - 1.67%
     - 189.2 um

The map ``LEVEL_spares.txt`` gives each group's centre, cell count and ties, and each spare cell with its master, lower left corner, orientation and the tie that drives it. The physical check holds the map to the final DEF, both ways.

A metal-only change takes a spare as follows.

1. Find the group nearest the logic to be changed, and in it a cell of the needed function whose inputs still come from a tie.
2. Move each input that is used from its tie net to the functional net, and connect the output. Unused inputs stay on the tie net. The tie cell stays where it is, even if it then drives nothing, to keep the base layers unchanged.
3. A spare flop needs its clock pin on the nearest clock net of its domain and its reset pin on that domain's reset net. Its clock then arrives outside the balanced tree and must be timed. It stays off the scan chains, since stitching it in is not a metal-only change.
4. Route the changed nets on the placed cells, then run extraction, timing in all modes and corners, DRC and LVS on the changed layout, and rebuild the hand-off set. The new map lists the taken cell with its functional nets, and the physical check no longer counts it as a spare.

A change inside the partition changes all four copies, because they are one master. The top's GDS must then be merged again (``make gds-brolga_kf``) and both levels signed off.

Hand-off
--------

``make handoff`` writes the views of both levels into ``build/handoff``, one folder a level, and a ``SHA256SUMS`` file over all of them. It takes them from each level's finished layout and from sign-off's extraction and database of it, runs no layout step, and fails on a missing input. It also fails when sign-off's report names another final DEF than the build folder holds, since the SPEF and database would then describe another layout. ``make signoff`` rebuilds every level from a clean checkout to the merged GDS and runs sign-off on it, and must come first. ``BUILD``, ``SIGNOFF_DIR`` and ``HANDOFF_DIR`` point the target at other folders.

.. list-table:: Files of each level, ``LEVEL`` being ``brolga_kf`` or ``kf_partition``
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - filled layout, with the partitions merged into the top's
   * - ``LEVEL.lef``
     - abstract
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing views at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
   * - ``LEVEL.v``
     - final netlist, with fill and decap cells
   * - ``LEVEL.pg.v``
     - netlist with supply connections and without physical-only cells, as LVS reads it
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - sign-off's extraction of the finished layout
   * - ``LEVEL_MODE_CORNER.sdc``
     - plain SDC of ``func``, ``scan_shift`` and ``mbist`` at each corner, with the port budgets resolved
   * - ``LEVEL_spares.txt``
     - spare-cell map

Every GDS is written with zero time stamps in its library and structure headers, so that a rebuild of the same commit gives the same file byte for byte. Release 1.0's GDS files carry their write time and differ from build to build there alone.

The chip needs the ``brolga_kf`` folder, and the ``kf_partition`` netlists as well for simulation, LVS and flat timing, because the top's netlists instantiate ``kf_partition`` as a cell. The last line of each SDC sets on-chip variation analysis, which the timer's ``write_sdc`` does not carry. ``make check-handoff-sdc``, part of ``make handoff``, holds each hand-off SDC to the project's own SDC of its mode, from which it was resolved. One timing session for each level, mode and corner loads sign-off's database, that corner's Liberty (at the top with the partition's hand-off view) and the hand-off SPEF once. It sources the project's SDC and reports the setup and hold slack of every timed endpoint, then reads the hand-off SDC and reports them again. The timer has no command that clears constraints alone, so each SDC is read into a timing mode of its own, with a scene on the same libraries and the same loaded extraction, and each report keeps to its scene. The project's SDC is read first, because its budgets take the mean clock arrival over every scene in the session. The check fails when the slack of an endpoint in a path group differs by more than 1 ps, when an endpoint is timed under one SDC only, and when a session leaves no complete report. ``build/handoff_work/sdc_slack.txt`` gives, for each mode and corner, the endpoint counts, the worst setup and hold slack under both SDCs and the largest difference.

.. list-table:: Hand-off SDC against the project's SDC, make signoff at commit 114891b, in ns
   :header-rows: 1

   * - Level
     - Mode
     - Setup endpoints
     - Worst setup, slow / typ / fast
     - Hold endpoints
     - Worst hold, slow / typ / fast
   * - ``kf_partition``
     - ``func``, ``mbist``
     - 13,098
     - +0.061 / +1.111 / +1.307
     - 13,095
     - +0.380 / +0.208 / +0.112
   * - ``kf_partition``
     - ``scan_shift``
     - 13,115
     - +0.656 / +1.703 / +2.285
     - 10,920
     - +0.156 / +0.072 / +0.016
   * - ``brolga_kf``
     - ``func``, ``mbist``
     - 9,440
     - +0.043 / +1.412 / +1.517
     - 9,305
     - +0.494 / +0.280 / +0.143
   * - ``brolga_kf``
     - ``scan_shift``
     - 9,371
     - +1.231 / +1.412 / +1.517
     - 8,412
     - +0.373 / +0.146 / +0.034

Every one of the 395,082 endpoint slacks in the 18 sessions was the same under both SDCs to the reports' sixth decimal, and no endpoint was timed under one SDC only. The partition's endpoints are its own, and the top's include the partitions' pins as cells of their Liberty view. The steps of ``make test-check-handoff-sdc`` were run on the hand-off set of commit 114891b in a folder of their own. With the reference pins removed from the partition's ``func`` SDC at the slow corner, the check failed with 321 port paths off by 1,555.6 ps in setup and 1,407.5 ps in hold, and it failed again on a corner whose report is missing. The gate-level BIST and scan runs on the final netlists are ``make -f tests/netlist/netlist.mk netlist``.

``make signoff`` also times the block flat, with the top's final netlist and the partition's in all four places, each level's extraction from sign-off and the top's own SDC of each mode. Every loaded net has parasitics.

.. list-table:: Flat timing of both levels, make signoff at commit 114891b, in ns
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup
     - Worst hold
     - Worst setup across the partition pins
     - Worst hold across the partition pins
   * - ``func``, ``mbist``
     - slow
     - +0.033
     - +0.383
     - +0.740
     - +0.400
   * - ``func``, ``mbist``
     - fast
     - +1.501
     - +0.111
     - +3.969
     - +0.126
   * - ``scan_shift``
     - slow
     - +1.072
     - +0.372
     - +1.072
     - +0.400
   * - ``scan_shift``
     - fast
     - +1.501
     - +0.034
     - +4.312
     - +0.126

The worst shift hold at both corners is at ``u_tap.tdo``, behind the lockup latch ``scan_lockup_5_1``. The flat reports list only the worst paths of each clock, so the hold of ``scan_out[5]`` was read in a session of its own on the same netlists, extraction and SDC, at +0.435 ns fast and +1.223 ns slow.

Open items
----------

The first two items are those of ``signoff/pending``. The others are known weaknesses of the hand-off set and of the checks behind it, and the last one is a fault of release 1.1 that main mends. Every figure comes from ``make signoff`` at commit 114891b and the runs on its layouts, unless it names another run.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Effect on integration
   * - ``floorplan_utilisation_kf_partition``
     - the partition starts at 64.0% utilisation against 62% (floorplan check on the placement)
     - none, the partition routes with no violation and meets timing
   * - ``sram_lead_u_hit_buffer.g_bank[3].u_sram.u_sram``
     - hit-buffer SRAM 3 is clocked 0.272 ns ahead of the registers around it at the slow corner, against 0.3 to 0.5 ns (clock levels check). Bank 2 is within, at 0.358 ns
     - none outside the block, since sign-off times its paths with these arrivals and meets setup and hold
   * - hold of ``scan_out[5]`` in shift
     - chain 5 ends on ``u_tap.dr_shift[28]``, which is clocked by ``tck``, while ``scan_out[5]`` keeps its shift budget on ``clk_core``. The top's last repair puts delay cells in front of each scan output's driver until the top's own timing has 0.3 ns of shift hold, and left two on ``scan_out[5]``. Sign-off's ``scan_shift`` timing of the top reads +0.588 ns fast and +1.483 ns slow, and flat timing, which takes the budget from the mean arrival of both levels' registers, +0.435 ns fast and +1.223 ns slow
     - none at the block's mean arrival. The margin comes from the repair's delay cells and not from the chain's order, so a change near the scan outputs must be followed by flat timing in ``scan_shift``
   * - lockup latches
     - both lockup latches of chain 5 take ``GATE_N`` from another leaf of the clock tree than their launching flop
     - none found, sign-off's ``scan_shift`` mode meets hold on them, and the shift passes on the final netlist
   * - scan capture check
     - the capture runs on the final netlists of commit 470d005 expect each flop's own ``D`` value, so they test the scan path, clocking and capture but not the logic ahead of ``D``, and with the default seed 19% of the partition's flops are clocked in the capture. They were not run on main's final netlists
     - pattern generation and its fault coverage are the chip's
   * - ``u_tck_reset.released``
     - the scan enable of this flop is redundant, because its ``D`` and ``SCD`` are one net, so no pattern can observe a fault on it
     - the chip's pattern generation should classify it as redundant
   * - port budgets in the project's own cross-level checks
     - flat timing and the clock levels check read the project's SDC in the place-and-route tool, whose port-budget helper picked another reference register than sign-off's. When the hand-off SDC of release 1.1 was resolved there, this moved 169 of the partition's port endpoints by up to 48 ps. The comparison was not made again on main's layouts
     - none on the hand-off set, whose SDC and views come from sign-off's own session. The flat figures of port paths may differ from sign-off's by about that much
   * - mutants that survive
     - nine of sign-off's mutants survive the locked bench (top 26 of 30 and 19 of 20 in control logic caught, partition 27 of 30 and 19 of 20). Seven are shown to be out of reach at the ports (Top-level testbench, Mutants), such as a missing reset on a register that every reset overwrites. The partition's ``u_layer_table.pending_offset[9]`` stuck at 1 and its BIST element order can be reached at the ports, by a table read during a fit and by a core reset that cuts a BIST run, which the locked bench does not apply
     - none known for the seven, since a fault of that kind on silicon would not be seen at the ports either. The other two are caught by the partition's unit benches, which the mutant check does not run, and stay listed misses of the locked bench
   * - core reset during a configuration transfer or a status capture, release 1.1
     - in release 1.1, a configuration read cut by a core reset in the last two ``clk_fabric`` cycles of its handshake can end OKAY with 0x0000_0000, a write that the core refused can end OKAY, and an MBIST_STATUS capture within two ``tck`` cycles after a core reset can show done with the fail bits cleared
     - none for main, which leaves the bridge's answer word and error flag and the sequencer's fail bits out of the core reset. A transfer cut by a core reset then ends with the answer that the core gave, so a read ends ERROR or OKAY with the word read, never OKAY with zero, and MBIST_STATUS never shows done with cleared fail bits. A chip that takes release 1.1 must not trust a read or a refused write that overlaps a core reset, nor an MBIST_STATUS read taken as the core reset falls
