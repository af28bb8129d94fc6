Sign-off under the fixed outline
================================

The outline became a fixed setting (``e43245b``), the RTL gave its spare
index codes a defined result (``08bd112``), the equivalence proofs became
strict, and the cell checks moved to the routed netlist. The layout was
then rebuilt from an empty build folder and signed off again.

Run ``sign7``: a fresh clone of commit ``77b7f3e`` with ``build`` linked
to an empty folder, and ``make signoff THREADS=4 SIGNOFF_FLAGS=--record``.
Make built the libraries, synthesis and every layout stage, ran the
project's checks (floorplan, four-state, scan shift, cell usage of the
placed and the routed netlist, skew, views and their read-back), idle
power on the routed netlist, and the whole sign-off run, in 55 minutes 54
seconds of wall time. The sign-off run, with the locked limits that now
hold the die area::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_mvertices_per_s=53.4 synth_cells=54537 die_area_um2=28665
            cell_area_um2=10524 wire_length_um=4.5464e+05 power_mw=93.668
            setup_slack_ns=0.039523 hold_slack_ns=0.00976
   SIGNOFF PASS geometry_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goal ``die_area_um2`` read 28,665 um2 against 28,665 to 28,666.

Worst paths
-----------

Setup at SS, functional mode, from the sign-off run's timing report. The
path runs from ``vout_ready`` through the FIFO's read control to the read
enable of FIFO macro 0, whose clock leaf arrives last in the block
(1.536 ns against a launch clock of 0.288 ns at the register that sets the
input budget)::

   0.6250    0.9126 v input external delay
   0.0027    0.9152 v vout_ready (in)
   0.0420    0.9573 v input4776/Y (BUFx4_ASAP7_75t_R)
   0.0263    1.0273 v u_fifo._0782_/Y (OR2x2_ASAP7_75t_SL)
   0.0746    1.2100 v u_fifo._0964_/Y (OA21x2_ASAP7_75t_R)
   0.0005    1.4062 v u_fifo.g_word[0].u_ram.u_macro/ren_in (fakeregfile_64x64)
  -0.0500    1.4457   library setup time
             0.0395   slack (MET)

Its data path holds four hold buffers (about 160 ps) for the macro's 50 ps
hold at FF, so the two limits meet on this pin. The macro has only a
typical view, and the figure is an estimate under the 10% derate.

Hold at FF, functional mode, from ``axi_wdata[5]`` into the AXI slave's
write data register. The input budget's minimum delay of zero counts from
the ``clk_axi`` registers' arrival, and the port carries 10 ps of
uncertainty::

   0.0000    0.1510 v input external delay
   0.0017    0.1526 v axi_wdata[5] (in)
   0.0167    0.1693 v input4625/Y (BUFx4_ASAP7_75t_R)
   0.0122    0.1815 v hold9955/Y (BUFx2_ASAP7_75t_R)
   0.0116    0.1931 v hold9956/Y (BUFx2_ASAP7_75t_R)
   0.0100    0.1817   clock uncertainty
   0.0017    0.1834   library hold time
             0.0098   slack (MET)

The flow's own final report read +36.0 ps of setup at SS and +10.4 ps of
hold at FF on the same layout.

Project checks on the same layout
---------------------------------

============================ ============================================ ===========================
check                        result                                       target
============================ ============================================ ===========================
floorplan                    13 of 13 pass; die 207.36 x 138.24 um, core  fixed outline, 54% +-2
                             203.04 x 133.92 um, 54.5% as placement
                             starts
four-state                   pass, RTL and synthesized netlist            no control output unknown
scan shift                   16 of 16 chains of 834 or 835 flops flush    every chain
cell usage, routed           65,891 standard cells, 609 SLVT (0.92%),     35%, approved list only
                             none outside the list; 85,738 taps, fill
                             and decaps, all approved
skew                         59.1, 44.1, 35.3 ps at SS, TT, FF            80 ps
idle power, routed           4.82% (0.565 of 11.73 mW)                    15%
views read back              largest difference 17.1, 7.9, 5.0 ps at      25 ps
                             SS, TT, FF
============================ ============================================ ===========================

Before and after
----------------

================================== ================== ==================
figure                             ``sign6``          ``sign7``
                                   (``6cfc3b6``)      (``77b7f3e``)
================================== ================== ==================
synthesized cells                  54,433             54,537
setup slack, sign-off              +59.6 ps           +39.5 ps
hold slack, sign-off               +10.5 ps           +9.8 ps
setup / hold, flow's final report  +55.4 / +11.3 ps   +36.0 / +10.4 ps
hold buffers                       6,233              6,764
global-route edges over reserve    1                  7
wire length                        455,650 um         454,636 um
IR drop VDD / VSS                  2.27 / 2.03%       2.27 / 2.03%
skew SS / TT / FF                  45.1 / 34.5 /      59.1 / 44.1 /
                                   29.8 ps            35.3 ps
idle power                         4.77%              4.82%
SLVT, routed netlist               553 (0.85%)        609 (0.92%)
coverage, lines / branches         99.4 / 98.4%       99.4 / 98.4%
mutants, all / control             96.7 / 90.0%       96.7 / 90.0%
RTL points on random cycles        211                54
sign-off power, workload           93.59 mW           93.67 mW
================================== ================== ==================

The spare-code reads changed the lanes' operand selects and the
viewport's scale and offset, and placement, the tree and repair all came
out differently from there. Setup lost 20 ps, and the worst path is now
the FIFO's read enable, which the change does not touch. The hold buffers
grew by 531. FIFO macro 0's clock leaf now arrives last (cache macro 2's
did on the layout of ``sign6``), which raised the skew at SS by 14 ps. Every figure still
meets its target. The seven gcell edges lie over the router's reserve but
none is short of tracks, and detailed routing ended with no violation.

What was not checked
--------------------

The mutant check left the same three survivors as ``sign6`` (13 and 109,
the clipper's gate enable stuck open, which the unit bench of the gates
catches, and 110, equivalent by argument). The sign-off DRC ran on 59 of
the die's 294 windows, as the command chooses, and its RTL comparison
rests 54 of 43,114 compare points on random cycles. Figures that depend
on the memories are estimates, since their views are typical only.
