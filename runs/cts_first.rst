Clock tree: the AXI clock and the macro clocks
==============================================

These runs built the first clock trees on the placed block and settled how
the AXI clock and the 40 macro clock pins join the core tree. Each ran
``make cts`` with four threads on the placement of the synthesized netlist
of commit ``5bfee2b`` (place stage WNS +20.9 ps at SS), from the working
tree that became commit ``14d2f6e``. Figures are the stage's placement
estimates with both SS and FF loaded. Each stage run took 70 to 100 s.

AXI clock behind the core clock
-------------------------------

The first tree left hold 240 ps short at FF before repair, and repair then
needed 6,122 buffers. The worst paths all started at ``clk_axi`` registers
and ended at ``clk`` registers or at the constant store::

   Startpoint: u_ctrl.request_word[5]$_DFFE_PP_ (clocked by clk_axi)
   Endpoint: u_tnl.u_bank1.u_macro (clocked by clk)
      36.7   clock network delay (propagated)      launch, clk_axi
     295.8   clock network delay (propagated)      capture, clk
    -240.2   slack (VIOLATED)

The tree builder gave each clock its own tree and balanced neither against
the other: ``clk`` reached its registers after 286 to 308 ps, ``clk_axi``
(99 registers) after 72 ps. The two clocks share edges and their crossings
are timed as synchronous paths, so the difference is hold lost on every
crossing and setup lost the other way. The stage now puts LVT buffers at
the ``clk_axi`` root until its mean arrival meets that of ``clk``. Nine
buffers were needed; RVT buffers tracked the tree worse across corners.

=========== ============ ============
corner      clk mean     clk_axi mean
=========== ============ ============
SS          289.5 ps     284.3 ps
FF          177.8 ps     166.4 ps
=========== ============ ============

Macro clock leaves
------------------

With the AXI clock balanced, hanging each macro's clock pins straight onto
the nearest leaf net of its unit's tree made matters worse (7,780 hold
buffers). A macro's two clock pins take 50 fF, two to three times what a
leaf buffer normally drives, so those leaves slowed down and the macros were
clocked up to 140 ps after the registers that feed them::

   launch  u_tnl.wr_entry[105]$_DFFE_PP_/CLK        161.3
   capture u_cache.g_word[1].u_ram.u_macro/wclk     304.1
   -125.7  slack (VIOLATED)                          FF

Each macro now gets a leaf buffer of its own (BUFx12f, LVT) beside its
clock pins. Its input goes on the net of its unit's tree, within 90 um, that
brings the edge to the macro closest to 25 ps before the registers' mean;
the first try gives the delay of the leaf stage, and the ten nets that this
predicts best are then tried on the timer. The constant store's gate clocks
the two store macros alone, so it becomes their leaf itself (ICGx4, LVT).

A later full run showed one more fault of this choice: the FIFO macros
chose the FIFO gate's own output, the earliest net near them, and their
load slowed that gate (GCLK slew 82 ps) and with it every FIFO register,
which ended 45 ps after the mean. A net whose own loads would see the edge
more than 3 ps later is now passed by.

=================================== ======== ======== =========== ============
run                                 hold WNS hold TNS hold        setup WNS
                                    before   before   buffers     after repair
=================================== ======== ======== =========== ============
first tree                          -240.2   -55,227  6,122       +2.0
clk_axi balanced, macros on leaves  -125.7   -64,734  7,780       +47.0
own leaf buffers, 60 um, 6 nets     -49.0    -14,219  3,445       +29.8
own leaf buffers, 90 um, 10 nets    -48.0    -10,014  2,975       +29.5
=================================== ======== ======== =========== ============

Hold figures are at FF in ps, before repair; setup is at SS after repair.
The remaining hold buffers sit mostly at the cache and FIFO macro inputs
(about 420 endpoints at FF) and behind the input ports, whose minimum
delay of zero from the mean arrival is repaired inside the block (258
endpoints of the input skid buffer).

What is left
------------

The choice works on placement estimates. On the extracted layout the
macros' arrivals agree with those estimates within about 10 ps, but the
choice itself misses: six macros stay 20 to 63 ps later than the target
because no earlier net lies within reach, and these macros set the skew
(see `the first routed layout <final_first.rst>`_).
