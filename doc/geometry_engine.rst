Geometry engine specification
=============================

The geometry engine takes indexed vertices from vertex fetch, transforms and
lights them in FP32, assembles triangles, clips them against the view volume
and two user planes, and writes fixed-point screen vertices to triangle setup.
It is one flat block, ``geometry_engine``, on ASAP7 with the yield-approved
cell list, clocked at 800 MHz. It feeds the chip's only raster pipe.

The formulation follows "Structuring a VLSI System Architecture" (Clark),
sections "What Does the System Do?" and "A Brief Design History": the 4x4
homogeneous transform, plane-at-a-time reentrant clipping, and the combined
divide and scale. We replace its bit-serial search for the intersection with
a reciprocal and one fused multiply-add per attribute.

What is seen at the ports, bit for bit, is in the interface page
(`Geometry engine interface <interface.rst>`_). The signals between units are
in `Units and their interfaces <units.rst>`_.

Data flow
---------

Data flows west to east.

=========================== ===================== ================================================== ================== ========
unit                        module, instance      work                                               macros             planned
=========================== ===================== ================================================== ================== ========
cache and assembly          ``vertex_cache``,     input skid buffer, beat framing, 64 tags in         5 x 64x64 1R1W     5,000
                            ``u_cache``           flops, slot allocation, triangle assembly
transform and lighting      ``transform_light``,  sequencer, ``LANES`` FMA lanes, constant store,     2 x 128x64 1P      21,000
                            ``u_tnl``             color packer, outcodes
clipper                     ``clipper``,          trivial accept and reject, plane-at-a-time          10 x 64x64 1R1W    13,000
                            ``u_clip``            clipping, reciprocal, fan output, markers
divide and viewport         ``viewport``,         reciprocal of w, combined divide and scale,         none               10,000
                            ``u_view``            fixed-point conversion
control port and FIFO       ``control``,          AXI4-Lite slave, registers, resets, wake logic;     4 x 64x64 1R1W     3,000
                            ``output_fifo``       output FIFO and stream
=========================== ===================== ================================================== ================== ========

The planned total is 52,000 instances. ``LANES`` is the sizing parameter
and takes 2 or 3, whichever brings the first synthesis nearest 52,000 (one
lane would give only 26.7 M vertices/s). The first synthesis counted 54,311
cells with two lanes and 62,605 with three, so ``LANES`` is 2. Its counts per
unit differ from the plan:

====================== ======== ========== ============================================
unit                   planned  synthesis  main reason
====================== ======== ========== ============================================
``u_cache``            5,000    7,323      64 tags of 17 bits and the skid buffer in flops
``u_tnl``              21,000   19,889     lanes of about 4,200 cells, smaller than planned
``u_clip``             13,000   10,381     about 4,600 of them in its reciprocal
``u_view``             10,000   13,278     a pipelined reciprocal and one FMA lane
``u_ctrl``, ``u_fifo`` 3,000    3,024      as planned; 416 clock-gate and glue cells at the top come on top
====================== ======== ========== ============================================

The planned size of each unit is corrected to these figures; the total
stays within 5% of the plan. Hold buffers at the macro inputs
come on top of the count in the layout, about 3 to 5 BUFx2 per live macro
input.

A vertex enters as three 128-bit beats. The cache compares its index with
the 64 tags on beat 0. A miss takes a slot and sends the vertex to the
lanes, which write the transformed and lit vertex into that slot. A hit
drops beats 1 and 2. Triangle assembly groups three slots and hands them to
the clipper once none of them is still being computed. The clipper reads
the three entries, accepts, rejects or clips the triangle, and sends the
resulting vertices to the viewport, which divides by w, scales to the
screen, converts to fixed point and writes the output FIFO. The FIFO sends
each vertex as two beats.

Schedule and throughput
-----------------------

The lanes run in lockstep on different vertices under one microcoded
schedule, so one 64-bit constant read serves every lane. An FMA result can
feed a dependent FMA five cycles after it was issued, bypass included.

A vertex with one light takes 30 operations: 16 for the transform, 8 for
the two user-plane distances, 3 for the dot product N.L and 3 for the color
channels. The clamp ``max(0, N.L)`` is a result option of the third dot
product operation (``relu``), so it takes no slot. The longest dependent
chain is the light's: three dot-product operations and one color
operation, 4 x 5 = 20 cycles, the same as a transform row. With seven
independent chains to interleave, a 30-slot schedule has no idle slot.

The plan allowed 31 operations in 32 slots, which is exactly 50 M
vertices/s with two lanes. Folding the clamp into the lane gives 30 slots
and a margin of 6.7% on the requirement.

=============== ============== ================ ================ ================ ================
lights          slots          LANES = 2        LANES = 3        RTL, 2 lanes     RTL, 3 lanes
=============== ============== ================ ================ ================ ================
0               27             59.3 M/s         88.9 M/s         59.30 M/s        88.91 M/s
1               30             53.3 M/s         80.0 M/s         53.38 M/s        80.03 M/s
2               36             44.4 M/s         66.7 M/s         44.49 M/s        66.71 M/s
3               42             38.1 M/s         57.1 M/s         38.14 M/s        57.19 M/s
4               48             33.3 M/s         50.0 M/s         33.37 M/s        50.05 M/s
=============== ============== ================ ================ ================ ================

Each light adds 6 operations (3 dot, 3 color). With no light the color is
the ambient term itself, read from the store in three slots of its own, so
that schedule takes 27 slots for 24 operations. The rate is
``LANES x 800 / slots`` M vertices/s. The target of 50 M vertices/s holds
for one light, no cache hits and no clipping, and the bench's workload run
measures it over more than 1,000 vertices in steady state.

The last two columns are measured on the RTL of release 2.0 by ``make
rates-check``, which runs the testbench's workload with 0 to 4 lights on
both lane counts and holds each rate to the schedule's within 1%. Every
rate was within 0.3% of it (`Lane rates <../runs/lane_rates.rst>`_).

The input needs 3 cycles per vertex and the output 2, so neither limits the
rate. A trivially accepted triangle takes the clipper about 6 cycles, the
viewport takes 8 cycles per vertex, and the workload's triangle arrives
every 45 cycles (15 cycles per vertex with two lanes).

Cache and slots
---------------

The cache holds 64 transformed vertices of 320 bits, five words of 64 bits
in five 64x64 macros, with the 64 tags (16-bit index and a valid bit) in
flip-flops so that the compare takes one cycle.

A miss takes the oldest slot, at or after the allocation head, that is
neither pending (its result is still in the lanes) nor referenced (by the
triangle in assembly, a queued triangle, or the clipper's triangle). A
64-bit rotate and find-first does this in one cycle. It never waits for the
head slot itself. That rule matters on the triangle (63, 0, 64) after 64
misses: index 0 hits slot 0, which assembly holds, and a head-slot
allocator would wait for it forever.

The allocator stalls only when no slot is free, which cannot happen. At
most 17 slots are referenced at once: 2 in assembly, 12 in the 4-entry
triangle queue and 3 in the clipper. The cache lets at most 16 misses be in
flight to the lanes, so at most 15 other slots are pending when a miss is
taken. That makes 32 held slots of 64.

Tags are invalidated after every ``draw_end`` vertex, because indices are
local to a draw.

Hazards between units
---------------------

- A hit on a pending slot is taken. Its triangle waits in the queue until
  the slot is written, and triangles leave the queue in order.
- A distance is outside only when it is below zero or a NaN, so +0 and -0
  are inside and every crossing edge has a nonzero difference of distances.
  A triangle with a NaN or infinite clip coordinate, or an enabled user
  distance that is NaN or infinite, is rejected before clipping. An
  infinite distance would make ``t`` zero, and ``0 x infinity`` would leave
  a NaN coordinate beside a valid ``w``. A triangle with a vertex at
  w <= 0 is discarded before the divide, and the conversion to fixed point
  saturates.
- Per-draw state (the constants, the light count, the plane enables and the
  viewport) is double-buffered. A ``new_state`` vertex waits at the input
  until a commit is pending and every unit from the cache to the viewport is
  empty. A write to the idle bank while a commit is pending gets SLVERR.
- Every draw ends with a marker record, so triangle setup and the
  ``new_state`` wait never depend on the last triangle producing output.
- Vertex fetch marks the first vertex of every draw with ``draw_start``.
  After a core reset the input drops whole vertices until one starts a
  draw, so assembly resumes at a draw boundary. A vertex that starts a draw
  while one is open ends the open draw first, with its marker and a cleared
  cache, so a reset of vertex fetch in mid-draw leaves no stale tag and no
  partial triangle behind.
- The clipper borrows the lanes for the distances and the interpolation.
  The sequencer finishes what it issued before it grants them, and the
  lanes only need the cache's write port to drain, so this cannot deadlock.

Clipping
--------

Clipping visits the planes in the order left, right, bottom, top, near, far,
user 0, user 1, and only those that one of the triangle's vertices is
outside of. Each plane can add one vertex, so the polygon holds at most 11
vertices, well within the 64 entries of a polygon buffer. The polygon moves
between two buffers of five macros each (A to B to A) at every plane.

For an edge that crosses the plane, from the inside vertex ``a`` to the
outside vertex ``b`` whatever their order in the polygon, the clipper computes ``t = d_a / (d_a - d_b)`` with
its reciprocal and the lanes, and then ``a + t (b - a)`` for the eight FP32
attributes on the lanes and for the four color bytes in its own integer
logic. The input stream stalls while the clipper holds the lanes. Clipping
is rare in the target workload, so its speed matters little.

Clocks, resets and modes
------------------------

=========== ============= ========= =============================================
clock       port          period    use
=========== ============= ========= =============================================
``clk``     ``clk``       1.25 ns   core: every unit and all 21 macros
``clk_axi`` ``clk_axi``   2.5 ns    AXI4-Lite slave, status outputs
shift       both ports    10 ns     scan shift, from the tester
=========== ============= ========= =============================================

``clk_axi`` is divided from the core clock outside the block and has its
rising edges on every other ``clk`` rising edge. The constraints define both
clocks with aligned edges and time their crossings as synchronous paths,
with no clock groups, so a register access crosses by a four-phase request
and acknowledge without synchronisers. The integrator must keep the two
clock ports within 50 ps of each other at every corner, and the crossings
are timed with those 50 ps added to their uncertainty (90 ps setup, 60 ps
hold). The figure leaves room for the chip's divider flop and a separately
balanced ``clk_axi`` net.

Each domain has its own reset input, synchronised in its domain by two
flip-flops and used synchronously, because ASAP7's scan flip-flops have no
asynchronous reset. The synchronisers and the wake logic run on the
ungated clock, the wake logic resets to awake, and the synchronised reset
is ORed into every clock-gate enable, so every flip-flop sees clock edges
during reset. The synchronised reset also forces ``vin_ready``,
``vout_valid`` and the AXI readies low from its first cycle.

Clock gating is used throughout. A root gate, just after the clock port
buffer and near the middle of the core, gates every unit. A gate per unit
follows it, enabled by the unit's ``busy`` and by the valid of every
handshake into the unit. Synthesis infers fine gates from register enables.
The always-on part of the core domain is the input skid buffer, the wake
logic, the core side of the AXI handshake and the status registers. Every
gate is an ICG behind the ``clock_gate`` wrapper, with its test enable from
``scan_en`` or ``test_mode``.

The modes are ``func`` and ``shift``. Scan has 16 chains of SDFHx1 flops,
balanced within one flop and stitched by location after global placement,
with a lockup latch (DLLx1) where a chain passes from ``clk_axi`` to ``clk``
flops. SDFHx1 has only an inverted output, so the chains invert. The scan
ports stand in the RTL, with the outputs tied low until stitching.

Timing budgets
--------------

The SS corner (0.63 V, 100 C) with 5% on-chip variation and 40 ps of setup
uncertainty leaves about 1.15 ns of logic per core cycle. The macros have
only a typical view, so their delays carry a further 10% derate: a read
takes about 0.24 ns, and its data goes into a register before logic of any
size. Port budgets count from the mean clock arrival at the registers:

=========== =========== ========= ==============================================
ports       clock       budget    register path left at SS
=========== =========== ========= ==============================================
``vin_``    ``clk``     0.5 ns    about 0.7 ns into the skid buffer
``vout_``   ``clk``     0.625 ns  about 0.6 ns from the output registers
``axi_``    ``clk_axi`` 1.375 ns  about 1.0 ns of the 2.5 ns period
``sts_``    ``clk_axi`` 1.375 ns  output registers only
=========== =========== ========= ==============================================

Floorplan
---------

The outline is a 3:2 rectangle, wider than tall, sized for 54% utilisation
(cells and macros over the core) at the first placement. The 21 macros take
5,170 um2: nineteen 64x64 register files of 8.36 x 28 um (234 um2 each) and
two 128x64 memories of 16.72 x 21.6 um (361 um2 each). The first synthesis
gave 9,486 um2 of cells with every flip-flop counted at its scan size, so
the core needs (9,486 + 5,170) / 0.54 = 27,140 um2. With the rows and the
macro grid that gives a core of 203.04 x 133.92 um and a die of
207.36 x 138.24 um, with a margin of 2.16 um.

This outline was fixed at RTL freeze. The layout settings give the die and
core as these figures instead of deriving them from each netlist's area, so
a later netlist change moves neither the outline nor the abstract, and the
specification's limits hold the die area at 28,665 um2. The floorplan check
holds the placed die and core to them and the starting utilisation to 54%
within two points.

=============== ==================================================================
region          contents
=============== ==================================================================
west            input pins, skid buffer, tags and assembly; the 5 cache macros
                along the south-west edge
centre          the lanes and the sequencer; the 2 store macros on the north edge
                above them, next to the AXI pins
south centre    the 10 polygon-buffer macros as two rows of five under the lanes,
                with the clipper's control beside them
east            divide and viewport; the 4 FIFO macros on the east side near the
                output pins
=============== ==================================================================

Every macro pin is on one edge, on M4, so macros stay in R0 or MY and stand
in facing pairs (MY beside R0) around vertical pin channels. A channel is
sized for the nets of its two pin edges (about 280) and their hold buffers:
16.4 um, which leaves rows of 14.3 um between the 1.08 um keep-outs, so that
the channel's rows still get taps. A soft blockage keeps the placer's logic
out of the channels, for the hold buffers.

A row of five cache macros, the two rows of polygon buffers and the FIFO do
not fit side by side along the 203 um south edge with such channels, so the
cache macros stand as a block of three and two in the south-west corner and
the four FIFO macros as two stacked pairs in the south-east corner, their
backs against the west and east edges.
Nets leave a channel on M5 and cross the macros on M5 to M7, above the
macros' obstructions, which stop at M4. The two store macros face one
channel that opens south to the lanes.

Signals use M2 to M7. Power uses M1 and M2 rails, M5 and M6 straps that also
feed the macros' M4 rails, and M8 and M9 straps, which carry the supply
pins. Static IR drop is at most 3% of 0.63 V (18.9 mV) on each rail at the
slow corner, with each 64x64 macro at 2 mW and each 128x64 at 3 mW.

The clock pin sits at the middle of the north edge. Every other pin belongs
to one interface group, and each group is placed side by side in name
order within its region of the edge, with its unread pins among the rest.
These are ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]``, and ``scan_in``
until the chains are stitched. Without a group the pin placer puts a pin
that has no sink in any free slot of its edge, which left
``axi_awaddr[1]`` at x 0.8 um in release 1.0, far from the AXI pins.

======== =========================================== ====== ================================ ====== ==========
group    ports                                       edge   region                           pins   limit (um)
======== =========================================== ====== ================================ ====== ==========
vin      ``vin_*``                                   west   above the cache macros           131    18.864
vout     ``vout_*``                                  east   above or below the FIFO macros,  131    18.864
                                                            whichever leaves more room
control  ``axi_*``, ``sts_*``, ``clk_axi``,          north  the whole edge                   111    15.984
         ``rst_axi_n``, ``rst_n``
scan     ``scan_*``, ``test_mode``                   south  the widest stretch that no       34     4.896
                                                            macro backs onto
======== =========================================== ====== ================================ ====== ==========

The stream regions keep half a channel width (8.2 um) clear of the cache
and FIFO macros. Pins stand 0.096 um apart (two M4 or M5 tracks), so a
group of n pins needs (n - 1) x 0.096 um of its edge. The floorplan check
allows it 1.5 n x 0.096 um, which leaves a third of the stretch for slots
the placer may have to skip, and fails a group when a pin of another group
lies between its first and last pin. It names the pins that fall outside
the densest stretch of that length.

The macros' 40 clock pins (``rclk`` and ``wclk`` of each 64x64, ``clk`` of
each 128x64) are taken off the clock tree before it is built and hung on
their unit's register tree as ordinary leaves, with clock wires on M5,
because the tree builder otherwise puts them on a separate tree that
arrives about 150 ps early. Hold into the macros, about 50 ps at every
corner, is repaired with BUFx2 at their pins.

Spare cells
-----------

From release 2.1 each layout carries spare cells, so that a later fix can
be made by changing metal only. They are grouped in clusters of 14 cells,
all RVT to keep their leakage down, all from the approved list and at x1
or above:

============== ======= ===========================================
cell           count   use
============== ======= ===========================================
``INVx1``      2       inversion, a buffer pair
``BUFx2``      2       buffering, hold or a long wire
``NAND2x1``    2       two-input logic
``NOR2x1``     2       two-input logic
``AOI22x1``    1       a two-way select (the kit has no MUX2)
``OAI22x1``    1       the inverted select
``XOR2x1``     1       a comparison or a parity bit
``SDFHx1``     2       a state bit, which a fix can also stitch
``ICGx1``      1       a clock gate
============== ======= ===========================================

One ``TIELOx1`` per cluster holds every input of the cluster low, the
flip-flops' data, scan input, scan enable and clock and the gate's clock
and enables included, and every output stays open. The spare flip-flops
are the design's scan flop, kept off the chains, and their clock pins
stay off the clock tree. The scan swap, the stitcher and every flop count
of the flow skip ``spare_*`` by name. Cells are named
``spare_<cluster>_<cell><n>`` and the tie cell ``spare_<cluster>_tie``,
with clusters numbered ``c00`` upward.

The count follows the usual production figure of about 0.5% of the
instances. 22 clusters give 308 spare cells and 22 tie cells, 0.49% of the
62,457 routed cells of release 2.0's two-lane block and 0.43% of the
derivative's 70,990. Their targets start from an even grid of 6 by 3 over
the core. The lowest row of that grid falls on the macro band, so its six
clusters stand in the band's free bays and over the mouths of its
channels, and two of the middle row move down over the other channel
mouths. Four more stand by the AXI pins, by the status pins and among the
control unit's registers, where a late fix is most likely. Each design's
layout settings give the targets, and each cluster takes the free row span
nearest its target, outside the macros, their keep-outs and the channels'
blockages. The clusters are placed and fixed after the scan swap and
before global placement, so the placer and every repair stage work around
them, and their cells and tie nets are kept from repair. Every point of a
standard-cell row, channels included, then lies within 45 um (Manhattan)
of a cluster's centre. The floorplan check holds the clusters, their ties, their cells
and count, the core, the keep-outs and that distance.

A metal-only change may use the signal layers M2 to M7 and the vias V1 to
V6. M1 and the layers below it belong to the cells, and M8 and M9 carry
power. The flow's ECO stage adds, resizes and moves cells, so a metal-only
fix needs a rewiring stage of its own. Release 2.2 had one (``make eco``)
on the routed DEF: the change was mapped onto one cluster, every other net
was held as fixed shapes while the touched nets were routed, and only
their entries changed in the DEF. It used five spares of cluster ``c19``
in the two-lane block and seven in the derivative, routed on M2 and M3
(see `Release 2.2 ECO: the revision ID on spare cells
<eco_revision_id.rst>`_). Its scripts and patches stay in
``eco/revision_id`` and run at commit ``f3246df``. Release 2.3 carries
that change in its RTL and is laid out anew, so its build has no
metal-only stage, and every spare is free again.

A spare's output pin has no via, so every used output needs a new V1 via
on its M1 pin. The via's M1 enclosure lies
inside the pin, and the M1 mask stays as it was, but a check that counts
the vias of M1 pins as M1 wiring sees a change there. A later respin could
give each spare output a via and a short M2 stub, so that a change starts
on M2.

Cells
-----

The approved list is every RVT, LVT and SLVT cell of the kit except drives
below x1 and AND-OR or OR-AND gates with a three-input group (AO31, AO32,
AO33, AO322, AO331, AO332, AO333 and their inverting and OR-AND forms).
The one-site filler FILLERxp5 has no drive and stays. The library script
builds the restricted Liberty and LEF files from the kit into the build
folder, and synthesis and layout read only those. Hold fixing therefore
uses BUFx2 and larger, since every HB delay cell is below x1.

RVT is the default and LVT the speed Vt. SLVT is kept to named critical
paths, because at SS and 100 C an SLVT cell leaks about 40 times an RVT
cell, and the idle limit (15% of full load) would break long before the
35% SLVT share does.

Hold repair
-----------

Release 1.0 carried 6,764 hold buffers in 65,891 routed cells. Release 1.1
keeps the RTL and the outline and removes the causes of most of them. Hold
at FF needs data to take the requirement (7.5 ps at a scan input, 50 ps at
a macro input, a few ps at a data input) plus 10 ps of uncertainty plus
the capture clock's lead over the launch clock. A register's
clock-to-output at FF is 35 to 45 ps, so an input needs a buffer only
where its capture clock is late, or where the requirement is a macro's.

Scan order
~~~~~~~~~~

The placement stage still sets each chain's flops, ports and lockup latch
as in 1.0: 16 regions by location, balanced within one flop, the
``clk_axi`` flops first and one DLLx1 where a chain passes to ``clk``.
Once the tree is built, the tree stage orders each chain again from the
clock nets that the tree gives, before its timing repair:

- Within each clock, a chain visits the flops of one leaf net (the net at
  their clock pins) in a row, so a link inside a leaf shares the whole
  clock path and needs no buffer.
- Leaves are taken in bins of 5 ps of clock arrival at FF, latest bin
  first, and within a bin by location, in strips that start at the corner
  nearest the previous flop. A link between two leaves therefore goes to
  a leaf that is no more than 5 ps later than its own, and mostly earlier.
- A first stage of a reset synchroniser never ends its clock's run, as in
  1.0.

The chain keeps its flops, ports and latch, so its length and the shift
pattern's length do not change; only the order does. The latch still
takes the clock net of the last ``clk_axi`` flop and holds its bit while
that clock is high. No link between gates gets a latch: with the latest
clock first a link's capture is at most 5 ps late by mean arrival, which
the flop's own clock-to-output mostly covers. Leaves in location order alone would leave about
840 links with a later capture (up to 42 ps), and a latch on each would
cost 840 latches, each larger than a BUFx2, where the order costs none.

On the 1.0 layout's clocks this order gives 2,230 links between leaves
instead of 7,395, 760 of them with a later capture (at most 4.6 ps by the
tree stage's estimate), and 44% more chain wire (28,400 um against 19,700
um from flop to flop).

Physically, shift mode has the functional tree with every clock gate
opened by its test enable, so its arrivals are those that the order
used. The layout stages time the scan links in functional mode, where
``scan_en`` is held at 0 but the scan inputs keep their checks and the
gates keep their edges. Under the shift constraints the test enables are
held at 1, and OpenSTA then passes no rising edge through a gate, which
leaves nearly every flop without a clock. Shift mode is therefore judged
only by the sign-off command, which times registers behind a gate held
open. Hold repair still buffers a few links between units, because the
5% derate applies to the clock paths that two units do not share and a
mean lead inside one bin can hide a derated lead of over 20 ps.

The reorder removes the buffers that placement put on the old links once
they drive nothing, and the new links get their slew and capacitance
repair on global routes with the rest of the design. A check traces every
chain through the tree stage's netlist and through the final netlist,
from its ``scan_in`` to its ``scan_out``, and holds it to the
placement's set of flops, to balance, to one latch at the clock change
and to the order's map, before the scan shift simulation flushes it. The
placed netlist's equivalence proof holds ``scan_en`` at 0 and removes
``scan_out``, so it does not see the order, but the tree stage's netlist
has a proof of its own, since the reorder edits the nets at each chain's
end. When the end moves, only the buffers and inverters that serve the
scan output alone go with it.

Macro clock branch
~~~~~~~~~~~~~~~~~~

In 1.0 each macro's leaf buffer joined a net of its unit's register tree
within 90 um, and could not join a net whose other loads it slowed by
more than 3 ps. The early nets near the cache banks had several leaves
already, so cache macro 2 joined a late net and ended 40 ps after its
writers (425 buffers). In 1.1 the macros of a unit whose gate also clocks
registers may get a branch of their own: one buffer, placed at the centre
of the unit's macro leaves, drives only those leaves. Its net and size
are chosen as a leaf's are, with its input wire in place when the
slowdown of the net's other loads is measured, and then each leaf's size.
The tree stage builds both forms and keeps the branch only where it
brings the unit's macros nearer the target on average. The target stays
15 ps before the registers' mean arrival.

The FIFO is the exception. The tree builder delays the FIFO's gate to
meet the unit's registers, so every net of its tree comes after that
delay, and a branch there adds a stage. Its macros keep their own leaves,
and FIFO macro 0, whose neighbours fill the one early net, stays late.
The constant store's gate clocks its two macros alone and stays their
leaf.

Hold margins by stage
~~~~~~~~~~~~~~~~~~~~~

The tree stage repairs hold to 5 ps on placement wires. That margin
guards the step to global and then extracted wires. Global routing and
the ECO mend only the ends that miss: below 0 ps on global routes, and
below the block's 8 ps on extracted wires, aimed 2 ps past it. The ECO's
rerouting can still slow an end that it did not touch, so it repeats its
round, up to three times, while any end stays under 8 ps. In 1.0 both
stages also padded ends that met their margin, and added 1,017 and 1,256
buffers for a handful of misses. The 1.0 try of a -0.5 ps margin on
global routes still let the ECO pad, which it then did with 1,254
buffers.

Three-lane derivative
---------------------

The derivative, ``geometry_engine_lanes3``, is the same RTL with
``LANES = 3``. Its design file defines ``GE_LANES`` as 3, which sets the
top's ``LANES``, and synthesis sets ``LANES`` to 3 on the top. The top keeps
its ports, and the testbench instantiates it without parameters. It runs 80.0 M vertices/s with one light and 50.0 M with four
(see `Schedule and throughput`_), against 53.3 M and 33.3 M with two lanes.
Its clocks, modes, port budgets, IR limit, layers and memory power are the
two-lane block's. Its own limits plan 62,500 instances and ask for at least
75.0 M vertices/s on the workload run, which two busy lanes (53.3 M) cannot
give. Its outline and die area are its own (below). The remaining targets
are the two-lane block's: skew, idle power, SLVT share, the approved cells,
full scan in 16 chains with clock gating, and the pin edges.

Both designs keep the top module's name ``geometry_engine``, because the
testbench instantiates the same top for both. A chip integrates one of
them, so the names do not meet. From release 2.2, ``ID`` gives the lane
count in bits 15:8 and the revision in bits 7:0, so software reads
0x47450204 from the two-lane block and 0x47450304 from the derivative in
release 2.3. Before 2.2 both read 0x47450002, and software could not tell
them apart.

Size
~~~~

The plan is the two-lane plan of 52,000 instances with half as much again
for transform and lighting: 62,500. The first synthesis of the folded RTL
(run ``l3syn1``) counted 62,636 cells:

====================== ======== ========== ============================================
unit                   planned  synthesis  main reason
====================== ======== ========== ============================================
``u_cache``            5,000    7,282      as with two lanes
``u_tnl``              31,500   28,100     a third lane: its FMA and its own vertex,
                                           accumulator, light and result registers
``u_clip``             13,000   10,511     as with two lanes; it uses lanes 0 and 1 only
``u_view``             10,000   13,247     as with two lanes
``u_ctrl``, ``u_fifo`` 3,000    3,087      as with two lanes; 409 top-level cells on top
====================== ======== ========== ============================================

The planned total is the derivative's limits' 62,500, and the unit figures
of the two-lane table carry over but for ``u_tnl``. The third lane costs
7,945 cells and 1,260 um2 against the two-lane synthesis of the same RTL
(54,691 cells, 8,556 um2), and ``u_tnl`` alone grows by 7,994 cells. That is
twice the FMA datapath, because each lane also keeps its own registers in
``transform_light``: the current vertex's seven inputs, 13 accumulators, four
light terms and its results, with the selects that read them. Registers
rise by 2,065, from 13,369 to 15,434.

Outline
~~~~~~~

The rule is the two-lane block's: a 3:2 outline sized for 54% of cells and
macros over the core at the first placement. At scan size the first
synthesis has 10,941 um2 of cells, and the macros keep their 5,170 um2, so
the core needs (10,941 + 5,170) / 0.54 = 29,834 um2. The die and core edges
stay on the macro grid (0.432 um in x, 2.16 um in y), and the margin stays
2.16 um. The smallest such core at or above the need is 212.544 x 140.40 um
(29,841 um2, 54.0%), in a die of 216.864 x 144.72 um (31,384.6 um2). Its
ratio is 1.4985, within 0.1% of 3:2, and the floorplan check allows 1%. An
exact 3:2 die on that grid steps by 4.32 um in height and would give 55.6%
or 52.3%, both within the check's two points, but further from 54% than
this die. The derivative's die area is its own goal, not the two-lane
block's 28,665 um2.

The outline is fixed at release 2.0's RTL freeze. The derivative's locked
limits hold its die area to 31,384 to 31,385 um2 as a goal, and its
layout settings give the die and core as these figures. Its first placement
started at 54.5% by the floorplan check, which counts the placed cells.

Pins
~~~~

The four groups keep their edges, order and rules. On the larger edges the
regions grow:

======== ====== ==================================== ====== ============ ==========
group    edge   region                               pins   span needed  limit (um)
======== ====== ==================================== ====== ============ ==========
vin      west   66.4 to 142.6 um (76.1 um), above    131    12.48        18.864
                the cache macros and half a channel
vout     east   66.4 to 142.6 um (76.1 um), above    131    12.48        18.864
                the FIFO macros and half a channel
control  north  the whole edge (212.5 um)            111    10.56        15.984
scan     south  the widest stretch that no macro     34     3.17         4.896
                backs onto
======== ====== ==================================== ====== ============ ==========

Macros and buses
~~~~~~~~~~~~~~~~

The macros keep the two-lane arrangement: the cache block in the south-west
corner, the ten polygon buffers in two rows of five in the south centre,
the FIFO pairs in the south-east corner and the constant store's pair on
the north edge around the middle, with the same channels, keep-outs and
orientations. The wider core adds 9.5 um to the south row and 6.5 um to the
height above the macros, where the lanes go.

The store's read word is registered (``constant_word``) before it reaches
the lanes, and that register's 64 bits now fan out to three lanes' operand
selects. The lanes are placed between the polygon buffers (top at about
y = 59 um) and the store (bottom at about y = 120 um), over about 140 x 75
um. With the register at the store channel's mouth, the farthest lane input
lies about 131 um of Manhattan wire away, which costs about 75 to 85 ps at SS
with buffers, within the 1.15 ns of a core cycle. Placement is free to pull
the register towards the lanes' centre, where the farthest input is about
110 um away. The polygon buffers' reads are
registered in the clipper, and the clipper's operand bus (``lane_a``,
``lane_b``, ``lane_c``) feeds lanes 0 and 1 only. Lane 2's clipper operands
are constant zero, so that bus does not grow.

An FMA result feeds a dependent FMA five cycles after issue through the
lane's own bypass. Each lane works on its own vertex, so no result crosses
from one lane to another, and the third lane adds no path to that loop. The
sequencer's operation word drives three lanes instead of two, which adds
fanout but no logic level.

Power grid
~~~~~~~~~~

The grid keeps its layers, widths and pitches: M1 and M2 rails, M5 and M6
straps at 5.4 um, M8 straps at 5.4 um and M9 straps at 21.6 um with the
supply pins, from the same offsets. Every strap count follows from the
outline. With two lanes the sign-off's static drop was 2.27% on VDD and
2.03% on VSS (run ``sign10``) at 93.36 mW, 44 mW of it the macros' stated
power and 49.4 mW the cells'. The derivative's workload runs at 80 M
vertices/s, so every unit after the input handles 1.5 times as many
vertices, and the cells' power grows with that activity as well as with the
15% more cells. Taking 70% of the cells' power as following activity gives
49.4 x (0.3 x 1.15 + 0.7 x 1.5) = 68.9 mW, and 113 mW in all (+21%), over a
die 9.5% larger. The mean drop then rises by about 10%, to about 2.5%. The
lanes' region grows denser by about 20%, so the drop there may reach about
2.7%, under the specification's 3% with little room. If the sign-off's drop
exceeds 2.7% near the lanes, M5 and M6 straps are added over that region.
The first sign-off of the derivative (run ``sign12``) read 100.8 mW and a
drop of 2.18% on VDD and 1.94% on VSS, worst at a cache macro as in the
two-lane block, so the grid stays as planned.

Clock tree
~~~~~~~~~~

The tree keeps the two-lane structure: the root gate near the middle of the
core, one gate per unit, the fine gates from synthesis, and the 40 macro
clock pins hung on their unit's register tree as leaves. The third lane
adds about 2,000 flops to ``u_tnl``'s gate, which grows its tree by about a
quarter and may add one buffer level (about 35 ps at SS). The tree builder
balances the gates' branches, and the skew check on the routed layout must
show it. Left unbalanced, the level would take the two-lane block's 39.8 ps
at SS to about 75 ps, against the 80 ps limit. On the derivative's first
routed layout (run ``l3fin2``) it was 51.4 ps at SS.

Scan
~~~~

Scan keeps 16 chains, balanced within one flop, stitched by location and
reordered by clock leaf after the tree, with one lockup latch where a chain
passes from ``clk_axi`` to ``clk``. With 15,434 flops a chain holds 964 or
965.

Verification
------------

The reference model in ``model/`` computes every output bit from the
interface page's arithmetic and writes the bench's cases into
``tests/cases/lanes2`` and ``tests/cases/lanes3``, which differ only in the
value of ``ID``. The top-level testbench in ``tb/`` drives those cases and
compares every output beat. Unit benches in ``tests/unit/`` check the FMA
lane, the reciprocal and each unit against vectors from the same model.
The same bench runs on both designs.

Changes after RTL freeze
------------------------

The RTL froze at commit ``024991c``. Every later change to it is listed
here with its reason. Release 2.0's RTL froze for both designs at commit
``8cec8bd``, the fold of release 1.2, once the derivative had been through
its first full pass.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - commit
     - change
     - reason
   * - ``b3b3207``
     - Vertex fetch marks the first vertex of each draw with ``draw_start``.
       After a core reset the input drops whole vertices until one starts a
       draw, and a vertex that starts a draw while one is open ends the open
       draw first. A triangle with a non-finite clip coordinate, or with an
       enabled user distance that is not finite, is rejected before
       clipping. The control unit's per-draw registers, read data and draw
       count run behind their own clock gate.
     - Cases 12 to 14 of the design review (section "Second review") failed
       their new bench runs on the frozen RTL. Between draws the per-draw
       registers took most of the block's idle power.
   * - ``08bd112``
     - Six reads whose index has more codes than the array has entries now
       read the array's last entry on the spare codes. They are the viewport
       words in ``control`` (codes 6 and 7, in the register read and in the
       byte merge of a write), each lane's vertex inputs (code 7) and
       accumulators (codes 13 to 15) in ``transform_light``, and the scale
       and offset in ``viewport`` (code 3). No logic produces these codes,
       so every output is unchanged.
     - Simulation gave an unknown on those codes and the netlist any value,
       so the equivalence check had to let an unknown of the RTL match
       anything. Reading the last entry needs no decode in the select,
       which a zero would add to the lanes' operand path.
   * - ``6166780``
     - Release 1.2: the clipper reports each triangle that it rejects as
       not finite, and the control unit counts it, sets ``IRQ_STATUS``
       bit 2 (enabled by ``IRQ_ENABLE`` bit 2) and reads ``ID`` as
       ``0x47450002``. The change was a patch and an ECO on the routed
       1.1 database (see `Release 1.2 ECO: non-finite triangles
       <eco_nonfinite.rst>`_), and ``rtl/`` kept the 1.1 RTL.
     - A dropped triangle must not go unseen on a certified display:
       geometry that is not finite points at a fault upstream.
   * - ``8cec8bd``
     - Release 2.0 folds the 1.2 change into ``rtl/``: the patches of the
       RTL, the reference model, the testbench, the unit benches and the
       model's tests are applied to the tree, and the model writes the
       cases again. The top is unchanged otherwise. ``GE_LANES`` sets
       ``LANES`` for the three-lane derivative and is 2 by default.
     - Release 2.0 builds both designs from one RTL that carries the 1.2
       function. Release 1.2 is rebuilt from its own commit.
   * - ``c2dc8fa``
     - Release 2.1: ``sts_idle`` and ``STATUS.idle`` stay 0 while the input
       buffer holds a beat or part of a vertex, a ``new_state`` vertex
       waiting for its commit included. ``sts_idle`` also stays 0 from an
       address handshake to its response and resets to 0 with the AXI
       reset. A read answered with SLVERR because the core reset rose
       returns data 0, also when the core answers in that cycle.
     - ``status_idle_tb`` failed 13 of its 32 checks on release 2.0 (the
       flag at 1 with a ``new_state`` vertex held), and a chip that stops
       ``clk`` on 2.0's flag hangs at its first AXI access to the core
       (``make clock-stop``). ``axi_core_reset_tb`` failed 1 of 55 checks
       (SLVERR with the register's value as data).
   * - ``80b434b``
     - Release 2.2: ``ID`` reads 0x4745 in bits 31:16, the lane count in
       bits 15:8 and the revision 0x03 in bits 7:0, so 0x47450203 and
       0x47450303. ``control`` takes ``LANES`` from the top. The change is
       a patch in ``eco/revision_id`` and a metal-only ECO on each
       design's routed 2.1 database, on spare cells (see `Release 2.2
       ECO: the revision ID on spare cells <eco_revision_id.rst>`_), and
       ``rtl/`` keeps the 2.1 RTL.
     - Software could not tell the two designs apart, nor one release
       from another (design review, row 53). The copy's bench runs that
       read ``ID`` failed on the 2.1 RTL, 8 of 8 for each lane count.
   * - ``8ac47f7``
     - Release 2.3 folds the 2.2 change into ``rtl/`` with the revision
       0x04, so ``ID`` reads 0x47450204 and 0x47450304. The model writes
       each lane count's bench cases into ``tests/cases/lanes2`` and
       ``tests/cases/lanes3``. ``tests/cases`` itself keeps release 2.1's
       locked cases, which differ from the two-lane cases only in their
       ``ID`` reads (checked by ``make model-test``).
     - Release 2.3 is laid out anew, and a new layout is a new revision.
   * - ``1968270``
     - Release 2.3: the AXI slave serves reads and writes in the order in
       which their address valids rose, the read first when they rose
       together. An access whose address is taken in the first
       ``clk_axi`` cycle of a core reset, or a write whose data is awaited
       while the reset lasts, is answered SLVERR and never reaches the
       core, and the data ready stays low while the slave reads the core
       reset as 1.
     - A read that arrived after a waiting write was served first, and a
       master that keeps a read waiting could hold a write off without
       bound. A write cut by a core reset took its data during the reset
       and was executed after it. ``control_axi_tb`` failed 157 of its
       194 checks on release 2.2's RTL (`Release 2.3: AXI order of
       arrival and writes cut by a core reset
       <../runs/axi_order_reset.rst>`_).
