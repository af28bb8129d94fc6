Release 2.1 build
=================

Release 2.1 was built from a clean checkout as the earlier releases were
(`Release 1.0 build <release.rst>`_). The first release run failed on the
sign-off command's record of 2.0's figures, and the second, after the
record was written again, signed off both designs.

Run rel6: the record still held 2.0
-----------------------------------

Run ``rel6`` was ``make release THREADS=4`` on a clean clone of
``ee520bc``. The two-lane block went through every layout stage and the
project's checks, and its sign-off run passed 28 checks, the lock (3 of 3)
and the goals (6 of 6) among them, but failed ``record``. The release bars
compare each figure with ``runs/signoff.csv``, which still held the
figures of 2.0's layout ``two3`` (run ``sign13``), and the setup slack of
+53.0 ps lay further from the recorded +86.4 ps than the check allows. make
stopped with exit 2 after 58 minutes, before the derivative. The
``final.def`` of ``rel6`` was byte for byte the working layout ``two8``
(MD5 ``51fad8ef687c``), so the layouts themselves were as intended.

The slack went in two steps, both measured by the sign-off command on
working layouts (`Release 2.1: spare cells <spare_cells.rst>`_). The 2.1
RTL without spares read +78.4 ps (``q_two6``), the spares' first layout
+64.7 ps (``q_two7``), and the leaf clusters of 30 sinks within 60 um,
which brought the workload power under its goal, +53.0 ps (``q_two8``).
That is still 28 ps above the 1.1 goal of +25 ps.

Run rec21: the record written again
-----------------------------------

On a newly set up machine, with an empty working build, ``make final``
rebuilt both layouts from ``d1559b1`` (whose RTL and flow are
``ee520bc``'s) on four threads each. The two-lane ``final.def`` came out
with MD5 ``51fad8ef687c`` again, and the derivative's with
``51459ce1af6f``. The project's checks, started afterwards on two threads,
rebuilt both layouts once more, since the thread count is one of each
stage's inputs, and both DEFs came out byte for byte the same. The sign-off command then wrote the
record of each design::

   signoff run signoff/geometry_engine.toml -D layout=build/layout \
     --only slack,power,placement,routing,size --record -j 6
   signoff run signoff/geometry_engine_lanes3.toml -D layout=build/lanes3/layout \
     --only slack,power,placement,routing,size --record -j 6

Each passed its five checks and wrote nine figures::

   N/A   record       9 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=54504 die_area_um2=28665 core_area_um2=27191 cell_area_um2=10292 wire_length_um=4.648e+05
            power_mw=93.611 period_ns=1.25 setup_slack_ns=0.05296 hold_slack_ns=0.007569
   figures: synth_cells=62823 die_area_um2=31385 core_area_um2=29841 cell_area_um2=11834 wire_length_um=5.3359e+05
            power_mw=100.68 period_ns=1.25 setup_slack_ns=0.077347 hold_slack_ns=0.007327

The bench, endpoint and exception figures were left as recorded, since
``rel6`` had passed them. Commit ``f26d5e7`` holds the written rows and
nothing else, and it is the release commit.

Run rel7: the release
---------------------

::

   git clone <repository> rel7 && cd rel7          # commit f26d5e7
   ln -s /var/cache/geometry_engine/rel7_build build   # an empty folder
   make release THREADS=4

``make release`` runs ``make signoff SIGNOFF_FLAGS=--release``, which takes
the two-lane block and then the derivative through the restricted
libraries, synthesis, every layout stage to GDS with the ECO rounds, the
project's checks and last the sign-off command's release run of that
design. It started at 15:03 and took 2 hours 10 minutes 54 seconds on four
threads, 64 minutes for the two-lane block and 66 for the derivative, and
make exited 0. For about its first hour the project's checks of the record
run's layouts ran beside it on two threads each; the layouts do not depend
on that, since every stage runs on a fixed thread count.

The two-lane block, ``signoff run signoff/geometry_engine.toml -D
layout=build/layout --release``::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 129 s
   PASS  coverage     3 of 3 items passed, 172 s
   PASS  slack        36 of 36 items passed, 410 s
   PASS  mutants      2 of 2 items passed, 579 s
   PASS  lvs          7 of 7 items passed, 683 s
   PASS  power        4 of 4 items passed, 793 s
   PASS  gatesim      24 of 24 items passed, 925 s
   PASS  drc          3 of 3 items passed, 1172 s
   PASS  ir           2 of 2 items passed, 1228 s
   PASS  rtl          7 of 7 items passed, 1428 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_mvertices_per_s=53.4 bench_cycles=21124 synth_cells=54504 die_area_um2=28665
            core_area_um2=27191 cell_area_um2=10292 wire_length_um=4.648e+05 power_mw=93.611
            period_ns=1.25 setup_slack_ns=0.05296 hold_slack_ns=0.007569 timed_endpoints=60082
            exceptions=12 excepted_endpoints=8 max_delays_ns=13.75
   SIGNOFF PASS geometry_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The derivative, ``signoff run signoff/geometry_engine_lanes3.toml -D
layout=build/lanes3/layout --release``::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 115 s
   PASS  coverage     3 of 3 items passed, 142 s
   PASS  slack        36 of 36 items passed, 401 s
   PASS  mutants      2 of 2 items passed, 570 s
   PASS  lvs          7 of 7 items passed, 658 s
   PASS  gatesim      24 of 24 items passed, 776 s
   PASS  power        4 of 4 items passed, 831 s
   PASS  ir           2 of 2 items passed, 1067 s
   PASS  drc          3 of 3 items passed, 1137 s
   PASS  rtl          7 of 7 items passed, 1372 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_mvertices_per_s=80 bench_cycles=15125 synth_cells=62823 die_area_um2=31385
            core_area_um2=29841 cell_area_um2=11834 wire_length_um=5.3359e+05 power_mw=100.68
            period_ns=1.25 setup_slack_ns=0.077347 hold_slack_ns=0.007327 timed_endpoints=68908
            exceptions=12 excepted_endpoints=8 max_delays_ns=13.75
   SIGNOFF PASS geometry_engine_lanes3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lines above are a selection, and every other check passed as well
(``placement``, ``size``, ``design``, ``structure``, ``grid``, ``macros``,
``crossings``, ``electrical``, ``parasitics``, ``corners``, ``equiv``,
``routing``, ``clocks``, ``exceptions``, ``constrained``, ``sdc``). The
clone stood beside the locked copy, so ``lock`` ran in the release run
itself this time. The mutant check drew the default set: 28 of 30 and 18
of 20 caught on two lanes (survivors 3, 13, 110, 111), 29 of 30 and 19 of
20 on three (13, 111), as in `Mutants of release 2.1
<mutants_release21.rst>`_.

The project's checks
--------------------

Each line is the step's own verdict in the release run's log, or its
report in the build folder.

========================== ================================== ==================================
check                      two lanes                          three lanes
========================== ================================== ==================================
floorplan check            22 of 22, 54.7% as placement       22 of 22, 54.7%
                           starts
spare cells                22 clusters, 330 cells, farthest   the same
                           row point 44.4 um
four-state reset           0 unknown, RTL and netlist         0 unknown, RTL and netlist
scan chains and flush      16 chains of 835 or 836 flops,     16 chains of 964 or 965 flops,
                           1 lockup latch, tree stage and     1 lockup latch, tree stage and
                           final netlist                      final netlist
skew SS, TT, FF            41.3, 30.6, 28.5 ps                38.7, 25.2, 20.7 ps
views read back            within 7.4, 4.7, 3.4 ps            within 7.4, 4.7, 3.4 ps
routed standard cells      62,543, SLVT 361 (0.58%),          71,926, SLVT 601 (0.84%),
                           none outside the approved list     none outside the approved list
hold buffers               3,080                              3,568
idle against full load     4.49% (0.524 of 11.67 mW)          3.74% (0.592 of 15.84 mW)
========================== ================================== ==================================

Each ``final.def`` is byte for byte the layout of ``rec21`` (MD5
``51fad8ef687c`` and ``51459ce1af6f``), and the reports of skew, views,
hold buffers and cell usage in the release build equal those of the
working build byte for byte, on which ``make vout-ready-paths`` also ran.

Against release 2.0
-------------------

========================== ============== ============== ============== ==============
figure                     two lanes,     two lanes,     three lanes,   three lanes,
                           ``rel5``       ``rel7``       ``rel5``       ``rel7``
========================== ============== ============== ============== ==============
synthesized cells          54,691         54,504         62,636         62,823
routed standard cells      62,457         62,543         70,990         71,926
setup at SS                +77.0 ps       +53.0 ps       +87.6 ps       +77.3 ps
hold at FF                 +7.4 ps        +7.6 ps        +7.0 ps        +7.3 ps
standard-cell area         10,284 um2     10,292 um2     11,771 um2     11,834 um2
workload power             93.56 mW       93.61 mW       100.83 mW      100.68 mW
IR drop VDD / VSS          2.27 / 2.03%   2.27 / 2.03%   2.18 / 1.94%   2.18 / 1.94%
skew at SS                 45.8 ps        41.3 ps        51.7 ps        38.7 ps
hold buffers               3,288          3,080          3,049          3,568
SLVT cells                 608            361            823            601
idle against full load     4.69%          4.49%          3.97%          3.74%
views, largest at SS       7.6 ps         7.4 ps         7.4 ps         7.4 ps
mutants, default draw      29/30, 18/20   28/30, 18/20   29/30, 19/20   29/30, 19/20
========================== ============== ============== ============== ==============

Every figure stays inside its limit and its goal. The two-lane block keeps
release 1.1's goals with 28.0 ps of setup, 231.7 um2 of area, 0.049 mW of
power and 920 hold buffers to spare, where 2.0 had 0.10 mW of power to
spare. The setup slack went to the spares' first layout and the larger
leaf clusters (see rel6 above). The leaf clusters also shortened the
tree and cut the skew in both designs. The derivative's 519 more hold
buffers, 936 more routed cells and 63 um2 more area, and the two-lane
block's 247 fewer SLVT cells, were not traced. The two-lane default draw's
new survivor 3 is described in the mutant record.

Not run or not judged
---------------------

The release run made no mutant probe beyond the default draw. The probes
with seeds 2 and 3 ran on both lane counts on ``c2dc8fa``, whose RTL equals
``f26d5e7``'s. ``make rates-check``, ``make clock-stop``, the unit benches
and the model's tests are CI steps and ran in ``ci24`` and ``ci25``, not
in the release run. The sign-off command's DRC ran on the windows that it
draws (59 of 294 and 66 of 330), not on the whole die. No metal-only change
was tried on the spare cells.
