Make signoff at commit 1627f50
==============================

``make signoff`` was run once, as a single command, on a clean clone of commit 1627f50 into an empty build folder. It rebuilt both levels from their RTL to filled, merged GDS, repaired the finished top on sign-off's own extraction, ran the sign-off command in full on each level with ``--record``, then flat timing, clock levels, the IR split and the hand-off set. It started at 17:34 and ended at 19:44 UTC (2 h 10 min), with sign-off on six cores. Both levels end SIGNOFF PASS.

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

Report lines of the top's run:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1230 s
   PASS  drc          3 of 3 items passed, 4178 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   setup/func/slow_1p08V_125C  0.29619 ns (at least 0), seed_valid to u_dispatcher.credit_fill[2]$_DFF_PP0_/D
   hold/func/fast_1p32V_m40C   0.1751 ns (at least 0), ahb_haddr[2] to u_bridge.pending_addr[0]$_DFFE_PP0P_/D
   drop/VDD  0.28583 % (at most 0.96), 3.43 mV at fanout63586 (3366.27, 230.412)
   drop/VSS  0.295 % (at most 0.96), 3.54 mV at clkbuf_leaf_276_clk_core (2606.28, 286.903)
   goals: bench_cycles_per_track 40 (at most 40), bench_latency_cycles 177 (at most 180), die_area_um2 6.962e+06 (at most 7e+06)
   levels: kf_partition build/signoff/kf_partition/report.json says PASS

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

The project's own checks of the same run pass: flat timing meets setup (+0.054 ns) and hold (+0.110 ns) in every mode at both corners, the partitions' registers lie within -0.002 to +0.102 ns of the top's at the slow corner, no port register lies more than 0.3 ns from the mean arrival, and the IR split is at most 0.390% against 1.60%. Two hit-buffer SRAM leads stay open as listed (bank 2 at 0.515 ns and bank 3 at 0.187 ns against 0.3 to 0.5 ns), and the partition's starting utilisation stays at 70.1%. The hand-off set was built and each of its SDC files matched sign-off's worst setup and hold within 1 ps in a plain timing session.

``runs/signoff.csv`` holds the figures that both runs wrote. ``signoff run --release`` was not run.
