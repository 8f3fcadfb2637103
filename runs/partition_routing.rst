Routing of the partition
========================

The partition was taken from its placed database, as it stood at commit 9d9df4f (40,344 instances, 69.8% of the rows), through the clock tree, repair, global route with antenna repair and detailed route. The scripts are those of commit b0e9d9a, and every figure below is from that commit unless its row names another. The routed partition has no router violation and no antenna violation, and sign-off's slack check passes in every mode at all three corners on its own extraction.

::

    route, extracted: slow setup wns 0.272 ns, tns 0.000 ns, hold wns 0.357 ns, tns 0.000 ns
    route, extracted: fast setup wns 1.239 ns, tns 0.000 ns, hold wns 0.136 ns, tns 0.000 ns
    [INFO DRT-0199]   Number of violations = 0.
    PASS  slack        63 of 63 items passed
    PASS  clocks       15 of 15 items passed
    figures: period_ns=6.4 setup_slack_ns=0.090079 hold_slack_ns=0.024227

Clock tree
----------

The tree is built over the flops and clock gates with clusters of at most 8 sinks and a skew bound of 0.1 ns. The map SRAMs' clock pins are taken off the clock net first. Each SRAM then gets one buffer in front of its two clock pins, fed from an ungated net of the tree within 600 um of the pin, whose arrival brings the SRAM's clock 0.4 ns ahead of the mean of the flops that drive or capture its pins. The likeliest 16 nets and three buffer sizes are each timed, and the nearest is kept. Arrivals are at the slow corner on estimated wires, after repair.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Clock arrival (ns)
     - Flops around it (ns)
     - Lead on their mean (ns)
   * - 5,411 flops
     - 1.334 to 1.472, mean 1.404
     - 
     - 
   * - ``u_map.g_bank[0]``
     - 1.038
     - 1.416 to 1.463
     - 0.410
   * - ``u_map.g_bank[1]``
     - 1.028
     - 1.411 to 1.440
     - 0.395
   * - ``u_map.g_bank[2]``
     - 0.982
     - 1.337 to 1.421
     - 0.398
   * - ``u_map.g_bank[3]``
     - 1.004
     - 1.406 to 1.448
     - 0.414

The tree holds 1,224 buffers in 7 levels, with 111 ps of skew by the builder's count. Sign-off's clock check reads an insertion delay of 1.369 ns at the slow corner, a skew of 0.211 ns, a port skew of 0.108 ns and a clock slew of 59 ps, and passes. A search within 400 um left the fourth bank at a lead of 0.268 ns, because the tree's levels near it arrive at 0.99 and 1.20 ns, so the search now reaches 600 um.

Slack and repair
----------------

After the tree the constraints are read again with the clock tree built, so that the port budgets count from the propagated clocks. Setup and hold are repaired at the slow and fast corners together, with a hold margin of 0.1 ns, and no buffers are added against crosstalk. Global route repairs again wherever hold has less than its margin or setup misses.

The first routed partition (commit 6d7fd38) read +0.085 ns of setup on the router's extraction but -0.331 ns at sign-off. The same timer gives -0.330 ns on sign-off's parasitics, so the whole difference lay in the wires. Sign-off reads the slow corner with the maximum RC, about 11% over the nominal extraction that the flow had used, and the late paths through the lane's multipliers pass weak cells that drive up to 141 fF:

::

     5  140.9084    0.7812    0.9206    4.3453 v rebuffer41398/Y (sg13g2_inv_1)
     2   88.7697    1.1979    1.2798    5.6251 ^ remap43277/Y (sg13g2_a21oi_1)
     3   82.7330    0.9224    1.1640    6.7890 v _52686_/Y (sg13g2_o21ai_1)
                                       -0.3306   slack (VIOLATED)

Every stage from the tree on now estimates the slow corner's wires at 1.11 times and the fast corner's at 0.89 times the platform's values. After detailed routing the slow corner is read from an extraction whose capacitance is raised by 11%, and setup is repaired in rounds with an incremental reroute until it stops gaining. One repair call on routed wires changes only a few cells, and the first stopped at -0.215 ns, while repeated rounds reached -0.073 ns. The corner factors of the estimates are left off in that stage, because with them the rounds stalled at -0.310 ns, the raise being counted twice on the nets that the repair changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Routed setup, flow (ns)
     - Sign-off setup (ns)
     - Sign-off hold (ns)
     - Endpoints that miss
   * - Nominal wires, one repair on the nominal extraction (6d7fd38)
     - +0.085
     - -0.331
     - met
     - 96
   * - Corner wires, one repair on the raised extraction
     - +0.062
     - -0.149
     - met
     - 56
   * - Repair repeated while it gains
     - +0.169
     - -0.093
     - +0.044
     - 8
   * - Branch search to 600 um (b0e9d9a)
     - +0.272
     - +0.090
     - +0.024
     - 0

The least hold slack is in the scan shift mode at the fast corner. In the functional mode it is +0.126 ns at the fast corner.

Global route
------------

Signals route on Metal2 to Metal5. The capacity of Metal2 is cut by 0.65, Metal3 by 0.5 and Metal4 and Metal5 by 0.15, to leave room for pin access. Global route does not reach zero overflow against that capacity. It ends with every overfull edge still having free tracks, and with no edge short of tracks:

::

    [INFO GRT-9038] Overflow: 3761 tracks on 3135 gcell edges, 0 edges short of tracks.
    [INFO GRT-9011] Tightest area (806.4, 504.0) (835.2, 532.8) um: 108% of what detailed routing can fill; 1.2% of the die is above 100%.
    [INFO GRT-9010] 2084 gcell edges exceed the adjusted capacity by 3032 tracks; all have free tracks.

The last line is the route after the repair at global route. The router's routability check on the tree of commit 6d7fd38 found that the design will route, with no spot above 115%. Every overfull edge lies in one band over the middle of the lane, from x = 500 to 1,150 um and y = 300 to 650 um, at most 7 tracks over on one edge, and none near a map bank. The cells there fill only 57% of the rows, so the demand comes from the lane's wiring crossing the band, not from packed cells. Detailed routing was started on that evidence. It reached no violation in its sixth iteration, and again after the routed repair.

Each change below was judged at global route on the tree of commit 6d7fd38. Lower cuts only moved the overflow into a reading of free tracks, and both placement changes made it worse, so the cuts stay as they are and the band is left to detailed routing.

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow (tracks)
     - Die above 100% of routable
   * - Cuts 0.65, 0.5, 0.15, 0.15 on Metal2 to Metal5
     - 3,601
     - 1.0%
   * - Metal3 cut 0.3
     - 2,300
     - 2.0%
   * - Metal2 cut 0.5, Metal3 cut 0.3
     - 839
     - 2.3%
   * - 0.3 on every layer
     - 1,264
     - 2.0%
   * - One site of padding on both sides of the 8,862 cells in overfull gcells
     - 3,801
     - not read
   * - Incremental routability-driven placement (outside the flow)
     - 2,839
     - 3.4%

Antenna repair after global route added 2 diodes, and the detailed router cured the violations of its own wires. The routed partition holds 8 diodes, and ``check_antennas`` finds no violation.

Size
----

The stages after placement add 3,546 instances and 51,785 um2 of cells. The routed partition holds 43,890 instances and 732,791 um2 of cells, 75.1% of its rows.

Not run and open
----------------

- Sign-off ran only its slack, electrical and clocks checks, on the routed DEF through a configuration in the build folder. Routing, antenna, DRC, LVS, power, IR and equivalence were not run on the routed partition.
- The electrical check fails on 11 output ports (``mbist_done``, ``part_busy``, ``res_data[114]`` and others) whose flop also feeds its own enable logic with no buffer at the port. That net is the placement's, and the routed stages leave it as placed.
- Global route misses the bar of no overflow, with the reading above. The flow's setup repair at global route gives +0.017 ns against the estimate, and the first detailed route reads -0.324 ns, so the detours in the overfull band cost about 0.34 ns, which the routed repair recovers.
- The fast corner's hold is repaired on wires estimated at 0.89 times the platform's values. Sign-off's hold slack of +0.024 ns in scan shift is below the 0.1 ns margin that the repair aims at.
- No decap, fill or spare cells are placed yet, and the scan chains were not simulated again after the repairs of these stages.
