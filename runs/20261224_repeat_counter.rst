Repeat counter to saturation
============================

SKIP_REPEAT (register 0x06) counts the complete symbols whose pilot index was
already accumulated in the join, and saturates at 0xFFFF. The bench runs of
the sign-off command send at most 6 repeated symbols in a join, so the top's
mutation check left ``u_ingest.skip_repeat[14]`` stuck at 0 as a survivor
(Top-level sign-off, Surviving mutants). Bit 14 needs 16,384 repeats, bit 15
32,768 and saturation 65,535.

The long test
-------------

A symbol is counted as repeated only at its ``ef_last`` beat with a complete
beat map, so every repeat must carry all 1,024 beats (16 lines by 64 groups).
A shorter symbol is counted as incomplete instead. After a skipped symbol
``ef_ready`` is low for exactly 5 cycles, so a repeat takes at least 1,029
clk cycles, and 65,540 repeats take 67.4 million cycles (61.3 ms of simulated
time). The first 8,192 repeats of a trial run took 78 s, about 108,000 cycles
a second, which put the whole run at 10.5 minutes. A bench without checks
that drove the same design ran at about 130,000 cycles a second, so the
testbench's own work takes under a fifth of the time, and the test was kept
in the top-level testbench.

``make long-tests`` runs the top-level testbench with ``+test=repeat_long``.
The test starts the workload case's join (line 7, pilot length 16) and
drives its first symbol, pilot index 5, which is accepted. It then sends the
same 1,024 beats 65,540 times with no gap. At 22 checkpoints it stops the
beats, waits for the decision and for the status copy on the ring side, and
reads STATUS to ACCEPTED over the ring. Every read must give busy and link up,
no flag, no incomplete or out-of-range symbol, one accepted symbol, and
SKIP_REPEAT equal to the number of repeats or 0xFFFF beyond it. Between
checkpoints each repeated symbol must take exactly 1,029 cycles. The test then
drives the case's other 15 pilot indices, checks the join's reads, writes,
commit, store contents and per-tone counts against the case with SKIP_REPEAT
at 0xFFFF, and runs the ``join_line_0`` case after it, whose accepted start
must clear the saturated count.

The test is not among the bench's runs in ``designs/join_initializer.json``,
so neither CI nor the sign-off command runs it, and their mutation check
still reports the survivor.

Results
-------

The run on the RTL passed in 592 s with one simulator thread, beside another
long run (``make long-tests SIM_THREADS=1``). An earlier form of the test,
without the ``join_line_0`` join at its end, passed in 582 s alone with the
default two threads.

.. code-block:: text

   tb: 15328.917 us: 16383 repeated symbols: SKIP_REPEAT 3fff (expected 3fff), STATUS 0021, skipped 0/0, accepted 1
   tb: 15330.141 us: 16384 repeated symbols: SKIP_REPEAT 4000 (expected 4000), STATUS 0021, skipped 0/0, accepted 1
   tb: 61308.117 us: 65535 repeated symbols: SKIP_REPEAT ffff (expected ffff), STATUS 0021, skipped 0/0, accepted 1
   tb: 61313.373 us: 65540 repeated symbols: SKIP_REPEAT ffff (expected ffff), STATUS 0021, skipped 0/0, accepted 1
   tb: 61313.373 us: 65540 repeated symbols driven, 65518 symbol periods of 1029 cycles checked
   tb: 61378.597 us: status 0026, flag tone 0, skipped 0/0/65535, accepted 16
   tb: 61378.597 us: join workload ended: 8192 writes, 8192 reads, 1 commits
   tb: 61447.909 us: status 0026, flag tone 0, skipped 0/0/0, accepted 16
   tb: 61447.909 us: join join_line_0 ended: 8192 writes, 8192 reads, 1 commits
   BENCH PASS
   long tests: repeat_long PASS in 592 s

To see the test fail, ``make long-tests`` was run on a scratch checkout in the
build folder with one of two changes to ``rtl/top/join_ingest.sv``. In the
first, bit 14 of the counter is cleared at every increment, which reads the
same as the survivor. In the second, the counter has no saturation and wraps
to 0. Both runs failed, with 18 and 3 errors. The table gives SKIP_REPEAT as
read at each checkpoint.

===========  ========  ========  ============  ===============
repeats      expected  RTL       bit 14 at 0   no saturation
===========  ========  ========  ============  ===============
0            0000      0000      0000          0000
1            0001      0001      0001          0001
4,096        1000      1000      1000          1000
8,192        2000      2000      2000          2000
12,288       3000      3000      3000          3000
16,383       3fff      3fff      3fff          3fff
16,384       4000      4000      0000          4000
20,480       5000      5000      1000          5000
24,576       6000      6000      2000          6000
28,672       7000      7000      3000          7000
32,767       7fff      7fff      3fff          7fff
32,768       8000      8000      0000          8000
36,864       9000      9000      1000          9000
40,960       a000      a000      2000          a000
45,056       b000      b000      3000          b000
49,152       c000      c000      0000          c000
53,248       d000      d000      1000          d000
57,344       e000      e000      2000          e000
61,440       f000      f000      3000          f000
65,534       fffe      fffe      3ffe          fffe
65,535       ffff      ffff      3fff          ffff
65,536       ffff      ffff      0000          0000
65,540       ffff      ffff      0004          0004
===========  ========  ========  ============  ===============

.. code-block:: text

   ERROR 15330141.374 ns: after 16384 repeated symbols: register 6 reads 0000, expected 4000
   ERROR 61378597.374 ns: join workload: register 6 reads 0004, expected ffff
   tb: 61447.909 us: 18 errors
   BENCH FAIL
   long tests: repeat_long FAIL in 544 s, see build/long/repeat_long.log

   ERROR 61309341.374 ns: after 65536 repeated symbols: register 6 reads 0000, expected ffff
   tb: 61447.909 us: 3 errors
   BENCH FAIL
   long tests: repeat_long FAIL in 577 s, see build/long/repeat_long.log

Not run
-------

The test ran on the RTL only, in the project's simulator with seed 1. It was
not run on the netlists or in the sign-off command's bench, whose mutation
check was not run again. That command's design and bench checks
(``--only lock,design,bench``) passed on the changed testbench, 13 of 13
runs, which shows only that its own runs still build and pass. The beats come without gaps and the ring frames
without idle cycles, and no reset falls within the long run, so clearing a
saturated count by the core reset is untested. SKIP_INCOMPLETE and SKIP_RANGE
were not driven to saturation.
