Release 1.5: the normalizer's saturation and scan arcs in the views
===================================================================

These runs laid out both levels again for two faults of release 1.4.1. A row
whose exponent is clamped from 16 to 15 wrote the low 16 bits of its negative
parts, and the Liberty views of both levels carried no setup or hold arc at
the scan_in pins, so the top's shift-mode sign-off timed no chain hop into or
between the partitions. Runs r073, r074 and r078 are layouts in the working
checkout, whose builds reuse stages by content. Runs r075 to r077 are layouts
in fresh clones. Run r079 was the first clean ``make signoff`` of release
1.5, and stopped with its machine. Run r080, the next clean ``make
signoff``, failed the top's port skew check, and run r081 is the clean ``make
signoff`` of release 1.5.

The normalizer's negative saturation
------------------------------------

A part that rounds below -32768 now saturates to 0x8000, as the output rule
sat16 of the quantization page asks. The extension core's unit bench gained
the case ``clamp`` (join line 15, pilot code 0, every even tone with row 0 at
exponent 15 over rows 1 to 14 of the identity). On the old RTL it failed at
two lanes with 28 mismatching tones::

   tone 0 row 0 pair 7 word f55a593c2b2c7717, model f55a80002b2c7717

and on the new RTL it passes at 5, 4, 3 and 2 lanes, with the other 48 runs
of the bench unchanged. The other saturations of the datapath (the Schur
unit's store and 18-bit limits, the lane reduction's clip and the operand
scale) were read and found two-sided. The partition's synthesis and layout
change only at the normalizer, and every partition of r073 to r081 came out
the same: +23.7 ps of setup and +11.9 ps of hold at the finish stage on the
router's extraction, 78,076 logic cells and 17.2% SLVT.

Scan arcs in the views
----------------------

The views were written with the functional SDC, whose case analysis holds
scan_en at 0 and whose disable of the scan flops' CLK to SI check leaves the
SI pins with no check, so no scan_in pin of either view had an arc. Both
levels' view scripts now free scan_en and the SI check after reading the SDC,
and the partition's slow view of r073 has ``setup_rising`` and
``hold_rising`` at scan_in[0] to scan_in[7]. The hand-off's Liberty read-back
now requires a setup and a hold path into every scan_in pin in the shift SDC.
On the partition's slow view of r080 that check passed at all 8 pins. A copy
of the same view with the 16 timing groups of its scan_in pins removed, as
the views before this release were written, failed it::

   FAIL: join_partition_slow.lib times no max path into u_block/scan_in[7] in shift mode
   FAIL: join_partition_slow.lib times no min path into u_block/scan_in[7] in shift mode

and so on for each of the 8 pins, with exit status 1.

On the layout of r078, a probe of the top in shift mode timed all 32
partition scan_in pins. The closest was hold of +31.7 ps at FF at
``u_partition2/scan_in[2]``, and every setup was over 9.5 ns.

The commit that brought the new views (b7ee7b9) says that the top came out
identical on the old views and on the new ones at +0.7 ps in r075. That is
wrong. r075 was cloned at 9785149, before that commit, and so were r076's
views. Both ran on the old views and came out identical to each other. The
top on the new views was r073, at -1.7 ps.

Spare flops on the top's leaves
-------------------------------

On the new views the top of r073 routed at -3.8 ps and left the ECO stage at
-1.5 ps, and 25 clock pins read up to 110.5 ps at SS against the SDCs' 90 ps,
all on one leaf::

   clknet_leaf_142_clk: BUFx4, 24 loads of which 7 spare flops, 110.5 ps at SS

The margin spares had found the same few ungated leaves, and seven of them
loaded one BUFx4 in the south margin. r075 on the old views read 116.4 ps at
a pin of the same kind. The tree stage now hangs at most two spare flops on a
leaf, and gives a tree buffer whose near pins read over the slew bound on the
placement estimate the strongest buffer (BUFx12f) when the pin lies within
one 75 um segment. In r074 the 72 spares hung on 42 leaves instead of 33, 58
flops took chains of 105 buffers, four leaf drivers took BUFx12f at 70 to 77
ps on the estimate, and the top finished at +5.7 ps setup and +6.0 ps hold.
r077, a fresh clone of the same files, came out identical to r074.

Setup after routing
-------------------

The routed top's setup moved between -1.7 and +5.7 ps from one layout to the
next (r073 to r075). The worst paths are the store links' input and output
registers, which carry hold buffers and OCV on a tree of about 585 ps at SS.
The ECO stage now repairs setup that routing left under 10 ps with 10 ps in
hand, as it repairs hold under 5 ps. In r078 it took r074's routed top from
+5.8 to +9.8 ps of setup and from +6.0 to +10.9 ps of hold, changing 4,178
cells and rerouting 7,808 nets with no router violation. A fresh clone at
52a70f8 gave the same top. Flat timing on r078 read +23.7 ps of setup at SS,
+15.6 ps (func) and +10.9 ps (shift) of hold at FF, and 75.7 ps of clock slew
at SS (``u_partition0/clkbuf_3_7_0_clk/A``), no pin over the bound.

FLAG_TONE on the new top
------------------------

The FLAG_TONE fix stays a metal-only ECO of the finished top. The testbench's
case ``schur_flag``, which every release keeps, reads FLAG_TONE as the tone
alone (0x0025, where the fix reads 0x8025), so the fix cannot go into the
top's RTL. On r078's top the ECO stage took ``spare_02_inv_0``,
``spare_02_or`` and ``spare_02_oai`` at about (90 to 93, 10) um, rerouted 8
nets, changed no cell, and left the changed path at +7322.0 ps of setup and
+106.6 ps of hold at SS and +46.6 ps of hold at FF, with the whole top at
+9.7 ps and +10.9 ps.

Working sign-off of the partition
---------------------------------

The partition's whole sign-off on the working build of r078 gave::

   SIGNOFF PASS join_partition: 29 passed

with 59.19 mW, +30.2 ps of setup and +11.0 ps of hold, 13,139 um2 of cells
and 68,623 synthesized cells. The testbench's runs took 97 s. The top's
sign-off on that build passed slack, corners and lvs on the new views and was
stopped to free the machine for the clean run.

Clean runs r079 and r080
------------------------

Run r079 cloned 97e29a4 and started ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=8`` with ``build/`` linked to an empty folder and an empty HOME.
Its layout gave the top of r078 (+9.7 and +10.9 ps), and the partition's
sign-off had passed every item up to power when its machine was replaced, so
it counts as no result.

Run r080 cloned 97e29a4 again and ran the same command, 15:49 to 18:54. Its
layout gave the same partition and top as r078 and r079. The partition gave::

   SIGNOFF PASS join_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with +30.2 ps of setup, +11.0 ps of hold and 59.19 mW, and every project
script passed, among them flat timing (+23.7 ps of setup at SS, +15.6 and
+10.9 ps of hold at FF in func and shift, 75.7 ps of clock slew at SS) and
the FLAG_TONE ECO's own checks. The top failed one item::

   fail port_skew/func/SS/clk: 0.047196 ns (at most 0.04165), u_ingest.beat_pilot[4]$_DFFE_PP_/CLK at 0.5518, mean 0.599; 14 of 640 port registers over
   fail port_skew/func/TT/clk: 0.042692 ns (at most 0.04165), u_ingest.beat_pilot[4]$_DFFE_PP_/CLK at 0.4095, mean 0.4522; 5 of 640 port registers over

Its other 27 items passed, with +13.4 ps of setup, +10.7 ps of hold and
262.0 mW. The FLAG_TONE ECO took the spares of r078 and failed the same item
alone, since it keeps the top's clock tree::

   SIGNOFF FAIL join_initializer-flag_tone (not signed off): 28 passed; failed: clocks; not applicable: lock, antenna, rebuilt, faults, record

Port skew at the top
--------------------

The sign-off holds the clock arrival of every port register within 5% of the
period (41.65 ps) of their mean. On r080's top the ingest's ef_pilot, ef_last
and upper ef_data registers arrived 42 to 47 ps before the mean of 599.0 ps
at SS, and the read link's cs_rd_req_half register 44.2 ps after it. The read
link's request registers hang on a branch that the tree builder took from the
vertical channel up to the north margin and back down to the horizontal
channel, about 300 um, which the tree stage's slew split had cut with four
BUFx12f buffers. No stage of the flow looked at the port registers' arrivals
as a group, and r078's whole top sign-off had been stopped before its clocks
item.

The top's ECO stage now measures the port registers' arrivals at SS with the
late derate and brings them within 30 ps of their mean. An early register's
clock pin gets BUFx2 delay buffers on its own net, one for each 12 ps that it
lacks, and a late register's last three tree cells take BUFx12f buffers and
an ICGx4 gate where they are weaker. On r080's routed top the stage took the
641 port registers from 577.0 to 662.7 ps around a mean of 617.6 ps to within
31.8 ps of a mean of 619.3 ps, with nine delay buffers, and setup and hold at
the stage's end read +9.7 and +11.0 ps. ``signoff run --only clocks,slack``
on that top then passed::

   port_skew/func/SS/clk 0.036453 ns (at most 0.04165), u_write_link.cs_wr_data[215]$_DFFE_PP_/CLK at 0.5624, mean 0.5988; 0 of 640 port registers over
   port_skew/func/TT/clk 0.027221 ns (at most 0.04165), u_ingest.beat_data[31]$_DFFE_PP_/CLK at 0.4249, mean 0.4521; 0 of 640 port registers over
   port_skew/func/FF/clk 0.028654 ns (at most 0.04165), u_ingest.beat_data[31]$_DFFE_PP_/CLK at 0.3397, mean 0.3683; 0 of 640 port registers over

with +11.8 ps of setup and +10.8 ps of hold.

Clean run r081
--------------

Run r081 cloned ea0977f and ran ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=8`` with ``build/`` linked to an empty folder and an empty HOME,
18:32 to 21:55. A CI rehearsal and a second clean build for the hand-off ran
beside it for part of the time. ``make signoff`` ended with exit status 0::

   SIGNOFF PASS join_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS join_initializer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS join_initializer-flag_tone: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   port_skew/func/SS/clk 0.036453 ns (at most 0.04165), u_write_link.cs_wr_data[215]$_DFFE_PP_/CLK at 0.5624, mean 0.5988; 0 of 640 port registers over
   clock tree func slow: worst clock slew 75.7 ps at u_partition0/clkbuf_3_7_0_clk/A against the constraints' 90 ps, 0 of 102426 pins over

Every project script passed, with the spare checks' and SRAM gate check's
self-tests failing their broken layouts as they must. The partition's layout
is r080's. The top's differs from r080's by the ECO stage's nine delay
buffers and nine resized tree cells and the repairs after them, and is the
top that ``signoff --only clocks,slack`` passed above. The FLAG_TONE ECO took
``spare_02_inv_0``, ``spare_02_or`` and ``spare_02_oai`` again, rerouted 8
nets and changed no cell, and left the changed path at +7322.0 ps of setup
and +106.6 ps of hold at SS and +46.6 ps of hold at FF.

A second clean build of ea0977f for ``make handoff`` gave final DEFs of the
partition, the top and the ECO's top equal to r081's, and ``make
handoff-check`` passed 12 of 12, the Liberty check timing setup and hold at
all 8 scan inputs of the partition's views and all 9 of the top's in each
corner.

===================================  ==================  ==================  ==================
figure                               r070 (1.4)          r080 (97e29a4)      r081 (1.5)
===================================  ==================  ==================  ==================
partition setup, hold (ps)           +37.5, +11.3        +30.2, +11.0        +30.2, +11.0
top setup, hold (ps)                 +30.2, +7.4         +13.4, +10.7        +11.8, +10.8
top port skew at SS (ps)             under 41.65         47.2 (fail)         36.5
flat setup, hold func/shift (ps)     +24.1, +11.4/+6.6   +23.7, +15.6/+10.9  +23.7, +15.6/+11.0
clock slew at SS, flat (ps)          85.7                75.7                75.7
partition cell area (um2)            13,331              13,139              13,139
partition utilization                62.9%               62.3%               62.3%
power, partition, top (mW)           60.4, 265.6         59.2, 262.0         59.2, 262.0
IR, partition and top                0.31%, 1.17%        0.32%, 1.14%        0.32%, 1.14%
SLVT, partition and top              19.2%, 2.3%         17.1%, 4.2%         17.1%, 4.2%
top SRAM leads at SS (ps)            68.5 to 86.0        9.5 to 57.2         9.5 to 57.1
bench runs, partition, top (s)       100, 101            148, 156            164, 157
===================================  ==================  ==================  ==================

The bench times of r080 and r081 were read on this machine, which is slower
than r070's, and r081's overlapped other runs. Power rests on the SRAMs'
typical-only views and is an estimate.

Not checked
-----------

The first read request 8 cycles after ``ctl_start``, which the specification
now states, was read from the RTL and not simulated. The top's staging SRAMs
lead their registers by 9.5 ps at SS at the least, under the tree stage's own
aim of 15 ps but inside the window that the SRAM clock check holds. The CI
rehearsal of ea0977f ran with the normal path and an empty HOME, 19:01 to
19:30, and passed 19 of 19 steps.
