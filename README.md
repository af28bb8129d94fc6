# Geometry engine

`geometry_engine` is the vertex transform, lighting and clipping engine of an
avionics graphics processor. It takes indexed vertices from vertex fetch,
transforms and lights them in FP32, assembles triangles, clips them against
the view volume and two user planes, and writes fixed-point screen vertices
to triangle setup. It is one flat block on ASAP7 with the yield-approved cell
list, clocked at 800 MHz, with 21 SRAM macros.

![Placed layout](doc/layout.png)

The picture is the placed design (global placement with scan chains, before
the clock tree): the cache macros in the south-west, the polygon buffers in
two rows in the south centre, the output FIFO in the south-east and the
constant store on the north edge.

The specification is [doc/geometry_engine.rst](doc/geometry_engine.rst), the
ports, registers and arithmetic are in [doc/interface.rst](doc/interface.rst),
the units' signals in [doc/units.rst](doc/units.rst), and the design review
in [doc/design_review.rst](doc/design_review.rst).

## Status

The block is **not signed off**. The RTL is complete at full size and passes
every bench run; the layout has reached global placement. The clock tree,
routing, GDS and the whole sign-off run are the next stage and have not been
run.

Figures below come from commit `eb6a90b` unless a run is named; the runs are
listed in [runs/README.rst](runs/README.rst).

| target | limit | measured | run |
|---|---|---|---|
| throughput, one light, no hits, no clipping | at least 50.0 M vertices/s | 53.4 M vertices/s (1,100 vertices in 16,486 cycles) | `make function`, bench run `test=workload` |
| bench | every run passes | 12 of 12 runs pass | `make function` (sign-off `bench`) |
| mutants | 85% of 30, 70% of 20 in control | both bars met (6 survivors listed below) | `make function` (sign-off `mutants`) |
| coverage | 90% of lines and branches | 99.2% of lines, 98.2% of branches | `make function` (sign-off `coverage`) |
| size | near 52,000 cells, LANES 2 or 3 | 54,406 cells with LANES = 2 (first synthesis: 54,311; 62,605 with 3) | `make synth`, [runs/synth_first.rst](runs/synth_first.rst) |
| equivalence, synthesized netlist against RTL | proved | proved (exit 0) | `make eq` |
| setup at SS, 5% OCV, 40 ps uncertainty, after placement | WNS no worse than -62 ps | WNS +20.9 ps, TNS 0 | `make place`, [runs/place_first.rst](runs/place_first.rst) |
| outline | 3:2 at 54% starting utilisation | die 207.36 x 138.24 um, core 203.04 x 133.92 um, 54.5% at placement start | `make floorplan-check` |
| pins and macros | vin west, vout east, AXI/status/clocks north; macros R0 or MY | all 408 pins on their edge, 21 macros R0/MY | `make floorplan-check` |
| scan | 16 chains, balanced within one flop | 13,348 flops in 16 chains of 834 or 835, 1 lockup latch | `make place` |
| SLVT share | at most 35% | 0% after synthesis, 2.9% after placement (repair) | `make cell-usage` |
| four-state reset | no control output unknown after reset | RTL and netlist: 0 unknown in 64 cycles | `make four-state` |
| scan shift | every chain flushes | 16 of 16 chains pass on the placed netlist | `make scan-shift` |
| constraints at every mode and corner | sign-off's early check | passed | `make early` |
| core clock, hold, skew, IR drop, idle power, DRC, LVS | see the specification | not measured yet | next stage |

Open items and known weaknesses:

- Clock tree, routing, GDS, extraction and the whole sign-off run (both modes,
  every corner) have not been run. The clock-skew script and the hand-off
  views (LEF, Liberty, SPEF) come with them.
- Idle power against full load has no measurement yet, so the design
  review's finding 9 is open.
- Mutant survivors that the bench does not catch yet: a clock-gate enable
  stuck open (power only), a remainder bit in the viewport's reciprocal, the
  infinite-addend test of the viewport's FMA, a held read-data bit in the
  control unit, and two control mutants (the clipper's NaN flag and the
  clipper's gate enable).
- Five RTL reads can index past an array end on codes that the logic never
  produces (`control.sv`, `transform_light.sv`, `viewport.sv`); equivalence
  lets the RTL's unknown value match either value there.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It runs the model's tests, the unit benches, the sign-off command's
lock, design, bench and mutant checks, synthesis, the equivalence check of
the netlist, the layout through global placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), the floorplan check, the four-state reset check,
the scan shift simulation, the cell-usage report, and the sign-off command's
early check of the placed layout. It takes about 20 minutes on 8 threads.

| target | what it does |
|---|---|
| `make libs` | restricted Liberty and LEF files of the approved list, into `build/lib/` |
| `make cases` | the bench cases in `tests/cases/`, from the reference model |
| `make model-test` | the reference model's own tests |
| `make unit` | unit benches of the lanes, reciprocal, transform and lighting, cache, control, FIFO, clipper and viewport |
| `make bench` | the top-level testbench's runs, through the sign-off command |
| `make function` | bench, coverage and mutants, through the sign-off command |
| `make synth` | synthesis at the slow corner, with the cell check and the count per unit |
| `make eq` | equivalence of the synthesized netlist with the RTL |
| `make floorplan place` | floorplan, power grid, scan flops, global placement and scan stitching |
| `make floorplan-check` | the placed design against the floorplan and scan targets |
| `make early` | the sign-off command's early check of the placed layout |
| `make four-state` | four-state simulation of the RTL and the netlist: no control output unknown after reset |
| `make scan-shift` | a pattern flushed through every scan chain of the placed netlist |
| `make cell-usage` | cells by Vt and drive, the SLVT share and the approved list |
| `make ci` | all of the above, as CI runs it |

`build/` holds every result and is never committed. Stages are redone when
the content of their inputs changes. The tools used, their versions and the
steps each runs are listed in [tools/README.rst](tools/README.rst). The
project needs the `signoff` command installed on the machine: only its
SIGNOFF PASS signs the block off.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the macros' simulation models |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | generated cases, the model's tests, unit benches |
| `flow/` | constraints by mode, floorplan, power grid, placement and scan scripts |
| `scripts/` | library script, schedule generator and the project's own checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, units and design review |
