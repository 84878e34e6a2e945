Quantization of the extension
=============================

The extension of a tone runs in block floating point. The loaded inverse keeps
its 16-bit mantissas and row exponents, the lanes work on fixed-point operands
of 18 bits, the lane reduction and the Schur unit carry wider sums, and the
normalizer gives every written row a new exponent and 16-bit mantissas. This
page derives the word lengths, states every rounding, saturation and range
rule, and gives the measured error against a floating-point bordered inverse.
The reference model ``model/extension.py`` is the bit-exact definition, and
the RTL of the partition matches it word for word.

The word lengths follow the method of the report *Quantization Errors in
Digital Signal Processors of Radar Systems* (chapter 2, section 2.2). Every
rounding or truncation is written as the exact value plus an error that is
uniform over one step of the kept LSB, with the mean and variance that follow
from its range. The errors are taken as independent of each other and of the
signal, so that means and variances add through the linear steps, and the
mean of every truncation is compensated where it would accumulate. The joint
normalization of a block of values to one exponent follows section 4.2 of the
same report.

Error budget
------------

The budget is the error that the 8-bit error samples already put into the
extended inverse. A sample has the step q = 2^-7 (value = code / 128), so its
rounding error has the variance q^2 / 12 on each of its real and imaginary
parts. The estimate of b, c or d averages L samples with pilot signs of +-1,
which divides the variance by L:

.. math::

   \sigma_b^2 = \frac{q^2}{12 L}

That is an rms of 5.6e-4 at L = 16 and 1.4e-4 at L = 256. The perturbation of
the bordered matrix lies in row j and column j only, and for an inverse near
the identity it reaches the same 31 entries of the extended inverse with
about the same size. Over all 256 entries the mean square sample error per
entry is therefore about 62 sigma_b^2 / 256, an rms of 2.8e-4 at L = 16 and
6.9e-5 at L = 256. The arithmetic error does not fall with L, so L = 256 is
the case that sets the word lengths.

The written format is fixed by the coefficient store: a 16-bit mantissa and a
row exponent, value = mantissa x 2^(exp - 15). A row whose largest entry lies
just above 1 has exponent 1 and the LSB 2^-14, and rounding to that LSB alone
gives an rms of 2.5e-5 per entry (1.2e-5 at exponent 0). That floor is already
9 dB under the sample error at L = 256. Every internal word length is then
chosen so that no single internal source adds more than about a quarter of
the variance of that final rounding, which keeps the whole arithmetic error
within about 1.3 times the format's own rounding error.

Formats
-------

In the table, "row units" means 2^e_k for row k (row j: 1), and E is the block
exponent of the tone, the largest row exponent other than that of row j. All
shifts to the right are arithmetic (floor), and sat_n clamps to n-bit two's
complement.

.. list-table::
   :header-rows: 1
   :widths: 18 12 18 52

   * - Quantity
     - Bits
     - LSB
     - Rule
   * - b_l, c_k
     - 16
     - 2^-15
     - sat16(accumulator << (4 - pilot code)); zero for line j
   * - d
     - 18
     - 2^-15
     - (2^15 + sat16(column accumulator of word j << (4 - code)), imaginary part alike)
   * - Mq, Bq
     - 18
     - 2^-17
     - 4 x mantissa, 4 x b (lane operands of pass 1)
   * - Cq_k
     - 18
     - 2^-17, units 2^E
     - floor(4 c_k / 2^(E - e_k)); c aligned to the block exponent
   * - u_k
     - 27
     - 2^-20, row units
     - 8 + sum over l of floor(Mq_kl Bq_l / 2^14)
   * - w_l
     - 27
     - 2^-20, units 2^E
     - 8 + sum over k of floor(Cq_k Mq_kl / 2^14)
   * - c u
     - 36
     - 2^-22, units 2^E
     - 8 + sum over k of floor(Cq_k u_k / 2^15)
   * - s'
     - 42
     - 2^-22, units 2^E
     - floor(d 2^7 / 2^E) - c u; s = s' 2^E
   * - Sn
     - 18
     - s = Sn 2^es
     - s' with both parts shifted by one amount, so that the leading one of the OR of their
       ones' complement magnitudes is bit 16
   * - q, qn
     - 37, 20
     - qn in Q1.19
     - q = Sn_re^2 + Sn_im^2; qn = q >> (msb(q) - 19)
   * - R0
     - 11
     - 2^-11
     - seed table of 256 entries, round(2^20 / (513 + 2 i)), i = bits 18 to 11 of qn
   * - F
     - 21
     - 2^-19
     - (2^31 - qn R0) >> 11, that is 2 - q r0
   * - H, G
     - 18, 40
     -
     - H = floor(Sn R0 / 2^11); G = (H_re F, -H_im F)
   * - Rn
     - 18
     - s^-1 = Rn 2^er
     - G with both parts shifted by one amount, so that the leading one of the OR of their
       ones' complement magnitudes is bit 16
   * - x_k
     - 18
     - 2^(er+1), row units
     - sat18(floor(Rn sat22(floor(u_k / 8)) / 2^18)); x_j = floor(-Rn / 2)
   * - y_l
     - 18
     - 2^-16
     - sat18(w_l shifted by E - 4); y_j = -1
   * - Z_kl
     - 32
     - 2^-19, row units
     - 16 mant_kl + floor(x_k y_l / 2^rs), rs = min(-(er + 4), 40); never saturates
   * - output
     - 16 + 5
     - 2^(e'-15)
     - sat16(floor((Z + 2^(n-1)) / 2^n)), e' = base + n - 4, e' clamped to -16..15

Pass 1 and the lane reduction
-----------------------------

The lane products are exact (18 x 18 bits) and are truncated to the LSB 2^-20
before they are summed. Each truncation error lies in (-2^-20, 0], with the
mean -2^-21 and the variance 2^-40 / 12 (the report's equations 2.30 to 2.32
in this notation). Sixteen of them enter every u_k and w_l, so each
accumulator starts at 8 LSB instead of 0, which cancels the mean. The
remaining rms of 2^-18 / sqrt(12) per component reaches column j of the
result through s^-1, which is about a sixty-fourth of the final rounding
variance. The accumulators are 27 bits wide, which holds the largest possible
sum of 16 products of full-scale operands, so pass 1 never overflows.

The row exponents differ from row to row, so c is aligned to the block
exponent E before it meets the mantissas in w = c P, in the manner of a
jointly normalized block. Rows below E lose low bits of c, but their entries
are correspondingly smaller. The two guard bits of Cq keep this loss under a
sixteenth of the final rounding variance in the worst row.

Schur complement and reciprocal
-------------------------------

s = d - c u is formed at the LSB 2^-22 in units of the block exponent, so
that its error (under 2^-21 relative to a unit s) is negligible. It is then
normalized to 18 bits by its leading one. The reciprocal follows the
table-lookup divider of the *TIES Narrowband Signal Conversion Unit Design
Report* (section 4.3), in which a normalized magnitude addresses a 1/X table
and one multiplication completes the division. Here the magnitude is
\|Sn\|^2, normalized to [1, 2), and the 8 bits after its leading one address a
table of 256 seeds of 11 bits. Each seed is the reciprocal of the midpoint of
its interval, which bounds the relative seed error over each whole interval
to 2^-8.88 (at the lower end of interval 3). One Newton step r1 = r0 (2 - q r0)
squares that error to 2^-17.7, always from below, and s^-1 = conj(s) r1 / \|s\|^2 is taken
as conj(Sn) r0 (2 - q r0) with one multiplication in each factor. The result
is normalized to 18 bits (Rn), whose truncation adds at most 2^-16 relative.
On the entry s^-1 of row j this systematic error stays under a sixteenth of
its LSB.

Scale factors and pass 2
------------------------

x_k = s^-1 u_k (x_j = -s^-1) shares the exponent of s^-1 and has an LSB of
at most \|s^-1\| 2^-15 in row units, and y has the fixed LSB 2^-16 (y_j = -1).
Their rounding reaches column j and row j of the result directly and is the
largest internal source, a quarter of the final rounding variance at most.
The product x_k y_l is aligned to the row by a shift rs that is constant for
the tone, and is added to the stored entry with four guard bits (LSB 2^-19 in
row units), so that a row whose exponent falls by up to four steps keeps its
full precision.

Normalization
-------------

Every row other than j is collected, and its exponent is set by the leading
one of the OR of the ones' complement magnitudes of its 32 parts, which
makes the largest part fit 16 bits before rounding (a negative power of two
fits exactly). Rounding is to nearest with ties upward, and the one case in
which rounding carries past 2^15 - 1 saturates. Row j is written before its
entries are complete, so its exponent comes from the bound
max(\|Re x_j\|, \|Im x_j\|) x max over l of (\|Re y_l\| + \|Im y_l\|), which can be
one step above the tight exponent and then doubles the rounding error of that
row. The exponent is e_j = msb(X Y) - rs - 18, with X = max(\|Re x_j\|, \|Im x_j\|)
and Y = max over l of (\|Re y_l\| + \|Im y_l\|) as codes, clamped to -16 to 15. A row whose OR is zero is written with exponent -16.

Range and the flag
------------------

Pass 1, c u, s and Z are wide enough for any input and never saturate. The
following rules cover the rest, and any of them marks the tone (ctl_flag, and
the first such tone in ctl_flag_tone):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Condition
     - Result
   * - max(\|Re s\|, \|Im s\|) < 2^-6, or s = 0 (the Schur complement below the
       reciprocal's range), tested on s as computed (s = s' 2^E in Formats), so an
       exact s within a few LSB of s' of the limit can fall either way
     - the tone is extended with s = 2^-6 in place of s
   * - x_k or y_l (k, l other than j) beyond 18 bits, that is \|u\| or \|w\| of
       about 2 and more
     - the value saturates
   * - a row exponent above 15
     - exponent 15, mantissas saturate
   * - a row exponent below -16
     - exponent -16, mantissas lose low bits (not marked)

The flagged tone is written with these rules like any other, so that the
store receives a defined value, and the join is not committed.

Measured error
--------------

The model was run against a floating-point bordered inverse (numpy, double
precision) with ``python3 -m model.extension_error --cases 200 --noise 0.01
--seed 1``. Each case draws a 16-line channel with unit direct gains (spread
by 0.02) and complex Gaussian crosstalk of the rms given in the table, a
random joining line, the inverse of the 15 active lines quantized to the
store's format with tight row exponents, and L error samples per line
quantized to 8 bits with added noise of rms 0.01 on each part. The floating
point reference is the bordered inverse of the same quantized inverse and the
same accumulators. The sample error is the difference between the floating
point results from the 8-bit and from the unquantized samples (with the same
noise). Each figure is the rms over all 256 entries of all cases; "format"
is the rms error of rounding the exact result to the store's format alone.

==== =========== ======= ========= ========= ========= ========= ==========
L    crosstalk   cases   format    extension sample    ratio dB  max error
==== =========== ======= ========= ========= ========= ========= ==========
16   0.01        200     1.94e-5   2.19e-5   2.77e-4   -22.1     9.9e-5
16   0.05        200     1.97e-5   2.24e-5   2.88e-4   -22.2     9.9e-5
16   0.15        200     1.94e-5   2.29e-5   2.84e-3   -41.9     9.6e-5
256  0.01        200     1.92e-5   2.18e-5   6.93e-5   -10.1     1.0e-4
256  0.05        200     1.95e-5   2.21e-5   7.22e-5   -10.3     9.4e-5
256  0.15        200     1.93e-5   2.27e-5   3.23e-3   -43.1     1.0e-4
==== =========== ======= ========= ========= ========= ========= ==========

The extension error is 10 dB or more below the sample error in every case,
and 1.1 to 1.2 times the error of the format alone, which is close to the
estimate above. At crosstalk 0.15 the samples of line j clip at full scale,
which raises the sample error. No case of this run was flagged. The largest
single error, about 1.6 LSB of a row with exponent 1, lies in row j when its
bound sets the exponent one step high.

Not covered by this run: channels whose inverse is far from the identity
(row exponents spread over more than a few steps), and Schur complements near
the flag limit. The unit testbench of the extension core runs such tones,
with spread exponents, random accumulators over the full 16-bit range and a
Schur complement below the range, and checks them bit for bit against the
model, not against floating point.
