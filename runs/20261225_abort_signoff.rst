Release 1.1: clock slew of the ECO and its clean run
====================================================

These runs were meant to mend the last check that release 1.1 failed, the
clock slew at TT (``runs/20261224_abort_eco.rst``, run r045), and then to sign
off release 1.0 and release 1.1 together in one clean run at one commit.

Cause
-----

Run r045 read 84.6 ps of clock slew at TT against the sign-off command's 60 ps
on 4 clock pins, the worst at ``u_status_handshake.held[78]``. Its record
put this down to full rows around the status logic. Reading the layout gave a
different cause. The top's own logic lies in two bands: the horizontal channel
between the partitions (y about 167 um) and the south margin (y under 20 um),
with a partition between them. The stage placed each new cell at the middle of
the placed cells that it connects to, and then hung a new flop's clock on the
leaf of its nearest sibling. The data of the two new held bits comes from the
sequencer in the channel, while the held word and its clock gate
(``clockgate$_183``) lie in the south margin, so the gate's output net ran
about 150 um over the partition to the two new bits.

With the held bits mended, sign-off still read 73.9 ps at TT on 2 pins, at
``u_sequencer.done`` and ``committed`` (run r046, ``signoff run
signoff/join_initializer_abort.toml --only
clocks,frozen,slack,electrical,parasitics,power,ir,placement,routing -j 8`` on
the working build; the other eight checks passed). These are start registers whose enable changed,
so they stay locked in place in the south margin. Their new enable is that of
``clockgate$_331`` in the channel, and the leaf buffer that the stage gave the
gate's new sinks stood in the channel too. In release 1.0 the two registers had
a leaf buffer of their own in the south margin (``clkbuf_leaf_0__16602_``),
fed over the partition from their gate.

Fix
---

Commit 0849caf changes ``flow/top/eco_abort.tcl`` in two places:

- After its nearest sibling is chosen, each new flop is moved to that
  sibling's place, which the legalizer then settles, and the copied logic is
  placed again around the moved flops. Start registers are not moved. A first
  try moved them as well; the locked registers then overlapped their siblings
  and the router's first round went on past 50 passes with 5 to 20
  violations, so it was stopped and the move limited to new flops.
- The new sinks of a leaf are split into those within 30 um of a pin of the
  leaf and groups of far sinks joined within 30 um of each other. Each far
  group gets a leaf buffer (BUFx4) among its sinks, fed from the near leaf
  buffer if there is one and otherwise from the leaf, as the released tree fed
  its far leaves. The rule for three or more near sinks on a clock gate's own
  output stays as it was.

The ECO then added 139 cells (95 copied by the patch, 2 leaf buffers, 27 slew
buffers, 15 hold buffers), removed 59, moved and resized none, and rerouted
291 nets with no router violation. Its slack before and after, by its own
extraction, was +46.3 ps setup at SS and +6.5 ps hold at FF. The equivalence
check of the ECO's netlist (``make equiv-abort``) passed on this layout.

Check on the layout, r047
-------------------------

Run r047 was ``signoff run signoff/join_initializer_abort.toml --only
clocks,slack,electrical,frozen,placement,routing -j 8`` on the working build
after ``make abort-eco`` at 0849caf's script:

.. code-block:: text

   slew/func/TT pass 45.649 ps (at most 60), u_sequencer.flag_tone[7]$_DFFE_PP_/CLK; 0 of 15506 pins over
   slack setup/func/SS 0.053236 ns, hold/func/FF 0.007374 ns
   frozen pins, outline and placement: 0 changes

Placement, frozen, electrical, slack and routing passed. The clocks check
failed only on its pending row, since nothing failed under it any more, and
the row was removed.

Clean run r048
--------------

Run r048 was ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` on a fresh
clone of commit 0849caf, with ``build/`` linked to an empty folder and an
empty HOME, from 03:50 to 06:50. It rebuilt release 1.0 at both levels, ran
release 1.1's ECO on the finished top and gave:

.. code-block:: text

   SIGNOFF PASS join_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS join_initializer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS join_initializer-abort: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Every project script passed on both tops. On release 1.1 that was the frozen
table against the cone difference, the floorplan (chain 8 at 153 flops, SLVT
839 of 46,006 cells), routed results (+46.3 ps, +6.5 ps, no router violation),
scan shift through all 9 chains, the reset checks on the netlist and the RTL,
flat timing in both modes and ``make targets``. The finished DEFs of all three
configurations are byte for byte those of the working build. The GDS of
release 1.1 has the same 22,460,815 records as the working build's, and 343
of them differ, all library and structure dates.

Release 1.1's sign-off lines that matter:

.. code-block:: text

   goals cells_added 139 (at most 190), cells_removed 59 (at most 59), nets_rerouted 373 (at most 1520), cells_moved 0, cells_resized 0
   frozen pins, outline and placement: 0 changes; 0 frozen.except names that match no change
   clocks slew/func/TT 45.649 ps (at most 60), u_sequencer.flag_tone[7]$_DFFE_PP_/CLK; 0 of 15506 pins over
   slack setup/func/SS 0.053236 ns, hold/func/FF 0.007374 ns
   ir drop/VDD 1.7053 % (at most 2.5), drop/VSS 1.3133 %
   power total 386.5 mW on the run test=workload, mode func, corner TT
   mutants all 30 of 30, control 17 of 20 (1 others proved equivalent)
   crossings qualified/u_status_handshake.held 80 crossings, qualified/u_start_handshake.command_line 8 crossings

.. list-table::
   :header-rows: 1

   * - figure
     - r044 (cd7dbc5)
     - r045 (working build)
     - r048 (0849caf)
   * - sign-off of release 1.1
     - FAIL, 4 checks
     - clocks open
     - PASS, 29 checks
   * - clock slew at TT
     - 110.4 ps on 11 pins
     - 84.6 ps on 4 pins
     - 45.6 ps, none over
   * - cells added
     - 157
     - 153 (the stage's own count)
     - 139
   * - nets rerouted
     - 383
     - 375 (the stage's own count)
     - 373
   * - setup and hold at sign-off
     - +53.4 ps, +7.4 ps
     - +53.0 ps, +7.4 ps
     - +53.2 ps, +7.4 ps
   * - largest clock slew, flat at SS
     - 154.7 ps at ``u_sequencer.done``
     - not run
     - 75.5 ps, as in release 1.0

What was not checked
--------------------

Runs r046 and r047 checked only the named checks on the working build, so the
clean run r048 carries release 1.1's sign-off. The bench took 132 s of runs
under the sign-off command against the 40 s it advises, which stays listed as
``bench_time``. The three mutant survivors of the patched top are those of
release 1.0 and stay listed there. ``make handoff`` and ``make handoff-check``
(17 of 17) ran on the working build's layouts of 0849caf, which equal r048's
DEFs, and not on r048's own build.
