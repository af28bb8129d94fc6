Release 2.3 build
=================

Release 2.3 was built from a clean checkout as the earlier releases were
(`Release 1.0 build <release.rst>`_): both designs in one run, with the
project's checks of each and the sign-off command at its release bars.
Release 2.2's ECO levels are no longer part of the build.

Runs sign23a and sign23b: the record
------------------------------------

The new layouts move the sign-off figures by more than the record check
allows (two-lane setup slack from +53.0 to +89.5 ps, 2% of the period
being 25 ps), so the record was written first. Working layouts
``lay23a`` and ``lay23b`` were built by ``make checks-design`` from the
RTL of ``1968270``, and whole sign-off runs with ``--record`` on them gave
SIGNOFF PASS for both designs (28 passed, ``record`` not compared). The
rows were committed as ``f04fc12`` and ``aa1808f``.

Run rel9: the release
---------------------

Run ``rel9`` was ``make release THREADS=4`` on a clean clone of
``771bb74`` beside the locked copy, with ``build`` linked to an empty
folder, from 04:54 to 06:25 (1 hour 31 minutes; make exited 0). The release
target builds the derivative and runs its checks beside the two-lane
block's sign-off run, two make jobs in all, so one sign-off ran at a time.
At 05:15, during the two-lane build and before either sign-off run, the
clone was fast-forwarded to ``aa1808f``, which adds only the derivative's
record rows, so no stage ran again. CI run ``ci28`` ran beside it from
05:27 to 05:48. The steps, from the run's log::

   04:54:36 checks of two start
   05:26:59 checks of two exit 0
   05:26:59 sign-off of two start
   05:26:59 checks of three start
   05:47:56 sign-off of two exit 0
   06:06:35 sign-off of three start
   06:25:03 sign-off of three exit 0

The verdicts::

   SIGNOFF PASS geometry_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS geometry_engine_lanes3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock passed 3 of 3 in both runs, and ``record`` 17 of 17.

The project's checks
--------------------

Each line is the step's own verdict in the release run's log (every step
exited 0):

================================= ================ ================
check                             two lanes        three lanes
================================= ================ ================
``final.def`` MD5                 f2f437a250e7     ae8d3947fc6f
floorplan check                   22 of 22         22 of 22
four-state, RTL and netlist       pass             pass
scan shift, tree stage and final  16 of 16 each    16 of 16 each
skew at SS, TT, FF                49.8, 35.8,      52.0, 36.3,
                                  29.7 ps          28.7 ps
views read back, SS, TT, FF       7.4, 4.7,        7.5, 4.7,
                                  3.4 ps           3.4 ps
hold buffers                      2,971            2,668
SLVT share                        0.72%            0.86%
cells outside the approved list   0                0
idle power, share of full load    4.66%            3.69%
================================= ================ ================

Both ``final.def`` files have the MD5 of the working layouts ``lay23a``
and ``lay23b``, and the sign-off figures equal those of ``sign23a`` and
``sign23b``.

Against release 2.2
-------------------

Release 2.2's figures are those of its ECO levels in ``rel8``, on 2.1's
layouts. From the sign-off reports:

=========================  ==============  ==============  ==============  ==============
figure                     2.2 two lanes   2.3 two lanes   2.2 three       2.3 three
                                                           lanes           lanes
=========================  ==============  ==============  ==============  ==============
``ID``                     0x47450203      0x47450204      0x47450303      0x47450304
setup at SS                +52.96 ps       +89.54 ps       +77.35 ps       +69.26 ps
hold at FF                 +7.614 ps       +7.932 ps       +7.327 ps       +7.272 ps
workload power             93.6107 mW      93.4664 mW      100.679 mW      100.605 mW
standard-cell area         10,292 um2      10,264 um2      11,834 um2      11,745 um2
wire length                464,867 um      459,456 um      533,655 um      498,438 um
synthesized cells          54,368          54,375          62,810          62,572
IR drop VDD / VSS          2.27 / 2.03%    2.27 / 2.03%    2.18 / 1.94%    2.18 / 1.94%
mutants, default draw      28/30, 18/20    29/30, 19/20    29/30, 19/20    29/30, 20/20
=========================  ==============  ==============  ==============  ==============

2.2's synthesized count is that of its patched RTL, which served only as
the ECO's reference. The new layouts were not steered to 2.2's: the flow
is 2.2's, and the netlist differs by the slave's two registers and their
logic, which is enough to give placement, the tree and repair other
results. The derivative's wire length fell by 7%, and its setup slack by
8 ps. Neither was traced further, since both designs meet every target.

The frozen M1 item, tried again
-------------------------------

Release 2.2's ECO levels failed only the ``frozen`` item ``layer/M1``,
which counted each new V1 via on a used spare's output as M1 wiring (a
``tool:`` row at ``f3246df``). With sign-off command version 1.6d we built
the two-lane ECO level again at ``f3246df`` (run ``f32``: ``make eco`` on a
clean clone, ``final.def`` MD5 ``8c10b9665b76`` as in ``rel8``) and ran
``--only frozen`` on it. The item still fails in the same way::

   OPEN  frozen       12 of 13 items passed, 162 s
           fail layer/M1: 10 changes: eco22_core_rdata0_d (VIA12 new at 139.887 133.227), ...

Release 2.3 has no ECO level, so the row is not in its pending list. The
spares' outputs still have no via, so the next metal-only change on these
layouts would meet the same item.
