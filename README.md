# Geometry engine

`geometry_engine` is the vertex transform, lighting and clipping engine of an
avionics graphics processor. It takes indexed vertices from vertex fetch,
transforms and lights them in FP32, assembles triangles, clips them against
the view volume and two user planes, and writes fixed-point screen vertices
to triangle setup. It is one flat block on ASAP7 with the yield-approved cell
list, clocked at 800 MHz, with 21 SRAM macros.

![Routed layout](doc/layout.png)

The picture is the routed layout: the cache macros in the south-west, the
polygon buffers in two rows in the south centre, the output FIFO in the
south-east and the constant store on the north edge, with the lanes and the
viewport's logic between them.

The specification is [doc/geometry_engine.rst](doc/geometry_engine.rst), the
ports, registers and arithmetic are in [doc/interface.rst](doc/interface.rst),
the units' signals in [doc/units.rst](doc/units.rst), and the design review
in [doc/design_review.rst](doc/design_review.rst).

## Status

A whole sign-off run in both modes at every corner, on the routed layout
that `make final` built from commit `fc370dd`, printed **SIGNOFF PASS**
(29 checks passed; run `sign3` in [runs/README.rst](runs/README.rst)). The
project's own checks pass too, except that idle power has not yet been
measured on the routed netlist with its clock tree (pending row
`idle_power`), so the block is not yet signed off as a whole.

The RTL is frozen at commit `024991c` (the last RTL change; `design.json`
took its final run list at `cfa1e46`). A later RTL change needs a reason
from a report, a review or a failing test. The outline is a die of
207.36 x 138.24 um and a core of 203.04 x 133.92 um.

Figures come from the whole sign-off run on the layout that `make final`
built from commit `fc370dd` (run `sign3` in [runs/README.rst](runs/README.rst),
its excerpt in [runs/signoff_first.rst](runs/signoff_first.rst)) unless
another run is named.

| target | limit | measured | run |
|---|---|---|---|
| throughput, one light, no hits, no clipping | at least 50.0 M vertices/s | 53.4 M vertices/s (1,100 vertices in 16,486 cycles) | sign-off `bench`, run `test=workload` |
| bench | every run passes | 12 of 12 runs | sign-off `bench` |
| coverage | 90% of lines and branches | 99.2% of lines, 98.2% of branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | both bars met, 5 survivors (below) | sign-off `mutants` |
| size | near 52,000 cells, LANES 2 or 3 | 54,406 cells with LANES = 2 (first synthesis 54,311; 62,605 with 3) | `make synth`, [runs/synth_first.rst](runs/synth_first.rst) |
| setup at SS, 5% OCV, 40 ps uncertainty | slack not negative | +50.2 ps over both modes and every corner | sign-off `slack` |
| hold at FF (and every corner), 10 ps uncertainty | slack not negative | +4.8 ps | sign-off `slack` |
| placement timing | WNS no worse than -62 ps at SS | +20.9 ps | `make place`, [runs/place_first.rst](runs/place_first.rst) |
| skew in the core domain, flops and macro clock pins | at most 80 ps | 45.3, 31.4, 27.2 ps at SS, TT, FF | `make skew` |
| static IR drop at SS | at most 3% per rail | passed on VDD and VSS (2.09% and 1.83% in the first whole run) | sign-off `ir` |
| DRC and LVS | kit's deck, no class beyond a stock block's; every pin on its net | both pass | sign-off `drc`, `lvs` |
| idle power, stream empty after a draw | at most 15% of full load at SS | 13.0% on the placed netlist before the clock tree (11.3% synthesized) | `make idle-power`, [runs/idle_power_first.rst](runs/idle_power_first.rst) |
| SLVT share | at most 35% | 2.9% after placement; 514 cells (0.8%) in the final layout | `make cell-usage`, flow report |
| approved cells only | no instance outside the list | none outside it | `make synth`, `make cell-usage` |
| outline | 3:2 at 54% starting utilisation | 1.500, 54.5% as placement starts | `make floorplan-check` |
| pins and macros | vin west, vout east, AXI, status, clocks north; macros R0 or MY | all 408 pins on their edge, 21 macros R0 or MY | `make floorplan-check` |
| scan | 16 chains within one flop, flushed | 13,348 flops in 16 chains of 834 or 835, 1 lockup latch, 16 of 16 chains flush | `make scan-shift` |
| four-state reset | no control output unknown after reset | 0 unknown in 64 cycles, RTL and netlist | `make four-state` |

Open items and known weaknesses:

- Idle power has been measured only on the netlist before the clock tree
  (the project's pending row `idle_power`),
  where the clock tree's own power is missing. Half of the idle power is the
  control unit's per-draw registers, which synthesis left without a clock
  gate.
- Global routing ends with 9 gcell edges one track over the router's
  reserve (none short of tracks) above the clipper's muxes; detailed routing
  is clean.
- Mutant survivors that the bench does not catch (run `sign3`): a
  clock-gate enable stuck open (power only), a remainder bit in the
  viewport's reciprocal, a held read-data bit in the control unit, and two
  control mutants (the clipper's NaN flag and the clipper's gate enable).
  The infinite-addend mutant of the viewport's FMA is now caught by the
  `special` case.
- Five RTL reads can index past an array end on codes that the logic never
  produces (`control.sv`, `transform_light.sv`, `viewport.sv`); the
  equivalence check lets the RTL's unknown value match either value there.
- The macros have only a typical view, so every figure that depends on
  macro timing or power is an estimate (sign-off applies the 10% derate).
- The kit has one set of extraction rules, so the slow and fast corners use
  the same RC.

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
| `make ci` | the steps above, as CI runs it |
| `make final` | clock tree, routing, the ECO round and the GDS, into `build/layout/` |
| `make skew` | skew and insertion delay in the core domain at SS, TT and FF |
| `make idle-power` | idle against full-load standard-cell power at SS (`PLACED=1` for the placed netlist) |
| `make views` | hand-off views: GDS, LEF, Liberty at each corner, netlist, SPEF, SDC, into `build/views/` |
| `make signoff` | everything from a clean checkout to GDS, the project's checks and the whole sign-off run |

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
