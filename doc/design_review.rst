Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. Each finding below is a failing case that was worked through by hand, with the fix that the plan then took. A second set of cases (S1 to S5) was found later by reading the plan and the requirements. The top corridor over the partitions, a later change to the floorplan, was reviewed in the same way from the requirements, the plan and the changed floorplan text, and its cases are C1 to C6. The corridor was taken out again at commit 5618413, when the top logic band was made taller, so C1 and C3 to C5 no longer apply. The change of the result queue to one entry a partition and the floorplan with the taller top logic band, with the fill and shift-mode constraint changes that followed them, were reviewed in the same way from the requirements, the plan and the changed documents, and their cases are D1 to D8. The supply taps of release 1.1 were reviewed from the requirements, the plan's changes for release 1.1 and the integration notes of release 1.0, and their cases are R14 and R15. The area recovery of release 1.2 was reviewed from the requirements and the plan's changes for release 1.2, and its cases are R16 to R18. The last column names the test or run that shows the fix, and says where that test is not yet in place.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two seeds back to back from idle: the second is decided before the first lane's ready reaches the dispatcher, so one lane is given two tracks and a track is lost.
     - high
     - Lanes are handed out by credit, one record slot per lane, taken at acceptance, the first credit sent when the lane's reset ends.
     - bench run backpressure, latency; partition assertion on loads
   * - R2
     - A ninth seed in a burst reads its banks about 75 cycles after acceptance, after the upstream may have rewritten its slots.
     - high
     - ``seed_ready`` is high only with a free credit, so the reads are done within 24 cycles; the upstream reuses a slot no sooner than 64 cycles after acceptance.
     - bench run backpressure (slots rewritten at exactly 64 cycles, and 25 cycles after a seed that waited behind a full intake)
   * - R3
     - The update chain as first tabled needed 20 to 21 cycles, with no room for the material terms.
     - high
     - The gain products are formed while the reciprocal runs, so one multiply-add depth follows it. Update chain 17 cycles, map chain 15.
     - reference model's schedule check; bench run workload (cycles per track)
   * - R4
     - Tracks from two partitions finishing in one cycle leave out of completion order.
     - medium
     - The order between tracks is free and every track carries its event number.
     - bench scoreboard matches by event number in every run
   * - R5
     - A crossing near the grid edge clamped per neighbour gives two neighbours in one bank.
     - medium
     - The crossing itself is clamped to the grid's interior.
     - bench run layers (crossings beyond every edge)
   * - R6
     - The track had no starting position, so the first map read was at the wrong place.
     - medium
     - y and z start at the first measured y and z hits; the latency recounts to 173 cycles.
     - bench run latency (latency figure), run layers (large offsets)
   * - R7
     - A reset of either side after a BIST run produced a start edge and overwrote the SRAMs under traffic.
     - high
     - The start request is a level with a rising-edge detector in the core whose reference flop resets to 1; a start during a core reset is refused.
     - bench run reset_tap
   * - R8
     - Entering BIST while the intake drained and the lanes read the map broke the SRAM's idle-cycle rule.
     - high
     - A start closes the ports and waits until the block is empty; the wrapper holds both memory enables low around ``A_BIST_EN`` changes.
     - bench run bist; wrapper assertion
   * - R9
     - A registered ready across the partition boundary lost or repeated a result.
     - high
     - Dispatch and results use credits, the configuration bus has one access outstanding.
     - bench run backpressure (every track exactly once)
   * - R10
     - A fabric reset during a long core-side access let the old acknowledge end the next write.
     - medium
     - The core side returns a busy level, and no new request starts until busy is seen low.
     - bench run reset_fabric
   * - R11
     - The top band had fewer horizontal tracks than its buses.
     - high
     - Bank buses on Metal5 over the SRAMs, read data on an OR chain, result pins at each partition's north centre, first merge stages at the inner partitions, and one address and a 21-bit record a bank. The band of 85 um was not enough: the top logic band is 145.48 um and the partitions 60.48 um shorter, and the first merge stage keeps one entry per partition in place of four.
     - top global and detailed route in CI (83 gcell edges over the adjusted capacity with free tracks, no router violation, at commit 88ccb99)
   * - R12
     - Rail segments of top cells between SRAMs reached no strap.
     - high
     - Top TopMetal1 straps every 100 to 150 um across the hit-buffer row and both bands, Metal5 straps over the SRAMs.
     - sign-off grid and ir at the partition (pass); the top's grid is not yet checked
   * - R13
     - The middle of a channel was 430 um from the nearest spare group.
     - medium
     - Two spare groups in each channel and die-end strip.
     - spare and decap check of the finished layout (partition: 139.3 um); the top's spares are placed by its clock-tree stage (187.4 um on that layout), and its finished layout does not exist yet
   * - R14
     - The supply taps of release 1.1 drawn into the GDS alone fail sign-off's DRC and LVS, which compare the GDS with the database, and leave the IR check and the abstract on the uncut straps. Drawn in the power stage, they reach placement and the repairs on extracted wires, and the top's worst path starts under the middle south VDD tap.
     - high
     - A scripted taps stage on the finished release 1.0 database, started only when the rebuilt release 1.0 files match their recorded checksums, with sign-off's frozen check against the release 1.0 layout.
     - frozen check of the top in make signoff (19 of 19 items, no change below TopMetal2); make test-check-release-1-0 and a changed release 1.0 netlist fail the checksum check (run record Release 1.1)
   * - R15
     - The VDD and VSS taps of a channel 4 um apart, each 12 um wide, make the chip's two straps that continue them break the kit's wide-metal spacing on TopMetal2 (5 um for lines of 5 um or wider over more than 50 um).
     - high
     - The taps of a channel are 8 um apart, each over its own rail's TopMetal1 strap, and the integration notes give the chip the spacing.
     - tap table of the integration notes from the final DEF; the top's DRC on the merged GDS (run record Release 1.1)
   * - R16
     - The configuration table moved into a map bank to save its flops finds no free word, since the map fills all 1,024 words of the four banks. Even with room, a core reset must clear every table word and a read after it returns the SRAM's old word, and a BIST run leaves March data in it.
     - high
     - The table's 1,856 bits stay in flops. Only its selection is rebuilt, and the area comes from other logic and from the bands' height.
     - bench runs reset_core and config, which read the table after a core reset and after writes
   * - R17
     - Removing flops from the partition while the scan ports stay pushes the top's chains more than 10% above the mean of all chains (at 5,147 flops a partition and 46 chains, 10.1%).
     - high
     - The chain counts of both levels are chosen again from the new flop counts: nine chains a partition and six at the top, 42 scan ports.
     - the floorplan check's chain balance (9 chains within 0.2% at the partition's placement in CI); the scan shift through every chain on the final netlists is not yet run on the release 1.2 layouts
   * - R18
     - A plan that aims the partition below 62% can land outside the floorplan check's one point when the changes beat their estimates, and cannot be padded back.
     - high
     - Aim at 62.0% and trim with the band height once the cell area is measured, each row moving the figure by about 0.4 points.
     - the floorplan check's utilisation item in CI and in make signoff; the band height is not yet chosen
   * - S1
     - Lowest-numbered-first credits: a second seed 20 cycles after the first queues behind the busy lane 0 and leaves after 313 cycles while seven lanes are idle.
     - high
     - Credits are handed out in the order in which they were returned.
     - bench run latency (second seed)
   * - S2
     - Memory BIST at 156.25 MHz with ``test_mode`` 1 bypasses the reset synchronisers, so flops can leave reset in different cycles.
     - high
     - The ``mbist`` mode runs with ``test_mode`` 0; the bypass serves scan only.
     - ``mbist`` mode constraints (case analysis)
   * - S3
     - A lane resuming after back-pressure can take the same map read cycle as its neighbour.
     - high
     - Every step that does not follow the lane's own previous step waits for a cycle in which no other lane begins one.
     - partition assertion on map requests and the partition's unit bench at two lanes; bench run backpressure (with one lane per partition no neighbour exists)
   * - S4
     - BIST can start while a record is between the dispatch flops and its lane, since ``part_busy`` rises only after the load.
     - high
     - The engines start only when seeds accepted minus tracks delivered is zero and the intake is empty.
     - bench run bist (seed accepted just before the start)
   * - S5
     - A fabric reset just before the core captures a write can present a half-cleared address to the core.
     - high
     - The fabric side's address, data and write flops are not reset and are loaded only when a new request starts with busy low.
     - bench run reset_fabric (no other word changed)
   * - C1
     - The abstract opened the corridor's Metal5 with only the banks' straps kept, while about 860 landings of the rails' via stacks (3.14 x 0.62 um) lie in the strip, so the top could route over them and short to the supply; they also take about a third of the tracks for a wire that crosses the straps.
     - high
     - The abstract keeps every supply shape on Metal5 in the strip, vias included (2,732 shapes), and the top's global route cuts Metal5 in the corridor by 35%.
     - abstract stage's count; the top's detailed route, which has not yet run on a layout with congestion under control
   * - C2
     - With 4 um TopMetal1 straps and no TopMetal1 fill the partition covers 15.9% of the layer, under the kit's 25% (TM1.c), and fails its own sign-off.
     - high
     - Straps of 7 um (27.8%) and no fill, so that the top keeps TopMetal1 between them.
     - partition sign-off DRC at 4ef8266 (TM1.c passes)
   * - C3
     - With the corridor empty of Metal5, the rest of the partition must average 43.4% for the 35% global Metal5 density.
     - medium
     - None needed: the fill reaches 37.6% over the whole partition with the corridor left empty.
     - partition finishing (fill report) and sign-off DRC at 4ef8266 (Metal5 density and windows pass)
   * - C4
     - Below 201 um the partition has only Metal3 for horizontal wires, beside the south banks' pins and the spares there.
     - medium
     - None needed after the trial: the partition routes with no router violation.
     - partition routing at 4ef8266 (0 violations) and its sign-off (routing, slack)
   * - C5
     - Coupling between the top's wires in the corridor and the partition's Metal3 and Metal4 wires under them is extracted at neither level, including the south banks' input nets with tight hold.
     - medium
     - Moot since commit 5618413, which took the corridor out: the top's wires over a partition run on TopMetal1 only, above its Metal5.
     - none needed
   * - C6
     - The plan's text said that partitions own Metal1 to Metal5 and that the abstract blocks every used layer, and the corridor's reason lacked its demand figure.
     - low
     - The plan's power section, the floorplan's placement text and the top corridor section were brought in line, with the router's figures.
     - documents only
   * - D1
     - With one entry a partition has one result in flight. Without contention a send returns as a credit 8 cycles later (pin flop, entry, count, grant, select, credit flop beside the output register, credit pin flop, credit count), so three lanes of a partition at ``LANES`` = 3 that finish in consecutive cycles send at 0, 8 and 16 cycles, where four entries would let them leave every 2 cycles.
     - low
     - None needed. A partition sends at most 3 tracks in a track time of 160 cycles, and a lane holds only when its own previous result still waits at the end of its next track, so no lane holds and the rate stands. The extra wait falls on tracks that finish together, which the latency limit does not cover.
     - partition sign-off's bench after commit e38472b (40 cycles a track, 177 cycles latency); bench run backpressure
   * - D2
     - At ``RESULT_QUEUE_DEPTH`` = 1 the merge's count of queued words and the egress's credit count are one bit wide, so ``ungranted_within_credits`` and ``credits_within_queue`` (at most 1) can never fail. A word that reaches a queued entry, or a credit returned to an egress that holds one, wraps its count to 0, so a track is never granted or the partition never sends again, and no assertion names the cycle. With four entries the 3-bit counts could show 5 to 7.
     - low
     - Fixed at commit 764a097 by assertions on the step itself: ``no_arrival_beyond_queue`` and ``no_grant_from_empty_queue`` in the merge, ``no_credit_beyond_queue`` in the egress. The counts keep their width.
     - ``merge-arrival-assert-fault`` (merge unit bench with a credit too many and its own overrun check off) and ``egress-credit-fault`` (egress unit bench with a credit returned beyond those spent) fail on the assertion's name. No input at the merge's ports reaches ``no_grant_from_empty_queue``, since a grant needs a queued word, so it has no fault run
   * - D3
     - The taller top logic band moves the south band's spare groups, placed halfway between the hit buffers' halo and the partition row, from about y = 188 um to 219 um. The bottom corner of the hit-buffer row west of the first buffer, near (870, 15) um, is then 210.9 um from the nearest group (the band's at (914, 219) um and the row's at (670, 83) um), against the specification's 200 um. With the 85 um band it was about 180 um.
     - medium
     - Fixed at commit 0c9ece9: a spare group stands at each end of the hit-buffer row, at the row's lower half.
     - spare and decap check of the top's finished layout of commit 433e168 (186.0 um, pass)
   * - D4
     - The floorplan chapter and the pending file keep the partition's utilisation miss with the reason that a north band of 50 um would win back under one point. The north band is 17 rows (64.26 um), sized for four entries a partition, and with one entry its cells take 17% of its rows. The least band of 50 um or more is 14 rows (52.92 um), which gives the partition three rows, 11.34 x 1,415.04 um = 16,047 um2, and a starting utilisation of 623,996 over 905,930 um2, 68.9%, so 1.2 points back.
     - low
     - Figure corrected in the floorplan chapter (about 1.2 points); a trial route with a north band of 14 rows was not run, and the miss stays listed.
     - documents only
   * - D5
     - The specification, the floorplan chapter's band table, R11 and the run record Routing the top to the end give the top logic band as 145.48 um, while its placed y range is 150 to 294.84 um (144.84 um), because the partition row starts on the row boundary nearest to 295.48 um. The earlier utilisation miss is 1.7 points in the floorplan chapter and 1.4 points in that run record, and the README still gives nine top chains and 49 in all, where there are 6 and 46.
     - low
     - Not yet fixed. Give the band as placed, one figure for the earlier miss, and the README's scan row as six top chains of 575 and 576 flops, at most 6.2% above the mean of all 46 chains (542.6 flops).
     - documents only
   * - D6
     - In shift, ``test_mode`` takes ``trst_n`` straight to ``u_tap.tdo`` and the falling-edge reset synchroniser flops. The constraints chapter (Top ports) still says that the tester moves the resets with its clock within the 18 ns budget, and the integration notes (Clocks and resets) say the resets need no relation to their clocks. A tester that releases ``trst_n`` 18 ns after a rising ``tck`` edge reaches those flops 2 ns before their edge, where sign-off measured a recovery miss of 5.13 ns, so they can leave reset a cycle apart from the other TAP flops and spoil the pattern being shifted. The new 20 ns bound holds only if no reset moves while a clock runs, and no document gives the tester that rule. The partition's shift constraints still give ``rst_core_n`` 18 ns on ``clk_core``, and the constraints chapter still says that the scan inputs are cut by a false path in mission mode.
     - medium
     - Fixed in the constraints chapter at commit 7357269: the resets move only between shifts with every clock stopped, which the 20 ns bound assumes. The partition's shift constraints, which still give rst_core_n its 18 ns on clk_core, and the integration notes are not yet brought in line.
     - none yet; the scan shift simulation holds every reset released and never releases one
   * - D7
     - The shift-mode hold exception to the ``D`` pins of another clock's registers would hide a scan path between clocks if a chain entered a register through its ``D`` pin.
     - low
     - None needed. Every register of the finished top is a scan flop (3,451 ``sg13g2_sdfrbpq`` cells), whose ``D`` is ignored with ``scan_en`` high, and the chains enter every flop at ``SCD``. The two crossings of the last top chain (``clk_core`` to ``clk_fabric`` and ``clk_fabric`` to the falling-edge ``tck`` flops) pass through lockup latches, which the exception leaves timed since it takes edge-triggered registers only. A partition has one clock.
     - top scan chain report (chain 5, two lockup latches); scan shift simulation of the final netlists
   * - D8
     - The fill script cuts each close spot out with a box taken from the space check's markers, which are enlarged by one database unit, so every cut edge lies 1 nm off the kit's 5 nm grid. The shorter partition's finished layout holds 2,985 of its 168,410 Metal2 to Metal5 fill rectangles off the grid (a Metal2 piece starts at x = 1,255.666 um), and sign-off DRC on the filled GDS reports 4,569 Offgrid markers on the four filler layers, which no waiver may clear.
     - high
     - Fixed at commit 5d4bc49: the markers are taken without enlargement, each cut box is rounded outward to the 5 nm grid, and a shape off the grid stops the script. Metal2 keeps 35.4%, and all 168,368 shapes lie on the grid.
     - the partition's finishing stage (its grid check); partition sign-off DRC after commit 5d4bc49 not yet run at this writing
