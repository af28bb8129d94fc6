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
the routed layouts of release 2.1's release run `rel7`, which release 2.2
keeps cell for cell. The cache macros stand in the south-west, the polygon
buffers in two rows in the south centre, the output FIFO in the south-east
and the constant store on the north edge, with the lanes and the viewport's
logic between them. The 22 clusters of spare cells are too small to show
at this scale.

![Routed layout of the three-lane derivative](doc/layout_lanes3.png)

Release 2.2 changes only the `ID` register, in metal only, on 2.1's
routed layouts. The picture below is the two-lane change from run `rel8`:
the ten nets that it rewired or made (green) over the cells around spare
cluster `c19` among the control unit's registers, about 12 by 15 um.

![The release 2.2 change in the two-lane block](doc/eco_change.png)

Release 2.2 is commit `2927fcb`, which the release run built from a clean
clone with an empty `build` folder by `make release THREADS=4` (the clone
started on `6784e9c` and took the record commits on the way, as the status
below says). Release 2.1
is commit `f26d5e7`, release 2.0 is `76da827`, release 1.2 is `d211b3f`,
release 1.1 is `98f6082` and release 1.0 is `b9acdcd`, each rebuilt the
same way.

The specification is [doc/geometry_engine.rst](doc/geometry_engine.rst),
with the derivative's plan in its section "Three-lane derivative" and the
spare cells in "Spare cells". The ports, registers and arithmetic are in
[doc/interface.rst](doc/interface.rst), the units' signals in
[doc/units.rst](doc/units.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), the design review in
[doc/design_review.rst](doc/design_review.rst), release 2.2's change in
[doc/eco_revision_id.rst](doc/eco_revision_id.rst), and the release notes,
with each release's figures against the one before, in
[doc/release_notes.rst](doc/release_notes.rst).

## Status

Release 2.2 is made, and signed off for both base designs; its two ECO
levels pass every check but one item of the sign-off command that cannot
pass on these spares. `make release THREADS=4` on a clean clone with an
empty `build` folder (run `rel8`) built the two-lane block, its ECO level,
the derivative and its ECO level, ran the project's checks on all four
layouts and the sign-off command at its release bars on each, in 2 hours
48 minutes:

- Two-lane block (`signoff/geometry_engine.toml`): **SIGNOFF PASS
  geometry_engine: 29 passed**.
- Its release 2.2 ECO level (`signoff/geometry_engine_revision_id.toml`):
  SIGNOFF FAIL geometry_engine_revision_id: 29 passed; failed: frozen.
- Three-lane derivative (`signoff/geometry_engine_lanes3.toml`):
  **SIGNOFF PASS geometry_engine_lanes3: 29 passed**.
- Its ECO level (`signoff/geometry_engine_lanes3_revision_id.toml`):
  SIGNOFF FAIL geometry_engine_lanes3_revision_id: 29 passed; failed:
  frozen.

The one failed item of both ECO levels is `frozen`'s `layer/M1`. The
frozen table holds M1, the vias above M7, M8 and M9 against 2.1's routed
DEF, and the check files every new V1 via under M1, since the via has an
M1 enclosure. Each used spare's output pin needs a new V1 via, because
2.1's spare outputs have none and the router starts on M2, so no change on
these spares can pass the item, although the via's enclosure lies inside
the cell's M1 pin. The item stands in `signoff/pending` as a `tool:` row,
and the release bars fail an open row. Without the release bars, a whole
sign-off run of the two-lane ECO level on `rel8`'s layout gave **SIGNOFF
OPEN geometry_engine_revision_id: 29 passed; open: frozen** (run
`open22`); the derivative's run was stopped before its end for time and
gave no verdict. Our per-layer XOR of the GDS
against 2.1 (`make eco-masks`) stands in for it: the M1 layer has no
difference in either design, nor have V7 to V9, M8 and M9. Every other
item of `frozen` passed: no cell added, removed, resized or moved, the
base layers, clock tree, ports, pins, pin order and outline unchanged, and
only the map's 10 (13) nets rewired. The windows on which the sign-off command ran
the kit's DRC deck cover the whole region of each change, and the check
passed.

The run started on commit `6784e9c`. Before each ECO level's sign-off,
the clone was fast-forwarded, to `1203e89` and then `2927fcb`, which add
only the sign-off command's record of the ECO levels (`runs/signoff.csv`,
written by `--record` on the working ECO layouts, byte for byte those of
`rel8`) and a tool note, so no build input changed. The commits after
`2927fcb` add the picture target `make eco-picture`, whose make include is
an input of the ECO stage, so that stage runs again, with the same result
(the derivative's ECO `final.def` came out with the same MD5 in the
working build), and documents. The run record is
[runs/release22.rst](runs/release22.rst), and the ECO's own record
[runs/eco_revision_id.rst](runs/eco_revision_id.rst).

Release 2.2 changes against 2.1, in both designs:

- `ID` reads 0x4745 in bits 31:16, the lane count in bits 15:8 and the
  revision 0x03 in bits 7:0, so 0x47450203 and 0x47450303, where 2.1 read
  0x47450002 in both. Nothing else changes at the ports or registers. The
  copy's bench runs that read `ID` and three unit benches failed on 2.1's
  RTL (8 of 8 runs for each lane count) and pass on the patched RTL
  ([runs/revision_id_tests.rst](runs/revision_id_tests.rst)).
- The change is a patch in `eco/revision_id` applied to a copy of the
  sources, and a metal-only ECO on each design's routed 2.1 database:
  five spare cells of cluster `c19` in the two-lane block and seven in the
  derivative, found by function in 2.1's netlist, every other net held as
  fixed shapes, the touched nets routed on M2 and M3. The routed ECO
  netlists are proved equivalent to the patched RTL (`make eco-eq`).
- The change costs the layers V1, M2, V2 and M3 in the two-lane block, and
  V1 to V3 and M2 to M4 in the derivative, where three touched nets had M4
  wiring in 2.1.
- The chip takes 2.2's GDS, netlist, SPEF and Liberty models from
  `build/eco/views` (`build/lanes3/eco/views`); the LEF and the hand-off
  SDC are 2.1's.

| target | limit | 2.1 two lanes | 2.1 three lanes | 2.2 two lanes | 2.2 three lanes | from |
|---|---|---|---|---|---|---|
| `ID` | 0x4745, lane count, revision 0x03 | 0x47450002 | 0x47450002 | 0x47450203 | 0x47450303 | the copy's bench on the RTL and the netlist (sign-off `bench`, `gatesim`) |
| throughput, one light, no hits, no clipping | two lanes at least 50.0, three lanes at least 75.0 M vertices/s | 53.4 M vertices/s | 80.0 M vertices/s | 53.4 M vertices/s | 80.0 M vertices/s | sign-off `bench`, `goals` |
| rates with 0 to 4 lights | the schedule table within 1% | passed | passed | passed (RTL as 2.1's) | passed (RTL as 2.1's) | `make rates-check` (CI) |
| bench | every run passes | 12 of 12 runs | 12 of 12 runs | 12 of 12 runs, on the copy's cases | 12 of 12 runs, on the copy's cases | sign-off `bench` |
| `ID` tests first | fail on 2.1's RTL, pass patched | -- | -- | 8 of 8 fail on 2.1, 8 of 8 pass | the same | `make eco-tests-first` (run `rid_t1`) |
| coverage | 90% of lines and branches | 99.4% / 98.3% | 99.4% / 98.3% | 99.4% / 98.3% | 99.4% / 98.3% | sign-off `coverage` |
| mutants, default draw | 85% of 30, 70% of 20 in control | 93.3% / 90.0%, survivors 3, 13, 110, 111 | 96.7% / 95.0%, survivors 13, 111 | 93.3% / 90.0%, survivors 3, 13, 110, 111 | 96.7% / 95.0%, survivors 13, 111 | sign-off `mutants` |
| size | near the plan: 52,000 (two lanes), 62,500 (three lanes) | 54,504 synthesized; 62,543 routed, spares included | 62,823 synthesized; 71,926 routed | 2.1's 62,543 routed cells; 54,368 in the patched RTL's synthesis | 2.1's 71,926 routed cells; 62,810 synthesized | sign-off `size`, `make cell-usage-final` |
| cells added, removed, resized, moved | none | -- | -- | 0, 0, 0, 0 | 0, 0, 0, 0 | sign-off `frozen`, `goals` |
| nets rewired or made | the map's nets only | -- | -- | 10 | 13 | sign-off `frozen`, `goals` |
| layers that differ from 2.1 | M2 to M7 and V1 to V6 at most; M1, V7 to V9, M8, M9 none | -- | -- | V1, M2, V2, M3 | V1 to V3, M2 to M4 | `make eco-masks` |
| frozen M1 (sign-off) | no change | -- | -- | 10 new V1 vias counted as M1; the M1 mask unchanged (tool row) | 13 new V1 vias counted as M1; the M1 mask unchanged (tool row) | sign-off `frozen`, `make eco-masks` |
| setup at SS, 5% OCV, 40 ps uncertainty | not negative; two lanes at least +25 ps (1.1 goal) | +53.0 ps | +77.3 ps | +53.0 ps | +77.3 ps | sign-off `slack`, `goals` |
| hold at FF (and every corner), 10 ps uncertainty | not negative | +7.6 ps | +7.3 ps | +7.6 ps | +7.3 ps | sign-off `slack` |
| shift mode, every corner | not negative | setup +4.51 ns, hold +7.6 ps | setup +4.51 ns, hold +7.3 ps | setup +4.51 ns, hold +7.6 ps | setup +4.51 ns, hold +7.3 ps | sign-off `slack` |
| skew in the core domain, flops and macro clock pins, SS, TT, FF | at most 80 ps | 41.3, 30.6, 28.5 ps | 38.7, 25.2, 20.7 ps | 41.3, 30.6, 28.5 ps | 38.7, 25.2, 20.7 ps | `make skew` |
| hold buffers | at most 4,000 | 3,080 | 3,568 | 3,080 | 3,568 | `make hold-buffers` |
| standard-cell area | two lanes at most 10,523.7 um2 (1.1 goal) | 10,292 um2 | 11,834 um2 | 10,292 um2 | 11,834 um2 | sign-off `placement`, `goals` |
| sign-off workload power, memories included | two lanes at most 93.66 mW (1.1 goal) | 93.61 mW | 100.68 mW | 93.61 mW | 100.68 mW | sign-off `power`, `goals` |
| full-load standard-cell power at SS | -- | 11.67 mW | 15.84 mW | 11.67 mW | 15.84 mW | `make idle-power ROUTED=1` |
| idle power, stream empty after a draw | at most 15% of full load at SS | 4.49% (0.524 mW) | 3.74% (0.592 mW) | 4.49% (0.524 mW) | 3.74% (0.592 mW) | `make idle-power ROUTED=1` |
| static IR drop at SS | at most 3% per rail | 2.27% VDD, 2.03% VSS | 2.18% VDD, 1.94% VSS | 2.27% VDD, 2.03% VSS | 2.18% VDD, 1.94% VSS | sign-off `ir` |
| DRC and LVS | kit's deck, no class beyond a stock block's; every pin on its net | pass | pass | pass | pass | sign-off `drc`, `lvs` |
| SLVT share | at most 35% of instances | 361 (0.58%) | 601 (0.84%) | 361 (0.58%) | 601 (0.84%) | `make cell-usage-final` |
| approved cells only | no instance outside the list | none outside it | none outside it | none outside it | none outside it | `make cell-usage-final` |
| spare cells | about 0.5% of the instances; every row point within 45 um of a cluster; none in a keep-out | 22 clusters, 330 cells (0.53%), farthest row point 44.4 um | 22 clusters, 330 cells (0.46%), 44.4 um | 5 in use (`c19`), 303 spares left | 7 in use (`c19`), 301 spares left | `make floorplan-check`, `make cell-usage-final` |
| outline, pins and macros | 3:2 at 54%; die area as the goal; pins on their edges in one stretch per interface; macros R0 or MY | 207.36 x 138.24 um, 28,665 um2; 408 pins, 21 macros | 216.864 x 144.72 um, 31,385 um2; the same | 2.1's | 2.1's | `make floorplan-check`, sign-off `frozen`, `goals` |
| scan | 16 chains within one flop, traced and flushed | 835 or 836, 1 lockup latch | 964 or 965, 1 lockup latch | 2.1's chains, flushed on the ECO netlist | the same | `make scan-shift-final` |
| four-state reset | no control output unknown after reset | 0 unknown, RTL and netlist | 0 unknown, RTL and netlist | 0 unknown, patched RTL and netlist | the same | `make four-state`, `make eco-four-state` |
| equivalence, RTL to netlist | proved | synthesized, placed and tree-stage netlists (CI); routed by sign-off `rtl`, `equiv` | the same | routed ECO netlist against the patched RTL; sign-off `rtl`, `equiv` | the same | `make eco-eq`, sign-off |
| hand-off views | read back within 25 ps | within 7.4, 4.7, 3.4 ps | within 7.4, 4.7, 3.4 ps | within 7.4, 4.7, 3.4 ps | within 7.4, 4.7, 3.4 ps | `make views-check`, `make eco-checks` |


The 2.1 columns come from run `rel7` and the 2.2 columns from run `rel8`,
except two rows: the rates come from CI runs `ci25` (2.1) and `ci26`
(2.2), which run them on `rtl/`, and the tests-first row from run
`rid_t1`. Goals marked 1.1 are that release's own. Release 2.0's and
1.2's figures are in the release notes.

Open items and known weaknesses:

- Both ECO levels fail the sign-off command's `frozen` item `layer/M1` at
  the release bars, because the check counts the new V1 vias on the used
  spares' M1 pins as M1 wiring (a `tool:` row in `signoff/pending`; the
  GDS XOR of M1 against 2.1 is empty). 2.1's spare outputs have no via, so
  a later respin could give each one a via and an M2 stub, so that a
  metal-only change starts on M2.
- The derivative's change also costs V3 and M4: its take net, its old D
  net of bit 8 and its cluster's tie net had M4 wiring in 2.1, and the ECO
  routes them again on M2 and M3. Keeping a net's wiring and routing only
  its new branch was not built. In the derivative the router could not
  reach the spares beside the tie net's kept wiring (three violations), so
  the stage routes that tie net again whole.
- The ECO map sets bits only, from one cluster. A change that clears a
  bit or needs more gates than one cluster holds would need more of the
  map. Its decode nets are found by biased random simulation and then
  proved with the whole netlist; uniform values had accepted a wrong net
  in the two-lane block (design review, row 76).
- 2.1's test patterns do not apply to 2.2, because capture through the
  changed `core_rdata` flops differs. The project builds no patterns.
- Mutant survivors. The default draw leaves 3, 13, 110 and 111 on two
  lanes, and 13 and 111 on three, in both releases. Mutant 3 was proved
  from the reset with the bound of the older proofs and gave no answer in
  1,500 s (run `m3eq1`), so it stays a survivor. Seed 2 leaves 9, 93, 98
  and 108, and seed 3 leaves 23 (22 on three lanes), 105 and 109, on both
  lane counts. The proofs of the older survivors ended without an answer
  ([runs/mutants_release21.rst](runs/mutants_release21.rst)).
- The locked testbench fails an address handshake at a `clk_axi` edge
  where its model of the core reset reads 1, while the interface page
  states that such an address is taken and answered SLVERR. A bench patch
  with a case that offers an address in that cycle is proposed in
  [runs/bench_axi_reset_edge.patch](runs/bench_axi_reset_edge.patch): it
  fails two wrong RTL copies and passes 2.1's RTL on both lane counts
  ([runs/axi_reset_edge.rst](runs/axi_reset_edge.rst)), and the locked
  copy has not taken it.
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
- The two-lane workload power is 0.049 mW under its goal of 93.66 mW in
  both releases.
- Both designs have the top module `geometry_engine`, so their views share
  a cell name, and a chip takes one of them (design review row 53). From
  2.2, `ID` tells them apart.
- The macros have only a typical view, so every figure that depends on
  macro timing or power is an estimate (sign-off applies the 10% derate).
- The sign-off command's DRC ran on a part of the windows, as the command
  chooses, and its RTL comparison rests some compare points in the
  clipper's color products on 20,000 random cycles (release 2.1's record
  gives the counts).
- Idle power leaves out the decap cells' leakage (they have no timing
  view), glitches (the simulation has no delays) and the internal power of
  the loads of macro outputs.
- The 50 ps limit between the clock ports is the integrator's to meet.
  The block's timing model does not check it, because the paths that
  depend on it lie inside the block.
- The timing models have no on-chip variation, only the longest
  clock-to-output of each output, and the functional mode only. The
  integration notes say how the chip allows for each.
- Sign-off reads hold at FF as +7.6 ps (two lanes) and +7.3 ps (three
  lanes), under the 8 ps that the layout's repair keeps by the flow's own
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
- Not traced from 2.0 to 2.1: the derivative's 519 more hold buffers and
  936 more routed cells, and the two-lane block's 247 fewer SLVT cells.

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
check of the placed layout, and then release 2.2's patched copy: its
model's tests, the unit benches that read `ID` and the sign-off command's
design and bench checks on the copy's cases for the design's lane count.
The two-lane run also runs the model's tests, the unit benches, the rate
check and the clock-stop runs, which do not depend on the design. On a
clean clone of `a4996b3` with an empty home folder, CI passed its 18 steps
for the two-lane block and 14 for the derivative in 20 minutes (run
`ci27`), with a sign-off run of the two-lane ECO level going on beside it;
run `ci26` on `893a447` took 21 minutes beside the release run. The later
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
| `make eco-src` | release 2.2's patched copy of the sources, with the cases written by the patched model for the design's lane count, into `build/eco/src/` (`build/lanes3/eco/src/`) |
| `make eco-tests-first` | the copy's runs and unit benches that read `ID`, against 2.1's RTL (each must fail) and the patched RTL (each must pass) |
| `make eco-model-test eco-unit eco-function` | the copy's model tests, its unit benches, and the sign-off command's design and bench checks on it |
| `make eco` | the ECO on the routed 2.1 layout: the map onto spare cells, the touched nets routed with every other net held, extraction, timing and the GDS, into `build/eco/layout/` |
| `make eco-masks` | the per-layer XOR of the ECO's GDS against 2.1's; fails if M1, V7 to V9, M8 or M9 differ |
| `make eco-eq` | equivalence of the routed ECO netlist with the patched RTL |
| `make eco-checks` | the project's checks on the ECO layout, its views and their read-back, into `build/eco/` |
| `make eco-picture` | a picture of the change, the touched nets over the cells around them |
| `make signoff` | for each design in turn, everything from a clean checkout to GDS, the project's checks and the whole sign-off run of the base design and then of its ECO level (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make signoff-design` | the same for the base design that `DESIGN` names; `make signoff-eco` for its ECO level |
| `make release` | the four levels at the sign-off command's release bars, where nothing may be open, each level's checks beside the sign-off run of the level before; the logs and exit codes go to `build/release/` |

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
| `signoff/` | sign-off configurations of both designs and of their ECO levels, the specification's limits of each design, and the pending list |
| `eco/` | release 2.2's patches, design files, ECO stage and make include |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, units, integration notes, design review and release notes |
