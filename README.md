# Geometry engine

`geometry_engine` is the vertex transform, lighting and clipping engine of an
avionics graphics processor. It takes indexed vertices from vertex fetch,
transforms and lights them in FP32, assembles triangles, clips them against
the view volume and two user planes, and writes fixed-point screen vertices
to triangle setup. It is one flat block on ASAP7 with the yield-approved cell
list, clocked at 800 MHz, with 21 SRAM macros.

![Routed layout of the two-lane block](doc/layout.png)

One RTL builds two designs: the two-lane block above, and a three-lane
derivative, `geometry_engine_lanes3`, that runs 80.0 M vertices/s with one
light against the two-lane block's 53.3 M (picture below). The pictures are
the routed layouts of release 2.1's release run `rel7`. The cache macros
stand in the south-west, the polygon buffers in two rows in the south
centre, the output FIFO in the south-east and the constant store on the
north edge, with the lanes and the viewport's logic between them. The 22
clusters of spare cells are too small to show at this scale.

![Routed layout of the three-lane derivative](doc/layout_lanes3.png)

Release 2.1 is commit `f26d5e7`, which the release run rebuilt from a clean
clone with an empty `build` folder by `make release THREADS=4`. Release 2.0
is commit `76da827`, release 1.2 is `d211b3f`, release 1.1 is `98f6082`
and release 1.0 is `b9acdcd`, each rebuilt the same way.

The specification is [doc/geometry_engine.rst](doc/geometry_engine.rst),
with the derivative's plan in its section "Three-lane derivative" and the
spare cells in "Spare cells". The ports, registers and arithmetic are in
[doc/interface.rst](doc/interface.rst), the units' signals in
[doc/units.rst](doc/units.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), the design review in
[doc/design_review.rst](doc/design_review.rst), and the release notes, with
each release's figures against the one before, in
[doc/release_notes.rst](doc/release_notes.rst).

## Status

Release 2.1 is made. `make release THREADS=4` on a clean clone of
`f26d5e7` with an empty `build` folder (run `rel7`) built both designs one
after the other, ran the project's checks on both layouts and the sign-off
command at its release bars, and exited 0 in 2 hours 11 minutes:

- Two-lane block (`signoff/geometry_engine.toml`): **SIGNOFF PASS
  geometry_engine: 29 passed**.
- Three-lane derivative (`signoff/geometry_engine_lanes3.toml`):
  **SIGNOFF PASS geometry_engine_lanes3: 29 passed**.

The clone stood beside the locked copy, so `lock` passed 3 of 3 in both.
The checks that read N/A have nothing to judge: nothing is frozen, the kit
has no antenna rules, no committed view or hardened block is listed, and no
fault. The run record is
[runs/release21.rst](runs/release21.rst). A first release run, `rel6` on
`ee520bc`, failed the two-lane block only on the sign-off command's
`record` check, because the recorded figures were still 2.0's (setup
+53.0 ps against a recorded +86.4 ps). Commit `f26d5e7` holds the figures
that `--record` wrote for both rebuilt layouts, and changes nothing else.

Release 2.1 changes three things against 2.0, in both designs:

- `sts_idle` now covers the input buffer, a `new_state` vertex waiting for
  its commit and an AXI access on its way to the core, so a chip may stop
  `clk` on it as the interface page's section "Status flag" says. The
  status bench failed 13 of 32 checks on 2.0 and passes all of them now,
  and `make clock-stop` runs the testbench's cases behind a model of such a
  clock controller, which stalled at the first AXI write on 2.0
  ([runs/status_flag.rst](runs/status_flag.rst)).
- A read whose core answer comes in the cycle that the core reset rises is
  answered SLVERR with data 0, where 2.0 returned the register's value. The
  core-reset bench failed that case on 2.0 and passes its 55 cases now.
  The RTL change is commit `c2dc8fa`, recorded in the specification's
  "Changes after RTL freeze".
- 22 clusters of spare cells, 330 cells with their tie cells, 45.9 um2 and
  0.48 uW of leakage, so that a later fix can be made in metal only
  ([runs/spare_cells.rst](runs/spare_cells.rst)). To keep the two-lane
  block under its power goal, the clock tree's leaf clusters grew to 30
  sinks within 60 um.

The 2.0 columns come from run `rel5` and the 2.1 columns from run `rel7`,
except the two rows from CI. Their 2.1 figures come from CI run `ci25`, and
the status row's 2.0 figures from the same benches on 2.0's RTL. Goals
marked 1.1 are that release's own. Release 1.2's figures are in the
release notes.

| target | limit | 2.0 two lanes | 2.0 three lanes | 2.1 two lanes | 2.1 three lanes | from |
|---|---|---|---|---|---|---|
| throughput, one light, no hits, no clipping | two lanes at least 50.0, three lanes at least 75.0 M vertices/s | 53.4 M vertices/s | 80.0 M vertices/s | 53.4 M vertices/s | 80.0 M vertices/s | sign-off `bench`, `goals` |
| rates with 0 to 4 lights | the schedule table within 1% | within 0.22% | within 0.15% | passed | passed | `make rates-check` (CI) |
| bench | every run passes | 12 of 12 runs | 12 of 12 runs | 12 of 12 runs | 12 of 12 runs | sign-off `bench` |
| status flag, core reset edge, clock stop | as the interface page states | status bench 19 of 32, core-reset bench 54 of 55, clock-stop 0 of 17 runs (2.0 RTL, both lane counts) | the same | 32 of 32, 55 of 55, 17 of 17 | the same | `make unit`, `make clock-stop` (CI) |
| coverage | 90% of lines and branches | 99.4% / 98.4% | 99.4% / 98.4% | 99.4% / 98.3% | 99.4% / 98.3% | sign-off `coverage` |
| mutants, default draw | 85% of 30, 70% of 20 in control | 96.7% / 90.0%, survivors 13, 110, 111 | 96.7% / 95.0%, survivors 13, 111 | 93.3% / 90.0%, survivors 3, 13, 110, 111 | 96.7% / 95.0%, survivors 13, 111 | sign-off `mutants` |
| size | near the plan: 52,000 (two lanes), 62,500 (three lanes) | 54,691 synthesized; 62,457 routed standard cells | 62,636 synthesized; 70,990 routed | 54,504 synthesized; 62,543 routed, spares included | 62,823 synthesized; 71,926 routed | sign-off `size`, `make cell-usage-final` |
| setup at SS, 5% OCV, 40 ps uncertainty | not negative; two lanes at least +25 ps (1.1 goal) | +77.0 ps | +87.6 ps | +53.0 ps | +77.3 ps | sign-off `slack`, `goals` |
| hold at FF (and every corner), 10 ps uncertainty | not negative | +7.4 ps | +7.0 ps | +7.6 ps | +7.3 ps | sign-off `slack` |
| shift mode, every corner | not negative | setup +4.53 ns, hold +7.4 ps | setup +4.51 ns, hold +7.0 ps | setup +4.51 ns, hold +7.6 ps | setup +4.51 ns, hold +7.3 ps | sign-off `slack` |
| skew in the core domain, flops and macro clock pins, SS, TT, FF | at most 80 ps | 45.8, 34.5, 29.6 ps | 51.7, 38.0, 30.5 ps | 41.3, 30.6, 28.5 ps | 38.7, 25.2, 20.7 ps | `make skew` |
| hold buffers | at most 4,000 | 3,288 | 3,049 | 3,080 | 3,568 | `make hold-buffers` |
| standard-cell area | two lanes at most 10,523.7 um2 (1.1 goal) | 10,284 um2 | 11,771 um2 | 10,292 um2 | 11,834 um2 | sign-off `placement`, `goals` |
| sign-off workload power, memories included | two lanes at most 93.66 mW (1.1 goal) | 93.56 mW | 100.83 mW | 93.61 mW | 100.68 mW | sign-off `power`, `goals` |
| full-load standard-cell power at SS | -- | 11.61 mW | 16.02 mW | 11.67 mW | 15.84 mW | `make idle-power ROUTED=1` |
| idle power, stream empty after a draw | at most 15% of full load at SS | 4.69% (0.545 mW) | 3.97% (0.637 mW) | 4.49% (0.524 mW) | 3.74% (0.592 mW) | `make idle-power ROUTED=1` |
| static IR drop at SS | at most 3% per rail | 2.27% VDD, 2.03% VSS | 2.18% VDD, 1.94% VSS | 2.27% VDD, 2.03% VSS | 2.18% VDD, 1.94% VSS | sign-off `ir` |
| DRC and LVS | kit's deck, no class beyond a stock block's; every pin on its net | pass | pass | pass | pass | sign-off `drc`, `lvs` |
| SLVT share | at most 35% of instances | 608 (0.97%) | 823 (1.16%) | 361 (0.58%) | 601 (0.84%) | `make cell-usage-final` |
| approved cells only | no instance outside the list | none outside it | none outside it | none outside it | none outside it | `make cell-usage-final` |
| spare cells | about 0.5% of the instances; every row point within 45 um of a cluster; none in a keep-out | none | none | 22 clusters, 330 cells (0.53%), farthest row point 44.4 um | 22 clusters, 330 cells (0.46%), 44.4 um | `make floorplan-check`, `make cell-usage-final` |
| outline | 3:2 at 54% starting utilisation; die area as the goal | 207.36 x 138.24 um; 28,665 um2; 54.6% as placement starts | 216.864 x 144.72 um, ratio 1.4985; 31,385 um2; 54.5% | the same; 54.7% | the same; 54.7% | `make floorplan-check`, sign-off `goals` |
| pins and macros | vin west, vout east, AXI, status, clocks north; one stretch per interface; macros R0 or MY | 408 pins on their edge, 4 groups within their spans, 21 macros R0 or MY | the same | the same | the same | `make floorplan-check` |
| scan | 16 chains within one flop, traced and flushed | 835 or 836, 1 lockup latch | 964 or 965, 1 lockup latch | 835 or 836, 1 lockup latch | 964 or 965, 1 lockup latch | `make scan-shift`, `make scan-shift-final` |
| four-state reset | no control output unknown after reset | 0 unknown, RTL and netlist | 0 unknown, RTL and netlist | 0 unknown, RTL and netlist | 0 unknown, RTL and netlist | `make four-state` |
| equivalence, RTL to netlist | proved | synthesized, placed and tree-stage netlists (CI); routed by sign-off `rtl`, `equiv` | the same | the same | the same | `make eq`, `make eq-place`, `make eq-cts`, sign-off |
| hand-off views | read back within 25 ps | within 7.6, 4.8, 3.4 ps | within 7.4, 4.7, 3.5 ps | within 7.4, 4.7, 3.4 ps | within 7.4, 4.7, 3.4 ps | `make views-check` |

Open items and known weaknesses:

- Mutant survivors. The default draw leaves 3 (new in 2.1, a bit of the
  clipper's state decode that only feeds a term already set, so by our
  reading no register changes), 13 (the clipper's unit gate enable held
  open) and 110 and 111 on two lanes, and 13 and 111 on three. Seed 2
  leaves 9, 93, 98 and 108, and seed 3 leaves 23 (22 on three lanes), 105
  and 109, on both lane counts. The clock-gate mutants change only which
  edges reach registers, and the sign-off command refuses a bench that
  looks inside the design. No proof was run for 3, and the proofs of the
  older survivors ended without an answer
  ([runs/mutants_release21.rst](runs/mutants_release21.rst)).
- The watchdogs of the `cache` and `axi` runs hold them within 9% and 3%
  of the RTL's cycle counts, so any change that slows those runs by more
  must measure them again on both lane counts.
- The locked testbench fails an address handshake at a `clk_axi` edge
  where its model of the core reset reads 1, while the interface page now
  states that such an address is taken and answered SLVERR. No case offers
  an address in that cycle.
- Only the status bench catches a clock controller with no hold after the
  flag rises or without the `vin_valid` term, and a cache settle of 1
  cycle in place of 2 after a core reset passes it. Taking `vin_valid` in
  the same cycle is a path of the chip's clock controller, which the block
  cannot time.
- The spare cells have no metal-only rewiring stage yet: the flow's ECO
  stage adds, resizes and moves cells. The 44 spare flip-flops' clock pins
  are tied, and the timer lists them as unclocked.
- The two-lane workload power is 0.049 mW under its goal of 93.66 mW, half
  of 2.0's margin.
- Both designs have the top module `geometry_engine` and read `ID` as
  0x47450002, so their views share a cell name and software cannot read
  the lane count or tell 2.0 from 2.1 (design review row 53). A chip takes
  one of them.
- The macros have only a typical view, so every figure that depends on
  macro timing or power is an estimate (sign-off applies the 10% derate).
- The sign-off command's DRC ran on 59 of 294 windows (two lanes) and 66
  of 330 (three lanes), as the command chooses, and its RTL comparison rests
  54 of 43,171 compare points (56 of 49,366), all in the clipper's color
  products, on 20,000 random cycles.
- Idle power leaves out the decap cells' leakage (they have no timing
  view), glitches (the simulation has no delays) and the internal power of
  the loads of macro outputs.
- The 50 ps limit between the clock ports is the integrator's to meet.
  The block's timing model does not check it, because the paths that
  depend on it lie inside the block.
- The timing models have no on-chip variation, only the longest
  clock-to-output of each output, and the functional mode only. The
  integration notes say how the chip allows for each.
- Sign-off reads hold at FF as +7.6 ps (two lanes) and +7.3 ps (three lanes),
  under the 8 ps that the layout's repair keeps by the flow's own
  extraction.
- FIFO macro 0's clock leaf still hangs on a late net of the FIFO's tree
  in the two-lane block, and its inputs take 377 of the 3,080 hold buffers.
  A few scan links between units still need hold buffers, because bins of
  mean arrival leave out the derate on clock paths that two units do not
  share.
- Shift mode is timed by the sign-off command alone: with the test enables
  held at 1, OpenSTA passes no edge through a clock gate, so the layout
  stages time the scan links in functional mode.
- The kit has one set of extraction rules, so the slow and fast corners use
  the same RC.
- The two designs' outline settings (`flow/geometry_engine/setup.tcl` and
  `flow/geometry_engine_lanes3/setup.tcl`) repeat the same lines with other
  values, and the derivative's floorplan, clock and ECO files source the
  two-lane block's.

## Building and testing

The test command is `make ci-both`, which `.ci/run` calls after installing
what it needs. It builds the restricted libraries once and then runs
`make ci` for the two designs side by side, each on 7 threads, and prints
both logs. For each design, `make ci` runs the sign-off command's lock,
design, bench, coverage and mutant checks, the four-state reset check,
synthesis, the equivalence proof of the synthesized netlist, the layout
through global placement (which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply), the equivalence proof of the placed netlist with scan held off,
the floorplan check, the clock-tree stage with the scan chains' check and
shift simulation on its netlist and that netlist's equivalence proof, the
cell-usage report of the placed netlist and the sign-off command's early
check of the placed layout. The two-lane run also runs the model's tests,
the unit benches, the rate check and the clock-stop runs, which do not
depend on the design. On a clean clone of `f26d5e7` with an empty home
folder and nothing else running, CI passed its 15 steps for the two-lane
block and 11 for the derivative in 19 minutes (run `ci25`). The later
commits change only documents and run records.

`DESIGN=geometry_engine_lanes3` selects the derivative for any target
below; its results go to `build/lanes3/`.

| target | what it does |
|---|---|
| `make libs` | restricted Liberty and LEF files of the approved list, into `build/lib/` |
| `make cases` | the bench cases in `tests/cases/`, from the reference model |
| `make model-test` | the reference model's own tests |
| `make unit` | unit benches of the lanes, reciprocal, transform and lighting, cache, control, FIFO, clipper and viewport, and the status and core-reset benches of the whole block |
| `make clock-stop` | the testbench's runs and the status bench behind a model of a chip's clock controller that stops `clk` on `sts_idle`, on both lane counts |
| `make bench` | the top-level testbench's runs, through the sign-off command |
| `make function` | bench, coverage and mutants, through the sign-off command |
| `make synth` | synthesis at the slow corner, with the cell check and the count per unit |
| `make eq` | equivalence of the synthesized netlist with the RTL |
| `make eq-mutant MUTANT_RTL=DIR` | a copy of `rtl/` with one mutant, synthesized as `make synth` does and proved against the unmutated RTL from the reset, macros read from their models |
| `make floorplan place` | floorplan, power grid, scan flops, global placement and scan stitching |
| `make eq-place` | equivalence of the placed netlist with the RTL, scan held off and the scan outputs left out |
| `make floorplan-check` | the placed design against the floorplan and scan targets |
| `make early` | the sign-off command's early check of the placed layout |
| `make four-state` | four-state simulation of the RTL and the netlist: no control output unknown after reset |
| `make scan-shift` | the scan chains of the tree stage's netlist traced and held to the placement's chains and the order map, then a pattern flushed through each |
| `make eq-cts` | equivalence of the clock-tree stage's netlist with the RTL, where the scan chains take their final order |
| `make cell-usage` | cells of the placed netlist by library and drive, the SLVT share and the approved list, into `build/cell_usage.txt` |
| `make ci` | the steps above for one design |
| `make ci-both` | both designs side by side, as CI runs it |
| `make final` | clock tree with the scan order, routing, the ECO rounds and the GDS, into `build/layout/` (`build/lanes3/layout/` for the derivative) |
| `make scan-shift-final` | the same chain check and flush on the final netlist, into `build/dft/shift_final/` |
| `make skew` | skew and insertion delay in the core domain at SS, TT and FF |
| `make idle-power ROUTED=1` | idle against full-load standard-cell power at SS on the routed layout (the stages before the clock tree fail the script's activity check) |
| `make views` | hand-off views: GDS, LEF, Liberty at each corner, netlist, SPEF, SDC and the scan chains, into `build/views/` |
| `make cell-usage-final` | the same checks on the routed block, its netlist view with the taps, fill and decaps of `final.def`, into `build/cell_usage_final.txt` |
| `make views-check` | the views read back: the LEF abstract against the routed DEF and for whole-layer obstructions on M1 to M7, each corner's Liberty model at an empty top level against the routed netlist and its SPEF, and the scan view against the chains traced in the netlist |
| `make hold-buffers` | the routed layout's hold buffers by endpoint class, with the hold requirement and clock latencies at FF; fails above `HOLD_BUFFER_LIMIT` (4,000) |
| `make vout-ready-paths` | the paths from `vout_ready` to every endpoint at SS on the extracted layout |
| `make rates` | the testbench's workload with 0 to 4 lights on two and three lanes, and the table of rates |
| `make rates-check` | the same, failing when a rate is more than 1% from the specification's schedule table |
| `make signoff` | for each design in turn, everything from a clean checkout to GDS, the project's checks and the whole sign-off run (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make signoff-design` | the same for the design that `DESIGN` names |
| `make release` | `make signoff` with the sign-off command's release bars, where nothing may be open |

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
| `tests/` | generated cases, the model's tests, unit benches, the rate check |
| `flow/` | constraints by mode; `flow/common` holds the stage scripts and shared settings, `flow/geometry_engine` and `flow/geometry_engine_lanes3` each design's outline, macro arrangement, clock and ECO settings |
| `scripts/` | library script, schedule generator and the project's own checks |
| `signoff/` | sign-off configurations of both designs and the specification's limits of each |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, units, integration notes, design review and release notes |
