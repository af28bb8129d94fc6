Hold buffers in release 1.1
===========================

Release 1.0 (run ``rel1``, commit ``b9acdcd``) carried 6,764 hold buffers
in 65,891 routed standard cells (`the hold buffer record
<hold_buffers.rst>`_). Release 1.1 keeps the RTL and the outline and takes
out three causes, as the specification's section "Hold repair" plans:
padding by the stages after the tree, scan links across clock gates, and
macro leaves that hang on late nets. This record has one row for each
run that decided something, failed tries included.

Method
------

Each run is ``make final THREADS=4`` in a worktree of its own, followed by
``make hold-buffers`` on its ``final.def`` and FF parasitics. Setup and
hold are the final stage's own figures (SS and FF, extracted). Runs are
deterministic at four threads: ``dev4`` rebuilt the layout of ``mac2``
from the same commit and its final report was identical.

Hold buffers by class
---------------------

Buffers by the class of the endpoint they serve, as ``make hold-buffers``
gives them. The macro column adds the cache, constant store, polygon
buffer and FIFO macros; crossings add both directions.

====== =========== ====== ====== ===== ===== ========= ===== ======== ======== =============
run    commit      scan   macros ports data  crossings total setup ps hold ps  verdict
                   inputs                    flop
====== =========== ====== ====== ===== ===== ========= ===== ======== ======== =============
rel1   ``b9acdcd`` 2,596  2,764  801   421   182       6,764 +36.0    +10.4    release 1.0
pad1   ``ff95a46`` 970    2,655  625   170   124       4,544 +38.0    +8.1     kept
dev1   ``61c7b60`` 155    2,669  629   156   150       3,759 +21.0    +7.4     kept, see text
mac1   no commit   157    2,663  379   146   132       3,477 +22.0    +5.5     not kept
dev2   ``6bd9eaa`` --     --     --    --    --        --    +43.8    +5.1     ECO rounds next
dev3   ``4fa3d7b`` 132    2,262  554   240   136       3,324 +45.6    +7.7     kept
mac2   ``f24d015`` 117    2,148  581   160   142       3,148 +73.2    +8.0     kept
mac3   no commit   --     --     --    --    --        3,161 +46.5    +8.1     not kept
dev5   ``82927be`` 118    2,165  579   159   133       3,154 +54.2    +8.0     functional fault
dev6   ``569b2e0`` 122    2,160  578   168   130       3,158 +56.9    +8.1     release 1.1
====== =========== ====== ====== ===== ===== ========= ===== ======== ======== =============

Padding after the tree (pad1)
-----------------------------

In 1.0 global routing added 1,017 hold buffers and the ECO 1,256, though
before the ECO only 16 endpoints were under its 8 ps margin. Hold repair
pads endpoints that already meet its margin when the margin is 0 or more.
The route and ECO stages now take the layout tool's option that mends only
the ends under the margin, and the ECO aims its mends 2 ps past the
margin. The tree stage keeps its 5 ps, which guards the step to global
and then extracted wires::

   Hold buffers: 0 added on global routes
   ECO found: setup 38.00419616699219 hold -7.48858642578125 slew 0 capacitance 0
   Hold buffers: 53 added in the ECO

The 1.0 try of a -0.5 ps margin on global routes turned the padding off
there only, and the ECO then padded again with 1,254 buffers. Here both
stages mend misses only, so the padding does not come back later.

Scan order (dev1, dev2)
-----------------------

The tree stage orders each chain by clock leaf and arrival::

   Scan order: 11108 links within a leaf, 2225 between leaves, 1083 of these capture later (at most 4.8 ps), 28471 um from flop to flop

Links between leaves fell from 7,395 to 2,225 and the scan inputs' hold
buffers from 970 to 155. The chains' flop-to-flop length grew from about
19,700 um to 28,500 um. The lockup latches stay one per chain.

Setup at the final stage fell to +21.0 ps. Before repair the tree stage
read -27.7 ps on ``u_tnl.result_reg[0][34]``, now the last flop of chain
10, whose output drives both logic and a 19 fF wire to the scan output's
port buffer. Run ``dev2`` ran each chain's last bin towards its scan
output (``6bd9eaa``) and came out at +43.8 ps. The same flop still ended
chain 10, because the flops inside the last leaf still ran from the
previous point, so ``bde6597`` runs the last leaf towards the port too,
and ``dev5`` ends chain 10 on ``u_tnl.acc[0][111]``. The extra scan loads
on functional outputs still cost the tree stage's paths before repair
(-20.7 ps in ``dev4``, on ``u_tnl.result_reg[0][55]``, with ten loads),
and repair recovers them. We take most of the 23 ps swing between
``dev1`` and ``dev2`` to be the repair's spread between runs rather than
the change itself.

``dev2``'s single ECO round left a cache macro address input at 5.1 ps,
under the 8 ps margin: the round mended the end, and its rerouting took
3 ps back. The ECO now repeats its round, up to three times, while an end
stays under the margin (``cebe3ff``). ``dev3`` needed one round.

Pins grouped by interface (dev3)
--------------------------------

``dev3`` adds the pin groups of `the pin record <pin_groups.rst>`_. The
placement's setup fell from +22.0 to +8.9 ps, and the final stage came out
at +45.6 ps. The polygon buffers' hold buffers fell from 157 to 63 and the
flop-to-flop data rose from 156 to 240 with the new placement and tree,
which no change of ours aimed at.

Macro clock branch (mac1, mac2)
-------------------------------

``mac1`` gave every unit whose gate also clocks registers a branch buffer
for its macro leaves. The cache macros came to 10 to 13 ps from the target
(cache 2 had been at +55.6 ps) and their buffers fell from 1,334 to 930,
but the polygon buffers went from near the target to +22 to +27 ps (157
to 381 buffers) and the FIFO from 919 to 1,082::

   Macro clock branch u_fifo_gate.u_icg_macro_branch (BUFx12f_ASAP7_75t_L, fed by BUFx16f_ASAP7_75t_L): +42.3 ps from the target at u_fifo.g_word\[0\].u_ram.u_macro_clock_leaf

Every net of the FIFO's tree lies below its gate, which the tree builder
delays to meet the unit's registers, so a branch there adds a stage under
that delay. ``mac2`` therefore tries both in the tree stage and keeps the
branch only where it brings the unit's macros nearer the target on
average::

   Macro clock branch u_cache_gate.u_icg_macro_branch (BUFx12f_ASAP7_75t_L, fed by BUFx16f_ASAP7_75t_L): macros 18.5 ps from the target on average, 21.1 ps on the register tree
   Macro clock branch u_clip_gate.u_icg_macro_branch (BUFx16f_ASAP7_75t_L, fed by BUFx12f_ASAP7_75t_L): macros 1.6 ps from the target on average, 5.0 ps on the register tree
   Macro clock leaves of u_fifo_gate.u_icg stay on the register tree: macros 17.9 ps from the target on average, 35.7 ps on a branch

Against ``dev3`` the macros took 2,148 buffers instead of 2,262 and the
layout 3,148 instead of 3,324. Setup came out at +73.2 ps and the skew at
40.5/31.3/25.8 ps at SS/TT/FF (``make skew``), against 59.1/44.1/35.3 ps
in 1.0. The cache macros now arrive together, but still about 20 ps after
their writers at FF, and FIFO macro 0 still hangs on a late net of the
FIFO's tree (371 buffers), since the early net that its neighbours share
cannot take a fourth leaf within the 3 ps slowdown.

``mac3`` aimed each unit's macros 15 ps ahead of the registers that write
them instead of the registers' mean. At SS the writers of the cache,
clipper and FIFO macros arrive within 0.5 ps of the mean, so the targets
moved by less than that and the layout came out with 3,161 buffers
against 3,148. It was not kept. The writers' lead at FF (about 20 ps for
the cache) does not show in the slow corner's late arrivals, by which the
tree stage aims.

``dev5``'s layout, rebuilt byte for byte by run ``sign8``, failed the
sign-off command's equivalence checks: the reorder had moved a repair
buffer that drove logic as well as a scan output's buffer (`Release 1.1
build <release11.rst>`_). ``dev6`` has the mended reorder
(``ec77f2b``); the scan order and the hold buffers barely moved.

Release 1.1 against 1.0
-----------------------

``make hold-buffers`` on ``dev6``'s layout, which the release build
``rel2`` rebuilt from ``98f6082``, gives, against ``rel1``:

================================ ============== ==============
class                            rel1 (1.0)     dev6 (1.1)
================================ ============== ==============
cache macros                     1,345          952
constant store macros            265            284
polygon buffer macros            186            41
output FIFO macros               968            883
``clk`` to ``clk_axi`` crossing  142            105
``clk_axi`` to ``clk`` crossing  40             25
``clk`` flop to flop, data       421            168
``clk`` flop to flop, scan input 2,596          122
input port to flop               801            578
total                            6,764          3,158
================================ ============== ==============

By the stage logs, the tree's hold repair added 3,040 buffers (4,390 in
1.0), global routing none (1,017) and the ECO 7 in one round (1,256); the
other 111 come from the hold steps inside setup repair.

What was not checked
--------------------

``dev5`` adds the last-leaf order and a final stage that reads the
constraints again on its extracted wires, so that it reads hold at FF as
the ECO does (8.0 against the ECO's 8.1 ps; ``dev3`` read 7.7 against
8.1 before).

Sign-off was not run on any of these layouts; the whole runs of the
release record judge the layout that the release commit builds. Skew was
measured on ``mac2`` only, and idle power on ``dev4``. A latch on each
link between leaves that captures later was not built: the order needs
no cell there, and such latches would number about 1,083 in ``dev1``.
