Where the hold buffers go
=========================

The geometry engine's signed-off layout carries 6,233 hold buffers, over a
tenth of its instances. They serve a few kinds of endpoint, each with its
own hold requirement and clock relation, and only some of these have a
cause that the clock-tree stage can remove. Here the buffers are split by
the endpoint they serve, and the causes that looked removable were tried.

The layout
----------

Every base figure comes from the layout that
``make final LAYOUT_DIR=build/base THREADS=4`` builds at commit
``d541d54``. We built the same commit a second time in another folder and
got a byte-identical ``final.def``, so the flow is deterministic and each
difference in the experiments below comes from the change tried.

=============================== ==================== =======================
figure                          base                 made by
=============================== ==================== =======================
setup WNS at SS                 +55.4 ps             final stage
hold WNS at FF                  +11.3 ps             final stage
skew of ``clk``, SS/TT/FF       45.1/34.5/29.8 ps    ``make skew``
hold buffers                    6,233                ``make hold-buffers``
SLVT cells                      553 of 64,912        final stage
=============================== ==================== =======================

The buffers come from three stages. The tree stage added 3,857 (3,809 by
its hold repair and 48 by the hold step inside setup repair), global
routing 1,134 (1,110 and 24) and the ECO 1,242. The stage logs' "Hold
buffers" lines count only the hold repair's own.

Method
------

``make hold-buffers`` runs ``scripts/hold_buffers.tcl`` in OpenROAD on
``final.def`` and ``spef/FF.spef`` with the functional constraints. Hold
repair names its buffers ``hold<N>`` at the top of the netlist, and so does
the hold step of setup repair, so the script takes every instance of that
name and stops if one is not a buffer. It follows each buffer forward
through further hold buffers to the pins past the chain, and from a pin on
logic on to the timing endpoints that the logic reaches. Each endpoint's
worst hold path at FF gives its class:

- a macro input goes to its macro group, whatever launches it;
- an output port, or a path from an input port, is a port class;
- otherwise the launch and capture clocks give a crossing, or flop to flop
  inside one clock, split by the pin (data, scan input, clock-gate enable).

A buffer belongs to the class of the endpoint with the least hold slack
among those it feeds (129 buffers feed endpoints of more than one class).
A buffer that reaches no endpoint, or an endpoint that fits no class, is
counted as unclassified, and the script then exits with code 1. We saw it
fail on a copy of ``final.def`` in which ``hold5763`` had its output taken
off its net: the table showed ``unclassified 1`` and the script exited 1.
Without the SPEF it exits 1 with ``no .../FF.spef``. The report goes to
``reports/hold_buffers.rpt``, with one row a buffer and one row an endpoint
in two TSV files beside it. A run takes two minutes. FF decides every
class: with ``HOLD_CORNER=SS`` or ``TT`` the same endpoints have more
slack (at the cache macros 146 and 75 ps on average, against 34 ps at FF).

The split
---------

Base layout, FF corner, extracted parasitics. The endpoint columns count
the endpoints that decide at least one buffer. Latencies are the clock
network delays of the worst hold path with the constraints' 5% on-chip
variation (launch early, capture late). The gap is capture less launch
with the pessimism on the shared part of the tree removed, so a hold path
needs its data to take the requirement plus the gap.

================================ ======= ========= ====== ======= ===== =========== =========== =====
class                            buffers endpoints launch capture gap   hold + unc. hold buffer slack
                                                   ps     ps      ps    ps          delay ps    ps
================================ ======= ========= ====== ======= ===== =========== =========== =====
cache macros                     1,257   351       149.9  187.1   28.0  50 + 10     56.4        33.9
constant store macros            256     74        152.5  172.4   2.6   50 + 14.1   22.4        46.7
polygon buffer macros            111     104       156.2  174.3   2.9   50 + 10     27.1        39.4
output FIFO macros               874     235       150.0  181.5   22.2  50 + 10     61.3        36.6
``clk`` to ``clk_axi``           135     35        154.3  182.9   28.6  1.0 + 60    54.3        37.2
``clk_axi`` to ``clk``           62      16        160.5  179.6   19.2  5.1 + 60    30.4        37.0
``clk`` flop to flop, data       447     386       150.5  181.4   22.1  2.3 + 10    17.7        30.8
``clk`` flop to flop, scan input 2,296   1,887     150.4  178.7   13.4  7.5 + 10    19.6        26.3
input port to flop               795     325       152.7  176.1   23.5  3.1 + 10.2  39.9        29.0
total                            6,233   3,413
================================ ======= ========= ====== ======= ===== =========== =========== =====

No buffer serves a clock-gate enable, an output port or a flop-to-flop
path inside ``clk_axi``. The constant store's uncertainty is above 10 ps
because some of its inputs are written from ``clk_axi`` registers (60 ps).

By macro, from the same run (gap in ps):

=================== ======= ========= ========== =================== ======= ========= ==========
macro               buffers endpoints gap        macro               buffers endpoints gap
=================== ======= ========= ========== =================== ======= ========= ==========
cache 0             177     67        26.6       FIFO 0              332     66        30.5
cache 1             151     67        12.1       FIFO 1              215     68        29.8
cache 2             354     71        39.9       FIFO 2              225     66        12.5
cache 3             274     69        24.8       FIFO 3              102     35        9.8
cache 4             301     77        35.0       store bank 0        181     53        2.7
polygon buffers (8) 111     104       -5.6..10.3 store bank 1        75      21        2.4
=================== ======= ========= ========== =================== ======= ========= ==========

Two of the ten polygon buffers decide no buffer at all.

What drives each class
----------------------

Macro inputs need 50 ps of hold at every corner and 10 ps of uncertainty,
while a register's clock-to-output at FF is 35 to 45 ps. Even a macro that
is clocked with its writers therefore needs about 20 ps of buffers on each
input, one BUFx2 or BUFx4. The polygon buffers and the constant store are
in that state (gaps of about 3 ps, one to three buffers an endpoint). The
cache and FIFO macros are clocked 22 to 28 ps after their writers on
average, and up to 40 ps (cache 2), which takes three to five buffers an
input. Their leaves are late because no earlier net of their unit's tree
lies within 90 um that their long input wire would not slow by more than
3 ps, as the tree stage's log shows (cache 2 and 4 at +48.2 and +44.8 ps
from the target, FIFO 0 and 1 at +30.2 and +35.7 ps). The FIFO's gate is
itself late: the tree builder delays it with a chain of small buffers to
meet the unit's registers, so two FIFO macros on its own net are on target
and the two on nets below it cannot be.

Scan inputs are the largest class. A scan input's hold is 7.5 ps at FF and
its data is the previous flop's clock-to-output, so a link needs a buffer
when the capturing flop's clock is more than about 15 ps later than the
launching one's. That happens only across clock gates. Of the 13,333 links
between two flops, 6,358 join flops on one leaf net and took 2 buffers in
all; 6,098 join flops behind different gates and took 2,207, the other 877
(one gate, two leaves) took 87. The chains are stitched by location after
placement, before the tree exists.

Flop-to-flop data paths are short paths between gated branches of the
tree: a gap of 22 ps against a requirement of 12 ps. No single group of
registers stands out.

The input ports have a minimum input delay of zero from the registers'
mean arrival, as the specification's timing budgets set them. The launch
then has no clock path in common with the capture, so the 5% variation
applies to both full latencies, which makes a gap of 23.5 ps on its own.
``vin_data`` into the input skid buffer takes 642 of the 795 buffers.

The crossings carry 60 ps of hold uncertainty, the 50 ps of port skew
among it, and their two trees share no path either. The ``clk_axi`` root
delay balances the two clocks' mean arrival at SS, so a shift of
``clk_axi`` trades buffers in one direction for buffers in the other
(35 deciding endpoints against 16).

Every deciding endpoint ends with 10 to 95 ps of hold slack at FF, most
between 20 and 40 ps, against the 8 ps that the ECO keeps. Two things add
up to this. A BUFx2 adds 12 to 18 ps at FF, the smallest step the approved
cells allow (every HB delay cell is below x1, see the specification's
"Cells"), so an endpoint short by 1 ps ends 12 ps or more over. And each
later stage pads endpoints that meet hold narrowly: after setup repair on
global routes no endpoint missed hold, yet hold repair there padded 1,834
endpoints with 1,110 buffers, and before the ECO only 12 endpoints were
under 8 ps (OpenROAD on ``route.def`` with ``eco_before.spef``), yet the
ECO added 1,242.

Experiments
-----------

Each experiment ran ``make final`` with four threads in a folder of its
own, with one change to the base commit. The route columns are the route
stage's, on global routes after repair, with the hold buffers counted in
``route.def``. The other columns are the final stage's, and skew is
``make skew``'s.

=================== ======= ============ ======= ======== ======= ============== ==========
run                 route   route setup  final   setup SS hold FF skew SS/TT/FF  verdict
                    buffers / hold ps    buffers ps       ps      ps
=================== ======= ============ ======= ======== ======= ============== ==========
base                4,991   +46.8 / +6.6 6,233   +55.4    +11.3   45.1/34.5/29.8
no padding on       3,881   +46.8 / +1.4 5,135   +55.6    +7.8    not measured   rejected
global routes
tree margin -0.5 ps 4,902   +46.9 / +7.4 6,137   +55.5    +9.1    not measured   not kept
repair aimed at the 4,991   +46.8 / +6.6 6,233   +55.4    +11.3   as base        no effect
margin
macro clock taps    4,665   +33.5 / +7.8 5,917   +42.8    +8.3    52.8/36.5/29.1 not kept
taps and late macro 4,513   +34.1 / +7.9 5,753   +37.4    +11.4   59.0/43.3/36.0 not kept
writers
=================== ======= ============ ======= ======== ======= ============== ==========

No padding on global routes. The route stage repairs hold with a margin of
0 ps, and the repair then also pads endpoints that meet hold narrowly.
Since the ECO mends every endpoint under 8 ps on extracted wires anyway,
we expected a margin just below zero (-0.5 ps), which turns the padding
off, to save most of the 1,110 buffers. It saved 1,098 in the end, but
the ECO found 63 endpoints under 8 ps instead of 14, and after it had
routed its 1,254 buffers the final hold was +7.8 ps, under the 8 ps that
the ECO keeps. The padding on global routes is what protects that margin
from the ECO's own rerouting, so the change was rejected.

Tree margin. The tree stage repairs to 5 ps. A margin of -0.5 ps turns the
padding off there too and drops the 5 ps, so we expected far fewer
buffers at the tree. The tree stage still added 3,695 (114 fewer), and the
layout ended 96 buffers lighter. The endpoints of the tree's repair end
high above its margin either way, for the step size given above. The
layout tool's option that aims a repair exactly at its margin, tried from
an options file outside the project, changed nothing: every figure of the
layout came out as the base's. The saving of 96 is within what any change
of the tree moves the classes by (the scan inputs moved by 138 and the
flop-to-flop data paths by 73 in the runs below, with no cause of their
own), and the tree's margin guards the step to routed wires, so it was not
kept.

Macro clock taps. A leaf that is still more than 10 ps late after the
choice of its net gets a tap buffer (BUFx8 or BUFx12f, LVT) beside the
driver of an earlier net of its unit's tree, within 150 um of the leaf.
The tap loads that net with one input pin, so the 3 ps limit on slowing
its other loads holds, and it drives the long wire to the leaf. The tap
stays where it brings the macro at least 5 ps nearer the target. We
expected the cache macros to come near the target and their inputs to
need about half the buffers. The tree stage's log::

   Macro clock tap u_cache.g_word\[2\].u_ram.u_macro_clock_tap (BUFx8_ASAP7_75t_L, on the net of u_cache_gate.u_icg): -5.9 ps from the target, +48.2 ps without
   Macro clock tap u_cache.g_word\[3\].u_ram.u_macro_clock_tap (BUFx12f_ASAP7_75t_L, on the net of clkbuf_0__2693_): +6.5 ps from the target, +19.8 ps without
   Macro clock tap u_cache.g_word\[4\].u_ram.u_macro_clock_tap (BUFx8_ASAP7_75t_L, on the net of u_cache_gate.u_icg): -4.7 ps from the target, +44.8 ps without
   Macro clock tap u_fifo.g_word\[1\].u_ram.u_macro_clock_tap (BUFx12f_ASAP7_75t_L, on the net of u_fifo_gate.u_icg): +29.6 ps from the target, +35.7 ps without

Cache 0 and FIFO 0 found no tap that gained 5 ps. The FIFO's nets all lie
below its late gate, so a tap there adds a stage and gains little. Cache
macros 2, 3 and 4 fell from 354, 274 and 301 buffers to 172, 186 and 126,
and the cache as a whole to 794, a little less than the halving we
expected. ``make hold-buffers LAYOUT_DIR=build/kept`` on the committed
flow, whose ``final.def`` is byte-identical to the experiment's, gives:

============= ======================== ========================
class         base                     taps
============= ======================== ========================
cache macros  1,257 buffers, gap 28.0  794 buffers, gap 14.0
FIFO macros   874 buffers, gap 22.2    874 buffers, gap 21.1
scan inputs   2,296                    2,434
all classes   6,233                    5,917
============= ======================== ========================

Every target still holds with the taps: setup +42.8 ps at SS, hold +8.3 ps at FF, skew 52.8 ps
at SS, 566 SLVT cells, and idle power 4.73% of full load
(``make idle-power ROUTED=1``, 0.554 of 11.698 mW, against 4.77% on the
layout of ``6cfc3b6`` in `the idle power record <idle_power_routed.rst>`_).
Setup lost 12.6 ps, but not on a macro path: the worst path is now inside
the transform unit (``u_tnl.wr_entry[267]``), whose clocks are the base's,
and its logic came out slower from the repair. Paths into and out of the
cache and FIFO macros keep more than 140 ps. Cache macro 2 is now the
earliest clock pin at SS and TT, 28 ps before the mean at SS.

A first run of the taps gave the tap's net the tap's own name. OpenROAD
then read no parasitics for those four nets from the SPEF, the clock
arrived at cache 2 about 24 ps early by its reading, and the skew check
gave 77.0 ps at SS. The layout tool's own figures were the same in both runs.
The net now has a name of its own, and the code says why.

The taps were committed to the tree stage (``9e24195``) and taken out
again (``e79cb51``) before the final build. Every target held, but the
question was whether they save buffers without giving anything away, and they
did not: 12.6 ps of setup slack and 7.7 ps of skew at SS went, global
routing ended with 4 gcell edges over the reserve instead of 1, and the
ECO's own extraction read hold 0.3 ps under its 8 ps margin. For 316
buffers, 0.5% of the block's instances, the margins were worth more.

Late macro writers. For the macros that the taps leave late, the registers
of the same clock that write them were clocked one buffer (BUFx4, LVT)
later, on each clock net that clocks such writers alone. After the
``clk_axi`` delay, the tree stage found cache 0 and FIFO 0 and 1 late by
11 to 23 ps and delayed 62 of the 71 nets of their 355 writers by about 20
ps. We expected the FIFO's inputs to need about half the buffers. FIFO 1
fell from 180 buffers with the taps alone to 115, but FIFO 0 kept 315 (350
with the taps alone): at FF it is still 22 ps after its writers. The
layout had 164 fewer hold buffers than with the taps alone, for 62 new
clock buffers, 5.4 ps less setup slack and 6 ps more skew at SS. The gain
is no larger than the classes' movement without cause, so the change was
not kept.

Conclusions by class
--------------------

================================ ==========================================================
class                            conclusion
================================ ==========================================================
cache macros                     late leaves; the taps cut 1,257 buffers to 794 but gave
                                 away setup and skew, so the leaves stay late
constant store, polygon buffers  on target; the macros' 50 ps of hold needs about one
                                 buffer an input whatever the clock does
output FIFO macros               two macros sit below a gate that the tree builder delays;
                                 neither taps nor later writers removed the cause
crossings                        60 ps of uncertainty and no shared clock path; moving
                                 ``clk_axi`` moves buffers from one direction to the other
``clk`` flop to flop, data       short paths between gated branches, spread over the unit
                                 trees; no group to move
scan inputs                      chain links across clock gates; stitching that keeps a
                                 chain within a gate's flops would remove most of them
input ports                      the specification's zero minimum input delay at the mean
                                 arrival; only a change of budget removes them
================================ ==========================================================

The scan inputs are the one large class left with a cause at its source.
The chains are stitched by location in the placement stage, before the
tree exists, but the clock gates are known there: ordering each chain's
flops by gate before location would keep most links on one leaf net,
where 6,358 links took 2 buffers. We did not try it, since it changes the
scan stitching and its checks, which lie outside the tree and routing
stages. The FIFO macros would need their own clock gate, a copy of the
FIFO's with its input above the delay that the tree builder puts in
front of the original; that changes the netlist's clock gating and was not
tried either.

What was not checked
--------------------

Sign-off was not run on the layout with the taps. Its hold slack
depends on the ECO, which aims at exactly 8 ps: after its rerouting, its
own extraction read +7.7 ps in the taps run (+10.6 ps in the base) and the
final stage +8.3 ps, so a layout can end a fraction of a picosecond under
the ECO's margin, as the run without padding on global routes did. The
base had 3 ps to spare only because of the padding upstream. Idle power
was measured on the taps run only, and skew on the base, the taps and the
writers runs. The repair's response to a change of the tree is not
stable: classes that the change does not touch move by up to 140 buffers,
and setup by 10 to 20 ps, so small gains were not taken as causes.

The rebuilt layout
------------------

After the RTL change of ``08bd112`` the layout was rebuilt from an empty
build folder (run ``sign7``, commit ``77b7f3e``, without the taps). It holds
6,764 hold buffers: 4,390 from the tree stage's repair, 1,017 from global
routes and 1,256 from the ECO by the stage logs, and the rest from the
hold steps inside setup repair. ``make hold-buffers`` on that layout
(means over the deciding endpoints, in ps, FF)::

                                 buffers endpoints  launch capture     gap required bufdelay   slack
  cache macros                        1345       348   142.6   176.0    25.5    60.0    58.3    38.8
  constant store macros                265        72   144.7   164.4     7.8    67.6    32.8    46.3
  polygon buffer macros                186       167   146.7   176.6    12.9    60.0    29.8    38.4
  output FIFO macros                   968       241   141.7   177.4    25.4    60.0    66.7    39.3
  clk to clk_axi crossing              142        37   144.8   172.2    27.4    61.1    51.1    37.4
  clk_axi to clk crossing               40        11   151.1   169.5    18.4    63.7    32.3    38.2
  clk flop to flop, data               421       321   142.4   171.3    20.8    12.9    19.3    32.3
  clk flop to flop, scan input        2596      2019   142.5   169.9    14.3    17.6    20.6    26.5
  input port to flop                   801       319   143.6   166.5    22.9    14.4    38.6    26.8
  total                               6764      3535

The classes are those of the base layout. The scan inputs grew by 300 and
the macros by 266, and cache 2 and FIFO 0 remain the latest macro leaves
(gaps of 41.5 and 40.7 ps, 425 and 351 buffers). The conclusions above
hold for this layout.
