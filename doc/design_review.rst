Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. Each finding below is a failing case that was worked through by hand, with the fix that the plan then took. A second set of cases (S1 to S5) was found later by reading the plan and the requirements. The top corridor over the partitions, a later change to the floorplan, was reviewed in the same way from the requirements, the plan and the changed floorplan text, and its cases are C1 to C6. The corridor was taken out again at commit 5618413, when the top logic band was made taller, so C1 and C3 to C5 no longer apply. The last column names the test or run that shows the fix, and says where that test is not yet in place.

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
