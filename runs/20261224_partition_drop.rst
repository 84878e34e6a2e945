Partition static drop and first passing sign-off
================================================

The partition's first whole sign-off (r023) failed its static drop, 0.568% on
VDD and 0.593% on VSS against the partition's share of 0.5%:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 3442 s
           fail drop/VDD: 0.56814 % (at most 0.5), 3.98 mV at clkbuf_5_14__f_clk (181.71, 117.45)
           fail drop/VSS: 0.59257 % (at most 0.5), 4.15 mV at clkbuf_5_14__f_clk (181.71, 117.72)

Cause
-----

The worst cell is a BUFx12f of the clock tree at the start of a row just east
of an SRAM column. The sign-off command feeds the partition over its M6 pin
straps, so the drop lies between M6 and the M1 and M2 rails. The rails were
tapped only where an M5 strap of the standard-cell grid crossed them, every
5.4 um, and the straps stop at the SRAM's halo, so a row segment that starts
beside a macro is fed from one side.

A drop estimate (``make ir-estimate``) rebuilds a grid on an older layout and
runs the router's own analysis with r023's instance power. It put the same
cell worst, at 0.69% and 0.74%, with the LEF's layer resistances. On that
layout it gave these figures for the M5 pitch of the standard-cell grid:

==========  ==========  ==========
M5 pitch    VDD         VSS
==========  ==========  ==========
5.4 um      0.69%       0.74%
4.05 um     0.48%       0.55%
3.6 um      0.59%       0.61%
2.7 um      0.36%       0.37%
==========  ==========  ==========

The figures at 3.6 and 4.05 um depend on where a strap lands against the
worst rail segment, so only 2.7 um, which halves the distance everywhere, was
taken (``flow/partition/grid.tcl``).

Result
------

r026 rebuilt both levels with the new grid (``make layout``, 6 min). The
partition routed with no overflow and no router violation at +42.2 ps setup
and +11.7 ps hold, with 63.1% utilization and 22.5% SLVT cells. A whole run
(r027) showed the drop within the limit, and failed only because the pending
list still held the row for it:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 2771 s
           fail pending/*: nothing fails under the pending row join_partition:ir: remove the row

It was stopped, the rows for the drop and for the record were removed, and
the next whole run (r029, ``--record``, 106 min on four cores beside other
runs) passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2856 s
   PASS  drc          3 of 3 items passed, 5593 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS join_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================  ============  ============
figure              r023          r029
==================  ============  ============
static drop VDD     0.568%        0.368%
setup slack (SS)    +47.6 ps      +51.8 ps
hold slack (FF)     +11.6 ps      +11.2 ps
power               88.7 mW       88.3 mW
SLVT cells          17.7%         22.5%
utilization         62.8%         63.1%
structure           fail          pass
==================  ============  ============

The power and drop rest on the SRAMs' typical-only views and are estimates.
The mutation check passed its bars (86.7% of all mutants, 95% in control
logic). Its survivors are discussed in ``20261224_top_signoff.rst``.
