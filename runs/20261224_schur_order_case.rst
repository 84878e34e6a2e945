Testbench case for the walk-order mutant
========================================

The partition's mutation check left a survivor in the Schur unit. In it
``x_order == 15``, the test that ends the scale-factor walk, has bit 2 of
``x_order`` stuck at 0 (``tests/cases/survivors/schur_x_order.patch``). The
equivalence check of that mutant found a difference at ``x_saturated`` but
could not show whether a flag at the ports could follow (Proofs of the
surviving mutants). The RTL suggests this path. The
mutated walk never ends, so in steps 7 and 8 of the next chain it still
multiplies the previous chain's reciprocal by the new tone's stored u, and the
saturation of those two products is counted for the new tone. The runs below
build a case that reaches this path and show that the testbench catches the
mutant there.

Stray products
--------------

A copy of the mutant, with a print in the Schur unit, ran the limits run on
commit 93ab63c. In partition 0 the chains were 384 cycles apart (63 of 63
intervals), which is the tone period at two lanes. In step 7 the stray product
therefore reads order 15 and in step 8 order 0, which are rows 15 and 0 (rows
14 and 0 when the joining line is 15). Both products reach ``x_saturated``
after step 8 has cleared it:

.. code-block:: text

   STRAY ...u_partition0.u_core.u_schur chain 1 cycle 51807 step7 order 15 row 15 rn 130852 -92 u 234 -79
   STRAY ...u_partition0.u_core.u_schur chain 1 cycle 51808 step8 order 0 row 0 rn 130852 -92 u 1 1
   LAND ...u_partition0.u_core.u_schur chain 2 row 15 x 116 -40 hit 0 sat 0

A product x = rn u saturates only when (rn / 2^16) u passes 4 in either part,
with the mantissa rn at 1 to 2 in its larger part and u in units of the row's
mantissa. In a join with the model's channel, u stays near the crosstalk
(0.1 at most), so no earlier case gets near the limit. The model now predicts
these products for every case (``model/walk_overrun.py``), and gives no such
tone in any of the seven cases that existed before.

Case and search
---------------

The scale_walk case (``tests/cases/README.rst``, Scale-factor walk) forces the
samples of two tones of partition 0. On store tone 248, d = 65/128 (1 - i) and
c = 0, which gives a reciprocal mantissa of 129053 + 129057i. On store tone
252, d = 122/128, c = 0, and every column estimate is at full scale (127/128),
with signs that add the products of row 15 along 1 + i. No tone of the case
is flagged, and it commits. The previous tone's reciprocal times tone 252's u
gives 1192 + 177549i for row 15 and -8654 + 137522i for row 0, against the
largest x of 131071. The tone's own largest x is 47615.

``make walk-search`` tried every tone of partition 0 after the first, for seeds
8 to 11 and joining lines 1 to 14, with the same forced samples. It ran in
66 seconds:

.. code-block:: text

   search: 3340 of 7056 tone and row pairs flag only through the stray product
     seed 9, line 14, tone 244, row 15: stray |x| 190959, own max |x| 53015, limit 131071

For seed 8 and line 5 the split follows the row's stored diagonal. All 63
pairs whose row is stored with exponent 0 (diagonal mantissa 0.99 to 1.0)
saturate, with stray products from 147151 to 177549. None of the 63 whose row
has exponent 1 (mantissa 0.50) does, at 73999 to 89833. The search covers only
inputs with these forced samples. It does not show that a join with
unforced feedback can reach the state.

Results
-------

The case was added to the bench as run ``walk`` in both design files, so that
the partition's mutation check runs it too. For the runs on the mutant, the
testbench was built with the simulator's options that the sign-off command
uses, on a flat copy of the RTL in the build folder with the patch applied.
The RTL under ``rtl/`` was not changed.

=============================================  ==========  ==============================  ========
run                                            RTL         result                          time
=============================================  ==========  ==============================  ========
bench of the top, ten runs                     original    10 of 10 runs pass              112 s
walk, in that bench                            original    BENCH PASS                      7.5 s
walk                                           mutant      BENCH FAIL, 3 errors            10.8 s
the nine other runs                            mutant      BENCH PASS                      8 to 18 s
mutation check of the partition, 30 drawn      mutants     27 caught (26 without walk)     1097 s
=============================================  ==========  ==============================  ========

The bench of the top ran on a clean clone with the files of commit b7d579b
(the clone differed only in the line breaks of ``tests/cases/README.rst``), with
``signoff run signoff/join_initializer.toml --only lock,design,bench -j 2``.
Its lock check was not applicable, as the clone has no lock folder beside it:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 170 s
           note: the runs took 112 s in all; over 40 s makes gatesim and mutants slow

The copy of the mutant with the print shows both stray products of tone 252
saturating in partition 0, with the values that the model gives:

.. code-block:: text

   STRAY ...u_partition0.u_core.u_schur chain 63 cycle 75590 step7 order 15 row 15 rn 129053 129057 u 181538 179110
   LAND ...u_partition0.u_core.u_schur chain 64 row 15 x 1192 131071 hit 1 sat 0
   LAND ...u_partition0.u_core.u_schur chain 64 row 0 x -8654 131071 hit 1 sat 1

On the mutant, run ``walk`` fails at the flag and the commit:

.. code-block:: text

   ERROR 72874.075 ns: join scale_walk: 0 cs_commit pulses, expected one
   ERROR 73069.374 ns: join scale_walk: register 2 reads 002a, expected 0026
   ERROR 73069.374 ns: join scale_walk: register 3 reads 00fc, expected 0000
   tb: 73.069 us: status 002a, flag tone 252, skipped 0/0/0, accepted 16
   BENCH FAIL

The mutation check of the partition
(``signoff run signoff/join_partition.toml --only mutants -j 2``) ran on the
same bench files before they were committed. It drew the same 50 mutants as
the partition's earlier sign-off, in which mutant 1 survived, and only that
mutant's verdict changed: run ``walk`` now catches it. Three mutants of the
draw over all modules survive: the load queue's reset (6), ``g_lead[5]`` (14)
and the load engine's word count (22).

.. code-block:: text

   1,all,caught,test=walk,"rtl/partition/join_schur_unit.sv:357: u_core.u_schur.x_order[2] stuck at 0 in 'x_order == 4'd15', ..."
   PASS  mutants      2 of 2 items passed, 1097 s

==============================  =====================  =====================
mutation check                  without run walk       with run walk
==============================  =====================  =====================
all modules                     26 of 30 (86.7%)       27 of 30 (90%)
control logic                   19 of 20 (95%)         19 of 20 (95%)
==============================  =====================  =====================

The case generator's new check was seen to fail once. A copy of the model
that dropped the forced samples of tone 248 gave
``FAIL scale_walk: a walk past its last row flags [], expected [252]`` and
``cases: FAIL``. ``make cases-check`` passes on a clean clone of the branch.

Not run
-------

The bench now takes 112 seconds, against 40 seconds that the sign-off command
advises. An earlier run of the same files on a busier machine took 126
seconds. Gate-level simulation of the new run was not made, and the whole
sign-off of either level was not run. The case decides the mutant only at two
lanes. The stray rows follow the tone period, and at five lanes (154 cycles)
they are the rows of orders 9 and 10, which the case does not drive. Under
back-pressure chains may lie further apart, so the run uses the nominal store.
The trace of ``schur_x_order_tone`` was not worked through.
