Fixed outline
=============

Until now the floorplan script derived the outline on every run from the
netlist's cell and macro area, the 54% utilisation, the 3:2 aspect, the
margin and the macro grid. The outline came out at 207.36 x 138.24 um for
every netlist since RTL freeze, but any change in cell area could have
moved it, and the abstract and the locked die area with it. The layout
settings now give the die (207.36 x 138.24 um) and the core (203.04 x
133.92 um at 2.16 um) as set values, and the floorplan script only reports
the utilisation they give. The derivation stays in the specification.

The floorplan check holds the placed design to the set outline: the die
must start at the origin and match the set size to 1 nm, the core must
match its box, and utilisation as placement starts must lie within two
points of 54%. Before, the check accepted any die within 1% of 3:2.

Run ``place2``: ``make floorplan-check LAYOUT_DIR=build/fixed THREADS=4``
on commit d541d54 with the change, against ``build/base`` built by
``make final LAYOUT_DIR=build/base THREADS=4`` on the same commit without
it. The placed DEF is byte for byte the same as before, so the change
moves nothing. The check printed::

  PASS outline: die 207.360 x 138.240 um against 207.360 x 138.240, ratio 1.5000 against 1.5000
  PASS core: core 203.040 x 133.920 um at (2.160, 2.160) against 203.040 x 133.920 at (2.160, 2.160)
  PASS utilisation: 54.4% as placement starts, target 54% +-2
  check_floorplan: 13 passed, 0 failed

The check was then given a copy of that DEF with the die 0.432 um wider
(``PLACED_DEF`` naming the copy). A ratio of 1.5031 lay inside the old 1%
tolerance, but the new check fails, with exit status 1::

  FAIL outline: die 207.792 x 138.240 um against 207.360 x 138.240, ratio 1.5031 against 1.5000
  PASS core: core 203.040 x 133.920 um at (2.160, 2.160) against 203.040 x 133.920 at (2.160, 2.160)
  check_floorplan: 11 passed, 2 failed

The second failure is ``pin_edges``: the east pins no longer lie on the
wider die's edge.
