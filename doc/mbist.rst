Memory BIST
===========

Every SRAM group has its own engine, ``kf_mbist``: one at the top for the eight hit-buffer banks and one in each partition for its four map banks. An engine drives all of its banks in parallel through the BIST port of their wrappers (``kf_sram_256x32``), and so through the macro's own ``A_BIST_*`` pins. Every read is compared with the expected word for each bank separately, so a fault in one bank sets that bank's fail bit and no other. The engine runs at the core clock (156.25 MHz) with ``test_mode`` and ``scan_en`` low.

Engine ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``, ``rst_n``
     - in
     - core clock and the domain's synchronised reset
   * - ``scan_en``
     - in
     - test enable of the engine's clock gate
   * - ``start``
     - in
     - one-cycle pulse, ignored while a run is in progress
   * - ``running``
     - out
     - high from the cycle after ``start`` until the last comparison
   * - ``done``
     - out
     - low after reset and from the cycle after ``start``, high from the end of the run until the next ``start``
   * - ``fail[BANKS-1:0]``
     - out
     - one sticky bit per bank, cleared by ``start``, valid while ``done`` is high
   * - ``bist_mode``, ``bist_req``, ``bist_write``, ``bist_addr[7:0]``, ``bist_wdata[31:0]``
     - out
     - to every bank in parallel
   * - ``rdata[BANKS-1:0][31:0]``
     - in
     - read data of each bank, taken from the wrapper's output flops

The engine's registers are clocked through ``kf_clock_gate``, enabled by ``start`` or a run in progress, so they hold still while the engine is idle. During scan shift the gate is opened by ``scan_en``.

Test sequence
-------------

A run is March C- over the 256 words of every bank, followed by an address-line walking test. One operation is issued in every cycle, and read data is compared three cycles after its request, when it reaches the wrapper's output flop.

March C- detects every stuck-at, transition, address-decoder and inter-word coupling fault with 10n operations ("Built-in Self Test for High Density SRAMs", section 3, Test Algorithm). The parallel masked decoder of that paper is not used, because the macro has none. Its elements are run with ascending addresses 0x00 to 0xFF or descending 0xFF to 0x00:

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations at each address
     - Operations
   * - M0
     - ascending
     - write 0
     - 256
   * - M1
     - ascending
     - read 0, write 1
     - 512
   * - M2
     - ascending
     - read 1, write 0
     - 512
   * - M3
     - descending
     - read 0, write 1
     - 512
   * - M4
     - descending
     - read 1, write 0
     - 512
   * - M5
     - ascending
     - read 0
     - 256

Data 0 is the all-zeros word and data 1 the all-ones word. No other background is run. The bits of one word lie 32 columns apart in the array (the macro's datasheet, Physical Layout), so neighbouring bit cells belong to different words, and the march already puts opposite values on them.

The walking test follows the address-shift method of "Research on Several Commonly Used Single Chip Microcomputer System RAM Testing Methods" (section 1, method 3), with the two seeds all zeros and all ones of its section 2. Each seed address is written, then each of the eight address lines is inverted in turn from low to high, which gives 18 distinct words. Every word gets its own data, built from its address a as {a xor 0x3C, not a, a, a xor 0xA5}, so that every data bit takes both values and a write that lands at the wrong address is seen. The 18 words are then read back in reverse order.

.. list-table::
   :header-rows: 1

   * - Step
     - Addresses, in write order
   * - zeros seed
     - 0x00, 0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40, 0x80
   * - ones seed
     - 0xFF, 0xFE, 0xFD, 0xFB, 0xF7, 0xEF, 0xDF, 0xBF, 0x7F
   * - read-back
     - 0x7F first, then the same addresses backwards to 0x00

A run leaves zeros in every word but the 18 walk words, which hold their walk data. The maps must therefore be loaded again after a run.

Run length
----------

Cycles are counted from the cycle in which ``start`` is high (cycle 0).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Requests
   * - entry, ``bist_mode`` high and no request
     - 1 to 3
     - 0
   * - March C-
     - 4 to 2563
     - 2,560
   * - address-line walk
     - 2564 to 2599
     - 36
   * - drain, ``bist_mode`` low and the last three reads compared
     - 2600 to 2602
     - 0

``done`` is high from cycle 2603, 16.7 us after ``start`` at 156.25 MHz. A partition registers ``mbist_start`` at its pin and ``mbist_done`` before its pin, so there ``mbist_done`` rises 2,605 cycles after the ``mbist_start`` pulse.

Wrapper handshake
-----------------

The macro allows no read, write or write-through in the cycle before, the cycle of and the cycle after a change of ``A_BIST_EN`` (the macro's datasheet, Operation Tables). The wrapper registers ``bist_mode`` through a three-flop history and drives ``A_BIST_EN`` from its second stage, so the pin changes two cycles after ``bist_mode``. A functional request is passed to ``A_MEN`` only when ``bist_mode`` and its three previous values are all 0, and a BIST request to ``A_BIST_MEN`` only when all four are 1. Both enables are therefore 0 in the three cycles around every change.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``bist_mode``
     - ``A_BIST_EN``
     - Requests taken at the wrapper
   * - s + 1
     - rises
     - 0
     - none
   * - s + 3
     - 1
     - rises
     - none
   * - s + 4
     - 1
     - 1
     - first BIST request, at ``A_BIST_MEN`` in s + 5
   * - L
     - 1
     - 1
     - last BIST request, at ``A_BIST_MEN`` in L + 1
   * - L + 1
     - falls
     - 1
     - none
   * - L + 3
     - 0
     - falls
     - none
   * - L + 4
     - 0
     - 0
     - first functional request, at ``A_MEN`` in L + 5

Here s is the cycle of ``start`` and L = s + 2599 the cycle of the last read. ``done`` rises in L + 4, which is also the first cycle in which the wrapper takes a functional request. A request offered to the wrapper inside a changeover would be dropped. The wrapper's assertions ``no_functional_request_in_bist`` and ``no_bist_request_outside_bist`` flag such a request, and ``idle_before_and_at_bist_enable_change`` and ``idle_after_bist_enable_change`` check the idle rule at the macro's pins.

Read timing
-----------

Both ports of the wrapper have the same latency. The map banks are built without the wrapper's write data register (``DATA_REGISTER`` = 0): the map keeps one register for its four banks, loaded in the same cycle as the wrappers' address registers with the March data in BIST and with the configuration word otherwise, since every bank writes the same word. A read requested in cycle t is registered at the macro's pins in t + 1, read by the macro at the end of t + 1 and captured by the output flop at the end of t + 2, so ``rdata`` holds the word from cycle t + 3 until the next read. A write leaves ``rdata`` unchanged, because the wrapper drives ``A_REN`` low on writes and the macro holds ``A_DOUT`` until its next read. The engine compares in cycle t + 3 and sets the fail bit at the end of that cycle.

Reset
-----

``rst_n`` clears the engine, its fail bits and ``done``, and drops ``bist_mode`` and ``A_BIST_EN`` at once. The SRAM contents are not cleared, but a run cut by a reset leaves the banks with partial March data. The idle rule cannot be kept when a reset lands in the middle of a run, and this is harmless because the contents are test data at that point.

Verification
------------

The unit bench of the engine uses the kit's behavioural model of the macro. It checks the three-cycle read latency of the wrapper, the run length, and a clean run on four banks. A read bit of bank 2 forced to 1 sets only fail bit 2, and is first seen 264 cycles into the run (the first read of M1). Address line 6 of bank 1 forced to 0 sets only fail bit 1, first seen at cycle 392 (in M1). An enable forced high during a changeover fails the idle-rule assertion. The partition bench runs one full BIST in the partition, with the maps loaded before and after it.
