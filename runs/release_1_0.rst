Release 1.0
===========

Release 1.0 was built by ``make signoff``, run once as a single command on a clean clone of commit 470d005 into an empty build folder, from 21:25 to 23:32 UTC (2 h 06 min), with sign-off on six cores. It rebuilt both levels from their RTL to filled, merged GDS, repaired the finished top on sign-off's own extraction, ran the sign-off command in full on each level with ``--record``, then flat timing, clock levels, the IR split and the hand-off set. Both levels end SIGNOFF PASS. The sign-off command then ran ``--release`` on the same build, first on the partition and then on the top, and ``make handoff`` was run again on the released databases.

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
   SIGNOFF PASS brolga_kf: 30 passed; not applicable: frozen, rebuilt, faults, record

``--record`` left ``runs/signoff.csv`` unchanged, so every recorded figure of both levels equals that of the run at commit 1627f50. The layouts are the same too: the pictures of both finished GDS files, made again by ``make readme-final-picture``, match the committed ones pixel for pixel.

Release runs
------------

.. code-block:: text

   signoff run signoff/kf_partition.toml --release -j 6      23:33 to 00:10 UTC
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kf_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. code-block:: text

   signoff run signoff/brolga_kf.toml --release -j 6         00:20 to 00:56 UTC
   PASS  lvs          11 of 11 items passed, 1227 s
   PASS  drc          3 of 3 items passed, 1897 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS brolga_kf: 31 passed; not applicable: frozen, rebuilt, faults

Both release runs read the partition's and the top's figures back within 2% of ``runs/signoff.csv`` (the record check), and the top's levels check read the partition's release report. The top's release DRC ran 590 rules, and the run inside ``make signoff`` ran 862, the kit's extra rules included, on the same GDS. Both passed.

Top report lines of the ``make signoff`` run:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 712 s
   PASS  drc          3 of 3 items passed, 3748 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   setup/func/slow_1p08V_125C  0.29619 ns (at least 0), seed_valid to u_dispatcher.credit_fill[2]$_DFF_PP0_/D
   drop/VDD  0.28583 % (at most 0.96), 3.43 mV at fanout63586 (3366.27, 230.412)
   drop/VSS  0.295 % (at most 0.96), 3.54 mV at clkbuf_leaf_276_clk_core (2606.28, 286.903)
   goals: bench_cycles_per_track 40 (at most 40), bench_latency_cycles 177 (at most 180), die_area_um2 6.962e+06 (at most 7e+06)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``kf_partition``
     - ``brolga_kf``
   * - setup, slow corner
     - +0.055 ns
     - +0.296 ns
   * - hold, worst mode and corner
     - +0.036 ns
     - +0.175 ns
   * - static IR drop, VDD and VSS
     - 0.113% and 0.072%
     - 0.286% and 0.295%
   * - power on the workload
     - 14.81 mW
     - 91.69 mW
   * - lines and branches
     - 97.9% and 96.7%
     - 97.9% and 94.7%
   * - mutants, all and control
     - 96.7% and 100%
     - 86.7% and 90%
   * - cells after synthesis
     - 33,926
     - 10,430
   * - DRC and LVS
     - clean
     - clean, the partition taken as clean from its own run

Project checks
--------------

Flat timing meets setup (+0.054 ns) and hold (+0.110 ns) in every mode at both corners. The partitions' registers lie within -0.002 to +0.102 ns of the top's at the slow corner, and no port register lies more than 0.3 ns from the mean arrival. Two hit-buffer SRAM leads stay open as listed (bank 2 at 0.515 ns and bank 3 at 0.187 ns against 0.3 to 0.5 ns). The floorplan check on the same placements passes every target but the partition's starting utilisation (70.1%, listed). The physical check gives the partition 560 spare cells in 28 groups (1.21%, farthest point 148.6 um) and 63.7% decap, and the top 385 in 77 groups (1.65%, 186.6 um) and 70.0% decap.

The IR split step passed with at most 0.390% on VDD against 1.60%. That figure was too high: the check took the supply from the report's rounded millivolts, which put the partition's at 1.201 V and read its own drop as 0.196% where sign-off measures 0.113%. Commit d520379 takes the supply from the worst instance's voltage instead. Run on the same sign-off folders, the check then gives at most 0.307% on VDD and 0.256% on VSS.

.. code-block:: text

   rail  copy      partition %  top at pins %    sum %  limit %
   VDD   u_part0        0.1132         0.1933   0.3066     1.60
   VSS   u_part0        0.0721         0.1842   0.2562     1.60

Netlist simulation
------------------

Memory BIST through the TAP, clean and with two stuck cells, without delays and with sign-off's delays at the slow and fast corners, and the scan load, capture and unload of every chain in both capture windows, all pass on the release netlists and fail where they must (run record Netlist simulation of memory BIST and scan). The set took 143 s. The shift through all 46 chains of the release netlists (``scan-shift-final``) was run again with the bench of commit 5994b5d, which holds the late capture window. It passes every chain, and the partition with two scan inputs swapped and the top with its lockup latches made buffers fail chain 5, as in ``make signoff``.

Hand-off set
------------

The hand-off step wrote 20 files a level and ``SHA256SUMS`` (493 MB in all), and every hand-off SDC matched sign-off's worst setup and hold slack in each mode and corner within 1 ps, the largest difference below 0.1 ps. The checksums begin:

.. code-block:: text

   bb67336b7a7712c9  brolga_kf/brolga_kf.gds
   2c148033158594ba  brolga_kf/brolga_kf.v
   7cdc54a8e6185a09  kf_partition/kf_partition.gds
   2660846b5c0d6b29  kf_partition/kf_partition.v

``make handoff`` was run again after the release runs, at commit d520379, from 01:21 UTC. It took every view as it stood, checked each hand-off SDC against the release runs' sign-off (36 comparisons, every one within 1 ps), and wrote the same checksums for the GDS and netlists. ``make ir-split`` on the release runs' folders gave the figures above.

Not run or open
---------------

The partition's starting utilisation, the two SRAM leads and the inner supply taps stay open in ``signoff/pending``. The top's timing views use the flow's nominal extraction at every corner. The hand-off SDC comparison reads only the worst setup and hold path of each mode and corner. The integration notes list these with their effect on the chip.
