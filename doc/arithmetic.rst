Lane arithmetic
===============

Each lane evaluates one of four functions of an FP32 operand with a
piecewise-linear approximation. The operand is split into an exponent and a
fraction. The top bits of the fraction select a segment, whose base value and
slope are read from the main table, and a quarter of that segment, whose
second-order correction is read from the offset table. The slope is
multiplied by the remaining fraction bits, the three terms are added in fixed
point, and the sum is normalized, rounded to nearest even and packed as FP32.
The exponent of the result is formed beside the datapath from the operand's
exponent.

.. list-table::
   :header-rows: 1

   * - Code
     - Function
     - Table segment covers
     - Error bound
   * - 0
     - exp2 *x*
     - 2\ :sup:`f` for a fixed-point fraction *f* in [0, 1)
     - 2\ :sup:`-14` relative
   * - 1
     - log2 *x*
     - log2(1 + *f*) for *f* in [0, 1)
     - 2\ :sup:`-14` absolute
   * - 2
     - 1 / *x*
     - 1 / (1 + *f*) for *f* in [0, 1)
     - 2\ :sup:`-14` relative
   * - 3
     - 1 / sqrt(*x*)
     - (1 + *f*)\ :sup:`-1/2` and (2 + 2\ *f*)\ :sup:`-1/2` for *f* in [0, 1)
     - 2\ :sup:`-14` relative

The Python model in ``model/lane_model.py`` is the reference for every bit
described here. Denormal operands are taken as zeros of the same sign, and
results below the normal range are flushed to zero.

Notation
--------

The operand word is ``x[31:0]``, with sign ``s = x[31]``, biased exponent
``E = x[30:23]`` and stored fraction ``m = x[22:0]``. ``{a, b}`` is a
concatenation and ``a[i:j]`` a bit field. Fixed-point values in the datapath
are integers in units of 2\ :sup:`-35`, so the integer 2\ :sup:`35` stands
for 1.0. ``floor`` is rounding towards minus infinity, which is what an
arithmetic right shift of a two's complement number does.

Tables
------

The main table has 256 words of 64 bits. Word ``{func[1:0], segment[5:0]}``
holds the base and the slope of one segment of one function.

.. list-table:: Main table word
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - ``[63:28]``
     - ``base``
     - Unsigned, 36 bits, units of 2\ :sup:`-35` (1 integer bit, 35 fraction
       bits). For log2 bit 63 is always 0.
   * - ``[27:0]``
     - ``slope``
     - Two's complement, 28 bits. Its product with the multiplier operand is
       shifted right by 14 bits into units of 2\ :sup:`-35`.

The offset table has 256 words of 32 bits. Word ``{segment[5:0], quarter[1:0]}``
holds one offset for each function, so one write sets the offsets of all four
functions for that quarter segment.

.. list-table:: Offset table word
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - ``[7:0]``
     - exp2 offset
     - Two's complement, 8 bits, units of 2\ :sup:`-21`
   * - ``[15:8]``
     - log2 offset
     - as above
   * - ``[23:16]``
     - reciprocal offset
     - as above
   * - ``[31:24]``
     - reciprocal square root offset
     - as above

A table write of the offset table takes bits ``[31:0]`` of the 64-bit table
data. The generated contents are in ``model/tables/main.hex`` and
``model/tables/offset.hex``, one word a line in hexadecimal with the word at
address 0 first. The first line is a ``//`` comment, which ``$readmemh``
skips, so you can load the files directly into a memory of the right width.
The tables are rebuilt with::

   python3 model/generate_tables.py

Normal operation
----------------

This section follows an operation through the eight register stages of the
lane. Stage *k* ends at the *k*-th clock edge after the operation is
presented at the lane's inputs, and the result is valid at the outputs of
stage 8. Each stage's data registers are clock gated by the operation that
enters them, so the stages of a masked lane hold still, and only the last
stage loads its +0.0. A table write takes an issue slot of its own, travels
down stages 1 and 2 beside the operations, and writes its SRAM at the edge
that ends stage 3, so an operation issued in the next slot already reads the
new entry.

Stages 1 and 2, unpack and exp2 conversion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stage 1 classifies the operand (see Special values) and works out the
direction and length of the shift that converts an exp2 argument to a
fixed-point magnitude with 23 fraction bits. Stage 2 makes the shift. With
the significand ``M = {1, m}`` (24 bits), the magnitude ``X`` (30 bits) is

* ``X = M << (E - 127)`` for 127 <= ``E`` <= 133,
* ``X = M >> (127 - E)`` for ``E`` < 127, truncated, so that ``X`` is 0
  for ``E`` <= 103.

An exp2 operand with ``E`` >= 134 has a magnitude of at least 128 and takes
a special result, so its ``X`` is never used. The other functions pass
``m`` through these stages.

Stage 3, argument reduction and table read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For exp2 the signed fixed-point argument is the 31-bit two's complement
``F = s ? (2^31 - X) mod 2^31 : X``. Its integer part is ``n = F[30:23]``,
read as an 8-bit two's complement number, and its fraction is
``f = F[22:0]``, so that *x* = *n* + *f* / 2\ :sup:`23` up to the truncation
above. For the other functions ``f = m``.

The fraction then gives the table indices and the multiplier operand ``r``.

.. list-table::
   :header-rows: 1

   * - Function
     - ``segment[5:0]``
     - ``quarter[1:0]``
     - ``r`` (18 bits)
   * - exp2, log2, reciprocal
     - ``f[22:17]``
     - ``f[16:15]``
     - ``{0, f[16:0]}``
   * - reciprocal square root
     - ``{E[0], f[22:18]}``
     - ``f[17:16]``
     - ``f[17:0]``

For the reciprocal square root ``E[0]`` = 1 means an even unbiased exponent,
for which the segment approximates (1 + *f*)\ :sup:`-1/2`. ``E[0]`` = 0
means an odd one, for which the segment approximates
(2 + 2\ *f*)\ :sup:`-1/2`. Each parity has 32 segments, and each segment is
2\ :sup:`-5` wide in *f*, so the multiplier takes 18 fraction bits. For the
other functions a segment is 2\ :sup:`-6` wide and ``r[17]`` is 0.

Stage 3 also forms the 10-bit two's complement exponent field ``P``:

.. list-table::
   :header-rows: 1

   * - Function
     - ``P``
     - Range
   * - exp2
     - *n* + 127
     - -1 to 254
   * - log2
     - ``E`` - 127 (the unbiased exponent *e*)
     - -126 to 127
   * - reciprocal
     - 254 - ``E``
     - 0 to 253
   * - reciprocal square root
     - 191 - ((``E`` + 1) >> 1)
     - 64 to 190

The reciprocal square root term follows from 2\ :sup:`-floor(e/2)` with
*e* = ``E`` - 127: floor((128 - ``E``) / 2) = 64 - ((``E`` + 1) >> 1).

The main table is read at ``{func, segment}`` and the offset table at
``{segment, quarter}``. The SRAMs are the registers of this stage, and the
multiplier operand, the exponent field and the operation's other fields pass
through a register beside them. A table write in this stage uses the
table's address and write data instead, and does not read.

Stages 4 to 6, slope multiply and sum
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The offset of the operation's function is byte ``func`` of the offset word,
``offset = word[8*func+7 : 8*func]``. The addend ``A`` (44 bits, two's
complement) places the log2 exponent above the base's fraction bits:

* log2: ``A = {e[8:0], base[34:0]}``, with *e* sign-extended to 9 bits,
* other functions: ``A = {8'b0, base[35:0]}``.

The sum ``S`` is the 44-bit two's complement number

   ``S = A + floor(slope * r / 2^14) + offset * 2^14``

in units of 2\ :sup:`-35`, where ``slope`` and ``offset`` are signed and
``r`` is unsigned. Its magnitude stays below 2\ :sup:`42`, so no term
overflows. Because ``A`` and the offset term are whole numbers in these
units, you get the same ``S`` by forming
``T = slope * r + 2^14 * A + 2^28 * offset`` exactly, on 58 bits, and taking
``S = T[57:14]``. The lane does that. Stage 4 registers the table fields,
recodes ``r`` into ten radix-4 digits from -2 to 2, and adds to ``A`` a
constant that makes up for the sign bits of the partial products, which
enter the sum inverted. Stage 5 selects the ten partial products and reduces
them, with ``A`` and the offset, to three carry-save rows. Stage 6 adds the
three rows.

Stage 7, normalize
~~~~~~~~~~~~~~~~~~

The sum is made positive with a one's complement, which for a negative sum
gives a magnitude 2\ :sup:`-35` too small. Only log2 has negative sums, and
its bound is absolute.

* ``negative = S[43]``
* ``V = negative ? ~S[42:0] : S[42:0]`` (43 bits)
* ``p`` = position of the leading one of ``V`` (0 to 42). ``V`` = 0 marks a
  zero result.
* ``N = V << (42 - p)`` (43 bits, leading one at bit 42)
* ``G = N[42:19]`` (24 bits), guard bit ``N[18]``, sticky bit ``|N[17:0]``
* exponent before rounding ``Q = B + p - 35``, where ``B`` is 127 for log2
  and ``P`` for the other functions
* result sign: ``negative`` for log2, ``s`` for the reciprocal, 0 otherwise

Stage 8, round and pack
~~~~~~~~~~~~~~~~~~~~~~~

* ``increment = guard & (sticky | G[0])``
* ``R = G + increment`` (25 bits). If ``R[24]`` is set the significand
  overflowed to 2.0: the exponent is ``Q + 1`` and the stored fraction is 0.
  Otherwise the exponent is ``Q`` and the stored fraction is ``R[22:0]``.
* An exponent of 255 or more gives an infinity of the result sign.
* An exponent of 0 or less gives a zero of the result sign.
* ``V`` = 0 gives +0.0.
* A special result from stage 1 replaces all of the above.
* A masked lane gives +0.0.

Special values
--------------

Stage 1 classifies the operand as zero (``E`` = 0, denormals included),
infinite (``E`` = 255, ``m`` = 0) or NaN (``E`` = 255, ``m`` != 0), and
picks the result below. Every NaN result is the quiet NaN 0x7FC00000, and
NaN operands are not propagated. Operands that no row matches take the
datapath.

.. list-table::
   :header-rows: 1

   * - Function
     - Operand
     - Result
   * - any
     - NaN
     - 0x7FC00000
   * - exp2
     - ±0, denormal
     - +1.0
   * - exp2
     - *x* >= 128 (``E`` >= 134, sign 0), +inf
     - +inf
   * - exp2
     - *x* <= -128 (``E`` >= 134, sign 1), -inf
     - +0.0
   * - log2
     - ±0, denormal
     - -inf
   * - log2
     - +inf
     - +inf
   * - log2
     - negative normal, -inf
     - NaN
   * - reciprocal
     - ±0, denormal
     - inf of the operand's sign
   * - reciprocal
     - ±inf
     - zero of the operand's sign
   * - reciprocal square root
     - ±0, denormal
     - inf of the operand's sign
   * - reciprocal square root
     - +inf
     - +0.0
   * - reciprocal square root
     - negative normal, -inf
     - NaN

The datapath produces the remaining range results. An exp2 result of
2\ :sup:`128` or more becomes +inf and one below 2\ :sup:`-126` becomes +0.0.
A reciprocal of a magnitude above 2\ :sup:`126` is flushed to a zero of the
operand's sign. The range test follows rounding, so a value that rounds up to
2\ :sup:`-126` is kept.

Segment 0 of exp2, log2 and the reciprocal is fitted to pass exactly through
its start point, so exp2 of an integer, log2 of a power of two (log2 1.0 =
+0.0 included) and the reciprocal of a power of two are exact. The
reciprocal square root has no such point, because the bound leaves too
little room for it (rsqrt 4.0 gives 0.49998340).

Table generation
----------------

For each function and segment the generator takes the exact function on
every value of ``r`` and searches for the slope that minimizes the largest
error when each quarter takes its own best constant. The error is weighted
by the smallest function value in the quarter, so that the fit is relative
for exp2, the reciprocal and the reciprocal square root, and absolute for
log2. Segment 0 of the first three functions holds its first quarter's
constant at the exact start value. The slope is then rounded to its 28-bit
integer, and each quarter's constant is recomputed against the exact
truncated product as the midpoint of the largest and smallest remaining
deviation. The constants are split into a base and four offsets centred on
it. In segment 0 the base is set so that base plus the first offset equals
the start value exactly.

Error analysis
--------------

A straight line over a segment of width *h* misses a function with second
derivative *g''* by up to *g''h*\ :sup:`2`/16 at best. The quarter offsets
take out the parabola's mean in each quarter, and what remains is the
parabola's slope across a quarter, which leaves about
(3/64) *g''h*\ :sup:`2` in the outer quarters. Relative to the function
value this gives the first-order estimates below. The measured figures are
the model's worst over every fraction at exponents 127 and 128 (both signs
for exp2), which reaches every table entry and every multiplier operand.
Below exponent 127, exp2 also truncates its argument to 2\ :sup:`-23` (see
the format errors further down), which adds to the error of the table, so
the exp2 figure is the model's worst over every exp2 operand that takes the
datapath with a normal result (both signs, ``E`` from 1 to 133, the
``--exp2-all`` run below). At
exponents 127 and 128 alone the exp2 worst is 7.54e-6 at 0x3F818008.

.. list-table::
   :header-rows: 1

   * - Function
     - *h*
     - max *g''* / *g*
     - Estimate
     - Worst measured
     - At operand
     - Margin to 2\ :sup:`-14`
   * - exp2
     - 2\ :sup:`-6`
     - 0.48
     - 5.5e-6
     - 7.58e-6 (2\ :sup:`-17.01`)
     - 0xBF7CFFF1 (-0.98828036)
     - 8.0
   * - log2 (absolute)
     - 2\ :sup:`-6`
     - 1.44 (*g''*)
     - 1.65e-5
     - 2.18e-5 (2\ :sup:`-15.49`)
     - 0x4001FFFC (2.0312490)
     - 2.8
   * - reciprocal
     - 2\ :sup:`-6`
     - 2.0
     - 2.3e-5
     - 3.03e-5 (2\ :sup:`-15.01`)
     - 0x3F81FFFF (1.0156249)
     - 2.0
   * - reciprocal square root
     - 2\ :sup:`-5`
     - 0.75
     - 3.4e-5
     - 3.34e-5 (2\ :sup:`-14.87`)
     - 0x3F83FFEE (1.0312479)
     - 1.8

The worst exp2 and log2 errors sit in segment 0, where the exact start
point costs accuracy in the first quarter. The reciprocal square root has
the smallest margin, because its segments are twice as wide as the others.

The formats add little to these figures:

.. list-table::
   :header-rows: 1

   * - Source
     - Largest error
   * - Base rounded to 2\ :sup:`-35`
     - 2\ :sup:`-36`
   * - Slope rounded to its 28-bit integer, times ``r`` < 2\ :sup:`18`
     - 2\ :sup:`-32`
   * - Product truncated to 2\ :sup:`-35`
     - 2\ :sup:`-35`
   * - Offset rounded to 2\ :sup:`-21`
     - 2\ :sup:`-22`
   * - One's complement of a negative log2 sum
     - 2\ :sup:`-35`
   * - Rounding to FP32
     - 2\ :sup:`-24` relative; 2\ :sup:`-18` absolute for log2 results of
       magnitude 64 to 128
   * - exp2 argument truncated to 2\ :sup:`-23`
     - 2\ :sup:`-23` ln 2 relative

The widths follow from the fitted values:

* The largest slope magnitude is 2\ :sup:`26.52` (log2), so 28 signed bits
  with a 14-bit product shift keep the slope's rounding at 2\ :sup:`-32`.
* The widest offset is 65 steps of 2\ :sup:`-21` (reciprocal), against 127
  for 8 signed bits. A step of 2\ :sup:`-22` would need 130 and does not fit.
* Bases lie between 0.5 and 1.98, so 36 bits with 35 fraction bits suffice.
  log2 bases stay below 1.0, which leaves bits 43 to 35 of ``A`` free for the
  exponent.
* The log2 sum lies between -126 and 128, so ``S`` needs 7 integer bits, a
  sign and 35 fraction bits, 43 bits in all. The 44th bit is spare.

A run over 2\ :sup:`22` random operand words per function, across the whole
FP32 range, found no miss against the bound or the special-value rules. The
largest error for a normal result there was 2\ :sup:`-15.27` for log2, from
the rounding of large results, 2\ :sup:`-17.02` for exp2, and the figures of
the table for the reciprocal and the reciprocal square root.

Running the checks
------------------

``python3 model/check_error.py`` runs every fraction at exponents 127 and
128 (both signs for exp2) and the random run on 4 processes, and prints the
worst error and its operand for each function. For exp2 that is the worst at
those two exponents. ``--exp2-all`` takes exp2 over every exponent from 1 to
133 instead, which gives the figure of the table in about 3 minutes, and
also counts normal results lost to a flush or an overflow (none). It
exits with 1 when any error exceeds the bound, a normal exp2 result is lost
or any special value is wrong,
and ``--tables DIR`` points it at another pair of table files. A copy of the
tables with one reciprocal base raised by 2\ :sup:`-13` made it fail at
2\ :sup:`-12.33`.

``python3 model/generate_vectors.py`` writes ``tests/cases/lane_vectors.hex``.
After two comment lines, each line holds three 32-bit hexadecimal words: the
function code, the operand and the expected result. A line of three
``ffffffff`` words ends the list. The vectors cover both sides of every
segment and quarter boundary at both exponent parities (and negative exp2
arguments), the special operands, the range edges of exp2 and the reciprocal,
and random operands over the whole range and near 1.0.

``make -C tests/lane`` runs the lane's unit test in the simulator. It loads
both tables through the table-write port, streams every vector with masked
lanes, idle slots and back-to-back table writes between the operations, and
compares each result bit for bit, 8 cycles after its operation. It also
checks that an operation issued just before a table write reads the old
entry and one issued just after it reads the new one. It prints its
progress and ends with the counts and ``lane: PASS`` or ``lane: FAIL``, and
``make`` fails on the latter. ``TABLES=DIR`` runs it with other tables, and
a copy with one wrong base made it fail.
