# Geometry engine

`geometry_engine` is the vertex transform, lighting and clipping engine of an
avionics graphics processor. It takes indexed vertices from vertex fetch,
transforms and lights them in FP32, assembles triangles, clips them against
the view volume and two user planes, and writes fixed-point screen vertices
to triangle setup. It is one flat block on ASAP7 with the yield-approved cell
list, clocked at 800 MHz, with 21 SRAM macros.

![Routed layout](doc/layout.png)

The picture is the routed layout of release 1.2: the cache macros in the
south-west, the polygon buffers in two rows in the south centre, the output
FIFO in the south-east and the constant store on the north edge, with the
lanes and the viewport's logic between them. The 217 cells of the 1.2 ECO
sit among the control unit's cells near the middle of the north edge.

Release 1.2 is commit `d211b3f`, release 1.1 is commit `98f6082` and
release 1.0 is commit `b9acdcd`.

The specification is [doc/geometry_engine.rst](doc/geometry_engine.rst), the
ports, registers and arithmetic are in [doc/interface.rst](doc/interface.rst),
the units' signals in [doc/units.rst](doc/units.rst), the release 1.2 ECO
plan in [doc/eco_nonfinite.rst](doc/eco_nonfinite.rst), the integration
notes in [doc/integration.rst](doc/integration.rst), the design review in
[doc/design_review.rst](doc/design_review.rst), and the release notes in
[doc/release_notes.rst](doc/release_notes.rst).

## Status

Release 1.2 reports the triangles that the clipper rejects because a
value is not finite: `IRQ_STATUS` bit 2 with its enable, the count
`NONFINITE_COUNT` at 0x018, and `ID` 0x47450002. It is a functional ECO
on the routed 1.1 database. The 1.1 RTL, testbench, constraints and flow
scripts stay in the tree unchanged, and `eco/nonfinite/` holds the patches
of the RTL, the reference model, the testbench and the unit benches, which
make applies to a copy under `build/eco/src`, and the ECO script, which
adds 217 cells by query with every standing cell locked and routes only
the 310 nets that they touch. `signoff/geometry_engine_nonfinite.toml` is
the ECO's own sign-off configuration, with the locked limits, a frozen
comparison against the 1.1 layout and its own goals.

`make release THREADS=4`, run on a clean checkout of commit `d211b3f`
with an empty build folder (run `rel4`, 102 minutes), built the 1.1
layout, ran the project's checks and the sign-off command's release run
on it, then built the ECO on that database, ran the same checks on the ECO
layout and ended with the ECO configuration's release run, in both modes
at every corner: **SIGNOFF PASS** at the release bars for both, 28 checks
for 1.1 and 29 for 1.2, with nothing open
([runs/eco_nonfinite.rst](runs/eco_nonfinite.rst)). The clone stood
outside the project's folder, so the lock check had nothing to compare
there and was not applicable; `signoff lock` in the working tree passes.
Later commits change only CI, run records and documents.

Run `sign10`, the sign-off command on the ECO layout of run `nf3`
(commit `07a768a`), gave **SIGNOFF PASS** with 29 checks
([runs/eco_nonfinite.rst](runs/eco_nonfinite.rst)): no standing cell
moved, resized or removed, the ports, pins, outline and clock tree kept
but for the 19 new flops as sinks, and the ECO netlist proved equal to
the resynthesised patched RTL and matched to the patched RTL.

To rebuild release 1.1 or 1.0, check out `98f6082` or `b9acdcd` in a clean
clone, give it an empty `build` folder and run `make release THREADS=4`.
On a later commit, `make final` still builds the 1.1 layout: its RTL,
constraints and stage scripts are unchanged (the layout's make include
only gained the ECO's hooks), and run `rel4` gave the same `final.def` as
run `rel3` built from `4d62f79`. The flow repeats exactly at a fixed thread count.

The RTL froze at commit `024991c` and changed twice since: at `b3b3207`
for the second design review's cases, and at `08bd112`, where six reads
whose index has spare codes now read the array's last entry on them.
Release 1.2's change is a patch, and the specification lists it with the
others under "Changes after RTL freeze". The outline is a
fixed setting of the layout: a die of 207.36 x 138.24 um and a core of
203.04 x 133.92 um.

The 1.1 column comes from run `rel2` on the layout that `make release`
built from commit `98f6082` (run `rel3` repeated it). The 1.2 column comes
from run `sign10` and `make eco-checks` on the ECO layout of `nf3`, which
the release run `rel4` built again. Targets marked 1.2 are the ECO's own.

| target | limit | 1.1 (`rel2`) | 1.2 (`sign10`, `nf3`) | from |
|---|---|---|---|---|
| throughput, one light, no hits, no clipping | at least 50.0 M vertices/s | 53.4 M vertices/s | 53.4 M vertices/s | sign-off `bench`, run `test=workload` |
| bench | every run passes | 12 of 12 runs (16 cases) | 12 of 12 runs (16 cases), patched bench and cases | sign-off `bench` |
| coverage | 90% of lines and branches | 99.4% / 98.4% | 99.4% / 98.4% | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 96.7% / 90.0%, 3 survivors | 96.7% / 90.0%, the same 3 survivors (below) | sign-off `mutants` |
| size | near 52,000 cells, LANES 2 or 3 | 54,537 synthesized; 62,273 routed standard cells | 54,691 resynthesised; 62,490 routed standard cells | sign-off `size`, `make cell-usage-final` |
| ECO edit | 1.2: no cell moved, at most 500 added | -- | 217 added, 0 removed, 0 resized, 0 moved; 310 nets routed again | sign-off `frozen`, `goals` |
| frozen items | 1.2: ports, pins, pin order, outline, placement, clock tree | -- | unchanged, clock tree but for the 19 new flops as sinks | sign-off `frozen` |
| setup at SS, 5% OCV, 40 ps uncertainty | slack not negative; 1.1 and 1.2: at least +25 ps | +64.1 ps | +59.1 ps | sign-off `slack`, `goals` |
| hold at FF (and every corner), 10 ps uncertainty | slack not negative | +6.9 ps | +6.9 ps | sign-off `slack` |
| shift mode, every corner | slack not negative | setup +4.51 ns, hold +6.9 ps | setup +4.51 ns, hold +6.9 ps | sign-off `slack` |
| crossings between `clk` and `clk_axi`, 50 ps port skew | slack not negative with the skew added | met | met | sign-off `slack`, [runs/port_skew.rst](runs/port_skew.rst) |
| skew in the core domain, flops and macro clock pins | at most 80 ps | 39.8, 30.4, 25.1 ps | 39.8, 30.4, 25.1 ps | `make skew` |
| hold buffers | at most 4,000 | 3,158 | 3,162 | `make hold-buffers` |
| standard-cell area | 1.1: below 1.0 (10,523.7 um2); 1.2: at most 10,300 um2 | 10,237 um2 | 10,261 um2 (+24 um2) | sign-off `placement`, `goals` |
| sign-off workload power, memories included | at most 93.66 mW | 93.36 mW | 93.36 mW (+0.006 mW) | sign-off `power`, `goals` |
| full-load standard-cell power at SS | -- | 11.38 mW | 11.39 mW | `make idle-power ROUTED=1` |
| static IR drop at SS | at most 3% per rail | 2.27% VDD, 2.03% VSS | 2.27% VDD, 2.03% VSS | sign-off `ir` |
| DRC and LVS | kit's deck, no class beyond a stock block's; every pin on its net | pass | pass | sign-off `drc`, `lvs` |
| idle power, stream empty after a draw | at most 15% of full load at SS | 4.50% (0.512 of 11.38 mW) | 4.53% (0.515 of 11.39 mW) | `make idle-power ROUTED=1` |
| SLVT share | at most 35% of instances | 331 of 62,273 (0.53%) | 331 of 62,490 (0.53%) | `make cell-usage-final` |
| approved cells only, clock, hold, tie and lockup cells included | no instance outside the list | none outside it | none outside it | `make cell-usage-final` |
| outline | 3:2 at 54% starting utilisation; die area 28,665 to 28,666 um2 | 207.36 x 138.24 um, 54.5%; 28,665 um2 | the same outline; 28,665 um2 | `make floorplan-check`, sign-off `goals` |
| pins and macros | vin west, vout east, AXI, status, clocks north; one stretch per interface; macros R0 or MY | 408 pins on their edge, 4 groups each within its span, 21 macros R0 or MY | unchanged (floorplan check on the ECO layout) | `make floorplan-check` |
| scan | 16 chains within one flop, traced and flushed | 16 chains of 834 or 835, 1 lockup latch, traced and flushed on the tree stage's and the final netlist | 16 chains of 835 or 836, 1 lockup latch, traced and flushed on the ECO netlist | `make scan-shift`, `make scan-shift-final` |
| four-state reset | no control output unknown after reset | 0 unknown, RTL and netlist | 0 unknown, patched RTL and its netlist | `make four-state`, `make eco-four-state` |
| equivalence, RTL to netlist | proved | synthesized, placed and tree-stage netlists; routed by sign-off `rtl`, `equiv` | routed ECO netlist against the resynthesised and the patched RTL by sign-off `equiv`, `rtl` | `make eq`, `make eq-place`, `make eq-cts` (CI), sign-off |
| hand-off views | read back | within 15.3, 7.2, 4.4 ps | within 15.2, 7.3, 4.4 ps; scan chain view equal to the traced chains | `make views-check` |

Open items and known weaknesses:

- Mutant survivors: the clipper's unit clock-gate enable stuck open (13
  and 109 in the 1.1 draw, 13 and 110 in the 1.2 draw; power only). Both
  are caught by the unit bench `tests/unit/unit_gates_tb.sv`, which the
  mutant check does not run. A third survivor (110 in 1.1, 111 in 1.2), a
  constant bit in the clipper's `positive_a` write, was shown equivalent
  by argument: the bit it also writes is read only after a clip pass has
  written it again.
- The mutant check's default draw put no mutant into the 1.2 logic. Other
  draws, tried as probes with `--seed 2` and `--seed 3` on the patched
  RTL, left survivors: seed 2 fell to 25 of 30 over all modules, every
  survivor in 1.1 logic (a count bit held at 0 was caught once the
  `nonfinite` case read the count along a long draw), and seed 3 passed
  but left one survivor in the clipper's non-finite flag (its collected
  term stuck at 0), which no bench run shows.
- The 1.2 rules that a bench script cannot time, a clear meeting a
  rejection, a read racing an increment and the count's saturation at
  0xFFFF, are checked only in the control unit's own bench (`make
  eco-unit`), which the mutant check does not run. The locked case format
  page does not describe the tags and masked reads of the 1.2 cases.
- The ECO's balance rule put five new flops on chains with no flop near
  the control unit, so ten scan links are 70 to 132 um long. One new flop
  hangs its scan input on the QN net that starts the block's worst setup
  path, which costs that path 5 ps (+64.1 to +59.1 ps).
- The macros have only a typical view, so every figure that depends on
  macro timing or power is an estimate (sign-off applies the 10% derate).
- The sign-off command's DRC ran on 59 of the die's 294 windows, as the
  command chooses, and its RTL comparison rests 54 compare points in the
  clipper's color products on 20,000 random cycles (of 43,114 in 1.1 and
  43,171 in 1.2).
- Idle power leaves out the decap cells' leakage (they have no timing
  view), glitches (the simulation has no delays) and the internal power of
  the loads of macro outputs.
- The 50 ps limit between the clock ports is the integrator's to meet.
  The block's timing model does not check it, because the paths that
  depend on it lie inside the block.
- The timing models have no on-chip variation, only the longest
  clock-to-output of each output, and the functional mode only. The
  integration notes say how the chip allows for each.
- FIFO macro 0's clock leaf still hangs on a late net of the FIFO's tree
  (about 370 hold buffers at its inputs), and the cache macros are clocked
  about 20 ps after their writers at FF. The tree builder delays the FIFO's
  gate, and a branch there adds a stage; no fix was found in this release.
- A few scan links between units still need hold buffers (about 120),
  because bins of mean arrival leave out the derate on clock paths that
  two units do not share. Ordering each chain by unit first was not tried.
- Sign-off reads hold at FF as +6.9 ps in 1.1 and 1.2, under the 8 ps
  that the layout's repair keeps by the flow's own extraction (1.0:
  +9.8 ps). The pins' 1.1 places made `vin_ready` and `vout_valid` 126
  and 84 ps slower from clock to output at SS than in 1.0, within their
  budgets.
- Shift mode is timed by the sign-off command alone: with the test enables
  held at 1, OpenSTA passes no edge through a clock gate, so the layout
  stages time the scan links in functional mode.
- Global routing ends with 5 gcell edges one track over the router's
  reserve (7 in 1.0), none short of tracks; detailed routing is clean.
- The kit has one set of extraction rules, so the slow and fast corners use
  the same RC.
- In one CI run on a clean clone of `c32d321`, the sign-off command's mutant
  check failed to start one bench copy ("Text file busy") while it ran its
  copies on every core. `make function` now gives the command the build's
  thread count, and the check has passed in every run since.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It runs the model's tests, the unit benches, the sign-off command's
lock, design, bench, coverage and mutant checks, the same for release 1.2
on the patched copy (the patched model's tests, the control and clipper
unit benches, and the ECO configuration's lock, design and bench checks),
synthesis, the equivalence
proof of the synthesized netlist, the layout through global placement (which
fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), the equivalence proof of the placed
netlist with scan held off, the floorplan check, the four-state reset check,
the clock-tree stage with the scan chains' check and shift simulation on its
netlist and that netlist's equivalence proof, the cell-usage report of the
placed netlist, the sign-off command's early check of the placed
layout, and its early check of the ECO configuration on the resynthesised
patched RTL. On a clean clone of `530f426` with an empty home folder, CI
passed its 15 steps in 21 minutes on 8 threads.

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
| `make eq-place` | equivalence of the placed netlist with the RTL, scan held off and the scan outputs left out |
| `make floorplan-check` | the placed design against the floorplan and scan targets |
| `make early` | the sign-off command's early check of the placed layout |
| `make four-state` | four-state simulation of the RTL and the netlist: no control output unknown after reset |
| `make scan-shift` | the scan chains of the tree stage's netlist traced and held to the placement's chains and the order map, then a pattern flushed through each |
| `make eq-cts` | equivalence of the clock-tree stage's netlist with the RTL, where the scan chains take their final order |
| `make cell-usage` | cells of the placed netlist by library and drive, the SLVT share and the approved list, into `build/cell_usage.txt` |
| `make ci` | the steps above, as CI runs it |
| `make final` | clock tree with the scan order, routing, the ECO rounds and the GDS, into `build/layout/` |
| `make scan-shift-final` | the same chain check and flush on the final netlist, into `build/dft/shift_final/` |
| `make skew` | skew and insertion delay in the core domain at SS, TT and FF |
| `make idle-power ROUTED=1` | idle against full-load standard-cell power at SS on the routed layout (the stages before the clock tree fail the script's activity check) |
| `make views` | hand-off views: GDS, LEF, Liberty at each corner, netlist, SPEF, SDC and the scan chains, into `build/views/` |
| `make cell-usage-final` | the same checks on the routed block, its netlist view with the taps, fill and decaps of `final.def`, into `build/cell_usage_final.txt` |
| `make views-check` | the views read back: the LEF abstract against the routed DEF and for whole-layer obstructions on M1 to M7, each corner's Liberty model at an empty top level against the routed netlist and its SPEF, and the scan view against the chains traced in the netlist |
| `make hold-buffers` | the routed layout's hold buffers by endpoint class, with the hold requirement and clock latencies at FF; fails above `HOLD_BUFFER_LIMIT` (4,000) |
| `make vout-ready-paths` | the paths from `vout_ready` to every endpoint at SS on the extracted layout |
| `make eco-src` | the release 1.2 copy of the sources in `build/eco/src`, with the patches of `eco/nonfinite/` applied and the cases written by the patched model |
| `make eco-synth` | synthesis of the patched RTL, into `build/eco/synth/` |
| `make eco` | the 1.1 layout, then the ECO script on a copy of its database and the final stage, into `build/eco/layout/` |
| `make eco-checks` | the project's checks on the ECO layout: floorplan, chains and shift, skew, views and their check with the scan view, cell usage, hold buffers, idle power, four-state |
| `make eco-function` | CI's release 1.2 checks: the patched model's tests, the control and clipper unit benches (`make eco-unit`), the ECO configuration's lock, design and bench |
| `make signoff` | everything from a clean checkout to GDS, the project's checks and the whole sign-off run, for 1.1 and then for the 1.2 ECO (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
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
| `tests/` | generated cases, the model's tests, unit benches |
| `flow/` | constraints by mode, floorplan, power grid, placement and scan scripts |
| `eco/nonfinite/` | release 1.2: patches of the RTL, model, testbench and unit benches, the patched design file, the ECO script and its make include |
| `scripts/` | library script, schedule generator and the project's own checks |
| `signoff/` | sign-off configurations of 1.1 and of the 1.2 ECO, and the specification's limits |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, units, integration notes, design review and release notes |
