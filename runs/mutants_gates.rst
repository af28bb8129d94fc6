Clock-gate mutants and the AXI reset mutant
===========================================

The top level gates the core clock with a root gate and one gate per unit,
and each unit gate opens for the unit's ``busy``, for a valid arriving at it
and during reset. Five survivors of the mutant check on two lanes (the
default draw and seed 2) sit at these gates. Four hold a gate open and one
turns on the gates' test enable in functional mode. By the gating rules a
unit holds its registers while its gate is closed, so these mutants should
change when registers are clocked and nothing that an output shows. The
check's own proof did not decide them within its minute, and no bench can
see them, because the design check refuses a bench that reaches inside the
design. We tried to prove each mutant's netlist equal to the unmutated RTL
with the equivalence checker. None of the five was decided.

Seed 2's 92, a sixth survivor, changes an output in one AXI cycle of an AXI
reset. It served as the real fault on which the proof method had to fail,
and a proposed testbench patch answers it.

The mutants
-----------

Each change was applied by hand to a copy of ``rtl/`` outside the
repository, following the table of survivors in the run record "Mutants on
the folded RTL". We then compared it with the check's own ``mutants.csv``
from ``signoff run signoff/geometry_engine.toml --only mutants -j 3 --seed 2``
(526 s, the check passed with the same nine survivors as in that record),
which words seed 2's four as follows::

   9,all,survived,,"rtl/geometry_engine.sv:146: u_tnl.scan_en inverted in 'scan_en | test_mode',
      in the logic of u_ctrl.u_register_gate.test_en"
   92,control,survived,,"rtl/control.sv:267: u_ctrl.rst_axi stuck at 0 in '~rst_axi', in the logic
      of u_ctrl.axi_arready"
   98,control,survived,,"rtl/geometry_engine.sv:153: u_cache.miss_valid stuck at 1 in 'tnl_busy |
      miss_valid', in the logic of tnl_enable"
   108,control,survived,,rtl/geometry_engine.sv:154: clip_enable stuck at 1

The check names a net by one of its loads, so ``u_tnl.scan_en`` is the top's
``scan_en`` and mutant 9 inverts it in the one OR that drives ``test_en``.
The same run without ``--seed`` (300 s on 6 threads) also passed, with the
record's three survivors 13, 110 and 111, and words the default draw's two
as::

   13,all,survived,,rtl/clock_gate.sv:9: u_clip_gate.en stuck at 1 at pin ENA of u_clip_gate.u_icg
   110,control,survived,,"rtl/geometry_engine.sv:154: 'clip_busy | tri_valid | lane_grant' stuck at 1,
      in the logic of clip_enable"

All six agree with the copies below. For 108 we held the whole net
``clip_enable`` at 1, so ``activity`` sees it too.

====== ====== ======================= =====================================================
draw   number place                   line in the copy
====== ====== ======================= =====================================================
def.   13     clock_gate.sv:9         ``.en (1'b1)`` in the instance ``u_clip_gate`` only
def.   110    geometry_engine.sv:154  ``assign clip_enable = 1'b1 | lane_res_valid | rst;``
2      9      geometry_engine.sv:146  ``assign test_en = ~scan_en | test_mode;``
2      98     geometry_engine.sv:153  ``assign tnl_enable = tnl_busy | 1'b1 | store_req |
                                      lane_req | lane_op_valid | rst;``
2      108    geometry_engine.sv:154  ``assign clip_enable = 1'b1;``
2      92     control.sv:267          ``assign axi_arready = arready_q & ~1'b0;``
====== ====== ======================= =====================================================

Since ``clock_gate.sv`` serves every gate, mutant 13 was written into the
connection of ``u_clip_gate`` in ``geometry_engine.sv``. It keeps the clipper's
clock running and nothing else. Mutants 110 and 108 do the same through
``clip_enable``, which also feeds ``activity``, so the wake logic keeps the
root gate open as well. Mutant 98 does this for transform and lighting. With
``scan_en`` at 0, mutant 9 makes ``test_en`` high, so every gate that takes
it (the root gate, the five unit gates and the control unit's register gate)
is always open. The store gate in ``transform_light`` takes ``scan_en`` and
``test_mode`` directly and is not affected.

How the proofs were run
-----------------------

``make eq-mutant MUTANT_RTL=DIR`` synthesizes the copy in ``DIR`` with the
block's own synthesis script and settings (two lanes), exactly as
``make synth`` does, and proves the netlist against the unmutated ``rtl/``
with ``tools/eq.py``. The proof uses the clocks, held inputs and removed
output of ``make eq`` (``clk`` and ``clk_axi``, ``scan_en`` and
``test_mode`` at 0, ``scan_out`` taken off). Unlike ``make eq``, which
proves the netlist from any power-up state, it starts both designs from
``rst_n`` and ``rst_axi_n`` held low for 16 ticks. The checker finds all
1,423 registers of the RTL that have a reset set after 15 ticks, and 1,217
after 8. The equivalence may therefore rest on reachable states. The
document "Tools" gives the commands and the checker's verdict lines.

Our first runs compared the 21 macros at their pins, as ``make eq`` does.
The unmutated copy passed, and so did the same netlist under ``make eq``
(33 s). Mutants 13, 110 and 108 then differed within 80 s at the clock pin
of a register file, because a gate held open gives the macro clock edges
that the RTL does not. That says nothing about the outputs, as the
models of both macros ignore a clock edge without a read or write enable.
``make eq-mutant`` therefore reads the macros from ``rtl/models`` on both
sides. This adds about 95,000 state bits to the 13,800 of the block, and the
checker can then no longer use the synthesis hints, whose netlists name the
macros as library cells. When a proof from the reset ended with no answer,
the checker suggested letting the registers without a reset take any value
once the reset has been seen. We ran every mutant that way too, which is a
weaker claim.

Results
-------

All runs are on commit fac00f7's RTL with the tools of ``2244116`` and
``4f5bcf0``, each with a budget of 900 s. The proofs at the pins took 6
threads, those with the models 4 (6 for the unmutated copy) and the free
ones 3, two at a time. In the table, "pins" compares the macros at their
pins and "models" reads their models, while "free" also lets the registers
without a reset take any value after the reset. Times are the checker's
own. Synthesis of the copy, the reference and the models add 30 to 50 s to
each ``make eq-mutant``.

========== ========================= ========================= =========================
copy       pins                      models                    models, free
========== ========================= ========================= =========================
unmutated  equivalent, 32 s          equivalent, 186 s         equivalent, 285 s
92         differs at                differs at                differs at
           ``axi_arready``, 75 s     ``axi_arready``, 78 s     ``axi_arready``, 85 s
13         differs at a macro        no answer, 900 s          no answer, 900 s
           clock pin, 76 s
110        differs at a macro        not run                   no answer, 900 s
           clock pin, 70 s
108        differs at a macro        not run                   no answer, 900 s
           clock pin, 70 s
98         no answer, 900 s          not run                   no answer, 900 s
9          not run                   not run                   no answer, 900 s
========== ========================= ========================= =========================

With the models, no clock-gate mutant was proved equal or shown to differ.
In the runs of 13 with the models and of 9 with the free registers, the
checker reported that it found no relation between the registers of the two
designs. We think the reason is that several data registers have no enable
of their own, since the unit gate serves as one. In ``clipper.sv``, for
example, ``result`` and the colour pipeline load on every edge of the
clipper's clock, so with the gate held open they follow ``lane_res`` while
the clipper idles. Equality at the outputs then holds only because such a
value is overwritten before it is used, which takes an invariant over many
cycles rather than a match of registers. These mutants stay survivors, and
no result is claimed for them.

The method fails on a real fault
--------------------------------

Seed 2's 92 drops ``rst_axi`` from ``axi_arready``. Every variant of the
proof found the difference at ``axi_arready`` with a trace of 38 frames.
The unmutated copy passed every variant, and its netlist is the same file,
byte for byte, as the one that ``make synth`` writes from ``rtl/``.

Three lanes
-----------

On the three-lane derivative we ran only the free variant, with
``DESIGN=geometry_engine_lanes3`` (``LANES=3``, 62,636 cells), a budget of
720 s and 2 threads for each of three proofs at once:

========== ============================================
copy       models, free
========== ============================================
unmutated  equivalent, 352 s
92         differs at ``axi_arready``, 93 s, 38 frames
108        no answer, 720 s
========== ============================================

Mutant 92 and the bench's AXI reset probe
-----------------------------------------

``arready_q`` is high for exactly one ``clk_axi`` cycle, the one after the
slave takes a read address in ``AXI_IDLE``. The mutant shows only when the
synchronised AXI reset rises on that same edge, so that the RTL masks the
ready and the mutant does not. The specification ("Clocks, resets and
modes") asks for the AXI readies to be low from the first cycle of the
synchronised reset, and the bench already fails a ready that is high while
its own copy of the synchronisers holds the reset. What it lacks is the
stimulus. Each operation starts only after the one before it has finished,
so no read address is ever offered during an AXI reset.

We proposed a bench patch that changed only the bench's AXI reset task
and the operation's line in the case format. It has since gone into the
locked testbench (``tb/geometry_engine_tb.sv``, task ``axi_reset``) and
into ``tests/cases/FORMAT.rst`` (operation 05), and the patch file left
``runs/``. In a reset of three AXI
cycles or more, ``axi_arvalid`` is raised in the second cycle, when the
slave's first synchroniser flop already holds the reset, and dropped in the
cycle before the release. The slave then sees the address first on the edge
where its reset rises. The RTL keeps ``axi_arready`` low and forgets the
address at the next edge, so the state after the reset is unchanged. The
probe cycles are kept out of the count of requests held off by a reset, so
that the named check ``reset_ports_inactive`` still needs the case's own
traffic. No case file changes.

The patch was applied to a copy of the bench outside the repository. The
bench was built with Verilator exactly as the sign-off command builds it
(the commands of its ``bench`` folder after
``signoff run signoff/geometry_engine.toml --only lock,design,bench -j 2``,
which passed 16 of 16 items) and run with the 12 plusargs of ``design.json``:

============ =============== =========================================================
bench        RTL             runs that fail
============ =============== =========================================================
locked       unmutated       none (the sign-off's own run)
locked       mutant 92       none, so 92 survives (12 of 12 pass)
patched      unmutated       none, 53.4 M vertices/s as before
patched      mutant 92       4 of 12: ``reset_axi``, ``lights,infinite_normals``,
                             ``draws,resync,fetch_restart`` and
                             ``special,nonfinite,shared_edge,nonfinite_held``
============ =============== =========================================================

Each failing run stops with::

   BENCH FAIL AXI ready high or unknown during the AXI reset (aw 0 w 0 ar 1)

The three multi-case runs fail at the AXI reset that the bench applies
between two cases. ``reset_core`` and the other single cases have no AXI
reset after power-up. ``reset_ports_inactive`` in ``reset_axi`` reports the
same 12 requests held off with and without the patch.

Open
----

- Mutants 13, 110, 108, 98 and 9 are not decided. A longer budget and a
  proof of each unit alone with its gate held open are still untried. Hints
  with the models added to their stage netlists were tried once, on the
  unmutated copy, and had given no answer after 420 s on 2 threads when we
  stopped that run.
- The proofs rest on the macros' simulation models. A macro that acted on a
  clock edge without an enable would make the open gates visible.
- Proofs from the reset say nothing about a block that starts without one,
  and they leave glitches on the gated clocks unchecked, as ``make eq`` does.
- On three lanes only 108 of the clock-gate mutants was tried.
- The patch is not applied, so the mutant check itself has not seen 92
  caught.
- The probe offers only a read address. The same gap at ``awready``,
  ``wready`` and the response valids is untested, and a probe that meets a
  busy core or a core reset does nothing, without a count that would show it.
- Driving ``axi_arvalid`` during ``rst_axi_n`` models a master whose reset is
  not the block's own. AXI4 asks a master under the same reset to keep its
  valids low.
