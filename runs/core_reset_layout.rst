Layout of the core-reset fix
============================

Main's design (release 1.1 with the partition's area work and the core reset that keeps the answers crossing to other clocks) was built five times with ``make signoff`` on 2026-12-25. The first three builds reached no sign-off of both levels. The fourth, at commit 3118928, ended SIGNOFF PASS at both levels and failed two of the project's own steps, and the fifth, at commit 114891b, passed every step. This record gives what each build reached, the partition's new last repair, the scan outputs' shift hold, and the figures of the signed-off build.

The RTL change
--------------

In the bridge, the core side's answer word and error flag were cleared by the core reset together with the acknowledge, and the fabric side takes them behind its synchronised acknowledge, which can still arrive high for two fabric cycles after the reset. The sequencer's fail bits had the same fault behind the TAP's synchronised done. Commit b260abe leaves the three registers out of the core reset, so each changes only as a request starts or a run ends. The unit benches gained sweeps that place the core reset at every fabric or ``tck`` cycle of the handshake, at several offsets in each (commits 75e96bf and dd390ac):

.. list-table:: Core-reset sweeps of the unit benches, both simulators
   :header-rows: 1

   * - Sweep
     - Design before b260abe
     - Design of b260abe
   * - ID read, 32 placements
     - 6 end OKAY with 0x0000_0000
     - 14 OKAY with 0x4B46_0100, 18 ERROR
   * - map word read, 76 placements
     - 10 end OKAY with 0x0000_0000
     - 18 OKAY with the word, 58 ERROR
   * - refused partition write, 32 placements
     - 8 end OKAY, none performed
     - 32 ERROR, none performed
   * - MBIST_STATUS after a failed run, 12 placements
     - 8 captures show done with the fail bits cleared
     - 8 show done with the run's fail bits, 4 not done

The locked testbench passes all ten runs in both simulators on the fixed RTL, the four-state reset check passes, and CI passes the top's function groups, mutants included, with the five survivors that ``tb/README.rst`` lists.

Builds
------

.. list-table::
   :header-rows: 1

   * - Commit
     - Reached
     - Stopped by
   * - 306c295, clean clone
     - both levels built, taps stage
     - the taps stage found no folder for its log, which the release 1.0 checksum step used to make (72993c9 mends it)
   * - 72993c9, clean clone
     - both levels built and routed with no router violation, the partition's sign-off in full, the top's sign-off up to DRC
     - partition slow setup -0.007 ns on two endpoints; the top's ``min_period`` at ``u_part0/clk_core``, -0.008 ns, carried from the partition's view; the top's DRC was stopped when the next build started
   * - b72582b, clean clone
     - the partition with its last repair on sign-off's extraction
     - the top's global route stopped with congestion in the south band
   * - f40b252, the build folder of b72582b
     - the top placed without timing weights, global route finished
     - detailed route still at 22 violations in the south band after 44 iterations; stopped, and reverted at c218a72 because CI's global route failed with it
   * - 3118928, clean clone
     - every step, SIGNOFF PASS at both levels
     - the route check read the top's flow repair log from before the last repair (-0.021 ns, mended at 9aa5d14); flat timing missed hold at ``scan_out[5]`` in scan shift by 0.092 ns (mended at 114891b)
   * - 114891b, clean clone
     - every step passed, SIGNOFF PASS at both levels
     - none

Every other check of both levels passed in the build of 72993c9: the partition 27 of 28 (lock, design, size, placement, structure, antenna, grid, crossings, equivalence, bench, routing, coverage, LVS, power, macros, parasitics, corners, electrical, RTL, gate simulation, IR, constraints, exceptions, clocks, SDC, DRC and mutants), and the top every check that ended before DRC, frozen against the finished top included.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.006991 ns (at least 0), g_lane[0].u_lane.phase[8]$_DFF_PP0_/Q to
        g_lane[0].u_lane.g_unit[4].u_mac.low_product[14]$_DFF_P_/D; 2 of 10734 endpoints miss, by 0.007861 ns in all
   fail min_period/func/slow_1p08V_125C: -0.00792 ns (at least 0), u_part0/clk_core; 4 of 4 endpoints miss

.. list-table:: Partition in the build of 72993c9, against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1 (make signoff, 0309d59)
     - 72993c9
   * - Flops
     - 5,377
     - 5,122
   * - Logic cells after layout
     - 
     - 31,125
   * - Slow setup, sign-off
     - +0.055 ns
     - -0.007 ns
   * - Fast hold, sign-off (scan shift)
     - +0.036 ns
     - +0.016 ns
   * - Power at the workload
     - 14.81 mW
     - 12.43 mW
   * - Lines and branches
     - 97.9%, 96.7%
     - 97.9%, 96.4%
   * - Mutants, all and control
     - 96.7%, 100%
     - 90%, 95%
   * - Chains
     - 10 of 537 to 538 flops
     - 9 of 569 to 570 flops

The partition's last repair
---------------------------

Sign-off reads the lane's multiply-add paths about 0.2 ns slower than the flow's extraction, which read +0.19 ns on the failing path. The path runs from the lane's phase register through the operand selection, where an ``sg13g2_and4_2`` drives 91 fF to two loads 380 um away (0.64 ns), into the multiply-add's product register, and its capture clock arrives 0.13 ns before its launch clock.

``make signoff-eco-kf_partition`` (``flow/kf_partition/eco_signoff.tcl``) loads the routed partition, reads sign-off's extraction of the finished partition and repairs on those wires. The flow's setup repair took back every move there, in each of five settings tried, and a buffer on the path's long nets lost 0.14 ns. So the stage sizes the worst path's cells up one at a time, the launching register's clock leaf included, keeping each size only where it gains at the endpoint. A new size keeps the net's extracted wires, so each step is timed on sign-off's extraction. On the partition of 72993c9:

.. code-block:: text

   signoff eco: round 0, clkbuf_leaf_78_clk_core to sg13g2_buf_16, ...low_product[14]$_DFF_P_/D from -0.007 to 0.052 ns
   signoff eco: round 1, fanout38430 to sg13g2_buf_16, ...low_product[14]$_DFF_P_/D from 0.052 to 0.065 ns
   signoff eco: round 2, rebuffer39935 to sg13g2_inv_2, ...low_product[21]$_DFF_P_/D from 0.057 to 0.078 ns
   signoff eco: round 5, ...low_product[14]$_DFF_P_/D at 0.069 ns, no size gains

A trial finish of the repaired partition and sign-off's parasitics and slack groups on it (``signoff run --only parasitics,slack``) gave slow setup +0.061 ns and fast hold +0.016 ns, every one of the 60 slack items passing. The clean build of b72582b repeated the repair line for line.

The top's route
---------------

The top's placement is weighted by timing through the partition's views, and the repaired partition's views moved it: the first global route of the top rose from 60,963 tracks of overflow (72993c9) to 63,294 (b72582b), and the route stopped with congestion at (2,836.8, 115.2) um, between hit-buffer SRAMs 3 and 4 and ``u_part1`` next to the hit and seed pins, where 2,273 nets cross an edge of 2,476 tracks. The top logic band's routing was already marginal (run record Height of the top's bands).

.. list-table:: Trials of the top on the repaired partition
   :header-rows: 1

   * - Placement
     - First global route, overflow
     - Result
   * - weighted by timing (b72582b)
     - 63,294
     - global route stopped with congestion
   * - weighted, routability-driven as well
     - 63,294
     - global route stopped with congestion
   * - density 0.62 in place of 0.70
     - 
     - global route stopped with congestion
   * - not weighted (f40b252)
     - 47,966
     - global route finished at -0.50 ns; detailed route at 22 violations after 44 iterations, and in CI, on the partition without its last repair, the global route's repair stopped with congestion
   * - the placement of 72993c9, tree and routes on the repaired partition
     - 63,011
     - detailed route with no violation, before and after its repair

Trial of the placement kept from before the partition's repair
-----------------------------------------------------------------

Commit 42e339c makes ``make signoff`` place the top by a copy of the partition's slow view taken as the partition's last repair starts, the view that CI's build ends with, while the tree, routes and repairs read the repaired views. A trial built that top by hand: the placement of the build of 72993c9, whose placement steps are those of 42e339c, with the repaired partition of the build of b72582b, then ``make route-brolga_kf eco-brolga_kf finish-brolga_kf gds-brolga_kf top-views signoff-eco-brolga_kf taps-brolga_kf`` at commit c218a72.

.. code-block:: text

   eco, extracted: slow setup wns -0.021 ns, tns -0.021 ns, hold wns 0.450 ns, tns 0.000 ns
   signoff eco, extracted: slow setup wns 0.021 ns, tns 0.000 ns, hold wns 0.452 ns, tns 0.000 ns
   PASS decap_share: decap in 69.7% of the free row sites (817932 of 1173427 um2), against 60%

Sign-off's parasitics, electrical and slack groups on that finished top (``signoff run --only parasitics,slack,electrical``) passed all 69 slack and 28 electrical items, with slow setup +0.043 ns, fast hold +0.034 ns (scan shift) and ``min_period`` at the partitions met. The top's setup is 0.25 ns below release 1.1's +0.296 ns, and the path behind it was not read in this trial.

The sign-off command in full on the trial's partition (``signoff run signoff/kf_partition.toml -j 6``, without ``--record``, 05:14 to 05:52 UTC) passed 28 of its 29 checks. Only ``record`` failed, which compares the figures with ``runs/signoff.csv`` as the runs of commit 1627f50 wrote it, and the area work moved eight of them past their tolerance (cell area 708,521 against 745,730 um2, die area 1.174 against 1.147 mm2, power 12.45 against 14.82 mW and the counts of cells, endpoints and wire length). ``make signoff`` runs with ``--record``, which writes the figures in place of comparing them.

.. code-block:: text

   PASS  slack        60 of 60 items passed, 1507 s
   PASS  drc          3 of 3 items passed, 1981 s
   FAIL  record       9 of 17 items passed, 0 s
   SIGNOFF FAIL kf_partition (not signed off): 28 passed; failed: record; not applicable: frozen, rebuilt, levels, goals, faults

Its figures: slow setup +0.061 ns, fast hold +0.016 ns (scan shift), 12.45 mW at the workload, IR drop 0.056%, 97.9% of lines and 96.4% of branches, 90% of the mutants and 95% of the control mutants (``tb/README.rst`` gives the four survivors), 40 cycles a track and 177 cycles of latency, no DRC or router violation.

The sign-off command in full on the trial's top (``signoff run signoff/brolga_kf.toml -j 6 --record``, 05:55 to 06:46 UTC) passed 30 checks, DRC and LVS of the merged GDS, frozen against the finished top, IR at the taps and mutants included. It failed only ``levels``, which takes each partition as clean from the partition's own report, and that report was the run above without ``--record``. The figures that ``--record`` wrote are not committed, since they come from a trial build and not from ``make signoff``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3067 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail kf_partition: .../report.json says FAIL
   SIGNOFF FAIL brolga_kf (not signed off): 30 passed; failed: levels; not applicable: rebuilt, faults, record

Its figures: slow setup +0.043 ns, fast hold +0.034 ns, 82.17 mW at the workload, IR drop 0.331%, 98.0% of lines and 94.6% of branches, 86.7% of the mutants and 95% of the control mutants (the five survivors of ``tb/README.rst``), 40 cycles a track and 177 cycles of latency.


Make signoff at 3118928
-----------------------

The build of a clean clone of 3118928 (07:27 to 09:31 UTC) placed the top as the trial did. The partition's last repair sized the same five cells as in the build of b72582b, the top's repair on sign-off's extraction left +0.021 ns on the flow's extraction, and every sign-off figure of the top below equals the trial's. The sign-off command ended SIGNOFF PASS at both levels, the partition with 28 checks passed at +0.061 ns setup and +0.016 ns hold, and the top with 31 at +0.043 ns and +0.034 ns. Two of the project's own steps failed.

The route check read the top's flow repair log, whose last slack line (-0.021 ns) comes from before the repair on sign-off's extraction, while it read the DEF that this repair had written. Commit 9aa5d14 makes ``make signoff`` check the log of each level's last repair, which holds the figures of the database that it wrote.

Flat timing missed hold in scan shift at one endpoint, at both corners:

.. code-block:: text

   mode        corner    setup       tns     hold       tns  edge setup  edge hold
   scan_shift  slow      1.072     0.000   -0.016    -0.016       1.072      0.400
   scan_shift  fast      1.501     0.000   -0.092    -0.092       4.312      0.126

The path starts at ``u_tap.dr_shift[28]``, the last register of the top's chain 5, which is clocked by ``tck`` at 0.42 ns (fast corner), and leaves through two buffers to ``scan_out[5]`` at 1.15 ns. The port's hold budget is counted from the mean clock arrival of the ``clk_core`` registers. The top's own sign-off takes the mean over the top's registers (``u_hit_buffer.g_bank[7].check_slot[6]`` at 1.04 ns) and passed the path at +0.060 ns. Flat timing takes the mean over the registers of both levels, a partition register at 1.20 ns, so the path missed by 0.092 ns. In the flow the scan outputs are false paths of the mission mode, so no repair had timed them in shift.

Scan outputs in shift
---------------------

Commit 114891b adds a stage to the top's last repair (``flow/brolga_kf/eco_shift_ports.tcl``). It loads the repaired database with the scan shift constraints and the repair's own extraction, and puts an ``sg13g2_dlygate4sd3_1`` in front of the driver of each scan output whose hold slack is under 0.3 ns, until it reaches 0.3 ns. The margin covers the 0.16 ns by which flat timing's mean arrival lay after the top's own. The stage then routes the changed nets and the top is finished again. In the build of 114891b:

.. code-block:: text

   shift ports: scan_out[8], 1 delay cells, hold from 0.262 to 0.521 ns before routing
   shift ports: scan_out[6], 1 delay cells, hold from 0.300 to 0.555 ns before routing
   shift ports: scan_out[5], 2 delay cells, hold from -0.065 to 0.464 ns before routing
   [INFO DRT-0199]   Number of violations = 0.
   shift ports, extracted: fast setup wns 1.498 ns, tns 0.000 ns, hold wns 0.037 ns, tns 0.000 ns

The stage's start reads -0.065 ns at ``scan_out[5]`` where sign-off read +0.060 ns, because its extraction and mean arrival are the flow's. The chain still ends on the TAP register, since a new stitch would move the top's placement, whose global route has little room (Layout of the core-reset fix, The top's route).

Make signoff at 114891b
-----------------------

``make signoff`` on a clean clone of 114891b (09:40 to 12:22 UTC, build folder linked to an empty folder) passed every step and exited 0:

.. code-block:: text

   partition_build passed
   top_build passed
   route_check passed
   physical_check passed
   scan_shift_final passed
   partition_signoff passed
   top_signoff passed
   flat_timing passed
   clock_levels passed
   ir_split passed
   handoff passed

   SIGNOFF PASS kf_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS brolga_kf: 31 passed; not applicable: rebuilt, faults, record

Flat timing of both levels on sign-off's netlists and extraction:

.. code-block:: text

   mode        corner    setup       tns     hold       tns  edge setup  edge hold
   func        slow      0.033     0.000    0.383     0.000       0.740      0.400
   func        fast      1.501     0.000    0.111     0.000       3.969      0.126
   scan_shift  slow      1.072     0.000    0.372     0.000       1.072      0.400
   scan_shift  fast      1.501     0.000    0.034     0.000       4.312      0.126
   mbist       slow      0.033     0.000    0.383     0.000       0.740      0.400
   mbist       fast      1.501     0.000    0.111     0.000       3.969      0.126

The partition's layout and sign-off figures equal those of the build of 3118928. Of the top's, only the cell count (23,100 placed cells against 23,096) and the cell area moved with the four delay cells. The sign-off command wrote its figures into ``runs/signoff.csv`` (``--record``).

.. list-table:: make signoff at 114891b against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1 (0309d59)
     - 114891b
   * - Slow setup: partition, top, flat
     - +0.055, +0.296, +0.054 ns
     - +0.061, +0.043, +0.033 ns
   * - Fast hold: partition, top, flat
     - +0.036, +0.175, +0.110 ns
     - +0.016, +0.034, +0.034 ns
   * - Power at the workload: block, partition
     - 91.69, 14.81 mW
     - 82.17, 12.45 mW
   * - IR drop at the top, VDD and VSS
     - 0.322%, 0.334%
     - 0.321%, 0.331%
   * - Partition starting utilisation
     - 70.1%
     - 64.0%
   * - Scan chains
     - 46 (10 a partition, 6 at the top)
     - 42 (9 a partition, 6 at the top)
   * - SRAM leads outside 0.3 to 0.5 ns (slow corner)
     - hit-buffer banks 2 and 3 (0.515, 0.187 ns)
     - hit-buffer bank 3 (0.272 ns)
   * - Mutants caught: partition, top
     - 29 and 26 of 30
     - 27 and 26 of 30

The top's setup slack is 0.25 ns below release 1.1's. Its worst path runs from the input budget of ``hit0_valid`` through the port's input buffer (``sg13g2_buf_1`` driving 128 fF, 0.68 ns at the slow corner) into the dispatcher's ``one_behind[0]``. The path meets its budget, and the buffer was left as placed.

Not run on this build: the release runs (``signoff run --release``), and memory BIST and scan capture on the final netlists (``make -f tests/netlist/netlist.mk netlist``), which were last run on release 1.1's netlists. The partition's starting utilisation (64.0% against 62%) and hit-buffer SRAM 3's lead stay open in ``signoff/pending``.
