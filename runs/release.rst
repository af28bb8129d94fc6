Release 1.0 build
=================

Release 1.0 was built once from a clean checkout, as a new user would
build it. Run ``rel1``::

   git clone <repository> release && cd release     # commit b9acdcd
   ln -s /var/cache/geometry_engine/release build   # an empty folder
   make release THREADS=4

``make release`` runs ``make signoff SIGNOFF_FLAGS=--release``: the
restricted libraries, synthesis, every layout stage to GDS with the ECO
round, the floorplan check, the four-state check, the scan shift
simulation, the cell usage of the placed and of the routed netlist, the
skew, the hand-off views and their read-back, the hold-buffer split, idle
power on the routed netlist, and last the sign-off command's release run,
``signoff run signoff/geometry_engine.toml -D layout=build/layout
--release``. It took 55 minutes 43 seconds of wall time on four threads,
and its largest process held 7.5 GB. Make exited 0.

Sign-off
--------

The release run compares the project with the locked limits, allows
nothing open, and compares its figures with ``runs/signoff.csv``, which
run ``sign7`` had written::

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   figures: bench_mvertices_per_s=53.4 synth_cells=54537 die_area_um2=28665
            cell_area_um2=10524 wire_length_um=4.5464e+05 power_mw=93.668
            setup_slack_ns=0.039523 hold_slack_ns=0.00976
   SIGNOFF PASS geometry_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lines above are a selection of the report; the checks ``structure``,
``grid``, ``macros``, ``parasitics``, ``corners``, ``routing``,
``exceptions``, ``constrained`` and ``sdc`` passed as well. The five
checks that did not apply: nothing is frozen, the kit has no antenna rules,
no committed view is listed for comparison, no macro is a hardened block,
and no fault is listed.

The layout is byte for byte the one of run ``sign7`` (the same
``final.def``), since the commits between ``77b7f3e`` and ``b9acdcd``
change no input of the flow. Its worst paths are in `Sign-off under the
fixed outline <signoff_closure.rst>`_: setup +39.5 ps at SS from
``vout_ready`` to FIFO macro 0's read enable, and hold +9.8 ps at FF from
``axi_wdata[5]`` into the AXI slave's write data register.

Project checks
--------------

================= ==================================================================
check             result on the release layout
================= ==================================================================
floorplan         13 of 13 pass: die 207.36 x 138.24 um, core 203.04 x 133.92 um,
                  54.5% as placement starts, 408 pins on their edges, 21 macros
four-state        pass on the RTL and the synthesized netlist
scan shift        16 of 16 chains flush (13,350 flops, 834 or 835 a chain)
cell usage        placed netlist: pass. Routed netlist: 65,891 standard cells,
                  609 SLVT (0.92%), none outside the approved list, and 85,738
                  taps, fill and decaps, all approved
skew              59.1, 44.1, 35.3 ps at SS, TT, FF (limit 80 ps)
views read back   pass: abstract matches the routed DEF (410 pins); largest
                  differences 17.1, 7.9, 5.0 ps at SS, TT, FF (tolerance 25 ps)
hold buffers      6,764, every one classed (the split is in `Where the hold
                  buffers go <hold_buffers.rst>`_)
idle power        4.82% of full load (0.565 of 11.73 mW, limit 15%)
================= ==================================================================

What was not checked
--------------------

- The sign-off DRC ran on 59 of the die's 294 windows, the command's own
  sample. Its RTL comparison rests 54 of 43,114 compare points on random
  cycles.
- The mutant check left three survivors (13 and 109, the clipper's gate
  enable stuck open, which the unit bench of the gates catches but the
  check does not run; 110, shown equivalent by argument).
- Every figure that depends on the memories is an estimate, since their
  timing and power views are typical only.
- Idle power leaves out decap leakage, glitches and the memories' output
  loads.
- The placed-netlist equivalence proof runs in CI, not in this build; the
  sign-off command proved the routed netlist (``rtl`` and ``equiv``).
