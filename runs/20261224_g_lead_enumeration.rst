Range of the reciprocal's product by enumeration
================================================

Mutant 3 of the survivor proofs (``g_lead[5]`` stuck at 1 in the Schur unit)
got no answer from the equivalence checker. Its argument needs one arithmetic
fact: the leading one of the step 7 product, ``g_lead``, lies at bit 32 or
above for every normalized Schur complement. This record proves that fact
with a unit bench on the real Schur unit, over a set of cases whose choice is
read from the RTL, and states what of the rest of the argument is read too.
The RTL was not changed.

Input space
-----------

The normalized input is the register pair ``sn_re`` and ``sn_im``, 18 bits
each, written one cycle before ``sn_valid``. A normalized pair has the leading
one of its ones' complement magnitude (``s_magnitude`` after the shift) at bit
16, so at least one part is 2^16 or more, or -2^16 - 1 or less. That is
3 x 2^34 (51,539,607,552) pairs, and at one chain in 4 cycles the simulator
would need about 60 hours, so the pairs are not enumerated one by one.

The reduction to fewer cases is read from the RTL, not enumerated. The step 7
product splits by part. Its real part is
``floor(sn_re r0 / 2^11) f`` and its imaginary part
``-floor(sn_im r0 / 2^11) f``, where the seed ``r0`` (1025 to 2044) and the
Newton factor ``f`` (21 bits, never negative) depend only on ``qn``, the 20
bits of the square from its leading one down. For a normalized pair the
square is at least 2^32, so ``qn`` runs over 2^19 values, 0x80000 to 0xfffff.
No width in the chain truncates these products (``h`` stays within 2^17 and
the product within 2^38), so with ``qn`` held, each part's magnitude grows
with the magnitude of its input. The leading one of ``g_magnitude`` is the
higher of the two parts' leading ones. Every normalized pair therefore has a
leading one at least as high as the lowest of four cases for its ``qn``: the
real or imaginary part at 2^16 or at -2^16 - 1, the other part 0. These 4 x
2^19 cases are the enumeration.

Bench
-----

``tests/unit/schur_g_lead_tb.sv`` drives ``join_schur_unit`` through its ports
(c = 0, so s = d - 8, block exponent 0, one row-15 ``u_done`` every 4 cycles)
and reads ``g_lead`` inside the unit at each step 7. Chains 4 cycles apart use
the shared multiplier at different cycles, and the bench stops if steps 2 or
5 ever meet another chain there. For group 1 the bench forces the square
(``q``) to a chosen value so that every ``qn`` is met with each bound input,
and the seed table, Newton step, both products and the leading one stay the
RTL's own. It checks each chain's normalized input and ``qn``, counts each
pair of bound input and ``qn`` once, and fails on the first leading one below
bit 32 or on any shortfall in the count. It runs in ``make unit`` as
``unit-schur_g_lead``, in under 15 s. The runs below were on commit 041bf5d.

=====  ==================================================  =========  ================
group  inputs                                              count      leading one
=====  ==================================================  =========  ================
0      s through each normalization branch: zero, below    6          34 to 35
       range, two right shifts, two left shifts
1      part at 2^16 or -2^16 - 1, other part 0, square     2,097,152  33 to 35
       forced to every ``qn`` (0x80000 to 0xfffff)
2      part at 2^16 or -2^16 - 1, other part every 18-bit  1,048,576  34 to 35
       value, real square
=====  ==================================================  =========  ================

.. code-block:: text

   make unit-schur_g_lead

   schur_g_lead_tb: normalization branches, 6 of 6 inputs, leading one from bit 34 to 35, lowest first at (65536, 0) with qn 80000
   schur_g_lead_tb: bound inputs over every qn, 2097152 of 2097152 inputs, leading one from bit 33 to 35, lowest first at (65536, 0) with qn fffff
   schur_g_lead_tb: bound inputs, real square, 1048576 of 1048576 inputs, leading one from bit 34 to 35, lowest first at (65536, -113511) with qn ffff6
   schur_g_lead_tb: inputs covered 3145734 of 3145734, pairs of bound input and qn 2097152 of 2097152
   schur_g_lead_tb: PASS, lowest leading one at bit 33, at or above 32

The lowest case is input 2^16 with ``qn`` = 0xfffff: seed 1025, ``f`` =
523,776, ``h`` = 32,800, product 17,179,852,800, just under 2^34. The leading
one of every normalized input is thus at bit 33 or above, one bit clear of
the claim, and below bit 40 by the width of ``g_magnitude``, so bit 5 of
``g_lead`` is always 1.

Failing checks
--------------

The bench was run once on a copy of the RTL with ``schur_seed_low.patch``
(seed 255 set to 64), with the commands in ``tests/cases/survivors``:

.. code-block:: text

   ERROR: tests/unit/schur_g_lead_tb.sv:276: schur_g_lead_tb: chain 2088966, input (65536, 0), qn ff800, seed 64, f 1015872, h (2048, 0), product (2080505856, 0), leading one at bit 30, below 32
   FATAL: tests/unit/schur_g_lead_tb.sv:279: schur_g_lead_tb: FAIL at the first counterexample, after 2088966 inputs

Two scratch copies of the bench were also run once. With the last chain left
out it failed with ``FAIL, 3145733 of 3145734 inputs covered``, and with
chains 3 cycles apart it failed at the first chain with ``two chains meet in
the shared multiplier``.

Equivalence argument
--------------------

With the fact above, ``g_lead_q`` of the mutant equals the original's whenever
it is read. The remaining steps are read from the RTL, not proved:

* ``g_lead_q`` is read only through ``r_exp`` and the shift of ``rn`` at step
  8, which ``step`` (a shift register cleared by reset) raises exactly one
  cycle after step 7 of the same chain. A reset in mid-chain clears ``step``,
  and before the first chain the unreset ``g_lead_q`` is never read.
* A chain's ``sn`` is normalized on every path. Below range or at s = 0 it is
  (2^16, 0), which groups 0 and 2 contain.
* The product at step 7 belongs to the chain's own ``sn`` only if no other
  chain's square or step 2 takes the multiplier at its steps 2 and 5, which
  holds for chains 4, 5, or 7 or more cycles apart. In the partition a chain starts
  only at pass-1 operation 509 of a tone, one per frame of a tone period
  (384 cycles), so chains are far apart. At the Schur unit's own ports chains
  can overlap, and the mutant then differs, as the hand trial of the survivor
  proofs found at ``right_shift``. The chain-spacing wrapper keeps chains 16
  cycles apart, where the argument holds.

The mutant is therefore equivalent in the partition, with its arithmetic
step proved here and its control steps argued.

Not run
-------

The equivalence checker has no engine setting, so the job could not be run
on the engines named for wide arithmetic. The survivor job was run again on
its own engine with a budget of 1800 s:

.. code-block:: text

   make prove-survivors SURVIVORS=schur_g_lead SURVIVOR_BUDGET_S=1800 SURVIVOR_THREADS=1

.. code-block:: text

   survivor schur_g_lead: NOT PROVED in 1286 s, exit 2, no answer
   survivors proved: 0 of 1

Its search for a relation between the registers used up its share of the
budget at 1282 s and found none, as in the runs of the survivor proofs (870 s
and 1061 s). It ran on commit 93ab63c with one thread, beside the bench.

Mutant 3 therefore stays listed as argued. The bench was not run in Verilator,
and no formal check of the monotonic step or of the chain spacing in the
partition was made.
