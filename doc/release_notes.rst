Geometry engine release 1.0
===========================

Release 1.0 is the geometry engine at commit ``b9acdcd``: the RTL,
its testbench and model, the constraints of both modes, the flow from
synthesis to GDS with its ECO stage, and the sign-off configuration. Built
from a clean checkout with ``make release``, it gave **SIGNOFF PASS** at the
sign-off command's release bars, and every project check passed on the same
layout (run ``rel1``, recorded in `Release 1.0 build <../runs/release.rst>`_).

Contents
--------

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
--------------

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
-------------------------------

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
