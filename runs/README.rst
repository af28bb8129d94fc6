Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C)
with 5% OCV and 40 ps setup uncertainty, from the flow's own reports unless
the notes say sign-off; hold is at FF. A dash is a figure that the stage
does not give.

======= ======== ========================= ======== ======== ======== ========= ===== =========== ==========================================
run     commit   stage                     WNS ps   TNS ps   hold ps  overflow  DRC   cell um2    notes
======= ======== ========================= ======== ======== ======== ========= ===== =========== ==========================================
synth1  8c04bd4  synthesis, LANES=2        -29      --       --       --        --    8,513       54,311 cells; `synth_first.rst`
synth1  8c04bd4  synthesis, LANES=3        -28      --       --       --        --    9,815       62,605 cells; LANES = 2 chosen
place1  024991c  global placement          +20.9    0        --       --        --    15,092 (1)  scan flops, 16 chains, clock gates
======= ======== ========================= ======== ======== ======== ========= ===== =========== ==========================================

(1) Design area after placement as the placer reports it, taps and scan
buffers included.
