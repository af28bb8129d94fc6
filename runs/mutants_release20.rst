Mutants in the older logic
==========================

The mutant runs on the fold (run record "Mutants on the folded RTL") left
survivors in logic older than release 1.2. This record answers nine of them:
number 111 of the default draw, numbers 11, 21, 26, 93 and 96 of seed 2 and
numbers 23, 104 and 108 of seed 3, all numbered as on two lanes. The
survivors in the clock gates and the resets (13, 110, seed 2's 9, 92, 98 and
108) are in the run record "Clock-gate mutants and the AXI reset mutant".

Four of the nine now fail a bench run. Two change values at the ports and
got cases of their own. Two change only how long the block takes, and got
cases whose runs carry a watchdog close to the RTL's own cycle count. The
other five cannot be caught by a case: three change nothing that any
reachable state shows, one needs an AXI master that breaks the protocol,
and one changes only timing, and only after the cache's allocator has
wrapped onto the clipper's slots. They stay survivors. A proof of 111 on
the clipper alone ended without an answer, and none was run for the
others.

How it was run
--------------

The check's mutant runs, from the root of the clone, one at a time::

   signoff run signoff/geometry_engine.toml --only mutants -j 6 --seed 2
   signoff run signoff/geometry_engine.toml --only mutants -j 6
   signoff run signoff/geometry_engine.toml --only mutants -j 6 --seed 3

They ran once on fac00f7 and once on the commit that adds the cases, and
the same three draws then ran on the three-lane design file on that commit. Every run
empties its output folder, so ``mutants.csv`` was copied aside after each.

For each survivor we read the mutated expression in the check's Verilog.
For the four that a case now catches, we applied the same change by hand to
a copy of ``rtl/`` outside the repository. The bench was built from each copy with Verilator as the
sign-off command builds it (``--timing --x-initial unique --x-assign
unique``, the macro models of the mutant check), once as it stands and once
with ``-DGE_LANES=3``, and all twelve runs of each design file ran on it.

What each survivor changes
--------------------------

====== ======= =========================================== ==================================================
draw   number  change                                      effect
====== ======= =========================================== ==================================================
seed 2 21      ``fraction_in[18]`` held at 1 in stage 12   1/w of a clipped vertex is off in its last bit for
               of the clipper's divider                    some divisors
seed 2 26      ``viewport_read[222]`` held at 1            a read of ``VP_OX`` returns bit 30 set
seed 2 11      ``lights_clamped[1]`` inverted in the       with no light a batch takes 48 slots, not 27, so
               0-light item of ``slot_count`` for          the rate falls from 59.3 to 33.3 M vertices/s on
               ``fetch_last``                              two lanes, and other light counts keep theirs
seed 2 96      ``axi_arvalid`` held at 1 in the idle       ``axi_wready`` rises a ``clk_axi`` cycle later
               state's update of ``wready_q``              when both valids come together, so such a write
                                                           takes one cycle more
def.   111     bit 5 of the ``positive_a`` write select    a triangle loaded into buffer A also writes the
               set                                         flag of vertex 5 in that buffer
seed 3 104     ``!wr_valid`` held at 1 in the lanes'       ``tnl_empty`` rises in the last cycle of a write
               ``empty``                                   to the cache
seed 3 108     the ``CLIP_PLANE`` match held at 1 for      ``read_index`` clears in every state but
               ``read_index``                              ``CLIP_DISTANCE`` instead of holding
seed 3 23      ``axi_state[1]`` inverted in the            ``request_word`` takes ``axi_awaddr`` in every idle
               ``AXI_WRITE_ADDRESS`` match for             cycle and holds it through the address phase
               ``request_word``
seed 2 93      ``queue_pop & queue_live[0]`` held at 1     ``clip_slots`` follows the queue head, so the
               for ``clip_slots``                          clipper's slots are unprotected for the three
                                                           cycles of its cache reads
====== ======= =========================================== ==================================================

Why the locked cases missed them, and the new cases
---------------------------------------------------

Stage 12 is the last step of the clipper's divider and gives the rounding
bit of 1/w. With bit 18 of the significand clear, the mutant subtracts 2^18
too much there, which flips that bit only when twice the remainder exceeds
the divisor by less than 2^18, a narrow band that no clipped vertex of the
locked runs fell into. ``clip_divide`` (seed 117) clips 60 random triangles
whose vertices have w from 0.5 to 4, which gives 55 clipped triangles and
148 output triangles. It joins the ``clip`` run.

The locked cases read ``VP_OX`` back only as 2.5, whose bit 30 is set.
``viewport_readback`` (seed 118) writes all six viewport words twice, once
with values below 2.0 in magnitude and once with values of 2.0 and above,
and reads each back. It joins the ``axi`` run.

No value at the ports changes for 11 and 96. The bench bounds the length
of a run only by its watchdog, which a run's ``+watchdog`` plusarg sets, so
we gave each a case whose run has a watchdog a little above what the RTL
needs. ``rate_unlit`` (seed 119) streams 400 triangles with no light and no
cache hits, 1,200 vertices at 27 slots a batch. It joins the ``cache``
run, whose watchdog leaves 9% over the RTL's count. ``write_burst`` (seed
120) writes every store word twice, 512 writes back to back, and reads a
few of them. It joins the ``axi`` run with ``viewport_readback``, and that
run's watchdog leaves 3% over the RTL's count.

================================================ ======= ======== ========== ============ ========
run                                              lanes   RTL      watchdog   with mutant  mutant
================================================ ======= ======== ========== ============ ========
``cache,rate_unlit``                             2       31,096   34,000     43,710       11
``cache,rate_unlit``                             3       25,356   27,700     33,777       11
``axi,viewport_readback,write_burst``            2       14,886   15,300     15,852       96
``axi,viewport_readback,write_burst``            3       14,832   15,250     15,792       96
================================================ ======= ======== ========== ============ ========

The RTL and mutant columns are the runs' ``FIGURE cycles`` with the
watchdog lifted. The watchdog counts from the start of the simulation,
about 20 cycles before the figure does. The counts were the same from three
random starts of the RTL.

The hand-applied mutants fail the new cases on both lane counts, and the
other eleven runs pass on each copy:

======= ====== ====================================================================
mutant  lanes  first failing line
======= ====== ====================================================================
21      2, 3   ``BENCH FAIL output beat 736 of epoch 1 differs from the expect
               file``: 1/w ``3f062a78`` for ``3f062a77`` in ``clip_divide``
26      2, 3   ``BENCH FAIL read of 0x04c: data ff400000, expected bf400000 under
               mask ffffffff``
11      2      ``BENCH FAIL watchdog: 34000 core cycles``
11      3      ``BENCH FAIL watchdog: 27700 core cycles``
96      2      ``BENCH FAIL watchdog: 15300 core cycles``
96      3      ``BENCH FAIL watchdog: 15250 core cycles``
======= ====== ====================================================================

For 21 the copy passes a parameter to the clipper's divider that ORs bit
18 into ``fraction_in`` in stage 12 only. For 26 ``viewport_read[1]``, the
word of ``VP_OX``, gets bit 30 set. The check numbers the array's bits from
its last element, so its bit 222 is bit 30 of element 1.
For 11 ``fetch_last`` takes 48 slots when the clamped light count is 0,
which is what the check's mutated netlist computes: its selects give 36
slots for two lights as before. For 96 the idle state no longer loads
``wready_q``.

Survivors without a case
------------------------

Mutant 111 writes the flag of buffer A's vertex 5 whenever a triangle is
loaded into that buffer. The emitter reads flags only of the polygon in its
own buffer, and every vertex of a clipped polygon gets its flag as the last
clip pass writes it. A triangle is loaded only into the buffer that the
emitter does not read, and never while a clip runs, so a flag written by a
load is always written again before it is read.

We tried to prove this with the equivalence checker on the clipper alone:
the clipper with the mutant, synthesized as ``make synth`` does for a unit
(``SYNTH_TOP=clipper``), against the clipper's RTL, in the checker's reset
mode with ``rst`` held for two cycles, on 6 threads with a budget of 900 s.
It ended without an answer (exit 2) after 843 s of search. It named
``positive_a[5]`` as a suspect, ran traces in which paired registers
differed while no port did, and found no relation between the registers
before its budget ran out. The same setup with mutant 21's clipper found
a difference at ``lane_b[0]`` within two minutes, so it does tell the
designs apart. Both verdicts are kept with the tool notes in ``tools/``.
The checker suggests letting registers that no reset sets be chosen after
the reset, which weakens the claim. We did not try that or a longer budget.

Mutant 104 lets ``tnl_empty`` rise in the cycle of a cache write. Both of
its uses, the core's idle flag and the bank switch, also need
``cache_empty``, which needs ``outstanding`` to be zero. A write to the
cache clears a pending slot, so ``outstanding`` is at least one in that
cycle (the cache's own assertion holds it equal to the pending count).

Mutant 108 changes ``read_index`` only outside ``CLIP_DISTANCE``, which is
entered only from ``CLIP_PLANE``, where both designs clear it. Outside that
state it reaches only the read address of the polygon RAMs, while their read
enable is low. This is the class that the check sets aside for RAMs with a
kit's pin names, but it did not set this one aside.

Mutant 23 loads ``request_word`` from ``axi_awaddr`` in the idle state
instead of in ``AXI_WRITE_ADDRESS``. The last idle cycle is the one in which
``axi_awvalid`` is accepted, and AXI4-Lite holds the address stable from
then until the handshake, so the value is the same for every compliant
master. Only a master that changes ``axi_awaddr`` while ``axi_awvalid`` is
high tells the two apart, and we do not propose a bench that breaks the
protocol. A proof with free inputs cannot hold either.

Mutant 93 leaves the clipper's slots unprotected for the three cycles in
which the clipper reads them from the cache. The data stay intact, because
a slot taken by a miss is written only when the lanes return, tens of cycles
later. What changes is which slot a miss takes, and only when the allocation
head sits on the clipper's slots, that is, after the allocator has wrapped.
The cost is a later miss for a vertex that the RTL would still hit, a few
cycles, and a repeat of that index with other data, which the engine model
leaves open beyond the last 32 misses, so no case may use it. On the
check's own build of this mutant, none of the locked runs changed by a
single cycle.

Before and after
----------------

Each pair gives the mutants caught of 30 over all modules and of 20 in
control logic. The two-lane figures before are from fac00f7. The three-lane
figures before are those of the fold's record, from commits whose RTL,
bench and cases equal fac00f7's. The figures after are from 5e9f3f6, which
adds the cases. Survivors are numbered as each draw numbers them, so on
three lanes seed 2's 21 and 26 are 23 and 27, and seed 3's 23 is 22.

====== ======== ============== ============== ==================================
lanes  draw     before         after          survivors left
====== ======== ============== ============== ==================================
2      default  29/30, 18/20   29/30, 18/20   13, 110, 111
2      seed 2   26/30, 15/20   29/30, 16/20   9, 92, 93, 98, 108
2      seed 3   29/30, 18/20   29/30, 18/20   23, 104, 108
3      default  29/30, 19/20   29/30, 19/20   13, 111
3      seed 2   26/30, 15/20   29/30, 16/20   9, 92, 93, 98, 108
3      seed 3   29/30, 18/20   29/30, 18/20   22, 104, 108
====== ======== ============== ============== ==================================

The reruns name the run that now catches each of the four::

   11,all,caught,"test=cache,rate_unlit,watchdog=34000",
      "rtl/tnl_schedule_pkg.sv:21: u_tnl.lights_clamped[1] inverted in '3'd0: slot_count = 6'd27;', ..."
   21,all,caught,"test=clip,clip_divide",
      "rtl/fp_reciprocal.sv:98: u_clip.u_rcp.gen_stage[12].fraction_in[18] stuck at 1 in ..."
   26,all,caught,"test=axi,viewport_readback,write_burst,watchdog=15300",
      "rtl/control.sv:342: u_ctrl.viewport_read[222] stuck at 1 (Yosys's $memrd_v2, pin DATA, bit 158 of 192)"
   96,control,caught,"test=axi,viewport_readback,write_burst,watchdog=15300",
      "rtl/control.sv:157: u_ctrl.axi_arvalid stuck at 1 as the condition of 'if (axi_arvalid) begin', ..."

On three lanes seed 2 shows the same four caught by the same runs, as 11,
23, 27 and 96, with the three-lane watchdogs. With the cases in, the
design, bench and coverage checks pass on both design files. The lock check
reads N/A in the clone, whose locked copy is not beside it, and ``signoff
lock`` on a copy of the tree placed beside the locked files passes, with 0
of 32 locked files missing or changed. The bench passes 16 of 16 items on
each, in 30 s and 34 s of the check's own time.
Coverage stays at 99.35% of lines (1,385 of 1,394) and 98.44% of branches
(632 of 642) on both, and the bench figures at 53.4 and 80.0 M vertices/s.

Open
----

Mutants 111, 104 and 108 change no output from any reachable state, by the
reasoning above, but no equivalence proof decided it. The attempt on 111
ended without an answer, and none was run for 104 or 108, so all three stay
survivors. A proof of 108 would also need the polygon RAMs modelled rather
than compared at their pins, since their read address does change.

After the release run we proved 104 and 108 on the whole two-lane design
with ``make eq-mutant`` (from the reset, the macros read from their
models, 1,500 s on 8 and 6 threads). The copy of 104 ties ``!wr_valid`` in
``empty`` to 1, and the copy of 108 clears ``read_index`` in every state
but ``CLIP_DISTANCE``, our reading of the check's change. Both ended
without an answer, so both stay survivors (the verdicts are in the tool
notes in ``tools/``).

Mutants 23 and 93 stay as well. No stimulus that AXI4-Lite allows tells 23
apart from the RTL. Mutant 93 shows only as a few cycles after a rare
allocation, which a bench could see only by holding a run to its exact
cycle count. No bench patch is proposed for either.

The two watchdogs tie the ``cache`` and ``axi`` runs to today's cycle
counts. A change that slows the no-light schedule or the write path by more
than the margin fails those runs, which is the point, but so does any other
change of more than 9% or 3% in those runs, and the watchdogs must then be
measured again on both lane counts. The gate-level runs of the sign-off
command take the same plusargs. We did not run them, so the margins are
unchecked on the netlists. ``clip_divide`` catches 21 with one vertex, whose
1/w differs in its last bit.
