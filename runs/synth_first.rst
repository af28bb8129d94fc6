First synthesis of the whole block
==================================

This is the first synthesis of ``geometry_engine`` with every unit and all 21
macros in place, run once for each accepted lane count. It sets ``LANES`` and
checks the planned size of each unit.

Run
---

The RTL is that of commit ``8c04bd4``. Both runs used the restricted SS
libraries (RVT, then LVT, no SLVT), the functional constraints and four
threads.

.. code-block:: sh

   make synth                                    # LANES=2, build/synth
   make synth LANES=3 SYNTH_DIR=build/synth_lanes3
   make synth-timing                             # and the same for LANES=3
   make eq                                       # LANES=2 only

Each run took about 30 s. The cell check passed on both netlists, so every
instance is on the approved list.

Cells per unit
--------------

The counts come from ``cells.txt`` of each run (``scripts/count_cells.py``),
which sorts standard cells by the first level of their instance path. The 21
macros are not counted. The plan is the one in the specification.

======================== ========= ======== ========= =========
unit                     instance  plan     LANES=2   LANES=3
======================== ========= ======== ========= =========
cache and assembly       u_cache   5,000    7,323     7,202
transform and lighting   u_tnl     21,000   19,889    28,276
clipper                  u_clip    13,000   10,381    10,470
divide and viewport      u_view    10,000   13,278    13,183
control port             u_ctrl    3,000    2,136     2,174
output FIFO              u_fifo             888       881
top level (gates, sync)                     416       419
total                              52,000   54,311    62,605
standard-cell area (um2)                    8,513     9,815
LVT share                                   14.4%     13.9%
======================== ========= ======== ========= =========

``LANES = 2`` is nearest the planned 52,000 cells (4.4% over, against 20%
for three lanes). The cache and the viewport are larger than planned and the
clipper and the lanes smaller, so the per-unit figures in the specification
are worth correcting. Both runs infer many small clock gates: 1,570 gates for
8,876 register bits with two lanes and 1,855 with three, about six bits a
gate.

Timing at SS
------------

Synthesis estimates the layout (wires, clock tree, buffers on wide nets) and
misses the 1,250 ps clock slightly in both runs::

   LANES=2  FLOW-040 ... the clock of 1250 ps is missed by 29 ps
            FLOW-046 ... from u_view/u_rcp/gen_stage[11].gen_register.remainder_q[0] to u_view/u_rcp/result[4]
   LANES=3  FLOW-040 ... the clock of 1250 ps is missed by 28 ps
            FLOW-046 ... from u_ctrl/u_core_reset/rst to vout_valid

=============================================== ============ ============
worst setup slack (ps)                          LANES=2      LANES=3
=============================================== ============ ============
synthesis estimate of the layout                -29          -28
synthesis timing, ideal clocks, no net buffers  -267         -515
OpenSTA, ideal clocks, no wire load             +2.3         -3.8
=============================================== ============ ============

With two lanes the worst estimated path is the last stage of the viewport's
reciprocal, a chain of 24 full adders in a row, which the RTL writes out bit
by bit. The second (-25 ps) runs from the core reset synchroniser through one
AND gate to ``vout_valid``, which has only the 625 ps port budget. The much
worse figure of the plain timing report comes from nets that synthesis leaves
to layout to buffer: the 64-tag compare in ``u_cache`` starts from
``vertex_index`` bits that drive 50 to 80 pins each (-267 ps), and with three
lanes the worst is a clock-gate enable in ``u_tnl`` behind ``read_valid``.

Equivalence
-----------

The two-lane netlist was proved equal to the RTL (exit 0, 41 s), with both
clocks listed, the control rule off, ``scan_en`` and ``test_mode`` held at 0,
``scan_out`` taken off both designs and the macros compared at their pins.
The reference holds x values from five reads that can pass the end of an
array (``control.sv`` line 341, ``transform_light.sv`` lines 281 and 299,
``viewport.sv`` lines 234 and 235), so the check let those x values take any
value. A copy of the netlist with one AND gate in ``u_fifo`` changed to an OR
gate failed as it should (exit 1, the changed gate named as the suspect).

Not checked
-----------

The three-lane netlist was not run through the equivalence check. No figure
here includes layout, hold or the other corners. The inferred clock gates
have their test enable tied low, so scan insertion must connect them to the
test controls.
