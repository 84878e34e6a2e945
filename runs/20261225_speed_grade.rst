Release 1.3: the 1.2 GHz speed grade
====================================

These runs took release 1.2 (run r053, 909 ps) to 833 ps at SS, 0.63 V and
100 C. The RTL is release 1.2's throughout. Constraints, the layout scripts,
the post-route repair's extraction and one bound in the synthesis script
changed.

Functional paths from the scan inputs
-------------------------------------

In r053 the partition's worst functional setup path ran from ``scan_in[1]`` to
the SI pin of the first flop of chain 1, with ``scan_en`` held at 0 by case
analysis. The scan flop's Liberty (SDFH) carries setup and hold checks on SI
under ``SE`` and also one without a condition, and case analysis disables only
the conditional ones. The functional SDCs of both levels now disable the CLK
to SI check of the SDFH cells. The layout stages time it again, so that hold
repair still covers the shift paths, and the partition's extra hold
uncertainty on input registers no longer reaches the chain heads, which had
carried five to eight hold buffers each.

Where 833 ps failed
-------------------

Run r054 (commit 24ee709) synthesized and laid out both levels from release
1.2's RTL with the SDCs, design files and port entries at 833 ps and the scan
input check disabled, and nothing else changed. The partition's sign-off
slack check (``--only slack,electrical``) failed on the functional mode at SS
with -5.2 ps, six input endpoints missing by 20.4 ps in all. The top passed
with +37.2 ps of setup and +7.8 ps of hold, and flat timing read +6.7 ps of
setup at SS and +16.3 ps of hold at FF.

The table ranks every endpoint within 100 ps of failing by the class of its
path, on r054's final layouts with the sign-off's extracted parasitics, setup
at SS and hold at FF (``flow/checks/path_classes.tcl``, which ``make
path-classes`` runs on the flow's own extraction). A class takes the first
pattern that its path matches, in the order of the table. The flat row is from
``make flat-timing``.

=================================  ==========  =======  ======  ==========================================
class                              worst (ps)  failing  within  worst path, hold buffers on it
                                                        100 ps
=================================  ==========  =======  ======  ==========================================
lane multiplier                    +36.7       0        281     ``im_carry_word[0]`` to ``product_im[35]``, 0
estimate read-modify-write         +9.4        0        84      bank 0 ``rd_out[16]`` to ``wd_in[28]``, 2
estimate write from registers      +9.4        0        45      ``stage_first`` to bank 3 ``wd_in[47]``, 2
partition inputs                   -6.1        6        111     ``load_data[35]`` to its register, 5
partition outputs                  +58.5       0        54      ``drain_data[29]``, 0
SRAM enables (partition)           +57.7       0        5       ``buffer_valid[1]`` to output bank 3, 2
Schur unit                         +12.1       0        647     ``u_bound.partial`` to ``product[39]``, 0
partition, others                  +24.3       0        917     normalizer ``row_parity`` to ``row_amount``, 1
top ports in                       +38.2       0        305     ``cs_rd_rsp_data[158]``, 6
top ports out                      +62.2       0        4       ``cs_wr_row[0]``, 0
partition boundary (top's view)    +99.1       0        1       ``u_partition3/drain_data[24]`` out, 0
SRAM enables (top)                 beyond 100  0        0
top, others                        +95.3       0        2       read link ``read_pointer`` to ``load_data``, 0
flat, both levels                  +6.7        0                ``stage_first`` to estimate bank 3
=================================  ==========  =======  ======  ==========================================

Hold at FF was met in every class, the closest being top ports in at
+16.1 ps (six hold buffers), partition outputs at +27.2 ps and the partition
boundary out of the partitions at +14.3 ps in the top's view. The lane
multiplier did not fail: its worst path, the final adder of stage two, kept
+36.7 ps, and its hold +21.6 ps, so it was left as released. The partition's
failing inputs each carried five hold buffers, from the repair's 40 ps of
hold uncertainty on port registers, and the estimate write data two, from
its 70 ps on SRAM clocks. The read-modify-write itself was a ripple adder of
twelve full adders between the bank's read and write pins. Five gate clock
pins in the partition read 93.2 to 115.8 ps at SS with the sign-off's
parasitics, over the 90 ps bound, while the sign-off's electrical check passed
them (it judged Liberty's 320 ps alone). The top's clock pins stayed under
65.3 ps.

Hold padding and the partition's inputs
---------------------------------------

The partition's hold repair had set 70 ps of hold uncertainty on SRAM clock
pins and 40 ps on input registers, against the SDC's 10 ps, chosen in release
1.0 against the router's estimates. On r053's final layout each endpoint's
hold slack at FF was timed under each stage's wire model and compared with the
sign-off's extraction (``flow/checks/hold_slacks.tcl`` and
``hold_margins.py``). The estimates were at most 21.0 ps optimistic at SRAM
inputs (estimate bank 1, global routes) and 17.6 ps at input registers
(``ctl_*``, placement), while the sign-off left the SRAM inputs 63 to 74 ps of
hold slack. The repair now asks 25 ps and 22 ps. The post-route repair's
extraction listed the couplings, which read the partition's tree at FF at
84.5 ps against the sign-off's 141.6 ps, and it had inserted 1,528 hold
buffers. It now hands the timer the wires as the ECO and finish stages do.

The partition's minimum input delays came from flat timing at FF on r053
(``flow/checks/flat_port_holds.tcl`` and ``port_min_delays.py``): the earliest
arrival of each group, counted from the partition registers' early mean
without the top tree's lateness, was 48 ps (``sample_*``), 28 (``load_*``), 33
(``drain_ready``), 33 (``ctl_*``), 27 (``rst_n``) and 36 (``scan_in``), the
same in both modes, and the SDCs take them rounded down to 5 ps. The port
entries of ``signoff/join_partition.toml`` moved with them.

Hold buffers in r053's final partition (``flow/checks/hold_buffers.tcl``)
were 605 on the estimate write data (up to eight in one chain), 206 on
``sample_*`` (seven on each data bit), 204 on ``load_*``, 26 on ``ctl_*``, 3 on
``rst_n``, 2 on ``drain_ready`` and 49 on ``scan_in``. In r057's final partition the same script counted 3 on the
estimate write data (at most one in a chain), 30 on ``sample_*``, 70 on
``load_*``, none on ``ctl_*`` and ``drain_ready``, 2 on ``rst_n`` and 8 on
``scan_in``.

Run r055 (commit b2f07bc) built both levels with these changes and the clock
changes below. The partition's sign-off slack passed (+7.9 ps setup, +11.4 ps
hold) and so did the top's (+29.8 ps, +10.6 ps), and the partition's inputs
rose to +79.5 ps. The read-modify-write kept +6.0 ps with no hold buffer left
on it, since its twelve full adders were the rest of its time.

Estimate read-modify-write
--------------------------

The read-modify-write runs from a bank's read data through its adder into the
same bank's write data in one cycle, and the bank's clock lead cancels on it.
Leading estimate banks 1 and 3 further at FF, as the plan proposed, was not
done: their write data from ``u_correlator.stage_*`` meets the same pins, and
at SS every ps of lead comes off that path's setup, which was as tight as the
read-modify-write itself in r054 (+9.4 ps both). Cutting the hold padding had
already removed the two buffers. Timed against the whole cycle, synthesis had
built the add as a ripple of twelve full adders, about 400 ps. The synthesis
script now bounds the paths into the estimate banks' write data to 430 ps (the
derated read of 240 ps and 190 ps for the select, adder and mux), and
synthesis builds a carry network of about 196 ps there, for 0.8% more cell
area. In r057 ``make rebank-paths`` read +175.8 ps with one hold buffer on the
worst path, against +6.0 ps in r055.

Clock slew and the SRAM clocks
------------------------------

In r054 five partition gate clock pins were over the 90 ps bound at SS, up to
115.8 ps at ``u_inverse.g_output[0]``. Each gate had hung on the tree net
three or more levels above the registers nearest its macro, and five gates
shared one level-2 net (``clknet_2_1_0_clk``) with wires of up to 113 um. The
tree stages were changed over several layout-only runs, each stopped at the
tree stage where the stage's own slew check failed:

- a feed buffer beside the tree net's driver: 110.1 ps at a gate at the end
  of its long wire
- one feed buffer halfway: 101.1 ps at its input
- a chain of buffers at most 50 um apart hanging three or more levels up: the
  chain's delay took the lead away and the search climbed to the root net,
  145.7 ps there

The stage now moves each gate to the nearest tree net that gives the
arrival it needs, climbs one level where no near net is early enough, feeds
far nets through BUFx12f buffers at most 70 um apart starting beside the
net's driver, and bars a net on which a pin of the way comes within 5 ps of
the bound. ``make flat-timing`` reads every clock-network pin of both levels
at SS, FF and TT against the SDC's value. In r057 the worst was 79.6 ps at SS,
at a top tree buffer, with none over.

The lead bound on the final layout is at least 5 ps at FF and at most 125 ps
at SS (derived in the specification, section SRAM clocks). r053's partition
failed it at FF on estimate banks 1 and 3 (12.4 and 14.1 ps against a first
proposal of 18 ps, which the shallower tree of the release 1.3 netlist could
not reach for estimate bank 0 even from the root), and a copy with a 50 ps
maximum failed at SS, so both sides have been seen to fail.

The top's tree builder had balanced the partitions' clk pins itself. Between
two placements it reached them 80 ps later and built the top's tree as much
deeper (latency 451 to 714 ps against 374 to 623), and the partitions' registers
ended 31.7 ps off the top's mean, over the stage's 30 ps. The stage now takes
the pins off the builder and hangs them after it, level by level and then a
15 ps buffer at a time; in r057 the four partitions ended +0.1 to +6.0 ps
from the top's mean.

Margins against the sign-off
----------------------------

Run r057 (commit 99574e7 with the tree stages of the section above) passed
both levels' slack checks on their own, the partition with +24.9 ps and the
top with +19.5 ps of setup. But flat timing read -0.1 ps on the Schur
bound's product (``u_core.u_schur.u_bound.partial[1][12]`` to
``product[39]``, the final adder of a two-stage multiplier), and the top's
sign-off failed the partition view's minimum period by 0.08 ps on the same
path, while the router had read the partition at +19.9 ps. The partition's
setup repair now aims 15 ps past zero, and in r059 the class read +14.6 ps in
flat timing.

r058 stopped in the top's tree stage with ``u_partition0`` 66.5 ps early
after the repair: its feed buffers had been placed on the straight line to
its pin, over the partition, and the legalizer moved them after the balance
had measured them. Each round of both balances now legalizes first, and an
early partition takes another buffer after the repair.

Run r059 (commit 27adda9) passed the slack, electrical and clock checks of
both levels on their own (partition +32.0 ps setup and +11.5 ps hold, top
+9.3 ps and +9.0 ps), flat timing (+14.6 ps setup at SS, +15.4 ps hold at FF
in the functional mode, +9.8 ps hold at FF in shift), every clock-tree pin
within 84.0 ps at SS, the SRAM lead window at both corners, and the rebanked
paths (+200.4 ps inverse read, +145.0 ps read-modify-write). The top's own
input ports are its closest class (+13.0 ps, ten hold buffers on
``ef_data[62]``).

Clean run
---------

Run r060 was ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` on a fresh
clone of commit 27adda9, with ``build/`` linked to an empty folder and an empty
HOME. It rebuilt both levels from the RTL. The partition is the layout of r059,
and the top differs from r059's, whose netlist had come from two syntheses of
the top that had overlapped in one build folder. ::

  SIGNOFF PASS join_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS join_initializer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  clock tree func slow: worst clock slew 135.8 ps at clkbuf_2_2_0_ring_clk/A against the constraints' 90 ps, 1 of 104456 pins over
  flat timing func: FAIL, clock figures missing or clock slew over its bound
  signoff: checks-top FAILED

Every other project script passed: floorplan and SLVT, routed results, scan
shift, the four-state reset checks, the rebanked read paths, the SRAM clocks
of the partition with their self-test, the SRAM enables and the targets. The
SRAM clocks of the top were not read, because ``make checks-top`` stopped at
flat timing. Release 1.3 is therefore not signed off.

The pin over the bound is the input of a ring_clk tree buffer that the tree
builder placed in the horizontal channel 141 um from its driver in the south
margin. The router took that branch from a Steiner point near another branch
146 um north on M7, about 230 um of wire in all. The tree stage's own check
covers only the SRAM and partition feeds. Two trials on the same netlist after
r060, not committed, split every clock net whose loads read over 80 ps, once
on the placement estimate in the tree stage and once on the global routes in
the routing stage, and both found no such net, so neither estimate sees this
wire. It is listed in ``tb/pending``. Thirteen of the top's clock nets have a
load over 100 um from their driver, most of them single-load trunks of clk,
so a rule on length alone would also change the skew of clk's tree. A check
of the clock pins' slew on the routed wires in the routing stage, with a
buffer where one is over, is the next change to try.

Clock slew on the routed wires
------------------------------

The top's ECO stage now reads every clock-tree pin on the extracted wires at
SS against 80 ps, 10 ps under the SDCs' bound, and moves a pin that is over
onto a chain of BUFx12f buffers on the straight line from its net's driver,
at most 75 um apart, ahead of its other repairs. Run r061 ran that stage on
r060's routed top (a copy of r060's build, at 27adda9 with the change in the
working tree), then the finish stage, ``make flat-timing`` and
``make sram-clocks-top``, and a sign-off run of the top with ``--only
slack,electrical,clocks,parasitics,power,ir``. The stage's own extraction read
the same 135.8 ps as flat timing::

  eco: before, setup 26.6 ps, hold 6.6 ps, 2 slew, 0 capacitance and 0 fanout violations
  eco: clock slew 135.8 ps at clkbuf_2_2_0_ring_clk/A, 140.4 um from clkbuf_1_0_0_ring_clk, 1 buffers
  eco: clock slew 85.8 ps at clkbuf_2_1_0_ring_clk/A, 60.3 um from its driver, left as it is
  eco: after, setup 26.5 ps, hold 13.1 ps, 0 slew, 0 capacitance and 0 fanout violations

The second pin, on the same net, fell under 80 ps once the long branch had
left the net. Flat timing then read 72.0 ps at worst at SS (a clk leaf
buffer), with setup +14.6 ps and hold +15.4 ps (func) and +11.8 ps (shift)
as in r060, and the top's SRAMs within their window. The six sign-off checks
passed, with the top's setup at +21.8 ps and hold at +12.6 ps.

Clean run r062
--------------

Run r062 was ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` on a fresh
clone of commit c6f6151, with ``build/`` linked to an empty folder and an
empty HOME. It rebuilt both levels from the RTL in 1 h 31 min in all. The
partition's finished DEF and the top's routed DEF are those of r060 byte for
byte, and the top's finished DEF is that of r061. ``make signoff`` ended with
exit status 0::

  SIGNOFF PASS join_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  clock tree func slow: worst clock slew 72.0 ps at clkbuf_leaf_8_clk/A against the constraints' 90 ps, 0 of 104458 pins over
  flat timing func: PASS
  flat timing shift: PASS
  SIGNOFF PASS join_initializer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every project script passed: floorplan and SLVT, routed results, scan shift,
the four-state reset checks, the rebanked read paths, flat timing with the
clock trees, the SRAM clocks of both levels (with the gate check's self-test
failing on its broken layout, as it must), the SRAM enables and the targets.
Release 1.3 is signed off on c6f6151.

=====================================  ======================  ======================  ======================
figure                                 release 1.2, r053       release 1.3, r060       release 1.3, r062
                                       (909 ps)                (833 ps)                (833 ps)
=====================================  ======================  ======================  ======================
partition setup at SS, hold at FF      +31.1, +11.3 ps         +32.0, +11.5 ps         +32.0, +11.5 ps
top setup at SS, hold at FF            +93.5, +3.9 ps          +23.7, +10.4 ps         +21.8, +12.6 ps
flat setup at SS, func                 +36.5 ps                +14.6 ps                +14.6 ps
flat hold at FF, func and shift        +3.2 ps                 +15.4, +11.8 ps         +15.4, +11.8 ps
clock slew at TT, partition and top    33.9, 34.0 ps           46.5, 43.5 ps           46.5, 43.5 ps
clock-tree pin slew at SS, flat        138.9 ps                135.8 ps, one pin over  72.0 ps
partition SRAM leads at SS             17.0 to 56.2 ps         19.0 to 63.0 ps         19.0 to 63.0 ps
partition SRAM leads at FF             12.4 to 34.2 ps         14.3 to 41.8 ps         14.3 to 41.8 ps
top SRAM leads at SS, FF               not tabulated           not read                1.4 to 26.8, 7.4 to
                                                                                       23.2 ps
read-modify-write, inverse read        +41.0, +229.6 ps        +145.0, +200.4 ps       +145.0, +200.4 ps
power at TT, partition and top         56.2, 247.0 mW          60.1, 262.9 mW          60.1, 262.9 mW
placed cells, partition                80,321                  78,482                  78,482
SLVT, partition and top                18.4%, 1.9%             18.9%, 1.7%             18.9%, 1.7%
IR drop, partition and top             0.30%, 1.09%            0.28%, 1.16%            0.28%, 1.16%
wire length, partition and top         581,542, 606,194 um     587,545, 620,536 um     587,545, 620,507 um
testbench runs, partition              136 s                   128 s                   104 s
=====================================  ======================  ======================  ======================

Power rests on the SRAMs' typical-only views and the limits' fixed macro
power, so it is an estimate. The partition's power rose from 56.2 to
60.1 mW, close to the plan's 59 mW for the shorter period.

``make handoff`` built the 28 hand-off files on r060's build, at commit
7c65a27 after r060's figures were committed (a checkout clean but for the
build link), with the SDCs and Liberty at 833 ps, and ``make handoff-check``
passed 12 of 12. On r062's build it did the same at commit 138b64d, which
holds r062's ``--record`` output: 28 files, and 12 of 12 read-back checks
passed.

Not run: the full sign-off of r059's and r061's layouts (only some checks),
and scan shift and the reset checks on r061's layout, which r062 ran on the
same layout. The lane multiplier was not restructured, because it did not
fail (+36.7 ps in r054, +36.7 ps in r059).

