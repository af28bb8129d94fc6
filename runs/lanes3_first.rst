Release 2.0: the three-lane derivative's first full pass
========================================================

The derivative is the folded RTL with ``GE_LANES`` defined as 3 (commit
``8cec8bd``), built by the same stage scripts as the two-lane block from
its own outline and settings in ``flow/geometry_engine_lanes3``. Each
command below ran with ``DESIGN=geometry_engine_lanes3 THREADS=4`` into
``build/lanes3``.

Run l3syn1: synthesis
---------------------

``make synth`` with ``LANES=3`` gave 62,636 cells and 9,816 um2, 0.2% over
the 62,500 that the derivative's limits plan. The count by unit is in the
specification's section "Three-lane derivative". ``u_tnl`` grew by 7,994
cells and the whole block by 7,945 against the two-lane synthesis of the
same RTL, because each lane keeps its own vertex, accumulator, light and
result registers beside its FMA. Synthesis estimated the clock missed by
28 ps (two lanes: 20 ps), on the reset-to-``vout_valid`` path that the
layout's port buffer mends in both designs.

Run l3pl1: outline and placement
--------------------------------

The floorplan counted 10,941 um2 of cells at scan size and 5,170 um2 of
macros, so 54% needs a core of 29,834 um2. The die of 216.864 x 144.72 um
is the smallest on the macro grid within 1% of 3:2 whose core holds that
(212.544 x 140.40 um, 54.0%). An exact 3:2 die on that grid was first
tried at 220.32 x 146.88 um, where the floorplan read 52.3%.

Placement met setup with the scan flops, clock gates, 5% OCV and 40 ps of
uncertainty, far from the -62 ps that the step allows::

   Scan flops: 15434, reset synchroniser first stages: {u_ctrl.u_axi_reset.stage$_DFF_P_} {u_ctrl.u_core_reset.stage$_DFF_P_}
   place: WNS 41.8 ps, TNS 0.0 ps at SS
   check_floorplan: 17 passed, 0 failed
   PASS utilisation: 54.5% as placement starts, target 54% +-2

The sign-off command's early check of the placed DEF passed its five
checks (lock, placement, exceptions, constrained, sdc), with 68,908 timed
endpoints. The design review's rows 47 to 53 were written against this
placement's plan, and none needed a change of RTL.

Runs l3fin1 and l3fin2: to GDS
------------------------------

``l3fin1`` took the scripts of ``0e29114`` to GDS: setup +54.5 ps at SS
and hold +8.1 ps at FF by the flow's extraction, 3,039 hold buffers and a
skew of 51.4 ps at SS. The store's gate hung 7.0 ps after the target there,
so the two-lane block's store gate fault did not show in this design.
``l3fin2`` rebuilt it with the two changes that the two-lane rebuild
brought into the shared scripts (``45dcec9``: the store gate's slowdown
rule and setup repair to 30 ps), and that is the layout that the rest of
this record judges::

   cts: setup WNS 66.0 ps, TNS 0.0 ps at SS; hold WNS 6.8 ps, TNS 0.0 ps at FF
   groute_repair: setup WNS 67.7 ps, TNS 0.0 ps at SS; hold WNS 5.0 ps, TNS 0.0 ps at FF
   final: setup WNS 69.0 ps, TNS 0.0 ps at SS; hold WNS 8.1 ps, TNS 0.0 ps at FF

The worst path runs from ``u_tnl.write_lane[1]`` into the lanes' write
queue. The store's operand register fans out to the three lanes with
168.7 ps to spare at SS with 5% OCV (``u_tnl.constant_word`` to
``u_tnl.g_lane[2].u_lane.s1_sticky``, read on the extracted layout), which
the design review's row 52 asked to see.

The project's checks
--------------------

============================================ ===========================================================
check                                        ``l3fin2``
============================================ ===========================================================
floorplan check                              17 of 17 passed, 54.5% as placement starts
four-state reset                             0 unknown, RTL and synthesized netlist
scan chains, tree stage and final netlists   16 chains of 964 or 965 flops, 1 lockup latch, traced and
                                             flushed
skew SS / TT / FF                            51.4 / 38.1 / 30.7 ps (limit 80)
hold buffers                                 3,039 (limit 4,000)
SLVT share, routed                           754 of 70,786 standard cells (1.07%)
approved cells                               none outside the list
full-load and idle standard-cell power, SS   15.96 mW and 0.631 mW, idle 3.95% (limit 15%)
views read back                              within 15.8, 8.3 and 3.8 ps; scan view equal to the chains
============================================ ===========================================================

Sign-off
--------

The whole sign-off run on ``l3fin2`` (``sign12``, commit ``091eb9e``)
passed 28 checks and ended in an error on the record, because ``runs/signoff.csv``
had no row for the derivative yet::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for geometry_engine_lanes3: run once with --record, and commit it
   SIGNOFF FAIL geometry_engine_lanes3 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

After the new bench cases were merged, the run was repeated with
``--record`` (``sign14``, commit ``e453832``), which wrote the rows::

   PASS  mutants      2 of 2 items passed, 455 s
   PASS  ir           2 of 2 items passed, 1106 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_mvertices_per_s=80 bench_cycles=15125 synth_cells=62636 die_area_um2=31385 core_area_um2=29841 cell_area_um2=11712 wire_length_um=5.4051e+05 power_mw=100.79 period_ns=1.25 setup_slack_ns=0.081502 hold_slack_ns=0.007433 timed_endpoints=68908 exceptions=12 excepted_endpoints=8 max_delays_ns=13.75
   SIGNOFF PASS geometry_engine_lanes3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals are the bench's 80.0 M vertices/s against 75.0 and the die area
of 31,385 um2 within 31,384 to 31,385. Setup was +81.5 ps at SS and hold
+7.4 ps at FF (shift mode +4.51 ns and +7.4 ps). The workload drew
100.79 mW with the memories' stated power, against the review's estimate
of 113 mW, and the static drop was 2.18% on VDD and 1.94% on VSS, at a
cache macro as in the two-lane block, under the 2.7% that would have
called for straps over the lanes (design review row 49). Mutants were
29 of 30 and 19 of 20, with survivors 13 and 111 in older logic, and
coverage 99.4% of lines and 98.4% of branches.

Nothing of the derivative is pending. Not run: ``make release``, and a
second build of the derivative.

A clean build of the derivative
-------------------------------

After CI (run ``ci19``), ``make final`` for both designs on that clean
clone rebuilt the two-lane ``final.def`` byte for byte, but stopped the
derivative at the route stage::

   stamp: route left no build/lanes3/layout/reports/route.congestion.rpt

The router writes its congestion report only when some gcell edge ends
over its reserve. The derivative's global route ends with none (the final
congestion report's total is 0), the stage's outputs name the report, and
the working build had passed only because ``l3fin1`` had left one there.
The route stage now writes the report in every case. While that change was
being run, a second fault showed: the route stage also saved ``final.odb``
and ``final.def``, and when its database came out unchanged the ECO stage's
stamp did not run it again, so ``final.def`` was left holding the routed
design without the ECO's buffers. The route stage no longer saves the final
stage (``081340f``), the ECO stage was run again, and both ``final.def``
files are again those that ``sign13`` and ``sign14`` signed off. The clean
clone then built the derivative's ``final.def`` byte for byte too; its GDS
differs only in the date fields of its records.
