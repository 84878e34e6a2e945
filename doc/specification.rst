Joining initializer specification
=================================

The joining initializer serves one 16-line G.fast vectoring group. When a
line joins, it correlates the error feedback of all 16 lines against
Walsh-Hadamard pilot sequences and estimates, for each of 256 tones, the
crosstalk column from the joining line into the active lines, the crosstalk
row from the active lines into it, and its direct gain. It then reads each
tone's 15x15 precoder inverse from the coefficient store, extends it to 16x16
by bordered inversion through the scalar Schur complement, and writes it back
into the store's inactive bank. When all tones are written without a fault,
it commits the join.

The design is one top level, ``join_initializer``, with four instances of one
hardened partition, ``join_partition`` (``u_partition0`` to
``u_partition3``), in the ASAP7 kit at 1.2 GHz. Partition p holds the store
tones n with n mod 4 = p, and its local tone m is store tone 4m + p. The
ports and registers are listed in `Interface <interface.rst>`_, and the word
lengths are derived in `Quantization <quantization.rst>`_.

Function
--------

Estimation
~~~~~~~~~~

Each sync symbol arrives on the ``ef_`` port as 1,024 beats, one for each line
and tone group, and each beat carries the error samples of four tones of one
line. An error sample is the received value minus the reference, scaled to
unit direct gain (value = code / 128). The beat also carries the symbol's
pilot index t (0 to 255). The pilot sign of line k in that symbol is

    s_k(t) = (-1)^popcount(k & (t mod 16))

A symbol is accepted only when all 1,024 of its beats have arrived, its pilot
index is below the pilot length L and it has not been accumulated before in
this join. The top then sends its samples to the partitions, tone group by
tone group, with the joining line j first and the other 15 lines in ascending
order. For each sample e_k(t) of line k, the pilot correlator of the
partition updates word k of the tone:

- the column accumulator of line k adds s_j(t) e_k(t),
- the row accumulator of line k adds s_k(t) e_j(t),
- for k = j, both accumulators add s_j(t) e_j(t).

The first accumulated symbol of a join writes the accumulators instead of
adding to them. A sample is sign-extended before it is negated, because the
negative of -128 does not fit in 8 bits. The joining line's sample of a tone
is held from its arrival, so each later sample needs exactly one
read-modify-write of one word. Estimation ends when each pilot index from 0
to L-1 has been accumulated once. A sum of L products stays within -128 L
and 127.5 L, so a 16-bit accumulator never wraps in a join (see Limits).

The estimates of a tone follow from the accumulators by one normalization, a
division by L and by the sample scale of 128:

- b_k = the normalized column accumulator of line k, for k != j, and b_j = 0,
- c_k = the normalized row accumulator of line k, for k != j, and c_j = 0,
- d = 1 + the normalized column accumulator of word j.

Extension
~~~~~~~~~

The load engine reads a tone's inverse from the store as a 16x16 matrix P
and writes zeros into row j and column j as it loads, whatever the store
holds there (an identity pad or a departed line's coefficients). The row
exponent of row j is then -16. The extension of one tone has two passes over
the 256 entries:

1. Pass 1 reads each entry once and forms u = P b and w = c P, which is two
   complex products for each entry.
2. The Schur unit forms s = d - c u and s^-1, scales the extended column as
   x = s^-1 (u with u_j = -1), and sets y = w with y_j = -1.
3. Pass 2 writes P' = P + x y^T for all 256 entries, row j first.

This single rank-one sweep gives the interior update, the new row
(-s^-1 w_k), the new column (-s^-1 u_k) and P'_jj = s^-1. The reciprocal
normalizes \|s\|^2, addresses a seed table with its leading bits as in the
table-lookup divider of the TIES Narrowband Signal Conversion Unit Design
Report (section 4.3, The Arctangent Demodulator), applies one Newton step
and multiplies by the conjugate of s.

The normalizer chooses each row's block exponent and writes 16-bit
mantissas into the output batch, row j first.

Number formats
~~~~~~~~~~~~~~

The word lengths are set so that the error in P' stays below the error that
the 8-bit samples bring in, by the method of the report on Quantization
Errors in Digital Signal Processors of Radar Systems. `Quantization
<quantization.rst>`_ gives the analysis and the internal formats, and the
reference model (``model/extension.py``) is bit exact to the RTL. The
formats seen at the ports and in the buffers are these:

=====================  =========================================================
quantity               format
=====================  =========================================================
error sample           8-bit two's complement, value = code / 128
accumulator            16-bit two's complement, wraps
b_l, c_k               accumulator shifted left by 4 - code and saturated to 16
                       bits, in units of 2^-15 (the division by 128 L)
d                      2^15 + the shifted column accumulator of word j, in units
                       of 2^-15, with the same shift for the imaginary part
coefficient entry      16-bit two's complement mantissa, value = mantissa x
                       2^(exp - 15)
row exponent           5-bit two's complement, -16 to 15, and -16 for row j as
                       loaded and for an all-zero row
=====================  =========================================================

The lanes work on one block exponent for a tone, the largest row exponent
other than that of row j, and align c to it. The reciprocal seed table holds
256 entries of 11 bits, SEED[i] = round(2^20 / (513 + 2i)), addressed by the
eight bits after the leading one of \|s\|^2.

Lane schedule
-------------

A tone costs 768 lane operations, 512 in pass 1 and 256 in pass 2, and a lane
does one complex product with its accumulate or add in each cycle. Each lane
has its own pass and tone select, so the cycle that ends one pass can start
the other in its remaining lanes. The tone period T is 768 / ``LANES``,
rounded up. ``LANES`` is set in ``join_pkg`` and is never overridden at
instantiation. Any value from 2 to 5 is accepted, and the design uses 2,
which brings the partition nearest its planned size of about 60,000 cells.
Its tone period is 384 cycles, and 5 lanes would give 154.

Pass 1 operation o (0 to 511) of a tone is o = 32k + 4cp + q and works on the
input word of row k and column pair cp. Operations q = 0 and 1 are the u
products of entries 2cp and 2cp+1 (P[k][l] b[l] into u[k]), and q = 2 and 3
their w products (c[k] P[k][l] into w[l]). Pass 2 operation o (0 to 255)
writes entry l = o mod 16 of the row at position o / 16 in the write order,
which is row j and then the other rows in ascending order. An input word is
read once, for its first operation, and is held for its other operations.
Row j is not read in pass 2, because it holds zeros.

A tone occupies a frame of T cycles, and slot s of a frame is lane
s mod ``LANES`` in the frame's cycle s / ``LANES``. Pass 2 starts in frame
cycle W, which is 20 at five lanes and 19 at two to four lanes, so the pass-2
slot is A = W x ``LANES``. Frame t holds in slot order:

1. pass-1 operations 0 to A-1 of tone t,
2. all 256 pass-2 operations of tone t-1, if that pass is pending,
3. pass-1 operations A to 511 of tone t,
4. idle slots up to ``LANES`` x T (two at five lanes).

W is chosen so that no pass-2 read meets a pass-1 read of another address on
one input bank. The last pass-1 operation of a tone is in the last cycle of
its frame, and the first pass-2 operation of that tone follows W + 1 cycles
later.

An operation is decoded in cycle c. Its input word is read in c+1 (the
``in_rd_en`` and address outputs are registered), its operands stand in the
lane operand registers in c+2, the multiplier takes c+3 and c+4, and the
accumulation or alignment takes c+5 and c+6.

The decision to start a frame is taken in the last cycle of a frame, or in any
cycle while no frame runs, and frame cycle 0 is the next cycle. The next tone
n can start when its input slot has been full for three cycles, its output
slot is free and its 16 estimate words have been fetched. If the ending frame
held pass 1, a frame always starts: a normal frame if tone n can start, and
otherwise a drain frame that holds only the pass-2 slots (cycles 0 to
(A + 255) / ``LANES``). The frame after tone 63 is such a drain frame, so the
last tone keeps the timing of the others. The estimate words of tone n are
read one a cycle (16 cycles) once the operands of tone n-1 are aligned (frame
cycle 16) and stored, and those of tone 0 right after the start.

======  ==========  =====  ===========  ============  ===============  ===========
LANES   T (cycles)  W      pass-2 from  idle slots a  reload window    link load
                           slot A       frame         (cycles)
======  ==========  =====  ===========  ============  ===============  ===========
2       384         19     38           0             1,006            33%
3       256         19     57           0             664              50%
4       192         19     76           0             494              67%
5       154         20     100          2             391              83%
======  ==========  =====  ===========  ============  ===============  ===========

The reload window runs from the last pass-2 operation of tone t to the start
of frame t+4, which is 3T less the last pass-2 cycle (A + 255) / ``LANES``. By
then the load engine must have written all 32 half rows (128 load beats) of
tone t+4 into the same input slot. A frame reads 128 words for pass 1 and 120
for pass 2 (row j is skipped), and the load engine writes 128 words a tone
into the same four banks. The link load is the share of cycles in which a
partition's load or drain link, or the store's read or write link, carries a
beat (128 beats a tone each way for a partition, and 128 half rows a tone
period at the top). A load word waits in its bank's queue for a cycle
without a pass read.

The rows other than j are written as half 0 and then half 1 in two
consecutive cycles, 4 to 5 cycles after their last entry leaves the lanes.
``out_slot_written`` pulses with the last half-row write of the tone, in
cycle (A + 255) / ``LANES`` + 12 of the next frame, and ``in_slot_release``
pulses in the cycle after the read of the tone's last pass-2 operation.

The reference model (``model/schedule.py``) schedules the same slots. With a
store that answers each read within a fixed latency and never withholds
credits, the completions of successive tones of one partition are exactly T
cycles apart. The completion of a store tone is the cycle of its
last ``cs_wr`` beat.

Schur chain budget
~~~~~~~~~~~~~~~~~~

The Schur chain runs from the last pass-1 accumulation of a tone to the first
write of its row j into the output batch. It must be at most 28 cycles
(``SCHUR_CHAIN_MAX``) at every lane count, and an RTL assertion holds the
bound in every simulation. The last accumulation of tone t is in cycle
T - 1 + 6 of frame t, which is cycle 5 of frame t+1, and the first write of
row j is in cycle W + 9 of frame t+1, so the chain is W + 4 cycles. Only W
depends on the lane count.

==========================================  ======  ======  ======  ======
segment (cycles)                            2       3       4       5
==========================================  ======  ======  ======  ======
last accumulation to operand registers      16      16      16      17
operand registers to the first write        7       7       7       7
**chain** (W + 4)                           **23**  **23**  **23**  **24**
margin to 28                                5       5       5       4
==========================================  ======  ======  ======  ======

The first segment runs from the last accumulation to the cycle in which the
first pass-2 operands, x_j among them, stand in the operand registers. It
holds the lane reduction and s = d - c u, the reciprocal and s^-1, and x_j.
The second holds the two multiplier stages, the accumulate and align stages,
the normalizer's shift and the write. The first segment holds the plan's
budget of 6 cycles for the reduction and s and 10 for the reciprocal and
s^-1, with one cycle to spare at five lanes.

Row j is written first because its entries are -s^-1 y_l and s^-1, so its
block exponent follows from s^-1 and the largest \|y_l\| before pass 2
starts. Its first column pair (two products) leaves the lanes in the first
pass-2 cycle at any lane count and is written at once.

Units
-----

Top
~~~

=====================  ===========================================================
unit                   function
=====================  ===========================================================
ingest                 accepts ``ef_`` beats, keeps the 1,024-bit beat map and the
                       pilot index of the symbol in progress, writes the staging
                       buffer
staging buffer         one symbol of 16 lines x 256 tones x 16 bits
sample distributor     reads the staging buffer tone group by tone group, line j
                       first, and drives the sample bus under the four readies
pilot generator        s_k(t) for the 16 lines from the symbol's pilot index
join sequencer         start, estimation, extension, commit and status
link arbiter           read and write links to the store, link-up, credits,
                       round robin over the partitions, 64 to 256-bit conversion
ring node, registers   16-bit register ring on ``ring_clk``, control and status
                       registers, handshake synchronizers to the core
=====================  ===========================================================

Release 1.1 adds the join abort to the ring registers, the start handshake,
the join sequencer and the ingest (see Release 1.1: join abort).

Partition
~~~~~~~~~

=====================  ===========================================================
unit                   function
=====================  ===========================================================
port registers         a flop on each port except the clock, reset and scan
                       ports, with skid buffers on the handshakes
pilot correlator       one read-modify-write of word k for each sample of line k
estimate buffer        64 tones x 16 words, each word holding the row and column
                       accumulators of one line
inverse buffer         input batch (banks 0 to 3) and output batch (banks 4 to 7),
                       four tone slots each, row exponents in flops
load engine            requests half rows, zeroes row and column j, writes the
                       input batch through a two-word queue for each bank
MAC lanes              ``LANES`` complex multiply-accumulate lanes for both passes
Schur unit             lane reduction of u, w and c u, reciprocal, scaling of x
normalizer             block exponent of each row, 16-bit mantissas into the
                       output batch
drain engine           reads a half row in a cycle that the normalizer leaves
                       free and sends it over four drain beats
extend sequencer       operand fetch of b, c and d, pass interleave, batch slots
=====================  ===========================================================

Size
~~~~

The first estimates were about 60,000 cells a partition and 30,000 at the
top, about 270,000 cells as placed. Synthesis at two lanes, the least that
the design accepts, gives 67,875 cells a partition and 29,168 at the top
(run r026), and the synthesis at five lanes gave about 95,000 cells a
partition. A lane therefore costs about 9,000 cells with its share of the
operands and the reduction, on a base of about 49,800. The estimate of the
partition is thus corrected, not missed, and the planned size is the
measured one: 67,875 cells a partition and 29,168 at the top, about 300,000
cells in all (4 x 67,875 + 29,168 = 300,668), with 52 macros.

The sign-off limits set a ceiling of 120,000 cells for the partition and
60,000 for the top, twice the first estimates, because synthesis settings
alone can move a count by half. The project holds each level to its own
synthesized count, which ``runs/runs.csv`` and the run records give for every
run, and nothing is added or removed to move it.

Registers
~~~~~~~~~

At two lanes synthesis gives the partition 15,913 registers and the top
15,498. Most of them hold vectors that the lanes can read in any cycle, or
half rows in flight between the store links and the partitions. A macro that
gives one word a cycle can serve neither, so they stand in flops. The rest
are pipeline stages for the core clock. The counts below are from the
synthesized netlists, and the run record Size by unit gives them with the
cells of each unit.

=========================  =========  ==================================================
partition unit             registers  what they hold, and why
=========================  =========  ==================================================
Schur unit, reciprocal     3,798      u of two tones (2 x 16 x 44 bits), because x of one
and scaling                           tone is scaled while pass 1 of the next forms its
                                      own u. x of the tone in pass 2 (16 x 36 bits),
                                      which any lane reads in any pass-2 cycle. The
                                      stages of the multipliers for c u, the Newton step,
                                      the scaling and row j's exponent bound, which the
                                      core clock needs.
Schur unit, lane           2,829      the 16 accumulators of w = c P (2 x 16 x 27 bits),
reduction                             which sum down the columns over the whole of pass
                                      1, and y (16 x 36 bits) for pass 2
normalizer                 2,822      two row buffers of 16 entries x 64 bits, one for
                                      each row parity, because a row's block exponent
                                      needs all 16 entries before the first is rounded,
                                      while the next row already leaves the lanes. The
                                      shift stage and the write data of four banks.
lane operands              2,581      b of two tones (2 x 16 x 32 bits), because the
                                      fetch of the next tone's estimates overlaps the
                                      frame. c as fetched and as aligned to the block
                                      exponent (16 x 32 and 16 x 36 bits), and d. The
                                      estimate buffer gives one word a cycle, and a lane
                                      can need any b_l or c_k in every cycle.
MAC lanes                  643 each   the two multiplier stages and the accumulate and
                                      align stages (cycles c+3 to c+6)
drain engine               671        two half rows (2 x 4 x 64 bits), so that a half row
                                      is read in any cycle that the normalizer leaves
                                      free and sent over four beats
inverse buffer, row        640        the 5-bit exponent of every row of both batches
exponents                             (2 x 4 x 16 x 5 bits). The operand stage takes the
                                      largest of all rows of a slot at once, and the
                                      drain sends a row's exponent with each half row.
inverse buffer, queues     584        the two-word load queue of each input bank
                                      (4 x 2 x 64 bits)
load engine                192        the tags of up to 16 outstanding half-row requests
                                      and the slot state
pilot correlator           187        a four-sample queue in front of the two-cycle
                                      read-modify-write, and the joining line's sample
port registers             131        a flop on each port
extend sequencer and core  190        frame and slot counters, the operation of each
                                      lane, the held start, line and code
estimate buffer            2          the bank of the read in flight
=========================  =========  ==================================================

=========================  =========  ==================================================
top unit                   registers  what they hold, and why
=========================  =========  ==================================================
read link                  9,523      eight response entries of 256 bits and an exponent
                                      for each partition, which keeps up to eight half
                                      rows in flight (see `Interface <interface.rst>`_).
                                      The request queues, the tag queue and the response
                                      register.
drain buffers              3,632      three half rows of four drain beats for each
                                      partition, held until the write link grants it.
                                      Ready is registered, so it falls while three beats
                                      of room are left.
ingest                     1,515      the 1,024-bit beat map of the symbol in progress,
                                      the 256-bit set of accumulated pilot indices and
                                      the beat register
write link                 312        the 256-bit write beat and the credit counters
start and status           186        the 78-bit status held on the core side and its
handshakes                            snapshot on the ring side, and the start request
sample distributor         137        the sample bus register and the read position
join sequencer             98         state, counters and the lowest flagged tone
ring node and registers    52         the frame in progress and the CONTROL register
reset control and          27         the reset pipeline to every unit and partition
synchronizers
pilot generator            16         the signs of the 16 lines
=========================  =========  ==================================================

Release 1.1 adds 8 registers to the top. The status and its snapshot grow to
80 bits (4 registers), and the start handshake holds the abort bit on both
sides (2) and the sequencer the aborted and abort refused bits (2).

Memories
--------

Each macro stands behind a wrapper module. The design holds 52 macros as
placed.

=========  ===============  ===============  =====  ====================================
level      use              macro            count  bank and address
=========  ===============  ===============  =====  ====================================
partition  inverse buffer   fakeram7_128x64  8      bank = cp mod 4 (input 0 to 3, output
                                                    4 to 7), address = slot x 32 +
                                                    row x 2 + (cp >> 2)
partition  estimate buffer  fakeram_256x64   4      bank = m mod 4, address =
                                                    (m >> 2) x 16 + k
top        staging buffer   fakeram_256x64   4      bank = line mod 4, address =
                                                    (line >> 2) x 64 + group
=========  ===============  ===============  =====  ====================================

Here cp is the column pair (entries 2cp and 2cp+1 of a row), slot is the
tone slot m mod 4, m the local tone and k the line. A word of the inverse
buffer holds one column pair as {imag 2cp+1, real 2cp+1, imag 2cp, real 2cp},
with the real part of entry 2cp in bits [15:0].

Rebanked buffers
~~~~~~~~~~~~~~~~

The memory release withdraws the single-port fakeram_256x128, on which both
partition buffers were first planned (one macro for each batch of the
inverse buffer and two for the estimates). The kit set-up script drops it
from the macro list, and no netlist instantiates it. Both buffers are
rebanked on the shapes above, which triples the macros of a partition from
four to twelve, and keeps both cycle latencies:

- An inverse read reaches the lane operand registers through its bank select
  in the macro's read cycle, with no register between the macro output and the
  operand register. The bank select now lies in that SRAM-limited path.
- The estimate buffer keeps its two-cycle read-modify-write (read in the first
  cycle, add and write in the second).

The batches keep four tones each. The input batch is read by both passes and
written only by the load engine. Pass reads have priority, and a load word
waits in a two-word queue for its bank. Pass 1 reads at most two words a cycle
and pass 2 at most three (at five lanes). Each bank is read in 62 cycles of a
tone period and takes 32 load words, so the queues drain within the period,
which is at least 154 cycles. The output batch is written only by the
normalizer (a row of eight words over two cycles) and read only by the drain
(a half row, one word from each bank, in one cycle), which is 32 write and 32
read cycles a tone.

The platform ships no model of fakeram7_128x64, and its model of
fakeram_256x64 ORs each write into the old word. The project's own models in
``rtl/models/`` write plainly and state their read-during-write result.

Each wrapper clocks its macro through its own clock gate, enabled by the
macro's chip enable for the cycle (a read or a write), so a macro sees a clock
edge only in a cycle that accesses it. The macro's Liberty charges 1.345 pJ on
every clock edge whatever ``ce_in`` holds, which is 2.96 mW a macro at 1.1 GHz
when the clock runs free. ``ce_in`` still carries the chip enable, so the
macro's function does not depend on the gate. The gate changes no read
latency: the inverse read still reaches the lane operand registers in the
macro's read cycle, and the estimate buffer keeps its two-cycle
read-modify-write, in which each of the two cycles opens the gate.

Clocks and modes
----------------

========  ==========================  ===========  =======  ================
clock     source                      func         shift    domain
========  ==========================  ===========  =======  ================
clk       top port, to every          833 ps       10 ns    core, partitions
          partition's clk pin         (1.2 GHz)
ring_clk  top port, top level only    8 ns         10 ns    ring node
========  ==========================  ===========  =======  ================

The clocks are asynchronous to each other. Uncertainty is 25 ps for setup and
10 ps for hold in both modes. Timing is closed at SS (0.63 V, 100 C) with 5%
OCV, and checked at the fast corner. In shift mode ``scan_en`` is 1 and both
clocks run at 100 MHz. The top has nine scan chains. Chains 0 to 7 are in the
clk domain and run through the top's own flops and then partitions 0, 1, 2
and 3 in order, eight chains in each partition. Chain 8 is in the ring_clk
domain. No chain mixes clocks.

Release 1.3's SDCs bound the slew on clock paths at 90 ps in every mode of
both levels (``set_max_transition -clock_path``). The bound is the sign-off's
60 ps at TT taken to the slow corner. A BUFx4 edge is 1.52 times slower at SS
than at TT (74.1 against 48.7 ps at 23 fF), so 60 ps at TT is about 90 ps at
SS. ``make flat-timing`` reads the slew at every pin of the clock trees
(buffers, gates, muxes and clock pins) across both levels at SS, FF and TT in
each mode against the SDC's own value, and fails where one is over. The tree
stage of each level fails where a pin between the tree and a macro is over it
at SS. Note that the sign-off's electrical check judges slew against
Liberty's 320 ps alone: on the layout of run r054 it passed with five gate
clock pins at up to 115.8 ps at SS, so the flat timing script is the check of
this bound.

The functional mode holds ``scan_en`` at 0 by case analysis, and its SDCs
also disable the scan flops' CLK to SI check. The SDFH cells' Liberty keeps an
SI check without a condition beside those that need SE, so case analysis alone
left the paths from ``scan_in`` timed in that mode, and in release 1.2 they
were the partition's worst. The layout stages time them again, so that hold
repair still covers the shift paths.

Clock gates use the ICGx1_ASAP7_75t_R cell behind the ``join_clock_gate``
wrapper, with ``scan_en`` on the test enable. The wrapper takes its domain's
synchronized reset into the enable, so a gate is open while its domain is in
reset and the synchronously reset flops behind it see clock edges. The SRAM
gates follow the same rule. In shift mode ``scan_en`` opens every SRAM gate,
so the macros take the shift clock as before. Memory content is not kept over
a scan shift, because the macros' inputs follow the shifting flops.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and asynchronous at
the pins. Each passes through its own two-flop reset synchronizer
(``join_reset_sync``) at the top. The top pipelines the synchronized core
reset to each partition's ``rst_n``, which the partition uses as a synchronous
reset. No flop has an asynchronous reset, because no ASAP7 scan flop has one.

No port accepts a transfer while the logic behind it is in reset. Both
clocks must run during either reset, because the flops are reset
synchronously and the synchronizers need edges. ring_clk may stop outside a
reset. A join goes on and commits, and the status copy is renewed once
ring_clk runs again. Each reset must stay low at its pin for at least the
length below.

==============  ===================================  =========  =========
reset           minimum low time                     func       shift
==============  ===================================  =========  =========
``rst_n``       16 clk cycles and 8 ring_clk cycles  64 ns      160 ns
``ring_rst_n``  4 ring_clk cycles                    32 ns      40 ns
==============  ===================================  =========  =========

The core reset must pass the synchronizer (2 cycles), two pipeline stages to
every top unit and partition, one more flop inside the partition and the
cycle in which the clock gates open, about 7 clk cycles, and 16 leave margin
for the partitions. It must also reach the ring side of the
handshakes (up to 3 ring_clk cycles through the synchronizer), which then
drops its start request and status acknowledge (1 ring_clk cycle), and the
core's synchronizers must see them low (3 clk cycles) before the core leaves
reset. The ring reset covers its synchronizer (2), one reset edge and one
cycle of margin, and at 8 ns a ring_clk cycle it also covers the 3 clk
cycles in which the core sees the start request fall.

===========  ================================================================
reset        effect
===========  ================================================================
core alone   Any join in progress is aborted. A join whose REPORT cycle comes
             before the 5th rising clk edge after ``rst_n`` falls still
             commits, and from that edge none does.
             ``cs_link_up`` falls. The credits, tag queue, response and drain
             buffers, beat map, accumulated pilot indices, counters and status
             are cleared, and the staging contents are not. The ring side sees
             the core in reset within 3 ring_clk cycles. Until the first status
             copy after the reset, STATUS and 0x03 to 0x07 read 0x0000 (except
             a refusal made on the ring side), and a start written meanwhile
             is refused. No join runs after the reset until a new start, and
             a start written once STATUS shows link up is never refused for
             the reset.
ring alone   The ring node pipeline, CONTROL, the ring side of the start
             handshake and the ring copy of the status are cleared. A running
             join goes on and still commits. A start caught in its handshake
             runs at most once, and STATUS shows whether it ran.
both         Everything above. The order in which they end does not matter.
             STATUS reads 0x0000 until the first copy and then 0x0020 once the
             link is up.
===========  ================================================================

Resets are synchronous and the SRAM gates are open in reset. In the first
cycle of a core reset a non-empty load queue or the correlator's write stage
may therefore still access a macro, as in release 1.0. No access follows the
first reset edge, and no buffer content is specified across a reset.

What each port does during a transfer that a reset cuts is given in
`Interface <interface.rst>`_. Release 1.1 adds the resets of an abort (see
Release 1.1: join abort) and keeps the minimum lengths above.

Link-up and commit
------------------

A join runs as follows:

1. You write CONTROL with the start bit, the joining line j and the pilot
   code. The start crosses to the core, which accepts it only when it is idle
   and the code is 0 to 4. It then clears the status, the counters and the
   set of accumulated pilot indices, and estimation begins.
2. During estimation each beat is staged and each symbol is decided at its
   last beat. Each accepted symbol is distributed to the four partitions.
3. When L distinct pilot indices have been accepted, the top waits until the
   last sample has left it and starts the extension in all four partitions.
4. The partitions load, extend and drain their 64 tones each. The top
   arbitrates their reads and writes on the store links.
5. When all partitions are done and all write credits of the join have
   returned, STATUS.done is set. If no tone was flagged, ``cs_commit`` pulses
   in the same cycle and STATUS.committed is set. Otherwise STATUS.flagged
   is set and FLAG_TONE holds the lowest flagged store tone.

In release 1.1 you can also end a join in steps 1 to 3 by an abort, which
writes nothing and leaves the store links up (see Release 1.1: join abort).

The join writes only the store's inactive bank, and ``cs_commit`` tells the
store to make it active. A returned write credit means that its beat is
stored in its bank, so the commit cannot overtake a write that the store
still holds in its receive buffer. A reset or a flagged tone therefore
leaves the active precoder untouched.

The store links come up after each core reset. ``cs_link_up`` rises once
all partitions are out of reset, both credit counters start at zero, and the
initializer sends nothing until the store returns credits. While the link is
down, responses and credits are ignored, so a store must restart its credits
at each link-up. The store must grant its whole pool of write credits
before the extension starts. The cycle-level rules are given in `Interface
<interface.rst>`_.

Limits
------

=============================  ==============================================================
case                           behaviour
=============================  ==============================================================
pilot length                   L = 16 << code, with code 0 to 4 (16, 32, 64, 128 and 256).
                               A length that is not a multiple of 16 is not orthogonal over
                               the signs above, and for these five the division by L is a
                               shift. A start with code 5, 6 or 7 is refused and reported in
                               the status. It reads nothing, writes nothing and does not
                               commit.
pilot index at or above L      the complete symbol is skipped and counted as out of range
sample at -128                 sign-extended before it is negated, so -(-128) = +128. The
                               accumulators wrap at 16 bits, in the RTL and in the model. The
                               wrap is never reached: a sum of L products stays within -128 L
                               and 127.5 L (-32,768 to 32,640 at L = 256).
Schur complement below range   max(\|Re s\|, \|Im s\|) below 2^-6, or s = 0, tested on s as
                               computed (s = s' 2^E in the quantization's Formats table),
                               so an exact s within a few LSB of s' of the limit can fall
                               either way. The tone is computed with s = 2^-6 and written,
                               ``ctl_flag`` is set and the first flagged tone is kept. The
                               join is not committed.
x or y out of range            a saturated x_k or y_l (k, l != j) sets ``ctl_flag``, and the
                               tone is written with the saturated values
row exponent above 15          clamped to 15 with saturated mantissas, and the tone is
                               flagged
row exponent below -16         clamped to -16, and the mantissas are rounded at that
                               exponent without a flag
joining line 0                 s_0(t) = +1 in every symbol, and row and column 0 are zeroed. Row
                               j is written first, which is then also the natural row order.
joining line 15                row 15 and column 15 (the last entry of half 1) are zeroed, and
                               row 15 is written first.
=============================  ==============================================================

Floorplan and clocking
----------------------

Partition
~~~~~~~~~

The partition's outline is sized for 63% utilization on the final layout,
counting standard cells and macros over the core. The core area is

    A_core = (1.105 x 1.012 x (A_synth + A_scan) + A_macro) / 0.63

where A_synth is the synthesized cell area, A_scan the growth of the flops
into their scan twins, 1.105 the allowance for tree, repair and hold buffers
(measured on run r011, where 1.15 gave 61.3%),
1.012 the tap cells and A_macro = 8 x 361.15 + 4 x 702.24 = 5,698 um2. The
core is 1.5 times as wide as it is tall, on whole sites (0.054 um) and rows
(0.27 um), with a margin of 1.08 um to the die edge. Halos and pin corridors
are not counted as used area, so they are paid for by the 37% left free.

The first estimate, 180 x 120 um, holds 13,200 um2 of cells and macros at 63%,
which leaves about 7,500 um2 for the final standard cells. At RTL freeze the
outline was derived once from the synthesis of run r026 (10,890 um2 of cells,
1,160 um2 of scan growth), which asks for 30,434 um2 of core. On whole sites
and rows at 3:2 that is a core of 213.678 x 142.56 um and a die of
215.838 x 144.72 um (31,236 um2, against the goal of 31,240 um2). The core is
now a fixed setting of ``flow/partition/2_floorplan.tcl``, so the abstract,
the top outline and its channels no longer move with the cell count. The
floorplan stage prints the utilization that the netlist is expected to reach
on it, and the floorplan check fails where the final layout is more than 3
points from 63%.

================================  ==================  ==========================
figure                            first estimate      frozen (r026)
================================  ==================  ==========================
partition outline                 180 x 120 um        215.838 x 144.72 um
cells and macros at 63%           13,200 um2          17,749 um2, with scan
final standard cells              7,500 um2           13,368 um2
utilization on the final layout   63%                 63.1%
================================  ==================  ==========================

The twelve macros stand unrotated in four columns of their own kind. Their
pins lie on M4 along the west edge, and each column faces the logic that it
serves. Twelve pin edges need 341 um, more than two partition edges give, so
the columns stand in the interior. From west to east:

=================  ===================  ============  ==============================
column             macros               height (um)   logic in front (share of the
                                                      free width)
=================  ===================  ============  ==============================
estimate west      2 x fakeram_256x64   84.0          correlator, sample port (13%)
estimate east      2 x fakeram_256x64   84.0          correlator (13%)
input batch        4 x fakeram7_128x64  86.4          lanes, load queues (30%)
output batch       4 x fakeram7_128x64  86.4          Schur unit, normalizer (20%)
=================  ===================  ============  ==============================

The free width is the core width less four columns of 16.72 um with a 1 um
halo on each side, 102.96 um at the first estimate, and the last 24% of it,
east of the output batch, holds the load and drain engines and the link port
registers. The columns hang from the north edge of the core, and a core
height of at least 88.4 um holds the tallest one with its halos.

Sample ports are on the local west edge and load and drain ports on the local
east edge, both on M4. The control, clock, reset and scan ports are on the
local south edge on M5, clear of the keep-out blockage. Signal pins lie on the
kit's M4 and M5 tracks (0.048 um pitch, 0.012 um offset from the partition's
origin). The partition routes on M1 to M6 and leaves M7 free for the top. Its
supply pins are its M6 straps (VDD and VSS).

The partition's grid is M1 and M2 rails along the rows, M5 strap pairs at
2.7 um and M6 strap pairs at 5.4 um, with M5 straps over the SRAMs joining
their M4 supply pins to M6. A regular M5 pair that falls in a column's 1 um
halo meets no row, so a row that starts or ends beside a column could reach
its first via 2.7 um in. Since release 1.4 each such row end has a pair of
its own, 0.05 um inside the rows or just clear of the regular pair in the
halo, unless a regular pair over the rows stands within 0.8 um. In run r063
two BUFx12f clock buffers stacked at one such row end read 0.57% of drop on
VSS, over the partition's 0.5%. With the extra pairs (seven, from
``flow/partition/grid.tcl``) the sign-off read 0.18% and 0.32% in run r081.

Top
~~~

The top outline is a 3:2 rectangle, wide east-west, with the four partitions
in a 2x2 grid. Its height is the larger of

    2 H_p + 12 + 2 x 10    and    (2 W_p + 12 + 34.72 + 30) / 1.5

rounded up to a whole number of row pairs (0.54 um) that is 2 mod 8, and its
width is 1.5 times the height. W_p and H_p are the partition's width and
height. The west strip is 34.72 um (14 um of ingest and distributor logic, a
16.72 um staging macro and a 4 um corridor), the east strip at least 30 um
for the link arbiter (16 um overflowed in global route), and the north and
south margins at least 10 um each and equal, grown until the outline is 3:2.
The row-pair count of 2 mod 8 centers the horizontal channel exactly at half
the height. Every figure below follows from W_p and H_p alone, and the
floorplan script recomputes them from the partition's abstract.

=====================================  ==========================  ========================
figure                                 at 180 x 120 um partitions  r026
=====================================  ==========================  ========================
outline                                442.26 x 294.84 um          513.54 x 342.36 um
west strip / east strip                34.704 / 35.556 um          34.704 / 35.19 um
north and south margins                21.432 um                   20.472 um
vertical channel                       12.000 um                   11.970 um
horizontal channel                     11.976 um, center 147.42    11.976 um, center 171.18
=====================================  ==========================  ========================

The vertical channel is 12 um less the partition width modulo 0.048 um, and
the horizontal channel is 11.976 um, an odd number of half track pitches, so
that both the R0 and the MX copies have their pins on the top's tracks.

=============  ==========  ===========  ======================
instance       corner      orientation  origin at the estimate
=============  ==========  ===========  ======================
u_partition0   north-west  R0           34.704, 153.408
u_partition1   north-east  R0           226.704, 153.408
u_partition2   south-east  MX           226.704, 21.432
u_partition3   south-west  MX           34.704, 21.432
=============  ==========  ===========  ======================

The copies run clockwise from the north-west, so the clk scan chains (top,
then partitions 0, 1, 2 and 3) step between neighbours and end at the south
edge. In each copy the local west edge faces the incoming samples, the local
east edge the links and the local south edge the horizontal channel. The four
staging macros stand in one column at the east side of the west strip (x
13.984 at the estimate), pins west toward ingest. The sample slices for the
east column cross the keep-out on M6. The link buses of u_partition0 run east
along the north margin and those of u_partition3 along the south margin.

Keep-out
~~~~~~~~

The process-monitor keep-out is 30 x 30 um, centered at a third of the width
and half the height (x and y 132.42 to 162.42 um at the estimate). It holds
no cells and no routing on M1 to M4. At both levels the rows under it are
removed, the grids' M1 to M4 shapes stop at its edge and M1 to M4 are
obstructed there. It reaches 15 - 11.976 / 2 = 9.012 um into both west-column
partitions.

Because the four copies are one design, each copy carries the blockage, at
the same place in its own coordinates (MX flips y only):

    local x0 = W_top / 3 - 15 - x_west,    local x1 = x0 + 30,    local y 0 to 9.012

with x_west the west strip (34.704 um). At the estimate this is local x
97.716 to 127.716 um. The partition's blockage is that box grown by 0.5 um
on its three inner sides, so that a later snap to the grid cannot leave a
sliver uncovered, and its south-edge pins stay clear of it. The east-column
copies carry the same blockage unused.

Spare cells
~~~~~~~~~~~

Since release 1.4 both levels carry clusters of spare cells, so that a logic
fix after the base layers are made can be a change of metal and vias alone.
A cluster is 15 cells in the level's primary threshold flavour (RVT at both
levels, never SLVT), in two rows of about 3.9 um, two sites apart, so that it
fits the 8 um of rows between the halos of a channel:

======================================  ======  =================================
cell                                    count   instance suffix
======================================  ======  =================================
TIELOx1, TIEHIx1                        1, 1    ``tielo``, ``tiehi``
INVx2                                   2       ``inv_0``, ``inv_1``
BUFx4f                                  1       ``buf``
NAND2x1, NOR2x1                         2, 2    ``nand_0``, ``nand_1``, ``nor_0``,
                                                ``nor_1``
AND2x2, OR2x2, XOR2x1                   1 each  ``and``, ``or``, ``xor``
AOI22x1, OAI22x1                        1 each  ``aoi``, ``oai``
SDFHx1                                  1       ``flop``
======================================  ======  =================================

The drives are the smallest that the layout stages' dont_use list allows. The
cells are named ``spare_<cluster>_<suffix>``, and the tie nets
``spare_<cluster>_low`` and ``spare_<cluster>_high``. Every logic input, and
the flop's D, SI and SE, is on the cluster's low tie. The outputs are open,
and the high tie drives nothing. The flop is a scan flop, so that a fix that
takes it can stitch it into the chain of its clock. Until then it stays out
of the chains, and the floorplan check holds every other scan flop in one.

Every standard-cell row site lies within 30 um (Manhattan) of a cluster's
center. At SS, 30 um of M2 or M3 wire with its load costs about 10 ps, which
a fix at 833 ps can afford. A rectangular grid meets the rule where its two
half pitches add to 30 um or less, and the grids leave 1 um of that for the
move from a grid point to the nearest free sites:

- The partition takes the smallest such grid over its core, 8 x 5 points
  (pitches of 26.7 and 28.5 um, 27.6 um at worst).
- At the top each margin, strip and channel takes a line of points down its
  middle, as far apart as its width allows (2 x (29 - width / 2) um). The
  20.5 um margins take 14 points each, the 34.7 um west strip 13, the
  35.2 um east strip 14, the vertical channel 7 and the horizontal channel 10.

A point that falls on a macro, a halo, the keep-out, a tap or the die's 3 um
edge band moves to the nearest free row sites, and the floorplan stage then
adds a cluster at the first row site that is still out of reach until none
is. The partition has 40 clusters, nine of them moved by 7.6 to 9.3 um out
of the macro columns, and the top has 72, the west strip's seven beside the
staging macros moved 8 um into its logic column. Neither level needed an
added cluster. The floorplan stage places the clusters after the taps and sets
them FIRM, so that the placer, tree builder, legalizer and repairs never move
them. The logic cells and tie nets carry dont_touch. The flop does not,
because dont_touch stops the tree builder. ``flow/spares.tcl`` holds these
steps, and the floorplan stage writes each spare's place to
``results/2_floorplan.spares``.

Once the tree is built, each spare flop's clock pin joins the leaf net of the
register placed nearest it whose leaf reaches its clock port through buffers
alone, so no spare stands behind a clock gate and the timer sees no unclocked
register. At the top a leaf takes at most two spare flops, and a flop whose
nearest leaf has two already joins the leaf of the next nearest register,
because most margin spares found the same few ungated leaves and a BUFx4 leaf
with seven of them read 110.5 ps at SS (run r073). A flop more than 25 um from
its leaf's driver is fed through BUFx12f buffers, one 8 um from the driver
and, past 60 um, a second 8 um before the flop, with others between at most
150 um apart. A buffer whose place falls on a partition is legalized off it,
so the chain's ends stand where there are rows and the strong buffer drives
the wire across the partition. In the partition one flop needs a chain. At the
top, where the margins and channels hold few registers, 58 flops are chained
through 105 buffers (run r081), and one flop in the south margin is clocked
by ring_clk. The plan joined the flops to their ports before the tree stage,
so that the builder would balance them. In run r063 that gave the top's tree
34 leaves with only spares on them, and its branches across the partitions
read up to 97.6 ps at SS. Hung straight on their nearest leaves in r064, the
farthest flops read 130.4 ps. The spare flops are not balanced with the
registers, so a fix that takes one must time it where it stands.
``doc/spare_clusters.rst`` lists each flop's leaf net and chain.

The spares add 600 cells and about 67 um2 to the partition and 1,080 cells
and about 121 um2 to the top, beside the top's 105 chain buffers. The
floorplan check (``make check-floorplan``) holds every cluster whole and of
these cells, each spare at its floorplan place, every spare input on its low
tie and no output loaded, each flop clocked from a port, and the 30 um rule on
the layout's own rows and clusters. ``make spare-check-selftest`` removes the
partition's cluster 00 and sees the check fail. The clusters with their
places are listed in the integration notes.

Pins, layers and supplies
~~~~~~~~~~~~~~~~~~~~~~~~~

==========================================  ======================================  =====
top ports                                   edge                                    layer
==========================================  ======================================  =====
``ef_*``                                    west, within the staging column's span  M4
``cs_*``                                    east                                    M4
``ring_*``, clocks, resets, ``scan_*``      south                                   M5
==========================================  ======================================  =====

The top routes signals on M1 to M7 and crosses the partitions on M7. Its grid
is M1 and M2 rails, M5 and M6 straps at 5.4 um in the strips, channels and
margins, M7 straps of 0.544 um at 3.6 um over everything (joined to the
partitions' M6 straps), and M8 and M9 straps of 1.6 um at 5.4 um. The drop
analysis models 12 x 8 bumps a rail at a pitch of 42.795 um, the other rail
half a pitch away, each bump a 16 um pad of points on the M9 straps.

The drops of the two levels add, so the 3% static IR limit is divided into
0.5% (3.15 mV at 0.63 V) inside a partition and 2.5% (15.75 mV) at the top. The
IR analysis counts 2 mW for each fakeram7_128x64 and 3 mW for each
fakeram_256x64, which is 28 mW of macros in a partition and 12 mW in the top.
The top's analysis counts each partition copy at its own run's power, fed in
at the copy's M6 pins.

Clocking
~~~~~~~~

``clk`` and ``ring_clk`` enter on the south edge. The top's clk tree drives
its own flops, the staging macros and the clk pin of each partition, which
has its own tree. ``ring_clk`` drives only the ring node and the ring side of
the synchronizers in the south margin. ``scan_en`` is distributed as a
buffered tree, unregistered at the partition ports.

The clk port stands on the south edge at x 152.4 um, and the root buffer in
the south margin 33 um east of it. The trunk runs north up the vertical
channel to the crossing of the two channels at the center of the die, where
the tree splits into three branches:

- The west branch runs along the horizontal channel. One buffer drives the
  clk pins of ``u_partition0`` and ``u_partition3``, which face the channel
  from either side, and the rest drive the west strip (ingest, the staging
  macros, the sample distributor) and the registers placed in the channel's
  west half.
- The east branch does the same for ``u_partition1`` and ``u_partition2`` and
  for the east strip (read link, drain buffers and write link).
- A short branch returns to the south margin for the handshake and reset
  registers and a few ingest and drain buffer registers placed there.

Each partition's clk pin feeds the partition's own tree, about 235 ps deep at
SS, so the four pins must be clocked that much ahead of the top's registers
for the partitions' registers to land with the top's. The top's tree stage
takes the four pins off the clock before the tree builder runs and builds the
tree for the top's registers alone. It then hangs each pin on the tree net a
number of levels above the top's registers nearest to it, through BUFx12
buffers of its own spaced at most 70 um apart and starting beside that net's
driver, and moves it one level at a time until the partition's registers (its
pin plus its view's tree delay) lie no later than the top's mean and less
than one level early. A partition that is still late when fed from the
tree's root stays there. A buffer beside the pin, about 15 ps at SS, is then
added at a time until the partition is within 10 ps of the mean. The stage
fails if a partition ends more than 30 ps from the mean, the skew that the
port budgets allow between the two trees.

Before it hangs the SRAM gates and the partitions' pins, the top's tree
stage splits every tree wire whose far pin reads over 70 ps of slew at SS on
the placement estimate, with BUFx12f buffers at most 75 um apart on the line
from the driver. A tree cell whose place fell on a partition is legalized into
a channel or margin up to 175 um from its driver, and the router takes such a
wire round the partition on M6 and M7. In runs r063 to r067 these wires read
80 to 111 ps at SS once routed, while the estimate read them up to 35 ps
lower, so the split is set 20 ps under the SDCs' 90 ps. A pin over it within
75 um of its driver is slow from the driver's load rather than from the wire,
and a driver weaker than BUFx12f takes a BUFx12f instead. Split after the
balancing, in the ECO stage, the same wires moved a partition's clock and cost
thousands of hold buffers. In release 1.2 the builder
balanced the pins by their views' tree delay itself, and from one placement
to the next it reached them 80 ps later and built the top's tree as much
deeper. The ``ring_clk`` port stands at x
72.1 um, and its root and 23 more buffers in and near the south margin drive
its 150 registers.

The figures below are measured in the functional mode by ``make flat-timing``
on the routed layout of the run record Clock branches, with extracted
parasitics and 5% OCV. Insertion runs from the earliest early arrival to the
latest late one, as the timer counts skew. The partition rows count each
copy's registers and macros.

=====================  =======  ================  =======  ================  =======
branch                 sinks    insertion at SS   spread   insertion at FF   spread
                                (ps)              (ps)     (ps)              (ps)
=====================  =======  ================  =======  ================  =======
partition clk pins     4        317.3 to 357.8    40.5     190.7 to 215.6    24.9
``u_partition0``       15,925   491.2 to 607.1    115.9    296.3 to 367.7    71.4
``u_partition1``       15,925   489.9 to 605.9    116.0    297.5 to 369.2    71.7
``u_partition2``       15,925   490.1 to 606.1    116.0    297.6 to 369.3    71.7
``u_partition3``       15,925   491.3 to 607.3    116.0    296.4 to 367.8    71.4
west strip             1,341    510.3 to 598.5    88.2     307.7 to 363.2    55.5
east strip             12,385   514.2 to 619.8    105.6    314.2 to 380.7    66.5
channels and margins   1,626    504.9 to 655.7    150.8    296.2 to 405.3    109.1
**clk, all sinks**     79,052   489.9 to 655.7    165.8    296.2 to 405.3    109.1
``ring_clk``           150      102.1 to 128.7    26.6     58.7 to 75.3      16.6
=====================  =======  ================  =======  ================  =======

The derate alone puts about 10% of the insertion between the early and the
late arrival at one pin (about 70 ps at a west strip register at SS), so the
late arrivals of all clk sinks span only 100 ps (555.6 to 655.7 ps at SS).
The top of that range is a tail of 14 read link and drain buffer registers
placed in the channels and margins, at 620 to 656 ps.

The spread does not limit the paths between the top and the partitions, and
balancing the branches would not help them. The worst such path has 169.4 ps
of setup slack at SS and 33.0 ps of hold slack at FF. On the worst setup and
hold paths the launch and the capture register arrive within 13 ps of each
other at the same derate. The rest of the skew between them is the derate on
the part of the tree that they do not share (about 440 ps of it at SS on the
worst setup path), which balancing leaves as it is.

SRAM clocks
~~~~~~~~~~~

An ICGx1 cannot drive a macro's 25 fF clock pin within the sign-off's 60 ps
clock slew, so each SRAM gate drives a BUFx12f placed beside the macro's clock
pin, and the gate stands beside the buffer. The tree stage of each level
(``6_cts``) takes the gates off the clock before the tree is built, because the
tree builder would balance a gate as a register and clock its macro about one
gate and buffer later than its registers. After the tree is built, the stage
hangs each gate on the tree three levels above the register leaf nearest its
macro. In each round it then asks for the arrival that would put the macro's
lead over the mean arrival of the level's registers in the middle of its
window, 20 to 60 ps at SS (15 to 60 ps at the top) with 8 ps or more at FF,
and moves the gate to the nearest tree net that gives that arrival within
12 ps (at the top, among the nets within 100 um), or one level up the tree
where no near net is early enough. A net more than 50 um away
feeds the gate through BUFx12f buffers spaced at most 70 um apart, the first
8 um along the line from the net's driver, so that chains from one driver do
not stack their buffers on one rail, and the search counts about 18 ps at SS
for each. A
net on which a pin of the way to the macro comes within 5 ps of the SDC's
clock-path slew is barred. A gate that does not settle in eight rounds keeps
the best net that it was tried on. A macro clocked after its registers takes
from the 50 ps hold window of its inputs, and a macro clocked far ahead takes
from the setup of its write data. The stage fails if any macro is not clocked
through its own gate and buffer, or if a pin between the tree and a macro is
over the clock-path slew at SS. In release 1.2 the gates hung on the nets
above their nearest registers directly, and a tree net that fed several
distant gates read up to 116 ps of slew at SS.

Each macro's clock pin must lead the mean clock arrival of its level's
registers by at least 5 ps at FF and by at most 125 ps at SS on the final
layout, and ``make sram-clocks-partition`` and ``make sram-clocks-top`` fail
outside that window. Both macro shapes ask for 50 ps of setup and of hold on
every input and give read data 218 ps after the clock, 239.8 ps with the 10%
derate of a typical-only view. The lower bound comes from the hold window. A
register clocked at the mean changes a macro input no earlier than its
clock-to-output plus the one cell in front of every macro input, 48.3 ps at FF
for the slowest flavour (an RVT SDFHx1 and an INVx1) with the 5% early derate.
The window closes 50 + 10 ps after the macro's edge, and the derates on the
register's branch add about 6 ps. A hold buffer (BUFx2) adds 12.2 to 13.6 ps
at FF, so with one of them an input closes its window once the lead
reaches 60 + 6 - 48.3 - 13.6, about 4 ps, and a lead of 5 ps keeps every input
to at most one buffer. The tree stage aims at 8 ps or more. The upper bound comes from
the estimate banks' write data, the register-to-macro paths with the most
logic. Their operand leaves its register 105.4 ps after the mean at SS and the
setup check takes the macro's clock about 9 ps early, so while the lead stays
within 239.8 - 105.4 - 9, about 125 ps, the operand reaches the adder no later
than the macro's own read data, and an adder that closes the read-modify-write
also closes the register path. The other buffers' write data and addresses
leave more room.

The table gives the arrivals in ps on the final layouts of run r053, read
with extracted parasitics by ``make sram-clocks-partition`` and ``make
sram-clocks-top`` at each corner in a session of its own. Arrivals are from
the level's clock pin or port, and the lead is against the mean arrival of
that level's registers (263.7 ps at SS and 153.2 ps at FF in the partition,
572.4 ps and 348.6 ps at the top). Read in the same way on run r048's
layouts, release 1.0 clocked the partition's macros
21 to 38 ps ahead of that mean at SS and 7 to 21 ps at FF, and the staging
macros 21 to 26 ps and 14 to 19 ps. The slew at every macro clock pin is 25.9
ps or less at SS and 14.5 ps or less at FF. The staging gates stand farther
from their tree nets than the partition's, and ``make flat-timing`` reads up
to 138.9 ps of slew at a staging gate's clock pin at SS. Release 1.2's SDCs
set no bound on clock-path slew, and that figure was judged only against the
flat timing script's own default limit of 320 ps. It is over the 90 ps that
release 1.3's SDCs set (section Clocks and modes).

===========  ==========================  ========  ========  ========  ========  ========  ========
level        SRAM                        gate SS   SRAM SS   lead SS   gate FF   SRAM FF   lead FF
===========  ==========================  ========  ========  ========  ========  ========  ========
partition    ``u_estimates.g_bank[0]``   127.0     212.4     51.3      81.1      124.1     29.1
partition    ``u_estimates.g_bank[1]``   165.0     246.7     17.0      99.1      140.8     12.4
partition    ``u_estimates.g_bank[2]``   125.3     209.7     54.0      79.3      121.8     31.4
partition    ``u_estimates.g_bank[3]``   163.7     244.6     19.0      97.8      139.1     14.1
partition    ``u_inverse.g_input[0]``    132.8     218.7     45.0      86.9      130.2     23.0
partition    ``u_inverse.g_input[1]``    131.5     218.1     45.6      85.5      129.1     24.1
partition    ``u_inverse.g_input[2]``    146.4     227.2     36.5      87.3      128.3     24.8
partition    ``u_inverse.g_input[3]``    122.7     207.5     56.2      76.6      119.0     34.2
partition    ``u_inverse.g_output[0]``   146.6     226.9     36.8      87.5      128.3     24.9
partition    ``u_inverse.g_output[1]``   145.7     226.2     37.4      86.5      127.3     25.9
partition    ``u_inverse.g_output[2]``   145.0     226.2     37.5      85.8      126.9     26.3
partition    ``u_inverse.g_output[3]``   137.0     217.1     46.6      79.3      119.9     33.3
top          ``u_staging.g_bank[0]``     451.8     529.8     42.6      284.5     324.2     24.4
top          ``u_staging.g_bank[1]``     456.7     529.6     42.8      282.6     320.2     28.4
top          ``u_staging.g_bank[2]``     419.5     508.2     64.2      275.2     319.9     28.8
top          ``u_staging.g_bank[3]``     421.7     510.9     61.6      277.6     322.4     26.2
===========  ==========================  ========  ========  ========  ========  ========  ========

Port budgets
------------

Each budget is an input or output delay outside the level, taken from the
mean clock arrival, with a BUFx4_ASAP7_75t_L driver on each input and a
4 fF load on each output. The share inside is what the level has left
between its pin and its first or last flop, after the 25 ps setup
uncertainty.

=========  ==================================  ========  =========  =========
level      ports                               clock     outside    inside
=========  ==================================  ========  =========  =========
top        ``ef_*``                            clk       360 ps     448 ps
top        ``cs_*``                            clk       450 ps     358 ps
top        ``ring_in_*``, ``ring_out_*``       ring_clk  3.2 ns     4.775 ns
partition  all but clk and the scan ports      clk       500 ps     308 ps
=========  ==================================  ========  =========  =========

The partition ports are registered at both ends, so the period is shared
between the top's flop with its wire and the partition's port buffer with
its wire to the port register. At SS the top's side costs about 55 ps of
clock to output, 80 ps of buffered wire across a partition width and a
channel (about 200 um), 30 ps of skew between the two trees and 25 ps of
uncertainty, 190 ps in all, and the detours round the keep-out come on top.
The top keeps 60% of the period (500 ps) and the partition the rest, 308 ps
after the uncertainty. On the layouts of run r059 the partition's inputs kept
78.7 ps of setup and its outputs 81.0 ps against the 500 ps outside, and flat
timing kept 151.9 ps of setup at SS on the paths into the partitions and
176.8 ps on those out of them, with 51.0 ps and 39.6 ps of hold at FF. Each
side has room, so the share of release 1.2 stands, now 500 ps.

The minimum input delays are set for each port group from flat timing at FF
on release 1.2's layout: the earliest arrival of the group at the partition's
pins, counted from the partition registers' early mean arrival and without
the lateness of the top's launching registers, rounded down to 5 ps. Outputs
keep a minimum delay of 0, which the top's own hold repair covers. Flat hold
at FF in both modes is the proof that the delays hold.

=====================  ===============  ============
inputs                 earliest at FF   ``-min``
=====================  ===============  ============
``sample_*``           48 ps            45 ps
``load_*``             28 ps            25 ps
``drain_ready``        33 ps            30 ps
``ctl_*``              33 ps            30 ps
``rst_n``              27 ps            25 ps
``scan_in*``           36 ps            35 ps
=====================  ===============  ============

Verification
------------

Reference model
~~~~~~~~~~~~~~~

The reference model in ``model/`` is written in Python from this specification
and is bit exact to the RTL at the ports. It covers ingest and the symbol
decisions (``ingest.py``), the sample order and the accumulators
(``correlator.py``), the extension arithmetic (``extension.py``), the whole
join at the ports (``initializer.py``), the lane schedule and the per-tone
counts (``schedule.py``), and the port formats (``formats.py``).
``model/README.rst`` lists every file. ``model/generate_cases.py`` writes the
cases in ``tests/cases/`` from fixed seeds, ``make cases`` regenerates them
and ``make cases-check`` checks that a clean checkout reproduces them exactly.
The case files are described in ``tests/cases/README.rst``.

=================  ====================================================================
case               what it exercises
=================  ====================================================================
workload           sustained traffic with ``ef_`` beats in every cycle, the throughput
                   figure and the activity for power
join_line_0        joining line 0 (all pilot signs positive) over an identity pad
join_line_15       joining line 15, the last row and column, over stale coefficients
pilot32_faults     pilot length 32 with missing, repeated, late and lost beats and
                   symbols, an outage across a symbol boundary and an index out of range
sample_minimum     samples at -128 negated by the pilot sign
schur_flag         flagged tones (Schur complement below range, saturated scale
                   factors) beside tones just inside the range, spread row exponents,
                   no commit
scale_walk         full-scale column estimates on one tone after a tone whose reciprocal
                   lies at 45 degrees, so that a scale-factor walk that ran on into the
                   next chain would flag it, no tone flagged
refused_length     a start with pilot code 5
=================  ====================================================================

Testbench
~~~~~~~~~

The self-checking testbench ``tb/join_initializer_tb.sv`` is written from this
specification and `Interface <interface.rst>`_, independently of the RTL. It
drives a case, plays the coefficient store and the ring master, and
checks:

- each ``cs_wr`` beat (data, exponent, tone, row and half) and the store
  after the join,
- the order of the read requests and write beats within each partition,
- the status registers, the flag and the first flagged tone, and
  ``cs_commit``,
- the per-tone counts, exactly in runs whose store answers within a fixed
  latency and never withholds credits, and only as a lower bound in runs with
  back-pressure,
- the write-credit latency of `Interface <interface.rst>`_ (Store links). No
  beat spends a credit early, and in the backpressure run beats are also seen
  at exactly that latency.

The workload run prints ``FIGURE tone_cycles N`` (the mean interval between
the completions of successive tones of one partition, the largest over the
four partitions) and ``FIGURE lanes N``. Their product must be at most 775,
and it is 768 at two lanes (770 at five). The partitions are tested where
they stand, in the top testbench.

The bench has twelve runs, the most that are allowed, each named by its
``+test`` argument. Together they take about two and a half minutes in the
simulator, above the 40 seconds that the sign-off command advises, so gate-level
simulation and mutants run long:

==============  ==============================================================
run             what it drives
==============  ==============================================================
workload        case workload with a store that answers in a fixed latency and
                never withholds credits, and the figures
backpressure    case join_line_15 with a store that withholds credits and
                delays its buffered writes, and gaps on ``ef_`` and the ring
limits          cases schur_flag and refused_length
walk            case scale_walk with a store that answers in a fixed latency
review          case pilot32_faults with a store that answers at once with many
                credits, so that the load link runs at full rate during pass 2
ring            register access, reset values, read-only and unmapped registers,
                a lone header followed by an idle cycle, case sample_minimum
reset_core      core reset during estimation and during extension with reads
                outstanding, writes unstored and drain beats waiting
reset_ring      ring reset while a frame is on its way and during a join
reset_both      both resets during estimation and extension, in either order
reset_sweep     each reset at its minimum length swept over the start handshake
abort           aborts while idle, after a last beat in t-3 and in the decide
                cycle, then a committed join with an abort refused in EXTEND
abort_settle    aborts in the last counted SETTLE cycle, at the first sample,
                during an abort's wait and while idle
==============  ==============================================================

Project checks
~~~~~~~~~~~~~~

=======================================  ===================================================
check                                    what it holds
=======================================  ===================================================
SRAM model bench (``tests/unit/``)       plain write over a different pattern, read-during-
                                         write result of both macro models
RTL assertions                           Schur chain at most 28 cycles, no two accesses on
                                         one macro port in a cycle
scan shift simulation                    each chain shifts end to end in shift mode
four-state reset simulation              no control output unknown after reset, from a
                                         random start state
reset runs                               each reset alone in mid-traffic, both together, at
                                         the minimum length, and an access in the first
                                         cycle after each reset ends
flat timing                              the top with the partitions' parasitics, across
                                         the hierarchy, and the slew at every clock-tree
                                         pin against the SDCs' 90 ps at each corner and
                                         mode
floorplan and scan check                 utilization, keep-out (no instance or M1 to M4
                                         shape in it), pin sides, macro orientation, chains
                                         and routing layers, seen to fail once
withdrawn macro check                    no netlist or layout holds fakeram_256x128 or a
                                         macro outside the release
SRAM clock check                         every macro clocked through its own gate and
                                         buffer and ahead of the registers' mean at SS
                                         and FF, seen to fail once with one macro
                                         hung ungated
SLVT share                               at most 25% of the cells at each level
=======================================  ===================================================

Post-route ECO
~~~~~~~~~~~~~~

Each level has an ECO stage, ``8_eco``, between routing and finish, which
``make layout`` and ``make signoff`` run. It opens the routed database,
extracts it as the finish stage does, and reads setup at the slow corner,
hold at the fast corner and the slew, capacitance and fanout limits. A clean
database is copied through unchanged, and the stage says so in its log and in
``reports/8_eco.changes.rpt``. Otherwise the stage repairs on incremental
global routes, legalizes only the new and resized cells, unroutes every net
whose pins changed and routes those nets again in detail. It moves no macro,
pin or outline, fails where the SLVT share passes 25%, and lists every
changed cell with the slack before and after.

The top's ECO stage also holds every clock-tree pin to the SDCs' clock-path
bound of 90 ps at SS on the extracted wires, which flat timing reads the same
way. A pin over it leaves its net for a chain of BUFx12f buffers on the
straight line from the net's driver, at most 75 um apart, ahead of the other
repairs, and the stage lists every pin still over it after routing. The tree
stage and the global routes estimate a clock wire before the router has chosen
it: in run r060 the router took a ring_clk net about 230 um to a tree buffer
141 um from its driver, and that buffer's input read 135.8 ps at SS, while
both estimates read every clock pin under 80 ps. The stage's extraction read
the same 135.8 ps as flat timing. Until run r063 the stage held the pins to 80
ps, 10 ps under the bound. In r063 that split two tree nets that read 80.1 and
86.2 ps, which moved partition 3's clock by two buffers, and the hold repair
that followed added 4,132 buffers and left setup at -16.0 ps, so the stage now
holds the pins to the bound itself. The top's ECO stage also repairs hold that
routing left under 5 ps, since the routing stage repairs with 10 ps in hand on
its global routes and the routed scan paths of the link buffers read 1.0 ps in
run r066. It repairs setup that routing left under 10 ps with 10 ps in hand,
because the input and output registers of the store links carry hold buffers
and OCV on a tree of about 585 ps at SS, and the routed top's setup moved
between -1.7 and +5.7 ps from one layout to the next (runs r073 to r075).

The top's ECO stage also brings the clocks of its port registers within 30
ps of their mean arrival at SS, with the late derate. The port registers are
those that an ``ef_`` or ``cs_`` port or ``rst_n`` reaches through logic
alone, or that reach such a port, and the sign-off holds their arrivals within
41.65 ps (5% of the period) of their mean. An early register's clock pin gets
BUFx2 delay buffers, one for each 12 ps that it lacks, in front of it on its
own net, and a late register's last three tree cells take BUFx12f buffers and
an ICGx4 gate in place of weaker ones. In clean run r080 the top's tree clocked
the ingest's ef_pilot and ef_last registers 47.2 ps before the mean at SS,
and the read link's request registers up to 44.2 ps after it, so the top
failed the sign-off's port skew check. On r080's routed top the stage took
the 641 port registers from 577.0 to 662.7 ps, around a mean of 617.6 ps, to
within 31.8 ps of a mean of 619.3 ps, and the sign-off then read 36.5 ps at
SS.

Sign-off
~~~~~~~~

The sign-off command, ``signoff``, is configured in ``signoff/`` for the
partition and for the top. On every landing CI runs four groups side by side.
The first runs the top's ``signoff run --only
lock,design,bench,coverage,mutants``. The second runs the model's case check,
the partition's mutants and ``make targets``. The third runs the model's abort
check and the abort sweeps (``make abort-tests``). The fourth runs the flow at
full size to GDS at both levels, the withdrawn macro check on every netlist
and DEF, the floorplan check, the routed slack and router violations against
``tb/pending``, the equivalence check of the last netlist against the RTL and
``signoff run --early`` on each level. ``make signoff`` rebuilds both levels
from a clean checkout and runs the whole command and the checks above. The
design is signed off only when that gives SIGNOFF PASS at both levels and the
project's checks pass. Until then each miss stands in ``tb/pending`` with its
figure.

Measured figures
----------------

The figures below come from the release run r036 (commit 6023501), listed in
``runs/runs.csv``, or from the make target that measures it. The SRAM
views are typical only, so a timing figure on a path through a macro is
an estimate.

=======================================  ============  ============  =========
figure                                   target        measured      run
=======================================  ============  ============  =========
``FIGURE tone_cycles`` (workload)        384           384           r036
``FIGURE lanes``                         2             2             r036
Schur chain, longest in any run          <= 28 (23)    23            targets
per-tone counts against the model        equal         equal         targets
partition cells                          67,875 plan   67,875        r036
top cells                                29,168 plan   29,168        r036
partition utilization                    63%           63.1%         r036
SLVT share, partition and top            <= 25%        22.5%, 1.8%   r036
partition WNS at SS, func                >= 0 ps       +51.8 ps      r036
top WNS at SS, func                      >= 0 ps       +55.8 ps      r036
inverse read to lane operand register    >= 0 ps       +242.3 ps     r036
partition static IR drop                 <= 0.5%       0.37%         r036
top static IR drop                       <= 2.5%       1.70%         r036
macros as placed                         52            52            r036
=======================================  ============  ============  =========

Release 1.1: join abort
-----------------------

Release 1.1 adds an abort of a join that has not started its extension. In
release 1.0 a join ends only when it completes or when the core is reset. A
core reset also drops ``cs_link_up``, so the store must restart its credits
and any other traffic on the links is cut. A joining line that never delivers
L distinct pilot indices therefore holds the initializer in estimation until
such a reset. The abort ends that join and leaves the links up.

The abort changes five files of the top's RTL (``join_initializer``,
``join_ring_registers``, ``join_start_handshake``, ``join_sequencer`` and
``join_ingest``), and the partition does not change. The ports are those of
release 1.0. The registers change only in CONTROL[9:8], STATUS[7:6] and the
ring side's part of STATUS[4], and `Interface <interface.rst>`_ gives them
with the outcome of every request that can meet an abort.

Abort command
~~~~~~~~~~~~~

You abort a join by writing CONTROL with bit 9 set and bit 8 clear. A CONTROL
write with either bit set is a command for the start handshake, whose held
command word gains an abort bit (``command_abort``). The bit is captured with
the line and the code and, like them, has no reset. The core side registers it
as ``start_abort``, with ``start_line`` and ``start_code``, in the cycle in
which it first sees the synchronized request. The ring side refuses a write
with both bits set, any command written while the handshake is busy and any
command written while it sees the core in reset, and reports each in
STATUS[4]. A start and an abort therefore never reach the core in one cycle.

Sequencer
~~~~~~~~~

The join sequencer accepts an abort in ESTIMATE and SETTLE and refuses it in
every other state. Release 1.1 adds the state ABORT.

=========  ==================================================  ========================
state      the join                                            abort
=========  ==================================================  ========================
IDLE       none runs                                           refused
ESTIMATE   accepts symbols until L distinct pilot indices       accepted
           are counted
SETTLE     waits until the last symbol's samples have left      accepted
           the top and then 16 cycles without the
           distributor busy
EXTEND     from ``ctl_start`` until every partition is done     refused
           and every write credit has returned
FINISH     finds the lowest flagged tone                        refused
REPORT     sets done and may pulse ``cs_commit``                refused
ABORT      waits for the samples of the aborted join            refused
=========  ==================================================  ========================

The abort takes priority over both steps that leave these states. An abort in
the cycle in which estimation ends, which is the ESTIMATE cycle in which the
L-th index is first counted, goes to ABORT instead of SETTLE. One in the last
SETTLE cycle goes to ABORT instead of EXTEND, so ``ctl_start`` is not sent and
no partition starts. An abort in the cycle of ``ctl_start`` finds EXTEND and
is refused.

In the cycle of acceptance and for as long as it is in ABORT, the sequencer
drives ``symbol_hold``, which clears the ingest's three-stage decide
pipeline. The state leaves ESTIMATE in the next cycle, so the ingest keeps no
beat after the cycle of acceptance. A symbol decided in the cycle of
acceptance is decided as usual. A symbol whose last beat is still in the
pipeline is dropped, and no counter counts it.

The sequencer then stays in ABORT while ``symbol_accept`` or the
distributor's busy is set, returns to IDLE once both are clear, and clears
busy in the next cycle. The wait needs both signals. A symbol decided in the
cycle of acceptance raises ``symbol_accept`` one cycle later and the
distributor's busy one cycle after that, so a wait on busy alone would end at
once. Its 1,024 samples would then follow under an idle core, and a new start
would change ``ctl_join_line`` while they are still ordered by it.

The sequencer sets aborted in the cycle of acceptance, so that STATUS shows an
abort within one status copy even when a ring reset cut its handshake. It sets
abort refused for an abort that reaches it in any other state, ABORT
included. Both are cleared by the next accepted start and by the core reset,
and a refusal on the ring side sets neither. The core's status grows from 78
to 80 bits, with aborted in bit 78 and abort refused in bit 79, which the ring
registers show as STATUS[6] and STATUS[7]. An aborted join leaves done,
committed, flagged and FLAG_TONE at 0. The counters keep the aborted join's
counts until the next start.

Estimate buffers
~~~~~~~~~~~~~~~~

The estimate buffers keep the aborted join's partial sums, including the
samples of a symbol distributed during the wait, and the staging buffer keeps
its last samples. Neither reaches the next join. Its first accepted symbol is
sent with ``sample_first`` set, and each of its 1,024 samples writes its word
instead of adding to it, which covers all 64 tones and 16 words of every
partition. A symbol is accepted only when all 1,024 of its own beats have
arrived. With the same beats and store, the next join gives exactly the
writes, status and commit of a join after a core reset. The reference model
checks this (``make abort-model-check``).

Busy after an abort
~~~~~~~~~~~~~~~~~~~

The wait is longest when the ingest accepts a symbol in the cycle t in which
the abort is accepted. With all four ``sample_ready`` high it runs as below.
The readies stay high. A partition's correlator keeps up with one sample every
two cycles and lowers its ready only while the partition is extending or
about to, and no partition starts before ``ctl_start``.

========  ==================================================================
cycle     event
========  ==================================================================
t         the abort is accepted, and the ingest accepts the symbol
t+1       ``symbol_accept`` and aborted are set, and the sequencer is in ABORT
t+2       the distributor issues the first sample (tone group 0, line j)
t+2048    it issues the last of 1,024 samples (64 groups of 16 lines), one
          every two cycles
t+2049    the staging macro reads the last sample
t+2050    the macro's word is registered
t+2051    the last sample is on the sample bus
t+2052    the distributor is idle, and the sequencer returns to IDLE
t+2053    busy reads 0 in the core
========  ==================================================================

Busy therefore falls at most 2,053 clk cycles after the cycle of acceptance,
and STATUS.busy reads 0 at most one status copy later, which is 12 ring_clk
cycles. At 833 ps and 8 ns that is 1,710 ns and 96 ns, 1,806 ns in all. With
no symbol in flight, as after an abort in the last SETTLE cycle, busy falls 2
cycles after acceptance.

Resets
~~~~~~

===========  ================================================================
reset        effect on an abort
===========  ================================================================
core alone   Any join is aborted as in release 1.0, an abort's wait ends and
             aborted and abort refused are cleared. An abort caught in its
             handshake is lost. The ring side refuses it (STATUS[4]) when it
             sees the core in reset before the acknowledge, and an abort that
             the core has taken is cleared with everything else.
ring alone   An abort caught in its handshake runs once or not at all, as a
             start does. Because aborted or abort refused is set when the core
             takes it, STATUS shows which within 12 ring_clk cycles after the
             reset ends. An abort's wait goes on.
both         As the core reset alone.
===========  ================================================================

The minimum reset lengths are those of release 1.0. The abort crosses through
the start handshake, which they already cover, and its wait and the decide
pipeline lie in the core and are reset with it.

Verification of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench aborts a join in classes of cycles rather than in every cycle,
because SETTLE alone lasts about 2,066 cycles and each case needs a whole
estimation and a join after it. The classes are mid-symbol, between symbols,
the cycle in which the ingest decides a symbol and one cycle either side, the
distributor's first sample, one random cycle of a distribution for each seed,
the cycle in which the distributor's busy falls, each of the 16 counted SETTLE
cycles and the last one, EXTEND, FINISH, REPORT and idle. Further aborts are
crossed by a core reset, a ring reset and both. After every abort a normal
join runs and must commit with every coefficient equal to the model's. The
bench reads STATUS 12 ring_clk cycles after CONTROL[8] and CONTROL[9] both
read 0 and checks the bound on busy. Two short abort runs, ``abort`` and
``abort_settle``, are in the sign-off command's bench at both levels, and the
longer sweeps run under ``make abort-tests``. The abort's registers are in
the top's equivalence proof and in its scan chains.

Release 1.2: SRAM clock gating
------------------------------

Release 1.2 gates the clock of every macro by its own accesses, to cut the
power of both levels. The function, the ports, the register map, the outline,
the pins and both floorplans are those of release 1.1, and both levels are
rebuilt from the RTL.

In release 1.1 a partition drew 88.3 mW on the workload at TT, of which its
twelve macros drew 65.2 mW: 35.5 mW of clock, 28 mW of the fixed power that
the limits add for IR (2 mW for each 128x64 and 3 mW for each 256x64 macro),
1.6 mW of leakage and the rest on signal pins. The top drew 386.5 mW with its
four partitions. The macros' Liberty charges 1.345 pJ on each clock edge with
no condition on ``ce_in``, so each macro drew 2.96 mW of clock whether it was
accessed or not.

The workload is about two thirds estimation, in which the inverse banks are
idle and an estimate bank and a staging bank each take about one access a
cycle. In extension and drain an input bank is accessed in about 94 of the
384 cycles of a tone period, an output bank in about 64, an estimate bank only
for the operand fetch and a staging macro not at all. Gating each macro by its
accesses therefore leaves about 56 mW a partition and 249 mW at the top, and
the goals are set a quarter under release 1.1, at 66 mW and 290 mW, on the
sign-off command's ``power_mw`` in ``signoff/join_partition.toml`` and
``signoff/join_initializer.toml``. No power window is set, so the figure
covers the whole workload as in release 1.1.

The SRAM wrappers, the gates' clock drive and the tree stage are described
in the sections Memories, Clocks and modes, Resets and SRAM clocks above. A
gate's latch closes at the gate's own clock edge, which comes before the
macro's by the delay of the gate and its buffer, and the gate stands several
tree levels above the registers that drive its enable. The enable therefore
has less of the cycle than ``ce_in`` had. Most enables are not registered:
the output banks' enable comes from the drain engine through about nine
levels of logic, and the estimate banks' from the correlator through about
seven. Their setup slack was read at placement at SS with OCV and uncertainty
before anything else changed, and again on the final layouts (see the power
record).

``make power-classes`` ranks the instance power of the last sign-off run of
each level by class (macro clock pins, macro signal pins, macro leakage,
clock tree, registers, logic and, at the top, partitions), with the fixed
macro power of the limits taken out, since no design change moves it.

The clean run r053 (commit 6346260) signed both levels off with these
figures. The power rests on the SRAMs' typical-only views and the fixed power
of the limits, so it is an estimate.

=======================================  ============  ============  =========
figure                                   target        measured      run
=======================================  ============  ============  =========
partition power at TT, workload          <= 66 mW      56.2 mW       r053
top power at TT, workload                <= 290 mW     247.0 mW      r053
partition WNS at SS, func                >= 0 ps       +31.1 ps      r053
top WNS at SS, func                      >= 0 ps       +93.5 ps      r053
hold at FF, partition and top            >= 0 ps       +11.3, +3.9   r053
clock slew at TT, partition and top      <= 60 ps      33.9, 34.0    r053
SRAM gate enables, worst at SS           >= 0 ps       +154.4 ps     r053
partition static IR drop                 <= 0.5%       0.30%         r053
top static IR drop                       <= 2.5%       1.09%         r053
SLVT share, partition and top            <= 25%        18.4%, 1.9%   r053
Schur chain, longest in any run          <= 28         23            targets
``FIGURE tone_cycles`` (workload)        384           384           r053
macros as placed                         52            52            r053
=======================================  ============  ============  =========

A gate on the clock of the extension core's datapath was also tried after
the SRAM gates, since the core's flops without an enable took every clock
edge in estimation. It measured 45.4 mW for the partition, but the partition's
clock tree behind it made the top's tree builder place the partitions'
registers up to 38.6 ps off the top's mean, over the 30 ps that the port
budgets allow, so it is not in release 1.2.

Release 1.3: the 1.2 GHz speed grade
------------------------------------

Release 1.3 closes both levels at 833 ps (1.2 GHz) at SS, 0.63 V and 100 C,
with the function, every cycle count, the ports, outlines, pins and
floorplans of release 1.2. The RTL is release 1.2's, and no register stage
was added or moved, so the testbench's per-tone counts and the Schur chain are
unchanged. A layout that meets 833 ps also meets 909 ps, and release 1.2
stays the 1.1 GHz layout at its own commit (6346260).

At 833 ps every path has 76 ps less than at 909 ps. On release 1.2's design
laid out again at 833 ps (run r054) the partition missed by 5.2 ps on its
inputs, which carried five to seven hold buffers each, and the estimate
read-modify-write, the Schur bound's product and the lane multiplier's final
adder kept 9.4, 12.1 and 36.7 ps. The top met 833 ps with 37.2 ps. The
changes are these:

- The functional SDCs disable the scan flops' CLK to SI check (section Clocks
  and modes).
- The partition's hold repair asks 25 ps of hold uncertainty at SRAM inputs
  and 22 ps at input registers, where it asked 70 ps and 40 ps. The router's
  estimates read hold at FF up to 21.0 ps and 17.6 ps better than the
  sign-off's extraction at those endpoints on release 1.2's layout, and the
  repair adds its 10 ps margin. The partition's input groups get minimum
  delays from flat timing (section Port budgets), and the partition's
  setup repair aims 15 ps past zero, since flat timing and the top's view of
  the partition read its worst path up to 20 ps worse than the router did.
- Synthesis bounds the paths into the estimate banks' write data to 430 ps,
  the derated read of 240 ps and 190 ps for the select, adder and mux, so
  that it builds the read-modify-write's adder for speed. Timed against the
  whole cycle it had built a ripple of twelve full adders.
- The post-route repair hands its timer the extracted wires without the
  couplings list, as the ECO and finish stages do.
- The tree stages of both levels hang the SRAM gates on the nearest tree net
  that clocks their macros within their window, and the top's stage hangs the
  partitions' clk pins itself (sections Clocking and SRAM clocks). Every
  clock-tree pin is held to the SDCs' 90 ps at SS, and the top's ECO stage
  buffers a clock wire whose far pin reads over 80 ps at SS once extracted
  (section Post-route ECO).

In the clean run r060 (commit 27adda9) both levels gave SIGNOFF PASS at
833 ps, but ``make flat-timing`` read 135.8 ps of slew at SS at the input of
one buffer of the top's ring_clk tree (``clkbuf_2_2_0_ring_clk``), which the
tree builder had placed 141 um from its driver. With the ECO stage's clock
slew repair, the clean run r062 (commit c6f6151) gave SIGNOFF PASS at both
levels and every project script passed, and release 1.3 is signed off on it.
The partition's layout is that of r060, byte for byte. The power rests on the
SRAMs' typical-only views and the fixed power of the limits, so it is an
estimate.

=======================================  ============  ===============  =========
figure                                   target        measured         run
=======================================  ============  ===============  =========
partition WNS at SS, func                >= 0 ps       +32.0 ps         r062
top WNS at SS, func                      >= 0 ps       +21.8 ps         r062
hold at FF, partition and top            >= 0 ps       +11.5, +12.6 ps  r062
flat setup at SS, func                   >= 0 ps       +14.6 ps         r062
flat hold at FF, func and shift          >= 0 ps       +15.4, +11.8 ps  r062
clock-tree pin slew at SS, flat          <= 90 ps      72.0 ps          r062
clock slew at TT, partition and top      <= 60 ps      46.5, 43.5 ps    r062
partition power at TT, workload          <= 66 mW      60.1 mW          r062
top power at TT, workload                <= 290 mW     262.9 mW         r062
partition SRAM leads at FF, SS           >= 5, <= 125  14.3, 63.0 ps    r062
top SRAM leads at FF, SS                 >= 5, <= 125  7.4, 26.8 ps     r062
estimate read-modify-write at SS         >= 0 ps       +145.0 ps        r062
partition static IR drop                 <= 0.5%       0.28%            r062
top static IR drop                       <= 2.5%       1.16%            r062
SLVT share, partition and top            <= 25%        18.9%, 1.7%      r062
Schur chain, longest in any run          <= 28         23               r062
macros as placed                         52            52               r062
=======================================  ============  ===============  =========

Release 1.4: spare cells
------------------------

Release 1.4 places clusters of spare cells at both levels (section Spare
cells), so that a logic fix after the base layers are made can be a change
of metal and vias alone. The RTL, function, cycle counts, ports, outlines,
pins, floorplans and targets are those of release 1.3, and release 1.3 stays
buildable from c6f6151. Besides the clusters, the release changes the layout
stages where the spares showed a weakness:

- The spare flops join their nearest registers' tree leaves once the tree is
  built, through chains of their own where they stand far from a leaf (section
  Spare cells).
- The partition's grid has a strap pair at each row end beside an SRAM
  column (section Pins, layers and supplies).
- The top's tree stage splits long tree wires before it balances the SRAM
  gates and the partitions' feeds, a partition that is late even from the
  tree's root stays there, and the ECO stage holds the clock pins to the
  SDCs' 90 ps and repairs hold under 5 ps (sections Clocking and Post-route
  ECO).
- The gate balance of the SRAM clocks stands a feed chain's first buffer 8 um
  from its driver.

Release 1.4.1: FLAG_TONE[15]
----------------------------

FLAG_TONE[15] reads the flagged bit of the same status copy as
FLAG_TONE[7:0] (Interface, section Registers). In release 1.4 a flag on store
tone 0 and no flag both read 0x0000, and a reader that took STATUS and
FLAG_TONE in two ring frames could see two copies during a join, since a new
copy reaches the ring side within 12 ring_clk cycles. The change is in the
ring registers' read of address 0x03 alone, in the ring_clk domain. It adds
no register and changes no cycle count, and the core and the partitions are
untouched.

The change is made as a metal-only ECO of the finished top. The top's RTL,
testbench and scripts stay as they are, so that make rebuilds its database.
``eco/flag_tone/rtl.patch`` and ``eco/flag_tone/tb.patch`` hold the change of
the ring registers and of the testbench, and make applies them to a copy in
``build/join_initializer_flag_tone/src``. The synthesis of the patched top is
the reference netlist of the ECO's sign-off.

The ECO stage, ``flow/top/eco_flag_tone.tcl``, opens the finished top and
changes no cell:

1. It finds the read-data register of bit 15 in the ring node, the ring side's
   copy of the flagged bit, the read select and the decode of address 0x03 by
   query, simulating the read mux from the cells' functions rather than
   naming generated nets.
2. It takes an INVx2, the OR2x2 and the OAI22x1 of the spare cluster that
   needs the least wire to the pins that it joins off their tie net, and wires
   new bit 15 = NOT(NOT old AND (NOT(select AND 0x03) OR NOT flag)), which is
   the old bit ORed with the flag on a read of 0x03. It checks that function
   on every pattern of the cells' inputs.
3. It routes only the touched nets. A scratch session read from the DEF
   (``flow/top/eco_route_held.tcl``) holds every other net as special wiring
   with its own shapes, because the router moves neighbours and clock trunks
   on a plain incremental route whatever their wire type. Only a net that lost
   a pin is unrouted; a net that only gained one keeps its wiring and takes a
   branch, since routed again from nothing the decode net ran out to about
   100 um and 416 ps of slew. ``scripts/splice_routes.py`` splices the routed
   nets into the ECO's DEF.
4. It checks that no cell was added, removed, moved or resized, that no clock
   net was rerouted, the router's violations and the antenna rules, counts the
   rerouted nets against the start DEF (``scripts/count_rerouted.py``),
   extracts, times the changed path and the whole top at SS and FF, writes the
   netlist and the spares that it took, and merges the GDS.

The ECO has its own sign-off configuration,
``signoff/join_initializer_flag_tone.toml``, with the top's locked limits, the
same partition views, the patched synthesis as reference and a ``[frozen]``
table whose start is the finished top. It keeps base layers, clock
tree, ports, pins, pin order and outline, and leaves the top's routing and
via layers free. Its own goals allow no cell added, removed, moved or resized
and at most 50 nets rerouted. ``make flag-tone-own-checks`` runs the
floorplan and spare checks with the spares that the fix took, the scan shift
simulation, the four-state reset checks on the ECO's netlist and on the
patched RTL, the netlist's equivalence with the patched RTL, flat timing with
the clock trees, the SRAM clocks, and the flag-rise test on a patch that takes
the core's flagged bit, which must fail. The top's hand-off views are written
from the ECO's database.

Release 1.5 keeps this ECO on its own finished top. The top's RTL keeps
release 1.4's FLAG_TONE, because the testbench's case ``schur_flag``, which
every release keeps, reads FLAG_TONE as the tone alone (0x0025 where the fix
reads 0x8025). On release 1.5's top the stage took ``spare_02_inv_0``,
``spare_02_or`` and ``spare_02_oai`` at about (90 to 93, 10) um, rerouted 8
nets, changed no cell, and left the changed path at +7322.0 ps of setup and
+106.6 ps of hold at SS and +46.6 ps of hold at FF (run r081).

Release 1.5: normalizer saturation and scan arcs
------------------------------------------------

Release 1.5 mends two faults of release 1.4.1 in one new layout of both
levels. Every cycle count, the ports, outlines, pins, floorplans and targets
are those of release 1.4.1.

- The normalizer saturates a part that rounds below -32768 to 0x8000, as the
  output rule sat16 asks (Quantization, section Formats). A row clamped from
  exponent 16 to 15 wrote the low 16 bits of its negative parts. The
  extension core's unit bench has the case ``clamp``, which failed with 28
  mismatching tones at two lanes on the old RTL.
- Each level's Liberty views are written with scan_en free and the scan
  flops' SI check kept, so every scan_in pin carries setup and hold arcs and
  the top's shift-mode sign-off times the chain hops into and between the
  partitions (Integration notes, section Hand-off views).
- The top's tree stage hangs at most two spare flops on a leaf, and gives a
  tree buffer whose near pins read over the slew bound a BUFx12f (section
  Spare cells). The top's ECO stage repairs setup that routing left under
  10 ps, and brings the port registers' clocks within 30 ps of their mean
  (section Post-route ECO).

The clean run r080 at commit 97e29a4, before the last change, passed the
partition's sign-off and every project script, and failed the top's port
skew check at SS and TT (47.2 ps against 41.65 ps), which the ECO stage now
mends (section Post-route ECO). Release 1.5 is commit ea0977f. One ``make
signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` from a clean checkout of that
commit, with ``build/`` linked to an empty folder and an empty HOME (run
r081, record ``runs/20261226_release_1_5.rst``), gave::

   SIGNOFF PASS join_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS join_initializer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS join_initializer-flag_tone: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

and every project script passed. Power rests on the SRAMs' typical-only
views and is an estimate.

=======================================  ============  ===============  =========
figure                                   target        measured         run
=======================================  ============  ===============  =========
partition WNS at SS, func                >= 0 ps       +30.2 ps         r081
top WNS at SS, func                      >= 0 ps       +11.8 ps         r081
hold at FF, partition and top            >= 0 ps       +11.0, +10.8 ps  r081
flat setup at SS, func                   >= 0 ps       +23.7 ps         r081
flat hold at FF, func and shift          >= 0 ps       +15.6, +11.0 ps  r081
clock-tree pin slew at SS, flat          <= 90 ps      75.7 ps          r081
clock slew at TT, partition and top      <= 60 ps      33.7, 44.9 ps    r081
port register skew, partition and top    <= 41.65 ps   7.5, 36.5 ps     r081
partition power at TT, workload          <= 66 mW      59.2 mW          r081
top power at TT, workload                <= 290 mW     262.0 mW         r081
partition SRAM leads at FF, SS           >= 5, <= 125  14.7, 75.7 ps    r081
top SRAM leads at FF, SS                 >= 5, <= 125  20.9, 57.1 ps    r081
estimate read-modify-write at SS         >= 0 ps       +158.4 ps        r081
partition static IR drop                 <= 0.5%       0.32%            r081
top static IR drop                       <= 2.5%       1.14%            r081
partition utilization                    63% +-3       62.3%            r081
SLVT share, partition and top            <= 25%        17.1%, 4.2%      r081
spare clusters, partition and top        30 um reach   40, 72           r081
Schur chain, longest in any run          <= 28         23               r081
macros as placed                         52            52               r081
FLAG_TONE ECO cells, nets                0, <= 50      0, 8             r081
=======================================  ============  ===============  =========
