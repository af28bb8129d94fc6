Hand-off views read back
========================

The check was first run on the layout ``base``, built from the RTL before
``08bd112`` (the layout of run ``sign6``). The method, the results on that
layout and the bad views below all come from ``base``. The release layout
``rel1`` was checked later, and its results are given after them. Last
come the abstract's whole-layer obstructions and their check, in run
``abs1`` on the ``rel1`` layout.

The views that ``make views LAYOUT_DIR=build/base`` wrote into
``build/views`` were read back with ``make views-check``. The layout in
``build/base`` reports the same final figures as run ``final8`` (setup
+55.4 ps at SS, hold +11.3 ps at FF, 6,233 hold buffers, skew 45.1, 34.5 and
29.8 ps at SS, TT and FF). The views themselves were not written again, so
make was told to take them as they stood::

  make -o views views-check LAYOUT_DIR=build/base VIEWS_DIR=build/views

The check takes about 3 minutes with two sessions at a time, most of it in
reading the routed netlist and its SPEF once for each corner. It passed.

What is compared
----------------

The abstract is compared with the routed DEF. The die and the abstract have
the same size, every pin of the DEF is in the LEF with the same shapes on
the same layer, and every routing layer that carries wires in the DEF has
obstructions in the LEF. Since run ``abs1`` the check also asks that M1 to
M7 be obstructed over the whole outline but for the signal pins' openings
(see `Whole-layer obstructions`_). From ``base``::

  size: LEF 207.360 x 138.240 um, DEF die 207.360 x 138.240 um from (0.000, 0.000)
  pins: 410 in the LEF, 410 in the DEF
  pin layers in the LEF: M4 262, M5 146, M8 2, M9 2
  routing layers with wires in the DEF: M1 207631, M2 530356, M3 305830, M4 113260, M5 57814, M6 24213, M7 6232, M8 550, M9 20
  routing layers with obstructions in the LEF: M1 22, M2 428, M3 3759, M4 3842, M5 5048, M6 3450, M7 3710, M8 25, M9 10

At each corner the script times two designs under the hand-off SDC
(``build/views/geometry_engine.sdc``): an otherwise empty top level that
holds the block as its LEF abstract and that corner's Liberty model, with
every pin on a top-level port of the same name, and the routed netlist with
that corner's SPEF. The hand-off SDC counts every port budget from a
register near the clock's mean arrival, and the model has no such register,
so on both sides the reference pins are dropped and the budgets count from
the clock's edge at the port. Each port then gets its worst setup and hold
slack on both sides, first with the SDC's derates and again without them.

We found that the Liberty model holds no on-chip variation. Its constraints
equal the block's nominal delays: at SS the model gives ``vin_data[3]`` a
setup of -83.2 ps, and the block's derated figures less their derates give
148.0 ps of path plus 22.5 ps of setup less 253.7 ps of clock latency, which
is -83.2 ps. Hold is 142.0 ps in the model and 142.1 ps by the same sum. The
check therefore judges the model against the block without derates, where
both should agree, and reports the derated differences as what a chip
reading the model gives away.

Results on base
---------------

Model slack less block slack, without derates, over every timed port. A
positive figure means that the model reads the port easier than the block
does. The tolerance is 25 ps.

====== =========================== =========================== ============================= ===========
corner setup at inputs             hold at inputs              longest clock-to-output       result
====== =========================== =========================== ============================= ===========
SS     +0.1 to +18.3 (scan_in[15]) -10.7 (scan_in[15]) to +3.8 +4.0 to +8.6                   pass
TT     +0.4 to +9.0                -6.3 to +2.1                +2.9 to +5.7                   pass
FF     -0.4 to +4.1                -2.9 to +1.8                +2.0 to +4.4                   pass
====== =========================== =========================== ============================= ===========

The largest differences are at the scan inputs, whose port nets are long.
In the block the SDC's BUFx2 driver gives ``scan_in[15]`` a slow edge at
the end of its port net, and the first buffer there takes 88.7 ps, while
the model's setup and hold are single values taken with an ideal input
edge. The outputs read 4 to 9 ps late in the block, because the SDC's
driver on each clock port slows the edge into the clock root by 4 to 8 ps
more than it slows the edge into the model's clock pin. Every other input
is within 2.3 ps for setup and 3.8 ps for hold. The tolerance of 25 ps
leaves room for a later layout's port nets, while a view of the wrong
corner puts 455 of its 606 comparisons beyond it, by up to 325 ps (below).

With the SDC's derates on both sides, the model reads every port easier
than the block:

====== ============= ============= ================ ======================= ===================== ============
corner input setup   input hold    longest clk-out  shortest clk-out,       shortest clk-out,     reset bound,
                                                    registered outputs      vin_ready, vout_valid ``rst_axi_n``
====== ============= ============= ================ ======================= ===================== ============
SS     +20.5 to 39.2 +10.7 to 25.9 +4.2 to 9.0      +11.5 to 28.3           +125.5, +233.5        +291.4
TT     +14.4 to 25.0 +9.3 to 18.5  +3.0 to 6.0      +7.1 to 17.6            +94.3, +166.8         +214.7
FF     +11.1 to 19.0 +9.2 to 14.2  +2.2 to 4.6      +4.7 to 12.3            +77.5, +127.2         +170.1
====== ============= ============= ================ ======================= ===================== ============

The chip's own derate acts on the model's delay arcs, so the longest
clock-to-output comes out close to the block's. Setup and hold at the
inputs are constraints, which no cell derate scales, so they keep the
block's variation out. Two comparisons are reported and not judged:

- The model has one clock-to-output arc for each output, from the longest
  path, and the chip reads the shortest clock-to-output from that arc too.
  For registered outputs the two paths differ by 5 to 30 ps. ``vin_ready``
  and ``vout_valid`` also have a long path through the reset gating, so the
  model gives them a shortest clock-to-output 78 to 246 ps too long.
- The resets are bounded with ``set_max_delay -ignore_clock_latency`` in
  the block. The model's reset arcs count from the clock port, so they read
  the bound one clock latency looser (155 to 291 ps).

The ports without a path at either level are ``scan_en`` and
``test_mode`` (held by case analysis) and ``axi_araddr[1:0]`` and
``axi_awaddr[1:0]`` (not read).

The model's clock tree paths, against the registers' clock arrival in the
routed block (with the SDC's driver on the port, no derates), in ps:

====== ================== ================== ================== ==================
corner ``clk`` model      ``clk`` registers  ``clk_axi`` model  ``clk_axi`` regs
====== ================== ================== ================== ==================
SS     240.3 to 296.1     268.0 to 311.9     282.2 to 294.5     299.8 to 301.0
TT     180.7 to 222.7     199.5 to 233.0     208.8 to 217.0     220.1 to 221.4
FF     146.1 to 182.1     160.2 to 189.5     165.5 to 171.8     173.4 to 174.7
====== ================== ================== ================== ==================

The means at the registers are 286.5, 211.5 and 169.8 ps for ``clk`` (the
same as ``make skew`` on this layout) and 300.4, 220.8 and 174.0 ps for
``clk_axi``. The model's figures were taken without the port's driver,
which accounts for most of the gap at the late end. Its early end for
``clk`` lies below the earliest register, and we did not find which pin it
comes from. These figures are reported, not judged.

Bad views
---------

Each bad view was a temporary copy of ``build/views`` with one file
changed, not committed, and the check was run on it with ``VIEWS_DIR``
pointing at the copy. Each run ended with exit code 2 from make (the
script's exit 1).

============================================ ================================================================
view                                         outcome
============================================ ================================================================
``geometry_engine_FF.lib`` replaced by the   SS and TT pass; at FF 455 comparisons beyond the tolerance,
SS model                                     the largest -325.4 ps
LEF without ``PIN vin_valid``                the abstract check and every corner fail on the pin
LEF without the obstructions on M5           the abstract check fails on M5, timing at FF passes (run at FF only)
============================================ ================================================================

From the first::

  FAIL: FF: vout_valid clock-to-output, longest: model slack -132.4 ps, block 193.0 ps, -325.4 ps
  FAIL: FF: scan_out[6] clock-to-output, longest: model slack 71.4 ps, block 362.2 ps, -290.8 ps
  ...
  FAIL: FF: 445 more comparisons beyond the tolerance
  result: FAIL, 11 problems

The LEF without the pin first ran at all three corners and failed on the
pin and on the missing port at each corner. The script now also fails on a
warning that a name of the SDC or SPEF was not found, and the rerun at FF
gives::

  pins: 409 in the LEF, 410 in the DEF
  FAIL: pin vin_valid is in the DEF, not in the LEF
  FAIL: FF: model side has 3 warnings of names not found, such as [WARNING STA-0366] port 'vin_valid' not found.
  FAIL: FF: port vin_valid of the block is missing at the model's top level
  result: FAIL, 3 problems

From the third::

  FAIL: M5 carries wires in the DEF and has no obstruction in the LEF
  result: FAIL, 1 problems

The good views were checked again after that change and passed, with the
same figures.

Results on the release layout
-----------------------------

Run ``rel1`` is the release, ``make release THREADS=4`` on commit
``b9acdcd`` in an empty build folder. Make wrote the views from that layout
and ran ``make views-check`` on them, with the method above and the 25 ps
tolerance, before the sign-off run. The check passed. Run ``sign7`` on
commit ``77b7f3e``, with the same flow inputs, had written the same views
(apart from the dates in the SDC and the GDS) and the same report. From
the report of ``rel1``::

  size: LEF 207.360 x 138.240 um, DEF die 207.360 x 138.240 um from (0.000, 0.000)
  pins: 410 in the LEF, 410 in the DEF
  routing layers with obstructions in the LEF: M1 22, M2 391, M3 3692, M4 4132, M5 5777, M6 3562, M7 3679, M8 25, M9 10
  SS: largest judged difference +17.1 ps (scan_in[15] setup), tolerance 25.0 ps
  SS clk: model clock tree path 224.2 to 301.9 ps; block registers 259.1 to 317.6 ps, mean 272.1 ps, over 13273 pins
  TT: largest judged difference +7.9 ps (scan_in[15] setup), tolerance 25.0 ps
  FF: largest judged difference +5.0 ps (scan_out[4] clock-to-output, longest), tolerance 25.0 ps
  result: pass

Model slack less block slack in ``rel1``, without derates, in ps:

====== =========================== =========================== ============================= ===========
corner setup at inputs             hold at inputs              longest clock-to-output       result
====== =========================== =========================== ============================= ===========
SS     +0.2 to +17.1 (scan_in[15]) -9.8 (scan_in[15]) to +3.8  +4.2 to +9.3                  pass
TT     +0.4 to +7.9 (scan_in[15])  -5.0 (scan_in[15]) to +2.1  +3.1 to +6.3                  pass
FF     +0.2 to +3.2                -2.1 to +1.4                +2.2 to +5.0                  pass
====== =========================== =========================== ============================= ===========

With the SDC's derates on both sides, the model again reads every port
easier than the block:

====== ============= ============= ================ ======================= ===================== ============
corner input setup   input hold    longest clk-out  shortest clk-out,       shortest clk-out,     reset bound,
                                                    registered outputs      vin_ready, vout_valid ``rst_axi_n``
====== ============= ============= ================ ======================= ===================== ============
SS     +19.1 to 38.1 +8.4 to 26.0  +4.5 to 9.7      +9.2 to 33.1            +119.8, +133.4        +274.4
TT     +13.5 to 26.8 +8.2 to 18.6  +3.2 to 6.6      +5.6 to 22.5            +94.0, +105.5         +202.5
FF     +10.5 to 20.0 +8.5 to 14.2  +2.2 to 5.3      +3.7 to 16.4            +77.3, +88.4          +160.5
====== ============= ============= ================ ======================= ===================== ============

The model's clock tree paths against the registers' clock arrival in
``rel1``, in ps, taken as for ``base``:

====== ================== ================== ================== ==================
corner ``clk`` model      ``clk`` registers  ``clk_axi`` model  ``clk_axi`` regs
====== ================== ================== ================== ==================
SS     224.2 to 301.9     259.1 to 317.6     262.1 to 275.4     277.0 to 282.4
TT     167.0 to 223.1     189.9 to 233.3     193.4 to 203.5     203.4 to 208.2
FF     134.6 to 178.9     151.5 to 186.2     153.2 to 161.3     160.1 to 164.4
====== ================== ================== ================== ==================

The means at the registers are 272.1, 200.8 and 161.0 ps for ``clk``, the
same as ``make skew`` on this layout, and 281.1, 207.1 and 163.4 ps for
``clk_axi``.

================================================ ===================== =====================
figure                                           ``base``              ``rel1``
================================================ ===================== =====================
largest judged difference, SS / TT / FF          18.3 / 9.0 / 4.4 ps   17.1 / 7.9 / 5.0 ps
inputs outside the scan ports, setup / hold      within 2.3 / 3.8 ps   within 2.2 / 3.8 ps
longest clock-to-output, nominal, SS             +4.0 to +8.6 ps       +4.2 to +9.3 ps
``vout_valid`` longest clock-to-output, SS       766.3 ps              643.0 ps
shortest clock-to-output of ``vin_ready``,       +125.5, +233.5 ps     +119.8, +133.4 ps
``vout_valid``, derated, SS
``clk`` mean at the registers, SS / TT / FF      286.5 / 211.5 /       272.1 / 200.8 /
                                                 169.8 ps              161.0 ps
``clk_axi`` mean at the registers, SS / TT / FF  300.4 / 220.8 /       281.1 / 207.1 /
                                                 174.0 ps              163.4 ps
M7 covered by the abstract's obstructions        24%                   25%
================================================ ===================== =====================

The largest differences are still at the scan inputs, and the largest
judged difference moved by less than 2 ps at every corner. The longest path of
``vout_valid``, through the reset gating, is 123 ps shorter at SS in this
layout, measured from the clock pin with the constraints' OCV and without
the uncertainty. The model's one arc for that output therefore lies
100 ps closer to its shortest path than in ``base``. The reset bound reads
149 to 274 ps looser in the model than in the block, one clock latency as
before.

The bad views were not tried again on ``rel1``, and we did not trace the
edge at ``scan_in[15]`` again on this layout.

Whole-layer obstructions
------------------------

The 1.0 abstract came straight from ``write_abstract_lef``, which obstructs
each layer with the block's own shapes merged together. On M1 to M7 that
leaves gaps between the shapes, through which the chip's router could take
a wire across the block (M7 was 25% covered). The block's parasitics and
sign-off know nothing of such a wire. The check only asked for some
obstruction on each layer, so it passed. The same merge also put the signal
pins under the obstructions of their own layer. On M4 the rectangle from
(0, 73.824) to (0.084, 94.584) covers all 131 pins of the west edge.

``make views`` now rewrites the obstructions of M1 to M7 after
``write_abstract_lef`` with ``scripts/obstruct_abstract.py``. Each layer
gets the whole outline less an opening at each signal pin, which is the
pin's shape widened on every side by the largest spacing of the layer in
the technology LEF. On M4 and M5 that is 0.072 um, the spacing table's
figure for a shape wider than 0.025 um, because a LEF obstruction counts as
a shape of its own width. M8, M9 and the implant layers keep the block's
own shapes. The option ``-bloat_occupied_layers`` of ``write_abstract_lef``
was tried first and not used, because it writes one rectangle over the
whole outline on every layer that holds a shape, M8, M9 and the implant
layers included, with the pins under it.

For each of M1 to M7, the check now takes the obstructions together with
the openings, which it derives from the technology LEF by its own reading,
and fails on any part of the outline left over. It names the layer, the
number and area of the gaps and the largest of them. It also fails when an
obstruction reaches into a signal pin's opening, when an opening does not
reach the edge of the outline, and when a supply pin lies on one of these
layers.

Run ``abs1`` worked in a copy of the build folder of ``rel1``. The stamps
reported every stage from ``libs`` to ``final`` up to date, so make reused
the layout. ``make views`` on ``5c3dd30``, before the change, wrote the 1.0
abstract again byte for byte, with the same Liberty models and netlist.
``make views-check THREADS=4`` on ``302a524`` then wrote the views with the
new abstract and passed in 8 minutes::

  routing layers with obstructions in the LEF: M1 1, M2 1, M3 1, M4 36, M5 23, M6 1, M7 1, M8 25, M9 10
  M1: obstructed over the outline
  M4: obstructed over the outline but 262 pin openings of 0.072 um around the pin
  M5: obstructed over the outline but 146 pin openings of 0.072 um around the pin
  M7: obstructed over the outline
  result: pass

Apart from the obstruction lines, the report is the same as that of ``rel1``. The
check was seen to fail on two bad views, each run with ``make -o views
views-check`` and ``VIEWS_DIR`` pointing at a folder outside the
repository. Both ended with exit code 2 from make. The first was the 1.0
views as released, which failed on all seven layers and on the pins::

  M7: 3773 gaps over 21400.00 um2 (74.65% of the outline)
  FAIL: M1 has 38 gaps in its obstructions outside the pin openings, 2323.04 um2, the largest (0, 0) to (2.16, 138.24)
  FAIL: 262 of the 262 signal pins on M4 have an obstruction within 0.072 um, such as vin_data[0], (0, 73.824) to (0.084, 94.584)
  FAIL: 142 of the 146 signal pins on M5 have an obstruction within 0.072 um, such as axi_araddr[10], (127.776, 137.701) to (137.976, 138.085)
  FAIL: M7 has 3773 gaps in its obstructions outside the pin openings, 21400.00 um2, the largest (202.468, 0) to (207.36, 138.24)
  result: FAIL, 9 problems

The second was the views of ``abs1`` with two small faults in the LEF: the
M3 rectangle split by a gap 0.02 um wide at x = 103.68 um, and a rectangle
on M4 from (0.02, 94.5) to (0.1, 94.65) over ``vin_valid``::

  FAIL: M3 has 1 gap in its obstructions outside the pin openings, 2.76 um2, the largest (103.68, 0) to (103.7, 138.24)
  FAIL: 1 of the 262 signal pins on M4 have an obstruction within 0.072 um, such as vin_valid, (0.02, 94.5) to (0.1, 94.65)
  result: FAIL, 2 problems

Timing passed in both, with the figures of ``rel1``.

=============================================== ====================== ======================
figure                                          1.0 abstract           ``abs1``
=============================================== ====================== ======================
obstruction rectangles, M1 / M2 / M3            22 / 391 / 3692        1 / 1 / 1
obstruction rectangles, M4 / M5                 4132 / 5777            36 / 23
obstruction rectangles, M6 / M7                 3562 / 3679            1 / 1
outline left open outside the pin openings,     8.10 / 7.05 / 18.88%   none
M1 / M2 / M3
the same, M4 / M5                               19.17 / 43.59%         none
the same, M6 / M7                               40.35 / 74.65%         none
signal pins with an obstruction within          262 of 262 /           none
0.072 um, M4 / M5                               142 of 146
size of the LEF                                 1.93 MB                1.04 MB
=============================================== ====================== ======================

The abstract was also tried in a trial route with OpenROAD, whose script
is not in the repository. The top level was 230.4 x 158.4 um with the
block fixed at (9.6, 9.6), the netlist that the check writes for its model
side, top-level pins placed on M4 and M5 by ``place_pins``, and global and
detailed routing on M2 to M7 with two threads. A second top level added 24
nets from the west die edge to the east one, beside the block's height.
Each route was read back from its DEF.

========================== ============= ============= ============ ================================
top level and abstract     access points detailed      nets on the  wires more than 0.156 um inside
                           planar / via  route         block's pins the outline
                                         violations    reached
========================== ============= ============= ============ ================================
408 pin nets, 1.0          1506 / 945    0             408          ``axi_awaddr[1]``, a jog on M4
                                                                    and M5
408 pin nets, ``abs1``     1516 / 0      0             408          none
with 24 feeds, 1.0         1506 / 945    0             408          15 feeds and ``axi_awaddr[1]``
                                                                    on M3 to M7, up to 4.2 um in
with 24 feeds, ``abs1``    1516 / 0      0             408          none, the feeds go round
========================== ============= ============= ============ ================================

The router reached every pin under the 1.0 abstract as well, covered or
not. What the new abstract changes is where the chip's wires go. Under the
1.0 abstract the feeds took the gaps near the block's edge, next to the
block's own wires, and under the new one they go round the block.

Scan chain view
---------------

``make views`` now also writes ``geometry_engine_scan.tsv``, the scan
chains for the chip's test insertion. ``scripts/scan_view.py`` takes each
chain's elements, their order, clock and kind from the layout's order map
(``SCAN_ORDER_MAP``, by default ``$(LAYOUT_DIR)/scan_chains_cts.tsv``), and
the ports, each instance's cell and each element's polarity from the
views' netlist, traced with the tracer of ``scripts/check_scan_chains.py``.
The file is tab-separated. Its first line says that it is generated and by
what, further ``#`` lines describe it, and then come a header row and one
row per chain port and element: chain, position (the map's order, ``-`` on
port rows), name, cell, clock, kind (``scan_in``, ``flop``, ``lockup``,
``scan_out``) and polarity. The polarity is ``straight`` or ``inverted``:
the bit that the element captures, or the bit at ``scan_out``, against the
bit applied at ``scan_in``, counting each flop's QN and every inverter on
the links.

``make views-check`` traces the chains of the views' netlist from each
``scan_in`` port to its ``scan_out`` port with the same tracer and compares
the view with them row by row. For each chain that differs it fails on the
first difference and names it: an element out of order, on another chain or
on none, a missing or extra element, a port, the latch's kind or clock, a
cell or a polarity. A fault that the tracer finds fails the check as well.

The check ran on the release 1.1 layout of run ``rel3`` (``final.def`` MD5
``9210b74efb89ae7584896464ed940737``), with this change on ``ed43f01``.
The stamps reported every stage from ``libs`` to ``final`` up to date, and
the run took 8 min 48 s and passed::

  make views views-check VIEWS_DIR=build/h_views VIEWS_CHECK_DIR=build/h_views_check

  scan view geometry_engine_scan.tsv: 16 chains, 13350 flops, 1 lockup latch, inverted at scan_out: 0 1 2 3 14 15
  scan chains traced in geometry_engine.v from scan_in to scan_out: 16 chains, 13350 flops, 1 lockup latch, inverted at scan_out: 0 1 2 3 14 15
  scan view against the netlist: 13383 rows compared, 0 of 16 chains differ
  result: pass

The rest of the report gives the figures of ``dev6`` (largest judged
differences 15.3, 7.2 and 4.4 ps at SS, TT and FF). The chains inverted at
``scan_out`` are those that the flush of ``make scan-shift-final`` found
inverted in ``final.v``, and the view compared against ``final.v`` instead
of the views' netlist showed no difference either. Within each chain the
polarity alternates from flop to flop, because every link carries an even
number of inverters and the latch does not invert.

For the failing case, the order map was copied to
``/work/h_scan_bad/scan_chains_cts_swapped.tsv``, outside the repository,
with elements 100 and 101 of chain 3 swapped (two ``clk`` flops), and
``scripts/scan_view.py`` wrote the view from it into
``/work/h_scan_bad/views``, beside links to the other views of
``build/h_views``. The check on that folder ended with exit code 2 from
make (the script's exit 1) after 2 min 54 s::

  make -o views views-check VIEWS_DIR=/work/h_scan_bad/views VIEWS_CHECK_DIR=/work/h_scan_bad/views_check

  scan view against the netlist: 13383 rows compared, 1 of 16 chains differ
  FAIL: scan: chain 3 element 100: the view has flop u_clip.u_rcp.gen_stage[1].gen_register.tag_q[4]$_DFF_P_ (element 101 in the netlist), the netlist traces flop u_clip.u_rcp.gen_stage[6].gen_register.tag_q[10]$_DFF_P_ (element 101 in the view)
  result: FAIL, 1 problems

The comparison was also tried without make on edited copies of the view,
and named the first difference in each: a polarity flipped, the latch
removed or marked as a flop, ``scan_out[4]`` at the end of chain 3, a flop
removed, a flop of chain 4 put into chain 3, and the end row of a chain
removed. It reported chain 15 as missing when its rows were removed, and it
refused a view without its generated-by line.
No test insertion tool has read the view yet, and the views do not
include a DEF ``SCANCHAINS`` section.

Not checked
-----------

- Shift mode. The views are written from the functional SDC only.
- The GDS, the netlist and the SPEF are read as they are. The check does not
  compare the GDS with the DEF, and it takes the netlist and SPEF of the
  views as the routed block.
- The pin openings follow the SPACING and SPACINGTABLE rules of the
  technology LEF. The LEF58 rules (end-of-line keep-out, corner spacing)
  are not read. On M4 and M5 they ask for at most 0.048 um, which the
  0.072 um covers.
- On M8 and M9, and on the implant layers, the abstract keeps the block's
  own shapes, and the check asks only that M8 and M9 have obstructions.
- The chip's own router was not tried on the abstract, only OpenROAD's in
  the trial route.
- Neither ``make signoff`` nor the sign-off command was run on the views of
  ``abs1``.
- Other drivers and loads than the SDC's BUFx2 and 10 fF. The model's
  output tables run from 2.9 to 184 fF, and its input constraints are single
  values.
