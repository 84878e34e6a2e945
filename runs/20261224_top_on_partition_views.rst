Top on the partition's own views
================================

These runs placed and routed the top, ``join_initializer``, on the LEF and
the slow, fast and typical Liberty views that the partition flow writes
(``build/join_partition/results``, one session a corner), with the four
copies at full size. Until then the top had run on stand-in views. Figures
are from the stage reports, ``make check-floorplan`` and the pictures.

Trial on the earlier views
--------------------------

r012 ran the top through the tree on the views of the earlier partition
layout (218.538 x 146.340 um, outline 520.02 x 346.68 um). The tree was built
without a bound on skew. The builder counted 187 ps of skew over its sinks,
clock gates and partition pins included, and the timer put the clk
registers at 519 to 549 ps. Repair after the tree met setup (+39.6 ps) and
put 4,430 hold buffers in. The partitions' registers, taken as
the clk pin's arrival plus the tree delay that each view states
(``max_clock_tree_path``, 156 to 159 ps at the slow corner), came 3.5 to
26.3 ps before the top registers' mean arrival of 535.5 ps.

Two changes followed. The top's tree now takes ``CTS_ARGS`` from the tool
include, which bounds skew at 30 ps as in the partition. On r013 the
registers then lay at 532 to 552 ps, and the tree stage put 4,296 hold
buffers in, so the bound changed little. And the tree stage
now reports, for each copy, its clk pin's arrival, the tree delay read from
its slow view at that pin's slew, and the offset of its registers from the
mean of the top's clk registers, and stops when an offset exceeds the 30 ps
that the partition's port budgets allow between the two trees. Run on the
placed layout of r012, which has no tree yet, the check stopped with the
copies' registers 9,291.5 ps off the mean.

Routed top
----------

r013 is the first top routed on the partition of r011. Its views came from an
extraction that shortened the partition's clock tree, and r021 replaced it
(``20261224_extraction_for_timing.rst``). A clean
``make layout`` (r011 and r013 in one call, 4 min 16 s on six threads) gave
the same figures.

================================  ========================================
figure                            r013
================================  ========================================
partition abstract                215.514 x 144.450 um
outline (core = die)              513.54 x 342.36 um, 3:2
west / east strip, margins        34.704 / 35.850 um, 20.742 um
channels                          11.958 um vertical, 11.976 um horizontal
keep-out                          156.18 to 186.18 um on both axes
cells at synthesis                29,183, 15,498 registers, 6,018 um2
cells after routing               42,919, SLVT 1.7%
hold buffers after routing        8,626 (664 um2)
setup / hold at placement         68.0 / -0.6 ps
setup / hold after the tree       50.8 / 10.0 ps
setup / hold, routed, extracted   85.6 / 10.6 ps
global routing                    no edge over capacity
router violations                 0
================================  ========================================

The tree stage's own report:

.. code-block:: text

   balance: 15348 top clk registers, mean arrival 542.9 ps, 532.1 to 551.5 ps
   balance: u_partition0 clk pin 379.9 ps, slew 20.4 ps, own tree 157.9 ps, registers -5.0 ps from the top's mean
   balance: u_partition1 clk pin 375.5 ps, slew 19.1 ps, own tree 157.6 ps, registers -9.7 ps from the top's mean
   balance: u_partition2 clk pin 375.6 ps, slew 19.1 ps, own tree 157.6 ps, registers -9.7 ps from the top's mean
   balance: u_partition3 clk pin 379.8 ps, slew 20.3 ps, own tree 157.9 ps, registers -5.1 ps from the top's mean

The staging SRAMs, which the builder balances as plain sinks, were clocked
within 20 ps of the top's registers in r012, so they stay on the tree.

The worst setup path after routing is the output register
``u_read_link.cs_rd_req_tone[0]`` to its port, +85.6 ps against the 450 ps
link budget. No path through a partition is among the 20 worst. Of the hold
buffers, about two thirds stand in front of scan inputs, where the chains
step between neighbouring registers on different leaves of the tree, and
most of the rest in front of data inputs. None drives a partition pin.

Global routing first found most of its shortfall in the east strip, where
the link arbiter meets 555 ``cs_*`` pins, and cleared it. The tightest place
left is there, at (494.8, 288.4) um. The routed picture
(``images/top_routed.png``) shows that strip and the horizontal channel as
the two crowded areas: the channel carries the load and drain links of the
west copies to the arbiter, over the keep-out on M5 and above. Detailed
routing ended with no violation.

The first pictures of the top showed cells but no wires, because the
picture script switched the viewer's controls off before it saved the image.
``flow/top/picture.tcl`` now saves the image with the viewer's defaults, as
the partition's script does.

Checks
------

``make check-floorplan`` passed every item at both levels: the top's outline
(3:2), four copies in R0 north and MX south, channels at most 12 um and
centred, the keep-out's place, blockages, rows, cells and shapes, the copies'
overlap with it exactly over their own blockage (local x 121.476 to 151.476,
9.012 um deep), pin sides, SRAM orientation, nine whole chains (chains 0 to 7
run through the four partitions), M7 as the highest signal layer, an M6
abstract and the SLVT share.

Not run or not checked: sign-off's timing, which would time the partitions'
flat netlists, and the fast-corner balance of the two trees (the stage
checks the slow corner only). The top has no finish stage, so no GDS.
