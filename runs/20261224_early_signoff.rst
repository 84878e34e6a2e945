Early sign-off of both levels
=============================

The sign-off command's early run (``--early``, ideal clocks, no parasitics)
read each level's placed DEF, ``results/5_place.def``, from the layouts of
r011 and r013. It judges the lock, the tap rule, the SDC against the limits,
the constraint checks and the exceptions, in both modes and at every corner.

.. code-block:: sh

   signoff run signoff/join_partition.toml --early build/join_partition/results/5_place.def --out build/integ/early_partition
   signoff run signoff/join_initializer.toml --early build/join_initializer/results/5_place.def --out build/integ/early_top

Partition
---------

``signoff/join_partition.toml`` now gives the partition's port budgets, which
the specification leaves to the project: in the functional mode every port
has [0, 0.5454] ns, the partition SDC's 0 and 60% of the 909 ps period, and
in shift [0, 6.0] ns, driven by BUFx4_ASAP7_75t_L into 4 fF and counted from
the mean clock arrival. r015 passed every item that an early run judges:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 11 s
   PASS  exceptions   3 of 3 items passed, 185 s
   PASS  constrained  19 of 19 items passed, 186 s
   PASS  sdc          20 of 20 items passed, 186 s
   SIGNOFF PARTIAL join_partition (not signed off): 5 passed

Top
---

The first early run of the top (r016) failed the SDC check in eight items.
The locked limits give budgets to ``ef_*``, ``cs_*`` and ``ring_*`` in the
functional mode only, and nothing named the scan ports, the clocks, resets
and ``scan_en``, or any port in shift:

.. code-block:: text

   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 6 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.3] ns as written at SS)
   fail driver/func: clk, ring_clk, ring_rst_n and 10 more: driven by BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver
   fail input_delay/shift: cs_rd_req_credit, cs_rd_rsp_data[0], cs_rd_rsp_data[100] and 261 more: no [[timing.port]] gives input_ns ...
   SIGNOFF FAIL join_initializer (not signed off): 4 passed; failed: sdc

``signoff/join_initializer.toml`` now gives the scan ports their SDC budget
of [0, 0.3] ns in the functional mode, each port group in shift the budget
that the SDC keeps there (the functional targets for ``ef_*``, ``cs_*`` and
``ring_*``, [0, 2.0] ns for scan), and every port the BUFx4_ASAP7_75t_L
driver and 4 fF load. No locked entry is changed. A first version set
``against = "mean"`` on these entries, which the lock refuses in a file that
is not locked (r017: sdc passed 21 of 21, lock failed). Without it, the
default counts from the mean arrival too.

=====================  ===========  ===========  ===========
item                   r016         r017         r018
=====================  ===========  ===========  ===========
lock                   2 of 2       2 of 3       2 of 2
sdc                    13 of 21     21 of 21     21 of 21
constrained            pass         19 of 19     19 of 19
exceptions             3 of 3       3 of 3       3 of 3
placement (taps)       2 of 2       2 of 2       2 of 2
verdict                FAIL         FAIL         PARTIAL
=====================  ===========  ===========  ===========

r018 thus passed every item that an early run judges, the best verdict it
can give. r022 repeated it on the placed top of r021, which was placed on the
partition's new views, with the same result (lock 2 of 2, placement 2 of 2,
constrained 19 of 19, exceptions 3 of 3, sdc 21 of 21, PARTIAL).

The resets ``rst_n`` and ``ring_rst_n`` are timed by their maximum delay
alone, with no port budget, as the run notes. Slack, clock latencies,
reference pins and what a port delay counts from are judged only by a whole
sign-off run, which was not made.
