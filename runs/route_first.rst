Routing: congestion over the macro band
=======================================

These runs took the clock tree stage's database through global and
detailed routing with ``make route`` and four threads, from the working
tree that became commit ``0332890``. Global routing takes 3 to 4 s, and
detailed routing about 20 s.

First global route
------------------

With the placement stage's reserve of 25% on every layer, global routing
ended with 284 tracks over the reserve on 277 gcell edges, 244 of them on
M6, all with free tracks left::

   M6              427008        116143           27.20%             2 /  0 / 244
   Total          3610898        784159           21.72%             6 /  0 / 284

The overflow lay in columns over the macro band, at x = 29.1, 34.2, 61.6,
66.7, 88.4, 93.5 and 99.2 um, with a capacity of one or two tracks on each
edge. These gcells hold the grid's via stacks down from the M8 straps to the
M5 straps, and M6 is the only horizontal layer over the macros, because
their obstructions reach up to M4. The run then stopped at the filler
step (DPL-0050, no fillers found for LVTN): gaps beside LVT and SLVT cells
need fill of their own threshold voltage.

Reserve by layer
----------------

The reserve is now set by layer: 0.3 on M2, where pin access is hardest,
falling to 0.15 on M5 and 0.1 on M7, and none on M6, whose gcells with via
stacks have only one or two tracks to give. Fill now comes in all three
threshold voltages.

================================= ============ ============ ==========
reserve                           overflow     on M6        router DRC
================================= ============ ============ ==========
0.25 on M2 to M7                  284          244          not run
by layer, M6 0.1                  32           32           0
by layer, M6 0                    4 (6 after   0            0
                                  repair)
================================= ============ ============ ==========

The last edges over the reserve, one track each on M2 and M4, lie where
the nets of the polygon buffers b1 and b2 leave the macro band (x 86 to 100
um, y 54 to 70 um). Above those two macros, which stand back to back, sit
181 OA222x2 cells of the clipper's write multiplexers, and the gcells there
also hold the grid's M2 to M5 via stacks. Padding the OA222x2 cells by one
site halved the count on a trial and lowering the M4 reserve moved the edge
elsewhere, so neither was kept. No gcell edge is short of tracks, and the
router finished clean in six iterations each time:

::

   [INFO DRT-0199]   Number of violations = 150.    (iteration 3)
   [INFO DRT-0199]   Number of violations = 89.     (iteration 4)
   [INFO DRT-0199]   Number of violations = 0.      (iteration 5)

On the layout of commit ``fc370dd``, whose grid has narrower M8 straps at
half the pitch, 11 edges were over the reserve before repair and 9 after,
all in the two gcell columns that hold the M5 straps at x = 88.9 and 99.7 um,
between y = 60 and 72 um. The strap's M2 to M5 via stacks take horizontal
tracks in every row of those columns, and the multiplexer cluster needs
them there.

The aim of no overflow at global routing is therefore met only in the
sense of no edge short of tracks; the edges over the reserve are an open
item. Spreading that cluster at placement is the likely cure.
