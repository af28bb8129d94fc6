Geometry engine integration
===========================

The geometry engine goes into the chip as one hard block on ASAP7. It holds
its own 21 memories, is clocked by ``clk`` (800 MHz) and ``clk_axi``
(400 MHz, divided from ``clk`` outside the block), and takes VDD and VSS
from straps on M8 and M9. Its ports, registers and behaviour are described
in `Geometry engine interface <interface.rst>`_.

Release 2.3 builds the block in two designs from one RTL. The two-lane
block ``geometry_engine`` runs 53.3 M vertices/s with one light, and the
three-lane derivative ``geometry_engine_lanes3`` runs 80.0 M vertices/s
(see the specification's section "Three-lane derivative"). Both have the
same ports, pin edges and pin order, the same registers and the same
function, apart from the lane count that ``ID`` reports. They differ in
outline, pin positions, timing, power and scan chains, so the chip takes
the views and the figures of the one it holds. What 2.3 changes for the
chip is summed up under `Release 2.3`_.

The figures on this page come from the release run ``rel9``, which built
both designs from a clean clone of commit ``aa1808f`` with ``make release
THREADS=4``. For each design it ran the flow to GDS, the project's checks
(floorplan, four-state, scan chains, skew, views and their read-back, cell
usage, hold buffers, idle power) and the whole sign-off run at the release
bars, and both sign-off runs ended in SIGNOFF PASS. The routed layouts are
byte for byte those of the working build (``final.def`` with MD5
``f2f437a250e7`` for two lanes and ``ae8d3947fc6f`` for three), on which
``make vout-ready-paths`` also ran. Each figure below names its run and the
report it was read from. Where a figure is compared with release 2.1, the
2.1 figure is that of its release run ``rel7``.

Choosing a design
-----------------

================================= ============================== ==============================
                                  two-lane block                 three-lane derivative
================================= ============================== ==============================
design name in the build          ``geometry_engine``            ``geometry_engine_lanes3``
design file                       ``design.json``                ``design_lanes3.json``
                                                                 (``GE_LANES`` = 3)
vertices/s, one light             53.3 M                         80.0 M
die                               207.36 x 138.24 um             216.864 x 144.72 um
die area                          28,665 um2                     31,385 um2
routed standard cells             62,268                         70,829
release run                       ``rel9``                       ``rel9``
views written by                  ``make views``                 ``make views
                                                                 DESIGN=geometry_engine_lanes3``
views folder                      ``build/views``                ``build/lanes3/views``
read-back folder                  ``build/views_check``          ``build/lanes3/views_check``
================================= ============================== ==============================

The rates are the specification's schedule, which the sign-off bench
measured as 53.4 and 80.0 M vertices/s (``rel9``, sign-off ``bench``).
The die areas come from the same sign-off reports, and the cell counts from
``make cell-usage-final`` in ``rel9``. The cell counts include the 330
spare and tie cells of each design (see `Spare cells`_).

Both designs keep the top module name ``geometry_engine``, because the
testbench instantiates the same top for both (design review, row 53).
Every view of both designs therefore carries the same cell name: the LEF
macro, the Liberty cell, the netlist module, the GDS top cell and the SPEF
design are all ``geometry_engine``. This has three consequences for the
chip:

- A chip holds one of the two designs, never both.
- The views of the two designs must not be mixed in one library, because
  they define the same cell twice with different contents. The hand-off SDC
  of each design also names reference registers that exist only in its own
  netlist, so every view is taken from the same folder.
- Software tells the designs apart by the lane count in bits 15:8 of
  ``ID`` (see `Release 2.3`_). Releases 1.2 to 2.1 read 0x47450002 in both
  designs, so a driver that needs the rate of such an older block must
  learn the design from the chip.

Views
-----

``make views`` writes the hand-off views of the routed two-lane block into
``build/views/``, and ``make views DESIGN=geometry_engine_lanes3`` those of
the derivative into ``build/lanes3/views/``. The file names are the same in
both folders. ``make views-check`` (with the same ``DESIGN``) reads them back
into ``build/views_check/`` or ``build/lanes3/views_check/``. The views
described here were written by ``rel9``. The GDS in each folder has the
same SHA-256 as the GDS that the run's sign-off signed off, as listed in
its report.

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
``geometry_engine.sdc``             the block's functional constraints as the timer held them, with
                                    every port budget resolved to a reference register
``geometry_engine_no_drivers.sdc``  the functional constraints without their driving cells, from which
                                    the Liberty models are written
``geometry_engine_scan.tsv``        the 16 scan chains, each from its ``scan_in`` to its ``scan_out`` port
                                    with every element in shift order (instance, cell, clock, flop or
                                    lockup latch) and its polarity against ``scan_in``, as tab-separated
                                    text with a generated-by line (see ``scripts/scan_view.py``)
=================================== ==================================================================

The chip should take ``geometry_engine.sdc``. The file without drivers is
the repository's functional SDC less its driver lines, and it sources a
script of the sign-off command to find its reference registers, which the
chip's tools will not have.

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

Sign-off timed each design at all three corners with 5% on-chip variation
(OCV) on cells and wires, in both modes.

================================ ==================== ====================
worst slack                      two lanes, ``rel9``  three lanes,
                                                      ``rel9``
================================ ==================== ====================
setup at SS, functional          +89.5 ps             +69.3 ps
hold at FF, functional           +7.9 ps              +7.3 ps
setup at SS, shift               +4.50 ns             +4.49 ns
hold at FF, shift                +7.9 ps              +7.3 ps
================================ ==================== ====================

Placement and pins
------------------

Each block is a rectangle with its origin at the lower left corner. Every
signal pin is a shape of 0.024 by 0.084 um on the edge, on M4 on the west
and east edges and on M5 on the north and south edges. The pins are placed
by interface group. Each group takes one stretch of its edge, with its pins
0.096 um (two tracks) apart in name order and every bus from bit 0 upward,
and ``clk`` stands alone at the middle of the north edge. The positions
below are the pin centres in each design's LEF view.

======= ====== ====== ================================== ===================== =====================
group   edge   layer  pins                               two lanes (um)        three lanes (um)
======= ====== ====== ================================== ===================== =====================
vin     west   M4     ``vin_data[127:0]``,               y 76.572 to 89.052    y 80.028 to 92.508
                      ``vin_first``, ``vin_ready``,
                      ``vin_valid``
vout    east   M4     ``vout_data[127:0]``,              y 66.492 to 78.972    y 66.492 to 78.972
                      ``vout_first``, ``vout_ready``,
                      ``vout_valid``
none    north  M5     ``clk``                            x 103.692             x 108.444
control north  M5     every ``axi_`` pin, then           x 129.180 to 139.740  x 134.844 to 145.404
                      ``clk_axi``, ``rst_axi_n``,
                      ``rst_n``, ``sts_idle``,
                      ``sts_irq``
scan    south  M5     ``scan_en``, ``scan_in[15:0]``,    x 150.108 to 153.276  x 153.468 to 156.636
                      ``scan_out[15:0]``, ``test_mode``
======= ====== ====== ================================== ===================== =====================

The spans are 12.480 um for each stream group, 10.560 um for the control
group and 3.168 um for scan, in both designs. For example, ``vin_data[0]``
is the lowest pin of the west edge and ``vin_valid`` the highest, and the
control group runs eastwards from ``axi_araddr[0]`` to ``sts_irq``. The
floorplan check passed 22 of 22 on both designs in ``rel9``. It holds
each group to 1.5 pin pitches per pin with no pin of another group inside
its stretch, and the outline to the design's own die and core
(203.04 x 133.92 um and 212.544 x 140.40 um, each 2.16 um inside the die).

The block reads neither ``axi_awaddr[1:0]`` nor ``axi_araddr[1:0]``. Their
pins stand in the control group with the rest of their buses and can be
left unconnected or tied. In the two-lane block ``axi_araddr[1:0]`` stand at
x 129.180 and 129.276 and ``axi_awaddr[1:0]`` at x 130.524 and 130.620. In
the derivative they stand at x 134.844 and 134.940, and at x 136.188 and
136.284.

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
layer  obstruction in the abstract (both designs)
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
M1 to M7 outside the pin openings, and it found none in either design
(``rel9``). A trial route of an otherwise empty top level with OpenROAD's
router, made with release 1.0's pin positions and an abstract of this form
(run ``abs1``), reached all 408 signal pins on their own layer, and no wire
entered the outline beyond the pin openings (see `Hand-off views read back
<../runs/views_check.rst>`_). It has not been repeated on any later
design.

Clocks
------

``clk`` has a period of 1.25 ns and ``clk_axi`` of 2.5 ns, and both rise at
time 0. The block times the paths between them as ordinary synchronous
paths, and a register write crosses by a four-phase handshake without
synchronisers, so the chip must keep the two clock ports together:

- Drive ``clk_axi`` from the same divider output that clocks the AXI
  interconnect, with its rising edges on even ``clk`` edges.
- A ``clk_axi`` edge must reach its port within 50 ps of the matching
  ``clk`` edge at its own port, either way, at every corner.

The block's constraints add these 50 ps to the uncertainty of every
crossing (90 ps for setup, 60 ps for hold), and the sign-off runs of
``rel9`` met them in both modes. The timing model cannot check the 50 ps,
because the crossings lie inside the block, so the chip's timing has to
compare the arrival at the two clock pins of the block itself.

The block gates its own clocks, so stopping ``clk`` outside it is optional.
A chip that does so may stop it on ``sts_idle`` only as the interface page's
section "Status flag" describes: the controller captures the flag at
``clk_axi`` edges, keeps ``clk`` running while the captured flag is 0,
``vin_valid`` is 1 or ``rst_n`` is 0 and for 6 cycles after, takes
``vin_valid`` in the same cycle through the gate's latch, leaves
``clk_axi`` running, and matches the gate's delay on ``clk_axi`` so that
the two ports stay within their 50 ps. ``make clock-stop`` runs the
sign-off testbench's cases behind a model of such a controller on both
designs. Release 2.0's flag left out AXI accesses and a ``new_state``
vertex waiting for its commit, so a chip must not stop ``clk`` on 2.0's
flag: its first AXI access to the core would wait for ever.

Inside the block, each clock reaches its registers after the insertion
delay below, without OCV and with the constraints' BUFx2 driving the clock
port. The ``clk`` figures are over the flops and the 40 memory clock pins
(``make skew``), the ``clk_axi`` mean is over its 101 registers (``make
views-check``), and the model's clock tree paths are the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each corner's
Liberty file, taken without a driver on the port. All times are in ps.

Two-lane block, ``rel9``:

====== ============== ============ ============ =============== ============== ================
corner ``clk`` model  ``clk`` mean ``clk`` skew memory clock    ``clk_axi``    ``clk_axi`` mean
       path                                     pins            model path
====== ============== ============ ============ =============== ============== ================
SS     241.9 to 305.5 292.2        49.8         271.3 to 302.9  282.8 to 301.4 305.7
TT     179.0 to 224.4 214.9        35.8         198.9 to 223.7  208.8 to 222.2 225.3
FF     143.1 to 179.0 171.5        29.7         158.7 to 179.2  165.4 to 176.1 177.8
====== ============== ============ ============ =============== ============== ================

Three-lane derivative, ``rel9``:

====== ============== ============ ============ =============== ============== ================
corner ``clk`` model  ``clk`` mean ``clk`` skew memory clock    ``clk_axi``    ``clk_axi`` mean
       path                                     pins            model path
====== ============== ============ ============ =============== ============== ================
SS     228.9 to 291.9 282.3        52.0         255.9 to 296.4  271.6 to 287.3 291.5
TT     170.0 to 214.5 207.0        36.3         188.5 to 215.9  201.0 to 212.6 214.8
FF     136.8 to 172.0 165.2        28.7         150.7 to 170.2  159.1 to 168.6 169.5
====== ============== ============ ============ =============== ============== ================

In the two-lane block the latest ``clk`` sink is a tag register of the
vertex cache at every corner (``u_cache.tag[20][0]`` at SS,
``u_cache.tag[53][8]`` at TT and FF). The earliest is the clock of
constant store bank 1 at SS and a skid register of the cache
(``u_cache.skid_beat[0][121]``) at TT and FF. In the derivative the
earliest sink is the read clock of cache memory 4 at every corner, and the
latest is a tag register of the cache (``u_cache.tag[7][0]``) at SS and TT
and its queue counter (``u_cache.queue_count[2]``) at FF. Against 2.1, the
mean insertion delay at SS is 13.3 ps (two lanes) and 5.8 ps (three
lanes) longer, and the skew 8.5 and 13.3 ps larger. The tree stage aims
every memory clock 15 ps ahead of the registers' mean arrival.

The Liberty model carries this latency in two ways. Every setup, hold and
clock-to-output arc counts from the clock pin of the block, so the latency
is already inside each arc. The clock pins also have the minimum and
maximum clock tree paths above, which a tree builder or a skew report at
the chip reads as the block's insertion delay. The chip's tree should
therefore reach the block's ``clk`` pin about that much earlier than it
reaches the chip's own registers that exchange data with the block.

Port timing
-----------

The block was timed with the specification's port budgets below, which
are the same for both designs. Each budget counts from the mean arrival of
the port's clock at the block's registers, so at the ports the chip's
logic has the budget after that arrival, which lies one insertion delay
after the edge at the clock pin. In ``geometry_engine.sdc`` that arrival is
the clock pin of one register near the mean. Every input was driven by a
BUFx2_ASAP7_75t_R and every output loaded with 10 fF. The minimum delay is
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

For example, at SS the chip may launch ``vin_data`` into the two-lane block
from a register that ``clk`` reaches 292.2 ps after the edge at the block's
``clk`` pin (282.3 ps in the derivative), and the data may take up to
500 ps from there to the pin.

Seen from the clock pins, the timing models ask the following of the
ports. The figures are read from the Liberty files of each design's views.
Setup and hold are the models' single constraint values, the larger of the
rising and falling one, and each is the worst port of its group.
Clock-to-output is the longer of the rising and falling arc at 10 fF,
interpolated in the model's load table as a timer would. The models hold
no OCV (see below). All times are in ps, at SS, TT and FF.

Two-lane block, ``rel9``:

====================== ====================== ====================== ======================
ports                  setup                  hold                   clock-to-output
====================== ====================== ====================== ======================
``vin_``               130.4, 69.5, 39.3      175.1, 135.9, 111.2    738.0, 520.5, 398.7
``vout_``              137.1, 89.9, 65.8      153.7, 128.4, 109.9    569.6, 401.4, 306.6
``axi_``               10.8, -15.3, -28.2     215.1, 167.8, 135.3    524.0, 368.3, 280.7
``sts_``               --                     --                     496.2, 350.9, 267.2
``scan_``, ``clk``     -56.8, -57.3, -56.2    177.3, 134.4, 115.5    600.1, 418.1, 319.6
``scan_in[9]``,        -29.7, -39.4, -41.5    68.1, 67.5, 63.9       --
``clk_axi``
====================== ====================== ====================== ======================

Three-lane derivative, ``rel9``:

====================== ====================== ====================== ======================
ports                  setup                  hold                   clock-to-output
====================== ====================== ====================== ======================
``vin_``               151.1, 84.7, 49.5      171.3, 135.8, 111.7    586.0, 414.9, 319.2
``vout_``              88.8, 48.2, 34.0       157.5, 124.1, 102.0    688.9, 490.3, 377.0
``axi_``               46.9, 6.7, -9.6        199.4, 156.3, 127.0    516.8, 362.2, 275.4
``sts_``               --                     --                     485.6, 342.5, 260.0
``scan_``, ``clk``     -29.5, -39.1, -44.0    171.8, 132.4, 110.4    594.4, 414.2, 312.5
``scan_in[9]``,        -17.9, -31.8, -36.1    57.8, 60.5, 59.6       --
``clk_axi``
====================== ====================== ====================== ======================

``scan_in[9]`` feeds chain 9, which starts with the ``clk_axi`` registers,
so it also has arcs to ``clk_axi``. The longest clock-to-output of the
``vin_`` and ``vout_`` groups belongs to ``vin_ready`` and ``vout_valid``,
whose paths run through the reset gating. Note that the same port can
differ by tens of ps between the two designs (at SS, ``vin_ready`` is
152.0 ps shorter in the derivative, ``vout_valid`` 119.3 ps longer and the
scan inputs' setup 27.3 ps larger), and between releases (in the two-lane
block ``vin_ready`` is 66.2 ps longer than in 2.1 and ``vout_valid``
102.9 ps shorter), so a chip that changes design or release must time its
ports again.

``vout_ready`` is the one data input without a register directly behind
it. Through the output FIFO's read decision it reaches the FIFO's output
registers, the read enables of its memories and the clock gates of its
output registers. In ``rel9``, sign-off's worst setup path into a register
or memory at TT and FF runs from this port: to the read enable of FIFO
memory 3 in the two-lane block (+251.9 and +325.2 ps), and in the
derivative to the FIFO's ``out_beat`` register at TT (+305.3 ps) and the
read enable of FIFO memory 0 at FF (+367.1 ps). At SS the worst paths lie
inside the block. ``make vout-ready-paths`` lists every endpoint of the
port at SS. On the layouts of ``rel9`` it found 186 endpoints in each
design, all in the FIFO (136 registers, 46 clock gates and the read
enables of the 4 memories). The worst is the read enable of FIFO memory 3
at +118.6 ps in the two-lane block and the FIFO's ``out_beat`` register at
+169.8 ps in the derivative.

``make views-check`` compares, at each corner, the model's setup, hold and
longest clock-to-output at every port with the routed block's own, both
timed under the hand-off constraints without OCV, and fails beyond 25 ps.
The model holds no OCV, so the comparison is made where both should agree.

====== ================================ ================================
corner largest difference, two lanes,   largest difference, three
       ``rel9``                         lanes, ``rel9``
====== ================================ ================================
SS     7.4 ps, ``scan_out[0]``          7.5 ps, ``scan_out[12]``
TT     4.7 ps, ``vout_data[15]``        4.7 ps, ``scan_out[4]``
FF     3.4 ps, ``vout_data[23]``        3.4 ps, ``scan_out[1]``
====== ================================ ================================

Both checks passed. Every largest difference in the table is the longest
clock-to-output of an output. The largest difference at any input was
3.8 ps in both designs, at SS.

The scan inputs used to stand out. On the layouts ``two3`` and ``l3fin2``
seven and eight of them had no port buffer at the pin, because placement's
repair had already buffered their nets up to 88 um away, and the model read
their setup up to 24.4 ps (two lanes) and 15.8 ps (three lanes) easier than
the block. The tree stage now takes out such a buffer and puts a port
buffer at the pin (`Scan inputs far from their buffers
<../runs/scan_input_edge.rst>`_).

With OCV on both sides, the model reads every port easier than the routed
block. The table gives the largest difference, model slack less block
slack, from the derated comparison in each design's views-check logs
(``model_<corner>.log`` and ``flat_<corner>.log``), in ps:

======================================== ====================== ======================
comparison, at SS, TT, FF                two lanes, ``rel9``    three lanes, ``rel9``
======================================== ====================== ======================
setup at the inputs                      31.1, 22.0, 16.6       32.0, 22.6, 17.1
hold at the inputs                       27.7, 19.7, 15.0       28.0, 19.4, 14.8
longest clock-to-output                  7.8, 4.9, 3.5          7.9, 5.0, 3.5
shortest clock-to-output, registered     29.1, 20.0, 14.0       32.9, 22.7, 16.7
outputs
shortest clock-to-output, ``vin_ready``  263.4, 190.3, 145.0    107.6, 79.8, 64.8
shortest clock-to-output, ``vout_valid`` 67.6, 47.4, 36.1       159.4, 120.0, 97.0
======================================== ====================== ======================

The chip should therefore apply its own OCV to the block's instance, which
brings the longest clock-to-output close to the block's, and keep the
margins of the first two rows on setup and hold at the block's inputs. The
model has one clock-to-output arc per output, from the longest path, so the
chip cannot time hold from it on paths that start at the block's outputs.
Those paths are timed with the routed netlist and its SPEF, or against the
model's clock-to-output less the figures of the last three rows. ``vin_ready`` and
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

1. Start ``clk`` and ``clk_axi``.
2. Hold both resets low for at least 4 cycles of ``clk_axi`` (10 ns).
3. Release ``rst_n``, then ``rst_axi_n``, so that the slave comes out of
   reset to a running core. In another order the slave only waits, because
   it accepts no request until the core is out of reset.
4. Write the per-draw registers and ``COMMIT`` over AXI, and enable
   interrupts in ``IRQ_ENABLE`` again after every AXI reset.
5. Start the first draw with a vertex that carries ``draw_start``.

After a core reset the input drops whole vertices until one starts a draw
(``draw_start`` or ``new_state``), so vertex fetch must set ``draw_start``
on the first vertex of every draw, and triangle setup must drop a partial
triangle on the next ``vout_first``.

The block bounds each reset from its pin to the first synchroniser stage
by one period of its clock, ignoring clock latency. The Liberty model
turns that bound into a setup arc from the clock pin, which reads it one
insertion delay looser. ``make views-check`` puts the difference for
``rst_axi_n``, without OCV, at 296.3, 218.9 and 173.4 ps at SS, TT and FF
in the two-lane block and at 279.9, 207.1 and 164.0 ps in the derivative
(``rel9``). Both resets feed only their synchronisers, so the chip can
declare the paths into them false.

Test
----

Each design has 16 scan chains of SDFH flops (SDFHx1 to SDFHx4), balanced
within one flop. Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``.
Chain 9 starts with the 101 ``clk_axi`` registers and passes to its ``clk``
flops through one lockup latch (DLLx1). Placement gives each chain its
flops by location, and once the clock tree is built, the tree stage orders
each chain again by clock leaf and clock arrival, so that most links join
flops on the same clock net. The final netlist keeps that order.

The SDFH cells have only an inverted output, so the data is inverted at
every flop, and the tester must allow for each chain's polarity. Which
chains come out inverted depends on the layout, so the tester takes it from
the scan view of the design that the chip holds.

=============================== ============================ ============================
figure                          two lanes, ``rel9``          three lanes, ``rel9``
=============================== ============================ ============================
scan flops                      13,371                       15,436
flops per chain                 835 or 836                   964 or 965
chain 9                         101 ``clk_axi`` flops, the   101 ``clk_axi`` flops, the
                                latch, 734 ``clk`` flops     latch, 863 ``clk`` flops
inverted at ``scan_out``        chains 9 to 13               chains 0 to 8 and 13 to 15
shift mode, worst setup at SS   +4.50 ns                     +4.49 ns
shift mode, worst hold at FF    +7.9 ps                      +7.3 ps
=============================== ============================ ============================

The counts and polarities are those of each scan view, which ``make
views-check`` held row by row to the chains traced in the views' netlist
(13,404 and 15,469 rows, no chain differing), and the shift-mode slacks
come from sign-off ``slack``. In ``rel9``, ``make scan-shift`` and ``make
scan-shift-final`` traced every chain of both designs through the tree
stage's and the final netlist, held it to the placement's chains and to
the order map, and flushed a pattern through all 16 chains of each
netlist.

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
each side of the scan ports (4 ns in and out). The Liberty models cover
the functional mode only, so the chip times its scan paths to the block
with the routed netlist or against those 4 ns. No test insertion tool has
read the scan view yet, and the views hold no DEF ``SCANCHAINS`` section.
The project builds no test patterns, so the chip generates them from
release 2.3's netlist. Patterns of an earlier release do not fit 2.3's
chains.

Spare cells
-----------

Both designs carry 22 clusters of spare cells for a fix in metal only, as
the specification's section "Spare cells" plans them. Each cluster holds
two each of ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1`` and ``SDFHx1``,
one each of ``AOI22x1``, ``OAI22x1``, ``XOR2x1`` and ``ICGx1``, all RVT, and
a ``TIELOx1`` that holds every input of the cluster. That makes 308 spare
cells and 22 tie cells in each design, 45.9 um2. The cells are named
``spare_c00_inv1`` to ``spare_c21_icg1``, each cluster's tie cell
``spare_cNN_tie`` and its tie net ``spare_cNN_low``, and every output is
open. The spare flip-flops are off the scan chains and their clock pins off
the clock tree, so the chip's timing sees 44 unclocked register pins in
each design. In release 2.3 no spare is in use, and every cluster keeps
all 14.

Twelve clusters stand on the upper two rows of a 6 by 3 grid over the core,
two of them moved down over channel mouths, six in the free bays of the
macro band and over its channel mouths, and four by the AXI pins, the
status pins and the control unit's registers.
Every point of a standard-cell row lies within 45 um (Manhattan) of a
cluster's centre, which ``make floorplan-check`` holds. The DEF and the
final netlist of each design give every spare's place.

A metal-only change may use M2 to M7 and the vias V1 to V6, where the
block's signals run. M1 and below belong to the cells, and M8 and M9 carry
power. A used spare's output also needs a new V1 via, since an open output
has none. Release 2.2 made such a change on 2.1's layouts, mapped onto the
spares of one cluster with every other net's wiring held and only the
touched nets routed (`Release 2.2 ECO: the revision ID on spare cells
<eco_revision_id.rst>`_). Its scripts stay in ``eco/revision_id`` and run
at commit ``f3246df``.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 and M8 straps over
their full length. Each net has 10 straps on M9 (vertical, 1.6 um wide, a
VDD and VSS pair every 21.6 um) in both designs, and 25 straps on M8 in the
two-lane block and 26 in the derivative (horizontal, 0.576 um wide, a pair
every 5.4 um). The chip's grid lands on the M9 straps.

========================================= ==================== ==================== ================================
power at SS (0.63 V, 100 C)               two lanes, ``rel9``  three lanes,         from
                                                               ``rel9``
========================================= ==================== ==================== ================================
standard cells, full load                 11.51 mW             15.74 mW             ``make idle-power ROUTED=1``
standard cells, idle after a draw         0.536 mW (4.66%)     0.581 mW (3.69%)     the same
19 register files at 2 mW, 2 memories     44 mW                44 mW                the specification's figures
at 3 mW
sign-off workload, memories included      93.47 mW             100.60 mW            sign-off ``power``
energy of the sign-off workload           2,470 nJ in 26.4 us  1,904 nJ in 18.9 us  sign-off ``power``
========================================= ==================== ==================== ================================

The stated memory figures apply in operation, and the memories have no idle
figure. The sign-off command measures its own workload and adds the stated
memory power, and its IR drop check uses that power. On that workload the
derivative draws 7.6% more power and finishes in 28% less time.

Static IR drop inside the block, fed at its M9 straps (``rel9``,
sign-off ``ir``). Both designs have their largest drop at cache memory 2,
at (40.036, 16.08) um.

====== ================ ================ ============== ========================== ==========================
rail   drop, two lanes  drop, three      limit          left to the chip, two      left to the chip, three
                        lanes                           lanes                      lanes
====== ================ ================ ============== ========================== ==========================
VDD    2.27% (14.3 mV)  2.18% (13.7 mV)  3% (18.9 mV)   0.73% (4.6 mV)             0.82% (5.2 mV)
VSS    2.03% (12.8 mV)  1.94% (12.2 mV)  3% (18.9 mV)   0.97% (6.1 mV)             1.06% (6.7 mV)
====== ================ ================ ============== ========================== ==========================

The limit is the specification's 3% of 0.63 V on each rail. The chip's own
drop up to the straps adds to these. The last two columns are what the
chip's grid may drop at the straps if the block's cells are held to the
same 3%.

Estimates and known weaknesses
------------------------------

The memories have only a typical view, so every figure that depends on
their timing or power is an estimate: the block's internal timing at every
corner (with the 10% derate), the 44 mW, sign-off's power and the IR drop.
The kit has one set of extraction rules, so the slow and fast corners use
the same RC. No port path passes through a memory, but ``vout_ready``
reaches the read enables of the output FIFO's memories (see `Port
timing`_).

The views have these limits, from `Hand-off views read back
<../runs/views_check.rst>`_:

- The Liberty model holds no OCV and no shortest clock-to-output, and its
  input constraints are single values (see `Port timing`_).
- The models and the hand-off SDC cover the functional mode only.
- The GDS holds no layout for the memories.
- The abstract's pin openings follow the technology LEF's spacing rules.
  Its LEF58 rules were not read, and the chip's own router has not been
  tried on the abstract.

The open items that concern the chip:

- The 50 ps limit between the clock ports is the chip's to meet.
- Both designs share the cell name ``geometry_engine``, as described under
  `Choosing a design`_.
- The sign-off command's DRC ran on 59 of 294 windows (two lanes) and
  66 of 330 (three lanes) in ``rel9``, as the command chooses.
- Sign-off reads hold at FF as +7.9 ps (two lanes) and +7.3 ps (three
  lanes) in ``rel9``, under the 8 ps that the layout's repair keeps by the
  flow's own extraction.
- The clocks of FIFO memories 0 and 1 in the two-lane block and of FIFO
  memory 1 in the derivative arrive after the registers' mean at SS
  (302.9 against 292.2 ps and 296.4 against 282.3 ps), where the tree
  stage aims them 15 ps ahead. The inputs of the FIFO's four memories take
  880 of the two-lane block's 2,971 hold buffers and 706 of the
  derivative's 2,668 (``make hold-buffers`` in ``rel9``).
- Idle power leaves out the decap cells' leakage, glitches and the internal
  power of the memories' output loads.

Release 2.3
-----------

Release 2.3 changes three things that the chip sees, all in the RTL:

- ``ID`` carries the revision 0x04 and reads 0x47450204 in the two-lane
  block and 0x47450304 in the derivative, where 2.2 read 0x47450203 and
  0x47450303.
- The AXI slave serves requests in the order in which their address
  valids rose, and takes the read first when both rise in the same cycle
  (interface page, section "Where requests meet").
- An access whose address is taken in the first ``clk_axi`` cycle of a
  core reset, or a write whose data is still awaited while the core reset
  lasts, is answered SLVERR and never reaches the core (interface page,
  section "Resets").

Everything else at the ports and registers is unchanged, and so are the
pin edges, layers, order and spans, the outline and the constraints. Both
designs were synthesized and laid out anew with 2.1's flow, so the layout
and with it the GDS, LEF, netlist, SPEF, Liberty models and scan view are
new. The pin groups moved within their regions (see `History`_), and the
clock latency, port timing and chain polarities are those given above. A
chip that held 2.1 or 2.2 takes every view again and times its ports
again. There is no ECO level, so the chip takes the views from
``build/views`` (two lanes) or ``build/lanes3/views`` (three lanes), as
before 2.2.

History
-------

Release 1.0 was the first layout of the two-lane block. Release 1.1 kept
its RTL and outline, took out most of the hold buffers, obstructed the
abstract over M1 to M7 and grouped the pins by interface. Release 1.2 was
an ECO on the routed 1.1 layout that added the non-finite triangle report,
with 1.1's pins, outline and abstract (runs ``nf3`` and ``sign10``). Release
2.0 builds the two-lane block anew from an RTL that carries the 1.2
function, so its registers are those of 1.2, but its layout is new. Against
1.2's abstract (rebuilt by run ``rel4``), the ``vin`` group moved up by
0.192 um, the control group west by 1.344 um and the scan group east by
0.480 um, while ``vout`` and ``clk`` stayed. A chip that held 1.2 must take
the new LEF and every other view of 2.0.

Release 2.1 builds both designs again from an RTL with the status flag and
AXI read changes, with spare cells and with larger clock leaf clusters.
The outline, the pin order and the pin edges stay, but the groups moved
within their regions. Against 2.0's abstracts, in the two-lane block the
``vin`` group moved up by 0.576 um, the control group east by 1.632 um and
the scan group west by 0.480 um. In the derivative the ``vin`` group moved
down by 0.672 um, the control group east by 2.688 um and the scan group
east by 1.632 um. ``vout`` and ``clk`` stayed in both. A chip that held
2.0 must take the new LEF and every other view of 2.1.

Release 2.2 kept 2.1's cells, clock tree, pins, outline and abstract in
both designs, and changed ``ID`` by rewiring spare cells (`Release 2.2
ECO: the revision ID on spare cells <eco_revision_id.rst>`_). A chip that
held 2.1 took the new GDS, netlist, SPEF and Liberty models from the ECO's
folders, and kept the LEF and the SDC.

Release 2.3 builds both designs again from an RTL that carries the new
``ID`` and the two AXI changes. Against 2.1's abstracts, in the two-lane
block the ``vin`` group moved down by 1.152 um, the control group west by
0.864 um and the scan group east by 0.576 um. In the derivative the ``vin`` group moved up by 1.440 um, the control group west
by 3.072 um and the scan group west by 1.728 um. ``vout`` and ``clk``
stayed in both.
