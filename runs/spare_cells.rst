Release 2.1: spare cells
========================

Release 2.0 had no spare cells, so any fix after tape-out would have needed
every mask again. Release 2.1 places 22 clusters of spare cells in both
designs, following the specification's section "Spare cells": 14 RVT cells
of the approved list and one tie cell per cluster, 330 cells in all, fixed
before global placement. ``flow/common/spares.tcl`` does the work in the
place stage, after the scan swap, which would otherwise take the spare
flip-flops, and each design's settings give the cluster targets.

Placement
---------

We first tried the plain 6 by 3 grid over the core, each grid point moved to
the nearest free row span. The lowest grid row falls on the macro band, and
its clusters slid sideways next to others, leaving row points at the foot of
the polygon-buffer channels 59.5 um from any cluster on two lanes (a model of
the floorplan had predicted 56.5 um). The targets now put the six lowest
clusters in the band's two free bays and over the channel mouths, move two of
the middle row down over the other mouths, and place four by the AXI pins,
the status pins and the control unit's registers, where the 2.0 placement
had put them. The farthest row point, channels included, is then 44.4 um
from a cluster centre on both designs, against a reach of 45 um.

=================================== ================ ================
figure                              two lanes        three lanes
=================================== ================ ================
clusters, cells (tie cells)         22, 330 (22)     22, 330 (22)
spare share of routed cells         0.53%            0.46%
area                                45.9 um2         45.9 um2
farthest row point                  44.4 um          44.4 um
leakage at SS (sign-off power)      0.48 uW          0.48 uW
=================================== ================ ================

The spares draw no switching power, since their tie nets never move, and
their 0.48 uW is under 1% of the 0.10 mW that 2.0 left below the two-lane
power goal. The area comes from ``final.def`` and the kit's LEF sizes.

What the spares changed in the checks
-------------------------------------

- Floorplan check: five new items (``spare_clusters``, ``spare_count``,
  ``spare_ties``, ``spare_places``, ``spare_spread``), 22 of 22 passing on
  both designs. ``scan_flops`` counts 13,369 flops and leaves the 44 spare
  flops out by name.
- Scan chains: the stitcher, the chain check and the shift simulation skip
  ``spare_*`` and say how many they left out. ``make scan-shift`` and
  ``make scan-shift-final`` pass 16 of 16 with the chains of 2.0.
- Equivalence of the placed and tree-stage netlists: equivalent. The spare
  registers have no path to an output, and the checker raised nothing.
- Four-state: the spare flip-flops never see a clock edge and drive
  nothing, so no unknown reaches an output.
- Cell usage: the report lists the spares apart by cell and keeps them in
  the SLVT share and the approved-list check.
- Idle power: the spares show as leakage only, 0.5 uW.
- LVS: the sign-off command's ``lvs`` passed 7 of 7 on both designs in the
  release run ``rel7``. The 22 tie nets are among the 65,757 (two lanes)
  and 75,431 (three lanes) nets that it traced from the GDS to the cells'
  pins with no open and no short, and the spares' open outputs carry no
  net. The kit has no LVS deck, so no device was extracted, as before.
- The timer lists the 44 spare clock pins as unclocked in ``check_setup``,
  where 2.0 was clean. The sign-off command's ``constrained`` check passed
  on a trial layout.

Seen to fail
------------

The floorplan check failed on each of these bad inputs::

   cluster c04 moved 0.81 um into a keep-out:
   FAIL spare_places: 9 spare cells not fixed, outside the core, in a keep-out or on a blockage
   cluster c07 removed:
   FAIL spare_clusters: 21 clusters against 22, missing c07
   FAIL spare_count: 315 spare cells against 330
   cluster c02 removed:
   FAIL spare_spread: 80636 row points, the farthest (113.1, 2.3) is 65.3 um from a cluster
   one input of spare_c03_nand1 taken off its tie net:
   FAIL spare_ties: 1 spare pins off their tie net or driving a net {spare_c03_nand1/B on none}

and the cell-usage report failed on a spare swapped to ``INVxp33`` ("removed
from the approved list").

The power goal
--------------

The first layouts of 2.1 read 93.684 mW with the spares and 93.673 mW
without them, both over the two-lane goal of 93.66 mW, against 2.0's
93.558 mW. The spares were not the cause. Sign-off's instance power put
half of the rise in the clock tree, whose builder made 596 buffers where
2.0's placement had needed 539 (522 leaf buffers, largest slew at a register
46 ps), and the rest in logic and flip-flops. With leaf clusters of up to 30
sinks within 60 um the tree takes 488 buffers, 441 of them at the leaves,
its latency falls by about 20 ps and the largest slew to 38 ps:

====================== ============ ============== ==============
two lanes              2.0 (rel5)   2.1, default   2.1, clusters
                                    clusters       of 30, 60 um
====================== ============ ============== ==============
clock buffers (clk)    539          596            488
power (sign-off)       93.558 mW    93.684 mW      93.611 mW
clock buffers' power   2.429 mW     2.490 mW       2.446 mW
setup at SS            +77.0 ps     +64.7 ps       +53.0 ps
hold at FF             +7.4 ps      +7.5 ps        +7.6 ps
hold buffers           3,288        3,323          3,080
SLVT cells             608          608            361
====================== ============ ============== ==============

The power figures are from ``--only slack,electrical,power`` on each layout
(runs ``q_sp_two`` and ``q_expB``). The margin left under the goal,
0.049 mW, is about half of 2.0's, and the layout is the one the release run
rebuilds.
