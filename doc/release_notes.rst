Geometry engine release notes
=============================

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
