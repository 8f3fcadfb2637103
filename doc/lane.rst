Lane arithmetic
===============

A fit lane (``kf_lane``) carries one track at a time through the eight detector layers. Each layer step takes exactly 20 cycles. It propagates the five track parameters and their covariance to the layer's plane, reads the material map at the predicted crossing, adds the scattering variance and the mean energy loss of the track's mass hypothesis, and updates the state with the layer's hit. The lane has six multiply-add units and one reciprocal unit, and every step follows the same fixed schedule of issue slots. The reference model executes that schedule bit for bit (Reference model and test cases).

Track model
-----------

The state is x = (y, ty, z, tz, q) at the plane of the current layer, with ty and tz the slopes dy/dx and dz/dx and q the signed inverse momentum q/p. Its covariance C has 15 distinct elements C\ :sub:`ij`, i <= j, with the indices 0 to 4 in the order of x. Between planes a distance dx apart the state moves with

.. math::

   F = \begin{pmatrix} 1 & dx & 0 & 0 & a \\ 0 & 1 & 0 & 0 & b \\ 0 & 0 & 1 & dx & 0 \\ 0 & 0 & 0 & 1 & 0 \\ 0 & 0 & 0 & 0 & 1 \end{pmatrix}

so x' = F x and C' = F C F\ :sup:`T`. The constants a and b describe the bend in the magnetic field (a = k dx\ :sup:`2`/2 and b = k dx, with k the field's curvature per unit q) and are given per layer in the configuration table. Each layer measures one coordinate, y or z (m = 0 or m = 2), chosen per layer. With P = C'\ :sub:`*m` the column of the measured coordinate, S = P\ :sub:`m` + V, w = 1/S and the residual r = hit - x'\ :sub:`m`, the update is

.. math::

   C_{ij} = C'_{ij} - w P_i P_j, \qquad x_i = x'_i + w P_i r, \qquad \chi^2 \mathrel{+}= w r^2 .

The material terms are added after the update. The slope variances C\ :sub:`11` and C\ :sub:`33` both get the scattering variance K\ :sub:`h` q\ :sup:`2` X, and q gets the energy-loss term E\ :sub:`h` q E, where X is the interpolated radiation-length fraction, E the interpolated energy-loss coefficient and K\ :sub:`h`, E\ :sub:`h` the constants of hypothesis h. The update reads C'\ :sub:`11`, C'\ :sub:`33` and q' only as addends, so the map chain runs beside the update chain and its terms enter at write-back. A scattering term therefore first affects the residuals of the next layer, which is where its effect on the track is first seen.

Number formats
--------------

Every register of the state, the covariance and the intermediate results holds a 24-bit two's-complement integer. The state and covariance units are chosen so that the unit of C\ :sub:`ij` is 256 times the product of the units of x\ :sub:`i` and x\ :sub:`j`. With this relation a single set of propagation constants serves the state and the covariance, and the chi-square increment r\ :sup:`2`/S comes out in units of 2\ :sup:`-8`.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Unit of one count
     - Range
   * - y, z
     - 2\ :sup:`-13` mm
     - +-1024 mm
   * - ty, tz
     - 2\ :sup:`-20`
     - +-8
   * - q
     - 2\ :sup:`-17` per GeV
     - +-64 per GeV
   * - C\ :sub:`00`, C\ :sub:`22` and V
     - 2\ :sup:`-18` mm\ :sup:`2`
     - 32 mm\ :sup:`2`
   * - C\ :sub:`11`, C\ :sub:`33`
     - 2\ :sup:`-32`
     - 1.95 x 10\ :sup:`-3`
   * - C\ :sub:`44`
     - 2\ :sup:`-26` per GeV\ :sup:`2`
     - 0.125 per GeV\ :sup:`2`
   * - other C\ :sub:`ij`
     - product of the square roots of the units of C\ :sub:`ii` and C\ :sub:`jj`
     -
   * - chi-square accumulator
     - 2\ :sup:`-8`
     - 32768
   * - crossing in grid cells
     - 2\ :sup:`-12` cell
     - +-2048 cells
   * - hit coordinate (record)
     - 2\ :sup:`-6` mm, 16 bits
     - +-512 mm
   * - seed q/p (record)
     - 2\ :sup:`-8` per GeV, 10 bits
     - +-2 per GeV
   * - radiation-length fraction (map word bits 31:16)
     - 2\ :sup:`-18`, unsigned
     - 0.25
   * - energy-loss coefficient (map word bits 15:0)
     - 2\ :sup:`-20` of the momentum, unsigned
     - 0.0625

A multiply-add unit forms a x b + c with a 16 x 16 multiplier, a 24-bit addend and a 24-bit result. Each operand is taken from its 24-bit value as a 16-bit window at offset 0, 4 or 8 bits, the lowest offset whose window holds the value. Bits below the window are dropped, which rounds the operand towards minus infinity, so a value of 2\ :sup:`11` or more keeps at least 12 significant bits and a smaller one is exact. The product of the windows, moved back by the two offsets, is shifted right by the operation's shift count, which rounds it towards minus infinity, then added to the addend, and the sum is saturated to 24 bits. The addends written 2C\ :sub:`ij` are the doubled register value (25 bits). Shift counts are fixed per operation, except for the products formed during the reciprocal, which use the count SV from the reciprocal's normalise stage.

The windows follow the values, so the covariance keeps its precision from the loose starting values (C'\ :sub:`00` of about 2\ :sup:`20` on the second y layer) down to the few hundred counts of a fitted track, which a fixed choice of 16 bits could not cover. The table constants are stored with 16 bits where they are multiplier operands, in units that keep them within a single window.

Configuration table
-------------------

The table occupies word offsets 0x000 to 0x3EF of partition region 01 (partition word addresses 0x400 to 0x7EF). Each word stores only the bits listed, and the other bits read 0 and ignore writes. Offsets not listed read 0. The core reset clears every word. A 24-bit field and a 16-bit field other than ``variance`` are two's-complement values.

.. list-table::
   :header-rows: 1

   * - Offset
     - Bits
     - Field
     - Value stored
   * - 16L + 0
     - 15:0
     - ``dx`` of layer L
     - distance from the previous plane (for layer 0, from the plane of the starting state) x 2\ :sup:`8` per mm, 0 to 2\ :sup:`15` - 1
   * - 16L + 1
     - 15:0
     - ``a``
     - a x 2\ :sup:`13`, a in mm per GeV\ :sup:`-1`
   * - 16L + 2
     - 15:0
     - ``b``
     - b x 2\ :sup:`19`, b in GeV
   * - 16L + 3
     - 15:0
     - ``inv_y``
     - 2\ :sup:`19` / (y cell pitch in mm)
   * - 16L + 4
     - 23:0
     - ``offset_y``
     - -(y grid origin) / (y cell pitch) x 2\ :sup:`12`
   * - 16L + 5
     - 15:0
     - ``inv_a_y``
     - a / (y cell pitch) x 2\ :sup:`15`
   * - 16L + 6
     - 15:0
     - ``inv_z``
     - 2\ :sup:`19` / (z cell pitch in mm)
   * - 16L + 7
     - 23:0
     - ``offset_z``
     - -(z grid origin) / (z cell pitch) x 2\ :sup:`12`
   * - 16L + 8
     - 0
     - ``measure_z``
     - 1 when layer L measures z, 0 when it measures y
   * - 0x080 + k
     - 15:0
     - ``variance`` of width class k = 0 to 29
     - measurement variance V in units of 2\ :sup:`-18` mm\ :sup:`2`
   * - 0x0A0 to 0x0A4
     - 23:0
     - ``start_var``
     - starting C\ :sub:`00`, C\ :sub:`11`, C\ :sub:`22`, C\ :sub:`33`, C\ :sub:`44` in the covariance units
   * - 0x0B0 + 2h
     - 15:0
     - ``scatter`` of hypothesis h = 0 to 2
     - K\ :sub:`h` x 2\ :sup:`27`, K\ :sub:`h` in GeV\ :sup:`2` per radiation length
   * - 0x0B1 + 2h
     - 15:0
     - ``eloss``
     - E\ :sub:`h` x 2\ :sup:`14`

The grid origin is the position of cell 0. The map word of a cell holds the material at the cell's position, and the lane interpolates between cell positions. The table gives each lane only the eight constants of the layer after the lane's ``map_layer`` and the variance of the width class on its ``hit_width``, and every lane reads ``measure_z``, ``start_var`` and the hypothesis constants whole. The lane samples a layer's constants and the hypothesis constants in the cycle before that layer's step begins and the variance in step cycle 1, so a table write takes effect for every step that starts after it, unless it changes the variance of that step's own hit during its first two cycles. ``inv_a_y`` must equal ``inv_y`` x ``a`` / 2\ :sup:`17` for the map to be read at the predicted crossing. A different value moves only the material lookup.

A configuration read of a layer constant or a variance goes through lane 0's selection. The lane marks the cycles in which it may sample the table with ``table_sample``, which is registered from its next state. In any other cycle a read steers that selection to its own layer and width class and is answered in the next cycle, because the lane ignores ``layer_cfg`` and ``variance`` then. The read-back multiplexer therefore picks only among the selected layer's constants, the selected variance, ``measure_z``, ``start_var`` and the hypothesis constants. A read that arrives in a marked cycle holds its offset and waits for the first unmarked one. Marked cycles come at most two in a row (step cycle 19 followed by a start request), so with one lane a table read is answered at most two cycles later than in an idle partition. Table writes never wait, and the lane's sampling cycles are unchanged, so the rule for table writes above still holds.

Starting state
--------------

When a record moves into the working state, y is set to the coordinate of the lowest-numbered layer that measures y and has a valid hit, and z likewise. A coordinate with no valid hit starts at 0. A hit is valid when its mask bit is set and its width class is below 30. Both slopes start at 0, q at the seed's q/p (record value x 2\ :sup:`9`), the diagonal of C at ``start_var`` and every off-diagonal element at 0. The chi-square accumulator and the count of updated layers start at 0.

Step schedule
-------------

The table gives the operation that each multiply-add unit issues in each step cycle. An operation reads its three operands in its issue cycle and writes its result at the end of the following cycle, so a value issued in cycle t can be read from cycle t + 2. The units are idle in cycles 15 to 19.

=====  ======  ======  ======  ======  ======  ======  ===========================================
Cycle  Unit 0  Unit 1  Unit 2  Unit 3  Unit 4  Unit 5  Other stages
=====  ======  ======  ======  ======  ======  ======  ===========================================
0      AY      BY      Z'      u       v1      g
1      e1      e3      e4      D12     e2      C'13
2      v       Y'      CY      t       CZ      C'22
3      C'04    D02     C'03    D01     C'12    C'23
4      C'00    T1      C'24    C'14    h       FE      crossing address, residual r
5      C'02    W11             C'01            TY'     map request
6      PP33    PP34    PP44    PR3     PR4     RR      S and its normalisation, shift count SV
7      PP00    PP01    PP02    PP11    PP12    PP22    reciprocal table, weight W10
8      PP03    PP04    PP14    PP13    PP24    PP23    map data and differences, reciprocal product
9      MX0     MX1     MX2     ME0     ME1     ME2     reciprocal subtraction
10     PR0     FS              PR1     C'11    PR2     reciprocal result w
11     N33     N34     N44     NTZ     NQ      NCHI    interpolation sums X and E
12     N00     N01     N02     SCAT    DQ      N03
13     N04     N11     N12     N13     N14     N22
14     N23     N24             NY      NTY     NZ
16                                                     write-back of the material terms
=====  ======  ======  ======  ======  ======  ======  ===========================================

The operations are listed below. P\ :sub:`i` is C'\ :sub:`i0` on a layer that measures y and C'\ :sub:`i2` on one that measures z. C'\ :sub:`33`, C'\ :sub:`34` and C'\ :sub:`44` equal C\ :sub:`33`, C\ :sub:`34` and C\ :sub:`44`. The last column is the register that receives the result. A C' or x' value overwrites its own C or x register once the old value has been read for the last time, and H\ :sub:`uk` is result register k of unit u.

.. list-table::
   :header-rows: 1

   * - Value
     - a x b + c
     - Shift
     - Register
   * - AY, Y'
     - dx ty + y, then a q + AY
     - 15, 17
     - H00, y
   * - TY'
     - b q + ty
     - 16
     - ty
   * - Z'
     - dx tz + z
     - 15
     - z
   * - BY, CY
     - ``inv_a_y`` q + ``offset_y``, then ``inv_y`` AY + BY
     - 20
     - H10, H20
   * - CZ
     - ``inv_z`` Z' + ``offset_z``
     - 20
     - H40
   * - u, t, v1, v, C'00
     - dx C11 + 2C01, dx u + C00, a C44 + 2C04, dx C14 + v1, a v + t
     - 15, 15, 17, 14, 17
     - H30, H30, H40, H00, C00
   * - e1, D01, e2, C'04, C'01
     - a C14 + C01, dx C11 + e1, a C44 + C04, dx C14 + e2, b C'04 + D01
     - 17, 15, 17, 15, 16
     - H00, H30, H40, C04, C01
   * - e3, D02, e4, C'03, C'02
     - a C24 + C02, dx C12 + e3, a C34 + C03, dx C13 + e4, dx C'03 + D02
     - 17, 15, 17, 15, 15
     - H10, H10, H20, C03, C02
   * - D12, C'13, C'12
     - b C24 + C12, b C34 + C13, dx C'13 + D12
     - 16, 16, 15
     - H30, H50, C12
   * - h, C'11, C'14
     - b C44 + 2C14, b h + C11, b C44 + C14
     - 16
     - H40, C11, C14
   * - g, C'22, C'23, C'24
     - dx C33 + 2C23, dx g + C22, dx C33 + C23, dx C34 + C24
     - 15
     - H50, C22, C23, C24
   * - T1, FS, FE
     - K\ :sub:`h` q, T1 q, E\ :sub:`h` q
     - 9, 17, 14
     - H10, H10, H51
   * - W11
     - fy fz
     - 12
     - H11
   * - MX0, MX1, MX2
     - W10 dX\ :sub:`10` + X\ :sub:`00`, fz dX\ :sub:`01`, W11 dX\ :sub:`11`
     - 12
     - H03, H10, H23
   * - ME0, ME1, ME2
     - the same on the energy-loss field
     - 12
     - H33, H40, H55
   * - PPij
     - P\ :sub:`i` P\ :sub:`j`
     - SV
     - H00 to H54
   * - PRi, RR
     - P\ :sub:`i` r, r r
     - SV
     - H00 to H52
   * - Nij
     - -w PPij + C'\ :sub:`ij`
     - 14
     - C\ :sub:`ij`
   * - NY, NTY, NZ, NTZ, NQ
     - w PRi + x'\ :sub:`i`
     - 14
     - x\ :sub:`i`
   * - NCHI
     - w RR + chi-square
     - 14
     - chi-square
   * - SCAT, DQ
     - FS X, FE E
     - 21, 20
     - H31, H40

The crossing CY and CZ is the predicted position at the plane in grid cells. It is formed in two multiply-add depths, beside the state propagation, so the map address is ready in cycle 4 and the request goes out in cycle 5. The update chain forms P and S in three depths (cycles 0 to 5), runs the reciprocal in cycles 6 to 10 while the 21 products PP, PR and RR are formed, issues the 21 update operations in cycles 11 to 14 and writes back in cycle 16, so it takes 17 cycles. The map chain runs the crossing and address (cycles 0 to 4), the map read (cycles 5 to 8), the interpolation (cycles 9 to 11) and the material terms (cycles 12 and 13), and holds the terms from cycle 14, so it takes 15 cycles. The schedule uses 86 of the 120 issue slots of a step.

Fixed stages
------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Result
   * - 4
     - crossing address
     - lower-corner cells and the weights fy and fz (below)
   * - 4
     - residual
     - r = hit x 2\ :sup:`7` - x'\ :sub:`m`, saturated
   * - 5
     - map request
     - ``map_req`` with ``map_layer``, ``map_cell_y`` and ``map_cell_z``
   * - 6
     - normalise
     - S = P\ :sub:`m` + V, saturated. For S > 0 with its leading one at bit n, the mantissa M = S x 2\ :sup:`22-n` and SV = n + 1
   * - 7
     - table
     - index M[21:16] selects a line (base, slope)
   * - 8
     - product
     - slope x M[15:8]
   * - 9
     - subtraction
     - base - (product >> 8)
   * - 10
     - result
     - w (unsigned, below 2\ :sup:`15`, about 2\ :sup:`15+n` / S) and -w. Both are 0 on a layer without an update or with S <= 0
   * - 7
     - weight
     - W10 = fy - W11
   * - 8
     - map differences
     - X\ :sub:`00`, dX\ :sub:`10` = X\ :sub:`10` - X\ :sub:`00`, dX\ :sub:`01` = X\ :sub:`01` - X\ :sub:`00` and dX\ :sub:`11` = X\ :sub:`11` - X\ :sub:`01` from the four map words, and the same for E
   * - 11
     - interpolation sums
     - X = MX0 + MX1 + MX2 and E = ME0 + ME1 + ME2, each limited below at 0
   * - 16
     - write-back
     - C\ :sub:`11` += SCAT, C\ :sub:`33` += SCAT, q += DQ, saturated

Line i of the reciprocal table (i = 0 to 63) has start = round(2\ :sup:`21` / (64 + i)), end = round(2\ :sup:`21` / (65 + i)), slope = start - end and base = start - round(2\ :sup:`19` / ((129 + 2i)(64 + i)(65 + i))). The last term lowers the chord by half its largest error. The slope fits 9 bits and the base 15, and the relative error of w, with the fraction cut to 8 bits, stays below 1.4 x 10\ :sup:`-4`. Because w is about 2\ :sup:`15+n`/S and the products P\ :sub:`i` P\ :sub:`j`, P\ :sub:`i` r and r\ :sup:`2` are shifted by n + 1, the update operations use the fixed shift 14 for every S. The value w is a single window, so it enters the multiplier whole.

Map crossing and clamp
----------------------

The crossing in cells has 12 fraction bits. Its integer part c is the lower corner of the 2 x 2 neighbourhood, and the fraction f the weight of the upper neighbour. In y, c < 0 gives cell 0 with weight 0, and c > 14 gives cell 14 with weight 4096 (1.0). In z the limits are 0 and 6. Either case sets ``FLAG_CLAMPED`` for the track. The lower corner therefore always lies in cells 0 to 14 in y and 0 to 6 in z, so the four neighbours are four distinct cells in four banks, and the interpolated value at a clamped crossing is that of the nearest edge of the grid. The four words return in step cycle 8, in the order (y0, z0), (y0 + 1, z0), (y0, z0 + 1), (y0 + 1, z0 + 1). W11 = fy fz >> 12 and W10 = fy - W11 are formed during the read, and the interpolation

.. math::

   X = X_{00} + (f_y - f_y f_z)(X_{10} - X_{00}) + f_z (X_{01} - X_{00}) + f_y f_z (X_{11} - X_{01})

is the bilinear interpolation between the four cell positions, each product rounded down after its shift by 12. Each difference is a single subtraction of two map words, so the words can be taken from the port in cycle 8 with one adder in front of their registers.

Layers without an update
------------------------

A layer whose mask bit is clear is propagated and gets its material terms, and w is forced to 0, so the update operations leave C', x' and the chi-square unchanged. A width class of 30 or 31 is treated the same way. The dispatcher marks a layer whose hit failed its check with width class 31 and a cleared mask bit (Interface, Hits and seeds), and any layer of the record with width class 31 sets ``FLAG_MISMATCH``. ``ndf`` counts every layer with a valid hit, one whose update S <= 0 skipped included.

Hypothesis code 3 is fitted with the pion's constants (h = 2) and sets ``FLAG_HYPOTHESIS``. The track word returns the seed's code unchanged.

Saturation
----------

Every multiply-add result, the residual, the sum S and the write-back sums are saturated to 24 bits, and a saturation sets ``FLAG_SATURATED``, with these exceptions. The crossing values BY, CY and CZ do not set it, because the clamp covers them. The products PP, PR and RR and the residual do not set it on a layer without an update, where w = 0 discards them. S <= 0 on a layer with an update sets the flag and skips the update. A parameter that saturates on conversion to 16 bits sets the flag too, while chi2 and ``qop_var`` saturate without it.

Result word
-----------

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - y, z
     - state >> 7 (units of 2\ :sup:`-6` mm, as the hits), saturated to 16 bits
   * - ty, tz
     - state >> 6 (units of 2\ :sup:`-14`), saturated to 16 bits
   * - qop
     - state >> 3 (units of 2\ :sup:`-14` per GeV), saturated to 16 bits
   * - chi2
     - accumulator >> 4 (units of 1/16), limited to 0 to 65535
   * - ndf
     - layers with a valid hit, 0 to 8
   * - qop_var
     - C\ :sub:`44` >> 8 (units of 2\ :sup:`-18` per GeV\ :sup:`2`), limited to 0 to 1023
   * - flags
     - bit 0 ``FLAG_MISMATCH``, bit 1 ``FLAG_SATURATED``, bit 2 ``FLAG_CLAMPED``, bit 3 ``FLAG_HYPOTHESIS``

The shifts round towards minus infinity. The parameters are those after the last layer's update and material terms.

Lane control
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Behaviour
   * - ``rec_first``, ``rec_load``, ``rec_data``
     - in
     - the two 100-bit beats of a record on consecutive cycles, record bits 199:100 with ``rec_first`` and bits 99:0 with ``rec_load``, written into the lane's record slot, which must be empty from the first beat on
   * - ``credit``
     - out
     - one-cycle pulse, in the first cycle after the first clock edge after reset, and one cycle after each move of the held record into the working state
   * - ``start_req``
     - out
     - high from the cycle after a record arrives in an idle lane until granted
   * - ``start_grant``
     - in
     - ``start_req`` and ``start_grant`` high in cycle t make cycle t + 1 step cycle 0
   * - ``step_last``
     - out
     - high in step cycle 19 of every step while the lane runs
   * - ``table_sample``
     - out
     - high in every cycle in which the lane may sample ``layer_cfg`` or ``variance``: with ``start_req``, in step cycle 19 and in step cycle 1
   * - ``map_req``, ``map_layer``, ``map_cell_y``, ``map_cell_z``
     - out
     - high in step cycle 5 with the clamped lower corner. ``map_layer`` is the current layer, and 7 while the lane is idle or holds a finished track
   * - ``hit_width``
     - out
     - width class of the current layer's hit, from the cycle after the step begins
   * - ``cfg``
     - in
     - ``measure_z`` of every layer, ``start_var`` and the hypothesis constants
   * - ``layer_cfg``
     - in
     - the eight constants of layer ``map_layer`` + 1 (modulo 8), needed only in cycles with ``table_sample`` high
   * - ``variance``
     - in
     - the variance of width class ``hit_width``, 0 for classes 30 and 31, needed only in cycles with ``table_sample`` high
   * - ``map_data``
     - in
     - the four map words, read in step cycle 8
   * - ``res_free``
     - in
     - the partition has sent the lane's previous track word
   * - ``res_valid``, ``res_data``
     - out
     - one-cycle pulse, with the track word held in ``res_data`` until the next pulse
   * - ``busy``
     - out
     - running, holding a record or holding a finished track

Every output comes from a flop. The record moves into the working state at the edge that ends the granting cycle, or, for a lane that is running, at the edge that ends step cycle 19 of the last step of its current track. In that cycle the lane sends its result if ``res_free`` is high, then starts the held record with no gap and keeps its step phase. With ``res_free`` low the lane holds at that step boundary with its finished track and returns no credit. When ``res_free`` rises it sends the result one cycle later, and a held record then starts through ``start_req``. From ``rec_load`` in an idle lane to ``res_valid`` takes 162 cycles when the start is granted at once.

The datapath registers are clocked through ``kf_clock_gate`` instances, each enabled in the cycles that write its registers (Size), with ``scan_en`` on the gate's test enable. The flags and the count of updated layers are clocked while the lane runs and in the cycle that loads a record.

Size
----

The lanes and the table must fit the partition's share of the outline, so the datapath is sized by area first. Two lanes would have needed about 0.17 mm\ :sup:`2` of synthesized standard cells each, which no lane of this schedule reaches, and the partition is built with one lane (Brolga-KF specification, Units and sizes). The multiply-add units take most of it. A 16 x 16 multiplier needs about half the cells of a 24 x 24 one, and the three window offsets keep 12 or more significant bits of any operand, so the 24-bit registers and addends keep the range of the covariance while only the products are narrowed. The reciprocal needs no more than 16 bits of w, because w enters the multiplier as one window. The table stores 16 bits for every multiplier constant and selects one layer's constants and one variance for each lane, so a lane receives 144 bits of layer constants, 16 of variance and 224 shared bits in place of the whole table. Each table word has its own clock gate, which opens only for a write to that word, so the words need no hold multiplexers.

The figures below come from synthesis at the slow corner (1.08 V, 125 C) with the technology LEF, an estimate of the layout and 1 ns of input and output delay. The clock is 6.4 ns with 0.5 ns of setup uncertainty, 0.3 ns more than the constraints, so the slack against the constraints is the reported slack plus 0.3 ns. The table figures include the selection for two lanes.

.. list-table::
   :header-rows: 1

   * - Block
     - Cells
     - Registers
     - Area (um\ :sup:`2`)
     - Slack (ns)
   * - lane with 24 x 24 multipliers
     - 43,931
     - 3,059
     - 559,738
     - 0.36
   * - lane with 16-bit operand windows and register clock gates
     - 26,643
     - 2,763
     - 370,642
     - 0.31
   * - table with 24-bit fields
     - 10,191
     - 2,313
     - 183,428
     - 0.40
   * - table with 16-bit fields, clock gates and lane selection
     - 6,680
     - 1,881
     - 141,416
     - 0.31

Every register group of the lane that is written in only some cycles (each state and covariance register, each result register of a unit, the fixed-stage registers, each half of the record slot, the running record, the step constants and the result word) has its own clock gate, which opens in exactly the cycles that write it, so none of them needs a hold multiplexer.

In the new lane each multiply-add unit takes about 2,500 cells, of which the multiplier takes the largest part and the 48-bit shifter that undoes the window offsets and applies the shift count is the next largest part. The reciprocal takes about 1,200 cells. The rest of the lane, about 10,500 cells, holds 2,090 registers (the 24-bit state, covariance and unit results, 1,130 bits, the record slot and the copy of the running record, 369 bits, the step constants, 230 bits, the 128-bit result and the fixed stages) and the selection of the three operands of each unit among 6 to 12 sources. Those registers alone take about 0.1 mm\ :sup:`2`, which is why the lane stays above its share. With two such lanes the partition synthesizes to 62,600 cells and about 0.95 mm\ :sup:`2` of standard cells, against the 0.49 mm\ :sup:`2` that its share of the outline allows. A search that moves operations between units within their cycles lowers the count of operand and write selection inputs by only about 7%, so the schedule keeps its assignment of units.

The partition now holds one lane. The figures below come from the project's synthesis of the whole partition, whose area includes the four map SRAMs (197,954 um\ :sup:`2`) and whose slack is the layout estimate against the constraints.

.. list-table::
   :header-rows: 1

   * - Partition at one lane
     - Cells
     - Registers
     - Area (um\ :sup:`2`)
     - Slack (ns)
   * - first build
     - 35,399
     - 5,737
     - 770,909
     - 0.002
   * - registers held once, operands picked per source
     - 33,601
     - 5,411
     - 741,879
     - 0.025
   * - values kept in the bits they can reach
     - 33,300
     - 5,377
     - 737,639
     - 0.008
   * - table read through lane 0's selection
     - 32,174
     - 5,389
     - 726,545
     - 0.015

The last row was measured against the preceding RTL synthesized again with the same synthesis build, which gave 33,930 cells, 5,377 registers, 743,697 um\ :sup:`2` and 0.001 ns. Reading the table through the lane's selection therefore saves 17,152 um\ :sup:`2` and 1,756 cells, and adds 12 registers (the held read offset, the waiting read and ``table_sample``).

No value is held twice. The egress keeps only a full bit for the lane, with no round-robin state at one lane, and drives ``res_data`` straight from the lane's own result register, which is not written again until the cycle after the egress has sent it. The record slot takes each beat straight from the partition's pin flops, because the slot is empty from the first beat on, and the running record leaves out layer 0, whose hit is read from the slot as the record moves in. The reciprocal reads its mantissa and table line in place in its later stages. No line of its table reaches 2\ :sup:`15`, so its base, its result and w are kept in 15 bits and -w in 16. The interpolation terms MX0, MX2, ME0 and ME2 are kept in 18 bits, because their weights are at most 4096 and their map words and differences at most 16 bits wide, and they are read sign-extended. The operand multiplexers pick each source once, with the phases that read it, and fold the column of the measured coordinate into those selects, so ``measure_z`` enters the selects rather than a multiplexer in front of them.

The synthesis aims at the whole period, so the estimated slack stays close to 0 while the operand selection, the windows and the 16 x 8 products of stage 1, and the product sum, shift and saturation of stage 2, are sized up to meet it.

Precision
---------

The fixed-point update loses precision when the propagated variance of the measured coordinate is much larger than the measurement variance, because C' - w P P then cancels. The error of w is below 1.4 x 10\ :sup:`-4` of its value and an operand window keeps at least 12 significant bits, so at C'\ :sub:`mm` = 300 V the updated variance of the measured coordinate is within about 10% of its exact value, while at 10,000 V (the second layer of either coordinate with the loose starting covariance, or several layers in a row without a hit of that coordinate) it can be far off or leave the positive range. The gain errors that follow are of second order in the fitted parameters. The position variance also reaches its 32 mm\ :sup:`2` limit after about 500 mm without a hit of that coordinate at a slope uncertainty of 0.01. In the workload case set, where at most one hit of each coordinate is missing in a row, no value saturates, while several tracks of the missing-layer set saturate and are flagged.

``python3 model/gen_cases.py --quality`` compares the fitted tracks with the generated truth. The figures below are for the 48 workload tracks with all eight hits, for the lane with 16-bit operands and for the 24 x 24 multipliers and 23-bit reciprocal that it replaced. The flag counts of every case set are the same for both.

.. list-table::
   :header-rows: 1

   * - Datapath
     - rms y (mm)
     - rms z (mm)
     - rms ty
     - mean chi-square
   * - 24 x 24 products, 23-bit w
     - 0.0973
     - 0.0267
     - 0.00139
     - 4.93
   * - 16-bit operand windows, 16-bit w
     - 0.0958
     - 0.0268
     - 0.00137
     - 4.68

The lower chi-square comes from rounding the operands of r r down.

Reference model and test cases
------------------------------

``python3 model/kf_model.py`` checks the schedule table and exits non-zero when it is broken. The check follows, for both measured coordinates, which value each register holds in every cycle and fails when an operation reads a value that is not yet written or already overwritten, when a unit issues twice in a cycle, when a product that uses SV issues before cycle 6, or when a chain exceeds its length. It also shows that a table with an operation moved too early and one with a unit issuing twice are both rejected. ``python3 model/gen_cases.py`` writes the case sets, whose formats are described in the test cases' own README.
