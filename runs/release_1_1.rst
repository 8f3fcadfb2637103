Release 1.1
===========

Release 1.1 was built by ``make signoff``, run once as a single command on a clean clone of commit 0309d59 into an empty build folder, from 05:11 to 07:45 UTC (2 h 34 min), with sign-off on six cores. It rebuilt both levels from their RTL, matched the rebuilt release 1.0 files against ``runs/release_1_0.sha256``, ran the taps stage on the finished release 1.0 top, ran the sign-off command in full on each level with ``--record``, then flat timing, clock levels, the IR split and the hand-off set. Both levels end SIGNOFF PASS. The sign-off command then ran ``--release`` on the same build, first on the partition and then on the top, and ``make handoff`` was run again with the endpoint comparison of the hand-off SDC.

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

The build of both levels took 24 minutes (05:11 to 05:35), the partition's sign-off 37 minutes and the top's 91, most of it in DRC. ``--record`` left ``runs/signoff.csv`` unchanged, since it holds no IR figure and every figure that it holds is the same as release 1.0's.

The change
----------

On each long edge of release 1.0 the outermost TopMetal2 strap belongs to one rail, VSS on the south and VDD on the north, and the taps that sign-off's IR analysis fed lay on each rail's outermost strap at the three channels. The south VDD taps and the north VSS taps lay behind the other rail's strap, and no tap touched the die edge, where the abstract blocks TopMetal2. A chip strap could not reach them.

The taps stage (``flow/brolga_kf/taps.tcl``) reads the finished release 1.0 database, after the last repair on sign-off's extraction and the fill, cuts the outermost strap of each long edge with a 22 um gap at each channel, and adds the twelve taps as wires and pins of their rails. Each tap is 12 um wide, runs from the die edge across its own rail's strap, and lies over its rail's TopMetal1 strap of the channel pair, 8 um from the other rail's tap. It then checks that each piece of a cut strap keeps TopVia2 arrays onto its rail's TopMetal1 straps and that both rails are in one piece, and writes the database, DEF, netlist, merged GDS, abstract, spare map and timing views into ``build/brolga_kf/taps``.

.. code-block:: text

   checksums: 14 of 14 files match runs/release_1_0.sha256
   taps: south edge, outermost strap VSS at y 9.12 to 21.12, next VDD
   taps: north edge, outermost strap VDD at y 1149.12 to 1161.12, next VSS
   taps: VSS south piece x 0.00 to 1478.64, 13 cuts onto TopMetal1
   taps: VSS south piece x 1500.64 to 2943.60, 12 cuts onto TopMetal1
   taps: VDD north piece x 4410.56 to 5900.00, 13 cuts onto TopMetal1
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The netlist that the stage writes is the release 1.0 netlist byte for byte (``2c148033...``). The taps stage of this run and a trial of the same stage on the release 1.0 build of commit 470d005 gave the same DEF and GDS byte for byte.

.. image:: ../doc/images/brolga_kf_taps_final.png
   :width: 1000
   :alt: TopMetal2 of the finished top of release 1.1, the straps with the twelve taps at the three channels of both long edges

.. image:: ../doc/images/brolga_kf_taps_edges.png
   :width: 800
   :alt: TopMetal1, TopVia2 and TopMetal2 alone at the middle channel, the north edge above the south edge

The first picture is the TopMetal2 of the finished top alone, 2.95 um a pixel, with the taps as short stubs at the three channels of each long edge. The second holds the two top metals and the vias between them at the middle channel, 120 x 60 um of each long edge, the north edge above the south edge. Both come from ``make readme-taps-picture`` on the GDS of this run.

Checksum check
--------------

The stage starts only when the release 1.0 files that carry no write time (final DEF, database and netlist, abstract and the three timing views of both levels) match their checksums, which ``make release-1-0-checksums`` wrote from the release 1.0 build of commit 470d005. Those of the netlists, abstracts and views equal the release 1.0 hand-off set's ``SHA256SUMS``. The GDS files are left out, because those of release 1.0 carry their write time in their headers. The check was seen to fail on the real inputs with the top's netlist changed by one comment line:

.. code-block:: text

   MISS brolga_kf/final.v: built 1b2305770e258cac, recorded 2c148033158594ba
   checksums: 13 of 14 files match runs/release_1_0.sha256

``make test-check-release-1-0``, a CI step, shows it failing on a changed file, a missing file and a list it cannot read.

Report lines before and after
-----------------------------

Release 1.0 is the top sign-off of ``make signoff`` at commit 470d005, release 1.1 that of this run.

.. code-block:: text

   release 1.0
   drop/VDD  0.28583 % (at most 0.96), 3.43 mV at fanout63586 (3366.27, 230.412)
   drop/VSS  0.295 % (at most 0.96), 3.54 mV at clkbuf_leaf_276_clk_core (2606.28, 286.903)
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   setup/func/slow_1p08V_125C  0.29619 ns (at least 0), seed_valid to u_dispatcher.credit_fill[2]$_DFF_PP0_/D

   release 1.1
   drop/VDD  0.3215 % (at most 0.96), 3.86 mV at fanout63586 (3366.27, 230.412)
   drop/VSS  0.33417 % (at most 0.96), 4.01 mV at clkbuf_leaf_276_clk_core (2606.28, 286.903)
   PASS  drc          3 of 3 items passed        (ran 862 KLayout rules, density)
   PASS  lvs          11 of 11 items passed
   PASS  frozen       19 of 19 items passed      (ports, netlist, clock_tree, placement, base_layers, pin_order, outline,
                                                  Metal1 to TopVia2: 0 changes each)
   setup/func/slow_1p08V_125C  0.29619 ns (at least 0), seed_valid to u_dispatcher.credit_fill[2]$_DFF_PP0_/D
   hold/func/fast_1p32V_m40C   0.1751 ns (at least 0), ahb_haddr[2] to u_bridge.pending_addr[0]$_DFFE_PP0P_/D

.. list-table:: Top, release 1.0 against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - IR drop, VDD, worst at ``fanout63586`` (3,366.27, 230.41) um
     - 0.286% (3.43 mV)
     - 0.322% (3.86 mV)
   * - IR drop, VSS, worst at ``clkbuf_leaf_276_clk_core`` (2,606.28, 286.90) um
     - 0.295% (3.54 mV)
     - 0.334% (4.01 mV)
   * - IR drop summed over both levels, VDD and VSS
     - 0.307% and 0.256%
     - 0.345% and 0.293%
   * - setup, slow corner
     - +0.296 ns
     - +0.296 ns
   * - hold, worst mode and corner
     - +0.175 ns
     - +0.175 ns
   * - DRC (862 rules) and LVS
     - clean
     - clean
   * - frozen against release 1.0
     - not run
     - 19 of 19 items, 0 cells added, removed, resized or moved, 2 nets rerouted (VDD and VSS)

The feed now runs from the die edge through the taps to the first TopMetal1 pair, which puts about 0.04 points on each rail, with the worst points where they were. Every slack of the top's sign-off is the same to the report's fourth decimal, because sign-off's extraction of the signal wires did not change. The partition's layout and views are those of release 1.0 byte for byte, its GDS apart, whose headers now carry zero time stamps.

Top timing views
----------------

Release 1.0 timed the top's three views on the flow's nominal extraction. Release 1.1 times each on sign-off's extraction of its corner, in a session of its own. ``scripts/view_arcs.py`` sets the first table value of some port arcs side by side (ns):

.. code-block:: text

   slow         port           clock      arc            table              before    after   change
                trk_valid      clk_core   rising_edge    cell_rise          3.2438   3.3120  +0.0682
                hit0_ready     clk_core   rising_edge    cell_rise          4.0659   4.2993  +0.2334
                hit0_valid     clk_core   hold_rising    rise_constraint    0.9327   1.0426  +0.1099
                tap_tdo        tck        falling_edge   cell_rise          1.1058   1.1350  +0.0293
   fast         trk_valid      clk_core   rising_edge    cell_rise          1.3829   1.3834  +0.0005
                hit0_ready     clk_core   rising_edge    cell_rise          1.7018   1.6772  -0.0247
                hit0_valid     clk_core   setup_rising   rise_constraint    0.2694   0.1854  -0.0840
                seed_valid     clk_core   hold_rising    rise_constraint    0.3091   0.3313  +0.0222

The slow arcs grow by up to 0.23 ns on sign-off's slow extraction, and some fast setup constraints shrink, as the nominal extraction overstated the fast wires.

Release runs
------------

The release runs were made on the same build with the checkout brought to commit 6a68165, which adds the endpoint comparison of the hand-off SDC and the testbench's slower-fabric part of the configuration run to commit 0309d59, and changes no layout, constraint or sign-off file. ``make signoff``'s own reports were kept in ``build/signoff_make``.

.. code-block:: text

   signoff run signoff/kf_partition.toml --release -j 6      07:48 to 08:13 UTC
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kf_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. code-block:: text

   signoff run signoff/brolga_kf.toml --release -j 6         08:13 to 08:47 UTC
   PASS  frozen       19 of 19 items passed, 129 s
   PASS  lvs          11 of 11 items passed, 552 s
   PASS  drc          3 of 3 items passed, 1659 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS brolga_kf: 32 passed; not applicable: rebuilt, faults

Both release runs read their figures back within 2% of ``runs/signoff.csv`` (the record check), and the top's levels check read the partition's release report. The top's release DRC ran 590 rules, and the run inside ``make signoff`` ran 862, the kit's extra rules included, on the same GDS. Both passed. The top's release run has one check more than in ``make signoff``, the record check, which ``--record`` leaves out.

The mutant checks of the release runs, with the new configuration run, catch at the top 26 of 30 mutants and 19 of 20 in control logic (86.7% and 95%; ``make signoff``: 86.7% and 90%), and at the partition 29 of 30 and 20 of 20 (96.7% and 100%), on the default seed. Coverage stays at 97.9% of lines and 96.7% of branches in the partition and 97.9% and 94.7% at the top.

Project checks and hand-off
---------------------------

Flat timing meets setup (+0.054 ns) and hold (+0.110 ns) in every mode at both corners, and the clock levels check gives the same arrivals as release 1.0 (mean 2.412 ns slow over all 24,791 registers, the two hit-buffer SRAM leads at 0.515 and 0.187 ns, listed). The physical check of the finished top (``check-physical-taps``) gives 385 spare cells in 77 groups (1.65%, farthest point 186.6 um) and 70.0% decap, as release 1.0. The IR split adds each partition's own drop to the top's at its pins:

.. code-block:: text

   PASS ir_split_u_part0_VDD: 0.1132% inside and 0.2321% at its pins, 0.3453% against 1.60%
   PASS ir_split_u_part3_VSS: 0.0721% inside and 0.2207% at its pins, 0.2928% against 1.60%

The hand-off step of ``make signoff`` wrote 20 files a level and ``SHA256SUMS``, with the worst-path comparison of the hand-off SDC, every one of the 36 within 1 ps. The netlists and the partition's views are those of release 1.0:

.. code-block:: text

   4c764037f7dda985  brolga_kf/brolga_kf.gds
   1d22ea06af58718b  brolga_kf/brolga_kf.lef
   2c148033158594ba  brolga_kf/brolga_kf.v
   dc0a45455fa2c45b  kf_partition/kf_partition.gds
   2660846b5c0d6b29  kf_partition/kf_partition.v

``make handoff`` was run again after the release runs, with the checkout at commit 6a68165, from 08:53 to 08:56 UTC. It took every view as it stood and compared each hand-off SDC endpoint by endpoint with the project's own SDC in one timing session (run record Hand-off SDC timed endpoint by endpoint). All 36 comparisons of the 18 files passed, with no slack more than 0.0 ps apart and no endpoint timed under one SDC only, and the checksums of the GDS files, netlists and abstracts stayed as above.

.. code-block:: text

   level          mode       corner setup_ends   project  hand-off hold_ends   project  hand-off  diff_ps one_sdc
   kf_partition   func       slow        13733   +0.0547   +0.0547     13730   +0.3458   +0.3458     +0.0       0
   brolga_kf      func       slow         9497   +0.2962   +0.2962      9362   +0.5690   +0.5690     +0.0       0
   brolga_kf      func       fast         9497   +1.5373   +1.5373      9362   +0.1751   +0.1751     +0.0       0

CI (``.ci/run`` on a clean clone of commit 6a68165, with an empty home folder) passed all 23 steps in 13 min 48 s, on a machine that the top's sign-off DRC shared.

Not run or open
---------------

The partition's starting utilisation and the two hit-buffer SRAM leads stay open in ``signoff/pending``. The frozen check compares the finished top with the release 1.0 DEF, not its database, because sign-off's OpenROAD reads no database of the flow's newer schema; the DEF holds the same cells, nets, wires, vias and pins. The integration notes list the known weaknesses with their effect on the chip.
