First sign-off of the finished partition
========================================

The partition was built from a fresh synthesis of the current RTL through every stage to a filled GDS with the scripts of commit b8aab90, and sign-off then ran once in full on ``final.def`` and ``final.gds`` (26 minutes with eight jobs). The verdict is SIGNOFF FAIL. Layout, LVS, equivalence, the power grid, IR drop, antennas and routing pass, and DRC fails on density rules alone.

::

    PASS  lvs          10 of 10 items passed, 427 s
    PASS  equiv        6 of 6 items passed, 971 s
    PASS  ir           2 of 2 items passed, 1170 s
    PASS  routing      6 of 6 items passed, 1264 s
    FAIL  drc          3 of 11 items passed, 1411 s
    FAIL  slack        60 of 63 items passed, 1032 s
    FAIL  electrical   27 of 28 items passed, 1031 s
    FAIL  parasitics   0 of 3 items passed, 1032 s
    FAIL  gatesim      0 of 18 items passed, 1226 s
    figures: synth_cells=33391 cell_area_um2=7.4706e+05 power_mw=15.763 setup_slack_ns=-0.079365 hold_slack_ns=-0.011837

Finishing stages
----------------

The placement stage now puts a buffer (``sg13g2_buf_2``) on each of the 169 output ports that switch. Spare cells are placed after the clock tree's repair, because the tree builder stops at a spare flop held by dont_touch and its reports would count the spare flops as sinks without a clock. There are 35 groups on a 7 x 5 grid, 202 x 172 um apart, each of 16 cells (inverters, NAND, NOR, AOI, OAI, a multiplexer, an XOR, a buffer and two flops) with every input held low by tie cells of fanout 6. A group that falls on a map bank is moved to the nearest side of its halo.

Decap is placed at the end of global routing, so that the detailed router sees it. The row gaps are filled with ``sg13g2_decap_8`` and ``sg13g2_decap_4``, and one decap cell in four is then taken out again, because the detailed placer treats the decap as fixed and the routed repair needs room for its buffers and larger cells. After detailed routing the rest of each gap is closed with plain fill cells, and metal fill is added on Metal1 to TopMetal1 by the platform's fill rules. The GDS is merged with KLayout from the DEF, the kit's cell layouts and the SRAM's layout. IHP's pin shapes are on datatype 2, so no pins are copied to another datatype.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routing of the partition (b0e9d9a)
     - This run (b8aab90)
   * - Placed utilisation
     - 69.8%
     - 70.1%
   * - Instances without fill and decap
     - 43,890
     - 45,940, of them 560 spare cells (1.22%)
   * - Farthest point of the die from a spare group
     - no spares
     - 193.3 um
   * - Decap share of the free row sites
     - none
     - 68.1% (155,492 of 228,404 um2)
   * - Global route overflow after antenna repair
     - 3,032 tracks
     - 4,759 tracks, 2.4% of the die above 100%
   * - Router violations
     - 0
     - 0
   * - Flow slack on the nominal extraction, slow setup and fast hold
     - +0.272 ns, +0.136 ns
     - +0.155 ns, +0.119 ns after fill
   * - Sign-off setup and hold
     - +0.090 ns, +0.024 ns
     - -0.079 ns, -0.012 ns

Slack was read after each step. The spares left the slow setup at +0.220 ns and the fast hold at +0.099 ns after the tree, the decap left the global route's figures unchanged (+0.058 ns and +0.101 ns), and fill moved the routed figures by 11 ps of setup and 2 ps of hold.

Misses
------

Each miss stands in the pending list with its figure.

- Setup misses by 0.079 ns in ``func`` and ``mbist`` at the slow corner, on 10 endpoints in the lane's multiply-accumulate. The first detailed route read -0.497 ns on the flow's raised extraction, and the routed repair stopped at -0.021 ns in its fourth round, short of the 0.05 ns margin that it aims at. The previous run, with no decap in the rows, reached +0.090 ns.
- Hold misses by 0.012 ns in ``scan_shift`` at the fast corner, from ``scan_in[3]`` to the ``SCD`` pin of its chain's first flop, which the port reaches with no buffer.
- The electrical check now finds 21 input ports (``rst_core_n``, ``scan_in[0]`` and 19 more) that meet logic with no buffer. The output ports that it named before are buffered.
- One net, ``spare_5_1_low4``, has no complete parasitics at any corner. It is a spare group's tie net, which the routing check and LVS find connected.
- Metal2 to Metal5 stay below the kit's global density of 35% (19.7%, 25.8%, 25.0% and 28.6%), and Metal2 to Metal4 below 25% in some windows of 800 um. The platform's fill rules place 5 x 2 um shapes at least 1 um from any wire, which find little room between the signal tracks. A trial with shapes down to 2 x 1 um, 0.42 um from wires and 0.6 um apart, added 11.2%, 9.1%, 15.7% and 24.0% of the die on Metal2 to Metal5 against 2.8%, 3.6%, 5.3% and 13.0%, which would still leave Metal2 and Metal3 under 35%. Activ (39.0%), GatPoly (19.3%), Metal1 (39.5%) and TopMetal1 (46.7%) meet their limits.
- TopMetal2 is empty (against 25%), since it belongs to the top's supply straps over the partition.
- Every gate-level simulation stops at cycle 0, on the synthesized and the final netlist alike, on the unique case at line 114 of the BIST engine in the top's hit buffer, which the bench keeps as RTL. Its one-hot phase is random or all ones before reset. This is not a fault of the layout.
- The record check finds no row for the partition in the run table of sign-off's figures, which a run with ``--record`` writes.

Not run or unchecked
--------------------

- The stricter antenna deck was not run on this GDS.
- The abstract and the three timing views of the finished layout are written from the nominal extraction, not from each corner's raised or lowered one.
- The scan shift simulation was not run on the final netlist, and the spare flops are on no chain.
- The spare and decap check was seen to fail on the finished DEF with its decap and spare cells removed, with three misses.
