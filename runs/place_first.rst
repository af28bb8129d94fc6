First placement of the whole block
==================================

The first placement of the full netlist (``LANES = 2``) with scan flops,
clock gates and stitched chains decides whether the RTL's pipelining holds
at the slow corner before the clock tree. The target is a WNS no worse than
-62 ps (5% of the period) at SS with 5% OCV and 40 ps of uncertainty.

Run
---

``make place THREADS=6`` on the RTL of commit ``024991c``, about 90 s after
synthesis (global placement 16 s). Clocks are ideal and parasitics are
estimated from placement.

====================== ======================================================
figure                 value
====================== ======================================================
die, core              207.36 x 138.24 um, 203.04 x 133.92 um (3:2)
utilisation            54.5% as placement starts, 56% after repair
cells                  58,220 placed (54,406 from synthesis, scan-enable
                       buffers, taps, test-enable buffers), 21 macros
scan                   13,348 SDFHx1 in 16 chains of 834 or 835, 1 lockup latch
WNS, TNS at SS         +20.9 ps, 0 ps
congestion estimate    249 tracks over on 242 gcell edges, all with free
                       tracks; tightest area 99% of what detailed routing
                       can fill
====================== ======================================================

Worst paths
-----------

The three worst endpoints are the top bits of the control unit's 32-bit
``DRAW_COUNT`` incrementer, which synthesis built as a chain of OR3 gates::

   u_ctrl.draw_count[31]   +20.9 ps
   u_ctrl.draw_count[30]   +38.9 ps
   u_ctrl.draw_count[29]   +60.0 ps

Next come the first stage of the viewport's reciprocal and the rounding
stage of the FMA lanes, each with more than 40 ps. Every port budget and
clock-gate enable has more than 170 ps. Logic depth limits these paths, not
placement. Seeds 2 and 3 of an earlier netlist gave +53.3 and +68.5 ps, so
the draw of the placer moves the figure by about 50 ps.

Decision
--------

The RTL's pipelining is enough for placement; no RTL change follows. The
counter will be watched after the clock tree, where the tree's skew comes
off these figures.

Not checked here: hold (no tree), routing, and the fast corner.
