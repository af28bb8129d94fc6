Release 2.0: the two-lane block from the folded RTL
===================================================

Release 2.0 rebuilds the two-lane block from an RTL that now carries the
1.2 function (commit ``8cec8bd``). The flow is 1.1's, with the stage
scripts moved to ``flow/common`` so that the three-lane derivative can
share them (``0e29114``). Synthesis gave 54,691 cells and 8,556 um2, the
same count as the 1.2 ECO's resynthesis of the patched RTL. Every build
below ran ``make final THREADS=4`` into an empty layout folder and took
about five minutes from the netlist to the GDS.

Runs fold1 and two1: the first build
------------------------------------

``fold1`` ran the flow files of ``8cec8bd`` and ``two1`` the moved ones of
``0e29114``. Both gave the same stage figures, and the floorplan DEF of the
moved scripts was byte for byte that of the old ones. The layout met every
limit of the project's checks, but two figures had moved far from 1.2's::

   final: setup WNS 39.1 ps, TNS 0.0 ps at SS; hold WNS 8.1 ps, TNS 0.0 ps at FF
   SS       13270      40     273.3    287.6    348.6    75.4      275.6      348.6  pass
   SS: earliest u_ctrl.core_idle$_DFF_P_/CLK (flop), latest u_tnl.u_bank0.u_macro/clk (macro)
   hold_buffers: 3503 hold buffers, within the limit of 4000

Skew at SS rose from 39.8 to 75.4 ps, against the limit of 80, and the
latest sink was a constant store macro. The tree stage's log showed why::

   Macro clock leaf u_tnl.u_store_gate.u_icg (ICGx5_ASAP7_75t_L, fed by BUFx16f_ASAP7_75t_L): +80.3 ps from the target

The store's gate clocks its two macros alone and serves as their leaf. In
1.2 it hung on a BUFx12f 9.8 ps after the target. Here it hung on a leaf
net, and its own stage took 81 ps at SS, so the store macros were clocked
80 ps late. Their inputs then needed 509 hold buffers instead of 284
(``make hold-buffers``, class "constant store macros", capture latency
214.4 against 172.6 ps).

Run st1: the store gate's candidates
------------------------------------

We ran the tree stage again on a scratch copy of ``two1``'s placement with
a line printed for every net and cell that the gate's input tried::

   candidate u_tnl.u_store_gate.u_icg net clknet_2_3__f__2689_ ... leaf ICGx8DC_ASAP7_75t_L predicted 41.7 miss 8.2 slowdown 6.3
   candidate u_tnl.u_store_gate.u_icg net clknet_2_2__f__2689_ ... leaf ICGx8DC_ASAP7_75t_L predicted 40.6 miss 15.7 slowdown 9.3
   candidate u_tnl.u_store_gate.u_icg net clknet_leaf_32__2689_ ... leaf ICGx5_ASAP7_75t_L predicted 88.4 miss 80.3 slowdown 2.6

A net one level above the leaves would have put the gate 8.2 ps from the
target, but joining it slowed that net's other loads by 6.3 ps even after
its driver grew, and a leaf may slow them by 3 ps at most. Only a leaf net
stayed under 3 ps. The fold's 19 flops in the control unit sit near the
store, and the tree above them took a different shape from 1.2's.

A leaf buffer serves one macro, so the 3 ps rule keeps it from moving the
registers beside it. The store's gate serves two macros with about 150
live inputs, and 80 ps at their clock costs far more than 6 ps on a
subtree of registers. The gate may now slow its net by up to 7 ps, with
each ps over 3 counted as a ps of miss (``macro_gate_slowdown``).

Run two2: the gate mended, setup fell
-------------------------------------

The gate took the net of ``st1``'s first line, and the tree stage's hold
buffers fell from 3,431 to 3,187. Setup, however, ended 15 ps lower::

   Macro clock leaf u_tnl.u_store_gate.u_icg (ICGx8DC_ASAP7_75t_L, fed by BUFx12f_ASAP7_75t_L): +8.2 ps from the target
   final: setup WNS 24.7 ps, TNS 0.0 ps at SS; hold WNS 8.3 ps, TNS 0.0 ps at FF

The worst path was the same one as in ``two1``, stage 7 to stage 8 of the
clipper's reciprocal, with nearly the same clocks (launch 304.3 ps, capture
258.5 ps) and 15.7 ps more of data path. The tree's change had moved the
cells that hold repair and legalisation shift, and the repairs after the
tree and on global routes only mend negative slack, so whatever slack the
reciprocal was left with stood. The goal asks for +25 ps at sign-off.

Run two3: setup repair with a margin
------------------------------------

Setup repair after the tree and on global routes now aims 30 ps past zero
(``setup_margin``). The same layout then ended::

   cts: setup WNS 62.6 ps, TNS 0.0 ps at SS; hold WNS 6.4 ps, TNS 0.0 ps at FF
   groute_repair: setup WNS 69.0 ps, TNS 0.0 ps at SS; hold WNS 4.8 ps, TNS 0.0 ps at FF
   final: setup WNS 75.4 ps, TNS 0.0 ps at SS; hold WNS 8.1 ps, TNS 0.0 ps at FF

Repair takes no SLVT cell after placement, and the design area by the
flow's count fell from 15,608 to 15,576 um2 with 3,296 hold buffers. The
derivative, which shares the scripts, was rebuilt with both changes.

========================= ========== ========== ========== ==========
figure (flow's reports)   two1       two2       two3       1.2 (rel4)
========================= ========== ========== ========== ==========
setup WNS at SS           +39.1 ps   +24.7 ps   +75.4 ps   +52.7 ps
hold WNS at FF            +8.1 ps    +8.3 ps    +8.1 ps    +8.1 ps
store gate from target    +80.3 ps   +8.2 ps    +8.2 ps    +9.8 ps
hold buffers (summary)    3,503      3,306      3,296      3,162
SLVT cells                754        659        560        331
design area               15,608     15,578     15,576     15,565
========================= ========== ========== ========== ==========

Sign-off and the project's checks on two3
-----------------------------------------

``make signoff-design`` ran the project's checks on ``two3`` and the whole
sign-off run (``sign11``, commit ``091eb9e``): SIGNOFF PASS, 29 checks.
After the new bench cases were merged, the whole run was repeated with
``--record`` (``sign13``, commit ``3198a77``), which wrote the two-lane
rows of ``runs/signoff.csv``::

   PASS  slack        36 of 36 items passed, 334 s
   PASS  mutants      2 of 2 items passed, 854 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_mvertices_per_s=53.4 bench_cycles=21124 synth_cells=54691 die_area_um2=28665 core_area_um2=27191 cell_area_um2=10272 wire_length_um=4.6394e+05 power_mw=93.554 period_ns=1.25 setup_slack_ns=0.086435 hold_slack_ns=0.006848 timed_endpoints=60082 exceptions=12 excepted_endpoints=8 max_delays_ns=13.75
   SIGNOFF PASS geometry_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Before and after, against release 1.2 (``sign10`` and the ECO's checks on
``nf3``, built again by ``rel4``):

============================== ===================== ===================== ==========================================
figure                         1.2                   2.0 (``two3``)        why it moved by more than 2%
============================== ===================== ===================== ==========================================
routed standard cells          62,490                62,465
synthesized cells              54,691                54,691                the same RTL text
cell area (sign-off)           10,261 um2            10,272 um2
workload power (sign-off)      93.36 mW              93.55 mW
full-load cell power, SS       11.39 mW              11.61 mW
setup at SS (sign-off)         +59.1 ps              +86.4 ps              setup repair aims 30 ps past zero
hold at FF (sign-off)          +6.9 ps               +6.8 ps
hold buffers                   3,162                 3,296                 117 more at inputs from ports (112
                                                                           on ``vin_data``, below) and 80 more at the FIFO
                                                                           macros, clocked 5.7 ps later on
                                                                           average; 36 fewer at the store
skew SS / TT / FF              39.8 / 30.4 / 25.1 ps 44.6 / 35.2 / 30.0 ps the earliest sinks came 2 to 4 ps
                                                                           earlier and FIFO macro 0's leaf, the
                                                                           latest, 0.5 to 2.6 ps later
idle / full load               4.53%                 4.74%                 the leakage of 229 more SLVT cells,
                                                                           all from placement's repair
IR drop VDD / VSS              2.27% / 2.03%         2.27% / 2.03%
scan chains                    835 or 836, 1 latch   835 or 836, 1 latch   the 1.2 ECO's ten long links are gone
views, largest difference SS   15.2 ps               24.4 ps               ``scan_in[6]``'s setup, under 25 ps
============================== ===================== ===================== ==========================================

Hold buffers at the input ports
-------------------------------

We split the 695 buffers that ``make hold-buffers`` puts under "input port
to flop" on ``two3`` by the port that starts each buffer's worst path, and
did the same on 1.2's ``rel4`` (578 buffers), from the two layouts'
``hold_buffers_buffers.tsv`` and ``hold_buffers_endpoints.tsv``:

=============== ====== ====== ======
ports           1.2    two3   change
=============== ====== ====== ======
``vin_data``    468    580    +112
``axi_bready``  0      4      +4
``vin_first``   3      4      +1
others          107    107    0
total           578    695    +117
=============== ====== ====== ======

The 112 are all on the input skid buffer, the 256 flops of ``u_cache``
that ``vin_data`` feeds on the ungated clock. Both layouts have the same
256 endpoints. The tree stage's hold report (``cts_tree.hold_ends.rpt``,
taken before hold repair on placement estimates) has 253 of them short of
hold in ``two3`` against 242 in 1.2, by 11.8 ps on average against 9.3 ps.
Their data arrives as before (190.7 ps in both) and their clock comes
2.5 ps later (a required time of 202.5 against 200.0 ps), because the
rebuilt tree reaches the skid buffer's leaves a little later. Repair then
gave them 2.28 buffers each against 1.83, and the routed layout ends them
at 24.6 ps of hold slack at FF against 19.2 ps, so the extra buffers are
mostly the step of one buffer on endpoints that were just short. No port
lost hold margin, and we did not try to hold the tree's latency at the skid
buffer to 1.2's.

Not run: ``make release``, which the next step of release 2.0 makes on a
clean clone.
