Release 1.1 build
=================

Release 1.1 was recorded and then built once from a clean checkout, as for
1.0 (`Release 1.0 build <release.rst>`_). On the way, the first whole run
failed and showed a fault of the scan reorder.

Run sign8: the reorder moved a functional load
-----------------------------------------------

Run ``sign8`` was ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a
clean clone of commit ``041e9d6``, in 51 minutes. Every project check
passed, and the sign-off command passed 25 checks, the three release goals
among them, but failed three::

   FAIL  gatesim      23 of 24 items passed, 461 s
           fail final/test=cache: fails from seed1, seed2, seed3, ones: BENCH FAIL output beat 2472 of epoch 0 differs from the expect file
   FAIL  equiv        5 of 6 items passed, 745 s
           fail registers: 6 of 13357 registers' next states differ from the synthesised netlist: u_cache.hit, u_cache.hit_slot[0], u_cache.hit_slot[1], u_cache.hit_slot[2], u_cache.hit_slot[4] and 1 more
   FAIL  rtl          5 of 6 items passed, 1166 s
   SIGNOFF FAIL geometry_engine (not signed off): 25 passed; failed: gatesim, equiv, rtl

The sixth register was ``u_cache.tag_valid[23]``, the last flop of chain 11
in the placement's stitching. The tree stage's reorder took every load of
that flop's output that led to ``scan_out[11]`` through buffers, and one of
them was a repair buffer that drove the port's buffer and also the tag
compare. That buffer moved to the output of chain 11's new last flop, so
the hit logic read the wrong flop. The shift simulation and the chain
check passed, since the chains themselves were whole, and CI proves only
the placed netlist, which is older than the reorder.

The reorder now moves only the first pin of the buffers and inverters that
serve the port alone, and checks that they lead back to the chain's old
last flop (``ec77f2b``). ``make eq-cts`` proves the tree stage's netlist
equal to the RTL, and CI runs it after the shift simulation
(``569b2e0``). On the tree stage's netlist of ``sign8`` (rebuilt
byte for byte in run ``dev5``) the checker reported a difference at the
write data of polygon buffer a0's macro (one output of the cone that
the moved load reaches), and the step failed after 4 minutes::

   stamp: eq-place failed with exit code 1

On the mended layout (run ``dev6``) it passed in 37 s.

Run sign9: the record
---------------------

Run ``sign9`` was the sign-off command with ``--record``, run in the
working tree at ``569b2e0`` on the layout of run ``dev6``, which ``make
final THREADS=4`` had built from the same flow files::

   signoff run signoff/geometry_engine.toml -D layout=build/layout --record

It took 21 minutes::

   PASS  slack        36 of 36 items passed, 316 s
   PASS  gatesim      24 of 24 items passed, 661 s
   PASS  equiv        6 of 6 items passed, 662 s
   PASS  power        4 of 4 items passed, 714 s
   PASS  ir           2 of 2 items passed, 929 s
   PASS  mutants      2 of 2 items passed, 934 s
   PASS  drc          3 of 3 items passed, 968 s
   PASS  rtl          7 of 7 items passed, 1257 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_mvertices_per_s=53.4 bench_cycles=21124 synth_cells=54537 die_area_um2=28665 core_area_um2=27191 cell_area_um2=10237 wire_length_um=4.5545e+05 power_mw=93.359 period_ns=1.25 setup_slack_ns=0.064068 hold_slack_ns=0.006917 timed_endpoints=60000 exceptions=12 excepted_endpoints=8 max_delays_ns=13.75
   SIGNOFF PASS geometry_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lines above are a selection; every other check passed too.
``runs/signoff.csv`` was committed from this run (``105b19e``). The
project checks ran on the same layout (``make scan-shift scan-shift-final
hold-buffers skew views-check cell-usage-final floorplan-check``) and all
passed.

Run rel2: the release
---------------------

Run ``rel2`` built the release from a clean checkout of the release
commit, with an empty build folder::

   git clone <repository> rel2 && cd rel2          # commit 98f6082
   ln -s /var/cache/geometry_engine/rel2 build      # an empty folder
   make release THREADS=4

It took 55 minutes 5 seconds of wall time on four threads; its largest
process held 7.7 GB, and make exited 0. Its ``final.def`` is byte for byte
that of ``dev6``, so ``sign9``'s record applies to it. The release run
compares the figures with ``runs/signoff.csv`` and allows nothing open::

   PASS  slack        36 of 36 items passed, 301 s
   PASS  equiv        6 of 6 items passed, 528 s
   PASS  gatesim      24 of 24 items passed, 626 s
   PASS  power        4 of 4 items passed, 731 s
   PASS  drc          3 of 3 items passed, 893 s
   PASS  mutants      2 of 2 items passed, 894 s
   PASS  ir           2 of 2 items passed, 956 s
   PASS  rtl          7 of 7 items passed, 1134 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_mvertices_per_s=53.4 bench_cycles=21124 synth_cells=54537 die_area_um2=28665 core_area_um2=27191 cell_area_um2=10237 wire_length_um=4.5545e+05 power_mw=93.359 period_ns=1.25 setup_slack_ns=0.064068 hold_slack_ns=0.006917 timed_endpoints=60000 exceptions=12 excepted_endpoints=8 max_delays_ns=13.75
   SIGNOFF PASS geometry_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lines above are a selection; the other checks passed as well. The
worst setup path at SS runs inside the clipper's reciprocal
(``u_clip.u_rcp`` stage 8 to stage 9, +64.1 ps), and the worst hold path
at FF from ``u_view.out_iw[1][26]`` into FIFO macro 1's write data
(+6.9 ps), in both modes.

Project checks on the release layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ==================================================================
check             result
================= ==================================================================
floorplan         17 of 17 pass, the four pin groups each within its span
four-state        pass on the RTL and the synthesized netlist, 0 unknown
scan chains       traced and flushed, 16 of 16, on the tree stage's and on the
                  final netlist (13,350 flops, 834 or 835 a chain, 1 latch)
cell usage        routed netlist: 62,273 standard cells, 331 SLVT (0.53%), none
                  outside the approved list
skew              39.8, 30.4, 25.1 ps at SS, TT, FF (limit 80 ps)
views read back   pass; M1 to M7 obstructed but for the pin openings; largest
                  differences 15.3, 7.2, 4.4 ps at SS, TT, FF (tolerance 25 ps)
hold buffers      3,158, within the limit of 4,000
idle power        4.50% of full load (0.512 of 11.38 mW, limit 15%)
================= ==================================================================

CI on a clean clone of ``98f6082`` with an empty home folder passed all 13
steps in 21 minutes, among them the tree stage's equivalence proof.

Run rel3: the release rebuilt on a replaced machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the build machine was replaced, run ``rel3`` repeated the release
build in the same way on a clean clone of ``4d62f79``, whose flow files are
those of ``98f6082`` (the commits between them change only documents and
run records), with an empty build folder and ``make release THREADS=4``.
It took 52 minutes and make exited 0. The stages added the same hold
buffers (3,040 at the tree, 0 on global routes, 7 in the ECO; 3,158 in
the routed layout), global routing ended with 5 gcell edges over the
router's reserve, the routed netlist has 62,273 standard cells with
331 SLVT, and the release run printed the same figures as ``rel2`` and
passed its comparison with ``runs/signoff.csv``::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS geometry_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``final.def`` has MD5 ``9210b74efb89ae7584896464ed940737``. The DEF
of ``rel2`` was lost with the old machine, so the two files were not
compared byte for byte; the equal figures are the evidence here.

CI on a clean clone of ``4d62f79`` on the replaced machine, with an empty
home folder, passed all 13 steps in 18 minutes.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The sign-off DRC ran on 59 of the die's 294 windows, its own sample, and
  its RTL comparison rests 54 of 43,114 compare points on random cycles.
- The mutant check left the three survivors of 1.0.
- Every figure that depends on the memories is an estimate, since their
  views are typical only.
- The placed and tree-stage equivalence proofs run in CI, not in this
  build.
