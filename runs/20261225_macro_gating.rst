Release 1.2: SRAM clock gating
==============================

These runs took release 1.1 (run r048) to release 1.2, in which every SRAM is
clocked through a gate of its own, enabled by its own accesses. Both levels
were rebuilt from the RTL, and one clean run at one commit signed them off.

Power before the change
-----------------------

``make power-classes`` on r048's sign-off runs ranks each level's instance
power on the workload at TT by class, with the fixed macro power of the limits
(2 mW for each 128x64 and 3 mW for each 256x64 macro) taken out first.

=====================  ===========  ============================
class                  partition    top, its own instances
=====================  ===========  ============================
macro clock pins       35.51 mW     11.84 mW
registers              8.65 mW      3.11 mW
clock tree             8.34 mW      4.69 mW
logic                  6.14 mW      1.17 mW
macro leakage          1.55 mW      0.52 mW
macro signal pins      0.09 mW      0.04 mW
fixed macro power      28.00 mW     12.00 mW
sum                    88.29 mW     33.36 mW
=====================  ===========  ============================

The top's 386.5 mW is its own 33.4 mW and four partitions at 88.3 mW. Each
macro's clock pin drew 2.96 mW, accessed or not. Gating each macro by its
accesses was predicted to leave about 56 mW a partition and 249 mW at the top.
The goals are 66 mW and 290 mW.

Gate enables at placement
-------------------------

Before anything else changed, the setup slack into each SRAM gate's enable was
read on the partition's placed database at SS with 5% OCV and 25 ps of
uncertainty (``make sram-enables``, stage 5_place, commit 1c695d5). The clocks
are still ideal there. The worst was +154.7 ps, into the output bank 3 gate
from ``u_drain.send_pointer`` through nine levels of logic, and the estimate
banks' worst was +167.5 ps from ``u_correlator.head[1]``. The input banks'
enables come from the extension sequencer's registered read enables and the
load queues, with +288.5 ps or more. The enables are therefore not all
registered, as the plan had assumed, but none is short of time. On the routed
layout of r053, with each gate clocked several tree levels above its
registers, the worst was +154.4 ps, into estimate bank 2.

SRAM clock stage
----------------

Run r049 built the partition's tree with a first rule: each gate and its
BUFx12f hung three buffer levels above the register leaf nearest its SRAM, and
moved until the SRAM led that leaf's registers by 15 to 40 ps at SS. Setup was
+4.0 ps after the tree stage and +5.5 ps routed, against +20.4 ps and +42.2 ps
in release 1.0. The worst path was the write data of estimate bank 1, with
five hold buffers in it. Hold repair after the tree had left -26.3 ps at
``u_estimates.g_bank[0]`` ``wd_in[20]`` and taken setup slack back. At FF,
estimate banks 0 and 2 were clocked 2.2 ps and 1.6 ps after the registers'
mean: their nearest leaf was a late one, and a lead measured against one leaf
at SS said nothing about the other corner.

From r050 on (commit 2c4ffd5), the stage measures the lead against the mean
arrival of all registers of the clock, at both corners: 20 to 45 ps at SS and
8 ps or more at FF in the partition, 15 to 45 ps and 8 ps at the top. A gate
moves one tree level at a time, and where neither of two neighbouring levels
holds it takes the nearer one, never one that clocks its SRAM after the
registers at FF. In the partition, five gates went up to level 4 and seven
stayed at level 3. At the top two gates stayed at level 3 and two went to
level 4. Routed, the partition read +34.0 ps of setup and +11.8 ps of hold,
and the top +107.8 ps and +3.2 ps. The figures of r053 below are the same,
since its layouts equal r050's.

The stage fails when an SRAM is not clocked through its own gate and buffer.
That check (``check_sram_clocks``) was seen to fail on the partition's layout
with ``u_estimates.g_bank[0]`` hung on its gate's clock net without the gate
(``make sram-clocks-selftest``), and on release 1.0's layout, which has no
gates.

Power after the SRAM gates
--------------------------

Run r050's sign-off (``signoff run signoff/join_partition.toml --only
power,clocks,slack,electrical -j 4``) read 56.24 mW for the partition, with
setup +31.1 ps, hold +11.3 ps and every item of the four checks passing.

=====================  ===========  ===========
class, partition       r048         r050
=====================  ===========  ===========
registers              8.65 mW      8.66 mW
clock tree             8.34 mW      8.66 mW
logic                  6.14 mW      6.04 mW
macro clock pins       35.51 mW     3.27 mW
macro leakage          1.55 mW      1.55 mW
macro signal pins      0.09 mW      0.07 mW
fixed macro power      28.00 mW     28.00 mW
sum                    88.29 mW     56.24 mW
=====================  ===========  ===========

The macro clock pins fell by 32.2 mW, as predicted. The largest class left was
then the registers, with the clock tree beside it. Of the registers' 8.66 mW,
about 8 mW was drawn by the 4,800 flops without an enable in the extension
core (lanes 2.79 mW, lane reduction 1.96 mW, Schur unit 1.76 mW, normalizer
0.98 mW), about 1.4 uW each. They took every clock edge also in estimation,
two thirds of the workload, while no join is extended.

Datapath clock gate, tried and taken out
----------------------------------------

Run r051 (commit da00f4e) clocked the lanes, the lane reduction, the Schur
unit and the normalizer through one gate, enabled from a join's start while
the core is busy. Its sign-off read 45.43 mW for the partition, with
registers at 3.82 mW, the clock tree at 5.36 mW and logic at 3.37 mW, and with
setup +9.5 ps and hold +11.7 ps. The gate was reviewed, and the review's four
minor findings were fixed (``doc/design_review.rst``, rows 34 to 37).

The first clean run, r052 at commit 45cf5e4, then stopped in the top's tree
stage. The gated datapath had made the partition's tree deeper and its spread
wider: the timing view's latest register path rose from 252 ps to 278 ps and
its earliest from 165 ps to 149 ps at the same slew. On those views the top's
tree builder placed the partitions' clock pins about 150 ps later and built
the top's tree to 447 to 760 ps instead of 301 to 579 ps. The stage's check
read the partitions' registers 23.9 to 38.6 ps off the top's mean, over the
30 ps that the partition's port budgets allow. In two trial runs of the same
stage on copies of the views, with either figure set back to r050's, the
partitions' registers came within 11.4 ps of the top's mean, so the spread of
the partition's tree is the cause. The change was taken out
(commit 6346260), and the saving that it measured is not in release 1.2.

Clean run r053
--------------

Run r053 was ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` on a
fresh clone of commit 6346260, with ``build/`` linked to an empty folder and
an empty HOME, from 10:30 to 12:44. It rebuilt both levels from the RTL. The
routed results equal r050's: the partition +34.0 ps of setup and +11.8 ps of
hold, the top +107.8 ps and +3.2 ps, with no router violation. It gave::

    SIGNOFF PASS join_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS join_initializer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every project script passed on those layouts (``make signoff`` runs them
beside the top's sign-off): floorplan and SLVT share, routed results, scan
shift through the partition's 8 chains and the top's 9, the four-state reset
checks on netlists and RTL, rebanked read paths (+229.6 ps for the inverse
read, +41.0 ps for the estimate read-modify-write), the partition's drop
estimate (0.33% and 0.32%), flat timing in both modes with the clock trees,
the SRAM clock checks at SS and FF with the self-test, the SRAM enables, and
``make targets``. ``make handoff`` then built the 28 files of both levels'
views on r053's build, and ``make handoff-check`` passed 12 of 12 checks.

The class tables of r053, from ``make power-classes`` on its sign-off runs:

=====================  ==================  ==================  ====================
class                  partition, r048     partition, r053     top's own, r053
=====================  ==================  ==================  ====================
macro clock pins       35.51 mW            3.27 mW             1.30 mW
registers              8.65 mW             8.66 mW             3.10 mW
clock tree             8.34 mW             8.66 mW             3.98 mW
logic                  6.14 mW             6.04 mW             1.16 mW
macro leakage          1.55 mW             1.55 mW             0.52 mW
macro signal pins      0.09 mW             0.07 mW             0.02 mW
fixed macro power      28.00 mW            28.00 mW            12.00 mW
sum                    88.29 mW            56.24 mW            22.08 mW
=====================  ==================  ==================  ====================

The top's 247.0 mW is its own 22.1 mW (33.4 mW in r048) and four partitions
at 56.2 mW. The prediction was about 56 mW and 249 mW.

=============================  ==========================  ==========================
figure                         release 1.1, r048           release 1.2, r053
=============================  ==========================  ==========================
power at TT, partition         88.3 mW                     56.2 mW
power at TT, top               386.5 mW                    247.0 mW
macro power, partition         65.2 mW                     32.9 mW
setup at SS, partition         +51.8 ps                    +31.1 ps
hold at FF, partition          +11.2 ps                    +11.3 ps
setup at SS, top               +55.8 ps                    +93.5 ps
hold at FF, top                +7.4 ps                     +3.9 ps
flat, setup SS and hold FF     +41.9 ps, +6.5 ps           +36.5 ps, +3.2 ps
clock slew at TT, partition    26.5 ps                     33.9 ps
clock slew at TT, top          28.2 ps                     34.0 ps
partition clock latency, SS    231.8 ps                    241.4 ps
SRAM lead at SS, partition     21.4 to 37.7 ps             17.0 to 56.2 ps
SRAM lead at FF, partition     7.3 to 20.9 ps              12.4 to 34.2 ps
SRAM lead at SS, top           21.4 to 25.8 ps             42.6 to 64.2 ps
cells routed, partition        80,273                      80,321
cells routed, top              45,926                      44,727
SLVT, partition and top        22.5%, 1.8%                 18.4%, 1.9%
IR drop, partition and top     0.37%, 1.71%                0.30%, 1.09%
wire length, partition         580,256 um                  581,542 um
wire length, top               602,003 um                  606,194 um
=============================  ==========================  ==========================

The SRAM leads of r048 were read with the same script as the project's SRAM
clock check, on r048's final layouts. The partition's worst setup path is an
input port path in both runs (``load_data[18]`` in r048, ``scan_in[1]`` to
``u_core.u_schur.u_store[0][51]`` in r053), timed against the port budget
of 545 ps from the registers' mean arrival. It fell by 20.7 ps with the
deeper and wider tree (mean latency 241.4 ps against 231.8 ps at SS, clock
skew 41.1 ps against 23.3 ps). The SRAM paths are not the worst: the inverse
read has +229.6 ps and the estimate read-modify-write +41.0 ps in ``make
rebank-paths``.

The picture ``runs/images/partition_sram_gates.png`` shows a column of inverse
banks with each gate and buffer beside its macro's clock pin, every other cell
and signal wire left out (``make part-picture-gates``).

What was not run
----------------

- Release 1.1 was not rebuilt in this session. Its commit 0849caf stays the
  way to rebuild it.
- The lock check is N/A in r053, because a clone outside the project's folder
  has no locked copy beside it. ``signoff lock`` passed in the working tree.
- The test of the SRAM clock check's late-arrival branch: the check was seen
  to fail on a macro hung ungated and on release 1.0's layout, and never on an
  SRAM clocked after the registers' mean.
- The datapath gate's saving was measured on r051's partition alone. The top
  was not signed off with it.
- CI as a whole was rehearsed with an empty HOME on clean clones of commit
  ae578fa (15 of 15 steps in 33 minutes, beside this session's other runs)
  and of commit dd5a2eb, which declares the release (15 of 15 steps in 22
  minutes, 12:45 to 13:07, the longest step the abort sweeps at 1,313 s).
  The later commits change documents only.

