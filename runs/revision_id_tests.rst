Release 2.2: the revision ID, tests first
=========================================

Release 2.2 changes one register. ``ID`` reads ``0x4745`` in bits 31:16, the
lane count in bits 15:8 and the revision ``0x03`` in bits 7:0, so the
two-lane block reads ``0x47450203`` and the three-lane derivative
``0x47450303``. Release 2.1 reads ``0x47450002`` in both. The change is a
metal-only ECO on 2.1's routed layouts, so ``rtl/`` keeps the 2.1 RTL, and
the RTL, model, unit-bench and model-test changes are patches in
``eco/revision_id/``. ``make eco-src`` applies them to a copy of the sources,
and the patched model then writes that copy's bench cases for the design's
lane count. We wrote the tests from the new values first, and ran them on
2.1's RTL (``d20234c``) and on the patched copy in run rid_t1, from the
working tree on top of ``d20234c``.

The tests that read ID
----------------------

Four bench cases read ``ID``, five times in all: ``reset_core`` after its
first core reset, ``reset_axi`` after the AXI reset, ``axi`` after reset and
again after a write of 0 to ``ID``, and ``nonfinite`` after the user-plane
rejections. Five of the design file's twelve bench runs hold one of these
cases (``reset_core`` twice, the second with ``+seed=3``, ``reset_axi``,
``special,nonfinite,shared_edge,nonfinite_held`` and
``axi,viewport_readback,write_burst``). The other seven read no ``ID`` and
are left out of the test-first run. Between the lane counts the patched
model's cases differ in those five reads and nowhere else, which the
model's tests check.

Three unit benches read ``ID``. The control unit bench checks it after
reset, after a write and in the first AXI cycle after a core reset. The
status bench reads it once with the stream empty. The AXI reset bench
offers a read of ``ID`` in each of its 20 trials around the core reset's
edges (55 checks in all). Fifteen of these reads expect OKAY with the ID,
three allow that or SLVERR with data 0, and two expect SLVERR. The patch gives all three benches the lane
count from ``GE_LANES``, as the top does. It gives the control unit bench
its ``LANES`` parameter to pass to ``control`` as well.

``make eco-tests-first`` builds the testbench and these three unit benches
twice, once on a copy of the patched sources with ``rtl/*.sv`` taken back
from 2.1 and once on the patched copy, and runs the five bench runs with the
design file's plusargs. A 2.1 run counts only when it fails on an ``ID``
read that gave ``0x47450002``, and a patched run only when it passes. The
target exits 0 only when all 16 runs of the lane count do so.

Results
-------

============================ ================= ================= ================= =================
run                          2 lanes, 2.1 RTL  2 lanes, patched  3 lanes, 2.1 RTL  3 lanes, patched
============================ ================= ================= ================= =================
bench, 5 runs reading ID     5 fail on ID      5 pass            5 fail on ID      5 pass
``control`` unit bench       181 passed,       184 passed,       181 passed,       184 passed,
                             3 failed          0 failed          3 failed          0 failed
``status_idle``              31 passed,        32 passed,        31 passed,        32 passed,
                             1 failed          0 failed          1 failed          0 failed
``axi_core_reset``           40 passed,        55 passed,        40 passed,        55 passed,
                             15 failed         0 failed          15 failed         0 failed
``make eco-tests-first``     8 of 8 fail on ID 8 of 8 pass       8 of 8 fail on ID 8 of 8 pass
============================ ================= ================= ================= =================

The target exited 0 for both lane counts, in 172 s for two lanes and 204 s
for three on 4 threads. Every 2.1 bench run stopped at its first ``ID``
read, for example on three lanes::

   release21  bench test=reset_core        fails on ID, as expected: BENCH FAIL read of 0x000:
              data 47450002, expected 47450303 under mask ffffffff

and every failed unit check on 2.1 was an ``ID`` read::

   FAIL ID: rresp 00 data 47450002 (expected 47450303)
   FAIL ID ignores writes: rresp 00 data 47450002 (expected 47450303)
   FAIL ID read in the first cycle after the core reset: rresp 00 data 47450002 (expected 47450303)
   FAIL read of ID gives 47450002 (00)
   FAIL trial 3, assertion with a clk_axi edge, offset 1: ... response OKAY, rdata 47450002 at 379;
        expected OKAY, the ID

The patched model's tests (36) fail 5 tests on 2.1's model. One fails on the
value (``1195704322 != 1195704835``, 0x47450002 against 0x47450203), and four
end in errors, because 2.1's ``Engine`` takes no lane count and
``gen_cases`` has no ``LANES``. On the patched copy all 36 pass for both lane
counts (``make eco-model-test``), and ``make eco-unit`` gives 271 passed, 0
failed for both.

The commands, each with ``BUILD`` set to a build folder of its own::

   make eco-tests-first THREADS=4
   make eco-tests-first THREADS=4 DESIGN=geometry_engine_lanes3
   make eco-model-test eco-unit THREADS=4
   make eco-model-test eco-unit THREADS=4 DESIGN=geometry_engine_lanes3

Seen to fail
------------

- ``tests_first.sh`` with the patched RTL as 2.1's: 0 of 8 runs fail on ID,
  exit 1. The control unit bench then passes even with
  ``CONTROL_WITHOUT_LANES``, since the patched ``LANES`` defaults to 2.
- ``tests_first.sh`` with 2.1's RTL in the patched copy: 0 of 8 pass, exit 1.
  The five bench runs fail on ``ID``, the control unit bench fails to build
  and the other two fail on ``ID``.
- the model's tests in the three-lane copy without ``GE_LANES=3``: the test
  of the current cases fails on ``axi.script.hex`` (``47450303`` written,
  ``47450203`` built).
- ``make eco-function`` with ``ECO_SRC`` outside the folder that the design
  file names: the target stops before the sign-off command.

What is weak or not run
-----------------------

- 2.1's ``control`` has no ``LANES`` parameter, and the simulator stops on a
  parameter that a module lacks (``PINNOTFOUND``). The 2.1 build of the
  control unit bench therefore defines ``CONTROL_WITHOUT_LANES`` and
  instantiates the unit without it. The 2.1 and patched runs differ in that
  line.
- The testbench stops at its first failure, so each 2.1 run shows one
  ``ID`` read. The second read in ``axi`` and the cases after ``nonfinite``
  in its run were not reached on 2.1.
- The unit benches expect ``0x47450303`` for ``GE_LANES`` 3 and
  ``0x47450203`` for any other value, so only the two designs' lane counts
  are checked.
- The locked ``tests/cases`` can hold the cases of one lane count. When 2.2
  is folded into the tree, the three-lane design file needs cases of its
  own, and the clock-stop runs, which read the locked cases, need the new
  ``ID`` as well.
- Not run on 2.1: the seven bench runs that read no ``ID``. On the patched
  copy all twelve runs pass in the sign-off command's bench check, run
  rid_f1 (``make eco-function``, lock 2 of 2, design 14 of 14, bench 16 of
  16 on both lane counts).
- Not run on the patched copy: the unit benches that the patch leaves as
  they are, coverage, mutants and the netlist simulations.
- The interface page and the design page still give ``0x47450002`` and say
  that software cannot read the lane count.
