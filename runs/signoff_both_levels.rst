Sign-off of both levels
=======================

Both levels were rebuilt from a clean build folder and signed off in full, the partition at commit 977015f and the top at the same commit after its last repair on sign-off's own extraction. Before them, the first routed top was judged by sign-off's slack, electrical and clocks checks, and then in full, and flat timing across both levels found two faults that neither level's own run could see. This record follows those runs and the fixes between them.

First routed top
----------------

The top of commit 749fe2c routed with no violation, but sign-off's timing and electrical checks found three faults that the flow had not timed.

.. code-block:: text

   fail recovery/scan_shift/slow_1p08V_125C: -0.98547 ns (at least 0), rst_core_n to u_merge.track_delivered$_DFF_PP0_/RESET_B; 141 of 999 endpoints miss
   fail setup/func/slow_1p08V_125C: -0.11248 ns (at least 0), u_dispatcher.dsp_data[40]$_DFFE_PP_/Q to u_part0/dsp_data[40]; 7 of 8218 endpoints miss
   fail slew/func/slow_1p08V_125C: 5 pins over; worst remap59688/A1 2.739 ns (at most 2.507)

In scan shift, test_mode takes each reset straight from its pin to the flops, under the 6.4 ns bound for an asynchronous input. The flow timed only mission mode, with test_mode held low, so the bypass path was never repaired and reached the merge through 25 buffers in 7.15 ns. The slew faults sat on band nets of 1.9 to 2.4 mm on single buffers, and the setup misses on inverters of two units driving 0.4 pF into the partitions. The flow's raised extraction had passed all of them.

Commit d8fa231 gives the top's stages their own constraints, the mission mode's with test_mode free, cuts wires at 1,000 um with a slew margin of 40% at the tree's repair, and runs the routed repair until 0.2 ns is in hand or no limit is broken. The spares rise to 1.5% of the instances at the tree, since the repairs after them add about a tenth. The rebuilt top passed the three checks at setup +0.052 ns and hold +0.101 ns, and the full run on it passed 25 checks, with the gate-level runs passing from all four starts after the bench change of commit 722293e. Its LVS stopped on the partition (``nothing shows that this macro is clean``), since the partition's own run predated its GDS and RTL, and the run was stopped in DRC when the layout was replaced. Its DRC, mutant, levels and record results were therefore not obtained.

Flat timing
-----------

Flat timing of the same layouts (both netlists, each partition's SPEF by read_spef -path, at the slow and fast corners in each mode) gave:

.. list-table:: Flat timing before and after the fixes, ns
   :header-rows: 1

   * - Mode and corner
     - Setup, commit 03938cd
     - Hold, commit 03938cd
     - Setup, commit 977015f
     - Hold, commit 977015f
   * - func, slow
     - -0.427
     - +0.163
     - -0.071
     - +0.279
   * - func, fast
     - +1.487
     - -0.027
     - +1.436
     - +0.054
   * - scan_shift, slow
     - -2.022 (TNS -3,358)
     - -0.068
     - +1.160
     - +0.279
   * - scan_shift, fast
     - +1.487
     - -0.194
     - +1.436
     - +0.054
   * - mbist, slow
     - -0.427
     - +0.163
     - -0.071
     - +0.279

The scan-shift misses were the core reset into the partitions' flops. The top spent 3.8 ns of the 6.4 ns bound on reaching a partition's reset pin, and the partition another 4.3 ns inside, since each level met the whole bound on its own and the partition's flow had not timed the bypass either. Commit a3f3123 splits the bound, 3.0 ns at the top to the partitions' reset pins and 3.4 ns inside, in every mode, and gives the partition's stages constraints with test_mode free.

The mission-mode misses came from partition outputs (``u_part3/mbist_fail[1]`` to the BIST sequencer, -0.427 ns), whose registers were clocked up to 0.79 ns after the top's. The partition's view loads its clock pin with its first tree buffer alone, so the top's tree had hung each partition on a leaf buffer of one to eight units, which flat timing found 0.5 ns slow once the partition's own wire was on it. Commit 6991f4f drives each partition's clock pin from ``sg13g2_buf_16`` after the tree. The partitions' registers then arrive +0.25 to +0.35 ns after the top's at the slow corner. On the final layouts one flat miss remains, -0.071 ns from ``u_mbist_sequencer.mbist_start`` across the die to ``u_part3/bist_start``, a path that the top's own run passes because it times the partition by its view (listed in ``signoff/pending``).

Repair on sign-off's extraction
-------------------------------

On the layout of commit 6991f4f the top's run missed setup on one bridge path, and the flow's raised extraction read it 0.3 ns better:

.. code-block:: text

   sign-off  fail setup/func/slow_1p08V_125C: -0.035028 ns, u_bridge.command_wdata[4]$_DFFE_PP_/Q to u_bridge.cfg_wdata[100]$_DFFE_PP0P_/D
   flow      u_bridge.cfg_wdata[100]$_DFFE_PP0P_/D  +0.365 ns (raised extraction)

The difference is the wire from ``rebuffer54808`` (0.45 pF) to ``_11994_/A``, 0.10 ns in the flow's extraction and 0.71 ns in sign-off's. Commit 977015f adds a last stage that reads sign-off's SPEF of the finished top onto the routed database, repairs the paths that it finds short without moving cells, routes them, and finishes the layout again. It resized two cells:

.. code-block:: text

   signoff eco start: slow setup wns -0.034 ns, tns -0.034 ns, hold wns 0.364 ns
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   PASS  slack        69 of 69 items passed
   figures: period_ns=6.4 setup_slack_ns=0.15609 hold_slack_ns=0.068967

Full runs
---------

Both runs took the layouts of commit 977015f, rebuilt from a clean build folder, the partition's with four jobs and the top's with six. The partition's took 36 minutes and the top's 2 hours 11 minutes, most of it in the DRC deck's extra rules over the 7 mm2 die.

.. list-table::
   :header-rows: 1

   * - Check
     - ``kf_partition``
     - ``brolga_kf``
   * - verdict
     - SIGNOFF OPEN, 27 passed
     - SIGNOFF FAIL, 26 passed
   * - setup, slow corner
     - +0.055 ns
     - +0.156 ns
   * - hold, fast corner
     - +0.036 ns
     - +0.069 ns
   * - IR drop, VDD and VSS
     - 0.113% and 0.072%, limit 0.64%
     - 0.317% and 0.291%, limit 0.96%
   * - power at the workload
     - 14.82 mW
     - 90.31 mW with the four partitions
   * - coverage, lines and branches
     - 97.9% and 96.7%
     - 97.9% and 94.7%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 26 of 30, 18 of 20
   * - gate-level runs
     - 18 of 18
     - 20 of 20
   * - LVS
     - 10 of 10
     - 11 of 12, the partition not taken as clean (error)
   * - DRC
     - TM2.c only (listed)
     - M3Fil.c 97, M5Fil.c 104, metal1_pin_Offgrid 8,192 markers
   * - levels, record
     - not applicable
     - levels open on the partition's OPEN, record without a row

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 1996 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (712.32, 402.57) in kf_partition
   SIGNOFF OPEN kf_partition (not signed off): 27 passed; open: drc

   FAIL  drc          3 of 6 items passed, 7848 s
           fail rule/M3Fil.c: 97 of '5.18. M3Fil.c : Min. Metal3:filler space to Metal3 is 0.42 um' at (894.01, 1099.82) in brolga_kf
           fail rule/M5Fil.c: 104 of '5.18. M5Fil.c : Min. Metal5:filler space to Metal5 is 0.42 um' at (3736.88, 295.00) in brolga_kf
           fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid' at (5852.49, 1011.02) in brolga_kf
   ERROR lvs          11 of 12 items passed, 702 s
           error inside/kf_partition: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   SIGNOFF FAIL brolga_kf (not signed off): 26 passed; failed: drc, lvs, record; open: levels, goals; not applicable: frozen, rebuilt, faults

The fill markers sit along the partitions' north and south edges, where the top's fill keeps off the partitions' outlines but not by the fill space. The Metal1 pin markers were not traced for this record. The partition's own GDS passes that rule. Neither was fixed, and the top's DRC was not run again. The LVS error follows from the partition's open TopMetal2 density. The top's run was made without ``--record``, so its record check found no row. A later run of its slack and record checks alone, with ``--record``, wrote its three timing figures to ``runs/signoff.csv``; its other figures are in the full run's report only. Every miss is listed in ``signoff/pending``, and the IR split of the two runs passes, at most 0.300% for a partition's drop added to the top's at its pins, against 1.60%.
