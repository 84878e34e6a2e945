Clock branches
==============

Flat timing of the functional mode gave a clk insertion of 489.9 to 655.7 ps
at SS on the 909 ps period, a spread of 165.8 ps, with no breakdown by
branch. These figures split it by branch of the top's tree and read the
worst paths across the partition boundary, to decide whether the branches
should be balanced. The tree and the layout scripts were not changed.

The layout is that of both levels built from a clean build folder by ``make
layout`` at commit 5f04f44. The later commits change no input of the layout.
The figures come from ``make flat-timing``, which reads the routed top with
the partition's netlist and parasitics on each copy, at SS and FF with 5% OCV.

Branch figures
--------------

``flow/checks/clock_tree.tcl`` now also prints the insertion of each branch
at each corner. It reads the top's placed DEF (``FLAT_TOP_DEF``) and the
partition's abstract (``FLAT_PARTITION_LEF``), both set in
``flow/checks.mk``, and sorts the register and macro clock pins into
branches: each partition copy, the top's clk registers west of the west
partition column (west strip), east of the east column (east strip) or in
between (channels and margins), and the ring_clk registers. It also prints
the arrival at each partition's clk pin and the worst path each way between
each group of top registers and the partitions' ports, without the clock and
scan pins. Its pass and fail are unchanged. The run above printed the same
pass lines and figures as before, a slew limit of 50 ps
(``FLAT_CLOCK_SLEW_PS=50``) still failed it, and without the DEF it printed
``branch figures left out`` and passed as before.

.. code-block:: text

   clock tree func: clk enters at 152.364, 0.042 um (die 513.54 x 342.36 um)
   clock tree func: ring_clk enters at 72.108, 0.042 um (die 513.54 x 342.36 um)
   clock tree func: west strip below x 34.704 um, east strip from x 478.350 um
   clock tree func slow: u_partition0 clk pin at 318.5 to 357.8 ps
   clock tree func slow: branch east strip, 12385 sinks, insertion 514.2 to 619.8 ps, spread 105.6 ps (early 514.2 to 542.3, late 589.6 to 619.8)
   clock tree func slow: branch channels and margins, 1626 sinks, insertion 504.9 to 655.7 ps, spread 150.8 ps (early 504.9 to 583.6, late 569.1 to 655.7)

Insertion runs from the earliest early arrival to the latest late one, as
the timer's latency report counts it. In ps, functional mode:

=====================  ======  ==============  ======  ==============  ==============  ======
branch                 sinks   SS insertion    SS      SS late only    FF insertion    FF
                                               spread                                  spread
=====================  ======  ==============  ======  ==============  ==============  ======
partition clk pins     4       317.3 to 357.8  40.5    356.5 to 357.8  190.7 to 215.6  24.9
u_partition0           15,925  491.2 to 607.1  115.9   556.8 to 607.1  296.3 to 367.7  71.4
u_partition1           15,925  489.9 to 605.9  116.0   555.6 to 605.9  297.5 to 369.2  71.7
u_partition2           15,925  490.1 to 606.1  116.0   555.8 to 606.1  297.6 to 369.3  71.7
u_partition3           15,925  491.3 to 607.3  116.0   557.0 to 607.3  296.4 to 367.8  71.4
west strip             1,341   510.3 to 598.5  88.2    575.1 to 598.5  307.7 to 363.2  55.5
east strip             12,385  514.2 to 619.8  105.6   589.6 to 619.8  314.2 to 380.7  66.5
channels and margins   1,626   504.9 to 655.7  150.8   569.1 to 655.7  296.2 to 405.3  109.1
ring_clk               150     102.1 to 128.7  26.6    118.9 to 128.7  58.7 to 75.3    16.6
=====================  ======  ==============  ======  ==============  ==============  ======

The four clk pins arrive within 1.3 ps of each other. Each partition's own
tree then adds 200 to 250 ps, and its registers and macros land among the
top's. The earliest sink of the whole tree is a partition's SRAM clock pin
(489.9 ps early) and the latest three drain buffer registers of
``g_drain[3]`` placed in the horizontal channel (655.7 ps late). Only 14 top
registers arrive after 620 ps, seven of the read link and seven of the drain
buffers, all in the channels and margins.

Tree
----

The upper levels of the clk tree, from the top's DEF and the session's
arrivals (early and late, ps):

==================  ==================  =====================  ============  ============
buffer              place (um)          drives                 SS            FF
==================  ==================  =====================  ============  ============
clkbuf_0_clk        185.6, 18.1         trunk                  45.5, 51.2    24.5, 27.5
clkbuf_1_0_0_clk    252.8, 88.8         trunk, vertical        96.4, 108.4   59.5, 66.9
                                        channel
clkbuf_2_0_0_clk    268.7, 167.4        split at the channel   140.6, 158.0  87.6, 98.4
                                        crossing
clkbuf_3_1_0_clk    280.6, 171.5        west branch, 1,800     185.8, 208.6  112.2, 126.0
                                        sinks
clkbuf_6_3__f_clk   143.4, 171.2        clk pins of            291.3, 327.3  176.1, 197.8
                                        u_partition0 and 3
clkbuf_3_2_0_clk    345.7, 172.0        east branch, 13,469    184.9, 207.8  114.1, 128.3
                                        sinks
clkbuf_6_5__f_clk   371.3, 171.2        clk pins of            289.5, 325.4  177.1, 199.0
                                        u_partition1 and 2
clkbuf_4_3_0_clk    453.3, 172.0        east strip             231.9, 260.5  144.7, 162.7
clkbuf_3_0_0_clk    260.0, 132.0        south branch, 87       188.4, 211.4  112.5, 126.3
                                        sinks
clkbuf_0_ring_clk   60.6, 13.8          ring_clk root          36.9, 42.3    20.4, 23.2
==================  ==================  =====================  ============  ============

The branches of the tree are not the strips exactly. The west branch also
clocks the sequencer, the pilot generator and the ingest registers that were
placed in the channel's west half, and the south branch clocks 87 handshake,
reset, ingest and drain buffer registers, mostly in the south margin.

Paths across the partition boundary
-----------------------------------

Worst path each way between each group of top registers and the partitions'
ports, setup at SS and hold at FF. Launch and capture are the clock
arrivals that the path uses (late launch and early capture for setup, the
reverse for hold), in ps:

===========================  =====  ==========================================  ======  =======  =====  ======
group, direction             check  path                                        launch  capture  CRPR   slack
===========================  =====  ==========================================  ======  =======  =====  ======
west strip to partitions     setup  u_distributor.sample_data[17] to            597.1   513.5    17.4   218.7
                                    u_partition1/sample_data_q[1]
west strip to partitions     hold   u_distributor.sample_data[7] to             320.3   362.4    19.3   111.9
                                    u_partition0/sample_data_q[7]
east strip to partitions     setup  u_read_link...load_data[49] to              610.7   516.9    17.4   264.8
                                    u_partition0/load_data_q[49]
east strip to partitions     hold   u_read_link...load_valid to                 314.6   367.5    14.2   87.1
                                    u_partition1/load_valid_q
east strip from partitions   setup  u_partition0/u_drain.drain_data[32] to      601.9   527.8    17.4   169.4
                                    g_drain[0]...beat_data[32]
east strip from partitions   hold   u_partition1/u_drain.drain_exp[2] to        309.9   363.6    14.2   33.0
                                    g_drain[1]...beat_tag[2]
channels to partitions       setup  u_sequencer.ctl_join_line[0] to             584.7   518.6    17.4   195.2
                                    u_partition1/ctl_join_line_q[0]
channels to partitions       hold   u_sequencer.ctl_start to                    306.0   356.2    19.3   73.0
                                    u_partition3/ctl_start_q
channels from partitions     setup  u_partition0/u_drain.drain_data[63] to      595.9   533.4    17.4   259.9
                                    g_drain[0]...beat_data[63]
channels from partitions     hold   u_partition0/ctl_flag to                    310.2   345.6    19.3   40.5
                                    u_sequencer.flag_seen[0]
===========================  =====  ==========================================  ======  =======  =====  ======

No partition output reaches a register of the west strip. The partitions'
``sample_ready`` is read by distributor registers that were placed in the
channel.

The worst setup path crosses the die from the partition's drain engine to
its drain buffer in the east strip, and most of it is the buffered wire:

.. code-block:: text

   Startpoint: u_partition0/u_drain.drain_data[32]$_DFFE_PP_
   Endpoint: g_drain[0].u_drain_buffer.beat_data[32]$_DFFE_PP_
    601.9  601.9   clock network delay (propagated)
     98.0  699.9 v u_partition0/u_drain.drain_data[32]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
     72.6  871.7 ^ load_slew868/Y (BUFx3_ASAP7_75t_R)
    106.4 1182.5 ^ rebuffer4143/Y (BUFx3_ASAP7_75t_R)
           1203.0   data arrival time
    527.8 1436.8   clock network delay (propagated)
    -25.0 1411.8   clock uncertainty
     17.4 1429.2   clock reconvergence pessimism
            169.4   slack (MET)

The session read both arrivals at the launch and capture pins of the worst
paths:

==================================================  ======  =============  =============
pin (CLK)                                           corner  early          late
==================================================  ======  =============  =============
u_partition0/u_drain.drain_data[32] (launch)        SS      524.2          601.9
g_drain[0]...beat_data[32] (capture)                SS      527.8          607.1
u_partition1/u_drain.drain_exp[2] (launch)          FF      309.9          351.2
g_drain[1]...beat_tag[2] (capture)                  FF      321.0          363.6
u_distributor.sample_data[17] (launch)              SS      525.6          597.1
u_partition1/sample_data_q[1] (capture)             SS      513.5          588.3
==================================================  ======  =============  =============

Would balancing help
--------------------

No. The spread does not limit any path across the boundary: the worst has
169.4 ps of setup slack at SS and 33.0 ps of hold slack at FF. At one derate
the launch and capture registers of the worst paths arrive within 13 ps of
each other, and on the worst setup path the capture register is even the
later one, which helps setup. The skew that the paths do see (56.7 ps net of
CRPR on the worst setup path, 39.5 ps on the worst hold path) is the 5% OCV
derate on the part of the tree that the two registers do not share. For the
worst setup path that is all of the tree below the split at the channel
crossing, about 440 ps at SS, and CRPR credits only the trunk above it
(17.4 ps). Balancing the branches moves the mean arrivals but not that
derate, so it would gain at most about 13 ps on these paths. A later split
would shorten the unshared tree, but the crossing is already the nearest
point to the four partition pins and both strips.

The 165.8 ps of the headline figure compares the earliest early arrival with
the latest late one at different sinks. The derate alone puts about 70 ps
between the early and late arrival of one register at SS, so the late
arrivals of all clk sinks span 100 ps (555.6 to 655.7 ps), and the 14 late
registers in the channels set its top.

The worst flat paths of the whole design lie within one branch. Setup
(41.9 ps at SS) is inside a partition's lane multiplier, and hold (6.5 ps at
FF) is between two registers of ``g_drain[3]`` in the east strip, whose clock
arrivals at one derate differ by 1 to 5 ps.

Not checked
-----------

Only the functional mode is recorded here. The shift mode session prints
the same branch figures, since the tree is the same, and its boundary paths,
which are not recorded. Arrivals at the SRAM clock pins leave out the macros' internal clock
delay. The paths were read with the top's own parasitics and the partition's
on each copy, as flat timing reads them, and not by the sign-off command.

The partitions' input paths carry chains of hold buffers (six of about
25 ps each at SS on the ``sample_data`` path into ``u_partition1``), which
the partition's own hold repair added against its port budget. They cost
about 158 ps of setup slack on that path, which still has 218.7 ps. With
them the flat hold slack of the west strip's paths into the partitions is
111.9 ps at FF. Whether fewer would do was not checked.
