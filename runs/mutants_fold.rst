Mutants on the folded RTL
=========================

Commit 8cec8bd folded release 1.2's non-finite report into ``rtl/``: the
clipper's ``nonfinite_reject`` pulse, ``IRQ_STATUS`` bit 2 and its enable
in the control unit, ``NONFINITE_COUNT`` and the new ``ID``. The ECO's
mutant runs had drawn no mutant into that logic with the default draw, so
we ran the sign-off command's mutant check on the folded RTL, with the
default draw and with seeds 2 and 3 as probes, on two lanes and then on the
three-lane derivative. Each survivor in the 1.2 logic got a new bench case.
Three lanes showed two survivors of their own, one in the default draw and
one in seed 2, which got a case too. A draw added to that case also catches
one of seed 2's survivors on two lanes.

The commands, from the root of the clone, one at a time::

   signoff run signoff/geometry_engine.toml --only mutants -j 4
   signoff run signoff/geometry_engine.toml --only mutants -j 4 --seed 2
   signoff run signoff/geometry_engine.toml --only mutants -j 4 --seed 3
   signoff run signoff/geometry_engine_lanes3.toml --only lock,design,bench,coverage,mutants -j 4
   signoff run signoff/geometry_engine_lanes3.toml --only mutants -j 4 --seed 2
   signoff run signoff/geometry_engine_lanes3.toml --only mutants -j 4 --seed 3

Every run empties its output folder, so ``mutants.csv`` and the survivors'
logs were copied aside after each. Neither the RTL, the locked bench nor
the locked case files changed, and ``signoff lock`` passes on every commit
below.

Two lanes on the fold
---------------------

============ ============== ================ ===========================
draw         all            control logic    verdict of the check
============ ============== ================ ===========================
default      29 of 30       18 of 20         pass
seed 2       25 of 30       15 of 20         fail (all below 85%)
seed 3       28 of 30       17 of 20         pass
============ ============== ================ ===========================

The default draw now puts two mutants into the 1.2 logic. Number 95 holds
``fetch[298] & plane_enable[1]`` at 1 in the clipper's collected term and is
caught by ``axi``, and number 104 holds the control unit's register gate
enable at 1 and was proved equivalent. Seed 2 draws numbers 90
(``hold_to_emitter`` inverted in ``nonfinite_reject``) and 106 (bit 7 of
``NONFINITE_COUNT`` held in its increment), both caught. Seed 3 left two
survivors that touch the release 1.2 registers.

====== ======= ========= ============================================================== ==========
seed   number  draw      place and change                                               logic
====== ======= ========= ============================================================== ==========
def.   13      all       clock_gate.sv:9, ``u_clip_gate.en`` stuck at 1                 older
def.   110     control   geometry_engine.sv:154, ``clip_busy | tri_valid |              older
                         lane_grant`` stuck at 1 in ``clip_enable``
def.   111     control   clipper.sv:755, a constant bit of the ``positive_a``           older
                         write select inverted
2      9       all       geometry_engine.sv:146, ``scan_en`` inverted in the            older
                         register gate's ``test_en``
2      11      all       tnl_schedule_pkg.sv:21, ``lights_clamped[1]`` inverted         older
                         in the 0-light slot count, in ``fetch_last``
2      21      all       fp_reciprocal.sv:98, ``fraction_in[18]`` stuck at 1 in         older
                         the clipper's divider stage 12
2      26      all       control.sv:342, ``viewport_read[222]`` stuck at 1              older
2      27      all       fma_lane.sv:101, lane 1 ``product_inf`` stuck at 0 in          older
                         ``infinite``
2      92      control   control.sv:267, ``rst_axi`` stuck at 0 in                      older
                         ``axi_arready``
2      93      control   vertex_cache.sv:444, ``queue_pop & queue_live[0]``             older
                         stuck at 1 in ``clip_slots``
2      96      control   control.sv:157, ``axi_arvalid`` stuck at 1 in                  older
                         ``wready_q``
2      98      control   geometry_engine.sv:153, ``miss_valid`` stuck at 1 in           older
                         ``tnl_enable``
2      108     control   geometry_engine.sv:154, ``clip_enable`` stuck at 1             older
3      18      all       clipper.sv:283, ``code_not_finite`` stuck at 0 in              1.2
                         ``if (fetch_valid)``
3      23      all       control.sv:175, ``axi_state[1]`` inverted in the               older
                         ``AXI_WRITE_ADDRESS`` match, in ``request_word``
3      104     control   transform_light.sv:622, ``!wr_valid`` stuck at 1 in            older
                         ``empty``
3      108     control   clipper.sv:593, the ``CLIP_PLANE`` match stuck at 1 in         older
                         ``read_index``
3      110     control   control.sv:209, ``request_word == WORD_IRQ_ENABLE``            older, on
                         stuck at 0, in ``rresp_q``                                     the enable
====== ======= ========= ============================================================== ==========

Seed 2 gives the same 25 of 30 as before the fold, and its survivors are
all in older logic. Seed 3's number 18 is the survivor in the 1.2 logic
that the ECO's probe had also left.

Why 18 and 110 survived
-----------------------

Mutant 18 clears ``code_not_finite`` in every cycle without ``fetch_valid``,
that is, as soon as a loaded triangle waits in ``LOAD_HOLD``. A non-finite
triangle that does not end its draw leaves the hold in its first cycle as
``hold_drop``, so nothing changes. One that ends its draw must wait for a
free emitter, and only then does the mutant act. As we read the locked
cases, each draw-ending non-finite triangle follows a triangle that needs
new vertices from the lanes or one that was dropped without the emitter,
so the emitter is free when it arrives. With the flag gone, a waiting
triangle loses its rejection and its count.

Mutant 110 changes only ``rresp_q``. An ``IRQ_ENABLE`` access no longer
writes ``OKAY`` into it, so a read of ``IRQ_ENABLE`` returns whatever
response came before. In the locked cases an ``IRQ_ENABLE`` read never
follows a SLVERR response directly. The decode itself is older than 1.2,
but it answers every access to the enable of bit 2, so we gave it a test
along with 18.

The new cases
-------------

``nonfinite_held`` (seed 115 of ``model/gen_cases.py``) ends each of 30
draws with a non-finite triangle made only of cached vertices, behind a
clipped or an accepted triangle, for each kind (NaN, +inf, -inf, and
infinite distances to user planes 0 and 1) and each vertex position. The
count is read after the draws. Each access to ``IRQ_ENABLE`` in the case
follows a SLVERR response. The case joins the run of ``special``,
``nonfinite`` and ``shared_edge`` in both design files.

``infinite_normals`` (seed 116) gives every vertex one infinite normal
component, so that each lane adds finite products to an infinite dot
product. It joins the ``lights`` run in both design files. It answers the
three-lane survivor below. Its third draw, added afterwards, has a light
whose direction components are 2^-126. A lane that took an infinite
component for 2^128 would then give a small finite product and color, which
is what seed 2's survivor 27 does in lane 1. The fourth draw turns this
round, with an infinite light direction and normal components near
2^-126, for the three-lane seed 2 survivor 21, which reads an infinite
light component in lane 2 as 2^128.

Each mutant was applied by hand to a copy of the RTL outside the
repository, and the bench, built with Verilator as the sign-off command
builds it, was run on the new case. The 12 locked runs also ran on the
two-lane copies of 18, 110 and 27 and on the three-lane copies of 31 and
21, and all of them pass. The new case fails on every copy:

========== ====== ==============================================================
mutant     lanes  first failing line of the new case
========== ====== ==============================================================
18         2, 3   ``BENCH FAIL output beat 210 of epoch 0 differs from the
                  expect file``: a marker was expected and a vertex with
                  1/w = 0.25 came, the infinite user-plane vertex
110        2, 3   ``BENCH FAIL read of 0x010: rresp 10, expected 00``
31 (3 l.)  3      ``BENCH FAIL output beat 31 of epoch 0 differs from the
                  expect file``: rgba ``1947309a`` for ``191c0e1f`` (default
                  draw of three lanes)
27 (s. 2)  2      ``BENCH FAIL output beat 157 of epoch 0 differs from the
                  expect file``: rgba ``3f274832`` for ``3f4bbdd1``, in the
                  third draw
21 (3 l.)  3      ``BENCH FAIL output beat 229 of epoch 0 differs from the
                  expect file``: rgba ``bec75d25`` for ``bec7855d``, in the
                  fourth draw (seed 2 of three lanes)
========== ====== ==============================================================

For 18 the copy adds an ``else`` that clears ``code_not_finite`` to the
``if (fetch_valid)`` of the clipper's loader. We took the mutant to be that
hold input of the ``if``, since the other reading, ``code_not_finite``
dropped from the OR inside it, already fails five of the locked runs on a
count read. For 110 the copy drops ``rresp_q <= RESP_OKAY`` from the
``IRQ_ENABLE`` branch. For 31 lane 2 of the three-lane build alone
instantiates a copy of ``fma_lane`` whose ``inf_sign`` takes ``~c_sign``,
for 27 lane 1 of the two-lane build alone instantiates one whose
``infinite`` is ``c_inf``, and for 21 lane 2 of the three-lane build one
whose ``b_inf`` compares ``b[22:0] != 23'd0``. The check's own rerun of seed 3 then shows both
18 and 110 caught by the run that now holds ``nonfinite_held``, and the
rerun of seed 2 shows 27 caught by the ``lights`` run::

   18,all,caught,"test=special,nonfinite,shared_edge,nonfinite_held",
      "rtl/clipper.sv:283: u_clip.code_not_finite stuck at 0 in 'if (fetch_valid) begin', ..."
   110,control,caught,"test=special,nonfinite,shared_edge,nonfinite_held",
      "rtl/control.sv:209: 'request_word == WORD_IRQ_ENABLE' stuck at 0 as the condition of ..."
   27,all,caught,"test=lights,infinite_normals",
      "rtl/fma_lane.sv:101: u_tnl.g_lane[1].u_lane.product_inf stuck at 0 in 'product_inf | c_inf', ..."

Three lanes
-----------

On the three-lane design file the lock, design, bench and coverage checks
pass: bench 16 of 16 with 80.0 M vertices/s, lines 99.35% (1,385 of
1,394) and branches 98.44% (632 of 642). What coverage leaves is the
clipper's short-polygon and full-polygon branches (lines 516 to 518, 624,
629 and 705), the ``default`` arms of three state machines, the light
count clamp in ``transform_light`` and the small-exponent branch at its
line 422, and one arm of the cache's victim choice. The same figures came
before and after the new cases.

Mutant 31 is the only survivor that two lanes cannot have: it inverts
``c_sign`` in lane 2's ``inf_sign``, so an infinite addend with a finite
product keeps the wrong sign. No locked run makes lane 2 add a finite
product to an infinite sum in a way that reaches an output. Mutants 13
and 111 are the two-lane default draw's 13 and 110.

The probes on three lanes draw mostly the same places as on two. Seed 2
gave 25 of 30 and 15 of 20, and failed the bar over all modules. Its
survivors are those of two lanes, under other numbers (23 for 21, 27 for
26), and one of its own: 21 inverts the mantissa test of lane 2's
``b_inf``, so that an infinite constant operand counts as the finite
2^128. The draw numbered 27 on two lanes lies elsewhere here. Seed 3 gave
29 of 30 and 18 of 20, with survivors 22, 104 and 108, the places of two
lanes' 23, 104 and 108.

Before and after
----------------

Each pair gives the mutants caught of 30 over all modules and of 20 in
control logic. The fold's figures are from 8cec8bd as it stands. The
middle column is from b120235, which adds ``nonfinite_held``, and on three
lanes from b690ed8, which adds ``infinite_normals``. The last is from
5586626, which adds that case's third draw, except two rows: seed 3 on two
lanes ran on b690ed8, and seed 2 on three lanes on 541b14d, which adds the
fourth draw. Draws added later only add checks to the ``lights`` run, which
passes on both lane counts.

====== ======== ============== ============== ============== ==========================
lanes  draw     fold           middle         last           survivors left
====== ======== ============== ============== ============== ==========================
2      default  29/30, 18/20   29/30, 18/20   29/30, 18/20   13, 110, 111
2      seed 2   25/30, 15/20   25/30, 15/20   26/30, 15/20   9, 11, 21, 26, 92, 93, 96,
                                                             98, 108
2      seed 3   28/30, 17/20   29/30, 18/20   29/30, 18/20   23, 104, 108
3      default  28/30, 19/20   29/30, 19/20   29/30, 19/20   13, 111
3      seed 2   --             25/30, 15/20   26/30, 15/20   9, 11, 23, 27, 92, 93, 96,
                                                             98, 108
3      seed 3   --             29/30, 18/20   --             22, 104, 108
====== ======== ============== ============== ============== ==========================

The probes on three lanes were first run on 5586626 and stand in the
middle column. Seed 2 now passes the bar of 85% over all modules on both
lane counts, with 26 of 30, where it gave 25 and failed. Coverage on three
lanes stayed at 99.35% of lines and 98.44% of branches, and the three-lane
bench at 16 of 16 runs and 80.0 M vertices/s.

Open
----

No survivor in the 1.2 logic is left in these draws, and none needed a
change of the locked bench, so no bench patch is proposed. The survivors
in the last column are all in older logic and have no new test yet.
Several are clock-gate enables held open (the default draw's 13 and 110,
seed 2's 98 and 108) or the gate's test input (seed 2's 9). By the design
of the gates these should change power only, but the check did not prove
them equivalent within its time. Others need a timing corner, such as an
AXI reset that meets a read address handshake (seed 2's 92).

The bench checks draw tags only in ``resync``, ``fetch_restart`` and
``nonfinite``, so in ``nonfinite_held`` a wrong triangle shows only against
the expect file. Which of a clear of bit 2 and a rejection in the same core
cycle wins cannot be seen at the ports, and only the control unit's bench
checks it. The mutant check runs neither unit bench, and none was changed.

The survivors in the last column were taken up for release 2.0 in the run
records "Mutants in the older logic" and "Clock-gate mutants and the AXI
reset mutant".
