Integration notes
=================

The joining initializer is delivered as one hardened top level,
``join_initializer``, which contains four placed copies of one hardened
partition, ``join_partition``, and four staging macros. You integrate the top
as one block in the ASAP7 kit. Its ports are listed in `Interface
<interface.rst>`_, and the sizes below are derived in the `specification
<specification.rst>`_.

Hand-off views
--------------

You build every view of both levels from a clean checkout with ``make
handoff``. It runs ``make layout`` first and then writes one folder a level,
``build/handoff/join_partition`` and ``build/handoff/join_initializer``. None
of the views is committed. ``build/handoff/MANIFEST`` lists each file with its
SHA-256 checksum and the commit that built it (``git describe --always
--dirty``). The sign-off configuration of each level
(``signoff/join_partition.toml`` and ``signoff/join_initializer.toml``) reads
the same layouts from the flow's own folders.

=============  ====================================  ====================================
view           partition                             top
=============  ====================================  ====================================
GDS            final layout                          final layout, with the partition's
                                                     own layout in all four copies
LEF            abstract with M6 supply pins          abstract with M9 supply pins
Liberty        slow, typical and fast                slow, typical and fast
netlist        routed, with fill                     routed, with fill
SPEF           slow, typical and fast                slow, typical and fast
SDC            func and shift                        func and shift
database       ``.odb`` and DEF                      ``.odb`` and DEF
macro list     ``macros.txt``                        ``macros.txt``
=============  ====================================  ====================================

Each file is named after its level, for example ``join_initializer_fast.lib``
and ``join_initializer.shift.sdc``. Both folders hold the same
``macros.txt``, the release's list from ``build/kit/macros.txt``. The top
instantiates ``join_partition`` beside it, whose views are in the partition's
folder.

The Liberty views are written one corner to a session, from the functional
SDC without its ``set_driving_cell`` line, so that the port driver is not
counted into every arc. ``scan_en`` is left free and the scan flops' SI check
is kept, so each corner's view serves both modes. It carries setup and hold
arcs at every ``scan_in`` pin for the shift mode, and your functional
constraints may disable them as the block's own do for its scan flops. The
top's views leave out the SDC's bounds and hold
exceptions between clk and ring_clk, because the model writer drops every
exception given with -to or -through. A path from a port across the two clocks can
therefore read tighter in the view than the SDC asks. Both SDC files source
the sign-off command's helper ``/opt/signoff/sdc.tcl`` for their port budgets,
so you need it to read them.

The kit has one extraction rules file (``rcx_patterns.rules``), and it holds
one model. Each corner's SPEF is extracted from that model in its own pass over
the final database, with couplings. The three files of a level are therefore
equal apart from their names, and the corner's delays come from the Liberty
that you read with them.

The top's grid names no pin layer, so its database and DEF carry only short
supply pins where the M1, M2, M6 and M8 straps meet the die edge. The top's
abstract is written in a session that replaces these pins with every M9 strap
of each rail (95 a rail, 1.6 um wide), where the bumps land. That session
changes only its copy of the database in memory and never saves it, so the
signed-off layout, its DEF and the GDS are not changed.

The SRAM views of the kit are typical only. Timing on a path through a macro
is therefore an estimate, and both levels derate the macro arcs by 10%
instead of the 5% OCV of the cells.

Release 1.1
~~~~~~~~~~~

Release 1.1 adds the join abort to the top. Its top has the same ports, pins,
outline and supply pins as release 1.0's, and its register map adds CONTROL[9]
and STATUS[6] and [7] (see `Interface <interface.rst>`_). The partition is
unchanged. You replace release 1.0's top views with release 1.1's as one set.

Release 1.2
~~~~~~~~~~~

Release 1.2 gates the clock of every SRAM by its own accesses and the clock
of each partition's extension datapath while no join is being extended. Both
levels are rebuilt from the RTL. The ports, pins, outlines, supply pins,
register map and function are those of release 1.1, so you replace release
1.1's views of both levels with release 1.2's as one set. Memory content is
not kept over a scan shift. The power on the workload at TT is given in the
README with the run that measured it.

Release 1.5
~~~~~~~~~~~

Release 1.5 rebuilds both levels. The ports, pins, outlines, supply pins and
register map are those of release 1.4.1, whose FLAG_TONE[15] is made by a
metal-only ECO of the top in both releases. The partition's normalizer now
saturates negative parts of a clamped row, which changes only the data
written for such a row. Each Liberty view now carries setup and hold arcs at
the ``scan_in`` pins. You replace the views of both levels with release
1.5's as one set.

Reading the views back
----------------------

``make handoff-check`` reads every view in ``build/handoff`` back in the tool
that consumes it. It builds nothing, so a missing view fails, and it runs
every check and ends with a line that counts the checks passed and failed. Use
``HANDOFF_DIR=`` to check another folder.

=============  ==============  =================================================
view           tool            check
=============  ==============  =================================================
all            make, shell     every view is present and not empty, and every
                               file matches its checksum in ``MANIFEST``
LEF, DEF,      OpenROAD        the cells and every listed macro are read, then
macro list                     the DEF and the level's own abstract. The DEF's
                               blocks must be on the list (the top's four
                               copies of the partition from the partition's
                               hand-off abstract). The abstract must match the
                               DEF's die size and port names, with VDD and VSS
                               on M6 (partition) or M9 (top) only
GDS            KLayout         one top cell of the level's name. In the top,
                               four instances of ``join_partition`` whose cell
                               holds exactly the shapes and instances of the
                               partition's own GDS
Liberty, SDC   OpenSTA         each corner's view is linked in a wrapper with
                               the netlist's ports, all of which it must have,
                               and timed in each mode's SDC, which must give
                               constrained setup and hold paths, and in the
                               shift SDC a setup and a hold path into every
                               ``scan_in`` pin
netlist, SPEF  the router's    the netlist is linked, each corner's SPEF is
               timer           read at its corner, and setup and hold are timed
                               at each corner in the functional SDC
database       the router      the ``.odb`` holds the block with the DEF's
                               instance and net counts
=============  ==============  =================================================

On the views of the first hand-off every check passed. The netlist checks
found 41 (partition) and 3 (top) drivers without parasitics. All are
full-adder outputs (CON, and SN twice in the partition) that drive no load,
so they have no routed metal. A copy of the folder with the
partition's LEF cut short after 20,000 bytes and the top's fast SPEF removed
failed 5 of the 12 checks (the file list, the checksums, both abstract reads,
which stop on the LEF parser's error, and the top's netlist read). The
partition's slow view of run r080 passed the Liberty check in shift mode with
setup and hold at all 8 ``scan_in`` pins. A copy of it without the 16 arcs at
those pins, as the views before release 1.5 were written, failed it with no
setup and no hold path into each of the 8 pins.

Macros and the kit set-up
-------------------------

``flow/kit_setup.sh`` builds the release's macro list in
``build/kit/macros.txt``. It takes every block of the platform that has both
a LEF and a Liberty view, leaves out every macro named in
``flow/withdrawn_macros.txt`` (fakeram_256x128) and copies the views that the
flow reads into ``build/kit/``. ``flow/check_no_withdrawn.sh`` fails on any
netlist or DEF that instantiates a withdrawn macro or an SRAM outside the
list. The design uses two macros of the release:

===============  ===================  =========  =====  ============
macro            size (um)            level      count  IR power
===============  ===================  =========  =====  ============
fakeram7_128x64  16.72 x 21.6         partition  8      2 mW each
fakeram_256x64   16.72 x 42.0         partition  4      3 mW each
fakeram_256x64   16.72 x 42.0         top        4      3 mW each
===============  ===================  =========  =====  ============

That is 52 macros as placed. Every macro stands unrotated (R0), with its pins
on M4 along its west edge. The platform ships no simulation model of
fakeram7_128x64, and its model of fakeram_256x64 ORs each write into the old
word. Simulate with the project's models in ``rtl/models/``.

Placement
---------

The top is a 3:2 rectangle, wide east-west. The partition is placed four
times:

=============  ==========  ===========
instance       corner      orientation
=============  ==========  ===========
u_partition0   north-west  R0
u_partition1   north-east  R0
u_partition2   south-east  MX
u_partition3   south-west  MX
=============  ==========  ===========

Partition p holds the store tones n with n mod 4 = p. The channels between
the partitions are at most 12 um wide. The outline and the origins follow from
the partition's abstract, and the specification derives them. With the
final partition of 215.838 x 144.72 um the top is 513.54 x 342.36 um, and the
channels are 11.970 um (vertical) and 11.976 um (horizontal) wide (run r026).

The process-monitor keep-out is a 30 x 30 um square centered at a third of
the top's width from its west edge and at half its height. It holds no cells,
no rows and no routing or supply shapes on M1 to M4. You may route over it on
M5 and above. Every copy of the partition carries a matching blockage on its
channel-facing edge, so the keep-out is clear whichever copy it touches.

============================================  =====  =====
top pins                                      edge   layer
============================================  =====  =====
``ef_*``                                      west   M4
``cs_*``                                      east   M4
``ring_*``, clk, ring_clk, rst_n, ring_rst_n  south  M5
``scan_en``, ``scan_in``, ``scan_out``        south  M5
============================================  =====  =====

The top routes signals on M1 to M7. M8 and M9 carry its supply mesh.

Spare cells
-----------

From release 1.4 both levels hold clusters of spare cells for a metal fix: 40
in the partition (in each of the four copies) and 72 at the top, so that
every row site lies within 30 um of a cluster's center. A cluster holds one
TIELOx1 and one TIEHIx1, two INVx2, one BUFx4f, two NAND2x1, two NOR2x1, one
AND2x2, one OR2x2, one XOR2x1, one AOI22x1, one OAI22x1 and one SDFHx1, all
RVT, named ``spare_<cluster>_<cell>``. Every input is tied low by the
cluster's own TIELOx1 (net ``spare_<cluster>_low``), and every output is
open. The flop is clocked by the tree of its nearest registers and stays out
of the scan chains until a fix takes it. `Spare clusters
<spare_clusters.rst>`_ lists each cluster with its center and its flop's
clock, and the specification (section Spare cells) gives the rules. A fix
takes a cell off its tie net, wires it with new metal and vias, and leaves
every cell, fill and tap in its place.

The FLAG_TONE fix takes three spares of one cluster at the top: an INVx2,
the OR2x2 and the OAI22x1 of the cluster that needs the least new wire. On
release 1.5's top from run r081 these are ``spare_02_inv_0``, ``spare_02_or``
and ``spare_02_oai`` at about (90 to 93, 10) um in the south margin. The ECO
stage lists the cells that it took in
``build/join_initializer_flag_tone/results/eco_flag_tone.spares``, and the
floorplan check holds them off their ties and every other spare on its tie.
The top's hand-off views are written from the ECO's database, with the
partition's views of the same run.

Supplies
--------

The design has one supply, VDD and VSS, at 0.63 V at the slow corner. The top
brings its mesh out on M8 and M9 and expects bumps on M9 at a pitch below
45 um on each rail, the other rail half a pitch away. The partitions bring
their supply out as M6 straps, which the top's M7 straps join. The static IR drop is
at most 2.5% at the top and 0.5% inside each partition, 3% in all.

Clocks and resets
-----------------

==========  ======  ======  =============================================
port        func    shift   notes
==========  ======  ======  =============================================
clk         833 ps  10 ns   core and partitions
ring_clk    8 ns    10 ns   ring node, asynchronous to clk
rst_n       .       .       core reset, active low, asynchronous,
                            synchronized inside
ring_rst_n  .       .       ring reset, active low, asynchronous,
                            synchronized inside
scan_en     0       1       scan shift enable
==========  ======  ======  =============================================

Both resets may be asserted and released at any time, without a relation to
either clock, and both clocks must run while either is low. ``rst_n`` must stay low
for the longer of 16 clk and 8 ring_clk cycles (64 ns in the functional
mode, 160 ns in shift mode), and ``ring_rst_n`` for 4 ring_clk cycles (32 ns
and 40 ns). ``cs_link_up`` tells the store when the core is out of
reset, and the store must return its credits after every rise of it. The
ring master must not send a frame across the end of a ring reset.

Port budgets
------------

The top's timing views assume these delays outside the block, with a
BUFx4_ASAP7_75t_L driver on every input and a 4 fF load on every output.

=====================================  ========  ========================
ports                                  clock     input and output delay
=====================================  ========  ========================
``ef_*``                               clk       360 ps
``cs_*``                               clk       450 ps
``ring_in_*``, ``ring_out_*``          ring_clk  3.2 ns
=====================================  ========  ========================

Rebanked buffers
----------------

The memory release withdrew fakeram_256x128 (256 words of 128 bits), on which
both partition buffers were first planned: one macro for each batch of the
inverse buffer and two for the estimates. Both buffers are rebanked on
shapes of the release, and each keeps its cycle latency. The latencies are
measured by the partition memory bench (``tests/unit/partition_mem_tb.sv``,
run by ``make targets``) and by the testbench's per-tone counts, which equal
the reference model's. The read paths are timed at the slow corner on the
partition's final layout by ``make rebank-paths``. Every figure below comes
from the release run r036, and the slacks rest on the SRAMs' typical-only
views, derated by 10%, so they are estimates.

Inverse buffer
~~~~~~~~~~~~~~

==========================  ===========================================================
item                        value
==========================  ===========================================================
withdrawn shape             2 x fakeram_256x128, one a batch
new shape                   8 x fakeram7_128x64 (128 words of 64 bits), two batches of
                            four banks, input batch in banks 0 to 3 and output batch in
                            banks 4 to 7
bank                        cp mod 4, where cp is the column pair (entries 2cp and 2cp+1)
address                     slot x 32 + row x 2 + (cp >> 2), where slot is the tone
                            slot m mod 4
word                        {imag 2cp+1, real 2cp+1, imag 2cp, real 2cp}, real part of
                            entry 2cp in bits [15:0]
read latency                one cycle: the address is registered at one edge and the
                            word reaches the lane operand register through the bank
                            select at the next. The memory bench compares every read
                            one cycle after it (16,384 input words, all equal).
write latency               one cycle: a word written at one edge is read back from
                            the next. The load engine writes the input batch, and the
                            normalizer writes the output batch, a row of eight words
                            over two cycles.
per-tone counts             tone period 384 cycles at two lanes, 252 per-tone intervals
                            of the workload run equal to the model's
read path at SS             +242.3 ps from an SRAM clock pin to a lane operand
                            register (estimate)
==========================  ===========================================================

Estimate buffer
~~~~~~~~~~~~~~~

==========================  ===========================================================
item                        value
==========================  ===========================================================
withdrawn shape             2 x fakeram_256x128
new shape                   4 x fakeram_256x64 (256 words of 64 bits)
bank                        m mod 4, where m is the local tone
address                     (m >> 2) x 16 + k, where k is the line
word                        the column and row accumulators of line k at one tone,
                            each complex, in four 16-bit fields
read-modify-write latency   two cycles: the word is read in the first cycle, and the
                            sum is added and written in the second. Back-to-back
                            samples on one word and three symbols at the full sample
                            rate pass the memory bench (1,024 estimate words checked).
read latency, core port     one cycle (every estimate word read through the core port
                            is compared one cycle after its read)
read, add and write at SS   +51.5 ps (estimate)
==========================  ===========================================================
