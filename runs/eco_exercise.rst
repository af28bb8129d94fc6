ECO round on a routed layout
============================

The routed layout met every check that the ECO stage makes, so its repair
round had not run in the flow. To see it work, the stage was run once by
hand on a copy of a routed database (``route.odb`` of the run before the
SLVT bar, with the eco script of the working tree that became commit
``0332890``) against a copy of the functional constraints whose hold
uncertainty was raised from 10 to 20 ps. The ECO stage script ran in the
layout tool as the make include runs it, with ``LAYOUT_DIR`` set to a
scratch folder holding the copy and ``FUNC_SDC`` to the changed constraints:

.. code-block:: sh

   sed 's/-hold 10 /-hold 20 /' flow/constraints/geometry_engine_func.sdc > SCRATCH/func_hold20.sdc

Extraction found 208 endpoints short of hold at FF (-5.1 ps, TNS -100.2
ps). The round removed the fill, repaired hold on the extracted wires with
a margin of 2 ps, legalised the new cells with every standing cell locked,
destroyed the wires of each net that touched a new, resized or moved cell,
and routed again:

::

   ECO: 1603 cells new, resized or moved, 3186 nets to route again
   [INFO DRT-0199]   Number of violations = 55.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO LPN-0001] detailed_route: wall 3.64 s, cpu 11.94 s, peak 1692 MB

=============== ============ ============ ========== ==========
state           setup WNS SS hold WNS FF  hold TNS   router DRC
=============== ============ ============ ========== ==========
before          +32.5        -5.1         -100.2     0
after           +32.5        +3.6         0          0
=============== ============ ============ ========== ==========

The whole round took 23 s. It added 1,413 hold buffers for 208 endpoints:
the repair also pads endpoints that meet hold by less than it allows for
coupling and variation, so a round on a layout with a few misses costs far
more buffers than those misses need. Setup and slew repair in the round
were not exercised, and the resulting layout was not streamed or checked
by sign-off.

The round has since run in the flow itself, on the layout of commit
``fc370dd``: extraction found one write address of cache macro 2 at -0.6
ps of hold at FF, and the round added 388 buffers, routed 859 nets again
in 4 s without a violation and left hold at +6.9 ps (see `the first
layouts to GDS <final_first.rst>`_).
