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
the routed layouts of release 2.3's release run `rel9`. The cache macros
stand in the south-west, the polygon buffers in two rows in the south
centre, the output FIFO in the south-east and the constant store on the
north edge, with the lanes and the viewport's logic between them. The 22
clusters of spare cells are too small to show at this scale.

![Routed layout of the three-lane derivative](doc/layout_lanes3.png)

Release 2.3 is commit `aa1808f`, which the release run built from a
clean clone with an empty `build` folder by `make release THREADS=4`.
Release 2.2 is commit `2927fcb` (its metal-only ECO, in `eco/revision_id`,
runs at `f3246df`), release 2.1 is `f26d5e7`, release 2.0 is `76da827`,
release 1.2 is `d211b3f`, release 1.1 is `98f6082` and release 1.0 is
`b9acdcd`.

The specification is [doc/geometry_engine.rst](doc/geometry_engine.rst),
with the derivative's plan in its section "Three-lane derivative" and the
spare cells in "Spare cells". The ports, registers and arithmetic are in
[doc/interface.rst](doc/interface.rst), the units' signals in
[doc/units.rst](doc/units.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), the design review in
[doc/design_review.rst](doc/design_review.rst), and the release notes,
with each release's figures against the one before, in
[doc/release_notes.rst](doc/release_notes.rst).

## Status

Release 2.3 is signed off for both designs. `make release THREADS=4` on a
clean clone with an empty `build` folder (run `rel9`) built both designs,
ran the project's checks on each and the sign-off command at its release
bars, in 1 hour 31 minutes:

- Two-lane block (`signoff/geometry_engine.toml`): **SIGNOFF PASS
  geometry_engine: 29 passed**.
- Three-lane derivative (`signoff/geometry_engine_lanes3.toml`):
  **SIGNOFF PASS geometry_engine_lanes3: 29 passed**.

Every project check passed on both layouts. The run started on commit
`771bb74`. Before either sign-off run, the clone was fast-forwarded to
`aa1808f`, which adds only the derivative's sign-off record
(`runs/signoff.csv`, written by `--record` on the working layouts, whose
`final.def` files have the same MD5 as `rel9`'s), so no build input
changed. The run record is [runs/release23.rst](runs/release23.rst).
Nothing stands in `signoff/pending`.

Release 2.3 changes against 2.2, in both designs:

- The AXI slave serves reads and writes in the order in which their
  address valids rose, the read first when both rose together. In 2.2 a
  read that arrived after a waiting write was served first, and a master
  that kept a read waiting could hold a write off without bound.
- An access whose address is taken in the first `clk_axi` cycle of a core
  reset, or a write whose data is awaited while the reset lasts, is
  answered SLVERR and never reaches the core, and the data ready stays low
  while the slave reads the core reset as 1. In 2.2 such a write took its
  data during the reset and was executed after it.
- `ID` carries 2.2's form in the RTL with the revision 0x04: 0x47450204
  and 0x47450304.
- Both designs are laid out anew with the same flow, so the GDS, LEF,
  netlist, SPEF and Liberty views are new, and every spare cell is free.
  The outline, the pin edges and order and the constraints are unchanged,
  and the placer moved some pin groups within their regions, by at most
  1.2 um in the two-lane block and 3.1 um in the derivative (the
  integration notes give each).

The unit bench `control_axi` failed 157 of its 194 checks on 2.2's RTL
and passes all of them on 2.3's
([runs/axi_order_reset.rst](runs/axi_order_reset.rst)).

| target | limit | 2.2 two lanes | 2.2 three lanes | 2.3 two lanes | 2.3 three lanes | from |
|---|---|---|---|---|---|---|
| sign-off at the release bars | SIGNOFF PASS | FAIL, `frozen` M1 only (ECO level) | FAIL, `frozen` M1 only (ECO level) | PASS, 29 checks | PASS, 29 checks | sign-off |
| `ID` | 0x4745, lane count, revision | 0x47450203 | 0x47450303 | 0x47450204 | 0x47450304 | sign-off `bench`, `gatesim` |
| AXI order of arrival and accesses cut by a core reset | as the interface page | fails (`control_axi` 37 of 194 pass) | fails | 194 of 194 | 194 of 194 (the same RTL) | `make unit` (runs `axo1`, `axo2`) |
| throughput, one light, no hits, no clipping | two lanes at least 50.0, three lanes at least 75.0 M vertices/s | 53.4 M vertices/s | 80.0 M vertices/s | 53.4 M vertices/s | 80.0 M vertices/s | sign-off `bench`, `goals` |
| rates with 0 to 4 lights | the schedule table within 1% | passed | passed | passed | passed | `make rates-check` (CI) |
| bench | every run passes | 12 of 12 runs | 12 of 12 runs | 12 of 12 runs | 12 of 12 runs | sign-off `bench` |
| coverage | 90% of lines and branches | 99.4% / 98.3% | 99.4% / 98.3% | 99.4% / 98.3% | 99.4% / 98.3% | sign-off `coverage` |
| mutants, default draw | 85% of 30, 70% of 20 in control | 93.3% / 90.0%, survivors 3, 13, 110, 111 | 96.7% / 95.0%, survivors 13, 111 | 96.7% / 95.0%, survivors 13, 111 | 96.7% / 100%, survivor 13 | sign-off `mutants` |
| size | near the plan: 52,000 (two lanes), 62,500 (three lanes) | 2.1's 54,504 synthesized; 62,543 routed, spares included | 2.1's 62,823; 71,926 | 54,375 synthesized; 62,268 routed | 62,572; 70,829 | sign-off `size`, `make cell-usage-final` |
| setup at SS, 5% OCV, 40 ps uncertainty | not negative; two lanes at least +25 ps (1.1 goal) | +53.0 ps | +77.3 ps | +89.5 ps | +69.3 ps | sign-off `slack`, `goals` |
| hold at FF (and every corner), 10 ps uncertainty | not negative | +7.6 ps | +7.3 ps | +7.9 ps | +7.3 ps | sign-off `slack` |
| shift mode, every corner | not negative | setup +4.51 ns, hold +7.6 ps | setup +4.51 ns, hold +7.3 ps | setup +4.50 ns, hold +7.9 ps | setup +4.49 ns, hold +7.3 ps | sign-off `slack` |
| skew in the core domain, flops and macro clock pins, SS, TT, FF | at most 80 ps | 41.3, 30.6, 28.5 ps | 38.7, 25.2, 20.7 ps | 49.8, 35.8, 29.7 ps | 52.0, 36.3, 28.7 ps | `make skew` |
| hold buffers | at most 4,000 | 3,080 | 3,568 | 2,971 | 2,668 | `make hold-buffers` |
| standard-cell area | two lanes at most 10,523.7 um2 (1.1 goal) | 10,292 um2 | 11,834 um2 | 10,264 um2 | 11,745 um2 | sign-off `placement`, `goals` |
| sign-off workload power, memories included | two lanes at most 93.66 mW (1.1 goal) | 93.61 mW | 100.68 mW | 93.47 mW | 100.60 mW | sign-off `power`, `goals` |
| full-load standard-cell power at SS | -- | 11.67 mW | 15.84 mW | 11.51 mW | 15.74 mW | `make idle-power ROUTED=1` |
| idle power, stream empty after a draw | at most 15% of full load at SS | 4.49% (0.524 mW) | 3.74% (0.592 mW) | 4.66% (0.536 mW) | 3.69% (0.581 mW) | `make idle-power ROUTED=1` |
| static IR drop at SS | at most 3% per rail | 2.27% VDD, 2.03% VSS | 2.18% VDD, 1.94% VSS | 2.27% VDD, 2.03% VSS | 2.18% VDD, 1.94% VSS | sign-off `ir` |
| DRC and LVS | kit's deck, no class beyond a stock block's; every pin on its net | pass | pass | pass | pass | sign-off `drc`, `lvs` |
| SLVT share | at most 35% of instances | 361 (0.58%) | 601 (0.84%) | 447 (0.72%) | 610 (0.86%) | `make cell-usage-final` |
| approved cells only | no instance outside the list | none outside it | none outside it | none outside it | none outside it | `make cell-usage-final` |
| spare cells | about 0.5% of the instances; every row point within 45 um of a cluster; none in a keep-out | 5 in use (`c19`), 303 spares left | 7 in use, 301 left | 22 clusters, 330 cells, none in use, farthest row point 44.4 um | the same | `make floorplan-check`, `make cell-usage-final` |
| outline, pins and macros | 3:2 at 54%; die area as the goal; pins on their edges in one stretch per interface; macros R0 or MY | 2.1's | 2.1's | 207.36 x 138.24 um, 28,665 um2; 408 pins, 21 macros | 216.864 x 144.72 um, 31,385 um2; the same | `make floorplan-check`, sign-off `goals` |
| scan | 16 chains within one flop, traced and flushed | 2.1's chains, flushed on the ECO netlist | the same | 835 or 836, 1 lockup latch | 964 or 965, 1 lockup latch | `make scan-shift-final` |
| four-state reset | no control output unknown after reset | 0 unknown | 0 unknown | 0 unknown, RTL and netlist | 0 unknown, RTL and netlist | `make four-state` |
| equivalence, RTL to netlist | proved | routed ECO netlist against the patched RTL | the same | synthesized, placed and tree-stage netlists (CI); routed by sign-off `rtl`, `equiv` | the same | sign-off, CI |
| hand-off views | read back within 25 ps | within 7.4, 4.7, 3.4 ps | within 7.4, 4.7, 3.4 ps | within 7.4, 4.7, 3.4 ps | within 7.5, 4.7, 3.4 ps | `make views-check` |

The 2.2 columns come from release 2.2's run `rel8` and the 2.3 columns
from run `rel9`, except three rows: the rates come from CI runs `ci26`
(2.2) and `ci28` (2.3), which run them on `rtl/`, the AXI row from runs
`axo1` and `axo2`, and the mutants from the sign-off runs of each release.
Goals marked 1.1 are that release's own. Earlier releases' figures are in
the release notes.

Open items and known weaknesses:

- The locked bench cases in `tests/cases` are release 2.1's and read `ID`
  as 0x47450002, so the bench runs the model's cases of each lane count in
  `tests/cases/lanes2` and `tests/cases/lanes3`. `make model-test` holds
  the locked cases equal to the two-lane cases but for the five `ID`
  reads. The locked bench has no case for either AXI fault of 2.2, and the
  unit bench `control_axi` covers them. Neither the byte strobes other than
  `0xF`, nor a pending commit, nor the AXI reset are in its cases.
- The locked testbench fails an address handshake at a `clk_axi` edge
  where its model of the core reset reads 1, while the interface page
  states that such an address is taken and answered SLVERR. A bench patch
  with a case that offers an address in that cycle is proposed in
  [runs/bench_axi_reset_edge.patch](runs/bench_axi_reset_edge.patch)
  ([runs/axi_reset_edge.rst](runs/axi_reset_edge.rst)), and the locked
  copy has not taken it.
- Mutant survivors. The default draw leaves 13 and 111 on two lanes and 13
  on three, earlier releases' survivors whose proofs ended without an
  answer. Seeds 2 and 3 leave 9, 94, 98 and 108, and 18, 24 (23 on three
  lanes), 104 and 108. Of these only 18 and 24 are new: 18 gives the data
  ready one cycle later, which the interface page allows, and 24 loads the
  write address a cycle early, which only a master that breaks AXI's rule
  of a stable address could see
  ([runs/mutants_release23.rst](runs/mutants_release23.rst)).
- A spare cell's output pin has no via, and the router starts on M2, so a
  metal-only change on the spares needs new V1 vias, which the sign-off
  command's `frozen` check counts as M1 wiring (release 2.2's ECO failed
  that item only). Release 2.3 was laid out anew without adding a via and
  an M2 stub to each spare output.
- The project builds no test patterns. A chip must generate them from
  2.3's netlist.
- The watchdogs of the `cache` and `axi` runs hold them within 9% and 3%
  of the RTL's cycle counts, so any change that slows those runs by more
  must measure them again on both lane counts.
- Only the status bench catches a clock controller with no hold after the
  flag rises or without the `vin_valid` term, and a cache settle of 1
  cycle in place of 2 after a core reset passes it. Taking `vin_valid` in
  the same cycle is a path of the chip's clock controller, which the block
  cannot time.
- The 44 spare flip-flops' clock pins are tied, and the timer lists them
  as unclocked.
- Both designs have the top module `geometry_engine`, so their views share
  a cell name, and a chip takes one of them (design review row 53). `ID`
  tells them apart.
- The macros have only a typical view, so every figure that depends on
  macro timing or power is an estimate (sign-off applies the 10% derate).
- The sign-off command's DRC ran on a part of the windows, as the command
  chooses, and its RTL comparison rests some compare points in the
  clipper's color products on random cycles.
- Idle power leaves out the decap cells' leakage (they have no timing
  view), glitches (the simulation has no delays) and the internal power of
  the loads of macro outputs.
- The 50 ps limit between the clock ports is the integrator's to meet.
  The block's timing model does not check it, because the paths that
  depend on it lie inside the block.
- The timing models have no on-chip variation, only the longest
  clock-to-output of each output, and the functional mode only. The
  integration notes say how the chip allows for each.
- Sign-off reads hold at FF as +7.9 ps (two lanes) and +7.3 ps (three
  lanes), under the 8 ps that the layout's repair keeps by the flow's own
  extraction. The output FIFO's memories take 880 of the 2,971 hold
  buffers in the two-lane block and 706 of the 2,668 in the derivative.
- A few scan links between units still need hold buffers, because bins of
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
depend on the design, and the derivative's run the unit benches that read
`ID`, built for three lanes. On a clean clone of `ec50b53` with an empty
home folder, CI passed its 15 steps for the two-lane block and 12 for the
derivative in 18 minutes (run `ci29`); run `ci28` on `aa1808f` took 21
minutes beside the release run. The later commit changes only this
README and the table of runs.

`DESIGN=geometry_engine_lanes3` selects the derivative for any target
below; its results go to `build/lanes3/`.

| target | what it does |
|---|---|
| `make libs` | restricted Liberty and LEF files of the approved list, into `build/lib/` |
| `make cases` | the bench cases of each lane count in `tests/cases/lanes2/` and `tests/cases/lanes3/`, from the reference model |
| `make model-test` | the reference model's own tests |
| `make unit` | unit benches of the lanes, reciprocal, transform and lighting, cache, control (with its AXI order and core-reset cases), FIFO, clipper and viewport, and the status and core-reset benches of the whole block |
| `make unit-id` | the unit benches that read `ID`, built for the design's lane count |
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
| `make release` | both designs at the sign-off command's release bars, where nothing may be open, the derivative's build and checks beside the two-lane block's sign-off run; the logs and exit codes go to `build/release/` |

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
| `eco/` | release 2.2's metal-only change: patches, design files, ECO stage, make includes and sign-off configurations, which run at commit `f3246df` and are no part of the build |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, units, integration notes, design review and release notes |
