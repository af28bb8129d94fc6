Lane rates against the schedule
===============================

The specification gives the vertex rate of the transform and lighting
schedule for 0 to 4 lights with two and three lanes (section "Schedule and
throughput"). We measured each of the ten rates on the RTL with the locked
top-level bench, which prints ``FIGURE mvertices_per_s`` for a case named
``workload``. The rate counts output vertices from the 100th to the last
one before the draw's marker record, with ``vout_ready`` held high.

How it was run
--------------

``model/gen_cases.py --rates build/rates/cases`` writes the workload case
once for each light count, into ``lightsN/workload.*.hex``. The cases keep
the workload's 400 triangles in view, with no cache hit and no clipping,
and change only the number of lights. The one-light case is byte for byte
the committed workload case. The bench is built as the sign-off command
builds it, with Verilator (``--binary --timing``) from ``tb/bench.f``, once
as it stands and once with ``-DGE_LANES=3``, as the three-lane design file
defines it. Each run names its case folder with ``+cases`` and the core
period of 1.25 ns with ``+period_ns``.

::

   make -f tests/tests.mk rates-check

The command builds both benches, runs the ten cases and compares each rate
with the specification's table. We ran it on the RTL of 8cec8bd, which no
later commit changes, with the generator and make include of afdaa0d. All
ten runs end with ``BENCH PASS``.

Results
-------

======= ======= ======= ========== ========== ========== ============= =========
lanes   lights  slots   table M/s  FIGURE     window     cycles/vertex deviation
======= ======= ======= ========== ========== ========== ============= =========
2       0       27      59.3       59.3       59.30      13.490        +0.01%
2       1       30      53.3       53.4       53.38      14.987        +0.15%
2       2       36      44.4       44.5       44.49      17.982        +0.20%
2       3       42      38.1       38.1       38.14      20.976        +0.10%
2       4       48      33.3       33.4       33.37      23.971        +0.22%
3       0       27      88.9       88.9       88.91      8.998         +0.01%
3       1       30      80.0       80.0       80.03      9.996         +0.04%
3       2       36      66.7       66.7       66.71      11.993        +0.01%
3       3       42      57.1       57.2       57.19      13.989        +0.15%
3       4       48      50.0       50.0       50.05      15.985        +0.09%
======= ======= ======= ========== ========== ========== ============= =========

FIGURE is the bench's own line, rounded to 0.1 M vertices/s. The window
rate is worked out from the bench's ``throughput:`` line (1,100 vertices
and the cycles between them), and the deviation is taken from it. Every
rate is within 0.3% of the table, so the schedule sets the rate for every
light count on both lane counts. By the specification's figures the
viewport, at 8 cycles a vertex, comes closest at three lanes and no light,
where the schedule needs 9. We did not measure the viewport on its own.

The small excess over the table comes from the window. It spans 1,100
vertices but only 1,099 intervals between them, which adds 0.09%, and the
table itself is rounded to 0.1 M vertices/s.

The check itself
----------------

``make rates-check`` fails when a rate lies more than 1% from the table.
To see it fail once, we ran it on a copy of the specification outside the
repository with 62.0 M/s in place of 59.3 M/s for two lanes and no light::

   make -f tests/tests.mk rates-check RATES_SPEC=<copy>

   rates-check: 2 lanes, 0 lights: 59.3 M/s measured, 62.0 M/s in the table (-4.35%)
   rates-check: 9 of 10 rates within 1% of the table
   make: *** [tests/tests.mk:44: rates-check] Error 1

The check reads the table from the specification itself, so the figures
live in one place. A run that did not pass, a missing log or a table that
cannot be read stops the target with an error.

Not checked
-----------

The rates are from the RTL only. No netlist run was made, and rates with
cache hits, clipping or output stalls were not measured.
