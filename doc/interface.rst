Joining initializer interface
=============================

This page gives what you see at the ports and registers of both levels,
``join_initializer`` and ``join_partition``. Every top port except the ring
and scan ports is synchronous to ``clk``. A valid/ready transfer happens on a
rising clock edge at which both are high. A credit or commit pulse is high
for exactly one cycle, and two pulses in consecutive cycles count twice.

Top ports
---------

=====================  ===  =====  ========  =============================================
port                   dir  width  clock     description
=====================  ===  =====  ========  =============================================
clk                    in   1      .         core clock, 833 ps
rst_n                  in   1      async     core reset, active low
ring_clk               in   1      .         ring clock, 8 ns, asynchronous to clk
ring_rst_n             in   1      async     ring reset, active low
ef_valid               in   1      clk       error feedback beat valid
ef_ready               out  1      clk       beat accepted when high with ef_valid
ef_data                in   64     clk       tone 4g+p in bits [16p+15:16p] as
                                             {imag[7:0], real[7:0]}, two's complement
ef_line                in   4      clk       line of the beat, 0 to 15
ef_group               in   6      clk       tone group g, 0 to 63 (tones 4g to 4g+3)
ef_pilot               in   8      clk       pilot index t of the symbol, 0 to 255
ef_last                in   1      clk       last beat of the symbol
cs_link_up             out  1      clk       link to the store is up, low while the core
                                             is in reset
cs_commit              out  1      clk       pulse, the join is complete in the inactive
                                             bank
cs_rd_req_valid        out  1      clk       read request for one half row, uses one
                                             read credit
cs_rd_req_tone         out  8      clk       store tone 4m+p
cs_rd_req_row          out  4      clk       row
cs_rd_req_half         out  1      clk       0 = columns 0 to 7, 1 = columns 8 to 15
cs_rd_req_credit       in   1      clk       pulse, returns one read credit
cs_rd_rsp_valid        in   1      clk       response beat, in request order, never
                                             back-pressured
cs_rd_rsp_data         in   256    clk       column pair 4h+i in bits [64i+63:64i]
cs_rd_rsp_exp          in   5      clk       row exponent, two's complement
cs_wr_valid            out  1      clk       write beat of one half row, uses one write
                                             credit
cs_wr_data             out  256    clk       as cs_rd_rsp_data
cs_wr_tone             out  8      clk       store tone
cs_wr_row              out  4      clk       row
cs_wr_half             out  1      clk       half
cs_wr_exp              out  5      clk       row exponent
cs_wr_credit           in   1      clk       pulse, one written beat is stored in its bank
ring_in_valid          in   1      ring_clk  ring word valid
ring_in_data           in   16     ring_clk  ring word
ring_out_valid         out  1      ring_clk  ring word valid
ring_out_data          out  16     ring_clk  ring word
scan_en                in   1      .         scan shift enable, 1 in shift mode
scan_in                in   9      .         chains 0 to 7 on clk, chain 8 on ring_clk
scan_out               out  9      .         chain outputs, low in the RTL until the
                                             chains are stitched in the layout
=====================  ===  =====  ========  =============================================

A 64-bit coefficient word holds one column pair cp, entries 2cp and 2cp+1 of
a row:

=========  ===================
bits       field
=========  ===================
[15:0]     real of entry 2cp
[31:16]    imag of entry 2cp
[47:32]    real of entry 2cp+1
[63:48]    imag of entry 2cp+1
=========  ===================

An entry's value is mantissa x 2^(exp - 15), with a 16-bit two's complement
mantissa and the row's 5-bit two's complement exponent. An error sample's
value is code / 128. It is the received value minus the reference, scaled to
unit direct gain.

Partition ports
---------------

Every partition port except clk, rst_n, scan_en, scan_in and scan_out is
registered inside the partition, with no logic between the flop and the pin.
Every port is synchronous to clk.

================  ===  =====  =================================================
port              dir  width  description
================  ===  =====  =================================================
clk               in   1      core clock
rst_n             in   1      synchronous reset from the top, active low
scan_en           in   1      scan shift enable, unregistered
scan_in           in   8      scan chains
scan_out          out  8      scan chains
sample_valid      in   1      sample valid, common to the four partitions
sample_ready      out  1      the partition can take a sample
sample_data       in   16     {imag[7:0], real[7:0]} of tone 4m+p
sample_line       in   4      line k of the sample
sample_tone       in   6      local tone m
sample_sign_line  in   1      s_k(t), 1 = negative
sample_sign_join  in   1      s_j(t), 1 = negative
sample_first      in   1      first accumulated symbol of the join, write
                              instead of add
load_req_valid    out  1      request for one half row
load_req_ready    in   1      request taken
load_req_tone     out  6      local tone
load_req_row      out  4      row
load_req_half     out  1      half
load_valid        in   1      load beat, four a request in request order,
                              column pairs 4h to 4h+3, never back-pressured
load_data         in   64     coefficient word
load_exp          in   5      row exponent, valid on each beat
drain_valid       out  1      drain beat, four a half row
drain_ready       in   1      beat taken
drain_data        out  64     coefficient word, column pairs 4h to 4h+3
drain_tone        out  6      local tone
drain_row         out  4      row
drain_half        out  1      half
drain_exp         out  5      row exponent
ctl_join_line     in   4      joining line j, held from ctl_start to ctl_done
ctl_pilot_code    in   3      pilot length L = 16 << code, code 0 to 4
ctl_start         in   1      pulse, start the extension of all 64 local tones
ctl_busy          out  1      extension or drain in progress
ctl_done          out  1      pulse, all 64 tones are drained
ctl_flag          out  1      a tone was flagged (Schur complement below range,
                              or saturation, see the specification's Limits),
                              held until the next ctl_start
ctl_flag_tone     out  6      first flagged local tone
================  ===  =====  =================================================

For each tone group g the top sends line j first and then the other 15
lines in ascending order. Slice p of the 64-bit sample bus (tone 4g+p) goes
to partition p, so ``sample_tone`` = g in all four partitions. ``sample_first``
is 1 on each sample of the first accepted symbol of the join.

Partition handshakes
--------------------

The three partition handshakes use a registered ready. Each beat presented
with valid high is a transfer, whatever ready does in that cycle. A sender
presents beats only while it has seen ready high, and a receiver keeps room
for the beats already on their way when it lowers ready.

=============  =========  ================================================================
port group     sender     rule
=============  =========  ================================================================
``sample_``    top        The top registers the four ``sample_ready`` and sends a sample
                          only when all four registered readies are high, at most one
                          every two cycles. If ``sample_ready`` is first low at a
                          partition's pin in cycle e, at most two more samples reach that
                          pin, in cycles e to e+3, and the partition takes each sample
                          that it is given.
``load_req_``  partition  The top takes each beat with ``load_req_valid`` high. After
                          ``load_req_ready`` is first low at the partition's pin, the
                          partition may present beats in that cycle and the next two
                          (three beats) and none later while ready stays low.
``drain_``     partition  As ``load_req_``, three beats after ``drain_ready`` is first
                          low.
``load_``      top        No ready. The four beats of a request arrive on consecutive
                          cycles, in request order.
=============  =========  ================================================================

``ctl_start`` is sent at least 16 cycles after the last sample of the last
accepted symbol has left the top. For each partition the top queues up to
eight load requests and buffers up to eight half-row responses and three
drained half rows. ``ctl_join_line`` and ``ctl_pilot_code`` are held
from ``ctl_start`` to ``ctl_done``.

Error-feedback beats
--------------------

A symbol is in progress from its first beat until its ``ef_last`` beat, or
until a beat with another pilot index arrives. Within a symbol the order of
lines and groups is free. Each beat is written into the staging buffer and
marks its bit (line x 64 + group) in the 1,024-bit beat map, and the
``ef_last`` beat is written before the symbol is decided.

==================================================  ===============================================
case                                                outcome
==================================================  ===============================================
beat outside estimation                             accepted and discarded (no map, no staging, no
                                                    count)
repeated beat (same line and group, same symbol)    overwrites the earlier samples, map unchanged
beat with another pilot index, symbol in progress   the unfinished symbol ends and is counted as
                                                    incomplete, the map is cleared, and the beat
                                                    starts the new symbol
beat with another pilot index after ``ef_last``     starts the new symbol, nothing is counted
``ef_last``, map incomplete                         skipped, counted as incomplete
``ef_last``, map complete, pilot index >= L         skipped, counted as out of range
``ef_last``, map complete, index seen in this join  skipped, counted as repeated
``ef_last``, map complete, new index below L        accepted and distributed, ``ef_ready`` low
                                                    until the distribution ends
==================================================  ===============================================

Estimation begins a few cycles after the start is written, once the start
has crossed to the core. Beats before that, and beats after estimation has
ended, are outside estimation. A symbol whose first beats came before
estimation began is counted as incomplete at its last beat, or when another
pilot index ends it. The conditions at ``ef_last`` are tried in the order of
the table, and the
map is cleared after each decision. A symbol is decided 4 cycles after its
last beat was taken. ``ef_ready`` is low from the cycle after the last beat,
for exactly 5 cycles after a skipped symbol (high again in the sixth), and
after an accepted symbol until its distribution has ended (about 2,050
cycles while all four ``sample_ready`` stay high). It is also low for one
cycle after the core accepts a start, and high in every other cycle outside
reset and the cases above. A beat outside estimation never lowers
``ef_ready``. A symbol of one beat with a
new pilot index counts twice, once for the symbol that it ends and once for
itself. The staging buffer is written only while ``ef_ready`` is high and read
only while it is low, so an ingest write never meets a distributor read.
Estimation ends when the L-th distinct pilot index has been accepted and
distributed. The start clears the map, the symbol in progress and the set of
accumulated indices.

Link arbitration
----------------

The arbiter serves the four partitions round robin, separately for read
requests and for write beats. A partition's requests and beats leave in the
partition's own order, and the order between partitions is free.

=====================  ===================================================================
transfer               rule
=====================  ===================================================================
read request           one ``cs_rd_req`` per half row, tone 4m+p. A partition requests its
                       tones in ascending order, rows 0 to 15, half 0 before half 1.
read response          in request order, never back-pressured. The arbiter routes each
                       response by an in-order tag queue and sends it to its partition as
                       four ``load`` beats (column pairs 4h to 4h+3).
write beat             one ``cs_wr`` beat per half row, built from four ``drain`` beats of
                       one partition. A partition writes its tones in ascending order, row
                       j first and then the other rows ascending, half 0 before half 1.
=====================  ===================================================================

A ``cs_wr`` beat never mixes words of two partitions. The store address of a
beat is its tone, row and half, and each store tone is written once in
a join (32 half rows a tone, 8,192 beats a join).

Store links
-----------

The store links carry the reads and writes of the join as half rows, with
credits for flow control.

==========================  ===========================================================
item                        behaviour
==========================  ===========================================================
``cs_link_up``              low after the 5th rising clk edge after ``rst_n`` falls, high
                            after the 13th rising edge after ``rst_n`` rises, when all
                            partitions are out of reset
credit counters             8 bits each, zero at link-up, +1 for each credit pulse
                            taken, -1 for each request or write beat sent. A pulse and a
                            send in one cycle are both counted.
inputs, link down           ``cs_rd_req_credit``, ``cs_wr_credit`` and
                            ``cs_rd_rsp_valid`` are ignored, also between the end of the
                            reset and link-up. A pulse in the first cycle with
                            ``cs_link_up`` high is taken.
read request                sent only with a read credit and a free response entry for
                            the partition, counting the requests still outstanding. The
                            first request of a join is sent 8 cycles after the cycle of
                            ``ctl_start`` when read credits are free (c+2080 in the
                            count of Join abort).
read response               in request order, routed to its partition by an in-order
                            tag queue. A response with no request outstanding is an
                            error (an assertion fails) and is ignored.
write beat                  sent only with a write credit. Credits are spent in the
                            order of their pulses, and a credit pulsed in cycle c is
                            spent in cycle c+3 at the earliest. A half row that waits
                            in the top for that credit alone is sent in exactly c+3.
write credit                returned by the store when the beat is stored in its bank
write pool                  the write-credit count at ``ctl_start`` is the store's pool.
                            The store must have granted its whole pool by then and must
                            afterwards return exactly one credit for every stored beat.
link down at the store      when ``cs_link_up`` falls, the store drops each request
                            that it has not answered. After the next link-up it grants
                            its credits afresh and answers only the requests made since.
==========================  ===========================================================

The join ends when all partitions have pulsed ``ctl_done``, no partition is
busy, all 8,192 half rows of the join have been sent on ``cs_wr_`` and the
write-credit count is back at the pool. All write credits of the join have
then returned, so all its beats are stored in their banks. ``cs_commit`` is pulsed
for one cycle in the cycle in which STATUS.done is set, only if no partition
raised ``ctl_flag`` and the link is up.

A late extra grant of write credits, or a missing return, keeps the join
waiting with STATUS.busy at 1, and it never commits.

Each partition keeps at most eight half rows in flight, requested or
buffered. A partition needs 32 half rows a tone period T, so the full rate
holds only while a half row takes less than 8 T / 32 = T / 4 cycles from its
request to its last load beat (96 cycles at two lanes, 38 at five), and while
the store's read credits cover its own round trip at 128 requests a tone
period. These limits are derived, not measured. A slower store stretches the
per-tone counts but changes no coefficient.

Registers
---------

The registers are 16 bits wide and are reached over the ring.

=======  ===============  ======  ======  =====================================================
address  name             access  reset   fields
=======  ===============  ======  ======  =====================================================
0x00     ID               R       0x4A49  identity
0x01     CONTROL          R/W     0x0000  [3:0] joining line j, [6:4] pilot code (L = 16 <<
                                          code), [8] start: write 1 to start, reads 1 while
                                          the start crosses to the core
0x02     STATUS           R       0x0000  [0] busy, [1] done, [2] committed, [3] flagged, [4]
                                          start refused, [5] link up
0x03     FLAG_TONE        R       0x0000  [7:0] lowest flagged store tone, 0 when not flagged
0x04     SKIP_INCOMPLETE  R       0x0000  symbols skipped as incomplete or ended by another
                                          pilot index
0x05     SKIP_RANGE       R       0x0000  complete symbols with a pilot index of L or more
0x06     SKIP_REPEAT      R       0x0000  complete symbols whose pilot index was already
                                          accumulated
0x07     ACCEPTED         R       0x0000  symbols accepted in this join
=======  ===============  ======  ======  =====================================================

Release 1.1 adds the join abort (see Join abort), and release 1.4.1 adds the
flag to FLAG_TONE. They change the registers in the fields below and nowhere
else. Each field resets to 0.

=======  =========  ====  ======  ===================================================  =======
address  name       bits  access  field                                                release
=======  =========  ====  ======  ===================================================  =======
0x01     CONTROL    [8]   R       start pending, 1 only while a start crosses to the   1.1
                                  core (0 while an abort crosses)
0x01     CONTROL    [9]   W       abort: write 1 with [8] at 0 to abort the join       1.1
0x01     CONTROL    [9]   R       abort pending, 1 while an abort crosses to the core  1.1
0x02     STATUS     [4]   R       start refused, also set when the ring side refuses   1.1
                                  an abort
0x02     STATUS     [6]   R       aborted, the core accepted an abort                  1.1
0x02     STATUS     [7]   R       abort refused, the core refused an abort             1.1
0x03     FLAG_TONE  [15]  R       flagged, the same bit as STATUS[3] of the copy that  1.4.1
                                  gives [7:0]
=======  =========  ====  ======  ===================================================  =======

Unused bits read 0. The counters saturate at 0xFFFF and are cleared by an
accepted start and by the core reset. The lowest flagged store tone is the
least 4m + p over the flagged partitions p, with m the partition's first
flagged local tone.

CONTROL lives on the ring side. A write without the start bit changes only
the line and code there, and a running join keeps the values latched at its
start. In release 1.1 the same holds for a write without the start and abort
bits, and a write with either bit also sets the line and code. STATUS and the registers 0x03 to 0x07 are a copy of the core's status,
taken in one clk cycle so that all fields agree, and carried to the ring side
by a four-phase handshake. A change in the core shows in the copy within 12
ring_clk cycles (one round trip of the handshake takes about 6 ring_clk and
6 clk cycles).
Once CONTROL.start reads 0 again, STATUS shows the result of that start
within 12 ring_clk cycles.

The start handshake gives the bounds below with clk at 1.1 GHz or faster and
ring_clk at 125 MHz. Edge n is the ring_clk edge at which the node samples the
data word of the CONTROL write.

==========================================  ==========================================
event                                       timing
==========================================  ==========================================
CONTROL[8], or [9] for an abort             reads 1 in a read whose data word is
                                            sampled at edges n+1 to n+7, and 0 from
                                            edge n+8
the core takes the command (cycle t of      the clk cycle that begins at the 3rd or
Join abort)                                 4th rising clk edge after ring_clk edge
                                            n+2, as the request meets the synchronizer
==========================================  ==========================================

These hold while neither domain is in reset. The acknowledge changes 2 to 4
clk cycles after the ring_clk edge that changes the request, well inside the
ring_clk period, so only the core side of the handshake varies by a cycle.

From release 1.4.1, FLAG_TONE[15] reads the flagged bit of the same copy as
FLAG_TONE[7:0], so one read of FLAG_TONE gives the flag and its tone
together. Before it, a flag on store tone 0 and no flag both read 0x0000, and
a reader that took STATUS and FLAG_TONE in two frames could see two copies
during a join. A flagged join whose lowest flagged store tone is tt reads
0x80tt, and any other join reads 0x0000.

A start is accepted by the core only when it is idle and the code is 0 to 4.
The accepted start clears done, committed, flagged, start refused, FLAG_TONE,
the counters and the set of accumulated pilot indices, and estimation
begins. Start refused is set when the core refuses a start (busy, or code 5
to 7), or when the ring side refuses one (a start written while the previous
one is still crossing, or while the ring side sees the core in reset). The
core part is cleared by the next accepted start and the ring part by the next
start that the ring side sends. In release 1.1 the ring part is also set when
the ring side refuses an abort and cleared by an abort that it sends. An
abort never sets or clears the core part.

Ring frames
-----------

A frame is two 16-bit words on consecutive ring_clk cycles, both with
``ring_in_valid`` high: a header and then a data word. Frames may follow each
other without idle cycles. A valid word is a header unless it directly
follows a header. A lone header, followed by an idle cycle, leaves as any
header does (served set at hops 0, hops - 1 otherwise) and accesses no
register.

=====  =======  ===============================================================
bits   field    meaning
=====  =======  ===============================================================
15     read     1 = read, 0 = write
14     served   0 from the master, set by the node that executes the frame
13:8   hops     nodes to pass before the target
7:0    address  register address in the target node
=====  =======  ===============================================================

A node executes a frame whose header arrives with served = 0 and hops = 0.
It forwards any other header with hops - 1 if served = 0, or unchanged if
served = 1. A frame for the initializer therefore has hops = 0 at its
``ring_in_`` port. The data word holds the write data, or for a read any
value, which the node replaces by the register value. Each word leaves on
``ring_out_`` through two register stages, whether or not it is for this
node: a word sampled at rising ring_clk edge n appears after rising edge n+1. A write to a read-only or unmapped address is ignored, a read of an
unmapped address returns 0x0000, and the served bit is set in both cases.

Clock-domain crossings
----------------------

Every signal that passes between ``clk`` and ``ring_clk`` crosses in one of
the ways below, and no other signal crosses.

=======================================  ============  ===================================
signal                                   scheme        how it is held
=======================================  ============  ===================================
``rst_n``, ``ring_rst_n``                synchronizer  two flops in the receiving clock
start and status handshakes, request     synchronizer  two flops in the receiving clock
and acknowledge
core reset state to the ring side        synchronizer  two flops in ``ring_clk``
``u_start_handshake.command_line``,      qualified     held in ``ring_clk`` from the
``u_start_handshake.command_code``                     request until the acknowledge
                                                       returns, taken in ``clk`` only in
                                                       the cycle in which the synchronized
                                                       request is first seen
``u_start_handshake.command_abort``      qualified     held and taken with
(release 1.1)                                          ``command_line`` and
                                                       ``command_code``, under the same
                                                       request
``u_status_handshake.held``              qualified     held in ``clk`` from the request
                                                       until the acknowledge returns,
                                                       taken in ``ring_clk`` only when the
                                                       synchronized request is seen
=======================================  ============  ===================================

The command word (line, code and, in release 1.1, the abort bit) has no
reset, so a ring reset cannot change it while the core may still take it.

Resets
------

Both clocks must run during either reset. The minimum lengths are given in
the `specification <specification.rst>`_. No port accepts a transfer while
the logic behind it is in reset.

==========================  =========================================================
event, from the pin edge    timing
==========================  =========================================================
top core logic              takes its reset values at the 5th rising clk edge after
                            ``rst_n`` falls, and leaves reset after the 4th rising edge
                            after it rises
each partition ``rst_n``    low after the 4th rising clk edge after ``rst_n`` falls,
                            high after the 4th after it rises, and one more flop inside
``ef_ready``                low after the 5th rising clk edge after ``rst_n`` falls,
                            high after the 5th rising edge after it rises. Beats taken
                            in the first 5 cycles with ``rst_n`` low are lost.
``cs_link_up``              see Store links
ring node                   ``ring_out_valid`` low from the 3rd rising ring_clk edge
                            after ``ring_rst_n`` falls. Words sampled at the 1st and
                            2nd rising edges after it rises are dropped, and the word
                            sampled at the 3rd is the first taken.
==========================  =========================================================

Join abort
----------

Release 1.1 adds an abort of a join that has not started its extension. In
release 1.0 such a join ends only by completing or by a core reset, which also
drops ``cs_link_up``, so a joining line that never delivers L distinct pilot
indices holds the initializer in estimation until you reset the core. The abort
ends the join and leaves the store links up.

You abort a join by writing CONTROL with bit 9 set and bit 8 clear. The abort
crosses to the core through the start handshake as a start does, and
CONTROL[9] reads 1 while it crosses. The core takes it in one clk cycle, in
which it is accepted or refused. The outcome depends on the state of the
join sequencer in that cycle:

=========  ==============================================================  ========
state      span                                                            abort
=========  ==============================================================  ========
IDLE       no join runs (after a reset, after REPORT, or after an           refused
           abort's wait)
ESTIMATE   from the cycle after a start is accepted to the cycle in         accepted
           which the L-th distinct pilot index is first counted, 5
           cycles after the last beat of its symbol was taken
SETTLE     from the next cycle to the cycle before ``ctl_start``. The       accepted
           last symbol is distributed and then 16 cycles pass without
           the distributor busy.
EXTEND     from the cycle of ``ctl_start`` until every partition is done,   refused
           none is busy and every write credit has returned
FINISH     one cycle                                                        refused
REPORT     one cycle, in which STATUS.done is set and ``cs_commit`` may     refused
           pulse
ABORT      from the cycle after an accepted abort until busy falls          refused
=========  ==============================================================  ========

With all four ``sample_ready`` high, a join whose L-th accepted symbol has its
last beat taken in cycle c has its last ESTIMATE cycle in c+5, SETTLE from c+6
to c+2071 and ``ctl_start`` in c+2072. An abort in c+5 (the cycle in which
estimation ends) or in c+2071 (the last SETTLE cycle) is accepted, and one in
c+2072 is refused.

Accepted abort
~~~~~~~~~~~~~~

Let t be the cycle in which the core accepts the abort.

1. STATUS.aborted is set in the core from cycle t+1.
2. From cycle t+1 the ingest keeps no beat and decides no symbol. A beat taken
   in cycle t or earlier is written into staging as usual, and one with a new
   pilot index ends the open symbol, which is counted as incomplete.
3. A symbol whose last beat was taken in cycle t-4 or earlier is decided as
   usual, so one decided in cycle t is accepted or skipped, and counted, as
   any other. A symbol whose last beat was taken in cycles t-3 to t is dropped
   without being counted in any register.
4. The core waits while a symbol accepted in cycle t or earlier is still on
   its way to the partitions, and then busy falls. done, committed, flagged
   and FLAG_TONE read 0, and SKIP_INCOMPLETE, SKIP_RANGE, SKIP_REPEAT and
   ACCEPTED keep the aborted join's counts until the next start.
5. ``ctl_start`` is not sent. The join reads and writes nothing on the store
   links and does not pulse ``cs_commit``, so the store keeps both banks as
   they were. ``cs_link_up`` stays high and the credit counters keep their
   counts, so the store need do nothing after an abort.

Beats taken from cycle t+1 are outside estimation, so they are accepted and
discarded. From cycle t+3 ``ef_ready`` is low only while a symbol accepted in
cycle t or earlier is distributed, and it is high again at the latest in the
cycle in which busy reads 0 in the core, or in t+3 if that is later. It can
rise a cycle earlier than that bound, for example in t+2 when no symbol is
distributed and the last beat was taken in t-3 to t-1.

The estimate buffers keep the aborted join's partial sums, and the staging
buffer keeps its samples. Neither reaches the next join. Its first accepted
symbol writes every accumulator instead of adding to it, and a symbol is
accepted only when all 1,024 of its own beats have arrived. With the same
beats and the same store, the next join therefore gives exactly the writes,
status and commit of a join after a core reset.

Busy after an abort
~~~~~~~~~~~~~~~~~~~

The wait is longest when a symbol is accepted in cycle t itself, because its
1,024 samples must still leave the top. The `specification
<specification.rst>`_ derives the bounds below, which hold while all four
``sample_ready`` stay high, as they do before ``ctl_start``.

==========================================================  ==================================
event                                                       bound
==========================================================  ==================================
last sample of the aborted join on the sample bus           in cycle t+2051 at the latest
busy 0 in the core                                          from cycle t+2 at the earliest
                                                            and t+2053 at the latest
STATUS.busy reads 0 on the ring side                        within 2,053 clk cycles and 12
                                                            ring_clk cycles after cycle t
STATUS[6] (accepted) or STATUS[7] (refused by the core)     within 12 ring_clk cycles after
reads 1 on the ring side                                    CONTROL[9] reads 0 again
==========================================================  ==================================

The core accepts the abort before its acknowledge reaches the ring side, so
you can also count the bound on STATUS.busy from the read in which CONTROL[9]
first reads 0 again. At 833 ps and 8 ns, 2,053 clk cycles and 12 ring_clk
cycles are 1,806 ns, or 226 ring_clk cycles. Wait for
STATUS.busy to read 0 before you write the next start, because the core
refuses a start during the wait.

Refusals
~~~~~~~~

=============================================  ==========  ================================
abort                                          refused by  what you see
=============================================  ==========  ================================
written with CONTROL bits 8 and 9 both set     ring side   STATUS[4]. Neither a start nor
                                                           an abort is sent, and the line
                                                           and code are still written.
written while a start or an abort crosses      ring side   STATUS[4]. The command that
(CONTROL[8] or [9] reads 1)                                crosses goes on.
written while the ring side sees the core in   ring side   STATUS[4]
reset
taken by the core in IDLE, EXTEND, FINISH,     core        STATUS[7]. Nothing else changes,
REPORT or ABORT                                            and a running join ends and
                                                           commits as it would without it.
=============================================  ==========  ================================

STATUS[6] and STATUS[7] are cleared only by the next accepted start and by the
core reset. A refused start and a ring reset leave them as they are (the ring
copy is cleared and refilled with the same values). Both read 1 after an abort
refused during the wait of an accepted one, or in IDLE after an aborted join.
An abort never sets STATUS[4] in the core, and an accepted abort does not clear
a start refused earlier in the join.

Resets during an abort
~~~~~~~~~~~~~~~~~~~~~~

=============================================  ===========================================
reset                                          outcome
=============================================  ===========================================
core reset while an abort crosses              the ring side sets STATUS[4] if it sees the
                                               core in reset before the acknowledge,
                                               whether or not the core took the abort
                                               first. A taken abort is cleared by the
                                               reset. No join runs after the reset, and
                                               STATUS[6] and STATUS[7] read 0.
core reset during the wait                     the wait and the distribution end, and the
                                               core is reset as in release 1.0
ring reset while an abort crosses              the abort runs once or not at all. Because
                                               aborted or abort refused is set when the
                                               core takes it, STATUS shows which within 12
                                               ring_clk cycles after the ring reset ends.
ring reset during the wait                     no effect on the core, and busy falls as
                                               without it
both                                           as the core reset alone
=============================================  ===========================================

The minimum reset lengths of release 1.0 still hold, because the abort crosses
through the start handshake and its wait lies in the core.

Where requests meet
-------------------

=========================================  ==================================================
case                                       outcome
=========================================  ==================================================
staging word written twice in a symbol     the last write wins
ingest write and distributor read          never in one cycle on a staging bank
beat with a new pilot index                the open symbol ends and the new beat is set in
                                           the map in the same cycle
start while busy (any state before done)   refused, start refused = 1, the join goes on
start with code 5 to 7                     refused, nothing else changes
two starts within one start handshake      the second is refused on the ring side, and its
                                           line and code still update CONTROL. A start
                                           handshake takes about 6 ring_clk cycles.
CONTROL write during a join                CONTROL changes, the join keeps its latched
                                           values
read requests of several partitions        round robin from the last winner, order between
                                           partitions free, order within a partition kept
write beats of several partitions          round robin among complete half rows, order
                                           between partitions free, order within a
                                           partition kept
credit pulse and send in one cycle         both counted
core reset during an ``ef_`` transfer      beats in the first 5 cycles are lost, the symbol
                                           is gone and the counters are cleared
core reset during ``cs_`` reads            the link drops, responses and credits are
                                           ignored until link-up, and the store must
                                           restart its credits
core reset during ``cs_`` writes           beats in flight are lost and the join does not
                                           commit. The inactive bank may be half written.
core reset during a partition transfer     the top and the partitions are reset together,
                                           so no sample, load or drain beat survives
core reset during the start handshake      no join runs after the reset (the start is
                                           refused, or runs and is aborted)
core reset during the status handshake     the ring copy is cleared and the transfer
                                           restarts after the reset
ring reset during the start handshake      the start runs once or not at all, and STATUS
                                           shows which
ring reset during the status handshake     the ring copy is cleared and refilled by the
                                           next transfer
ring reset during a frame                  a word sampled during the reset gives no output
                                           and no register access. A frame whose header
                                           comes before the end of the reset and whose data
                                           word comes after it is broken, so the master must
                                           not send across the end of a ring reset.
=========================================  ==================================================

Release 1.1 adds the cases below.

===========================================  ================================================
case                                         outcome
===========================================  ================================================
abort and start in one handshake             impossible. A write with both bits is refused,
                                             and a start written while an abort crosses, or
                                             an abort while a start crosses, is refused on
                                             the ring side (STATUS[4]). The core never takes
                                             both in one cycle.
abort in the cycle in which a symbol is      the symbol is decided and counted, and the wait
decided                                      covers its distribution
abort in the cycle in which estimation ends  accepted. The last symbol is distributed before
                                             busy falls, and ``ctl_start`` is not sent.
abort in the last SETTLE cycle               accepted, and ``ctl_start`` is not sent
abort in the cycle of ``ctl_start``          refused (STATUS[7]), and the join goes on
abort and core reset                         the reset wins. No join runs after it, and
                                             STATUS[6] and STATUS[7] read 0.
abort and ring reset                         the abort runs once or not at all, and STATUS
                                             shows which
start during an abort's wait                 refused by the core (STATUS[4]), and the wait
                                             goes on
abort during an abort's wait                 refused by the core (STATUS[7]), and the wait
                                             goes on
CONTROL write during an abort                without bits 8 and 9, CONTROL's line and code
                                             change and nothing else. With either bit while
                                             the abort crosses, refused on the ring side.
                                             With either bit after it has crossed and before
                                             busy falls, as a start or an abort during the
                                             wait.
===========================================  ================================================
