First layouts to GDS
====================

These runs took the block from placement through the clock tree, routing,
the ECO stage and extraction to a merged GDS, with four threads. The last
of them is the layout that the project's default ``make final`` builds at
commit ``fc370dd``:

.. code-block:: sh

   make final THREADS=4     # floorplan, place, cts, route, eco, final and the GDS
   make skew                # skew of clk at SS, TT and FF on the extracted layout
   make views               # hand-off views in build/views

From the synthesized netlist to the GDS it took under four minutes: place
about 30 s, cts 56 s, route 36 s (detailed routing 13 s), eco 49 s, final
26 s and the GDS merge 19 s. The skew check takes about 3.5 minutes.

Results
-------

Extraction after routing found one endpoint 0.6 ps short of hold at FF, a
write address of cache macro 2, whose clock leaf arrives 45 ps after the
register that launches it. The ECO stage mended it: the hold repair added
388 buffers (it also pads endpoints that meet hold narrowly), 433 cells were
new, resized or moved, and 859 nets were routed again without a violation.

Timing on the flow's extraction (the kit's one set of rules, read for every
corner), with 5% OCV and the constraints' uncertainty:

====== ============ ============ ============ ============
corner setup WNS ps setup TNS ps hold WNS ps  hold TNS ps
====== ============ ============ ============ ============
SS     +41.5        0            +30.4        0
TT     +246.2       0            +16.8        0
FF     +330.6       0            +6.9         0
====== ============ ============ ============ ============

The router left no violation, and no net breaks a slew, capacitance or
fanout limit in the flow's timer. 5,449 hold buffers are in the layout
(3,938 added at the tree, 1,097 on global routes, 388 in the ECO, the rest
within setup repair). Of 64,420 cells with a threshold voltage, 514 are
SLVT. The design area is 15,703 um2 (58% of the core), of which 5,170 um2
are macros. Global routing ended with 9 gcell edges one track over the
reserve after repair (11 before), none short of tracks.

Skew of ``clk`` over its 13,250 flops and the 40 macro clock pins, from
``build/layout/reports/clock_skew.rpt``, without OCV:

====== ========= ======= ======= ======= ========= =========
corner earliest  mean    latest  skew    macro min macro max
====== ========= ======= ======= ======= ========= =========
SS     261.3     278.7   306.6   45.3    261.3     306.6
TT     191.6     204.7   223.0   31.4    191.6     222.9
FF     152.7     163.4   179.9   27.2    152.7     179.3
====== ========= ======= ======= ======= ========= =========

The mean is the insertion delay. On placement estimates ``clk_axi`` reaches
its registers at a mean of 299.0 ps at SS and 174.7 ps at FF, against 285.8
and 172.4 ps for ``clk``.

The skew check was seen to fail on bad inputs, each with exit code 1, on
the first routed layout (skew 67.4 ps at SS there):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - input
     - result
   * - DEF with ``u_cache.g_word[3].u_ram.u_macro/rclk`` moved
       from its leaf net onto the ``clk`` port net
     - SS skew 329.0 ps, FAIL
   * - ``--limit 60``
     - SS skew 67.4 ps over 60, FAIL
   * - ``--spef-dir`` naming a folder without ``SS.spef``
     - FAIL: no SS.spef

How it got there
----------------

============================================ ======== ======= ======= ============ ==========
run                                          setup SS hold FF skew SS hold buffers SLVT cells
============================================ ======== ======= ======= ============ ==========
leaves at 25 ps ahead, SLVT allowed          +32.5    +4.9    67.4    4,144        2,643
SLVT barred after placement                  +34.3    +6.5    83.7    4,531        693
leaves kept off nets whose loads they slow   +85.3    +6.7    75.8    4,519        554
port buffers, slew margin and case-held nets +33.0    +6.7    79.9    4,620        315
leaves and drivers sized, 15 ps ahead        +48.7    +5.7    43.2    4,836        377
test enable slew repaired, ECO ran           +41.5    +6.9    45.3    5,449        514
============================================ ======== ======= ======= ============ ==========

Barring SLVT after placement also let repair swap most of placement's SLVT
cells back, and timing held. Skew then rose over the limit: the FIFO
macros' leaves had joined the FIFO gate's output, whose slew went to 82 ps,
and every FIFO register arrived 45 ps after the mean (see `the clock tree
runs <cts_first.rst>`_). Keeping leaves off nets whose loads they slow made
the macros the extremes instead, up to 63 ps late where no earlier net lay
within reach. Letting the leaf take one of three sizes, and the net's driver
grow by up to two sizes to keep its loads on time, brought every macro but
the constant store and three cache macros within 10 ps of the target, and
the skew to 43 ps.

Sign-off
--------

Parts of the sign-off command were run on three of these layouts:

=============================== ====================== =============================================
layout                          checks                 outcome
=============================== ====================== =============================================
leaves kept off slowed nets     slack, electrical      slack passed (setup 87.7 ps, hold 5.2 ps);
                                                       2 pins over the slew limit, 34 ports
                                                       without a buffer
leaves and drivers sized        slack, electrical      slack passed (setup 55.6 ps, hold 5.5 ps);
                                                       18 pins over the slew limit
leaves and drivers sized        routing, antenna,      all passed; antenna N/A (the kit has no
                                placement, macros,     antenna rules)
                                grid
test enable slew repaired       slack, electrical      all passed: setup 50.2 ps, hold 4.8 ps
=============================== ====================== =============================================

The slew faults sat on the test enable tree, at the inputs of its buffers
(up to 360 ps at SS against 320 ps). The test enables are constant in
both modes, so the flow's timer left those nets out of repair and counted
no fault, while sign-off holds them to the limit. Repairing them with the
design repair's own option for nets under case analysis made matters worse
(2 pins became 18). Lifting their case analysis for ``repair_design`` in
routing and in the ECO, and reading the constraints again after it, cleared
them. The ports without a buffer, AXI address inputs among them, were
mended by buffering every port ahead of the tree.

Open
----

Global routing ends with 9 gcell edges one track over the reserve (3 to 11
across these runs), above the polygon buffers b1 and b2 (see `the routing
runs <route_first.rst>`_). Three cache macros and the constant store are
clocked 20 to 45 ps after the registers, where their units' trees have no
earlier net within reach; they bound the skew at SS and caused the hold
miss that the ECO mended. The GDS was not checked against the kit's decks,
since drc and lvs were not run, and neither were power, ir, clocks, sdc
or the function checks.
