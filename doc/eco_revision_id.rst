Release 2.2 ECO: the revision ID on spare cells
===============================================

This page is release 2.2's record. Release 2.3 folded the change into
``rtl/`` and is laid out anew, so the ECO is no longer part of the build
or of CI. Its patches, scripts, make includes and sign-off configurations
stay in ``eco/revision_id``, and the files and make targets named here
are those of commit ``f3246df``, at which they run.

Release 2.2 changes one register. ``ID`` reads 0x4745 in bits 31:16, the
lane count in bits 15:8 and the revision, 0x03, in bits 7:0, so the two-lane
block reads 0x47450203 and the three-lane derivative 0x47450303, where
release 2.1 reads 0x47450002 in both. Nothing else changes at the ports or
registers. The change is made in metal only, on release 2.1's routed
layout of each design, with the spare cells that 2.1 placed for this
purpose. No cell is added, removed, resized or moved.

The RTL of ``rtl/`` stays frozen at 2.1, so make still rebuilds 2.1's
routed databases. The RTL change (``control`` takes a ``LANES`` parameter and
builds ``ID`` from it), the model, the unit benches and the model's tests
are patches in ``eco/revision_id``, which make applies to a copy of the
sources. The copy's model writes the bench cases again for each lane count.

The logic
---------

Against 2.1, ``ID`` gains bits 0 and 9 in the two-lane block and bits 0, 8
and 9 in the derivative. No bit is cleared. ``core_rdata`` is loaded with
the read data when the register block takes a request, so each new bit is
``core_rdata[b].D | read_id``, where ``read_id`` is high when the register
block takes a request (``core_state`` is ``CORE_IDLE`` and ``request`` is
high) and the word address is 0.

Both terms of ``read_id`` already exist as nets of 2.1's routed netlist,
since the other bits of ``ID`` and the data mux use them. They are found by
function, not by name: ``scripts/eco_map.py`` simulates the routed netlist
on 4,096 random values of every register and input and keeps the nets that
equal ``request_word == 0`` and ``core_state == CORE_IDLE & request``.
Where several nets qualify, the one with the fewest pins is taken, since its
wiring is routed again.

The gates come from one spare cluster:

=================  ============  ==============================================
gate               spare         function
=================  ============  ==============================================
``read_id_n``      ``nand1``     ``~(word_zero & taking)``
``read_id``        ``inv1``      ``~read_id_n``
bit 0              ``xor1``      ``D ^ read_id``
second bit         ``inv2``,     ``~(~D & read_id_n)``
                   ``nand2``
third bit          ``nor1``,     ``~(D | read_id)``, then a NOR2 with both
                   ``nor2``      inputs joined as the inverter
=================  ============  ==============================================

The XOR is an OR here, because a read of ``ID`` loads 2.1's ``ID`` into
``core_rdata``, whose bits 0, 8 and 9 are 0, so ``D`` is 0 whenever
``read_id`` is 1. The XOR saves the cluster's second inverter for the third
bit. Every input of a used spare leaves the cluster's tie net, and every
used output drives a net. The map chooses the cluster with the smallest sum
of distances to the cells that the gates join.

The map of each design
----------------------

The tables are the map's report on 2.1's routed layouts (``build/eco/layout/map.txt``
and ``build/lanes3/eco/layout/map.txt``). Distances are Manhattan, in um,
from the spare to the farthest standing cell on its nets.

Two lanes, cluster ``c19``, bits 0 and 9:

===================  ========  =================================================  ========
spare                function  nets                                               farthest
===================  ========  =================================================  ========
``spare_c19_nand1``  NAND2     A ``u_ctrl._0758_``, B ``u_ctrl._0901_``,           11.7
                               Y ``eco22_read_id_n``
``spare_c19_inv1``   INV       A ``eco22_read_id_n``, Y ``eco22_read_id``          0.0
``spare_c19_xor1``   XOR2      A ``u_ctrl._1502_``, B ``eco22_read_id``,           9.0
                               Y ``eco22_core_rdata0_d``
``spare_c19_inv2``   INV       A ``u_ctrl._1512_``, Y ``eco22_core_rdata9_n``      9.0
``spare_c19_nand2``  NAND2     A ``eco22_core_rdata9_n``, B ``eco22_read_id_n``,   7.0
                               Y ``eco22_core_rdata9_d``
===================  ========  =================================================  ========

Three lanes, cluster ``c19``, bits 0, 8 and 9:

===================  ========  =================================================  ========
spare                function  nets                                               farthest
===================  ========  =================================================  ========
``spare_c19_nand1``  NAND2     A ``u_ctrl._0894_``, B ``u_ctrl._0636_``,           13.6
                               Y ``eco22_read_id_n``
``spare_c19_inv1``   INV       A ``eco22_read_id_n``, Y ``eco22_read_id``          0.0
``spare_c19_xor1``   XOR2      A ``u_ctrl._0918_``, B ``eco22_read_id``,           9.4
                               Y ``eco22_core_rdata0_d``
``spare_c19_inv2``   INV       A ``u_ctrl._0939_``, Y ``eco22_core_rdata8_n``      8.2
``spare_c19_nand2``  NAND2     A ``eco22_core_rdata8_n``, B ``eco22_read_id_n``,   5.6
                               Y ``eco22_core_rdata8_d``
``spare_c19_nor1``   NOR2      A ``u_ctrl._1477_``, B ``eco22_read_id``,           6.4
                               Y ``eco22_core_rdata9_n``
``spare_c19_nor2``   NOR2      A and B ``eco22_core_rdata9_n``,                    5.7
                               Y ``eco22_core_rdata9_d``
===================  ========  =================================================  ========

In both designs the D pin of each changed ``core_rdata`` flop leaves its
old net for the new ``eco22_core_rdataB_d`` net, and the old net goes to the
spare's input instead. The nets made are the ``eco22_*`` nets, five in the
two-lane block and seven in the derivative. The nets rewired are the two
decode nets, the old D nets, and the cluster's tie net ``spare_c19_low``,
which loses the used spares' inputs: ten nets in all in the two-lane block
and thirteen in the derivative.

Timing of the read path
-----------------------

The new gates lie on paths into the ``core_rdata`` flops of the changed
bits, from ``request_word`` (``clk_axi``) and ``core_state`` and the old D
cones (``clk``). In 2.1 these endpoints had 274 to 297 ps of setup slack at
SS and 38 to 49 ps of hold slack at FF in the functional mode. Three gates
at SS cost well under 100 ps, so setup has room, and the added delay can
only raise hold. The figures after the change come from the working layout
of the two-lane block, timed with its SPEF at each corner (run ``eco2b``):

=====================  ============  ===========
endpoint               setup, SS     hold, FF
=====================  ============  ===========
``core_rdata[0]/D``    +229.4 ps     +54.7 ps
``core_rdata[9]/D``    +211.1 ps     +42.1 ps
=====================  ============  ===========

In the shift mode, with ``scan_en`` held at 1, no timed path reaches the D
pins or the new nets. The flops take ``SI``.

Layers and masks
----------------

A cell's pins are on M1, and the router starts on M2, so a connection to a
spare pin needs a V1 via. The integration notes promise that only M2 to M7
and V1 to V6 change. The route of the touched nets is limited further, to
M2 and M3, which are the one horizontal and the one vertical routing layer
(with M2 alone, global routing stops at GRT-0229). A route on M2 to M7
changed all twelve layers from V1 to M7.

Each touched net is routed again whole, so any of its 2.1 wiring above M3
disappears, and that layer differs too. The cluster's tie net loses only
its V1 vias on the spares in use and keeps the rest of its wiring, where
the router can reach those spares beside it. In the two-lane block that
holds, and no touched net had wiring above M3, so the change is on V1,
M2, V2 and M3. In the derivative the router left three violations beside
the kept tie wiring, so its tie net is routed again whole, and that net,
the take net and the old D net of bit 8 had M4 wiring in 2.1: the change
is on V1 to V3 and M2 to M4. The kit's layer map draws each of these
layers once, with no colours, and the documents count layers rather than
masks.

A new V1 via has an M1 enclosure inside the cell's M1 pin, so the M1
layer of the GDS stays 2.1's. The sign-off command's frozen check counts
those vias as M1 wiring, so its M1 item cannot pass on these spares, whose
outputs have no via in 2.1. It stands in the pending list as a ``tool:``
row, with the GDS XOR as the check that stands in for it.

Holding every other net
-----------------------

The router moves neighbouring wires when it routes an ECO, whatever their
wire type. So the touched nets are routed in a scratch DEF in which every
other signal net is a special net, its wires and vias written as fixed
shapes (``scripts/eco_def.py hold``, with the extension of half a width that
a regular wire has at each end). The touched nets are routed there, and
their new entries are spliced into 2.1's DEF, whose every other line stays
as it was (``eco_def.py splice``). The ECO's DEF therefore keeps every other
net's wiring, the components, fill, taps, decaps, pins and the power grid
byte for byte.

The result is checked by the sign-off command's ``frozen`` check against
2.1's DEF (base layers, clock tree, ports, pins, pin order, outline, the
layers M1, V7, V8, V9, M8, M9 and Pad, and the count of nets whose wiring
changed, which a goal holds to the map's), by a per-layer XOR of the GDS
against 2.1's (``make eco-masks``), and by the whole sign-off run of each
ECO level. The release record gives the results.
