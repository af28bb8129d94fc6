Release 1.2 ECO: non-finite triangles
=====================================

This page is release 1.2's record. Release 2.0 folded the change into
``rtl/`` and took the ECO build out of the tree, so the files and make
targets named here are those of commit ``d211b3f``, from which
``make release`` rebuilds release 1.2.

Release 1.2 reports the triangles that the clipper rejects as not finite
(see the interface page, sections "Clipping" and "Non-finite triangles").
It is made as a functional ECO on the routed release 1.1 database. The 1.1
RTL, testbench, constraints and flow scripts stay in the tree as they are,
so ``make final`` still builds the 1.1 layout, and the change lives in
``eco/nonfinite/``: patches that make applies to a copy of the sources under
``build/eco/src``, the script that edits a copy of the 1.1 database, and
the ECO's own design file. Its sign-off configuration is
``signoff/geometry_engine_nonfinite.toml``.

RTL change
----------

The patch adds one output to the clipper and four registers to the control
unit. No port of the block changes.

==================== ============= ======================================================================================
signal               clock         function
==================== ============= ======================================================================================
``nonfinite_reject`` none          clipper output, ``code_not_finite & (hold_drop | hold_to_emitter)``
``nonfinite_q``      ``clk``       the pulse registered in the control unit, cleared by core reset
``irq_status[2]``    ``clk``       set by ``nonfinite_q``, cleared by a write of 1 to bit 2 with byte 0 and by core reset
``irq_enable[2]``    ``clk_axi``   written with bits 1:0, cleared by AXI reset
``nonfinite_count``  register gate 16 bits, +1 on ``nonfinite_q`` below 0xFFFF, cleared by core reset
==================== ============= ======================================================================================

The priorities are those of bits 1:0: core reset first, then the event,
then a clear. The clear of bit 2 is the clear of bits 1:0 with data bit 2:
``core_state == CORE_IDLE``, ``request``, ``request_we``, a word address
of 0x003, ``request_wstrb[0]`` and ``request_wdata[2]``, so it lasts the
one core cycle in which the core side takes the write.

The pulse is one core cycle per rejected triangle. A triangle leaves the
loader's hold state in the cycle of ``hold_drop`` (no draw end) or of
``hold_to_emitter`` (a draw end, once the emitter is free). Both move the
loader to idle at the next edge, and the clipper's gate is open in that
cycle because ``busy`` covers a loader that is not idle. A triangle that
waits in the hold state for the emitter, behind a stalled output, gives no
pulse until it leaves. ``code_not_finite`` clears whenever the loader
takes an entry and collects only while cache entries arrive, so a marker
entry without a triangle, which goes straight to the hold state, leaves it
at 0 and is never counted.

The count runs on the register gate's clock like ``DRAW_COUNT``, and
``nonfinite_q`` joins the gate's enable. The register gate hangs on the
ungated core clock, like ``irq_status`` and the wake logic, and not behind
the root gate, so the cycle after the pulse always has its edge, even when
every unit has gone idle. The other registers behind the gate keep their
values on that edge, since each loads only on its own condition.

The read data mux gains word 0x006 (``{16'd0, nonfinite_count}``) and bit 2
of word 0x003, the ``IRQ_ENABLE`` read gains bit 2, and the ``ID`` constant
changes from ``0x47450001`` to ``0x47450002``. In 1.1 the AXI side answers
only ``IRQ_ENABLE`` and the addresses from 0x800 itself. Every other word,
0x000, 0x00C and the free word 0x018 among them, goes to the core side,
which loads ``core_rdata`` from the read mux, so the new words need no
change on the AXI side.

ECO netlist
-----------

No tool here computes a functional patch, so the ECO script builds the new
logic from kit cells by hand, on the nets that it finds by query in the
1.1 database. Each register is found by its netlist name
(``u_ctrl.request_word[3]``, for example) and used through its ``QN``
pin, since every scan flop has only the inverted output. A query that
matches no object, or more objects than one, stops the script with the
name it looked for. The state encodings are those of the RTL, which
synthesis kept: ``CORE_IDLE`` is 0, ``AXI_DECODE`` is 4, ``LOAD_HOLD`` is
2 and ``EMIT_IDLE`` is 0. The equivalence checks prove the result against
the patched RTL and its synthesis. The new flops take the names that
synthesis gives the patched RTL's registers, so that those checks pair
them, and every new gate and net is named with the prefix ``eco12_``.

The logic keeps every standing cell and adds to it. A changed register
keeps its old next-state logic, and one gate in front of its ``D`` pin
merges in the new term. The new term is 1 only where the old RTL read a
0 (or a 1, for ``ID`` bit 0), or the register is an OR of both:

=================== ======================================= ==========================================
register            new D                                   why the merge is exact
=================== ======================================= ==========================================
``core_rdata[i]``   ``old | read6 & count[i]``              word 0x006 read 0 in 1.1 (i = 0 to 15)
``core_rdata[2]``   adds ``read3 & irq_status[2]``          ``IRQ_STATUS`` had two bits
``core_rdata[1]``   adds ``read0``                          ``ID`` bit 1 was 0
``core_rdata[0]``   ``(old | read6 & count[0]) & ~read0``   ``ID`` bit 0 was 1
``rdata_q[2]``      ``old | decode4 & irq_enable[2]``       ``IRQ_ENABLE`` read two bits, on reads and writes alike
``sts_irq_q``       ``old | irq_status[2] & irq_enable[2]`` an OR of the bit pairs, with no reset
register gate       ``ENA = old | nonfinite_q``             an OR of the load conditions
=================== ======================================= ==========================================

Here ``readN`` is ``(core_state == CORE_IDLE) & request & (request_word ==
N)``, the condition under which the core side loads ``core_rdata``, which
has no reset, and ``decode4`` is ``(axi_state == AXI_DECODE) & ~rst &
(request_word == 4)``. In 1.1 the AXI side loads ``rdata_q`` with the
``IRQ_ENABLE`` value in ``AXI_DECODE`` on writes too, and so does the
patch.

The 16-bit count needs care at SS. A ripple of 15 OR gates for the carry
came to 0.75 ns and missed the period by 107 ps in the first try, so the
carry is a prefix tree of OR gates four levels deep over the inverted
outputs: the OR of ``QN[0..i]`` is low exactly when every bit up to ``i``
is 1. The sum bit is an OAI22 rather than an XNOR, because with several
corners loaded the layout tool passes by the fast corner's XOR and XNOR
arcs, and hold repair would not see them.

New cells
---------

=========================== ===== ==============================================
group                       cells placed near
=========================== ===== ==============================================
clipper pulse               4     ``u_clip.load_state``, about (116, 84) um
``nonfinite_q`` and reset   2     ``u_ctrl.irq_status[1]``, about (136, 122) um
``irq_status[2]``, clear    10    ``u_ctrl.irq_status[1]``
word decode and ``readN``   15    ``u_ctrl.request_word``, about (131, 126) um
read merges                 21    the ``core_rdata`` flops, about (137, 126) um
counter                     113   the ``core_rdata`` flops
``irq_enable[2]``, reads    10    ``u_ctrl.irq_enable[1]``, about (135, 127) um
gate enable                 1     ``u_ctrl.u_register_gate``, about (135, 125) um
=========================== ===== ==============================================

With the 19 flops that is 195 cells. The script in run ``nf3`` made 210
(the decode and merges took a few inverters more than counted here), and
repair added 7 buffers, 217 in all, against the ECO's limit of 500 new
cells, hold and repair buffers included. Each flop starts at its anchor register
(below) and each gate at the mean position of the cells on its nets. The
placer then legalises the new cells alone into free sites, with every
standing cell locked.

Clocks
------

A new flop takes the leaf net of an anchor, a 1.1 register behind the same
clock gate, and stands next to it. The tree's cells, places and other
sinks stay as they are. The script traces each anchor's clock net back
through buffers and inverters and stops if it does not reach the expected
gate or port:

=================== =============================== ===============================
flops               anchor                          gate
=================== =============================== ===============================
``nonfinite_q``     ``u_ctrl.irq_status[1]``        none, the ``clk`` port
``irq_status[2]``   ``u_ctrl.irq_status[1]``        none, the ``clk`` port
``nonfinite_count`` ``u_ctrl.core_rdata[0..15]``    ``u_ctrl.u_register_gate``
``irq_enable[2]``   ``u_ctrl.irq_enable[1]``        none, the ``clk_axi`` port
=================== =============================== ===============================

The count's anchors hang on two leaf nets of the register gate, so
sixteen new sinks of about 0.6 fF each spread over both. The other sinks on
the touched leaves see a few ps of later arrival, which the timing after
the ECO includes.

Scan
----

Every new flop is an SDFHx1 scan flop on one of the 16 chains, and the
chains must stay within one flop of each other. The 1.1 chains hold 834
flops (chains 4 to 13) or 835, so the first ten new flops must go one to
each short chain and the other nine to nine different chains. Only chains
8, 9 and 13 have flops behind the register gate, and only chain 9 has
``clk_axi`` flops, so the leaf of a new flop cannot also be its chain
neighbour's. The rule is therefore:

- The ``clk_axi`` flop goes first, onto chain 9 behind ``irq_enable[1]``,
  so no lockup latch is added.
- Each other new flop goes directly behind the flop nearest to its anchor
  that is on ``clk``, is followed by another flop (not a latch or a port)
  and sits on one of the chains that are shortest at that point. It takes
  that flop's scan enable and its link to the next flop. New flops already
  placed count as neighbours.

Both links of a new flop are new endpoints for hold repair. Five of the
short chains (4, 5, 6, 7 and 11) have no flop near the control unit, so the
flops placed on them get two links of 70 to 130 um each. At the 10 ns shift
period their length costs nothing. The 19 flops leave 835 or 836 flops on
every chain. The script writes the ECO's chain map and set of chain
members in the same form as the tree stage's and the placement's, and the
project's chain check and shift simulation trace and flush the chains of
the ECO netlist against them.

Timing of the new paths
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - path
     - clocks
     - setup budget
   * - clipper state to ``nonfinite_q``
     - ``clk``
     - 1.25 ns, about 60 um of wire
   * - ``nonfinite_q`` to the gate enable
     - ``clk`` to the register gate
     - the clock gating check, 1.25 ns less the gate's clock lead
   * - count to ``core_rdata`` and the count
     - register gate
     - 1.25 ns
   * - ``request``, ``request_word`` to ``core_rdata``, ``irq_status[2]``
     - ``clk_axi`` to ``clk``
     - 1.25 ns less 90 ps
   * - ``core_rdata`` to ``rdata_q``
     - register gate to ``clk_axi``
     - 1.25 ns less 90 ps, one more gate at bit 2
   * - ``irq_status[2]`` to ``sts_irq_q``
     - ``clk`` to ``clk_axi``
     - 1.25 ns less 90 ps
   * - ``irq_enable[2]`` to ``sts_irq_q`` and ``rdata_q[2]``
     - ``clk_axi``
     - 2.5 ns

The paths from the AXI side into the core registers already exist in 1.1
through the read mux and the clears. The new gates lengthen them, and the
crossing's hold uncertainty of 60 ps applies to them. The count reaches the
AXI read data through the path that every core register takes: the core
side loads ``core_rdata`` while the AXI side waits in ``AXI_CORE``, and the
AXI side takes ``rdata_q`` from it one ``clk_axi`` edge after the
acknowledge.

Repair is limited to the new paths. While it runs, every standing cell
and net is held, except the nets that the ECO made or rewired, clock nets
aside. Slew, setup and hold repair can then buffer and size only new logic
and its nets. The merge gates stand behind any hold buffers of the old
term, which keeps its delay, and the new term gets its own. An endpoint
under the block's 8 ps of hold margin at FF, or with negative setup, on
the extracted wires starts a round: repair, legalise the new cells,
route the changed nets again, extract. The rounds repeat, up to three,
while any endpoint of the block misses. A standing endpoint that the
rewiring had slowed under its margin could not be repaired this way, and
the script would report it.

Flow
----

The ECO script reads the 1.1 ``final.odb`` and:

#. removes the fill and starts incremental global routing;
#. adds the new cells and nets and reconnects the changed pins, all by
   query;
#. stitches the new flops into their chains and writes the chain maps;
#. places the new cells with every standing cell locked, and fills again;
#. destroys the wires of every touched net and routes them again,
   globally and then in detailed routing, without rerouting the rest;
#. extracts and repairs the new paths in rounds, as above;
#. saves the database, after which the 1.1 final stage extracts, reports
   every corner and streams the GDS.

It does not run placement, the clock tree or routing of the block.

Frozen items
------------

The ECO's sign-off configuration compares the ECO layout with the 1.1
``final`` database and keeps the ports, pin shapes, pin order, outline,
placement (no standing cell moved or removed) and the clock tree. The
clock tree's exceptions are the 19 new flops, new sinks of standing leaf
nets, each listed by name. The netlist and its logic change by design and
are not kept. The ECO's own goals are: no standing cell moved, at most 500
cells added, a cell area of at most 10,300 um2, a workload power of at
most 93.66 mW, setup slack at SS of at least +25 ps and hold not negative
at any corner in either mode.
