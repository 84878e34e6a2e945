Write-credit latency and the drain engine's survivor
====================================================

The partition's mutation check kept one survivor that is neither caught nor
equivalent:

.. code-block:: text

   note: survivor 104 (control): rtl/partition/join_drain_engine.sv:68: 'send && (send_beat == 2'd3)' stuck at 0 in '(reserved != 2'd2) || (send && (send_beat == 2'd3))', in the logic of u_drain.buffer_free

These runs were meant to state the write timing under back-pressure exactly,
check it in the testbench and see whether that catches the mutant. The RTL is
unchanged.

Rule and check
--------------

The write link registers each credit pulse, updates its count and its
credit-held flag in the next cycle and registers the beat in the cycle after.
The interface page (Joining initializer interface, Store links) now states the
result: credits are spent in the order of their pulses, a credit pulsed in
cycle c is spent in cycle c+3 at the earliest, and a half row that waits in
the top for that credit alone is sent in exactly c+3. The testbench used to
count a credit in the cycle of its pulse, so it allowed a beat from c+1 on.

The testbench now queues the cycle of every credit pulse taken while the link
is up. Each ``cs_wr`` beat spends the oldest credit and fails when it comes
fewer than three cycles after that pulse. The backpressure run also fails when
no beat is sent exactly three cycles after its credit, so a slower link fails
as well. Two scratch copies of the write link, never committed, show that the
check fails. One counts the pulse directly (two cycles) and the other
registers it twice (four cycles):

.. code-block:: text

   ERROR 56860.677 ns: cs_wr_valid for tone 1 row 1 half 0 2 cycles after the pulse of its write credit, 3 expected at the least
   tb: 80.999 us: 7547 errors
   ERROR 80878.611 ns: no cs_wr beat was sent 3 cycles after the pulse of its write credit

Both copies pass the testbench of 5f04f44. On the RTL the backpressure run
reports ``7697 cs_wr beats sent 3 cycles after the pulse of their write
credit`` of 8,192, in the simulator and in the sign-off command's Verilator
build alike.

The survivor
------------

The check does not catch the mutant, because the mutant never changes when a
credit is spent. With the mutant the drain engine reads the next half row one
cycle after the last beat of a buffer instead of in that cycle. In most cases
the later read still ends before the other buffer's four beats do, so nothing
changes. When that cycle starts the normalizer's write of row j (eight cycles,
one bank a cycle), the read waits to the end of the write, and the partition's
drain beats pause. The first such pause in the backpressure run lasts six
cycles, from cycle 63,310 of the run, before local tone 1, row 13, half 1 of
partition 0. The top's drain buffer and the four write credits absorb it.
``cs_wr`` beats and credits were the same, cycle for cycle, on the RTL and on
the mutant in the workload, backpressure (seeds 1, 2 and 3), limits and review
runs.

A scratch store with a pool of 64 write credits that withholds them in windows
of up to 600 cycles makes the link wait for the partitions. There the mutant
did move ``cs_wr`` beats: a three-cycle pause at cycle 64,776 and the last
beat two cycles later, and the testbench passed on both. Whether such a pause
appears depends on where the refill read falls against the normalizer's
writes. Neither the interface page nor the reference model gives those cycles,
so no rule at the ports separates the two designs.

Runs
----

=======================================  =====================  =====================
run                                      before (5f04f44)       after (760c5b1)
=======================================  =====================  =====================
bench, 9 runs (sign-off command)         PASS, 13 of 13         PASS, 13 of 13
bench run time                           151 s (runs 108 s)     154 s (runs 120 s)
backpressure on the mutant (simulator)   PASS                   PASS
backpressure, credit seen in 2 cycles    PASS                   FAIL, 7547 errors
backpressure, credit seen in 4 cycles    PASS                   FAIL, 1 error
partition mutants, survivor 104          survived               survived
partition mutants check                  .                      PASS, 2 of 2, 675 s
=======================================  =====================  =====================

The run times of the bench differ by the machine's load. The "before" verdict
of the survivor is that of the last partition run on this RTL, recorded in
Top-level sign-off (Surviving mutants). The "after" mutation run was made with
``--out build/mutants_partition`` and kept its other four survivors (Schur
order bit, load queue reset, ``g_lead[5]``, load engine word count).

.. code-block:: sh

   signoff run signoff/join_initializer.toml --only lock,design,bench -j 4 --out build/bench
   signoff run signoff/join_partition.toml --only lock,design,mutants -j 4 --out build/mutants_partition
   make simulate-list LIST=build/mutant.f TOP=join_initializer_tb PLUSARGS="+test=backpressure +seed=2"

The file list of the last command holds the cell models, the SRAM models, the
design's files and the testbench, with the drain engine taken from a scratch
copy that carries the mutant. Each simulator run of the backpressure test took
about 5 s. The mutation run
took 11 minutes.

What stays open
---------------

The survivor stays open as a weakness of the bench. It would need the cycles
of the normalizer's writes, or a drain timing stated at the partition's
ports. The read link's credit latency is still checked only as a bound.
