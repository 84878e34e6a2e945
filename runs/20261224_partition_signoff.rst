First whole sign-off of the partition
=====================================

Run r023 is the first whole run of the sign-off command on the partition, on
the layout of r020 (synthesis to GDS from commit 3699cd8 with the RTL of that
hour). It took 96 minutes on four cores and peaked near 25 GB. Of 29 checks,
26 passed and 3 failed, and 4 had nothing to judge.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 761 s
   PASS  gatesim      18 of 18 items passed, 5393 s
   PASS  mutants      2 of 2 items passed, 5758 s
   FAIL  structure    5 of 6 items passed, 51 s
           fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
   FAIL  ir           0 of 2 items passed, 3442 s
           fail drop/VDD: 0.56814 % (at most 0.5), 3.98 mV at clkbuf_5_14__f_clk (181.71, 117.45)
           fail drop/VSS: 0.59257 % (at most 0.5), 4.15 mV at clkbuf_5_14__f_clk (181.71, 117.72)
   ERROR record       0 of 1 items passed, 0 s
   figures: period_ns=0.909 setup_slack_ns=0.047635 hold_slack_ns=0.011628 power_mw=88.653 lane_cycles_per_tone=768

Scan outputs with two drivers
-----------------------------

In the synthesized netlist each scan output is driven by a tie cell through a
buffer. Stitching moved the port onto the last flop of its chain but left the
buffer on a net of the port's name, so the netlist that the command writes
drives each scan output twice. The placement stage now removes the tie-off
and the buffer after moving the port (``flow/remove_unloaded.tcl``), at both
levels. On the rebuilt partition the port net has the output buffer as its
only driver. The structure check has not been run again on it.

Static drop
-----------

The drop is worst at the clock buffers near the east edge, 12% to 19% over
the partition's share of 0.5%. The grid feeds the M1 and M2 rails from M5
straps at a 5.4 um pitch. A closer M5 pitch or wider M6 straps over that
region is the next change; it was not tried in this session.

Other findings
--------------

The four-state reset check found the tags of the load-request and drain ports
unknown after reset. Those port registers now have a reset, and the check
passes on the RTL. The mutation check passed its bars with survivors in the
Schur unit's row counter, a load queue's reset value and a leading-one
register, which still need better tests. The record check needs
``runs/signoff.csv``, which only a whole run with ``--record`` writes.

==================  ============  ============
figure              r020 (flow)   r023 (sign-off)
==================  ============  ============
setup slack         +36.0 ps      +47.6 ps
hold slack          +11.8 ps      +11.6 ps
static drop VDD     not run       0.568%
power               not run       88.7 mW
==================  ============  ============
