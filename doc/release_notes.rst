Geometry engine release notes
=============================

Release 2.3
-----------

Release 2.3 mends two faults of the AXI slave and lays both designs out
anew. The slave now serves reads and writes in the order in which their
address valids rose, the read first when both rose together. In 2.2 a read
that arrived after a waiting write was served first, so a master that kept
a read waiting could hold a write off without bound. An access whose
address is taken in the first ``clk_axi`` cycle of a core reset, or a write
whose data is awaited while the reset lasts, is now answered SLVERR and
never reaches the core, and the data ready stays low while the slave reads
the core reset as 1. In 2.2 such a write took its data during the reset
and was executed after it (`Release 2.3: AXI order of arrival and writes
cut by a core reset <../runs/axi_order_reset.rst>`_). The RTL also carries
2.2's ``ID`` change, with the revision 0x04. The release run ``rel9``
built both designs from a clean clone with ``make release THREADS=4``
(`Release 2.3 build <../runs/release23.rst>`_).

What software and the chip see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ID`` reads 0x47450204 in the two-lane block and 0x47450304 in the
derivative. The two AXI behaviours above are the only other change at the
ports and registers, and a driver written to the interface page needs no
change. The pins, outline and constraints are 2.2's. The layout is new, so
the GDS, LEF, netlist, SPEF and Liberty views are new, and every spare cell
is free again. The project builds no test patterns.

The two releases
~~~~~~~~~~~~~~~~

=========================================== ================= ================= ================= =================
figure                                      2.2 two lanes     2.2 three lanes   2.3 two lanes     2.3 three lanes
=========================================== ================= ================= ================= =================
``ID``                                      0x47450203        0x47450303        0x47450204        0x47450304
sign-off verdict at the release bars        FAIL, ``frozen``  FAIL, ``frozen``  PASS              PASS
                                            M1 only           M1 only
synthesized cells                           2.1's 54,504      2.1's 62,823      54,375            62,572
routed standard cells                       62,543            71,926            62,268            70,829
standard-cell area (sign-off)               10,292 um2        11,834 um2        10,264 um2        11,745 um2
setup slack at SS (sign-off)                +53.0 ps          +77.3 ps          +89.5 ps          +69.3 ps
hold slack at FF (sign-off)                 +7.614 ps         +7.327 ps         +7.932 ps         +7.272 ps
skew at SS, TT, FF (``make skew``)          41.3, 30.6,       38.7, 25.2,       49.8, 35.8,       52.0, 36.3,
                                            28.5 ps           20.7 ps           29.7 ps           28.7 ps
hold buffers (``make hold-buffers``)        3,080             3,568             2,971             2,668
sign-off workload power                     93.6107 mW        100.6794 mW       93.4664 mW        100.6050 mW
idle power, share of full load              4.49%             3.74%             4.66%             3.69%
static IR drop, VDD and VSS                 2.27%, 2.03%      2.18%, 1.94%      2.27%, 2.03%      2.18%, 1.94%
views, largest difference at SS             7.4 ps            7.4 ps            7.4 ps            7.5 ps
SLVT cells (``make cell-usage-final``)      361               601               447               610
mutants, default draw                       28/30, 18/20      29/30, 19/20      29/30, 19/20      29/30, 20/20
=========================================== ================= ================= ================= =================

The 2.2 columns come from ``rel8`` and the 2.3 columns from ``rel9``, each
from its sign-off reports and its runs of the project's checks. The
two-lane block keeps release 1.1's goals: its workload power is 93.466 mW,
0.19 mW under the goal of 93.66 mW, and its setup slack +89.5 ps against
the goal's +25 ps. Both designs gave SIGNOFF PASS at the release bars.
The mutant check draws its mutants from the RTL, so 2.3's draw differs
from 2.2's. Its default draw leaves mutants 13 and 111 on two lanes and 13
on three.

Release 2.2
-----------

Release 2.2 changes one register, in both designs, in metal only. ``ID``
now reads 0x4745 in bits 31:16, the lane count in bits 15:8 and the
revision 0x03 in bits 7:0: 0x47450203 in the two-lane block and
0x47450303 in the derivative, where 2.1 read 0x47450002 in both. Software
can now tell the designs and the releases apart. The change uses five
spare cells of cluster ``c19`` in the two-lane block and seven in the
derivative, on release 2.1's routed layouts: no cell was added, removed,
resized or moved, and every net but the ten (thirteen) that the change
touches keeps its wiring (`Release 2.2 ECO: the revision ID on spare
cells <eco_revision_id.rst>`_). The RTL of ``rtl/`` stays 2.1's, and the
change is a patch in ``eco/revision_id`` that make applies to a copy. The
release run ``rel8`` built all four levels from a clean clone of commit
``6784e9c`` with ``make release THREADS=4``, fast-forwarded to ``2927fcb``,
which adds only the sign-off record of the ECO levels, before their
sign-off runs (`Release 2.2 build <../runs/release22.rst>`_).

What software and the chip see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only ``ID`` changes. A driver that compared ``ID`` with 0x47450002 must
accept the new values, and bits 15:8 at 0 mark a release before 2.2. The
ports, pins, outline, abstract and timing constraints are 2.1's: the LEF
of each design is the same file as 2.1's, its hand-off SDC differs only
in the date line that the timer writes, and the scan view lists the same
chains. The GDS, the netlist and the SPEF are
new, and the Liberty models moved by at most 1.5 ps (``axi_arready``
clock-to-output at SS in the two-lane block). The change costs the
layers V1, M2, V2 and M3 in the two-lane block, and V1 to V3 and M2 to M4
in the derivative. 2.1's test patterns do not apply, because capture
through the changed ``core_rdata`` flops differs, and the project builds
no patterns.

The four levels
~~~~~~~~~~~~~~~

=========================================== ================= ================= ================= =================
figure                                      2.1 two lanes     2.1 three lanes   2.2 two lanes     2.2 three lanes
=========================================== ================= ================= ================= =================
``ID``                                      0x47450002        0x47450002        0x47450203        0x47450303
sign-off commit                             ``f26d5e7``       ``f26d5e7``       ``2927fcb``       ``2927fcb``
sign-off verdict at the release bars        PASS              PASS              FAIL, ``frozen``  FAIL, ``frozen``
                                                                                M1 only           M1 only
routed standard cells                       62,543            71,926            the same          the same
spares in use                               none              none              5                 7
nets rewired or made                        --                --                10                13
layers that differ from 2.1                 --                --                V1, M2, V2, M3    V1 to V3, M2
                                                                                                  to M4
standard-cell area (sign-off)               10,292 um2        11,834 um2        10,292 um2        11,834 um2
setup slack at SS (sign-off)                +53.0 ps          +77.3 ps          +53.0 ps          +77.3 ps
hold slack at FF (sign-off)                 +7.569 ps         +7.327 ps         +7.614 ps         +7.327 ps
skew at SS (``make skew``)                  41.3 ps           38.7 ps           41.3 ps           38.7 ps
hold buffers (``make hold-buffers``)        3,080             3,568             3,080             3,568
sign-off workload power                     93.6106 mW        100.6793 mW       93.6107 mW        100.6794 mW
idle power, share of full load              4.49%             3.74%             4.49%             3.74%
static IR drop, VDD and VSS                 2.27%, 2.03%      2.18%, 1.94%      2.27%, 2.03%      2.18%, 1.94%
views, largest difference at SS             7.4 ps            7.4 ps            7.4 ps            7.4 ps
mutants, default draw                       28/30, 18/20      29/30, 19/20      28/30, 18/20      29/30, 19/20
=========================================== ================= ================= ================= =================

The 2.1 columns come from ``rel7`` and the 2.2 columns from ``rel8``, each
from its sign-off reports and its runs of the project's checks; ``rel8``
rebuilt 2.1's layouts byte for byte and read the same figures from them. The two-lane
ECO level keeps release 1.1's goals: its workload power is 93.611 mW,
0.0001 mW above 2.1's and 0.049 mW under the goal of 93.66 mW.

The sign-off runs of both base designs ended in SIGNOFF PASS at the
release bars. Both ECO levels passed every check but one: ``frozen``
holds M1, and it counts each new V1 via, whose M1 enclosure lies inside
the cell's M1 pin, as M1 wiring. A spare cell's output pin has no via in
2.1, so no change on these spares can pass that item, and it stands in
``signoff/pending`` as a ``tool:`` row. The per-layer XOR of the GDS
against 2.1 stands in for it, and its M1 layer is empty in both designs.
At the release bars an open row fails, so each ECO level's verdict is
SIGNOFF FAIL with ``frozen`` its only failed check. Without the release
bars, the two-lane ECO level's run gave SIGNOFF OPEN with 29 checks passed
(run ``open22``).

Release 2.1
-----------

Release 2.1 respins the base of both designs for two functional faults of
2.0 and adds spare cells, so that a later fix can be made in metal only.
The RTL changed after freeze in one commit, ``c2dc8fa``, with the tests
that failed on 2.0 as its reason (`Release 2.1: the status flag and the
AXI read at the core reset's edge <../runs/status_flag.rst>`_). Both
layouts carry 22 clusters of spare cells (`Release 2.1: spare cells
<../runs/spare_cells.rst>`_), and the clock tree's leaf clusters grew to
30 sinks within 60 um to keep the two-lane block under its power goal.
The release run ``rel7`` built both designs from a clean clone of commit
``f26d5e7`` with ``make release THREADS=4`` and signed off both at the
release bars (`Release 2.1 build <../runs/release21.rst>`_).

What software and the chip see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sts_idle`` and ``STATUS.idle`` now stay 0 while the input buffer holds a
beat or part of a vertex, a ``new_state`` vertex waiting for its commit
included, so software must write ``COMMIT`` without waiting for idle.
``sts_idle`` also stays 0 from an AXI address handshake to its response and
resets to 0 with the AXI reset. The interface page's section "Status flag"
gives the flag's lag and the conditions on which a chip may stop ``clk``
on it, and ``make clock-stop`` runs the testbench's cases behind a model of
such a clock controller. A read answered with SLVERR because the core
reset rose now returns data 0, also when the core answers in that cycle.
The register map, the ports and ``ID`` (``0x47450002``) are unchanged, so
software cannot tell 2.0 from 2.1.

Erratum for release 2.0: its ``sts_idle`` leaves out AXI accesses and a
``new_state`` vertex waiting in the input buffer, so a chip must not stop
``clk`` on it. With ``clk`` stopped on 2.0's flag the first AXI access to a
core register waits for ever, and every clock-stop run of 2.0's RTL ended
at its watchdog.

Every view of both designs is new, because both layouts were built again.
The outline, pin edges and pin order stay, but the pin groups moved within
their regions (the integration notes' section "History" gives by how much),
and the port timing of the models moved by up to 56 ps.

The two designs
~~~~~~~~~~~~~~~

=========================================== ================= ================= ================= =================
figure                                      2.0 two lanes     2.0 three lanes   2.1 two lanes     2.1 three lanes
=========================================== ================= ================= ================= =================
die                                         207.36 x          216.864 x         the same          the same
                                            138.24 um         144.72 um
sign-off commit                             ``76da827``       ``76da827``       ``f26d5e7``       ``f26d5e7``
synthesized cells                           54,691            62,636            54,504            62,823
routed standard cells                       62,457            70,990            62,543            71,926
spare and tie cells                         none              none              330               330
standard-cell area (sign-off)               10,284 um2        11,771 um2        10,292 um2        11,834 um2
bench throughput, one light                 53.4 M/s          80.0 M/s          53.4 M/s          80.0 M/s
setup slack at SS (sign-off)                +77.0 ps          +87.6 ps          +53.0 ps          +77.3 ps
hold slack at FF (sign-off)                 +7.4 ps           +7.0 ps           +7.6 ps           +7.3 ps
skew at SS (``make skew``)                  45.8 ps           51.7 ps           41.3 ps           38.7 ps
hold buffers (``make hold-buffers``)        3,288             3,049             3,080             3,568
SLVT cells                                  608               823               361               601
sign-off workload power                     93.56 mW          100.83 mW         93.61 mW          100.68 mW
idle power, share of full load              4.69%             3.97%             4.49%             3.74%
static IR drop, VDD and VSS                 2.27%, 2.03%      2.18%, 1.94%      2.27%, 2.03%      2.18%, 1.94%
views, largest difference at SS             7.6 ps            7.4 ps            7.4 ps            7.4 ps
=========================================== ================= ================= ================= =================

The 2.0 columns come from the release run ``rel5`` and the 2.1 columns
from ``rel7``, each from its sign-off reports and the project's checks in
it. Against 2.0, setup at SS fell by 24.0 ps in the two-lane block and
10.3 ps in the derivative. In the two-lane block the spares' first layout
took 13.7 ps and the larger leaf clusters another 11.7 ps (`Release 2.1:
spare cells <../runs/spare_cells.rst>`_); the derivative's loss was not
split. The leaf clusters also shortened the insertion delay at SS by 10.0
and 15.5 ps and cut the skew. Hold buffers fell by 208 in the two-lane
block and rose by 519 in the derivative, and SLVT cells fell by 247 and
222; neither move was traced. The two-lane workload power rose by
0.05 mW to 0.049 mW under its goal, and the derivative's fell by 0.15 mW.

Release 2.0
-----------

Release 2.0 builds the geometry engine in two designs from one RTL, which
froze for both at commit ``8cec8bd``: the two-lane block
``geometry_engine`` and the three-lane derivative
``geometry_engine_lanes3``, which defines ``GE_LANES`` as 3. The RTL now
carries the 1.2 function in ``rtl/`` itself (`Release 2.0: the 1.2 change
folded into the RTL <../runs/fold_release12.rst>`_), and the two-lane
block is laid out anew from it instead of being patched. The release run
``rel5`` built both designs from a clean clone of commit ``76da827`` with
``make release THREADS=4``, with the project's checks and the whole
sign-off run of each design at the release bars. Both designs were signed
off there with SIGNOFF PASS.

What software sees
~~~~~~~~~~~~~~~~~~

Nothing changes at the registers or the ports against 1.2. Both designs
have the register map of 1.2, read ``ID`` as ``0x47450002`` and report
non-finite triangles through ``IRQ_STATUS`` bit 2 and ``NONFINITE_COUNT``.
The same testbench runs pass on both designs (sign-off ``bench``, 12 of 12
runs for each design in ``rel5``).

The derivative differs only in speed. Its third lane takes a vertex of its
own in the same schedule, so every rate is half as high again:

====== ============== ============== ====================== ======================
lights two lanes      three lanes    measured, two lanes    measured, three lanes
====== ============== ============== ====================== ======================
0      59.3 M/s       88.9 M/s       59.30 M/s              88.91 M/s
1      53.3 M/s       80.0 M/s       53.38 M/s              80.03 M/s
2      44.4 M/s       66.7 M/s       44.49 M/s              66.71 M/s
3      38.1 M/s       57.1 M/s       38.14 M/s              57.19 M/s
4      33.3 M/s       50.0 M/s       33.37 M/s              50.05 M/s
====== ============== ============== ====================== ======================

The first two columns are the specification's schedule, for no cache hits
and no clipping, and the last two were measured by ``make rates-check``
(`Lane rates <../runs/lane_rates.rst>`_). Software cannot tell the two
designs apart, because both keep the top module name ``geometry_engine``
and the same ``ID`` (design review, row 53).

The two designs
~~~~~~~~~~~~~~~

=========================================== ================= ================= =================
figure                                      1.2 (``sign10``)  2.0 two lanes     2.0 three lanes
                                                              (``rel5``)        (``rel5``)
=========================================== ================= ================= =================
die                                         207.36 x          207.36 x          216.864 x
                                            138.24 um         138.24 um         144.72 um
sign-off commit                             ``07a768a``       ``76da827``       ``76da827``
synthesized cells                           54,691            54,691            62,636
routed standard cells                       62,490            62,457            70,990
standard-cell area (sign-off)               10,261 um2        10,284 um2        11,771 um2
bench throughput, one light                 53.4 M/s          53.4 M/s          80.0 M/s
setup slack at SS (sign-off)                +59.1 ps          +77.0 ps          +87.6 ps
hold slack at FF (sign-off)                 +6.9 ps           +7.4 ps           +7.0 ps
skew at SS, TT, FF (``make skew``)          39.8, 30.4,       45.8, 34.5,       51.7, 38.0,
                                            25.1 ps           29.6 ps           30.5 ps
hold buffers (``make hold-buffers``)        3,162             3,288             3,049
sign-off workload power                     93.36 mW          93.56 mW          100.83 mW
idle power, share of full load              4.53%             4.69%             3.97%
static IR drop, VDD and VSS                 2.27%, 2.03%      2.27%, 2.03%      2.18%, 1.94%
scan chains                                 835 or 836        835 or 836        964 or 965
=========================================== ================= ================= =================

The 1.2 column comes from ``sign10`` and the ECO's checks on the layout of
``nf3``. The 2.0 columns come from the release run ``rel5``, its sign-off
reports and the project's checks in it. The derivative's outline is its
own, sized by the two-lane rule of 54% at the first placement (`Release
2.0: the three-lane derivative's first full pass
<../runs/lanes3_first.rst>`_), and its die area is a goal of its own
sign-off configuration.

How it was made
~~~~~~~~~~~~~~~

The stage scripts moved to ``flow/common`` so that both designs share
them, and each design keeps its outline, macro, clock and ECO settings in
its own folder under ``flow/``. Two changes to the shared scripts came out
of the two-lane rebuild. The constant store's clock gate may now slow the
net it joins by up to 7 ps, because the 3 ps allowed to a leaf had left it
on a leaf net that clocked the store 80 ps late, and setup repair after the
tree and on global routes aims 30 ps past zero, which raised the two-lane
block's setup slack (`Release 2.0: the two-lane block from the folded RTL
<../runs/two_lane_rebuild.rst>`_). Both designs were built again with these
changes (commit ``45dcec9``) and signed off, the two-lane block in run
``sign13`` on layout ``two3`` and the derivative in run ``sign14`` on
layout ``l3fin2``. After those sign-off runs, the route stage was changed
so that it no longer saves the final stage (``081340f``), and both
``final.def`` files came out byte for byte as signed off.

One more change to the tree stage came before the release run. The views'
read-back had put the largest difference between the timing model and the
routed block at the scan inputs, 24.4 ps at ``scan_in[6]`` on ``two3``
against a tolerance of 25 ps. Placement's repair had buffered seven scan
inputs (eight in the derivative) up to 88 um from their pins, and
``buffer_ports`` leaves out an input whose net already drives a buffer. The
tree stage now first takes out a buffer that is the only load of an input
port, so that ``buffer_ports`` puts one at the pin (commit ``8c2d83b``,
`Scan inputs far from their buffers <../runs/scan_input_edge.rst>`_). The
placement and the clock tree stay as they were, and the largest difference
fell to 7.6 ps on two lanes (``two5``) and 7.4 ps on three (``l3c``).
In the release run, the two-lane ``final.def`` came out byte for byte
that of ``two5`` and the derivative's that of ``l3c``.

For the chip
~~~~~~~~~~~~

A chip holds one of the two designs. Both have the same ports, pin edges
and pin order, but their outlines, pin positions, timing models, scan
polarities and power differ, and every view of both carries the cell name
``geometry_engine``, so the views of the two must never be mixed.
``make views`` writes the two-lane block's views into ``build/views/`` and
``make views DESIGN=geometry_engine_lanes3`` the derivative's into
``build/lanes3/views/``, with the same file names. `Geometry engine
integration <integration.rst>`_ gives each design's pins, clock insertion,
port timing, scan chains, power and IR drop.

The two-lane block's layout is new, so a chip that held 1.2 must take every
view of 2.0. Against 1.2's abstract, the ``vin`` group moved up by 0.192 um,
the control group west by 1.344 um and the scan group east by 0.480 um,
while ``vout`` and ``clk`` stayed. The scan chains come out inverted at
chains 7 to 13 in ``rel5`` (1.2: chains 0 to 3, 12, 14 and 15), and the
ten long scan links of the 1.2 ECO are gone. The port budgets, the 50 ps
limit between the clock ports and the views' file names are those of 1.2.

Known weaknesses and open items of 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Both designs have the top module ``geometry_engine`` and read ``ID`` as
  ``0x47450002``, so their views share a cell name and software cannot
  read the lane count (design review, row 53). A chip takes one of them.
- Mutant survivors on the default draw (``rel5``) are all in older
  logic: 13 (the clipper's unit gate enable held open), ``clip_enable``'s
  term held at 1 (110 on two lanes, 111 on three) and, on two lanes, 111
  (a constant bit of the clipper's ``positive_a`` write). Four new cases
  (``clip_divide``, ``viewport_readback``, ``rate_unlit``,
  ``write_burst``) took the seed-2 probe from 26 to 29 of 30 on both lane
  counts. The probes still leave seed 2's 9, 92, 93, 98 and 108 and seed
  3's 23, 104 and 108 (two-lane numbers). The clock-gate mutants change
  only which edges reach registers, no bench may look inside the design,
  and the equivalence checker's proofs from reset gave no answer within
  900 s. Seed 2's 92, an AXI read accepted in the cycle in which a reset
  starts, needs a change of the locked testbench, which is proposed and
  not applied (run records "Mutants in the older logic" and "Clock-gate
  mutants and the AXI reset mutant").
- The memories have only a typical view, so every figure that depends on
  memory timing or power is an estimate (sign-off applies the 10% derate).
- The sign-off command's DRC ran on 59 of 294 windows (two lanes) and 66
  of 330 (three lanes) in ``rel5``, as the command chooses, and its RTL
  comparison rests 54 compare points in the clipper's color products on
  20,000 random cycles in each design (of 43,171 and 49,366).
- Idle power leaves out the decap cells' leakage, glitches and the
  internal power of the loads of macro outputs.
- The 50 ps limit between the clock ports is the integrator's to meet. The
  block's timing model does not check it, because the paths that depend on
  it lie inside the block.
- The timing models have no on-chip variation, only the longest
  clock-to-output of each output, and the functional mode only.
- FIFO macro 0's clock leaf still hangs on a late net of the FIFO's tree
  and is the latest sink in the two-lane block. The tree builder delays
  the FIFO's gate, and a branch there adds a stage.
- A few scan links between units still need hold buffers (127 in the
  two-lane block, 188 in the derivative, ``make hold-buffers`` in
  ``rel5``), because bins of mean arrival leave out the derate on clock
  paths that two units do not share.
- Sign-off reads hold at FF as +7.4 ps (two lanes) and +7.0 ps (three
  lanes) in ``rel5``, under the 8 ps that the layout's repair keeps by the
  flow's own extraction.
- Shift mode is timed by the sign-off command alone, because with the test
  enables held at 1 OpenSTA passes no edge through a clock gate, so the
  layout stages time the scan links in functional mode.
- Global routing ends with 5 gcell edges over the router's reserve by
  5 tracks in the two-lane block and none in the derivative, none short of
  tracks, and detailed routing is clean (``rel5``).
- The kit has one set of extraction rules, so the slow and fast corners
  use the same RC.
- The two designs' outline settings repeat the same lines with other
  values, and the derivative's floorplan, clock and ECO files source the
  two-lane block's, since both arrangements are the same so far.

Release 1.2
-----------

Release 1.2 is the geometry engine at commit ``d211b3f``. It makes the
triangles that the clipper rejects for a value that is not finite visible
outside the block, because on a certified display a dropped triangle must
not go unseen. It was made as a functional ECO on the routed 1.1 layout and
signed off on its own (run ``sign10``, SIGNOFF PASS, 29 checks), while the
1.1 sources and flow stay in the tree and still build 1.1.

What software sees (`Geometry engine interface <interface.rst>`_, section
"Non-finite triangles"):

=================== ============================================================
register            change
=================== ============================================================
``ID``              reads ``0x47450002`` (1.1: ``0x47450001``)
``IRQ_STATUS``      bit 2 ``nonfinite``: a triangle was rejected as not finite;
                    write 1 to clear, an event in the cycle of a clear wins
``IRQ_ENABLE``      bits 2:0; ``sts_irq`` is ``IRQ_STATUS & IRQ_ENABLE`` not zero
``NONFINITE_COUNT`` 0x018, read only: triangles rejected as not finite since
                    core reset, 16 bits, holds at 0xFFFF
=================== ============================================================

Core reset clears the count and ``IRQ_STATUS``, and AXI reset clears
``IRQ_ENABLE``. A triangle rejected by its outcodes only, or a value made
non-finite by clipping or the divide, does not count. No port changes.

How it was made (`Release 1.2 ECO: non-finite triangles
<eco_nonfinite.rst>`_ and `Release 1.2 ECO on the 1.1 layout
<../runs/eco_nonfinite.rst>`_): the RTL patch adds a single-cycle pulse in
the clipper and 19 flops in the control unit. The ECO script builds the
same logic from 210 kit cells, the 19 scan flops among them, on nets of the
1.1 database that it finds by query, places them in free sites with every standing cell locked, stitches the new flops
into the 16 scan chains, routes only the touched nets and repairs only the
new paths, which took 7 more buffers. The sign-off command proved the ECO netlist equal to the
resynthesised patched RTL and matched it to the patched RTL, and its
frozen comparison found no standing cell moved, resized or removed and the
clock tree unchanged but for the new flops as sinks.

=========================================== ================ ================
figure                                      1.1 (``sign9``)  1.2 (``sign10``)
=========================================== ================ ================
cells added, removed, resized, moved        --               217, 0, 0, 0
nets routed again                           --               310
standard-cell area (sign-off)               10,237 um2       10,261 um2
sign-off workload power                     93.36 mW         93.36 mW
setup slack at SS (sign-off)                +64.1 ps         +59.1 ps
hold slack at FF (sign-off)                 +6.9 ps          +6.9 ps
hold buffers (``make hold-buffers``)        3,158            3,162
skew at SS, TT, FF (``make skew``)          39.8, 30.4,      39.8, 30.4,
                                            25.1 ps          25.1 ps
idle power, share of full load              4.50%            4.53%
scan chains                                 834 or 835       835 or 836
=========================================== ================ ================

For the chip: the ports, pins, outline, LEF abstract and pin timing
budgets are those of 1.1, and the views have the same names. The
hand-off views now include the scan chains (``geometry_engine_scan.tsv``),
with the order, ports, lockup latch and each element's polarity. The 19 new
flops lengthen nine chains to 836 flops, and chain 12 now leaves its
``scan_out`` inverted. The interface page no longer says that
``vout_ready`` has a register behind it: it reaches the output FIFO's read
decision through logic, and the integration notes give its paths.

Release 1.1
-----------

Release 1.1 is the geometry engine at commit ``98f6082``. It keeps the RTL,
the testbench and its cases, the constraints and the outline of 1.0, and
changes the layout: it takes out most of the hold buffers, and mends two
faults of the 1.0 hand-off. Built from a clean checkout with ``make
release``, it gave **SIGNOFF PASS** at the sign-off command's release bars, and every
project check passed on the same layout (run ``rel2``, recorded in `Release 1.1
build <../runs/release11.rst>`_).

The hold buffers fell from 6,764 to 3,158 (`Hold buffers in release 1.1
<../runs/hold_release11.rst>`_), for three reasons, which the
specification's section "Hold repair" gives in full:

- The stages after the clock tree mend only the hold misses, and no longer
  pad ends that already meet their margin. The ECO repeats its round while
  an end stays under 8 ps.
- The clock-tree stage orders each scan chain again by clock leaf and
  arrival, so that consecutive flops mostly share a leaf. A check traces
  every chain through the tree stage's and the final netlist before the
  shift simulation flushes it.
- A unit's macro leaves may share a clock branch of their own, where that
  brings the macros nearer their target. The cache and the polygon buffers
  use one.

Against 1.0 (run ``rel1``), from the same measurements:

=========================================== ================ ================
figure                                      1.0 (``rel1``)   1.1 (``rel2``)
=========================================== ================ ================
hold buffers (``make hold-buffers``)        6,764            3,158
routed standard cells                       65,891           62,273
standard-cell area (sign-off)               10,524 um2       10,237 um2
full-load standard-cell power at SS         11.73 mW         11.38 mW
sign-off workload power                     93.67 mW         93.36 mW
idle power, share of full load              4.82%            4.50%
setup slack at SS (sign-off)                +39.5 ps         +64.1 ps
hold slack at FF (sign-off)                 +9.8 ps          +6.9 ps
skew at SS, TT, FF (``make skew``)          59.1, 44.1,      39.8, 30.4,
                                            35.3 ps          25.1 ps
SLVT cells                                  609 (0.92%)      331 (0.53%)
=========================================== ================ ================

The layout is 287 um2 (2.7%) smaller in standard-cell area and draws
0.31 mW less on the sign-off workload, where the memories take 83.6 mW
of the 93.36 mW. Its standard cells draw 0.35 mW (3.0%) less at full load
at SS.

The hand-off changed in two places. The LEF abstract obstructs M1 to M7 over
the whole outline, with an opening around each signal pin, and ``make
views-check`` fails on any other gap. Each interface's pins stand as one
group in name order, unread address bits included, and the floorplan check
holds each group to one stretch of its edge. The pins moved, so the chip
must take the new LEF. The ports, their timing budgets and the views' file
names are unchanged, but ``vin_ready`` and ``vout_valid`` take 126 and
84 ps longer from clock to output at SS than in 1.0, within their budgets
(`Geometry engine integration <integration.rst>`_). The scan chains' order
map, which a tester needs, is ``build/layout/scan_chains_cts.tsv`` and is
not among the views.

Known weaknesses and open items of 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- FIFO macro 0's clock leaf still hangs on a late net of the FIFO's tree,
  and its inputs take about 370 hold buffers. The tree builder delays the
  FIFO's gate to meet the unit's registers, so no early net of that tree
  lies beyond the gate, and a branch under it adds a stage.
- The cache macros are clocked about 20 ps after the registers that write
  them at FF, though within a few ps of them by the slow corner's late
  arrivals, by which the tree stage aims. Aiming at the writers instead of
  the registers' mean changed nothing (run ``mac3``).
- About 120 scan links between units still take hold buffers, because the
  order's bins of mean arrival leave out the derate on clock paths that
  two units do not share. Ordering each chain by unit first was not tried.
- Shift mode is timed by the sign-off command alone; the layout stages
  time the scan links in functional mode.
- The sign-off command's hold slack at FF is +6.9 ps, under the 8 ps that
  the ECO keeps by the flow's own extraction.
- Every weakness of 1.0 below stays, except the abstract's gaps and the
  scan links across clock gates, which 1.1 mends.

Release 1.0
-----------

Release 1.0 is the geometry engine at commit ``b9acdcd``: the RTL,
its testbench and model, the constraints of both modes, the flow from
synthesis to GDS with its ECO stage, and the sign-off configuration. Built
from a clean checkout with ``make release``, it gave **SIGNOFF PASS** at the
sign-off command's release bars, and every project check passed on the same
layout (run ``rel1``, recorded in `Release 1.0 build <../runs/release.rst>`_).

Contents
~~~~~~~~

The block is the full design: two FMA lanes (``LANES = 2``), the vertex
cache, transform and lighting, the clipper, divide and viewport, the
control unit and the output FIFO, with all 21 memories, at 800 MHz. It
holds 54,537 cells after synthesis and 65,891 standard cells after
routing, on a die of 207.36 x 138.24 um.

Since the layout that was first signed off (``sign6``), three things
changed in the design. The RTL gives the spare codes of six array indices
a defined result (see "Changes after RTL freeze" in the specification).
The outline is a fixed setting instead of a figure derived on every run.
The cell checks read the routed netlist, and CI proves the placed netlist
equal to the RTL.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes them into ``build/views/`` from the routed layout,
and ``make views-check`` reads them back. `Geometry engine integration
<integration.rst>`_ describes each view, the corners and how the chip uses
them.

=================================== ==========================================
view                                file
=================================== ==========================================
layout                              ``geometry_engine.gds``
abstract                            ``geometry_engine.lef``
timing models, SS, TT, FF           ``geometry_engine_SS.lib`` and the others
routed netlist                      ``geometry_engine.v``
parasitics, SS, TT, FF              ``geometry_engine_SS.spef`` and the others
constraints                         ``geometry_engine.sdc``
cell usage of the final netlist     ``build/cell_usage_final.txt``
=================================== ==========================================

No view is committed. To rebuild them, clone the repository at the release
commit, link or create an empty ``build`` folder, and run
``make release THREADS=4``. It runs the flow to GDS, the project's checks,
the views and their read-back, idle power on the routed netlist and the
sign-off run, in about an hour on four threads. The flow repeats exactly at
a fixed thread count, so the same commit and thread count give the same
layout.

Known weaknesses and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Two mutants of the clipper's unit clock-gate enable, stuck open, survive
  the sign-off mutant check (13 and 109). They cost power only. The unit
  bench of the clock gates (``tests/unit/unit_gates_tb.sv``) catches both,
  but the mutant check does not run it. A third survivor (110), a constant
  bit in the clipper's ``positive_a`` write, was shown equivalent by
  argument.
- The memories have only a typical timing and power view, so every figure
  that depends on them is an estimate: internal timing at every corner
  (under the 10% derate), the 44 mW of the memories, the sign-off power and
  the IR drop.
- The sign-off DRC ran on 59 of the die's 294 windows, which the command
  chooses. Its RTL comparison rests 54 of 43,114 compare points, in the
  clipper's color products, on 20,000 random cycles rather than a proof.
- Idle power leaves out the decap cells' leakage (they have no timing
  view), glitches (the simulation has no delays) and the internal power
  of the memories' output loads.
- The timing models hold no on-chip variation and only the longest
  clock-to-output of each output, and cover the functional mode only. The
  abstract's obstructions are the block's own shapes, with gaps on M1 to
  M7. The integration page says how the chip allows for each.
- The 50 ps limit between the ``clk`` and ``clk_axi`` ports is the chip's
  to meet. The timing model cannot check it.
- The kit has one set of extraction rules, so the three corners use the
  same RC.
- Global routing ends with 7 gcell edges over the router's reserve, none
  short of tracks, and detailed routing is clean.
- Scan links between flops behind different clock gates take about 2,600
  of the 6,764 hold buffers. Stitching each chain by clock gate would remove
  most of them; it was not tried (`Where the hold buffers go
  <../runs/hold_buffers.rst>`_).
