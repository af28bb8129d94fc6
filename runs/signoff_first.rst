First whole sign-off runs
=========================

The first routed layout (``make final``, 0 router violations, setup
+32.5 ps at SS and hold +4.9 ps at FF by the flow's own extraction) went
through a whole ``signoff run signoff/geometry_engine.toml`` in both modes
at every corner, to find what stands between it and sign-off.

Run 1
-----

On the first routed layout, built with the stage scripts that commit
``0332890`` then added (21 minutes, 181 CPU minutes). Slack,
clocks, LVS, equivalence, the RTL comparison, gate-level simulation, power
and IR drop passed; their rows in the pending list had to go. What failed::

   structure   4 unread inputs: axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
   crossings   rst_n to u_ctrl.u_core_reset.stage, rst_axi_n to u_ctrl.u_axi_reset.stage: no [[crossing]] entry
   electrical  slew at test_en_buffer_2_67/A 0.3314 ns (at most 0.32) in both modes
               34 ports meet logic with no buffer: axi_araddr[10], axi_araddr[11], ...
   drc         M6.W.2 (207 markers) and V7.M7.EN.1 (31) at the M5-to-M8 via stacks
   record      no runs/signoff.csv

Diagnosis and fixes:

- The two low address bits are unused by design, because every register is
  32 bits wide and aligned. They are listed under ``[[allow]]`` with that
  reason.
- Each reset input reaches only the first stage of its synchroniser; the two
  crossings are listed with the reset scheme in the functional mode.
- The ports that lacked a buffer fed the address decode and the skid buffer
  directly. The placement now buffers every port before the tree, and
  design repair works with a slew margin on global routes, which also
  mended the test-enable tree's slew.
- The M8 straps were 1.6 um wide and land on the M5 straps through stacked
  vias. The stack leaves a strap-wide pad on M6, whose wires may be at most
  0.64 um across, and its V7 cuts crowd the M7 pad. The straps are now
  0.576 um wide at half the pitch.

Figures of run 1: setup slack +53.6 ps, hold slack +5.3 ps, IR drop 2.09%
(VDD) and 1.83% (VSS), power 93.9 mW on the workload at SS, coverage 99.2%
of lines and 98.2% of branches, mutants at both bars.

Run 2
-----

On the layout that ``make final LAYOUT_DIR=build/release`` built from
commit ``fc370dd`` (M8 straps at 0.576 um, every port buffered, the test
enables repaired), with ``--record`` (19 minutes). Excerpt of its report::

   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row geometry_engine:record: remove the row
           note: 15 figures were written to runs/signoff.csv, not compared
   figures: bench_mvertices_per_s=53.4 synth_cells=54406 die_area_um2=28665 core_area_um2=27191
            cell_area_um2=10399 power_mw=94.068 setup_slack_ns=0.050199 hold_slack_ns=0.004831
   SIGNOFF FAIL geometry_engine (not signed off): 28 passed; failed: record

Every check passed. The one failure is the pending row for ``record``,
which this run itself made true by writing ``runs/signoff.csv``. The row is
removed and the file committed. Setup slack is +50.2 ps and hold slack
+4.8 ps over both modes and every corner, IR drop passed its 3% limit on
both rails, and the DRC deck found nothing beyond the classes that stock
blocks break.

Run 3
-----

The same layout and configuration, with the ``record`` row gone from the
pending list (16 minutes)::

   PASS  record       17 of 17 items passed
   figures: bench_mvertices_per_s=53.4 synth_cells=54406 die_area_um2=28665 core_area_um2=27191
            cell_area_um2=10399 power_mw=94.068 setup_slack_ns=0.050199 hold_slack_ns=0.004831
   SIGNOFF PASS geometry_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The antenna check does not apply because the kit has no antenna rules.
