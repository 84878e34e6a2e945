Proofs of the surviving mutants
===============================

The partition's mutation check left six surviving mutants whose equivalence
was argued but not proved (Top-level sign-off, Surviving mutants). Each was
taken to the equivalence checker on its own unit: the unit with the mutation
against the original unit, sequentially from a reset of two cycles, as the
argument needs reachable states. The reference is the original RTL, and the
candidate is the mutated RTL after synthesis. Where an argument rests on a
property of the unit's inputs, exactly that property is built into a small
wrapper that both sides share, and nothing else is constrained. The patches
and wrappers are in ``tests/cases/survivors``. The RTL was not changed.

The runs used three threads beside a sign-off run, on commit c819b4e, and the
extra runs below on the commits that add them:

.. code-block:: text

   make prove-survivors SURVIVOR_THREADS=3

.. code-block:: text

   survivor schur_g_lead: NOT PROVED in 870 s, exit 2, no answer
   survivor load_slot_count: PROVED in 6 s, exit 0, equivalent
   survivor schur_x_order: NOT PROVED in 102 s, exit 1, not equivalent, ...
   survivor normalizer_exp_write: NOT PROVED in 19 s, exit 1, not equivalent, ...
   survivor schur_s_valid: NOT PROVED in 43 s, exit 1, not equivalent, ...
   survivor load_queue_reset: NOT PROVED in 0 s, exit 1, not equivalent, ...
   survivors proved: 1 of 6

The target failed, as it must while any mutant is unproved.

Results
-------

A mutant counts as proved only when the checker ends with its pass exit code
(0). Exit 1 means that it found a difference and wrote a trace, and exit 2
that it reached no answer within the budget. The trace has two frames to a
clock cycle. The last five rows are the extra runs: the word count mutant
without its wrapper, the ``x_order`` mutant with chains spaced as for mutant 3
and with chains a tone apart, mutant 3 again with registers that no reset sets
taken as chosen after the reset, and the failing check below.

===  ========================  ===========  =============  =========================================  ======
no.  patch                     unit         constraint     result                                     time
===  ========================  ===========  =============  =========================================  ======
1    ``schur_x_order``         Schur unit   none           differs at ``x_saturated`` (frame 70)      102 s
2    ``load_queue_reset``      load queue   none           differs at ``write_enable`` (frame 5)      0 s
3    ``schur_g_lead``          Schur unit   chain spacing  no answer                                  870 s
4    ``load_slot_count``       load engine  slot limit     proved                                     6 s
5    ``normalizer_exp_write``  normalizer   none           differs at ``first_write`` (frame 8)       19 s
6    ``schur_s_valid``         Schur unit   none           differs at ``range_flag`` (frame 20)       43 s
4    ``load_slot_count_free``  load engine  none           differs at ``in_slot_full[0]`` (frame 74)  4 s
1    ``schur_x_order_spaced``  Schur unit   chain spacing  differs at ``x_saturated`` (frame 70)      130 s
1    ``schur_x_order_tone``    Schur unit   tone spacing   differs at ``x_file[504]`` (frame 162)     116 s
3    ``schur_g_lead_unset``    Schur unit   chain spacing  no answer                                  1061 s
bad  ``schur_g_lead_low``      Schur unit   chain spacing  differs at ``right_shift[0]`` (frame 38)   61 s
===  ========================  ===========  =============  =========================================  ======

Only the load engine's word count (mutant 4) is proved. The other five stay
argued and unproved, and mutant 1 has a gap in its argument (below).

Constraints
-----------

Chain spacing (``schur_chain_spacing.sv``, mutant 3). The wrapper passes a
``u_done`` of row 15 only when 16 or more cycles have gone by since the last
one that it passed, and passes every other ``u_done``. The lane reduction
reports row 15 once per tone, and a tone takes one tone period, at least 154
cycles, so no report of the partition is ever dropped. The constraint keeps a
chain from starting while the previous one still needs the shared multiplier,
in which a new chain's first square takes priority over steps 2 and 5 of the
chain before it. A first trial by hand without the wrapper (exit 1 in 80 s)
found chains started 3 cycles apart, whose mixed products changed
``right_shift``.

Slot limit (``load_slot_limit.sv``, mutant 4). The wrapper counts the words
written into each slot as the load engine does, cleared by reset and by the
start and back to 0 at 128, and drops a cycle's written words of a slot whose
count would pass 128. Every fill of a slot is 16 rows of two halves in four
banks, 128 words, and the engine requests a slot's next fill only after
``in_slot_release``, so a slot's count meets 128 exactly and no written word of
the partition is dropped.

Not proved
----------

Mutant 3 (``g_lead[5]`` stuck at 1) ended without an answer. The checker's
bounded search found no difference, and it found no relation between the
registers of the two sides. That relation is arithmetic: ``g_lead_q[5]`` only
stays equal if the leading one of the reciprocal's product at step 7 lies at
bit 32 or above for every normalized Schur complement, through the square, the
seed table, the Newton step and the final product. A second run, with
registers that no reset sets taken as chosen after the reset as the checker
suggested, also ended without an answer after 1061 s of a 1500 s budget, so
mutant 3 stays argued and unproved.

Mutant 1 (``x_order == 15`` with bit 2 stuck at 0) differs at the unit's ports.
The mutated walk never ends, so in steps 7 and 8 of the next chain it still
issues two products of the previous chain's reciprocal with the new tone's
stored u. Step 8 clears ``x_saturated`` just before those two products
arrive, and their saturation is then counted for the new tone. This path was
read from the RTL, not from a trace. The spaced run
(``SURVIVORS=schur_x_order_spaced``) also differs at ``x_saturated``, but a
spacing of 16 cycles is shorter than a chain and its walk (about 30 cycles),
so it does not show the case of chains a tone period apart. A run with
``schur_tone_spacing.sv`` (chains at least 64 cycles apart, no row written
into the slot parity that the last chain reads, and the joining line held from
reset, all as in one join) differed at ``x_file[504]`` in frame 162. Its trace
was not worked through, so it neither confirms nor rules out this path. The
argument covers only the repeated order-0 step, not this path. It can
reach the partition's flag only in a tone where the previous tone's reciprocal
saturates a row of x that the tone's own does not. This was not shown at the
partition, and a testbench case with such a row is needed to decide it.

Mutant 2 (occupancy reset to 2) differs at ``write_enable`` in the first
cycle after reset, where the queue writes its two stale entries into the SRAM.
The argument says that the load writes every word of a slot before any of it
is read. That concerns SRAM contents, and the SRAM is compared at its pins in
every unit that holds the queue, so no check of the queue, the load engine or
the inverse buffer can prove it.

Mutant 5 (row j's exponent also written with its upper half) differs at
``first_write`` and ``out_exp_we`` in frame 8. The extra write is part of
normal operation at the unit's ports. The argument rests on the inverse
buffer's exponent flops, which get the same value again, and on
``first_write`` feeding only a simulation assertion in the extension core. The
extra write also clears ``exp_overflow`` again, so the argument further needs
that no other row of the tone completes with a clip between the two halves of
row j. None of this is an input constraint, so the unit alone cannot show it.

Mutant 6 (a Schur chain after every row) differs at ``range_flag`` in frame
20, where a chain started by a row other than 15 sets ``range_flag`` from
whatever Schur complement is held and the block exponent of that moment,
while the original keeps its last value. Holding ``block_exp`` and ``y_sum_max`` between
row-15 chains would not close the gap, because every extra chain also pulses
``x_ready`` and clears ``x_saturated`` at its step 8, which the walk then
builds up again. The argument holds only for what the extension core samples.

Failing check
-------------

The target was run once on ``schur_g_lead_low``, ``g_lead[0]`` stuck at 1
inside the chain-spacing wrapper, which is not equivalent. It failed as it
must:

.. code-block:: text

   survivor schur_g_lead_low: NOT PROVED in 61 s, exit 1, not equivalent, ...
   survivors proved: 0 of 1

The difference is at ``right_shift[0]`` in frame 38. The word count mutant
without its wrapper (``load_slot_count_free``) also differs, at
``in_slot_full[0]`` in frame 74, after up to four words a cycle take slot 0's
count past 128 to 129, so the slot limit is what the proof of mutant 4 rests
on.

Later tests
-----------

Three of the survivors were taken further by tests after the proof runs.

Mutant 1 is caught by the testbench. The case ``scale_walk`` (run ``walk``,
record ``runs/20261224_schur_order_case.rst``) forces the joining line's
diagonal at 45 degrees on store tone 248 and full-scale column estimates on
store tone 252. The mutated walk's stray products of rows 15 and 0 then
saturate (177,549 and 137,522 against 131,071), and the join flags tone 252 and
does not commit, while the original flags no tone and commits. Run ``walk``
passes on the RTL and fails on the mutant. With the same draw, the partition's
mutation check now catches it, 27 of 30 over all modules and 19 of 20 in
control logic. The path read from the RTL above is therefore a real difference
at the ports, and the RTL itself has no fault on this case.

The arithmetic step of mutant 3 is proved by enumeration
(``runs/20261224_g_lead_enumeration.rst``, ``make unit-schur_g_lead``). On the
real Schur unit, over every ``qn`` with the input at the normalization bound
(4 x 2^19 cases, with the square forced) the leading one of the step 7
product lies at bit 33 or above, and over the 2^20 real inputs with one part at
the bound at bit 34 or above. The bench failed, as it must, on a copy with one
seed entry lowered (``schur_seed_low.patch``). The reduction of all 3 x 2^34
normalized inputs to those cases, and the control steps (``g_lead_q`` read only
at step 8 right after its own step 7, and chains a tone period apart in the
partition), are read from the RTL. A rerun of the equivalence job with a
budget of 1,800 s again gave no answer (1,286 s), and the checker has no engine
setting, so mutant 3 stays argued, with its arithmetic step proved.

The top's survivor ``u_ingest.skip_repeat[14]`` stuck at 0 is not equivalent,
since SKIP_REPEAT reads 0x0000 instead of 0x4000 from the 16,384th repeated
symbol on. ``make long-tests`` covers it outside CI and outside the sign-off
command's bench (``runs/20261224_repeat_counter.rst``). It drives 65,540
repeated symbols and reads SKIP_REPEAT at 22 checkpoints up to saturation and
after it. It passed on the RTL in 592 s and failed on copies with bit 14
cleared and with the saturation removed. The sign-off command's mutation check
does not run that test, so its report can still list the survivor.
