Reed-Solomon code
=================

Every 32-byte half-line is stored as one Reed-Solomon codeword of 40 byte symbols, spread over the ten x4 devices of a subchannel so that each device carries exactly four symbols. The code is RS(40,32) over GF(2^8) with the field polynomial x^8+x^4+x^3+x^2+1 (0x11D) and alpha = 0x02. The generator has the roots alpha^0 to alpha^7::

   g(x) = x^8 + FF x^7 + 0B x^6 + 51 x^5 + 36 x^4 + EF x^3 + AD x^2 + C8 x + 18

The minimum distance is 9 symbols, so any error confined to one device (at most four symbols) is corrected, whatever its bits. The encoder is ``mcdp_rs_enc`` and the decoder ``mcdp_rs_dec``. Both run on dclk, take one half-line in every cycle and have a fixed latency. The field tables, latencies and the poison pattern are in the package ``mcdp_rs_pkg``.

Symbol map
----------

A half-line on DFI is eight beats of 40 bits. Beat b occupies bits 40b+39 to 40b of the 320-bit word, and device d drives bits 4d+3 to 4d of every beat. Symbol k of device d (k = 0 to 3) has its low nibble in beat 2k and its high nibble in beat 2k+1. We number the symbols s = 4d+k. Data byte j of the half-line (bits 8j+7 to 8j) is symbol j, so devices 0 to 7 carry the data and devices 8 and 9 the eight check symbols. Symbol s is the coefficient of x^(39-s) in the codeword polynomial, so data byte 0 leads and check symbol 7 is the constant term.

.. list-table::
   :header-rows: 1

   * - Device
     - Bits of each beat
     - Symbols
     - Contents
     - Codeword positions
   * - 0
     - 3:0
     - 0 to 3
     - data bytes 0 to 3
     - x^39 to x^36
   * - 1
     - 7:4
     - 4 to 7
     - data bytes 4 to 7
     - x^35 to x^32
   * - 2
     - 11:8
     - 8 to 11
     - data bytes 8 to 11
     - x^31 to x^28
   * - 3
     - 15:12
     - 12 to 15
     - data bytes 12 to 15
     - x^27 to x^24
   * - 4
     - 19:16
     - 16 to 19
     - data bytes 16 to 19
     - x^23 to x^20
   * - 5
     - 23:20
     - 20 to 23
     - data bytes 20 to 23
     - x^19 to x^16
   * - 6
     - 27:24
     - 24 to 27
     - data bytes 24 to 27
     - x^15 to x^12
   * - 7
     - 31:28
     - 28 to 31
     - data bytes 28 to 31
     - x^11 to x^8
   * - 8
     - 35:32
     - 32 to 35
     - check symbols 0 to 3
     - x^7 to x^4
   * - 9
     - 39:36
     - 36 to 39
     - check symbols 4 to 7
     - x^3 to x^0

Encoder
-------

The code is systematic. With m(x) the sum of data byte j times x^(31-j), the codeword is m(x) x^8 plus the remainder of m(x) x^8 divided by g(x), and check symbol r is the coefficient of x^(7-r) of that remainder. Each check symbol is therefore a fixed GF(2^8) combination of the 32 data bytes. The package computes the 8 x 32 coefficient table while the design is elaborated, and every check bit becomes an XOR of data bits, about eight gate levels deep. The output is registered.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - dclk
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, low active
   * - ``in_valid``
     - in
     - 1
     - a half-line is offered
   * - ``in_data``
     - in
     - 256
     - the half-line, byte j in bits 8j+7 to 8j
   * - ``out_valid``
     - out
     - 1
     - ``in_valid`` one cycle later
   * - ``out_beats``
     - out
     - 320
     - the eight beats in the DFI layout above

Decoder
-------

The decoder computes the eight syndromes S_i = r(alpha^i). They are all zero for a codeword. For each device d it knows the four locators X = alpha^p of the device's positions p, and the monic polynomial Lambda_d(x) = (x - X_0)(x - X_1)(x - X_2)(x - X_3) with coefficients lambda_0 to lambda_3. An error confined to device d gives

   T_j = S_(j+4) + lambda_3 S_(j+3) + lambda_2 S_(j+2) + lambda_1 S_(j+1) + lambda_0 S_j = 0  for j = 0 to 3,

and the four T_j are independent, so the converse holds too. Device d explains the syndromes when all its T_j are zero. The error values of the device's four symbols follow from S_0 to S_3 through the inverse of the 4 x 4 Vandermonde matrix of its locators (the coefficients of the Lagrange basis polynomials). All of these are constant tables in ``mcdp_rs_pkg``, so the decoder holds only constant multipliers and XOR trees.

The pipeline has two register stages and accepts a half-line in every cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Logic
     - Registers at its end
   * - 1
     - regrouping of the beats into 40 symbols, eight syndromes (XOR trees of up to 40 symbol products)
     - 64 syndrome bits, 256 data bits, valid
   * - 2
     - T_j of each of the ten devices and their zero test, choice of the device, error values of the eight data devices, correction of the chosen device's bytes
     - ``out_data``, flags, ``out_device``, ``out_valid``

The flags follow the syndromes:

* all syndromes zero, so the data is passed as received and both flags are low
* exactly one device explains them, so ``out_corrected`` is set, ``out_device`` gives the device and its data bytes are corrected (for device 8 or 9 the data is unchanged)
* no device explains them, so ``out_uncorrectable`` is set and the data is passed as received

Two devices can never explain the same non-zero syndromes, because the two corrections would differ by a non-zero codeword of at most eight symbols. The decoder nevertheless takes the lowest device index if it ever saw two, so that the outcome is defined. ``out_device`` is 0 unless ``out_corrected`` is set, and all three flags are 0 while ``out_valid`` is low.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - dclk
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, low active
   * - ``in_valid``
     - in
     - 1
     - a half-line was read
   * - ``in_beats``
     - in
     - 320
     - the eight beats in the DFI layout above
   * - ``out_valid``
     - out
     - 1
     - ``in_valid`` two cycles later
   * - ``out_data``
     - out
     - 256
     - the corrected half-line, byte j in bits 8j+7 to 8j
   * - ``out_corrected``
     - out
     - 1
     - one device was corrected
   * - ``out_uncorrectable``
     - out
     - 1
     - the syndromes are non-zero and no single device explains them
   * - ``out_device``
     - out
     - 4
     - the corrected device (0 to 9)

Latencies
---------

A latency is counted in dclk edges from the edge that samples ``in_valid`` to the edge at which the matching ``out_valid`` can be sampled.

.. list-table::
   :header-rows: 1

   * - Unit
     - Package constant
     - Latency (dclk)
   * - encoder
     - ``ENC_LATENCY``
     - 1
   * - decoder
     - ``DEC_LATENCY``
     - 2

Both units start with an XOR tree on their inputs (eight to nine gate levels), so ``in_data`` and ``in_beats`` should come straight from registers.

Detection and miscorrection
---------------------------

We rely on the distance of 9 for the following outcomes:

* Any error within one device is corrected, stuck-at devices and a device that returns garbage included.
* An error in two devices with at most four wrong symbols in total is always flagged. Correcting it into a third device would need a codeword of at most eight symbols.
* An error in two devices with five to eight wrong symbols is flagged unless its syndromes fall among those of one of the other eight devices. Each device has 2^32 - 1 non-zero syndromes and they never overlap, so for random patterns in two devices the decoder miscorrects with probability 8 / (2^32 - 1), about 1.9 x 10^-9. Such a miscorrection always names a third device and leaves two devices wrong.
* Errors in three or more devices are miscorrected with a probability of about 10 / 2^32 and otherwise flagged, unless they form a codeword themselves (about 2^-64).

The testbench measures the two-device case and also builds miscorrections on purpose. It takes a codeword that is non-zero only in data devices a and b and check device 8, puts its part in devices a and 8 onto a good codeword as the error, and checks that the decoder takes it for an error in device b. These cases show that miscorrection of a two-device error with more than four wrong symbols is real, however rare.

Poison pattern
--------------

A write line that misses its DFI slot is replaced by ``POISON_BEATS``. It is the all-zero codeword with symbol 0 of devices 0, 4, 8 and 9 set to 0xA5, so only beats 0 and 1 are non-zero:

.. list-table::
   :header-rows: 1

   * - Beat
     - Value (bits 39:0)
   * - 0
     - 0x5500050005
   * - 1
     - 0xAA000A000A
   * - 2 to 7
     - 0

The pattern is four wrong symbols in four devices, so it is flagged uncorrectable. It must also stay flagged when the device that holds it has one device stuck, because a stuck device is a single-device error that the decoder would otherwise repair on top of the poison:

* With any one device reading all zeros, three or four wrong symbols remain, in as many devices. A correction into any device would need a codeword of at most eight symbols, so the word is flagged.
* With one device reading all ones, the word has up to eight wrong symbols and the distance alone does not decide. We checked these ten words one by one.

The testbench decodes the clean pattern and all 20 stuck cases through the RTL decoder and the model, and every one of them is flagged.

Verification
------------

The unit testbench is ``tests/unit/rs_codec_tb.sv``, with its file list in ``tests/unit/rs_codec.f``. It drives both units with a new half-line in every cycle (with a few idle cycles), checks every output against a behavioural model and checks both latencies. The model is written independently of the RTL. It multiplies through log and antilog tables, encodes by polynomial division, computes syndromes by Horner's rule and corrects by solving each device's 4 x 4 system by Gaussian elimination, then accepting the device whose corrected word has zero syndromes. It ends with ``BENCH PASS``, or raises an error. The plusargs ``+seed=N`` and ``+pairs=N`` set the seed and the number of random two-device errors (4,000 by default).

.. list-table::
   :header-rows: 1

   * - Cases
     - Count
     - Expected
   * - clean random half-lines
     - 1,000
     - passed unchanged, no flag
   * - random non-zero pattern in one device
     - 40 per device
     - corrected, right device
   * - one wrong bit in one symbol, once for each symbol
     - 4 per device
     - corrected, right device
   * - device stuck at 0 and at 1
     - 2 per device
     - corrected, right device (no flag where the stuck value was already stored)
   * - two devices, two to four wrong symbols
     - 500
     - flagged
   * - two devices, random patterns
     - ``+pairs``
     - as the model, counted
   * - built two-device miscorrections
     - 20
     - corrected as the predicted third device
   * - poison, clean and with each device stuck at 0 and at 1
     - 21
     - flagged

The bench passes in the simulator and in Verilator (``--binary --timing``), and a default run takes under a second. For the figure below we ran it in Verilator with ``+seed=7 +pairs=1000000``.

.. list-table::
   :header-rows: 1

   * - Two-device run
     - Patterns
     - Flagged
     - Miscorrected
   * - seed 7
     - 1,000,000
     - 1,000,000
     - 0

Zero of a million agrees with the predicted rate of 1.9 x 10^-9, which no practical run can measure. The built cases stand in for it.

Size and timing
---------------

A trial synthesis of each unit alone at the slow corner (SS, 0.63 V, 100 C) with a 1428 ps clock, 40 ps of uncertainty and 200 ps of input and output delay gave these estimates. The default goal trades spare time for area, which is why the slack is small. The speed build shows how much time the logic really needs.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Worst slack at 1428 ps
     - Period of a speed build
   * - decoder
     - 9,071
     - 584
     - 5 ps
     - 491 ps (10,555 cells)
   * - encoder
     - 4,425
     - 321
     - 38 ps
     - 324 ps (5,330 cells)

The decoder's two stages have ample margin at the slow corner. The two units together take about a third of the planned 37,000 cells of a partition.
