First sign-off of the finished partition
========================================

The partition was built from a fresh synthesis of the current RTL through every stage to a filled GDS, and sign-off ran in full on ``final.def`` and ``final.gds``, first with the scripts of commit b8aab90 and again with those of commit 59abb94 (26 minutes each with eight jobs). The third layout, from the scripts of commit 3a873b7, was judged by the slack, electrical, parasitics and DRC checks alone. Layout, LVS, equivalence, the power grid, IR drop, antennas, routing, the bench, coverage and mutants pass in both full runs.

.. list-table::
   :header-rows: 1

   * - Check
     - b8aab90 (full)
     - 59abb94 (full)
     - 3a873b7 (four checks)
   * - setup, slow corner
     - -0.079 ns, 10 endpoints
     - -0.186 ns, 2 endpoints
     - +0.066 ns
   * - hold, fast corner
     - -0.012 ns in ``scan_shift``
     - PASS
     - +0.056 ns
   * - port buffers
     - 21 input ports without one
     - 10 scan outputs without one
     - PASS
   * - parasitics
     - 1 net incomplete
     - PASS
     - PASS
   * - DRC
     - density of Metal2 to Metal5 and TopMetal2, Metal2 to Metal4 in 800 um windows
     - density of Metal2, Metal3 and TopMetal2
     - density of Metal2 to Metal5 and TopMetal2, Metal2 to Metal4 in 800 um windows
   * - gate-level simulation
     - 0 of 18
     - 0 of 18
     - not run

::

    PASS  lvs          10 of 10 items passed, 1006 s
    PASS  equiv        6 of 6 items passed, 560 s
    PASS  ir           2 of 2 items passed, 1340 s
    PASS  routing      6 of 6 items passed, 1129 s
    FAIL  drc          3 of 7 items passed, 1565 s
    FAIL  slack        61 of 64 items passed, 983 s
    SIGNOFF FAIL kf_partition (not signed off): 23 passed; failed: drc, parasitics, slack; open: gatesim, electrical, record

These are the lines of the second full run. Its parasitics failure is the pending row of the first run, under which nothing failed any more. The third layout's run ended as follows, its failures being the rows of the earlier misses, which it cleared:

::

    OPEN  drc          3 of 11 items passed, 995 s
    FAIL  slack        63 of 65 items passed, 120 s
            fail pending/setup/*/slow_1p08V_125C: nothing fails under the pending row
    figures: period_ns=6.4 setup_slack_ns=0.066168 hold_slack_ns=0.056249

Finishing stages
----------------

The placement stage puts a buffer (``sg13g2_buf_2``) on every port that switches: 163 inputs and 169 outputs by the port buffering, and the 10 scan outputs by hand, since they are constant under the functional case analysis and the port buffering skips them. Spare cells are placed after the clock tree's repair, because the tree builder stops at a spare flop held by dont_touch and its reports would count the spare flops as sinks without a clock. There are 35 groups on a 7 x 5 grid, 202 x 172 um apart, each of 16 cells (inverters, NAND, NOR, AOI, OAI, a multiplexer, an XOR, a buffer and two flops) with every input held low by tie cells of fanout 6. A group that falls on a map bank is moved to the nearest side of its halo.

Decap is placed at the end of global routing, so that the detailed router sees it. The row gaps are filled with ``sg13g2_decap_8`` and ``sg13g2_decap_4``, and one decap cell in four is then taken out again, because the detailed placer treats the decap as fixed and the routed repair needs room for its buffers and larger cells. After detailed routing the rest of each gap is closed with plain fill cells, and metal fill is added on Metal1 to TopMetal1. The GDS is merged with KLayout from the DEF, the kit's cell layouts and the SRAM's layout. IHP's pin shapes are on datatype 2, so no pins are copied to another datatype.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routing of the partition (b0e9d9a)
     - 3a873b7
   * - Placed utilisation
     - 69.8%
     - 70.1%
   * - Instances without fill and decap
     - 43,890
     - 46,875, of them 560 spare cells (1.19%)
   * - Farthest point of the die from a spare group
     - no spares
     - 193.1 um
   * - Decap share of the free row sites
     - none
     - 64.6% (141,068 of 218,298 um2)
   * - Global route overflow after antenna repair
     - 3,032 tracks
     - 1,918 tracks, no edge short of tracks
   * - Router violations
     - 0
     - 0
   * - Flow slack on the nominal extraction, slow setup and fast hold
     - +0.272 ns, +0.136 ns
     - +0.285 ns, +0.118 ns after fill

Slack was read after each step. In the run of b8aab90 the spares left the slow setup at +0.220 ns and the fast hold at +0.099 ns after the tree, the decap left the global route's figures unchanged (+0.058 ns and +0.101 ns), and fill moved the routed figures by 11 ps of setup and 2 ps of hold on the flow's extraction.

Setup
-----

In the first run the first detailed route read -0.497 ns on the flow's raised extraction, and the routed repair stopped at -0.021 ns, so sign-off read -0.079 ns on 10 endpoints in the lane's multiply-accumulate. Global route now repairs until setup holds 0.2 ns wherever it is below the routed repair's margin, and the routed repair aims at 0.15 ns in up to 10 rounds. The first detailed route then reads -0.238 ns and the repair reaches +0.135 ns.

The second run filled Metal2 to Metal5 with shapes 0.42 um from the wires. Its flow read +0.051 ns on the raised extraction and sign-off read -0.186 ns, a gap of 0.24 ns against 0.06 ns in the first run, on a path whose weak cells drive up to 105 fF:

::

     2  104.9774    1.3562    1.2471    5.6737 ^ _53977_/Y (sg13g2_a21oi_1)
     2   78.4494    0.9096    1.1912    6.8649 v _53978_/Y (sg13g2_o21ai_1)
                                       -0.1865   slack (VIOLATED)

The flow's extraction does not see the fill, so the fill is kept 1 um from the wires, as in the platform's rules, and only its shapes go down to 1 um.

Density
-------

The platform's fill rules place 5 x 2 um shapes at least 1 um from any wire, which find little room between the signal tracks. Shapes down to 1 um, 0.6 um apart, add some density, and fill 0.42 um from the wires, which the kit's own filler allows and DRC passed, would add more at the cost in setup above.

.. list-table:: Global density
   :header-rows: 1

   * - Layer
     - b8aab90, platform's rules
     - 59abb94, 0.42 um from wires
     - 3a873b7, 1 um from wires
   * - Metal2
     - 19.7%
     - 29.1%
     - 20.6%
   * - Metal3
     - 25.8%
     - 31.8%
     - 25.3%
   * - Metal4
     - 25.0%
     - 35.8%
     - 27.7%
   * - Metal5
     - 28.6%
     - 39.8%
     - 32.0%

Activ (39.0%), GatPoly (19.1%), Metal1 (39.3%) and TopMetal1 (46.7%) meet their limits. TopMetal2 is empty (against 25%), since it belongs to the top's supply straps over the partition. Metal2 and Metal3 stay under the global 35% even with the closer fill, so the routing itself must leave more room to fill before the density rules can pass.

Other misses
------------

- Every gate-level simulation stops at cycle 0, on the synthesized and the final netlist alike, on the unique case of the BIST engine in the top's hit buffer, which the bench keeps as RTL. Its one-hot phase is random or all ones before reset. This is not a fault of the layout.
- The record check finds no row for the partition in the run table of sign-off's figures, which a run with ``--record`` writes.

Not run or unchecked
--------------------

- The last layout was not run through the whole sign-off. Its gate-level simulation, LVS, equivalence, routing, IR drop and the other checks stand on the two full runs before it.
- The densities of the third layout and the second's are read with KLayout outside sign-off, and the first's from sign-off's density report.
- The stricter antenna deck was not run on any of these GDS files.
- The abstract and the three timing views of the finished layout are written from the nominal extraction, not from each corner's raised or lowered one.
- The scan shift simulation was not run on the final netlist, and the spare flops are on no chain.
- The spare and decap check was seen to fail on the finished DEF with its decap and spare cells removed, with three misses.

Gate-level runs after the BIST engine's case
--------------------------------------------

Commit bfacbe4 turned the BIST engine's unique case on its one-hot phase into a plain case, since the gate-level runs start every register from a random or all-ones state and the unique check fired before reset. Sign-off's gate-level check was then run alone on the partition's synthesized and final netlists of commit 3a873b7, with the rest of the block as RTL.

::

    FAIL  gatesim      18 of 19 items passed, 335 s
            fail pending/*: nothing fails under the pending row kf_partition:gatesim:*: remove the row

All 18 runs (nine bench runs on each netlist) pass, and the pending row was removed. The top's gate-level runs wait for its final netlist.
