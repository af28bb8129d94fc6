Mutants of release 2.1
======================

The locked testbench now offers a read address during an AXI reset of three
cycles or more (operation 05 of the case format). We ran seed 2's draw on
the RTL of release 2.0 with that testbench, to see mutant 92 caught, and
then the default draw and seeds 2 and 3 on both lane counts on the RTL of
``c2dc8fa``, which changes the status flag and the AXI slave's read data
after a core reset. Each run was
``signoff run signoff/CONFIG.toml --only mutants -j 4 [--seed N]`` (seed 2
on 2.0 with ``-j 6``), each with its own output folder.

Seed 2 on release 2.0's RTL
---------------------------

===== ============= ============= ===============================
lanes all           control       survivors
===== ============= ============= ===============================
2     29/30, 96.7%  17/20, 85.0%  9, 93, 98, 108
3     29/30, 96.7%  17/20, 85.0%  9, 93, 98, 108
===== ============= ============= ===============================

Mutant 92 (``axi_arready`` not masked by the synchronised AXI reset) is now
caught on both lane counts, where 2.0's probes left it (16 of 20 control
mutants). The rest of the draw is unchanged.

After the RTL change
--------------------

===== ======== ============= ============= ============================ ==========================
lanes draw     all           control       survivors                    2.0 (``mutants_release20``)
===== ======== ============= ============= ============================ ==========================
2     default  28/30, 93.3%  18/20, 90.0%  3, 13, 110, 111              29/30, 18/20: 13, 110, 111
3     default  29/30, 96.7%  19/20, 95.0%  13, 111                      29/30, 19/20: 13, 111
2     seed 2   29/30, 96.7%  17/20, 85.0%  9, 93, 98, 108               as on 2.0 above
3     seed 2   29/30, 96.7%  17/20, 85.0%  9, 93, 98, 108               as on 2.0 above
2     seed 3   29/30, 96.7%  18/20, 90.0%  23, 105, 109                 29/30, 18/20: 23, 104, 108
3     seed 3   29/30, 96.7%  18/20, 90.0%  22, 105, 109                 29/30, 18/20: 22, 104, 108
===== ======== ============= ============= ============================ ==========================

Every figure is above the specification's bars (85% of all, 70% of
control). No mutant of any draw falls in the new logic (``input_empty``,
the flag's AXI terms, the read data after a core reset), so none of those
needed a test. Seed 3's 105 and 109 are 2.0's 104 and 108 at new numbers:
the same ``!wr_valid`` term of ``tnl_empty`` and the same ``CLIP_PLANE``
match of ``read_index``.

The two-lane default draw has one new survivor, 3::

   rtl/clipper.sv:472: u_clip.clip_state[0] stuck at 0 in 'if (hold_to_clip) begin',
   in the logic of u_clip.lane_req

The synthesized decode of ``CLIP_IDLE`` then also matches ``CLIP_REQUEST``
(code 1), but only in the logic of ``lane_req``. In ``CLIP_REQUEST``
``lane_req`` is already 1, since the state is entered only where it is set,
and neither branch clears it there, so by our reading no register changes
and no bench can catch it. The command did not prove it equivalent, and we
ran no proof of our own for it. It stays a survivor.

What is not run
---------------

No equivalence proof was run for the new survivor 3. The older survivors'
fates are those of the release 2.0 record.

Mutant 3 from the reset (run ``m3eq1``)
---------------------------------------

After the release we ran the proof that the section above leaves out. The
copy of the RTL follows the check's mutated netlist of the release run. There
the decode of ``CLIP_IDLE`` that selects the next ``lane_req`` reads bit 0 of
``clip_state`` as 0, so in ``CLIP_REQUEST`` the idle branch applies and
``lane_req`` takes ``lane_req | hold_to_clip``. ``CLIP_REQUEST`` assigns no
``lane_req`` of its own, so the other branches of that selection stay as
they are. The copy, kept outside the repository, adds exactly that to
``rtl/clipper.sv``::

   CLIP_REQUEST: begin
     if (hold_to_clip) begin
       lane_req <= 1'b1;
     end
     if (lane_grant) begin
       clip_state <= CLIP_PLANE;
     end
   end

It went through ``make eq-mutant`` with the bound of the proofs of 104 and
108 in the release 2.0 record: from the reset, with ``rst_n`` and
``rst_axi_n`` held for 16 ticks, the macros read from their models, no
``EQ_MUTANT_UNSET`` and ``EQ_MUTANT_WALL=1500``. It ran on 4 threads, where
those two had 8 and 6.

========= ======================= ========== ========== ======= ==========================
run       netlist                 search     CPU        memory  verdict
========= ======================= ========== ========== ======= ==========================
``m3eq1`` 54,459 cells, 21 macros 1,494.7 s  3,474 s    5.7 GB  no answer (exit 2)
========= ======================= ========== ========== ======= ==========================

The checker stopped at the end of its wall budget, having found no
relation between the registers and no difference, and it read no stage of
the synthesis hints, as in the other proofs with the macro models. The
whole target took 26 min 45 s with the synthesis of the copy. An undecided
proof is no pass, so mutant 3 stays a survivor. Our reading of why it
changes no register is the one above, and it remains unproved.

Not run: a proof of the unmutated RTL in the same setting, the variant that
lets registers without a reset be chosen after it, a longer budget, and a
proof of the clipper alone. Mutant 3 survives only in the two-lane draw, so
nothing ran on three lanes.
