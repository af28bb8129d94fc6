Release 2.0 build
=================

Release 2.0 was built once from a clean checkout, as for the earlier
releases (`Release 1.0 build <release.rst>`_). Run ``rel5``::

   git clone <repository> rel5 && cd rel5          # commit 76da827
   ln -s /var/cache/geometry_engine/rel5_build build   # an empty folder
   make release THREADS=4

``make release`` runs ``make signoff SIGNOFF_FLAGS=--release``, which takes
the two-lane block and then the three-lane derivative through the
restricted libraries, synthesis, every layout stage to GDS with the ECO
rounds, the floorplan check, the four-state check, the scan shift
simulations, the cell usage of the placed and of the routed netlist, the
skew, the hand-off views and their read-back, the hold-buffer split, idle
power on the routed netlist, and last the sign-off command's release run
of that design. It started at 06:57 and took 2 hours 8 minutes 33 seconds of wall time on
four threads; make exited 0. This is the first ``make signoff`` as one
command from a clean checkout, and the derivative's second build.

For most of the run other work shared the machine: CI on a clean clone of
``28d16c4`` (run ``ci21``, 14 threads for 26 minutes) and the project's
own short runs. The layouts do not depend on that, since every stage runs
on a fixed thread count.

Sign-off
--------

The two-lane block, ``signoff run signoff/geometry_engine.toml -D
layout=build/layout --release``::

   PASS  placement    4 of 4 items passed, 63 s
   PASS  bench        16 of 16 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 154 s
   PASS  slack        36 of 36 items passed, 387 s
   PASS  lvs          7 of 7 items passed, 618 s
   PASS  power        4 of 4 items passed, 762 s
   PASS  gatesim      24 of 24 items passed, 866 s
   PASS  ir           2 of 2 items passed, 954 s
   PASS  drc          3 of 3 items passed, 1063 s
   PASS  mutants      2 of 2 items passed, 1097 s
   PASS  rtl          7 of 7 items passed, 1425 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_mvertices_per_s=53.4 bench_cycles=21124 synth_cells=54691 die_area_um2=28665
            core_area_um2=27191 cell_area_um2=10284 wire_length_um=4.6426e+05 power_mw=93.558
            period_ns=1.25 setup_slack_ns=0.07703 hold_slack_ns=0.007362 timed_endpoints=60082
            exceptions=12 excepted_endpoints=8 max_delays_ns=13.75
   SIGNOFF PASS geometry_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The derivative, ``signoff run signoff/geometry_engine_lanes3.toml -D
layout=build/lanes3/layout --release``::

   PASS  placement    4 of 4 items passed, 65 s
   PASS  bench        16 of 16 items passed, 94 s
   PASS  coverage     3 of 3 items passed, 161 s
   PASS  slack        36 of 36 items passed, 364 s
   PASS  mutants      2 of 2 items passed, 482 s
   PASS  lvs          7 of 7 items passed, 649 s
   PASS  power        4 of 4 items passed, 920 s
   PASS  gatesim      24 of 24 items passed, 926 s
   PASS  drc          3 of 3 items passed, 1131 s
   PASS  ir           2 of 2 items passed, 1163 s
   PASS  rtl          7 of 7 items passed, 1324 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_mvertices_per_s=80 bench_cycles=15125 synth_cells=62636 die_area_um2=31385
            core_area_um2=29841 cell_area_um2=11771 wire_length_um=5.4144e+05 power_mw=100.83
            period_ns=1.25 setup_slack_ns=0.087608 hold_slack_ns=0.00697 timed_endpoints=68908
            exceptions=12 excepted_endpoints=8 max_delays_ns=13.75
   SIGNOFF PASS geometry_engine_lanes3: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lines above are a selection; every other check passed as well
(``size``, ``structure``, ``design``, ``grid``, ``macros``, ``crossings``,
``parasitics``, ``electrical``, ``corners``, ``equiv``, ``routing``,
``exceptions``, ``clocks``, ``constrained``, ``sdc``). The release bars
compare the figures with ``runs/signoff.csv``, whose rows ``sign13`` and
``sign14`` wrote, and allow nothing open.

The lock check read N/A in both, because the clone stood in a folder with
no locked copy beside it. We ran the lock on a clone of ``76da827`` placed
beside the locked copy (run ``lock20``)::

   signoff lock                                               LOCK PASS, 0 of 32 locked files missing or changed
   signoff run signoff/geometry_engine.toml --only lock         PASS  lock  3 of 3 items passed
   signoff run signoff/geometry_engine_lanes3.toml --only lock  PASS  lock  3 of 3 items passed

The project's checks
--------------------

Each line is the step's own verdict in the release run's log, or its
report in the build folder.

========================== ================================== ==================================
check                      two lanes                          three lanes
========================== ================================== ==================================
floorplan check            17 of 17, 54.6% as placement       17 of 17, 54.5%
                           starts
four-state reset           0 unknown, RTL and netlist         0 unknown, RTL and netlist
scan chains and flush      16 chains of 835 or 836 flops,     16 chains of 964 or 965 flops,
                           1 lockup latch, tree stage and     1 lockup latch, tree stage and
                           final netlist                      final netlist
skew SS, TT, FF            45.8, 34.5, 29.6 ps                51.7, 38.0, 30.5 ps
views read back            within 7.6, 4.8, 3.4 ps            within 7.4, 4.7, 3.5 ps
routed standard cells      62,457, SLVT 608 (0.97%),          70,990, SLVT 823 (1.16%),
                           none outside the approved list     none outside the approved list
hold buffers               3,288                              3,049
idle against full load     4.69% (0.545 of 11.61 mW)          3.97% (0.637 of 16.02 mW)
========================== ================================== ==================================

Each ``final.def`` is byte for byte the working layout on which the
project's checks and a partial sign-off had run before the release commit
(``two5``, MD5 ``13c2842b3e2e``, and ``l3c``, MD5 ``f035f752c6bd``), so
the runs ``q_two5`` and ``q_l3c`` in `Scan inputs far from their buffers
<scan_input_edge.rst>`_ timed the same layouts.

Against the first pass
----------------------

The first pass signed off the layouts ``two3`` (run ``sign13``) and
``l3fin2`` (run ``sign14``). The release layouts differ from them by the
tree stage's port buffers on seven (two lanes) and eight (three lanes)
scan inputs and what the later repairs did around them.

========================== ========================= ========================= ========================= =========================
figure                     two lanes, ``sign13``     two lanes, ``rel5``       three lanes, ``sign14``   three lanes, ``rel5``
========================== ========================= ========================= ========================= =========================
setup at SS                +86.4 ps                  +77.0 ps                  +81.5 ps                  +87.6 ps
hold at FF                 +6.8 ps                   +7.4 ps                   +7.4 ps                   +7.0 ps
standard-cell area         10,272 um2                10,284 um2                11,712 um2                11,771 um2
workload power             93.55 mW                  93.56 mW                  100.79 mW                 100.83 mW
IR drop VDD / VSS          2.27 / 2.03%              2.27 / 2.03%              2.18 / 1.94%              2.18 / 1.94%
skew at SS                 44.6 ps                   45.8 ps                   51.4 ps                   51.7 ps
hold buffers               3,296                     3,288                     3,039                     3,049
routed standard cells      62,465                    62,457                    70,786                    70,990
SLVT cells                 560                       608                       754                       823
idle against full load     4.74%                     4.69%                     3.95%                     3.97%
views, largest at SS       24.4 ps                   7.6 ps                    15.8 ps                   7.4 ps
========================== ========================= ========================= ========================= =========================

Setup at SS moved by 9.4 ps on two lanes and 6.1 ps on three. The worst
setup paths of ``rel5`` lie inside the transform unit (two lanes) and the
clipper's divider (three lanes), away from the scan inputs, so we take the
moves for other choices of the repairs after the tree, and did not trace
them. Nor did we trace the derivative's 204 more routed cells and 69 more
SLVT cells. No figure came near a limit or a goal:
the nearest is the two-lane workload power, 0.10 mW under its goal of
93.66 mW.

Not run or not judged
---------------------

The release run made no mutant probe. The probes with seeds 2 and 3 ran on
both lane counts on the commit that added the last cases, whose RTL, bench
and cases equal ``76da827``'s (run record "Mutants in the older logic").
``make rates-check``, the unit benches and the model's tests are CI steps
and ran in ``ci21``, not in the release run. The sign-off command's DRC
ran on the windows that it draws, not on the whole die.
