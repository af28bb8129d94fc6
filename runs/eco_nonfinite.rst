Release 1.2 ECO on the 1.1 layout
=================================

This page is release 1.2's record. Release 2.0 folded the change into
``rtl/`` and took the ECO build out of the tree, so the files and make
targets named here are those of commit ``d211b3f``, from which
``make release`` rebuilds release 1.2.

The ECO script (``eco/nonfinite/eco.tcl``) ran on a copy of the 1.1
database in ``build/layout``, which had been built by ``make final
THREADS=4`` from the flow files of ``98f6082`` (the layout of run
``rel3``). It took about 90 s with 4 threads each time. Three tries were
needed before the sign-off command's logic checks passed.

Run nf1: the counter's ripple missed setup
------------------------------------------

The first script built the count's carry as a ripple of 15 OR gates over
the flops' inverted outputs, which the plan had estimated at 0.3 ns. On
the extracted wires it missed setup at SS by 107 ps::

   eco_nonfinite_0: setup WNS -106.6 ps, TNS -519.5 ps at SS; hold WNS -9.1 ps, TNS -9.1 ps at FF
   ...
     2    2.5   26.2   46.9 1271.7 v eco12_count_carry_n15/Y (OR2x2_ASAP7_75t_R)
    16   17.3  142.6   74.5 1346.2 ^ eco12_count_step_n/Y (NAND2x2_ASAP7_75t_R)
   ...
                             -106.6   slack (VIOLATED)

Each OR stage takes 47 to 63 ps at SS, not the 20 ps of the estimate, and
the step enable drove all 16 bits. Setup repair of the new cells brought
the path to +0.6 ps, far from the +25 ps that the ECO must keep. The
carry is now a prefix tree four ORs deep, and each half of the count has
its own step enable. The same path then had +52.7 ps, and the worst path
of the block was again one of 1.1's.

Run nf2: one register differed under AXI reset
----------------------------------------------

The second layout passed ``frozen``, ``slack`` and ``gatesim`` in a partial
sign-off run, but ``equiv`` failed::

   FAIL  equiv        5 of 6 items passed, 585 s
           fail registers: 1 of 13376 registers' next states differ from the synthesised netlist: u_ctrl.rdata_q[2]

In the RTL the AXI side's case statement does not run while ``rst_axi``
is high, so ``rdata_q`` holds. The script's term for an ``IRQ_ENABLE``
access left out the AXI reset, so in the first cycle of an AXI reset that
met ``AXI_DECODE`` with bit 2 enabled, ``rdata_q[2]`` would have loaded a 1.
Nothing reads ``rdata_q`` then, but the netlist was not the RTL. The term
now includes the AXI reset (``07a768a``). The first run of this layout
also stopped in the sign-off command's netlist reader, because each gate's
output net had the name of its gate; the nets now end in ``_out``.

Run nf3: the ECO that sign-off checked
--------------------------------------

The third layout (commit ``07a768a``) added 210 cells by query, stitched
the 19 new flops into the chains, and routed 281 touched nets again
without a router violation. Extraction found one class of misses: hold at
FF on the new paths from the core reset into the AXI side, where the 60 ps
of crossing uncertainty applies, as row 32 of the design review had
predicted::

   Startpoint: u_ctrl.u_core_reset.rst$_DFF_P_
   Endpoint: u_ctrl.rdata_q[2]$_DFFE_PP_
     21   12.5   22.9   29.4  190.2 v u_ctrl.u_core_reset.rst$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
      2    1.2    8.1   18.9  209.1 v eco12_irq_enable_access/Y (AND4x1_ASAP7_75t_R)
                              -8.3   slack (VIOLATED)

One repair round, with every standing cell and net held, added 7 buffers
and left the block's worst hold at FF at +8.1 ps, which is 1.1's figure,
and setup at SS at +52.7 ps (1.1: +56.9 ps, the flow's own extraction).
The chains took the new flops as planned::

   ECO chain: u_ctrl.irq_enable[2]$_DFFE_PP_ on chain 9 after u_ctrl.irq_enable[1]$_DFFE_PP_, 0.0 um from u_ctrl.irq_enable[1]
   ECO chain: u_ctrl.nonfinite_count[6]$_DFFE_PP_ on chain 5 after u_tnl.next_vertex[1][195]$_DFFE_PP_, 131.9 um from u_ctrl.core_rdata[6]
   ECO chain: u_ctrl.nonfinite_count[8]$_DFFE_PP_ on chain 5 after u_ctrl.nonfinite_count[6]$_DFFE_PP_, 2.3 um from u_ctrl.core_rdata[8]

Nine chains now hold 836 flops and seven hold 835. Chains 4, 5, 6, 7 and 11
had no flop near the control unit, so their new flops have links of 70 to
132 um. The chain check and the shift simulation traced and flushed all
16 chains of the ECO netlist (``make eco-checks``). Chain 12 took one new flop, so its
bit now leaves ``scan_out[12]`` inverted. The other chains took two or
none and keep their polarity. The scan view records both.

Run sign10: the ECO's sign-off
------------------------------

Run ``sign10`` was the sign-off command with ``--record`` on the layout of
run ``nf3``, with the ECO's configuration and the committed patches
(``signoff run signoff/geometry_engine_nonfinite.toml --record -j 8``, in
28 minutes)::

   PASS  frozen       7 of 7 items passed, 379 s
           note: clock_tree: frozen.except allows 19 changes
   PASS  equiv        6 of 6 items passed, 676 s
   PASS  rtl          7 of 7 items passed, 1657 s
   PASS  mutants      2 of 2 items passed, 1710 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS geometry_engine-nonfinite: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen comparison against the 1.1 ``final.def`` found no change of
ports, pins, pin order, outline or placement, and no change of the clock
tree but the 19 listed sinks. The fill that the script removed and placed
again is not part of that comparison. ``rtl`` rests 54 of 43,171 compare
points on random cycles, the clipper's color products, as in 1.1. The
mutant survivors are those of 1.1 (13, 110 and 111 in this draw, the same
three mutants as 1.1's 13, 109 and 110), none in the new logic.

``make eco-checks`` ran the project's checks on the same layout: the
floorplan check (17 passed), the chain check and scan shift simulation of
the ECO netlist (16 chains of 835 or 836 flops, all flushed), ``make
skew``, the views with the new scan view and ``make views-check``, the
cell usage of the routed block, ``make hold-buffers``, the idle power and
the four-state check of the patched RTL and its synthesis. All passed.

The patched bench was also run, as a probe, on the 1.1 RTL, where the
count does not exist. It failed as it must::

   BENCH FAIL read of 0x018: data 00000000, expected 00000008 under mask ffffffff, after: bench: test special,nonfinite,shared_edge

Before and after
----------------

=========================================== ================= =================
figure                                      1.1 (``sign9``)   1.2 (``sign10``)
=========================================== ================= =================
cells added, removed, resized, moved        --                217, 0, 0, 0
nets routed again                           --                310
routed standard cells                       62,273            62,490
standard-cell area (sign-off)               10,237 um2        10,261 um2
sign-off workload power                     93.36 mW          93.36 mW
setup slack at SS (sign-off)                +64.1 ps          +59.1 ps
hold slack at FF (sign-off)                 +6.9 ps           +6.9 ps
shift mode, setup and hold                  +4.51 ns, +6.9 ps +4.51 ns, +6.9 ps
hold buffers (``make hold-buffers``)        3,158             3,162
skew at SS, TT, FF (``make skew``)          39.8, 30.4,       39.8, 30.4,
                                            25.1 ps           25.1 ps
idle power, share of full load              4.50%             4.53%
full-load standard-cell power at SS         11.38 mW          11.39 mW
static IR drop, VDD                         2.27%             2.27%
SLVT cells                                  331 (0.53%)       331 (0.53%)
wire length (sign-off)                      455,453 um        459,497 um
=========================================== ================= =================

The 1.1 column is run ``sign9`` and the 1.1 release runs (``rel2``,
``rel3``) for the project's checks, which gave the same layout. The 1.2
column is ``sign10`` and ``make eco-checks`` on the layout of ``nf3``. The
worst setup path of 1.2 is 1.1's, in the clipper's reciprocal from stage
10's ``fraction_q[4]`` to stage 11, but 5 ps slower. The new flop
``irq_status[2]`` went onto chain 12 directly behind that
``fraction_q[4]``, so its scan input hangs on the QN net that starts the
path, and its 28 um of wire load it. A buffer at the neighbour for the long
links would take that load off, and was not tried. The 4,044 um of extra wire are mostly the ten long scan links
and the nets that lost a pin and were routed again whole.

Not checked: the ECO did not re-run the clock tree's skew balancing, so
the new sinks rely on the leaves' slack, which ``make skew`` shows
unchanged. The mutant check draws 50 mutants over the whole design; the
default draw put none into the new logic, so the new logic's own mutants
rest on the control unit's bench, which the check does not run.

Run rel4: the release build
---------------------------

Run ``rel4`` was ``make release THREADS=4`` on a clean clone of
``d211b3f`` with an empty build folder, which builds 1.1, runs its checks
and its release sign-off, then builds the ECO on that database and runs
the same for 1.2. It took 102 minutes and ended::

   SIGNOFF PASS geometry_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS geometry_engine-nonfinite: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Both records passed (17 of 17 figures each). The 1.1 ``final.def`` had the
MD5 of run ``rel3`` (``9210b74e...``), so ``make final`` still builds the
1.1 layout byte for byte, and the ECO's ``final.def`` had the MD5 of run
``nf3`` (``39865936...``). Every project check gave the figures of the
tables above: 3,158 and 3,162 hold buffers, idle power 4.50% and 4.53%,
17 floorplan checks and 16 flushed chains on each layout, and the views
and their check. The clone stood outside the project's folder, where the
sign-off command finds no lock to compare, so ``lock`` was not applicable
in both runs. ``signoff lock`` in the working tree passed, and so did the
lock check of ``sign10``, which ran there.
