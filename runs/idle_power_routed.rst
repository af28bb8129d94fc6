Idle power on the routed layout
===============================

We measured idle against full-load standard-cell power at SS (0.63 V,
100 C) on the routed layout of commit fc370dd, the layout that sign-off
passed. The netlist had its clock tree, its hold buffers and the extracted
SS parasitics. Idle power is 1.030 mW and full load 12.14 mW, so the
ratio is 8.49% against the specification's 15% limit. The clock tree and
the registers on the ungated clock take a third of idle power each, and
leakage takes the rest.

Method
------

``make idle-power ROUTED=1`` runs ``scripts/idle_power.py`` on the routed
layout. OpenROAD writes the netlist from ``final.def`` with
``write_verilog`` and leaves out every master that has no timing view. The
script fails if such a master is not a fill, tap or decap cell. We used the
DEF because OpenROAD 26Q2 cannot read the router's ``final.odb``, whose
schema revision 0.139 is newer than the 0.129 it reads. The simulation and
the windows are those of the first measurement, and the clock buffers and
gates are simulated as cells. OpenSTA reads ``spef/SS.spef`` before the activity and
propagates the clocks.

The layout of fc370dd is read from ``build/release``. Its layout stages
would be redone from today's inputs, so ``-o final`` keeps make from
running them::

  make -o final idle-power ROUTED=1 LAYOUT_DIR=build/release \
    IDLE_POWER_DIR=build/power/release THREADS=4

=============================== ==========================================
netlist                         ``build/power/release/final.v``, MD5
                                ``307e96b2a144ea39604c614c44c36dad``
instances in the layout         148,903
fill, tap and decap, left out   84,462
instances simulated and timed   64,441 (620 clock buffers, 5,449 hold
                                buffers)
drivers without parasitics      116, none of them with a load
window edges (cycle)            2,653, 17,632, 19,241, 21,141, as before
pins with activity              246,374 of 246,374 in each window
run time                        13 min with 4 threads
=============================== ==========================================

Each window now also compares the activity that OpenSTA gives every
standard-cell pin with the toggle rate of the pin's net in the activity
file, to within 0.1%. All 240,324 pins agree in both windows, the
clock-tree pins included. The 1,412 loads of macro outputs are not
compared. OpenSTA gives the macros' outputs no activity, because the
macros have no output function, and it keeps their loads at none even
after ``set_power_activity``. Their cells' internal power is therefore
missing at full load. From the median energy per output toggle of the
same cells elsewhere in the block, we estimate about 0.03 mW (0.25% of full
load).

Results
-------

Standard-cell power at SS, in mW. The placed row is from the first
measurement. The middle row is the routed netlist without parasitics and
with ideal clocks, run on the same activity files.

========================== ========= ======== ======== =========== ===========
netlist                    full load idle     ratio    clock, full clock, idle
========================== ========= ======== ======== =========== ===========
placed (first measurement) 5.597     0.729    13.02%   0.312       0.020
routed, no parasitics      10.774    0.991    9.20%    3.507       0.388
routed, SS parasitics      12.142    1.030    8.49%    4.002       0.440
========================== ========= ======== ======== =========== ===========

The clock columns are the clock group of ``report_power``, which holds the
clock buffers and gates.

Clock-port nets are now only the wire from the port to the root buffer, so
they add less than 0.001 mW in each window.

Full load has more than doubled since placement. The clock group grew by
3.7 mW with the tree, and the registers by 2.1 mW. Most of the registers'
share was missing from the placed figures, as described under "Earlier
stages". The parasitics add 1.4 mW at full load but only 0.04 mW in idle,
because idle has almost no switching outside the ungated clock tree.

Where idle power goes
---------------------

The script's own lines for the idle window::

  registers on ungated clk              0.3420    0.0000    0.0016    0.3436     444
  clock buffers on ungated clk          0.1280    0.1686    0.0012    0.2978      66
  other logic                           0.0000    0.0000    0.1743    0.1743   48874
  registers on gated clk                0.0000    0.0000    0.0535    0.0535   12806
  clock gates on gated clk              0.0000    0.0000    0.0500    0.0500    1518
  clock buffers on ungated clk_axi      0.0294    0.0132    0.0005    0.0431      25
  clock buffers on gated clk            0.0000    0.0000    0.0279    0.0279     529
  ...
  u_ctrl                                0.3617    0.0000    0.0050    0.3668    2118
  top level, clkbuf_leaf                0.1094    0.1423    0.0250    0.2767     540
  u_tnl                                 0.0000    0.0000    0.1029    0.1029   19761
  top level, clkbuf                     0.0418    0.0380    0.0046    0.0845      71
  ...
  u_ctrl.bank_viewport[][]              0.2950    0.0000    0.0011    0.2962     384

============================================ ========= ==========
group                                        idle, mW  share
============================================ ========= ==========
clock tree (buffers on every clock)          0.369     36%
registers and gates on ungated clocks        0.384     37%
leakage of the other cells                   0.278     27%
============================================ ========= ==========

The ungated ``clk`` tree has 66 buffers. They feed the 444 registers on
``clk`` and the 51 clock gates that sit directly on it, and they take
0.30 mW in idle, more than half of it the switching of their nets. The
viewport registers of ``u_ctrl`` (``bank_viewport``) are still the largest
single group at 0.30 mW, so ``u_ctrl`` takes 36% of idle power. Gating the
per-draw state, as the first measurement proposed, would remove that
0.30 mW and the clock-pin load that these registers put on the ungated
tree.

The tree's 529 buffers behind clock gates only leak in idle (0.028 mW).
LVT, which the tree uses, now leaks as much as RVT (0.13 mW each), while
the 514 SLVT cells leak 0.045 mW.

Earlier stages
--------------

The new comparison fails on the placed netlist of the same layout
(``build/release/place.v``, the activity files of the first
measurement)::

  idle_power: FAIL: .../sta_full_load.log: 5496 of 227885 pins do not carry
  their net's activity, such as u_cache.assembly_count[0]$_DFFE_PP_/CLK has
  1.229e+08 toggles a second, its net _2693_ 1.6e+09 in the activity file

Before the tree, each unit clock gate drives 500 to 1,800 clock pins
without buffers, with transitions of 4 to 25 ns. OpenSTA lowers the
activity of a pin with such a long transition, even an activity that
``set_power_activity`` sets. So at full load the clock pins behind the five
unit gates were counted at 4% (``u_tnl``) to 59% (``u_fifo``) of their
simulated rate. In idle every pin agrees, because the unit gates are
closed. The first measurement's full load was therefore too low and its
placed ratio of 13.0% too high.

The synthesized netlist in ``build/synth`` (MD5 ``70fe75a2``, newer than the
one of the first measurement) fails the same way at full load, with 5,496
of 194,849 pins, and agrees in idle. ``make idle-power`` and
``make idle-power PLACED=1`` therefore fail until the unit gates are
buffered, which only the clock tree does, so only ``ROUTED=1`` gives a
figure now.

Check of the script
-------------------

Each bad input below was run once and failed with exit 1. The last three
reused existing simulations (the routed run's, and the first measurement's
for the placed netlist) through a small wrapper, not committed, that skips
the build and the four runs. The timing analysis and every check after it
ran as usual.

======================================= ==============================================================
input                                   outcome
======================================= ==============================================================
Liberty without the INVBUF SS files     ``cells without a timing view, such as INVx1_ASAP7_75t_R``
SS SPEF without ``clknet_leaf_3_clk``   ``1 driver pins with loads but no parasitics, such as
                                        clkbuf_leaf_3_clk/Y``
``clknet_leaf_10_clk`` 10 toggles short ``12 of 240324 pins do not carry their net's activity, such as
                                        clkbuf_leaf_10_clk/Y``
placed netlist                          5,496 pins fail the comparison, as above
======================================= ==============================================================

For the third input we took 10 toggles off the net and off its 12 pins in
the activity file at the end of the idle window.

OpenSTA gives the pins of the ungated tree the clock's own activity, not
the file's. The comparison therefore also shows that the simulated
ungated tree toggled on every clock edge.

Not measured
------------

- The 47,258 decap cells have no timing view, so their leakage is missing
  from both windows.
- Glitches are not counted, because the simulation has zero delay. The
  hold buffers make glitches more likely at full load, so the ratio is
  somewhat high rather than low.
- Coupling capacitance is grounded when the SPEF is read.
- Only SS was measured, the corner of the limit.

The layout of commit 6cfc3b6
----------------------------

The control unit's per-draw registers, read data and draw count moved
behind their own clock gate at ``b3b3207``, and the ECO stage of
``6cfc3b6`` keeps 8 ps of hold. The same script on that layout::

  make idle-power ROUTED=1 LAYOUT_DIR=build/rel2 THREADS=4 IDLE_POWER_DIR=build/idle_power/rel2

=========================== ========= ======== ========
layout                      full load idle     ratio
=========================== ========= ======== ========
fc370dd (above)             12.142    1.030    8.49%
6cfc3b6                     11.649    0.556    4.77%
=========================== ========= ======== ========

The netlist had 64,933 instances (MD5 ``28ae7a73``), and all 247,214 pins
had activity in both windows. Idle power fell by 0.47 mW. The
``u_ctrl.bank_viewport`` registers no longer see the clock between draws,
and the ungated clock tree shrank to 31 buffers (0.128 mW). The rest of
idle power is now leakage (0.335 mW, 60%) and the ungated trees of ``clk``
and ``clk_axi``.
