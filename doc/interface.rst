Interface
=========

Brolga-KF takes seeds from the pattern finder and hits from four front-end links, fits one track per seed over eight detector layers, and returns the fitted tracks to the trigger decision block. This page states what is seen at the ports of ``brolga_kf`` and at its registers, and what is seen at the ports of the hardened partition ``kf_partition``. The lane's arithmetic, its configuration table and its step schedule are in the lane's own chapter (Lane arithmetic).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Domain
   * - ``clk_core``
     - 6.4 ns
     - links, dispatch, lanes, merge, core side of the bridge, memory BIST
   * - ``clk_fabric``
     - 10 ns
     - AHB-Lite slave and the fabric side of the bridge
   * - ``tck``
     - 40 ns
     - TAP controller and its data registers

The three clocks are asynchronous. Each reset (``rst_core_n``, ``rst_fabric_n``, ``trst_n``) is active low, asserted asynchronously and released through a two-flop synchroniser of its own domain. The logic behind the fabric port leaves reset on the second rising edge of ``clk_fabric`` after ``rst_fabric_n`` rises, the TAP on the second falling edge of ``tck`` after ``trst_n`` rises, and the core ports on the third rising edge of ``clk_core`` after ``rst_core_n`` rises, because the core's released reset is registered once more in each band of the die. That edge ends the reset for the port. Until then ``hitN_ready``, ``seed_ready`` and ``trk_valid`` stay low and ``ahb_hreadyout`` stays high, and the AHB-Lite master must keep ``ahb_htrans`` at IDLE. A transfer may start in the first cycle after the reset ends. ``hitN_ready`` rises in the second cycle after the reset ends. With ``test_mode`` high the synchronisers are bypassed, which is used only in scan shift. ``test_mode`` and ``scan_en`` are held low in mission mode and during memory BIST.

Top ports
---------

All inputs and outputs are synchronous to the clock of their interface. A link transfers a word in every ``clk_core`` cycle in which its valid and ready are both high.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``hitN_valid``, ``hitN_ready``, ``hitN_data`` (N = 0 to 3)
     - in, out, in
     - 1, 1, 32
     - hit streams
   * - ``seed_valid``, ``seed_ready``, ``seed_data``
     - in, out, in
     - 1, 1, 96
     - seed link
   * - ``trk_valid``, ``trk_ready``, ``trk_data``
     - out, in, out
     - 1, 1, 128
     - track link
   * - ``ahb_*``
     - AHB-Lite slave
     - see below
     - configuration, on ``clk_fabric``
   * - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - in, in, out
     - 1
     - IEEE 1149.1 TAP on ``tck``
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, K, K
     - scan, K = ``kf_pkg::SCAN_CHAINS``

``scan_out`` is low whenever ``scan_en`` is low.

Link words
----------

Fields are listed from the most significant bit down.

Hit word (32 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:29
     - layer
     - detector layer, which selects the hit-buffer bank
   * - 28:21
     - slot
     - the hit's slot in that layer's bank, assigned upstream
   * - 20:5
     - coord
     - measured coordinate, signed, in the lane's coordinate unit
   * - 4:0
     - width
     - cluster-width class 0 to 29, which selects the measurement variance

Width classes 30 and 31 are never sent. A stored word with class 30 or 31 fails the hit check below.

Seed word (96 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 95:84
     - event
     - event number, returned with the track
   * - 83:82
     - hypothesis
     - 0 electron, 1 muon, 2 pion, 3 reserved (fitted as a pion and flagged)
   * - 81:72
     - qop
     - starting q/p, signed, in the lane's seed q/p unit
   * - 71:64
     - mask
     - bit L set when layer L has a hit
   * - 63:0
     - slots
     - slot of layer L in bits 8L+7 to 8L

Track word (128 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127:116
     - event
     - the seed's event number
   * - 115:114
     - hypothesis
     - the seed's hypothesis code
   * - 113:98, 97:82, 81:66, 65:50, 49:34
     - y, ty, z, tz, qop
     - fitted parameters at the last layer, signed
   * - 33:18
     - chi2
     - chi-square, saturating at 65535
   * - 17:14
     - ndf
     - layers with a valid hit, 0 to 8
   * - 13:4
     - qop_var
     - variance of q/p, saturating
   * - 3:0
     - flags
     - bit 0 a layer failed the hit check, bit 1 a value saturated, bit 2 a crossing was clamped to the map grid, bit 3 reserved hypothesis

Hits and seeds
--------------

Each hit stream is queued in a four-entry FIFO, and each layer's bank takes one write a cycle. ``hitN_ready`` falls when its FIFO is full. A full-rate stream to one bank is therefore throttled by the other streams that target the same bank, and never loses a word.

A seed sees every hit that was accepted before it or in the same cycle, on any stream. A seed is accepted only when a lane is free for it, and its bank reads are done within 24 cycles of its acceptance. The upstream must not rewrite a slot that an accepted seed refers to until 64 cycles after that seed's acceptance. Two hits to one slot that come on different streams fewer than 24 cycles apart may be stored in either order; further apart, the later one is kept. A stored word is checked when it is read: its layer field must equal the bank's layer and its slot field the seed's slot, and its width class must be below 30. Only layers whose mask bit is set are read and checked. A layer that fails the check is treated as missing and the track is flagged (flag bit 0). The check catches a slot that was never written since BIST or power-up, but not a slot rewritten too early, which the 64-cycle rule excludes.

``seed_ready`` is high only when the seed register is empty and a lane is free. A free lane is one whose next-track record is empty. Lanes are handed out in the order in which they became free, so an idle lane is used before one that has just started a track.

Tracks
------

Every accepted seed gives exactly one track word on ``trk_*``. The order between tracks is free, and each track carries its event number. Results are merged in two round-robin stages, partitions 0 and 1 and partitions 2 and 3 in the first and the two pairs in the second. A track may wait any time while ``trk_ready`` is low, and ``trk_valid`` with ``trk_data`` are held until the transfer.

With no contention, seed acceptance to ``trk_valid`` takes at most 180 cycles for an eight-layer track. With all lanes busy the block accepts a seed every 160 / (4 x LANES) cycles on average, 40 at the built LANES = 1, and holds that rate while all four hit streams run at one word a cycle.

Configuration
-------------

The AHB-Lite slave accepts word transfers only (``ahb_hsize`` = 3'b010, ``ahb_haddr[1:0]`` = 0). ``ahb_hburst`` and ``ahb_hprot`` are not decoded, so every beat of a burst is a single transfer. Every transfer is answered with wait states (``ahb_hreadyout`` low) until the core has performed it, then OKAY, or ERROR in the two-cycle form of the protocol.

.. list-table::
   :header-rows: 1

   * - ``ahb_haddr[15:13]``
     - Target
     - Access
   * - 0
     - top registers, word offset ``ahb_haddr[12:2]``
     - read and write
   * - 1
     - all four partitions at once, partition word address ``ahb_haddr[12:2]``
     - write only, a read is an ERROR
   * - 2 to 5
     - partition 0 to 3, partition word address ``ahb_haddr[12:2]``
     - read and write
   * - 6, 7
     - none
     - ERROR

A transfer also gets ERROR when the size or alignment is wrong and while the core is in reset. While the ports are closed for memory BIST, every transfer but a read of the top registers gets ERROR, so STATUS can be polled during a run. An ERROR transfer has no effect, except a write that a core reset cuts, which may have been performed. The fabric side learns of the core's reset through a synchroniser, so a transfer that starts within 8 ``clk_fabric`` cycles after the core's reset ends may still get ERROR, and later ones are performed.

Top registers:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x4B46_0100
   * - 0x001
     - CONFIG
     - RO
     - layers in bits 31:24, lanes in all in 23:16, lanes per partition in 15:8, partitions in 7:0
   * - 0x002
     - STATUS
     - RO
     - bit 0 map stale, bit 1 BIST running, bit 2 BIST done, bit 3 ports closed
   * - 0x003
     - CONTROL
     - WO
     - writing 1 to bit 0 clears map stale, reads return 0
   * - 0x004
     - SEEDS
     - RO
     - seeds accepted since the core reset, wrapping
   * - 0x005
     - TRACKS
     - RO
     - tracks delivered on ``trk_*`` since the core reset, wrapping
   * - 0x006
     - MISMATCHES
     - RO
     - layers that failed the hit check since the core reset
   * - 0x007
     - IN_FLIGHT
     - RO
     - SEEDS minus TRACKS

Other offsets read 0 and ignore writes. Every top register is cleared by the core reset.

Partition word addresses (12 bits, of which the AHB map reaches bits 10:0):

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
   * - 0x000 to 0x3FF
     - material map, address {layer[2:0], y cell[3:0], z cell[2:0]}, word {radiation-length fraction[15:0], energy-loss coefficient[15:0]}
   * - 0x400 to 0x7EF
     - lane configuration table (Lane arithmetic), cleared by the core reset
   * - 0x7F0
     - partition identifier, RO: lanes in bits 31:24, map banks in 23:16, 0x4B46 in 15:0
   * - 0x7F1
     - partition status, RO: a busy bit for each lane in bits 7:0, lane l in bit l, map BIST done in bit 8, map BIST fail in bits 12:9, partition busy in bit 16
   * - 0x7F2 to 0x7FF
     - read 0, writes ignored

Map contents are kept through every reset. After memory BIST the maps hold March data and must be loaded again (STATUS bit 0 says so).

Where requests meet:

- A map write and a lane's map read never share a cycle, because the write waits for a cycle in which no lane reads. A lane read in any cycle after the write sees the new word. A map written while tracks are being fitted gives those tracks old or new material layer by layer, so software loads the maps while the block is idle.
- A table write takes effect for every step that starts after it. A track that is being fitted while the table changes may use old and new constants.
- A table read and the lane's sampling of the table never share a cycle, because the read waits for a cycle in which the lane does not sample. The read returns the stored word and leaves the lane's constants unchanged.
- Configuration accesses are performed one at a time in the order of the AHB transfers. A read after a write to the same address returns the written value.
- A broadcast write is performed in all four partitions before the transfer completes.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures 0b0001. ``tap_tdo`` changes on the falling edge of ``tck``. After ``trst_n`` or five cycles with ``tap_tms`` high the TAP is in Test-Logic-Reset with IDCODE selected.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - IDCODE
     - 32 bits, 0x1B0A_F001
   * - 1000
     - MBIST_CTRL
     - 1 bit, the BIST start request (a level, captured with its current value)
   * - 1001
     - MBIST_STATUS
     - 28 bits, read-only, see below
   * - 1111 and all others
     - BYPASS
     - 1 bit

MBIST_STATUS: bit 0 core in reset, bit 1 running, bit 2 done, bit 3 start refused (kept until a later request starts a run or the TAP reaches Test-Logic-Reset), bits 11:4 fail of hit-buffer banks 0 to 7, bits 27:12 fail of the map banks (partition p, bank b at bit 12 + 4p + b). Fail bits are valid while done is set.

Memory BIST
-----------

A run starts on a rising edge of the start request as seen in the core. A request that is already high when the core leaves reset starts nothing, nor does one that a TAP reset drops. A request raised while the core is in reset is refused and sets start refused. Once started, the hit, seed and configuration ports close (``hitN_ready`` and ``seed_ready`` low, configuration transfers ERROR except reads of the top registers), and the engines start only when every accepted seed has been delivered as a track and the intake, dispatch and result paths are empty. All 24 SRAMs are then tested at once with March C- followed by an address-line walking test (Memory BIST). STATUS bit 0 (map stale) is set as the engines start. At the end the ports open again and done is set with the fail bits. A run clears done as it starts.

Resets
------

While the core is in reset ``hitN_ready``, ``seed_ready`` and ``trk_valid`` are low, and configuration transfers get ERROR.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_core_n``
     - Every seed, hit and track in flight is dropped, the registers, counts, lane tables and BIST engines are cleared, and SRAM contents are kept. A transfer on the AHB waiting for the core ends with ERROR, and a write may already have been performed. A transfer that the core had already answered when the reset came may instead end with that answer, which for a read is OKAY with the word read. A hit or a seed may be taken in the first cycle after the reset ends, as soon as its ready is high.
   * - ``rst_fabric_n``
     - The AHB slave and the fabric side of the bridge are cleared. A core-side access already started is completed with the address and data it was given, and its answer is dropped. A transfer started in the first cycle after the reset ends waits in wait states until the core side is idle, and is then performed normally.
   * - ``trst_n``
     - The TAP goes to Test-Logic-Reset and its registers are cleared. A BIST run in progress continues, and a start request that the reset drops starts nothing.

Partition ports
---------------

Every partition input is captured by a flop and every output comes from one. No handshake crosses the boundary in one cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk_core``, ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in (``scan_out`` out)
     - clock, reset and scan
   * - ``dsp_valid``, ``dsp_lane[1:0]``, ``dsp_beat``, ``dsp_data[99:0]``
     - in
     - one beat a cycle, beat 0 = record bits 199:100, beat 1 = bits 99:0, on consecutive cycles to one lane
   * - ``lane_credit[LANES-1:0]``
     - out
     - one-cycle pulse per freed record slot, the first in the fourth cycle after the partition's reset ends
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``
     - in
     - one-cycle request, one access outstanding, with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` held from ``cfg_valid`` until ``cfg_ack``
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - one-cycle answer after a wait that depends on the target, read data with it and 0 at all other times
   * - ``mbist_start``
     - in
     - one-cycle pulse, sent only while the partition is empty
   * - ``mbist_done``, ``mbist_fail[3:0]``, ``part_busy``
     - out
     - levels
   * - ``res_valid``, ``res_data[127:0]``
     - out
     - one track word a cycle, sent only while a credit is held (one after reset), ``res_data`` valid only with ``res_valid``
   * - ``res_credit``
     - in
     - one-cycle pulse returning a credit

With ``cfg_valid`` in cycle t, a register access is answered in cycle t + 2 and a table write in t + 3. A map access waits for a cycle in which no lane reads the map. A table read waits in the same way while the lane samples the table (Lane arithmetic, Configuration table), which adds at most two cycles to t + 3 with one lane a partition (with more lanes, a start request held back by another lane's step adds a cycle for each). The bridge holds the AHB transfer in wait states until ``cfg_ack``, so a longer wait shows only as more wait states.

The dispatch record is 200 bits: event[11:0], hypothesis[1:0], qop[9:0] and mask[7:0] from the seed, then for layers 7 down to 0 the stored coordinate[15:0] and width class[4:0]. A masked-out layer carries 0. A layer that failed the hit check carries coordinate 0 and width class 31, with its mask bit cleared.
