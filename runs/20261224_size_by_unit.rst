Size by unit
============

These counts split the two synthesized netlists of commit 5f04f44, built from
a clean build folder with ``make layout``, into the units of the
specification. The partition has two lanes. Its 67,875 cells and 15,913
registers, and the top's 29,168 cells and 15,498 registers, had no breakdown
in the earlier records.

Method
------

Synthesis flattens each level, so its cell report by module holds one module
a level (``join_partition`` and ``join_initializer``) and cannot split them.
The counts are therefore taken from the synthesized netlist by instance path.
Synthesis keeps every register and macro under its RTL path
(``u_core.u_schur.x_file[3][7]$_DFF_P_``), so registers and macros are counted
exactly. Clock gates (``clockgate$_12``) and combinational cells (``_104233_``)
are named by number, and they are given a unit by their connections:

1. A cell goes to the unit of the registers and macros that its output
   reaches through other numbered cells. A clock gate thus goes to the unit
   of the registers that it clocks.
2. A cell that reaches several units goes to the one unit that it both reaches
   and is fed from. A cell that reaches only ports or partition pins goes to
   the unit that feeds it.
3. What is left is counted as shared by several units, or as logic between
   ports alone.

Logic between the registers of two units is counted in the unit that
receives it, so a read multiplexer belongs to its reader. The tables below
were printed by ``scripts/size_by_unit.py``. It reads
``build/join_partition/synth`` and ``build/join_initializer/synth`` (the
netlist, ``cell_usage.txt`` for the area of each cell and ``synth.log``), and
it fails unless its sums of cells and registers equal the counts in the log.
Run it from the repository root after ``make layout``, or name another build
folder:

.. code-block:: sh

   python3 scripts/size_by_unit.py > sizes.rst
   python3 scripts/size_by_unit.py /path/to/build > sizes.rst

The check was seen to fail once, on a copy of the partition's log with 15,914
registers:

.. code-block:: text

   size by unit: FAIL, join_partition: counted 67887 cells and 15913 registers, the log gives 67887 and 15914

Counts
------

Cells are standard cells, registers and clock gates included. Blocks are
SRAM macros, and at the top also the four hardened partitions. Area is
synthesis' own (LEF outlines), blocks included.

join_partition
~~~~~~~~~~~~~~

=====================================  ==========  ==========  ===========  ======  ============
unit                                   cells       registers   clock gates  blocks  area (um2)
=====================================  ==========  ==========  ===========  ======  ============
pilot correlator                       471         187         30                   86.6
estimate buffer                        1,019       2           0            4       2,872.1
inverse buffer, row exponents          975         640         128                  237.5
inverse buffer, banks and load queues  1,476       584         88           8       3,020.5
load engine                            515         192         22                   88.8
extend sequencer                       533         127         3                    74.5
lane operands                          6,161       2,581       376                  1,188.3
MAC lane 0                             7,567       643         0                    1,022.4
MAC lane 1                             7,472       643         0                    1,010.1
Schur unit, lane reduction             9,723       2,829       241                  1,633.2
Schur unit, reciprocal and scaling     19,313      3,798       403                  3,008.5
normalizer                             10,712      2,822       330                  1,769.0
extension core, held start             148         63          3                    26.1
drain engine                           1,465       671         96                   300.2
port registers                         184         131         1                    42.0
logic between ports alone              10          0           0                    0.7
shared by several units                131         0           1                    13.5
**total**                              **67,875**  **15,913**  **1,722**    **12**  **16,393.9**
=====================================  ==========  ==========  ===========  ======  ============

join_initializer
~~~~~~~~~~~~~~~~

===============================  ==========  ==========  ===========  ======  ============
unit                             cells       registers   clock gates  blocks  area (um2)
===============================  ==========  ==========  ===========  ======  ============
ingest and beat map              5,118       1,515       27                   749.8
staging buffer                   116         0           0            4       2,759.6
sample distributor               509         137         20                   78.1
pilot generator                  36          16          3                    7.0
join sequencer                   286         98          7                    45.8
read link                        15,655      9,523       191                  3,536.6
drain buffers                    4,341       3,632       132                  1,130.1
write link                       2,433       312         45                   344.6
start and status handshakes      361         186         26                   73.2
ring node and registers          237         52          3                    33.3
reset control and synchronizers  54          27          1                    9.9
partitions (hardened)            0           0           0            4       75,488.7
logic between ports alone        3           0           0                    0.2
shared by several units          19          0           0                    1.5
**total**                        **29,168**  **15,498**  **455**      **8**   **84,258.4**
===============================  ==========  ==========  ===========  ======  ============

Where the cells go
------------------

The extension core (lane operands, both MAC lanes, the Schur unit, the
normalizer and the extend sequencer) holds 61,629 of the partition's 67,875
cells (91%) and 13,506 of its 15,913 registers (85%). The Schur unit alone
holds 29,036 cells, nearly twice both lanes together (15,039). It has four
pipelined multipliers (c u, the Newton step, the scaling of x and the bound
on row j's block exponent), and it keeps u of two tones. A lane holds about 7,500
cells and 643 registers.

At the top the link arbiter (read link, drain buffers and write link) holds
22,429 of the 29,168 cells (77%) and 13,467 of the 15,498 registers (87%).
Of these, 8,192 registers are the read link's response entries (eight
256-bit half rows for each partition) and 3,072 the drain buffers' entries
(three half rows for each partition). The ingest's beat map adds 1,024.

Check against a hierarchical synthesis
--------------------------------------

A second synthesis of the partition, outside the flow, kept every module and
optimized across their borders before grouping the cells back into the
modules, whose cell report is then by module. It gave 67,723 cells (12
macros left out) and the same 15,913 registers. Its netlist was not used.
Its module counts, summed into the units above, agree with the attribution
to within about 10% for every unit, except the extension core's own logic and the
port registers, where the flattened netlist moves the glue between modules
into the units that it feeds:

===================================  ===============  ===================
unit                                 netlist, by      hierarchical
                                     connections      synthesis
===================================  ===============  ===================
pilot correlator                     471              432
estimate buffer                      1,019            1,008
inverse buffer                       2,451            2,512
load engine                          515              487
extend sequencer                     533              484
lane operands                        6,161            6,061
MAC lanes 0 and 1                    15,039           14,914
Schur unit, lane reduction           9,723            9,708
Schur unit, reciprocal and scaling   19,313           19,164
normalizer                           10,712           10,717
extension core, own logic            148              460
drain engine                         1,465            1,333
port registers and shared            325              443
**total**                            **67,875**       **67,723**
===================================  ===============  ===================

What was not counted
--------------------

The counts are of the synthesized netlists. Layout swaps each flop for its
scan twin and adds tree, repair, hold and tie cells, which take the routed
partition to about 80,000 cells. Those were not split by unit. The top was
not run through the hierarchical synthesis.
