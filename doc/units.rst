Units and their interfaces
==========================

This page fixes the signals between the units of ``geometry_engine`` so that
each unit can be built and tested on its own. Every signal here is in the core
clock domain unless it says otherwise. ``rst`` is the synchronised core reset,
active high and synchronous. Buses of lanes are flat vectors, lane ``i`` in
bits ``[32*i +: 32]``.

Hierarchy
---------

============================ =================== ======================================================
instance                     module              content
============================ =================== ======================================================
``u_ctrl``                   ``control``         reset synchronisers, AXI4-Lite slave (``clk_axi``), register
                                                 file, per-draw state, commit and ``new_state`` handling,
                                                 wake logic, status and interrupt
``u_cache``                  ``vertex_cache``    input skid buffer, beat assembly, 64 tags, slot allocation,
                                                 triangle assembly, 5 cache macros
``u_tnl``                    ``transform_light`` sequencer, ``LANES`` lanes, constant store (2 macros),
                                                 color packer, outcodes, cache write queue
``u_tnl.u_lane[i]``          ``fma_lane``        FP32 fused multiply-add, 5 cycles issue to use
``u_clip``                   ``clipper``         trivial accept and reject, plane-at-a-time clipping, own
                                                 ``fp_reciprocal``, fan output, marker records, 10 macros
``u_view``                   ``viewport``        ``fp_reciprocal`` for 1/w, one ``fma_lane``, fixed-point conversion
``u_fifo``                   ``output_fifo``     64-entry output FIFO (4 macros), output stream
============================ =================== ======================================================

Wrappers: ``sram_64x64_1r1w`` (instance ``u_macro`` of ``fakeregfile_64x64``),
``sram_128x64_1p`` (instance ``u_macro`` of ``fakeram7_128x64``),
``clock_gate`` (instance ``u_icg`` of ``ICGx1_ASAP7_75t_R``) and
``reset_sync`` (two flip-flops). Macro instance names carry their unit's
name: ``u_cache.*``, ``u_tnl.u_bank*``, ``u_clip.u_poly_a*``,
``u_clip.u_poly_b*`` and ``u_fifo.*``.

Macros
------

``fakeregfile_64x64`` (1R1W, 64 words of 64 bits): on a rising ``wclk``
with ``wen_in`` high, the bits of ``wdata_in`` selected by ``wmask_in`` are
written at ``waddr_in``. On a rising ``rclk`` with ``ren_in`` high,
``rdata_out`` takes the word at ``raddr_in`` as it was before any write at
that edge. ``rdata_out`` holds otherwise. The wrapper ties ``wmask_in`` high.

``fakeram7_128x64`` (single port, 128 words of 64 bits): on a rising ``clk``
with ``ce_in`` high, ``we_in`` high writes ``wd_in`` at ``addr_in``, and
``we_in`` low reads it into ``rd_out``. ``rd_out`` holds otherwise.

Both read 218 ps after the clock at the typical corner, so read data goes
into a register before any logic of size.

Entry formats
-------------

A cache entry and a polygon-buffer entry are 320 bits, word ``k`` (64 bits)
in macro ``k``:

===== ============== ==============
word  bits 31:0      bits 63:32
===== ============== ==============
0     x (clip)       y
1     z              w
2     user[0]        user[1]
3     s              t
4     RGBA8 lit      flags
===== ============== ==============

Flags: bits 7:0 are the outcode (plane ``i`` in bit ``i``; user planes
unmasked), bit 8 is set when x, y, z or w is a NaN or an infinity, bits 9
and 10 when ``user[0]`` or ``user[1]`` is, and the rest are zero. The
frustum bits come from exact comparisons: left ``x < -w``, right ``x > w``,
bottom ``y < -w``, top ``y > w``, near ``z < -w``, far ``z > w``, each also
set when either operand is a NaN. User bit ``k`` is set when ``user[k]`` is
below zero or a NaN.

Where a comparison says outside, the rounded distance can still be a zero
(within 2^-126 of the plane). Clipping against that plane then leaves the
vertex as it is, so the result is the same, and the clipper treats the
outcode as only a mask of planes to visit.

A triangle is rejected when any vertex has bit 8, or bit 9 or 10 while
its user plane is enabled.

An output FIFO entry is the 256-bit output vertex, beat 0 in bits 127:0 and
beat 1 in bits 255:128.

Cache to lanes
--------------

A miss hands the vertex to ``u_tnl``:

================== ====== ==================================================
signal             width  meaning
================== ====== ==================================================
``miss_valid``     1      a vertex for the lanes
``miss_ready``     1      ``u_tnl`` takes it
``miss_slot``      6      cache slot to write
``miss_vertex``    320    x, y, z, w, nx, ny, nz, s, t (FP32, in that order
                          from bit 0), RGBA8 vertex color in bits 319:288
================== ====== ==================================================

Lanes to cache
--------------

``u_tnl`` writes each finished vertex; the cache never refuses a write.

================== ====== ==================================================
``wr_valid``       1      write the entry
``wr_slot``        6      slot
``wr_entry``       320    cache entry
================== ====== ==================================================

Assembly to clipper
-------------------

================== ====== ==================================================
``tri_valid``      1      a queue entry is ready (none of its slots pending)
``tri_ready``      1      the clipper takes it
``tri_slots``      18     slots of v0 (5:0), v1 (11:6), v2 (17:12)
``tri_live``       1      the entry holds a triangle (0 for a bare draw end)
``tri_draw_end``   1      the draw ends after this entry
``tri_done``       1      from the clipper: it no longer needs the slots of the
                          entry it took last
================== ====== ==================================================

Clipper reads of the cache
--------------------------

``cache_rd_en`` and ``cache_rd_slot`` are driven in cycle n; ``cache_rd_entry``
is valid in cycle n+1 straight from the macros.

Clipper on the lanes
--------------------

================== ============ ============================================
``lane_req``       1            the clipper asks for the lanes
``lane_grant``     1            the sequencer has drained and handed them over
``lane_op_valid``  1            operands in this cycle (only while granted)
``lane_a``         32*LANES     operand a of each lane
``lane_b``         32*LANES     operand b
``lane_c``         32*LANES     operand c
``lane_res_valid`` 1            results in this cycle
``lane_res``       32*LANES     results
================== ============ ============================================

Operands driven in cycle n give ``lane_res`` in cycle n+5
(``FMA_LATENCY``), one result per cycle. The clipper drops ``lane_req`` when
it is done and no result is still to come; the sequencer then goes on with
the next vertex.

Clipper to viewport
-------------------

================== ====== ==================================================
``vp_valid``       1
``vp_ready``       1
``vp_vertex``      227    x, y, z, w, s, t (FP32 from bit 0), RGBA8 in
                          223:192, ``triangle_end`` 224, ``draw_end`` 225,
                          ``marker`` 226
================== ====== ==================================================

Viewport to FIFO
----------------

``fifo_valid``, ``fifo_ready`` and ``fifo_entry[255:0]`` (the output vertex).

Control
-------

================== ============== ============================================
``active_bank``    1              bank the lanes read
``light_count``    3              active ``LIGHTS`` (0 to 4)
``plane_enable``   2              active ``PLANES``
``vp_params``      192            active SX, OX, SY, OY, SZ, OZ from bit 0
``state_wait``     1              from ``u_cache``: a ``new_state`` vertex is held
``state_switch``   1              to ``u_cache``: one-cycle pulse, banks switched
``store_req``      1              store access from AXI (level, four-phase with ``store_ack``)
``store_we``       1
``store_index``    8              FP32 word in the idle bank
``store_wdata``    32
``store_wstrb``    4
``store_ack``      1              from ``u_tnl``
``store_rdata``    32             read data, valid with ``store_ack``
``marker_sent``    1              from ``u_fifo``: beat 1 of a marker record moved
``*_empty``        1 each         ``u_cache``, ``u_tnl``, ``u_clip``, ``u_view``
================== ============== ============================================

Release 1.2 adds ``nonfinite_reject`` from ``u_clip`` to ``u_ctrl``: a
one-cycle pulse when the loader drops a triangle that the first clipping
rule rejects, or hands it to the emitter at the end of a draw (see
`Release 1.2 ECO: non-finite triangles <eco_nonfinite.rst>`_).

Clock gating
------------

``clk`` reaches the always-on logic (reset synchronisers, wake logic, the
input skid buffer, the core side of the AXI handshake) directly. The root
gate, enabled by the wake logic, feeds the unit gates. Each unit gate is
enabled by the unit's ``busy`` output, by the valid of every handshake into
the unit, and by ``rst``. ``u_tnl`` gates its store macros with its own gate.
Every ``clock_gate`` has ``test_en = scan_en | test_mode``. A unit changes
state only in a cycle where its gate is enabled.

Wrapper ports
-------------

=================== ==================================================================
wrapper             ports
=================== ==================================================================
``sram_64x64_1r1w`` ``clk``, ``ren``, ``raddr[5:0]``, ``rdata[63:0]`` (cycle after ``ren``, held),
                    ``wen``, ``waddr[5:0]``, ``wdata[63:0]``; both macro clocks on ``clk``
``sram_128x64_1p``  ``clk``, ``ce``, ``we``, ``addr[6:0]``, ``wdata[63:0]``, ``rdata[63:0]`` (cycle
                    after a read, held)
``clock_gate``      ``clk``, ``en``, ``test_en``, ``gclk``
``reset_sync``      ``clk``, ``rst_n`` (raw, active low), ``rst`` (synchronised, active high)
=================== ==================================================================
