Release 2.2 build
=================

Release 2.2 was built from a clean checkout as the earlier releases were
(`Release 1.0 build <release.rst>`_): both base designs and both ECO levels
in one run, with the project's checks of every level and the sign-off
command at its release bars.

Run rec22: the record of the ECO levels
---------------------------------------

The sign-off command's ``record`` check compares each level's figures
with ``runs/signoff.csv``, which had no rows for the ECO levels, and the
first whole sign-off run of the two-lane level on a working layout
(``sign2e``) failed on it. The record was written by ``--record`` on the
working ECO layouts, in two runs each, ``--only
bench,slack,power,placement,routing,size`` and ``--only
constrained,exceptions``, and committed as ``1203e89`` and ``2927fcb``.
Those layouts were built by ``make eco`` from the same inputs as the
release run's, and their ``final.def`` files have the same MD5 as
``rel8``'s (``8c10b9665b76`` and ``d5fa6bae3d26``).

Run rel8: the release
---------------------

Run ``rel8`` was ``make release THREADS=4`` on a clean clone of
``6784e9c`` beside the locked copy, with ``build`` linked to an empty
folder, from 19:24 to 22:12 (2 hours 48 minutes; make exited 2, since two levels failed). The release target runs each
level's build and checks beside the sign-off run of the level before, two
make jobs in all, so one sign-off ran at a time. Before each ECO level's
sign-off started, the clone was fast-forwarded, to ``1203e89`` at 20:27 and
to ``2927fcb`` at 20:53, which add only the record rows and a tool note;
no stage ran again. The steps, from the run's log::

   19:24:38 checks of two start
   19:53:44 sign-off of two start
   19:53:44 checks of two_eco start
   20:17:03 sign-off of two exit 0
   20:30:15 sign-off of two_eco start
   20:30:15 checks of three start
   20:54:39 sign-off of two_eco exit 1
   21:12:14 sign-off of three start
   21:12:14 checks of three_eco start
   21:34:28 sign-off of three exit 0
   21:49:21 checks of three_eco exit 0
   21:49:21 sign-off of three_eco start
   22:12:49 sign-off of three_eco exit 1

The verdicts::

   SIGNOFF PASS geometry_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL geometry_engine_revision_id (not signed off): 29 passed; failed: frozen; not applicable: antenna,
     rebuilt, levels, faults
   SIGNOFF PASS geometry_engine_lanes3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL geometry_engine_lanes3_revision_id (not signed off): 29 passed; failed: frozen; not applicable:
     antenna, rebuilt, levels, faults

The lock passed 2 of 2 in every run. The ECO levels failed one item, the
same in both::

   FAIL  frozen       12 of 13 items passed, 495 s
           fail layer/M1: 10 changes: eco22_core_rdata0_d (VIA12 new at 139.887 133.227), eco22_core_rdata9_d
           (VIA12 new at 137.673 133.299), eco22_core_rdata9_n (VIA12 new at 136.485 133.299), ... [open: tool:
           the frozen check files every new V1 via (VIA12) under M1, ...]

Each new V1 via has an M1 enclosure of 18 by 22 nm, which lies inside the
M1 pin of the cell that it lands on. The M1 layer of the GDS XOR against
2.1 has no difference in either design, so the M1 mask is 2.1's. A spare's
output pin has no via in 2.1, and the router starts on M2, so every used
output needs one; no change on these spares can pass the item. It stands
in ``signoff/pending`` with a ``tool:`` reason, which makes a run without
the release bars SIGNOFF OPEN, and the release bars, which allow nothing
open, fail it. Every other item of the check passed::

   pass base_layers: 0 changes       pass clock_tree: 0 changes     pass ports: 0 changes
   pass pins: 0 changes              pass pin_order: 0 changes      pass outline: 0 changes
   pass layer/V7, V8, V9, M8, M9: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=10

and the goals (11 of 11 in the two-lane level) held the cell figures at 0
and the nets rerouted at the map's 10 (13 in the derivative).

The project's checks
--------------------

Each line is the step's own verdict in the release run's log, for the two
base designs and the two ECO levels (every step exited 0):

================================= ============= ============= ============= =============
check                             two lanes     two, ECO      three lanes   three, ECO
================================= ============= ============= ============= =============
``final.def`` MD5                 51fad8ef687c  8c10b9665b76  51459ce1af6f  d5fa6bae3d26
floorplan check                   22 of 22      23 of 23      22 of 22      23 of 23
spares in use (``spares_used``)   --            5             --            7
four-state, RTL and netlist       pass          pass          pass          pass
scan shift, tree stage and final  16 of 16 each --, 16 of 16  16 of 16 each --, 16 of 16
routed netlist against the RTL    --            equivalent    --            equivalent
layers that differ from 2.1       --            V1 M2 V2 M3   --            V1 V2 V3 M2
                                                                            M3 M4
held layers that differ           --            none          --            none
skew at SS, TT, FF                41.3, 30.6,   41.3, 30.6,   38.7, 25.2,   38.7, 25.2,
                                  28.5 ps       28.5 ps       20.7 ps       20.7 ps
views read back, SS, TT, FF       7.4, 4.7,     7.4, 4.7,     7.4, 4.7,     7.4, 4.7,
                                  3.4 ps        3.4 ps        3.4 ps        3.4 ps
hold buffers                      3,080         3,080         3,568         3,568
SLVT share                        0.58%         0.58%         0.84%         0.84%
cells outside the approved list   0             0             0             0
idle power, share of full load    4.49%         4.49%         3.74%         3.74%
================================= ============= ============= ============= =============

The ECO levels' floorplan check runs on the ECO's DEF with the spares in
use named, and lists the spares left in each cluster: ``c19`` keeps 9 of
14 in the two-lane block and 7 in the derivative, and every other cluster
14. The equivalence proof is ``make eco-eq`` (the routed ECO netlist
against the patched RTL, taps, fill and decaps dropped), which took under
a minute for each design.

Against release 2.1
-------------------

The base designs' layouts are byte for byte 2.1's (``rel7``), and their
figures are 2.1's. The ECO levels against them, from the sign-off reports:

=========================  ==============  ==============  ==============  ==============
figure                     2.1 two lanes   2.2 two lanes   2.1 three       2.2 three
                                                           lanes           lanes
=========================  ==============  ==============  ==============  ==============
``ID``                     0x47450002      0x47450203      0x47450002      0x47450303
setup at SS                +52.96 ps       +52.96 ps       +77.35 ps       +77.35 ps
hold at FF                 +7.569 ps       +7.614 ps       +7.327 ps       +7.327 ps
workload power             93.6106 mW      93.6107 mW      100.679 mW      100.679 mW
standard-cell area         10,292 um2      10,292 um2      11,834 um2      11,834 um2
wire length                464,803 um      464,867 um      533,587 um      533,655 um
synthesized cells          54,504          54,368          62,823          62,810
IR drop VDD / VSS          2.27 / 2.03%    2.27 / 2.03%    2.18 / 1.94%    2.18 / 1.94%
mutants, default draw      28/30, 18/20    28/30, 18/20    29/30, 19/20    29/30, 19/20
=========================  ==============  ==============  ==============  ==============

The synthesized cell count is that of the patched RTL's synthesis, which
serves only as the ECO's reference netlist; the layout keeps 2.1's cells.
The two-lane ECO level's workload power is 0.049 mW under the 1.1 goal of
93.66 mW, as 2.1's was, and its hold at FF rose by 0.045 ps. The Liberty
models of the ECO views differ from 2.1's by at most 1.5 ps at SS in the
two-lane block (``axi_arready`` clock-to-output) and 1.4 ps in the
derivative (``axi_rdata[25]``); the LEF, the scan view and the hand-off
SDC (but for its date line) are the same.

Not run
-------

After ``rel8``, a whole sign-off run of the two-lane ECO level without the
release bars, on ``rel8``'s layout and checkout (run ``open22``, four
threads, 53 minutes with CI run ``ci27`` beside it), gave::

   SIGNOFF OPEN geometry_engine_revision_id (not signed off): 29 passed; open: frozen; not applicable: antenna,
     rebuilt, levels, faults

The same run of the derivative's ECO level was stopped after a few
minutes, for time, and gave no verdict.
No test patterns were generated for 2.2, and no flat timing of a chip
with the new views was run.
