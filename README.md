# Geometry engine

`geometry_engine` is the vertex transform, lighting and clipping engine of an
avionics graphics processor. It takes indexed vertices from vertex fetch,
transforms and lights them in FP32, assembles triangles, clips them against
the view volume and two user planes, and writes fixed-point screen vertices
to triangle setup. It is one flat block on ASAP7 with the yield-approved cell
list, clocked at 800 MHz, with 21 SRAM macros.

![Routed layout of the two-lane block](doc/layout.png)

Release 2.0 builds two designs from one RTL: the two-lane block above, and
a three-lane derivative, `geometry_engine_lanes3`, that runs 80.0 M
vertices/s with one light against the two-lane block's 53.3 M (picture
below). The pictures are the routed layouts of the release run `rel5`:
the cache macros in the south-west, the polygon buffers in two rows in the
south centre, the output FIFO in the south-east and the constant store on
the north edge, with the lanes and the viewport's logic between them.

![Routed layout of the three-lane derivative](doc/layout_lanes3.png)

Release 2.0 is commit `76da827`. Release 1.2 is commit `d211b3f`, release
1.1 is commit `98f6082` and release 1.0 is commit `b9acdcd`. Each is
rebuilt from a clean clone of its commit with an empty `build` folder by
`make release THREADS=4`.

The specification is [doc/geometry_engine.rst](doc/geometry_engine.rst),
with the derivative's plan in its section "Three-lane derivative"; the
ports, registers and arithmetic are in [doc/interface.rst](doc/interface.rst),
the units' signals in [doc/units.rst](doc/units.rst), the integration notes
in [doc/integration.rst](doc/integration.rst), the design review in
[doc/design_review.rst](doc/design_review.rst), and the release notes in
[doc/release_notes.rst](doc/release_notes.rst). Release 1.2's ECO plan and
record stay in [doc/eco_nonfinite.rst](doc/eco_nonfinite.rst) and
[runs/eco_nonfinite.rst](runs/eco_nonfinite.rst).

## Status

Release 2.0 is made. `make release THREADS=4` on a clean clone of
`76da827` with an empty `build` folder (run `rel5`) built both designs one
after the other, ran the project's checks on both layouts and the sign-off
command at its release bars, and exited 0 in 2 hours 9 minutes:

- Two-lane block (`signoff/geometry_engine.toml`): **SIGNOFF PASS
  geometry_engine: 28 passed**.
- Three-lane derivative (`signoff/geometry_engine_lanes3.toml`):
  **SIGNOFF PASS geometry_engine_lanes3: 28 passed**.

In both, `lock` read N/A because the clone stood where the locked copy is
not beside it; `signoff lock` and `signoff run ... --only lock` on a clone
of `76da827` placed beside it passed for both configurations (LOCK PASS, 0
of 32 locked files missing or changed). The other checks that read N/A
have nothing to judge: nothing is frozen, the kit has no antenna rules, no
committed view or hardened block is listed, and no fault. The run record is
[runs/release20.rst](runs/release20.rst). The later commits add the
equivalence checker's mutant proofs (a make target and script options in
`tools/`), records and documents. On the last of them the working build's
`make synth` reported the synthesis up to date, with the release run's
netlist (MD5 `fb5385fcb7c6`).

Each layout of `rel5` is byte for byte the working layout that the
project's checks and a partial sign-off had run on before (`two5` and
`l3c`). Against the first pass (`sign13` on `two3`, `sign14` on
`l3fin2`), one flow change went in (`8c2d83b`): the tree stage takes out
the repair buffers that placement had left on input nets far from seven
scan input pins (eight in the derivative), so that each gets a port buffer
at its pin. The views' largest difference fell from 24.4 to 7.6 ps (two
lanes) and 15.8 to 7.4 ps (three lanes) at SS, and the clock tree is the
first pass's ([runs/scan_input_edge.rst](runs/scan_input_edge.rst)). A
first version of the fix in the placement stage made another tree with
117 more clock buffers, and its whole sign-off run `sign15` failed only on
the power goal (93.676 against 93.66 mW).

The 1.2 column comes from run `sign10` and the ECO's checks on the layout
of `nf3`, which the release run `rel4` built again. Both 2.0 columns come
from `rel5`. Goals marked 1.1 and 1.2 were those releases' own.

| target | limit | 1.2 (`sign10`) | 2.0 two lanes (`rel5`) | 2.0 three lanes (`rel5`) | from |
|---|---|---|---|---|---|
| throughput, one light, no hits, no clipping | two lanes at least 50.0, three lanes at least 75.0 M vertices/s | 53.4 M vertices/s | 53.4 M vertices/s | 80.0 M vertices/s | sign-off `bench`, `goals` |
| rates with 0 to 4 lights | the schedule table within 1% | -- | within 0.22% | within 0.15% | `make rates-check` (CI) |
| bench | every run passes | 12 of 12 runs, 16 cases | 12 of 12 runs, 20 cases | 12 of 12 runs, 20 cases | sign-off `bench` |
| coverage | 90% of lines and branches | 99.4% / 98.4% | 99.4% / 98.4% | 99.4% / 98.4% | sign-off `coverage` |
| mutants, default draw | 85% of 30, 70% of 20 in control | 96.7% / 90.0% | 96.7% / 90.0%, survivors 13, 110, 111 | 96.7% / 95.0%, survivors 13, 111 | sign-off `mutants` |
| size | near the plan: 52,000 (two lanes), 62,500 (three lanes) | 54,691 resynthesised | 54,691 synthesized; 62,457 routed standard cells | 62,636 synthesized; 70,990 routed standard cells | sign-off `size`, `make cell-usage-final` |
| setup at SS, 5% OCV, 40 ps uncertainty | not negative; two lanes at least +25 ps (1.1 goal) | +59.1 ps | +77.0 ps | +87.6 ps | sign-off `slack`, `goals` |
| hold at FF (and every corner), 10 ps uncertainty | not negative | +6.9 ps | +7.4 ps | +7.0 ps | sign-off `slack` |
| shift mode, every corner | not negative | setup +4.51 ns, hold +6.9 ps | setup +4.53 ns, hold +7.4 ps | setup +4.51 ns, hold +7.0 ps | sign-off `slack` |
| skew in the core domain, flops and macro clock pins | at most 80 ps | 39.8, 30.4, 25.1 ps | 45.8, 34.5, 29.6 ps | 51.7, 38.0, 30.5 ps | `make skew` |
| hold buffers | at most 4,000 | 3,162 | 3,288 | 3,049 | `make hold-buffers` |
| standard-cell area | two lanes at most 10,523.7 um2 (1.1 goal) | 10,261 um2 | 10,284 um2 | 11,771 um2 | sign-off `placement`, `goals` |
| sign-off workload power, memories included | two lanes at most 93.66 mW (1.1 goal) | 93.36 mW | 93.56 mW | 100.83 mW | sign-off `power`, `goals` |
| full-load standard-cell power at SS | -- | 11.39 mW | 11.61 mW | 16.02 mW | `make idle-power ROUTED=1` |
| idle power, stream empty after a draw | at most 15% of full load at SS | 4.53% | 4.69% (0.545 mW) | 3.97% (0.637 mW) | `make idle-power ROUTED=1` |
| static IR drop at SS | at most 3% per rail | 2.27% VDD, 2.03% VSS | 2.27% VDD, 2.03% VSS | 2.18% VDD, 1.94% VSS | sign-off `ir` |
| DRC and LVS | kit's deck, no class beyond a stock block's; every pin on its net | pass | pass | pass | sign-off `drc`, `lvs` |
| SLVT share | at most 35% of instances | 331 (0.53%) | 608 (0.97%) | 823 (1.16%) | `make cell-usage-final` |
| approved cells only | no instance outside the list | none outside it | none outside it | none outside it | `make cell-usage-final` |
| outline | 3:2 at 54% starting utilisation; die area as the goal | 207.36 x 138.24 um; 28,665 um2 | the same; 54.6% as placement starts | 216.864 x 144.72 um, ratio 1.4985; 31,385 um2; 54.5% | `make floorplan-check`, sign-off `goals` |
| pins and macros | vin west, vout east, AXI, status, clocks north; one stretch per interface; macros R0 or MY | pass | 408 pins on their edge, 4 groups within their spans, 21 macros R0 or MY | the same | `make floorplan-check` |
| scan | 16 chains within one flop, traced and flushed | 835 or 836, 1 lockup latch | 835 or 836, 1 lockup latch | 964 or 965, 1 lockup latch | `make scan-shift`, `make scan-shift-final` |
| four-state reset | no control output unknown after reset | 0 unknown | 0 unknown, RTL and netlist | 0 unknown, RTL and netlist | `make four-state` |
| equivalence, RTL to netlist | proved | by sign-off | synthesized, placed and tree-stage netlists (CI); routed by sign-off `rtl`, `equiv` | the same | `make eq`, `make eq-place`, `make eq-cts`, sign-off |
| hand-off views | read back within 25 ps | within 15.2, 7.3, 4.4 ps | within 7.6, 4.8, 3.4 ps | within 7.4, 4.7, 3.5 ps | `make views-check` |

Figures that moved by more than 2% from 1.2 in the two-lane block:

- Setup rose from +59.1 to +77.0 ps, because setup repair after the tree
  and on global routes now aims 30 ps past zero. Before that change the
  same RTL ended at +24.7 and +39.1 ps in two builds whose trees differed
  only at the constant store's gate (runs `two1` and `two2`,
  [runs/two_lane_rebuild.rst](runs/two_lane_rebuild.rst)).
- Skew rose from 39.8 to 45.8 ps at SS, 30.4 to 34.5 ps at TT and 25.1 to
  29.6 ps at FF. In the first pass the earliest sinks came 2 to 4 ps
  earlier than in 1.2 and the latest, FIFO macro 0's leaf, 0.5 to 2.6 ps
  later. The release run's tree has the first pass's buffers and fanouts,
  and the later repairs moved its skew by about 1 ps.
- Hold buffers rose from 3,162 to 3,288. In the first pass 112 of the 117
  more at inputs from ports were on `vin_data`, at the input skid buffer,
  whose clock the rebuilt tree reaches 2.5 ps later, and 80 more were at
  the FIFO macros.
- SLVT cells rose from 331 to 608. In the first pass the 229 more (560)
  all came from placement's repair, in the lanes, the viewport and the
  clipper; the release layout's 48 more were not split. Idle power rose
  from 4.53% to 4.69% of full load with their leakage.
- The views' largest difference at SS fell from 15.2 to 7.6 ps. It is now
  a scan output's clock-to-output; the scan inputs read within 1.5 ps
  for setup and 3.9 ps for hold.

Tests added in release 2.0, beyond the first pass
([runs/mutants_release20.rst](runs/mutants_release20.rst),
[runs/mutants_gates.rst](runs/mutants_gates.rst)): four cases that catch
four survivors of the seed-2 probe (`clip_divide`, `viewport_readback`,
and `rate_unlit` and `write_burst`, whose runs carry a watchdog a little
above the RTL's cycle count), which took seed 2 from 26 to 29 of 30 on
both lane counts. The other survivors of the probes have no test, for the
reasons below.

Open items and known weaknesses:

- Mutant survivors, all in logic older than 1.2. The default draw leaves
  13 (the clipper's unit gate enable held open), `clip_enable`'s term held
  at 1 (110 on two lanes, 111 on three) and, on two lanes, 111 (a constant
  bit of the clipper's `positive_a` write). The probes leave seed 2's 9, 92, 93, 98 and 108 and
  seed 3's 23, 104 and 108 on two lanes, and their counterparts on three.
  The clock-gate mutants (13, 110, seed 2's 9, 98 and 108) change only
  which edges reach registers; the sign-off command refuses a bench that
  looks inside the design (a `bind` was refused), and the equivalence
  checker's proofs from reset ended without an answer within 900 s, so
  they stay survivors. Seed 2's 92 (an AXI read accepted in the cycle a
  reset starts) needed a read address offered during an AXI reset, which
  the locked bench's AXI reset task now offers (2.0's probes ran before
  it); the proof shows it differs at `axi_arready`. 111, 104
  and 108 change no output by our reading, but no proof decided them (104 and seed 3's 108 ran 1,500 s each on the whole design); 23
  needs a master that breaks AXI4-Lite, and 93 shows only as a few cycles
  after a rare cache allocation.
- The watchdogs of the `cache` and `axi` runs hold them within 9% and 3%
  of the RTL's cycle counts, so any change that slows those runs by more
  must measure them again on both lane counts.
- Seen once in a simulation of the `clip` run with internal signals
  printed, and not followed up: `sts_idle` reads 1 while a vertex that
  starts a new state waits in the input skid buffer during a state commit,
  which the interface's wording of the flag does not allow for. Found by
  reading the RTL only: the AXI slave's read ready can be set at the edge
  where the core reset rises.
- Both designs have the top module `geometry_engine` and read `ID` as
  0x47450002, so their views share a cell name and software cannot read
  the lane count (design review row 53). A chip takes one of them.
- The macros have only a typical view, so every figure that depends on
  macro timing or power is an estimate (sign-off applies the 10% derate).
- The sign-off command's DRC ran on 59 of 294 windows (two lanes) and
  66 of 330 (three lanes), as the command chooses, and its RTL comparison
  rests 54 compare points of the clipper's color products on 20,000
  random cycles (of 43,171 and 49,366).
- Idle power leaves out the decap cells' leakage (they have no timing
  view), glitches (the simulation has no delays) and the internal power of
  the loads of macro outputs.
- The 50 ps limit between the clock ports is the integrator's to meet.
  The block's timing model does not check it, because the paths that
  depend on it lie inside the block.
- The timing models have no on-chip variation, only the longest
  clock-to-output of each output, and the functional mode only. The
  integration notes say how the chip allows for each.
- FIFO macro 0's clock leaf still hangs on a late net of the FIFO's tree.
  The tree builder delays the FIFO's gate, and a branch there adds a stage.
- A few scan links between units still need hold buffers, because bins of
  mean arrival leave out the derate on clock paths that two units do not
  share.
- Sign-off reads hold at FF as +7.4 ps (two lanes) and +7.0 ps (three
  lanes), under the 8 ps that the layout's repair keeps by the flow's own
  extraction.
- Shift mode is timed by the sign-off command alone: with the test enables
  held at 1, OpenSTA passes no edge through a clock gate, so the layout
  stages time the scan links in functional mode.
- Global routing ends with 5 gcell edges one track over the router's
  reserve in the two-lane block and none in the derivative, none short of
  tracks; detailed routing is clean.
- The kit has one set of extraction rules, so the slow and fast corners use
  the same RC.
- The two designs' outline settings (`flow/geometry_engine/setup.tcl` and
  `flow/geometry_engine_lanes3/setup.tcl`) repeat the same lines with other
  values, and the derivative's floorplan, clock and ECO files source the
  two-lane block's, since both arrangements are the same so far.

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
the unit benches and the rate check, which do not depend on the design.
On a clean clone of `2c3e81f` with an empty home folder and nothing else
running, CI passed its 14 steps for the two-lane block and 11 for the
derivative in 22 minutes (run `ci22`); the mutant checks, whose runs now
carry four more cases, took 278 s (two lanes) and 284 s (three lanes) of
that, against 258 and 249 s and 20 minutes in the first pass's `ci20`.
The later commits change only documents, run records and tool notes. An earlier run on `28d16c4`
(`ci21`) passed the same steps in 26 minutes while the release run held
four of the 15 cores.

`DESIGN=geometry_engine_lanes3` selects the derivative for any target
below; its results go to `build/lanes3/`.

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
