Design review
=============

The plan of the joining initializer was reviewed before any design work by
reviewers who had no part in it and read only the requirements and the plan.
They worked concrete cases through ordinary operation, limits with errors and
mode changes, and the budgets of both levels, and reported only faults that
they could show. The plan was then fixed. The last column of each table names
the test or run that covers the case. The tests are listed in the
verification plan of the `specification <specification.rst>`_, and the runs in
``runs/runs.csv``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The 16 samples of a tone came on 16 consecutive cycles into one
       single-port estimate bank, and the joining line's sample alone updated
       eight words. The bank needed 46 cycles for 16 samples, and lines 2m and
       2m+1 read a word before its write-back.
     - serious
     - Word k holds the row and column accumulators of line k. The joining
       line's sample comes first and is held. The sample bus has a ready and
       carries at most one sample every two cycles to a partition.
     - Back-to-back samples on one estimate word in the partition memory
       bench (``tests/unit/partition_mem_tb.sv``). Workload estimates checked
       against the model.
   * - 2
     - In the first cycle of pass 2 a load write for input bank 0 met a pass
       read of bank 0, and a load half row never found all four banks free.
     - serious
     - Pass reads have priority. Load words wait in a two-word queue for each
       bank.
     - Run with the load link at full rate during pass 2. Wrapper assertions
       that no two accesses meet on one macro port.
   * - 3
     - The normalizer held all four output banks for 32 cycles a tone, so a
       drain of one word a cycle had 122 cycles for 128 words and the tone
       period grew to 160.
     - serious
     - The drain reads a half row (one word from each output bank) in one free
       cycle and sends it over four link beats.
     - Workload ``tone_cycles`` times ``lanes`` at most 775 (154 cycles at
       five lanes, 384 at two).
   * - 4
     - With an identity pad in the store, pass 2 wrote P'_jj = 1 + 1/s, and a
       departed line's coefficients were added into row and column j.
     - serious
     - The load engine writes zeros into row and column j as it loads.
     - Bench cases with an identity pad and with stale coefficients in row and
       column j.
   * - 5
     - The platform model of fakeram_256x64 ORs a write into the old word, so
       an accumulator going from 3 to 4 was stored as 7, and an unknown array
       stayed unknown.
     - serious
     - Own models of both macros with a plain write and a stated
       read-during-write result.
     - SRAM model bench (``tests/unit/sram_model_tb.sv``), which overwrites a
       word with another pattern and reads it back. Testbench on both models.
   * - 6
     - A closed clock gate kept synchronously reset flops out of reset. The
       normalizer's row-valid flop saw no edge, and a random row was drained
       after reset.
     - serious
     - Every gate wrapper takes its domain's synchronized reset into the
       enable. Each reset's minimum length counts the gate's cycle.
     - Four-state reset simulation from a random start. Core reset while a
       drain beat waits on credits.
   * - 7
     - Error feedback carried no symbol index. A lost beat left the previous
       symbol's samples in staging, a lost symbol put the pilot signs one symbol
       behind, and a late beat fell into the next symbol, all without a flag.
     - serious
     - ``ef_pilot`` carries the pilot index. Ingest keeps a map of the beats of
       a symbol. An incomplete or already accumulated symbol is skipped and
       counted, and every pilot index is accumulated exactly once.
     - Bench runs with a missing beat, a repeated beat, a late beat and a lost
       symbol, with the status counters checked.
   * - 8
     - At two and three lanes the Schur chain broke 28 cycles, because the
       normalizer waited for the whole first row before it chose the exponent
       (8 cycles at two lanes).
     - serious
     - Pass 2 writes row j first, whose exponent follows from s^-1 and the
       largest \|y_k\|. The specification gives the budget for every lane
       count.
     - RTL assertion on the bound in every simulation (in
       ``join_extend_core``). Chain length measured at the chosen ``LANES``.
   * - 9
     - The store links had no reset handshake and no commit. A core reset with
       reads outstanding left credits and late responses out of step with the
       store, and a reset in mid-join left the store half written without a
       record.
     - serious
     - ``cs_link_up``, with credits held at zero until the store returns them.
       Writes go to the store's inactive bank, and ``cs_commit`` follows only
       when every tone is written without a flag.
     - Core reset during extension with requests and credits outstanding. An
       access in the first cycle after link-up. A flagged tone that is not
       committed.
   * - 10
     - With their pins on one vertical M4 edge, the twelve partition macros
       need 341 um of pin edge, against 283 um on the north and west edges of
       a 180 x 120 um partition.
     - serious
     - Unrotated columns of one macro kind in the interior, each pin edge
       facing the logic it serves. Halos and pin corridors are counted in the
       outline.
     - Partition placed with all twelve macros, and global route without
       overflow at their pins.
   * - 11
     - If a lane cycle serves only one pass, the tone period is 155, not 154.
     - minor
     - Each lane has its own pass and tone select, and the model schedules the
       same slots.
     - Workload ``tone_cycles``.
   * - 12
     - Store tone = local tone + p wrote tone 1 twice and never tone 4.
     - minor
     - Store tone = 4m + p.
     - The bench checks the store address of every beat.
   * - 13
     - A registered ``scan_en`` at the partition port put the partitions one
       shift edge behind the top.
     - minor
     - clk, rst_n, scan_en and the scan ports are exempt from the
       port-register rule.
     - Scan shift simulation through every chain.
   * - 14
     - Per-tone cycle counts cannot match the model when the store withholds
       credits.
     - minor
     - Counts are compared exactly in runs whose store never withholds
       credits. Other runs check every coefficient and the order, and a count
       may only be larger than the model's.
     - Both kinds of run in the bench.
   * - 15
     - The keep-out reached 9 um into the partitions only if the horizontal
       channel was centered.
     - minor
     - The channel is centered at half the height, and the partition blockage
       is derived from the outline.
     - Floorplan check.
   * - 16
     - Rows and grid rails still crossed the keep-out.
     - minor
     - Rows are removed under it, and the grids' M1 to M4 shapes stop at its
       edge, at both levels.
     - Floorplan check for any instance or M1 to M4 shape inside it, seen to
       fail once.
   * - 17
     - The horizontal channel was short of tracks for the link buses of both
       west partitions.
     - minor
     - The north-west links run along the north margin and the south-west
       links along the south margin.
     - Top global route without overflow.
   * - 18
     - At about 1.6 W/mm2 with point sources, the IR shares left the top no
       margin.
     - minor
     - 0.5% inside a partition and 2.5% at the top, with pad-sized sources at a
       bump pitch of 50 um or less.
     - IR check at both levels.

Two limits were carried into the design from the same round. The pilot length
is capped at 256 to bound the accumulators, and a sample is sign-extended
before it is negated, because the negative of -128 does not fit in 8 bits.

Second round
------------

A second round worked five further cases on the specified design. The first
four fixes are part of the design from its first RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or outcome
     - Covered by
   * - 19
     - The diagonal d was taken from error samples without the direct signal.
       The joining line's own error does not correlate with its pilot, so the
       estimate gave d = 0 and s = -0.01 instead of 0.99.
     - serious
     - ``ef_`` samples are the received value minus the reference, scaled to
       unit direct gain, and d = 1 + the normalized estimate of line j, in the
       RTL and in the model.
     - Case ``workload``, whose error samples are made that way, as are those
       of every other case.
   * - 20
     - ``cs_commit`` could overtake the last writes still held in the store's
       receive buffer.
     - serious
     - A returned write credit means that the beat is stored in its bank, and
       ``cs_commit`` comes only after every write credit of the join has
       returned.
     - Bench store that delays its buffered writes.
   * - 21
     - An outage across a symbol boundary merged the beats of two symbols into
       one map that looked complete.
     - serious
     - The pilot index is kept with the beat map. A beat with another pilot
       index ends the unfinished symbol, which is skipped and counted.
     - Case ``pilot32_faults`` (symbols 21 and 22, whose beats together
       would fill one map).
   * - 22
     - Most pilot lengths from 16 to 256 are not orthogonal over the
       Walsh-Hadamard signs.
     - serious
     - Only 16, 32, 64, 128 and 256 are allowed. A start with any other
       length is refused and reported in the status register.
     - Case ``refused_length`` (pilot code 5).
   * - 23
     - The top's IR analysis was given no power for the partitions.
     - minor
     - Fixed. The top's sign-off analysis counts each partition copy at its
       own run's power (88.3 mW, run r029) at its M6 pins.
     - Top IR run r033: 1.70% on VDD, 1.31% on VSS.

Release 1.1
-----------

The join abort of release 1.1 changes the architecture of the top, so it was
reviewed in the same way, and its plan was fixed as below. The numbers
continue those of the second round.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - An abort could return the core to idle with a whole symbol still to be
       distributed. With the abort taken in the cycle in which the ingest
       decides a complete symbol, ``symbol_accept`` rose one cycle later and
       the distributor's busy one cycle after that. A wait on busy alone
       ended at once, about 2,050 cycles of samples followed under the idle
       core, and a new start changed ``ctl_join_line`` while they were still
       ordered by it.
     - serious
     - From the cycle after acceptance the ingest decides no symbol, and the
       core waits while ``symbol_accept`` or the distributor's busy is set.
     - Bench runs ``abort`` and ``abort_settle`` and the ``estimate`` and
       ``distribution`` families of ``make abort-tests``, which abort in the
       decide cycle and one cycle either side, each followed at once by a
       start and a committed join equal to the model's. They fail on copies
       that keep the decide pipeline or wait on busy alone.
   * - 25
     - STATUS did not show an abort's result within the 12 ring_clk cycles
       of the interface. Aborted was set only on the return to idle, up to
       about 2,050 clk cycles after acceptance, so after a ring reset in the
       handshake an abort that ran looked like one that did not.
     - serious
     - Aborted is set at acceptance, busy stays 1 until the wait ends, and the
       interface states the bound on busy (2,053 clk cycles and 12 ring_clk
       cycles).
     - Every abort run reads STATUS 12 ring_clk cycles after CONTROL[8] and
       CONTROL[9] read 0, and the ``reset_ring`` and ``reset_both`` families
       of ``make abort-tests`` put a ring reset in each phase of an abort's
       handshake. They fail on a copy that sets aborted when the wait ends.
   * - 26
     - The ECO's cone copy ignored the clock gates that synthesis infers on
       every register enable of four bits or more. The new command bit shares
       the enable of the held command word, so copying only its data cone
       reloaded it in every ring_clk cycle, and copying the gate left its test
       enable tied low and stopped chain 8.
     - serious
     - Gates are matched between the netlists by the registers that they
       gate, and enable cones are compared as well as data cones. A changed
       enable goes onto the matching gate, and a new gate takes ``scan_en``
       and the old gate's clock leaf.
     - ``make equiv-abort`` (the ECO netlist against the patched RTL), the
       sign-off command's equiv and rtl checks on release 1.1, and the scan
       shift simulation through all nine chains of the ECO netlist in ``make
       abort-checks``, with chain 8 at 153 top flops.
   * - 27
     - The ECO's frozen table failed against the ECO's own steps. Removed dead
       gates failed the placement check unless listed, the repair of the
       released ECO stage moved unchanged cells, and the new command bit was a
       ring-to-core path outside the list of qualified crossings.
     - minor
     - The removed gates are listed under ``except`` from the cone difference,
       each with its reason. Start cells stay locked through the repair, the
       target for added cells allows for repair buffers, and the command bit
       joins the qualified crossing of the command word.
     - The sign-off run of ``join_initializer-abort`` with its frozen, goals
       and crossings checks passing, and ``make abort-frozen-check``.
   * - 28
     - A bench sweep of the abort over every cycle of SETTLE would take hours,
       because SETTLE lasts about 2,066 cycles and each case needs a whole
       estimation and a join after it.
     - minor
     - The bench aborts in classes of cycles, and the longer sweeps run
       outside the sign-off command's bench (``make abort-tests``).
     - The bench's run time in the sign-off command (twelve runs, 137.9 s of
       runs against the 40 s it advises, listed as ``bench_time``), and the
       sweeps of ``make abort-tests`` outside it.

The same round also noted the following. The ring side refuses an
abort in the cases in which it refuses a start, and reports it in STATUS[4].
An abort and a start cannot reach the core in one cycle, because they share
one handshake. The ECO's design file must list the patched RTL, or the RTL
check compares the ECO layout with release 1.0.

Release 1.2
-----------

One reviewer who had no part in the plan read the requirements, the plan with
its release 1.2 section, the released specification, SRAM and clock-gate
wrappers, buffers, constraints, partition flow scripts and sign-off
configurations, and the macros' Liberty. Nothing was run for the review. The
plan carries every fix below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - An ICGx1, the only gate cell that synthesis may use, cannot drive a
       macro's 25 fF clock pin. Its output rises in 84 ps with a 161 ps edge
       at FF and 196 ps with a 385 ps edge at SS, against the sign-off's 60 ps
       clock slew. Balanced as a register, each macro would also be clocked
       about 84 ps after its registers, while release 1.0 clocked every macro
       a few ps ahead of them, because a macro clocked 16 ps late broke its
       50 ps hold window.
     - serious
     - Each gate drives a BUFx12f beside its macro. The tree stage hangs the
       gate a few levels above the macro's nearest register leaf and moves it
       until the macro leads the registers' mean by 20 to 45 ps at SS (15 to
       45 at the top) and by 8 ps or more at FF. The specification's section
       SRAM clocks gives the arrivals.
     - The clocks and slack checks of both levels' sign-off (run r053),
       ``make sram-clocks-partition`` and ``make sram-clocks-top`` at SS and
       FF, and the clock slew over every macro clock pin in ``make
       flat-timing``.
   * - 30
     - The released tree stage took every macro's clock pin off the clock and
       walked its old net through buffers only to a register leaf. Behind a
       gate that net has no other sink, so the stage stopped with "no
       register leaf", and started at the gate's input it would have hung the
       macro on a new ungated buffer, leaving the gate driving nothing and the
       power near 88 mW.
     - serious
     - The stage moves the gate with its buffer and macro behind it, places
       the gate beside its macro's clock pin found by query, and fails if any
       macro clock pin is not driven through its own gate and buffer.
     - The stage's own check, seen to fail once with one macro hung ungated
       on the partition's layout (``make sram-clocks-selftest``), and the
       sign-off power figure (run r053).
   * - 31
     - No power window was set. The plan counted accesses from the first to
       the last store write, but the sign-off power covers the whole workload,
       two thirds of it estimation, in which an estimate bank and a staging
       bank are each accessed about every cycle.
     - minor
     - The prediction is restated for the whole run, about 56 mW a
       partition and 249 mW at the top. No window is added, because the
       release 1.1 figures were measured without one.
     - The sign-off power figures against the goals of 66 mW and 290 mW
       (run r053).
   * - 32
     - The largest class left after gating would have been a fixed adder. The
       limits add 2 mW for each 128x64 and 3 mW for each 256x64 macro
       whatever its activity, 28 mW of the predicted 56 mW a partition, so
       ranked with it the macro class would have been picked for further
       recovery and nothing found.
     - minor
     - ``make power-classes`` takes the fixed macro power out before it ranks
       the classes of the sign-off's instance power.
     - The class tables of the power record (``runs/20261225_macro_gating.rst``).
   * - 33
     - The plan said that the chip enables are low in reset. Resets are
       synchronous, so in the first reset cycle a non-empty load queue still
       pops and the correlator's write stage still writes, through an open
       gate, as in release 1.0.
     - minor
     - The specification says that no access follows the first reset edge and
       that no buffer content is specified across a reset. It is harmless,
       because nothing reads a buffer's content from before a reset.
     - The four-state reset checks of both levels and the reset runs of the
       bench (run r053).

The reviewer also checked and found sound the clock energy arithmetic
(2.96 mW a macro), the access counts of the input and output banks, that the
sign-off counts gated clock pins, the estimate read-modify-write under one
gated pin, scan shift with ``scan_en`` on the test enable, the unchanged read
latencies and the four-state reset behaviour. The reviewer took the chip
enables to be registered or nearly so. They are not all registered: the
output banks' enable comes from the drain engine through about nine levels of
logic. Their slack at placement is given in the power record.

After the SRAM gates, the largest class of the partition's power was the
registers of the extension core's datapath, which took every clock edge also
while no join was being extended. A gate on the clock of the lanes, the lane
reduction, the Schur unit and the normalizer changes the clock plan of the
partition, so it was reviewed in the same way by a reviewer who had no part in
it. The reviewer worked starts, ends of joins, resets, flags and scan through
the RTL cycle by cycle and ran short unit simulations. The fixes below were
made, and the gate was then taken out of the release again, because the
partition's clock tree with it drove the top's tree 180 ps deeper and put the
partitions' registers up to 38.6 ps off the top's mean, over the 30 ps that
the port budgets allow (run r052 in ``runs/20261225_macro_gating.rst``). The
rows stay as a record of the review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 34
     - A start sampled in the cycle in which the 64th tone's write clears busy
       left busy at 0, because the clear came after the set. With the enable
       taken from busy, the gate then closed while the sequencer still ran,
       and the join hung with no write. The partition cannot send such a
       start, because its busy holds until the last drain beat.
     - minor
     - A start keeps busy set in that cycle. An RTL assertion holds that no
       lane operation is issued while the datapath clock is gated.
     - The assertion in every bench run and in the core's unit bench.
   * - 35
     - The enable first stayed high for 32 cycles after busy fell, to let
       operations drain. Nothing is in flight then: the write-port registers
       clear at the edge that clears busy, which the enable still clocks. The
       counter could not be caught by any test.
     - minor
     - The counter is removed, and the enable is start or busy.
     - The core's unit bench at two to five lanes and the twelve bench runs.
   * - 36
     - The lanes' operation registers have no reset. Before the gate the
       free clock flushed them after any reset. Now only the reset's own edges
       do, six edges after the core's operation register, and the core's unit
       bench held its reset for five edges.
     - minor
     - The specification states the six edges, which the minimum core reset
       of 16 cycles covers, and the unit bench holds its reset for 16 edges.
     - The four-state reset checks of the partition on RTL and netlist.
   * - 37
     - The gate and its enable were not described in the specification.
     - minor
     - The section Clocks and modes describes the gated units, the enable
       and what a closed gate keeps.
     - This review.

Release 1.3
-----------

Release 1.3 moves both levels from 909 ps to 833 ps. One reviewer who had no
part in the plan read the requirements, the plan with its release 1.3
section, and the released specification, constraints, sign-off
configurations, partition flow scripts, run records and the kit's Liberty.
Nothing was run for the review. The plan carries every fix below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 38
     - The plan closed the estimate read-modify-write with a faster adder
       alone. No third cycle is possible, because all samples of a tone go to
       one single-port bank and a read two cycles later would meet the write,
       so the bank's output must reach its input in one cycle. Uncertainty,
       the macro's input setup and its derated access time leave 518 ps of
       the period (833 - 25 - 50 - 218 x 1.10), against 553 ps used in r053.
       The partition's hold repair sets 70 ps of hold uncertainty on the
       SRAM clocks, which pads the write data (r049 found five hold buffers
       on that path).
     - serious
     - The repair's SRAM hold uncertainty is re-derived from extracted hold
       on the gated clocks, and estimate banks 1 and 3 are led more at FF,
       since the lead cancels on the read-modify-write itself. Only then is
       the adder placed between the bank's pins.
     - ``make rebank-paths``, which now names the hold buffers on the worst
       path: two and +9.4 ps in r054, none and +6.0 ps in r055 with the
       repair's uncertainty re-derived, none and +145.0 ps in r059 with the
       adder built for speed. Banks 1 and 3 were not led further at FF,
       because at SS the lead comes off the same pins' write data from the
       correlator's registers (run record of release 1.3). The sign-off's
       slack check at 833 ps in runs r060 and r062.
   * - 39
     - Raising the partition's minimum input delay removes only about one of
       the six hold buffers on ``sample_data``. The chains come mainly from
       the 40 ps of port-register hold uncertainty that the partition's hold
       repair sets (the SDC has 10). The top's registers are clocked about
       31 ps ahead of the partition's at FF, so a derived minimum delay is 5
       to 20 ps and the input class stays near -20 ps.
     - serious
     - The repair's port uncertainty is re-derived from extraction, the
       minimum delays are derived for each port group from the flat paths in
       both modes, and flat hold at FF is the proof.
     - The flat timing script's hold at FF in both modes, and the count of
       hold buffers on the partition's inputs before and after: 206 on
       ``sample_*`` and 204 on ``load_*`` in r053, 30 and 70 in r057, with
       the inputs' setup class from -6.1 ps (r054) to +78.7 ps (r059). The
       minimum delays came out at 25 to 45 ps, not 5 to 20 ps, because the
       top's launching registers were clocked after the partition's at FF
       in r053. Runs r060 and r062.
   * - 40
     - The new clock-path transition bound of 90 ps at SS fails on the
       staging gates, whose clock pins read 138.9 ps at SS in r053, and the
       plan fixed nothing there. With the bound in the SDC, the sign-off's
       electrical check fails the top as well as the project's own check.
     - serious
     - Each staging gate's clock pin is driven from a buffer beside it or
       hung on a nearer tree net, the top's tree stage checks the slew at SS,
       and the staging leads are set again after.
     - The flat timing script's slew at every clock-tree pin at SS, FF and
       TT in both modes against the SDC's bound, and the tree stage's own
       check at SS. The sign-off's electrical check judged Liberty's 320 ps
       only and passed five partition gate pins at up to 115.8 ps in r054, so
       it does not cover this bound. The partition's gates failed it as well
       as the staging gates, and both levels' stages were changed. In run
       r060 flat timing read one ring_clk tree buffer of the top at 135.8 ps,
       on a wire that the router had lengthened after both estimates, and
       the top's ECO stage now buffers such a wire on the extracted wires.
       Run r062: 72.0 ps at worst.
   * - 41
     - More configuration moves with the period than the goal. Both design
       files still gave 0.909 ns for the bench's clock and the workload
       clock, which the power check holds within 1% of the SDC's period, so
       power failed at both levels at 833 ps. The partition's
       ``[[timing.port]]`` entries bound the SDC's minimum (0) and maximum
       (545.4 ps) delays, so a raised minimum or a smaller top share failed
       the sdc check.
     - minor
     - The SDCs, both design files and the partition's port entries move
       together.
     - The sign-off's power and sdc checks at both levels (runs r060 and
       r062).

Release 1.4 and 1.4.1
---------------------

Release 1.4 places spare cells at both levels, and release 1.4.1 changes
FLAG_TONE by a metal-only ECO of release 1.4's top. One reviewer who had no
part in the plan read the requirements, the plan with its release 1.4 section
and the sign-off command's notes on logic, project, closing and layout.
Nothing was run for the review. The plan carries every fix below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 42
     - A 6 x 4 grid breaks the 30 um spread rule. In the 215.8 x 144.7 um
       partition its pitches are 36.0 and 36.2 um, so a row site midway
       between four points lies 36.1 um from each, at 15 places inside the
       grid alone. At the top a 20.5 um margin needs a cluster every 39.5 um
       and the channels about 16 more, before either strip has one.
     - serious
     - The grid follows from the rule, with half pitches adding to 30 um at
       most: 8 x 5 in the partition and lines counted region by region at
       the top.
     - The floorplan check's spread item on the final DEF of both levels,
       which passes on every row (40 and 72 clusters, r069 and r070), and
       ``make spare-check-selftest``, which fails it on the partition
       without cluster 00 (96 rows out of reach).
   * - 43
     - A spare flop clocked from TIELO fails the timing check, whose
       check_setup reports a register clock pin that no clock reaches, about
       40 in the partition and 65 at the top.
     - serious
     - Each spare flop's clock pin joins the clock net of its nearest
       registers before the tree stage, without dont_touch, so that the tree
       builder balances it.
     - The sign-off's timing checks at both levels (run r070). Joined before
       the tree stage, the top's spare flops in the margins and channels got
       34 leaves of their own in r063, whose branches read up to 97.6 ps of
       slew at SS, so the flops now join the leaf of their nearest ungated
       registers after the tree is built, through BUFx12f chains where they
       stand far from it (runs r064 to r066). The floorplan check holds each
       flop clocked from a port.
   * - 44
     - A plain incremental route does not hold the other wires. The fix sits
       in the south margin, where both clocks enter and u_partition3's link
       buses run east, and the router moves neighbours and clock trunks
       whatever their wire type, while the frozen clock-tree check reads only
       cells, places and sinks.
     - serious
     - Only the touched nets are routed, with every other net held as special
       wiring from the finished DEF, and their wiring is spliced into the
       ECO's DEF.
     - The ECO stage's count of rerouted nets against the start DEF and its
       check that no clock net moved (8 nets, none a clock, runs r071 and
       r081), the ECO configuration's whole sign-off with its frozen check
       (SIGNOFF PASS in the clean run r081), and flat timing and the SRAM
       clocks on the ECO's top in ``make flag-tone-own-checks`` (75.7 ps
       clock slew at worst in r081, as on the top before the ECO).
   * - 45
     - A non-scan spare flop breaks full scan once a fix takes it, since a
       DFFHQNx1 has no scan input.
     - minor
     - The spare flop is an SDFHx1 with D, SI and SE tied low, kept out of
       the stitching by its prefix.
     - The floorplan check's cluster content, and its scan coverage item,
       which holds every other scan flop in a chain and every spare flop
       outside them (r069, r070).
   * - 46
     - The flag-rise read cannot catch a mixed snapshot in a join that flags
       store tone 0, since a new flag with the old tone and an old flag with a
       new tone read 0x8000 and 0x0000. The plan also left out the top's LEF
       and Liberty from the hand-off.
     - minor
     - The reads around the flag's rise are taken in a join whose lowest
       flagged tone is not 0, and every hand-off view of the top is written
       from the ECO's database.
     - The patched testbench's flag_rise test (lowest flagged tone 37), which
       fails on a patch that takes the core's flagged bit (``make
       flag-tone-core-flag``, three reads of 0x8000 around the rise), and the
       ECO configuration's bench and mutants (16 of 16 and 30 of 30 on the
       patched RTL). The top's hand-off views of release 1.5 were written
       from the ECO's database and read back by ``make handoff-check`` (12
       of 12), on a second clean build of ea0977f whose final DEFs equal
       run r081's.
