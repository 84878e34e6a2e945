Abort tests of release 1.1
==========================

Release 1.1 adds the join abort (CONTROL[9]) as a patch to a copy of the released
top. Its tests are a second patch, ``eco/abort/tb.patch``, which ``make
abort-source`` applies to a copy of the released testbench after the RTL patch.
These runs show that the patched bench passes on the patched RTL, that the
release's nine runs still pass there, and that the abort runs fail on the release
RTL and on scratch mutants of the patched RTL, among them the two faults of the
design review that the abort's wait and status fixed.

The bench reaches the design at its ports only. An abort crosses the start
handshake, so the bench aims it at a core cycle by a calibration at the start of
each run. It writes starts on ring edges spread over the phase of clk, takes each
start as accepted two cycles before the one-cycle low of ``ef_ready`` that
follows it, ends each join with a core reset, and keeps the one model that fits
every start (six to nine starts on these runs). The core took a command 3 clk edges
after the first clk edge that follows the second ring edge after the data word
of its CONTROL write. The bench then places the last beat of a symbol, or the
last write credit of a join, around the planned cycle t, and checks afterwards
at the ports that the plan was met: the cycle in which the beat was taken, the
fall of ``ef_ready`` in the next cycle and its rise 2,057 cycles after the last
beat of an accepted symbol, and the cycle of ``cs_commit``. The interface page's
boundaries (a last beat in t-4 is counted and one in t-3 dropped, an abort in the
last SETTLE cycle is accepted and one in the cycle of ``ctl_start`` refused) are
checked by the counters and by the store links, so a calibration one cycle off
fails these classes.

After an accepted abort the bench waits until CONTROL[8] and [9] read 0, reads
STATUS 12 ring_clk cycles later and then polls it until busy reads 0. Every read
must show aborted, and neither done nor committed. busy must read 0 in every read
taken more than 2,053 clk cycles and 12 ring_clk cycles after t, must read 1 in
every read taken before the wait ended, and must never read 0 while ``ef_ready``
is still low. ``ef_ready`` must be high again by t+3 when no symbol is being
distributed. The counters must keep the aborted join's counts, and no read,
write or commit may appear on the store links. A normal join of
``join_line_0`` then starts at once (the aborted joins use ``join_line_15``, so
the joining line changes) and must commit with every coefficient, the per-tone
counts and the status equal to the case's. A refused abort must show STATUS[7]
12 ring_clk cycles after CONTROL reads idle, and its join must commit as the case
says.

Commands
--------

The runs below were made on branch ``abortbench`` at commit 7878be0. The
simulator ran with one thread, beside a Verilator build of the bench.

.. code-block:: text

   make abort-source
   make abort-tests SIM_THREADS=1
   make simulate-list LIST=FILES TOP=join_initializer_tb PLUSARGS="+test=abort +period_ns=0.909"

``make abort-tests`` runs each family with the project's simulator on the patched
sources, reports each run as it ends and writes
``build/join_initializer_abort/tests/summary.txt`` and ``classes.txt``. Its file
list is the one that the targets script builds, with ``rtl/top`` and the bench
taken from the patched copy.

.. code-block:: text

   abort-tests: estimate.1 PASS, 13 classes, 31 s
   abort-tests: settle.1 PASS, 22 classes, 60 s
   abort-tests: reset_ring.1 PASS, 1 classes, 148 s
   abort-tests: 0 of 13 runs failed, 692 s in all
   tb: 5460.293 us: ring resets: 8 not run, 0 refused on the ring side, 64 run
   tb: 5348.285 us: core resets: 42 not run, 30 refused on the ring side, 0 run

Classes
-------

t is the cycle in which the core takes the abort. A class named after a last
beat places the cycle in which the last beat of a complete symbol with a new
pilot index is taken (t-4 is the decide cycle, t-6 the cycle in which the
distributor issues the first sample). The random classes draw their cycle from
the seed. Seeds 1 to 3 ran the families estimate and distribution, and seed 1
the others.

============  ==================================================================  ==========  ====================
family        classes                                                             expected    result
============  ==================================================================  ==========  ====================
estimate      before the first symbol, between symbols, mid-symbol, a new pilot   accepted    39 of 39 pass
              index in t and in t+1, last beat in t+1 to t-6
distribution  first sample (last beat in t-5 to t-9), one random cycle of the     accepted    30 of 30 pass
              distribution, the distribution ending (``ef_ready`` high in t+3 to
              t)
settle        last symbol with its last beat in t-3 to t-6 (estimation ends),     accepted    21 of 21 pass
              one random cycle of SETTLE, each of the 16 counted SETTLE cycles
settle        first EXTEND cycle (the cycle of ``ctl_start``)                     refused     1 of 1 pass
later         EXTEND, ``cs_commit`` in t+4 to t-1 (EXTEND, FINISH, REPORT and     refused     10 of 10 pass
              IDLE), IDLE after reset, after a committed and after an aborted
              join
later         between symbols, then a second abort during the wait                accepted    2 of 2 pass
refusal       both bits, an abort while one crosses, an abort after a start       STATUS[4]   4 of 4 pass
              refused by the core, an abort in the core reset
wait          start, ring reset and core reset during the wait                    as the      3 of 3 pass
                                                                                  page says
reset_core    core reset -8 to 63 clk cycles after the abort's data word          lost        72 of 72 pass
reset_ring    ring reset at the same offsets                                      once or     72 of 72 pass (64
                                                                                  not at all  run, 8 not)
reset_both    both resets at the same offsets                                     lost        72 of 72 pass
============  ==================================================================  ==========  ====================

Bench runs
----------

The two short runs, ``+test=abort`` and ``+test=abort_settle``, are for the
sign-off command's bench. The first aborts while idle, aborts a join with a last
beat in t-3, aborts while idle after it, starts the next join at once and aborts
it in its decide cycle (t-4), then runs a normal join with a refused abort in
EXTEND. The second aborts in the last counted SETTLE cycle, starts a join at once
and aborts it at its first sample, aborts the next one in its decide cycle and
again during the wait, then aborts while idle. To keep to their time, only the
decide-cycle abort of the first run is followed by a committed join; the sweeps
follow every abort with one.

The tests queue their classes, and one task runs the queue, so that each class's
steps appear once in the bench. Written first with a call of the long tasks for
each class, the bench grew the largest C++ file of its Verilator build from
13.8 MB (release 1.0) to 87 MB, whose compile at -Os had not ended after 38
minutes. With the queue the largest file is 13.9 MB and all files together are
5% larger than release 1.0's.

The table gives each run's time as Verilator reported it in the sign-off
command's bench on commit cd7dbc5 (``signoff run
signoff/join_initializer_abort.toml --only lock,design,bench -j 6``, all 12
runs passing). The whole bench check took 155 s there with six jobs, build
included, and the runs alone add up to 137.9 s against the 40 s that the
command advises (``bench_time`` in ``signoff/pending``).

====================  ========
run                   seconds
====================  ========
workload                   9.2
backpressure, seed 2       9.9
limits                     9.1
walk                       7.7
review                    16.0
ring                       8.4
reset_core                17.4
reset_ring                 8.6
reset_both                15.8
reset_sweep               17.7
abort                      9.2
abort_settle               8.9
====================  ========

Failing runs
------------

The release bench on the patched RTL fails its ring run, as it must, since its
write of every CONTROL bit but start is an abort while idle in release 1.1:

.. code-block:: text

   ERROR 461.374 ns: CONTROL written with every bit but start: register 1 reads 027f, expected 007f
   ERROR 781.374 ns: STATUS after a write: register 2 reads 00a0, expected 0020

The patch changes that check to expect CONTROL[9] pending, then 0x007F, and
STATUS 0x00A0 (abort refused). The abort runs fail on the release RTL and on six
scratch mutants of the patched RTL, each a change of one to three lines in a copy.

=========================  ==============================================  ======  ============  ======================
RTL                        change                                          abort   abort_settle  sweep
=========================  ==============================================  ======  ============  ======================
release 1.0                CONTROL[9] does nothing                         FAIL    FAIL          later FAIL
``pipeline_kept``          the abort does not clear the decide pipeline    FAIL    pass          estimate FAIL
                           (finding 19)
``busy_only``              the wait ends on the distributor's busy alone   FAIL    FAIL          estimate FAIL
                           (finding 19)
``aborted_late2``          aborted set when the wait ends (finding 20)     FAIL    FAIL          reset_ring -8..8 FAIL
``settle_start_wins``      ``ctl_start`` wins over an abort in the last    pass    FAIL          settle 14..16 FAIL
                           counted SETTLE cycle
``estimate_only``          an abort is accepted in ESTIMATE only           pass    FAIL
``no_abort_refused``       abort refused never set                         FAIL    FAIL
=========================  ==============================================  ======  ============  ======================

.. code-block:: text

   pipeline_kept      ERROR 4501.374 ns: last beat in t-3: STATUS.busy reads 0 while ef_ready is low, so a symbol is still being distributed
   busy_only          ERROR 9997.374 ns: last beat in t-4: STATUS.busy reads 0 while ef_ready is low, so a symbol is still being distributed
   aborted_late2      ERROR 9997.374 ns: last beat in t-4: STATUS reads 0021 after an accepted abort, expected 0060 with busy 0 or 1
   aborted_late2      ERROR 618101.374 ns: ring reset in the handshake: ring reset 0 cycles into the abort: STATUS 0021, then 0060, so the abort ran later than STATUS showed
   settle_start_wins  ERROR 50317.374 ns: SETTLE counted cycle 15: STATUS.busy still 1 at 50.317 us, the abort was taken in cycle 53052

``make abort-tests`` itself was seen to fail on a copy of
the patched sources with ``pipeline_kept``, with ``ABORT_SWEEPS="estimate.1
refusal.1"``:

.. code-block:: text

   ERROR 549437.374 ns: last beat in t+0: STATUS.busy reads 0 while ef_ready is low, so a symbol is still being distributed
   abort-tests: estimate.1 FAIL, 13 classes, 29 s
   abort-tests: refusal.1 PASS, 4 classes, 8 s
   abort-tests: 1 of 2 runs failed, 37 s in all
   make: *** [eco/abort/tests.mk:25: abort-tests] Error 1

Findings
--------

The RTL met every outcome of the interface page that the bench checks. One
sentence of the page reads differently from the RTL. It says that after an
accepted abort ``ef_ready`` "is high again in the cycle in which busy reads 0 in
the core, or in t+3 if that is later". Where no symbol is distributed, busy reads
0 from t+2, and the RTL raises ``ef_ready`` in t+2 when the last beat was taken in
t-3 to t-1, and in t+3 when it was taken in t. The bench checks only that
``ef_ready`` is high from t+3, as the sentence before it says.

The bound on busy holds with no margin in the decide cycle: ``ef_ready`` rose
2,053 cycles after t, as the page derives.

Not run
-------

The short runs were not run by the sign-off command, and the ECO's sign-off
configuration, gate-level runs and the command's mutants were not run. Each
sweep ran with one seed, or three for estimate and distribution. No abort met a
skipped symbol in the decide pipeline, a partition with ``sample_ready`` low, or
back-pressure on the store links. An abort in the first ESTIMATE cycle cannot be
sent, because the start's handshake must end first. An abort with a pilot code
of 5 to 7 was not tried, since the page does not say what it does.
