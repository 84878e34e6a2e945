Release 1.4: spare cells, and the start of release 1.4.1
========================================================

These runs added clusters of spare cells to both levels of release 1.3 (run
r062, commit c6f6151) and then a metal-only ECO of FLAG_TONE on the top. The
RTL is release 1.3's throughout. Runs r063 to r069 and r071 are layouts in a
working checkout, whose builds reuse stages by content. Run r070 is the clean
``make signoff`` of release 1.4 at commit b2a7e66, and r072 is the ECO stage
on r070's top, run by hand in a scratch folder.

Clusters and their place
------------------------

In r063 the floorplan stage put one row of 15 cells, 7.8 um long with two
sites between cells, at each grid point. The partition's 8 x 5 grid came out
whole, nine points moved 9 to 11 um out of the macro columns. At the top the
clusters did not fit the 8 um of rows left between the halos in the vertical
channel, so they went to the margins and the fill round added clusters until
it stopped at 100 with 712 rows still out of reach::

   Error: 2_floorplan.tcl, 110 spares: 712 rows keep sites farther than 30.0 um from every cluster

A cluster is now two rows of about 3.9 um. Both levels then met the rule at
the grid points with no cluster added, 40 in the partition and 72 at the top.
The fill loop now stops as soon as a new cluster cannot reach the site that
it was placed for.

Spare flops on the clock trees
------------------------------

The plan joined each spare flop to the clock port of its nearest register
before the tree stage. In r063 the top's tree came out a level shallower than
in r062 (12 against 13), and the partitions 1 and 2 stayed 11.8 and 8.0 ps
late even when fed from the tree's root, where the balance loop ran out of
rounds::

   Error: 6_cts.tcl, 43 balance: the partition levels did not settle

With the loop settling at the root, the top routed at +33.8 ps, but two of its
clock pins read 80.1 and 86.2 ps of slew at SS. The ECO stage's bound of 80 ps
split both nets. One of them fed partition 3, which moved two buffers later,
and the hold repair that followed added 4,132 buffers and left setup at
-16.0 ps. The ECO stage now holds the pins to the SDCs' 90 ps, and r063's top
passed through it unchanged at +33.8 ps and +10.0 ps of hold.

34 of the top's leaves in r063 drove only spare flops, in the margins and
channels, and their branches crossed the partitions. Hung on the leaf of the
nearest register after the tree was built (r064), the farthest flops took
stubs of up to 166 um::

   clock slew: 130.4 ps at spare_17_flop/CLK, 169.1 um from clkbuf_leaf_149_clk, 2 buffers

and the ECO's repairs of 36 such pins left -51.3 ps. From r065 a flop farther
than 25 um from its leaf's driver takes a chain, which in r066 was made of the
leaf's own BUFx4 and read 87.9 ps at a buffer that legalization had put
across partition 0 from its driver. The chains are now BUFx12f, standing 8 um
from each end where rows are, so that the strong buffer drives the wire
across a partition. The partition chains one flop, the top 41 through 60
buffers.

Drop at the partition's SRAM columns
------------------------------------

r063's partition passed every sign-off item but the drop::

   fail drop/VSS: 0.56786 % (at most 0.5), 3.98 mV at clkbuf_2_0_0_clk (75.168, 115.02)

Three BUFx12f (a tree buffer and two SRAM feed buffers) stood at the first
site of rows that start beside the estimate east column. The regular M5
strap pair nearest them lay in the column's halo, where it meets no row, so
the rail ran 2.4 um to its first via. The first buffer of a feed chain now
stands 8 um along its line from the driver, but where the line runs into the
column legalization puts it back beside the driver, and r065's partition
still read 0.52% (VDD) at another tree buffer there. The grid now adds a
strap pair at each such row end (seven in the partition), and the partition of
r066 read 0.23% and 0.31% (``signoff run --only power,ir``).

The top's long tree wires
-------------------------

From r065 to r068 the top's tree had one or two wires that the router took
round a partition on M6 and M7, over 200 um for cells 141 um apart, which
read 97.6 to 111.0 ps at SS once routed while the tree stage's placement
estimate read them at 74.3 ps. Split by the ECO stage, each moved part of the
tree, and the hold repair after it cost thousands of buffers (r067: -1.6 ps at
finish). A bound of 100 um between tree cells (r068) gave a tree of 16
levels whose leaves read 98.7 ps at their registers, and was dropped. The tree
stage now splits every wire that reads over 70 ps on its estimate before it
balances the SRAM gates and the partitions' feeds, so those see the new
arrivals. In r069 that split 12 wires and the top routed at +38.1 ps with no
ECO change. The ECO stage also repairs hold under 5 ps, since r066's routed
scan paths of the link buffers read 1.0 ps.

The gate balance of the staging SRAMs was tried three ways on r065's tree.
Barring a net once tried, and climbing one level where no near net gave the
arrival, each left some bank behind its registers (bank 3 at -32.3 ps at FF;
banks 0 and 1 at -1.2 and -0.6 ps; a partition gate at 93.9 ps of slew). The
search is release 1.3's.

Release 1.4, clean run r070
---------------------------

Run r070 built commit b2a7e66 from a fresh clone with ``build/`` linked to an
empty folder and an empty HOME, ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=8``, 01:42 to 03:11. ``make signoff`` ended with exit status 0::

   SIGNOFF PASS join_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS join_initializer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   clock tree func slow: worst clock slew 85.7 ps at clkbuf_5_7_0_clk/A against the constraints' 90 ps, 0 of 103340 pins over
   PASS spare_reach            0 of 3532 rows with sites over 30 um from every cluster center (longest stretch 0.00 um), 72 clusters
   spare check self-test: PASS, the layout without cluster 00 fails

No sign-off item needed an entry for the spares. The partition's layout is
r069's. The top's is not: its tree split 18 wires against r069's 12, 39 spare
flops took chains against 41, and the staging SRAMs' leads at SS rose from
24.6 to 35.9 ps to 68.5 to 86.0 ps.

===========================  ==================  =================  =================
figure                       r062 (1.3)          r069 (working)     r070 (1.4)
===========================  ==================  =================  =================
partition setup, hold (ps)   +32.0, +11.5        +26.4, +11.8 (1)   +37.5, +11.3
top setup, hold (ps)         +21.8, +12.6        +38.1, +8.0 (1)    +30.2, +7.4
flat setup, hold func/shift  +14.6, +15.4/+11.8  +24.1, +12.8/+8.6  +24.1, +11.4/+6.6
clock slew at SS, flat (ps)  72.0                80.5               85.7
partition cells, area (um2)  (2), 13,236         79,075, n/a        79,075, 13,331
partition utilization        62.6%               62.9%              62.9%
top cell area (um2)          9,220               n/a                8,936
power, partition, top (mW)   60.1, 262.9         n/a                60.4, 265.6
IR, partition and top        0.28%, 1.16%        0.23%, 0.31% (3)   0.31%, 1.17%
SLVT, partition and top      18.9%, 1.7%         19.2%, 2.4%        19.2%, 2.3%
===========================  ==================  =================  =================

Figures marked (1) are the router's own extraction at the finish stage, not
the sign-off's. The partition's cell count (2) was not recorded for r062. The
IR figures marked (3) are VDD and VSS of r066's partition, with the grid that
r069 and r070 have.

Release 1.4.1 on the working build
----------------------------------

Run r071 ran the ECO stage on r069's top in the working checkout: cluster 01's
inverter, OR2 and OAI22 in the south margin, 8 nets rerouted (5 existing, 3
new, none a clock), no cell added, removed, moved or resized, and the whole
top unchanged at +38.1 and +8.0 ps. ``signoff run --only frozen,goals`` on
the ECO's configuration passed 6 of 6 frozen items and the five ECO goals,
and errored on the goals whose figures only a whole run measures. ``make
flag-tone-own-checks`` passed: the floorplan and spare checks with the three
taken spares (and failed without the list, on the taken cells' pins), scan
shift through 9 chains, the reset checks, equivalence with the patched RTL,
flat timing (80.5 ps clock slew at worst) and the SRAM clocks, and the
flag-rise test's failure on a patch that takes the core's flagged bit.

Run r072 ran the same stage on r070's top in a scratch folder: cluster 29 in
the west strip, 8 nets rerouted, no cell changed, the changed path at
+7279.7 ps setup and +128.5 ps hold at SS and +54.8 ps hold at FF.

Not run yet: the clean ``make signoff`` of release 1.4.1 and its hand-off.

CI rehearsals
-------------

A rehearsal of ``.ci/run`` on a fresh clone of ac581d5 with an empty HOME
failed two kinds of step. The early sign-off read the placed layouts, in which
the spare flops are not yet on a clock::

   fail registers: 72 registers are clocked in no mode: spare_00_flop/CLK, spare_01_flop/CLK, ...

It now reads each level's layout after the tree stage, on which both levels
pass (4 of 4 items each on that rehearsal's layouts). The rehearsal also put
``/usr/bin`` first on the path, and the sign-off command then compiled the
testbench with the system's Verilator 5.032 instead of the installed 5.046.
Built so, the locked testbench's ``abort`` and ``abort_settle`` tests fail at
both levels and in release 1.4.1's bench::

   ERROR 10909.374 ns: last beat in t-4: STATUS.busy reads 0 6679.9 ns before the end of the wait

while the binary built by 5.046 passes the same test from either clone. The
cause was not found. The RTL and the testbench are those that every sign-off
run of releases 1.2 to 1.4 passed, and CI uses the installed Verilator.
