Release 2.2: the revision ID on spare cells
===========================================

Release 2.2 makes ``ID`` read 0x47450203 in the two-lane block and
0x47450303 in the derivative, as a metal-only change on release 2.1's routed
layouts (plan: "Release 2.2 ECO: the revision ID on spare cells"). This
record covers the working runs that chose the method and the layers. The
release build is recorded in "Release 2.2 build".

The map
-------

``scripts/eco_map.py`` found both decode terms as nets of 2.1's routed
netlists and put the change on cluster ``c19`` in both designs, the
cluster among the control unit's registers:

=============  =================  ===========================================
design         bits set           nets
=============  =================  ===========================================
two lanes      0, 9               word 0 ``u_ctrl._0758_``, take
                                  ``u_ctrl._0901_``, old D ``u_ctrl._1502_``
                                  and ``u_ctrl._1512_``
three lanes    0, 8, 9            word 0 ``u_ctrl._0894_``, take
                                  ``u_ctrl._0636_``, old D ``u_ctrl._0918_``,
                                  ``u_ctrl._0939_`` and ``u_ctrl._1477_``
=============  =================  ===========================================

Each new gate, its spare, and the farthest standing cell on its nets
(Manhattan), from the map's report in ``rel8`` (``map.txt`` of each ECO
layout), all in cluster ``c19``:

=============  ==============  ===========  =========  =========
design         gate            spare        function   farthest
=============  ==============  ===========  =========  =========
two lanes      ``read_id_n``   ``nand1``    NAND2      11.7 um
two lanes      ``read_id``     ``inv1``     INV        0.0 um
two lanes      bit 0           ``xor1``     XOR2       9.0 um
two lanes      bit 9           ``inv2``     INV        9.0 um
two lanes      bit 9           ``nand2``    NAND2      7.0 um
three lanes    ``read_id_n``   ``nand1``    NAND2      13.6 um
three lanes    ``read_id``     ``inv1``     INV        0.0 um
three lanes    bit 0           ``xor1``     XOR2       9.4 um
three lanes    bit 8           ``inv2``     INV        8.2 um
three lanes    bit 8           ``nand2``    NAND2      5.6 um
three lanes    bit 9           ``nor1``     NOR2       6.4 um
three lanes    bit 9           ``nor2``     NOR2       5.7 um
=============  ==============  ===========  =========  =========

The nets made are ``eco22_read_id_n``, ``eco22_read_id`` and, for each bit
b, ``eco22_core_rdataB_d`` and (for the two-gate forms)
``eco22_core_rdataB_n``: five in the two-lane block and seven in the
derivative. The connections broken are the D pins of the changed
``core_rdata`` flops, which leave their old D nets (two lanes
``u_ctrl._1502_`` and ``u_ctrl._1512_``, three lanes ``u_ctrl._0918_``,
``u_ctrl._0939_`` and ``u_ctrl._1477_``, each of which now drives a spare
input instead), and the used spares' inputs, which leave the tie net
``spare_c19_low`` (8 pins in the two-lane block, 10 in the derivative).
The decode nets gain one spare input each and lose nothing. The first map simulated the netlist on uniform random values, and on the
two-lane netlist it also took ``u_ctrl._0863_`` for the word decode, a net
that feeds seven AO221 gates of the read mux and is the decode ANDed with
another term. It agreed with the decode on all 4,096 vectors because the
decode was true on only a few of them (design review, row 76). With the
decode registers biased, each term is true in about half of the vectors,
and only ``u_ctrl._0758_`` is left. The choice had not fallen on
``u_ctrl._0863_`` in either run, since the map takes the candidate with
the fewest pins.

Layers
------

The touched nets were first routed on every signal layer, M2 to M7, in a
scratch DEF with every other net held as fixed shapes (run ``eco2a``). The
router closed with no violation, but took the short nets up to M7, so the
change differed from 2.1 on all twelve layers from V1 to M7. The same
scratch was then routed with lower top layers:

========= =================================== ========== ======================
top       wire on M2 to M7, um                violations layers that differ
========= =================================== ========== ======================
M7        M3 2, M4 14, M5 19, M6 9, M7 19      0          V1 to V6, M2 to M7
M5        M2 4, M3 2, M4 25, M5 39            0          not drawn
M4        M2 4, M3 41, M4 26                  0          not drawn
M3        M2 30, M3 45                        0          V1 to V3, M2 to M4
M2        global routing stops (GRT-0229)     --         --
========= =================================== ========== ======================

M2 and M3 are the one horizontal and the one vertical layer that the router
needs. With M3 as the top layer (run ``eco2b``, ``make eco``), the XOR
still showed V3 and M4 shapes, 2 polygons of M4 at y = 133.26 um: they were
the old M4 wiring of the cluster's tie net ``spare_c19_low``, which the
stage then routed again whole. The tie net now keeps its wiring but for
its V1 vias on the spares in use (8 in the two-lane block), and the router
reaches those spares beside it. The two-lane change is then on V1, M2, V2
and M3 alone (run ``eco2c``):

========= ========== ============ =======================================
layer     polygons   area, um2    box, um
========= ========== ============ =======================================
M2        42         0.3900       (136.174, 123.336) to (142.555, 133.344)
V1        22         0.0071       (136.206, 125.964) to (140.004, 133.308)
V2        76         0.0246       (136.224, 122.490) to (142.578, 133.344)
M3        37         0.8486       (136.224, 122.485) to (142.578, 133.349)
========= ========== ============ =======================================

In the derivative the router could not reach its spares beside the kept
tie wiring: three violations were left, a short of the tie net with
``u_ctrl._0918_`` and one with ``eco22_read_id`` on M2 at (146.9, 140.0) um
and a minimum area on the tie net there (run ``eco3a``). The stage then
routes the tie net again whole, and its change is on V1 to V3 and M2 to M4,
with 3 polygons of M4. Those M4 shapes are the 2.1 wiring of three touched
nets: the take net ``u_ctrl._0636_``, the old D net of bit 8
``u_ctrl._0939_`` and the tie net each had one M4 segment, and each is
routed again on M2 and M3. Keeping a decode net's wiring and routing only
its new branch would keep them. That was not done.

M1, V7 to V9, M8 and M9 have no difference in any of these runs. V0 and
every layer of the cells are unchanged as well, since no cell moves.

What each working run gave
--------------------------

==========  ==============================================================
run         result
==========  ==============================================================
``eco2a``   the route trials above, two lanes, tie net routed again whole
``eco2b``   ``make eco`` and ``make eco-checks``, two lanes, top layer M3,
            tie net routed again whole: setup +46.2 ps at SS and hold
            +8.1 ps at FF as in 2.1; routed netlist equivalent to the
            patched RTL (51 s); floorplan check 23 of 23 with
            ``spares_used``; scan flush 16 of 16; four-state pass
``eco2c``   ``make eco-masks`` with the tie net kept: V1, M2, V2, M3
``eco3a``   ``make eco-masks``, three lanes: the kept tie net left three
            router violations, then the whole tie net: V1 to V3, M2 to M4;
            ``make eco-checks`` passed, the routed netlist equivalent
``sign2e``  the whole sign-off run of the two-lane ECO level on ``eco2b``:
            28 checks passed, ``record`` failed (no row yet) and
            ``frozen`` was open on its M1 item
==========  ==============================================================

Timing of the changed endpoints on ``eco2b``, each corner with its own
SPEF, in the functional mode:

=====================  ===========  ===========  ==========  ==========
endpoint               setup SS,    setup SS,    hold FF,    hold FF,
                       2.1          2.2          2.1         2.2
=====================  ===========  ===========  ==========  ==========
``core_rdata[0]/D``    +297.1 ps    +229.4 ps    +40.4 ps    +54.7 ps
``core_rdata[9]/D``    +280.7 ps    +211.1 ps    +49.4 ps    +42.1 ps
=====================  ===========  ===========  ==========  ==========

In the shift mode no timed path reaches those D pins.
