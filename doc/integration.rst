Geometry engine integration
===========================

The geometry engine goes into the chip as one hard block, ``geometry_engine``,
207.36 x 138.24 um on ASAP7. It holds its own 21 memories, is clocked by
``clk`` (800 MHz) and ``clk_axi`` (400 MHz, divided from ``clk`` outside the
block), and takes VDD and VSS from straps on M8 and M9. Its ports, registers
and behaviour are described in `Geometry engine interface <interface.rst>`_.
This page gives what the chip needs to place, connect, time, test and power
the block.

Release 2.0 builds two designs from one RTL, which now carries the 1.2
function: the two-lane block and a three-lane derivative,
``geometry_engine_lanes3``, of 216.864 x 144.72 um (see the specification's
section "Three-lane derivative"). Both have the same ports, pin edges and
pin order, the same module name ``geometry_engine`` and the same ``ID``, so
a chip takes one of them. ``make views`` writes the two-lane block's views
into ``build/views/`` and ``make views DESIGN=geometry_engine_lanes3`` the
derivative's into ``build/lanes3/views/``. Release 2.0 is not closed yet:
its figures stand in the README and the run records, and the figures below
are release 1.2's until the 2.0 layouts are signed off.

Release 1.2 is an ECO on the routed release 1.1 layout (see `Release 1.2
ECO: non-finite triangles <eco_nonfinite.rst>`_). It keeps 1.1's ports,
pins, outline, abstract and placement, adds 217 cells and routes 310 nets
again. The figures on this page come from the 1.2 layout where the ECO
could change them: run ``nf3`` built it (the ECO make target of commit
``07a768a``), the project's checks ran on it (floorplan, chains and shift,
skew, views and their check, cell usage, hold buffers, idle power), and run
``sign10`` is the whole sign-off command on it, which ended in SIGNOFF PASS.
Figures that the ECO cannot change, such as the pin positions, come from
the 1.1 layout, which commit ``569b2e0`` built in run ``dev6`` (whole
sign-off ``sign9``) and the 1.1 release ``98f6082`` built again byte for
byte. Each figure below names its run and the report it was read from.

Views
-----

``make views`` writes the hand-off views of the routed block into
``build/views/``, and ``make views-check`` reads them back. Release 1.2's
views came from its ECO layout, rebuilt by ``make release`` on commit
``d211b3f``.

=================================== ==================================================================
file                                use
=================================== ==================================================================
``geometry_engine.gds``             layout for the chip's GDS, with the 21 memory cells empty because
                                    the kit's memories have no layout
``geometry_engine.lef``             abstract for placement and routing: outline, pins, obstructions
``geometry_engine_SS.lib``,         timing model of the functional mode, one for each corner
``_TT.lib``, ``_FF.lib``
``geometry_engine.v``               routed netlist without fill, tap and decap cells, for flat timing
                                    and the chip's LVS
``geometry_engine_SS.spef``,        parasitics of the routed netlist
``_TT.spef``, ``_FF.spef``
``geometry_engine.sdc``             the block's functional constraints as the timer held them
``geometry_engine_no_drivers.sdc``  the functional constraints without their driving cells, from which
                                    the Liberty models are written
``geometry_engine_scan.tsv``        the 16 scan chains, each from its ``scan_in`` to its ``scan_out`` port
                                    with every element in shift order (instance, cell, clock, flop or
                                    lockup latch) and its polarity against ``scan_in``; tab-separated
                                    text with a generated-by line, described in ``scripts/scan_view.py``
=================================== ==================================================================

Each Liberty model is written in a session that has only its own corner
loaded. With several corners loaded, the fast model would take the slow
clock-to-output times. The models are written from the constraints without
driving cells, because a driving cell on the clock port would be counted
into every arc.

====== ========================= ==================== =================================
corner standard cells            memories             parasitics
====== ========================= ==================== =================================
SS     0.63 V, 100 C             typical (0.70 V,     the kit's one set of extraction
                                 25 C), 10% derate    rules, so the three SPEF files
TT     0.70 V, 25 C              the same             are the same
FF     0.77 V, 0 C               the same
====== ========================= ==================== =================================

Sign-off timed the block at all three corners with 5% on-chip variation
(OCV) on cells and wires. Its worst slack was +59.1 ps for setup at SS and
+6.9 ps for hold at FF in 1.2 (``sign10``, ``slack``), and +64.1 and
+6.9 ps in 1.1 (``sign9``).

Placement and pins
------------------

The block is a rectangle of 207.36 x 138.24 um with its origin at the lower
left corner. Every signal pin is a shape of 0.024 by 0.084 um on the edge,
on M4 on the west and east edges and on M5 on the north and south edges.
The pins are placed by interface group. Each group takes one stretch of its
edge, with its pins 0.096 um (two tracks) apart in name order and every bus
from bit 0 upward, and ``clk`` stands alone. The positions below are the pin
centres in the final DEF of ``dev6``.

======= ====== ====== ================================================= =====================
group   edge   layer  pins                                              position (um)
======= ====== ====== ================================================= =====================
vin     west   M4     ``vin_data[127:0]``, ``vin_first``,               y 76.956 to 89.436
                      ``vin_ready``, ``vin_valid``
vout    east   M4     ``vout_data[127:0]``, ``vout_first``,             y 66.492 to 78.972
                      ``vout_ready``, ``vout_valid``
none    north  M5     ``clk``                                           x 103.692
control north  M5     every ``axi_`` pin, then ``clk_axi``,             x 129.756 to 140.316
                      ``rst_axi_n``, ``rst_n``, ``sts_idle``,
                      ``sts_irq``
scan    south  M5     ``scan_en``, ``scan_in[15:0]``,                   x 149.532 to 152.700
                      ``scan_out[15:0]``, ``test_mode``
======= ====== ====== ================================================= =====================

For example, ``vin_data[0]`` is the lowest pin of the west edge and
``vin_valid`` the highest, and the control group runs eastwards from
``axi_araddr[0]`` to ``sts_irq``. The floorplan check of ``dev6`` passed 17
of 17, and it holds each group to 1.5 pin pitches per pin with no pin of
another group inside its stretch.

The block reads neither ``axi_awaddr[1:0]`` nor ``axi_araddr[1:0]``. Their
pins stand in the control group with the rest of their buses
(``axi_araddr[1:0]`` at x 129.756 and 129.852, ``axi_awaddr[1:0]`` at
x 131.100 and 131.196) and can be left unconnected or tied.

The block routes its signals on M1 to M7, and the abstract obstructs each
of these layers over the whole outline, so the chip needs no routing
blockage of its own over the block. Each signal pin keeps an opening in the
obstruction of its own layer, which is the pin's shape widened by 0.072 um
on every side. That is the spacing the kit asks on M4 and M5 between a wire
and a shape wider than 0.025 um, and a LEF obstruction counts as a shape of
its own width. The chip's wire therefore reaches each pin on its own layer
from outside the outline, along the pin's track. The pins of a group stand
closer than 0.168 um from centre to centre, so their openings merge into
one slot along the group's stretch of edge, and ``clk`` has an opening of
its own. No opening reaches more than 0.156 um into the block.

====== ========================================================================
layer  obstruction in the abstract
====== ========================================================================
M1     whole outline
M2     whole outline
M3     whole outline
M4     whole outline, with openings at the 262 signal pins of the west and
       east edges
M5     whole outline, with openings at the 146 signal pins of the north and
       south edges
M6     whole outline
M7     whole outline
M8     the block's own shapes, which are the supply strap pairs (3.65 um gaps)
M9     the block's own shapes, which are the supply strap pairs (17.4 um gaps)
====== ========================================================================

Over the block, the chip can route on M8 and M9 in the gaps between the
strap pairs. ``make views-check`` fails on any gap in the obstructions of
M1 to M7 outside the pin openings, and in ``dev6`` it found none. A trial
route of an otherwise empty top level with OpenROAD's router, made with the
1.0 pin positions and the abstract of run ``abs1``, reached all 408 signal
pins on their own layer, and no wire entered the outline beyond the pin
openings (see `Hand-off views read back <../runs/views_check.rst>`_). It
has not been repeated on the grouped pins.

Clocks
------

``clk`` has a period of 1.25 ns and ``clk_axi`` of 2.5 ns, and both rise at
time 0. The block times the paths between them as ordinary synchronous
paths, and a register write crosses by a four-phase handshake without
synchronisers, so the chip must keep the two clock ports together:

- Drive ``clk_axi`` from the same divider output that clocks the AXI
  interconnect, with its rising edges on even ``clk`` edges.
- A ``clk_axi`` edge must reach its port within 50 ps of the matching
  ``clk`` edge at its own port, either way, at every corner. The block's
  constraints add these 50 ps to the uncertainty of every crossing (90 ps
  for setup, 60 ps for hold), and ``sign9`` and ``sign10`` met them in
  both modes.

The timing model cannot check the 50 ps, because the crossings lie inside
the block. The chip's timing has to compare the arrival at the two pins of
the block itself.

``sts_idle`` may be used to stop ``clk`` at the chip's clock controller. The
block gates its own clocks, so this is optional.

Inside the block, each clock reaches its registers after the insertion
delay below. The ``clk`` figures are over its 13,252 flops and the 40 memory
clock pins, and the ``clk_axi`` figures over its 98 registers. All are
taken without OCV and with the constraints' BUFx2 driving the clock port.
The ``clk`` columns come from ``make skew`` and the ``clk_axi`` mean from
``make views-check``, both in ``dev6``.

====== ============ ============ ===================== ================
corner ``clk`` mean ``clk`` skew memory clock pins     ``clk_axi`` mean
====== ============ ============ ===================== ================
SS     289.7 ps     39.8 ps      278.3 to 318.1 ps     306.4 ps
TT     213.0 ps     30.4 ps      203.4 to 233.8 ps     225.8 ps
FF     170.3 ps     25.1 ps      161.3 to 186.4 ps     178.2 ps
====== ============ ============ ===================== ================

Both ends of the ``clk`` skew are memory clock pins at every corner. The
earliest is the read clock of the clipper's polygon buffer a2 and the
latest the write clock of output FIFO memory 0. The tree stage aims every
memory clock 15 ps ahead of the registers' mean arrival. The memories of
the cache and of the clipper hang on a branch buffer of their own below
their unit's clock gate. Those of the output FIFO stay on the FIFO's
register tree, where memory 0 ends on a late net (48 ps behind the aim by
the tree stage's own estimate in ``dev6``).

The Liberty model carries this latency in two ways. Every setup, hold and
clock-to-output arc counts from the clock pin of the block, so the latency
is already inside each arc. The clock pins also have minimum and maximum
clock tree paths, which a tree builder or a skew report at the chip reads as
the block's insertion delay (for ``clk`` at SS, 244.3 to 301.6 ps in
``dev6``, taken without a driver on the port). The chip's tree should
therefore reach the block's ``clk`` pin about that much earlier than it
reaches the chip's own registers that exchange data with the block.

Port timing
-----------

The block was timed with the budgets below. Each budget counts from the
mean arrival of the port's clock at the block's registers, so at the ports
the chip's logic has the budget after that arrival, which lies one
insertion delay after the edge at the clock pin. Every input was driven by
a BUFx2_ASAP7_75t_R and every output loaded with 10 fF. The minimum delay is
0 on every port.

==================================== =========== =============== ===========================
ports                                clock       budget, in and  edge
                                                 out
==================================== =========== =============== ===========================
``vin_valid``, ``vin_first``,        ``clk``     500 ps          west
``vin_data``, ``vin_ready``
``vout_valid``, ``vout_first``,      ``clk``     625 ps          east
``vout_data``, ``vout_ready``
``axi_*``                            ``clk_axi`` 1,375 ps        north
``sts_idle``, ``sts_irq``            ``clk_axi`` 1,375 ps (out)  north
``scan_in``, ``scan_out``            ``clk``     500 ps          south
==================================== =========== =============== ===========================

For example, at SS the chip may launch ``vin_data`` from a register that
``clk`` reaches 289.7 ps after the edge at the block's ``clk`` pin, and the
data may take up to 500 ps from there to the pin.

Seen from the clock pins, the routed block asks the following of its ports
(``dev6``, the routed block's side of ``make views-check``, with the
constraints' OCV, uncertainty, driver and load). Setup is how long before
the capturing edge at the clock pin an input must arrive, hold how long
after the edge it must stay, and the clock-to-output times count from the
edge at the clock pin. Each figure is the worst port of the group.

========== =========== ========== ========== ================== ==================
ports      setup, SS   hold, SS   hold, FF   clock-to-output,   clock-to-output,
                                             longest, SS        shortest, FF
========== =========== ========== ========== ================== ==================
``vin_``   239.3 ps    219.8 ps   139.1 ps   731.1 ps           243.5 ps
``vout_``  202.6 ps    193.4 ps   133.3 ps   726.7 ps           220.4 ps
``axi_``   74.2 ps     245.3 ps   157.2 ps   558.3 ps           238.0 ps
``sts_``   --          --         --         525.5 ps           248.5 ps
``scan_``  121.5 ps    225.2 ps   141.3 ps   665.6 ps           228.5 ps
========== =========== ========== ========== ================== ==================

The longest clock-to-output of the ``vin_`` and ``vout_`` groups belongs to
``vin_ready`` and ``vout_valid``, whose paths run through the reset gating.
At SS these are 125.6 and 83.7 ps longer than in 1.0 (``rel1``), so a chip
that was budgeted on the 1.0 figures should check those two outputs again.

``vout_ready`` is the one data input without a register directly behind
it. Through the output FIFO's read decision it reaches 186 endpoints, all
in the FIFO. Timed at SS on the release 1.1 layout (run ``rel3``), from
``final.def`` with ``spef/SS.spef``, the functional constraints (OCV
included) and the SS Liberty with the two memory views, in a session of its own
(``make vout-ready-paths``):

================================================ =========== ================== ==========
endpoints                                        number      longest path from  worst
                                                             the port           slack
================================================ =========== ================== ==========
output registers and their flags (D pins)        134         386.4 ps           +122.4 ps
read enable of the FIFO memories                 4           332.0 ps           +153.4 ps
clock gates of the output registers (enable)     44          284.2 ps           +181.7 ps
read counter's clock gates, ``ready_q``,         4           324.7 ps           +198.8 ps
``prefetched``
================================================ =========== ================== ==========

The worst path ends at ``u_fifo.out_first`` and takes 386.4 ps from the
port, 97.0 ps of it in two hold buffers and the input buffer. The
constraints give the chip 625 ps of the 1,250 ps period before the port and
leave the block the other 625 ps. The path takes 62% of those, and with the
constraints' driver (2.6 ps), the register's setup (37.1 ps), the 40 ps
uncertainty and a capture clock 36.5 ps earlier than the budget's reference
register, 502.6 ps (80%), which leaves the 122.4 ps. Sign-off, which picks
its reference register over all three corners, reads a slack of +121.8 ps
there and of +152.0 ps at the memories (``sign9`` and ``rel3``).

``make views-check`` compares, at each corner, the model's setup, hold and
longest clock-to-output at every port with the routed block's own, both
timed under the hand-off constraints without OCV, and fails beyond 25 ps.
The model holds no OCV, so the comparison is made where both should agree.
The largest differences in ``dev6`` were 15.3 ps at SS, 7.2 ps at TT and
4.4 ps at FF, and the check passed. On the 1.2 layout they were 15.2, 7.3
and 4.4 ps (the ECO layout's views check). The port figures on this page are those
of ``dev6``: the ECO touched no port net. The 15.3 ps is the setup of
``scan_in[7]``, whose port net is the longest of the scan inputs (70.5 um
in the final DEF). We take the cause to be the one traced on an earlier
layout, where the constraints' driver gives a slow edge at the end of a
long port net and the model's input constraints are single values taken
with an ideal edge. The edge itself was not traced on this layout. Every input outside the scan
ports agreed within 4.3 ps, and the longest clock-to-output of every output
within 8.6 ps. A model of the wrong corner differed by up to 325 ps when
the check was tried on an earlier layout.

With OCV on both sides, the model reads every port easier than the routed
block (model slack less block slack, ``dev6``, ``make views-check``):

======================================== ============== ============== ==============
comparison                               SS             TT             FF
======================================== ============== ============== ==============
setup at the inputs                      up to 38.8 ps  up to 25.9 ps  up to 19.4 ps
hold at the inputs                       up to 25.9 ps  up to 18.0 ps  up to 13.8 ps
longest clock-to-output                  up to 8.9 ps   up to 6.1 ps   up to 4.7 ps
shortest clock-to-output, registered     up to 27.2 ps  up to 18.1 ps  up to 13.3 ps
shortest clock-to-output, ``vin_ready``  188.8 ps,      139.0 ps,      107.3 ps,
and ``vout_valid``                       189.1 ps       139.2 ps       109.5 ps
======================================== ============== ============== ==============

The chip should therefore apply its own OCV to the block's instance, which
brings the longest clock-to-output close to the block's, and keep the
margins of the first two rows on setup and hold at the block's inputs. The
model has one clock-to-output arc per output, from the longest path, so the
chip cannot time hold from it on paths that start at the block's outputs.
Those paths are timed with the routed netlist and its SPEF, or against the
shortest clock-to-output in the table above. ``vin_ready`` and
``vout_valid`` matter most, because their longest path runs through the
reset gating.

Resets
------

``rst_n`` resets the core domain and ``rst_axi_n`` the AXI slave. Each is
active low, asynchronous at the pin and synchronised by two flip-flops in
its own domain, and each must last at least 4 cycles of its own clock with
the clock running. What each reset does alone is described under "Resets"
in the interface page. In short, a core reset empties every unit, clears
the per-draw registers (the constant store keeps its contents) and answers
an AXI request in flight with SLVERR, and an AXI reset returns the slave to
idle and clears ``IRQ_ENABLE``.

At power-up the chip should:

1. start ``clk`` and ``clk_axi``;
2. hold both resets low for at least 4 cycles of ``clk_axi`` (10 ns);
3. release ``rst_n``, then ``rst_axi_n``, so that the slave comes out of
   reset to a running core (in another order the slave only waits, because
   it accepts no request until the core is out of reset);
4. write the per-draw registers and ``COMMIT`` over AXI, and re-enable
   interrupts in ``IRQ_ENABLE`` after every AXI reset;
5. start the first draw with a vertex that carries ``draw_start``.

After a core reset the input drops whole vertices until one starts a draw
(``draw_start`` or ``new_state``), so vertex fetch must set ``draw_start``
on the first vertex of every draw, and triangle setup must drop a partial
triangle on the next ``vout_first``.

The block bounds each reset from its pin to the first synchroniser stage
by one period of its clock, ignoring clock latency. The Liberty model
turns that bound into a setup arc from the clock pin, which reads it one
insertion delay looser (162.5 to 299.9 ps in ``dev6``, ``make
views-check``). Both resets feed only their synchronisers, so the chip can
declare the paths into them false.

Test
----

The block holds 13,369 scan flops (SDFHx1 to SDFHx4) in 16 chains of 835
or 836 flops (1.1: 13,350 in chains of 834 or 835). Chain ``k`` runs from
``scan_in[k]`` to ``scan_out[k]``. Placement gives each chain its flops by
location. Once the clock tree is
built, the tree stage orders each chain again by clock leaf and clock
arrival, keeping its flops, ports and latch, so that most links join flops
on the same clock net. The final netlist keeps that order. The tree stage
writes it to ``scan_chains_cts.tsv`` in the layout folder (``build/layout``),
with one row for each element from the scan input onwards: chain,
position, instance, clock and kind (flop or lockup latch). The 1.2 ECO
puts each of its 19 flops into a chain that was shortest at that point,
directly behind a flop of the same clock, and writes the new order to the
same file in ``build/eco/layout``. ``make views``
writes the same order, with the ports, cells and each element's polarity,
as the hand-off view ``geometry_engine_scan.tsv`` for the tester, and
``make views-check`` holds it to the chains traced in the netlist.

Chain 9 starts with the 99 ``clk_axi`` registers and passes to its 737
``clk`` flops through one lockup latch (DLLx1). The SDFH cells have only an
inverted output, so the data is inverted at every flop, and the tester must
allow for each chain's polarity: in 1.2 chains 0 to 3, 12, 14 and 15 come
out inverted and the others straight (1.1: chain 12 straight). In ``dev6``,
``make scan-shift`` and ``make scan-shift-final`` traced every chain of 1.1
through the tree stage's and the final netlist, held it to the placement's
chains and to the order map, and flushed a pattern through all 16 chains
of each netlist. The 1.2 ECO's checks did the same on the ECO netlist.

============== ================ =====================================================
port           functional mode  shift
============== ================ =====================================================
``scan_en``    low              high: every scan flop loads its scan input, and every
                                clock gate's test enable is set
``test_mode``  low              high: every clock gate is held open
``clk``,       their clocks     the tester's 100 MHz shift clock on both, in phase
``clk_axi``
============== ================ =====================================================

In shift mode the constraints give the tester 40% of the 10 ns period on
each side of the scan ports (4 ns in and out). Sign-off timed shift mode at
every corner, and its worst slack was +4.51 ns for setup at SS and +6.9 ps
for hold at FF (``sign9`` and ``sign10``, ``slack``). The Liberty models cover the
functional mode only, so the chip times its scan paths to the block with
the routed netlist or against those 4 ns.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 and M8 straps over
their full length. Each net has 10 straps on M9 (vertical, 1.6 um wide, a
VDD and VSS pair every 21.6 um) and 25 on M8 (horizontal, 0.576 um wide, a
pair every 5.4 um). The chip's grid lands on the M9 straps.

========================================= ============ ==========================================
power at SS (0.63 V, 100 C)               figure       run
========================================= ============ ==========================================
standard cells, full load                 11.39 mW     ``make idle-power ROUTED=1``, ``nf3``
standard cells, idle after a draw         0.515 mW     the same, 4.53% of full load
19 register files at 2 mW, 2 memories     44 mW        the specification's figures
at 3 mW
sign-off workload, memories included      93.36 mW     ``sign10``, ``power``
========================================= ============ ==========================================

The stated memory figures apply in operation, and the memories have no idle
figure. The sign-off command measures its own workload and adds the stated
memory power, and its IR drop check uses that power.

Static IR drop inside the block, fed at its M9 straps (``sign10``,
``ir``). Both rails are the same as in 1.0 and 1.1 to the digits shown,
with the largest drop at cache memory 2 in every layout.

====== ================ ============== ==================
rail   drop             limit          left to the chip
====== ================ ============== ==================
VDD    2.27% (14.3 mV)  3% (18.9 mV)   0.73% (4.6 mV)
VSS    2.03% (12.8 mV)  3% (18.9 mV)   0.97% (6.1 mV)
====== ================ ============== ==================

The chip's own drop up to the straps adds to these. The last column is
what the chip's grid may drop at the straps if the block's cells are held
to the same 3%.

Estimates and known weaknesses
------------------------------

The memories have only a typical view, so every figure that depends on
their timing or power is an estimate: the block's internal timing at every
corner (with the 10% derate), the 44 mW, sign-off's power and the IR drop.
The kit has one set of extraction rules, so the slow and fast corners use
the same RC. No port path passes through a memory, but ``vout_ready``
reaches the read enables of the output FIFO's memories. At SS its worst
path in ``sign9`` (1.1) ends at a register (``u_fifo.out_first``, +121.8 ps) and
its worst path into a memory at +152.0 ps. The setup figure of
``vout_ready`` under `Port timing`_ therefore depends on the memories only
if their setup is over 30 ps worse than their view gives. The block's worst
setup path at SS (+59.1 ps in ``sign10``, +64.1 ps in 1.1) runs between
two registers of the clipper's reciprocal unit. In 1.2 it is 5 ps slower
because the scan input of a new flop hangs on the net that starts it.

The views have these limits, from `Hand-off views read back
<../runs/views_check.rst>`_:

- The Liberty model holds no OCV and no shortest clock-to-output, and its
  input constraints are single values (see `Port timing`_).
- The models and the hand-off SDC cover the functional mode only.
- The GDS holds no layout for the memories.

The open items of the block:

- The 50 ps limit between the clock ports is the chip's to meet.
- Two mutants of the clipper's unit clock-gate enable (power only) survive
  the sign-off mutant check. The unit bench of the clock gates catches
  both, and a third survivor was shown equivalent. ``sign9`` and
  ``sign10`` left the same three survivors as 1.0.
- Global routing ends with 5 gcell edges one track over the router's
  reserve, none of them short of tracks, and detailed routing is clean
  (``dev6``, route stage log).
- The sign-off RTL comparison rests 54 of its 43,171 compare points on
  random cycles, and its DRC ran on 59 of the die's 294 windows
  (``sign10``).
- The block carries 3,162 hold buffers (``nf3``, ``make hold-buffers``),
  against 3,158 in 1.1 and 6,764 in 1.0, and the memories' inputs take
  2,160 of 1.1's (``dev6``).
  FIFO memory 0 alone takes 371, because its clock ends on a late net of
  the FIFO's tree (see `Hold buffers in release 1.1
  <../runs/hold_release11.rst>`_, "Macro clock branch").
- Idle power leaves out the decap cells' leakage, glitches and the internal
  power of the memories' output loads.
