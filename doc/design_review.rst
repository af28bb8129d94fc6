Design review
=============

The architecture was reviewed once, before any design work, against the
requirements: concrete cases worked through the plan for ordinary operation,
for limits, errors and mode changes, and against the budgets. Eleven faults
were found. Each was fixed in the plan before the specification was written.
The table keeps the failing case, its severity, the fix, and the bench run,
named check or flow run that covers it. A run named ``test=NAME`` is a run of
the top-level testbench; ``CHECK name`` is the line it prints when that check
has run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Slot allocator deadlock. After 64 misses the head is back at slot 0;
       triangle (63, 0, 64) hits slot 0, misses on 64, and a head-slot
       allocator waits for slot 0, which the triangle itself holds. A
       64-column grid mesh meets this on every row.
     - high
     - A miss takes the oldest slot that is neither pending nor referenced;
       the allocator stalls only when none is free, which the bound of 32
       held slots rules out.
     - ``test=cache`` (the sequence and a 64-column mesh against the model),
       ``CHECK allocator_deadlock``; the cache unit bench.
   * - 2
     - Clock gates shut during the synchronous reset. A flop behind a closed
       gate never sees a reset edge, so FIFO pointers and ``vout_valid`` keep
       power-up values. Four-state simulation hides it.
     - high
     - Synchronisers and wake logic on the ungated clock, wake logic resets
       to awake, synchronised reset ORed into every gate enable.
     - Sign-off gate-level runs from random two-state starts; the bench's
       check that no output is valid during or right after reset
       (``CHECK reset_ports_inactive``).
   * - 3
     - Stream framing lost on a core reset in mid-traffic: beats 0 and 1
       move, the core resets, beat 2 is taken as beat 0 and every later
       vertex shifts by a beat; setup holds part of a triangle.
     - high
     - First-beat marks ``vin_first`` and ``vout_first``; after a core reset
       the input drops beats until ``vin_first``.
     - ``test=reset_core``, ``CHECK framing_after_reset``.
   * - 4
     - Ports accept a transfer in the first cycle of a reset, because the
       registered ready drops an edge late; the AXI side accepts a
       ``COMMIT`` that the core executes after its reset.
     - high
     - The synchronised reset forces the port handshakes inactive from its
       first cycle; the AXI side answers a request in flight to a resetting
       core with SLVERR.
     - Bench assertions on every port during ``test=reset_core`` and
       ``test=reset_axi``, with an access in the first cycle after each
       reset; ``CHECK reset_ports_inactive``.
   * - 5
     - Signed zeros, w = 0 and NaN reach the output: position (0,0,0,0) is
       accepted and divides to 0 x inf; distances +1e-40 and -1e-40 flush to
       +0 and -0, "cross", and give t = 0 x rcp(0).
     - medium
     - Outside only below zero or NaN; NaN triangles rejected; w <= 0
       discarded before the divide; saturating conversion.
     - ``test=special`` against the model, ``CHECK signed_zero_and_w0``.
   * - 6
     - ``draw_end`` lost when a draw's last triangle gives no output, so
       setup runs the next draw on old state and the ``new_state`` wait
       hangs.
     - high
     - Every draw ends with a marker record; the ``new_state`` wait is for
       every unit to be empty.
     - ``test=draws`` (last triangle rejected, fully culled draw followed by
       a ``new_state`` draw), ``CHECK marker_after_rejected_draw``.
   * - 7
     - Vertex color missing from the operation count: a red vertex under a
       white light comes out white; modulating in the lanes takes 35
       operations and 45.7 M vertices/s.
     - high
     - Lighting equation stated; the packer multiplies by the vertex color in
       fixed point; one light is 30 operations in 30 slots.
     - ``test=lights`` with colored vertices, ``CHECK vertex_color``; the
       workload's ``mvertices_per_s`` at or above 50.0
       (``CHECK throughput``).
   * - 8
     - The ``LANES`` rule could pick one lane (25 M vertices/s) if one lane
       lands nearer 52,000 cells.
     - high
     - ``LANES`` takes 2 or 3; a size still far off corrects the planned
       size, and nothing is padded or cut.
     - The first synthesis run record with counts per unit for both values.
   * - 9
     - A 35% SLVT share breaks the idle limit at SS: 1.5 to 2.4 mW of
       leakage against about 10 mW of full load.
     - high
     - RVT default, LVT as the speed Vt, SLVT only on named paths; idle and
       full-load power measured from the first placement.
     - ``make idle-power`` (idle against full load at SS, from the
       workload's activity) and ``make cell-usage`` (SLVT share); see the
       run records.
   * - 10
     - Macro pins cannot face the logic: with R0 or MY only, store macros on
       the north edge face sideways, and abutted rows put pin edges against
       the next macro's back.
     - medium
     - Facing pairs around vertical pin channels sized for both pin edges
       and their hold buffers; the store pair faces a channel opening south.
     - The floorplan check in CI (orientation, channels, keep-outs); global
       routing with no overflow, and the router's and sign-off's clean
       routing check.
   * - 11
     - Macro clocking and hold not planned: 40 clock pins with 50 ps of hold
       and no delay cell of x1 or more; the stock tree puts macros 150 ps
       early and needs thousands of hold buffers.
     - medium
     - Macro clock pins taken off before the tree and hung on their unit's
       register tree, clock wires on M5; 3 to 5 BUFx2 budgeted per live
       macro input.
     - ``make skew`` over flops and macro clock pins at every corner, and
       the hold-buffer count in the run records.

Second review
-------------

A second reading of the plan against the requirements found five more
cases. Each was turned into a bench run, a model test or a timing run on the
design as it then stood, and the design was changed only where that run
failed. The rows say what the run showed before the change. The sign-off
command takes at most twelve bench runs, so the new cases run after the
older ones in two runs, ``+test=draws,resync,fetch_restart`` and
``+test=special,nonfinite,shared_edge``, with both resets between cases.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 12
     - Core reset alone after v0 of a six-vertex draw, with vertex fetch
       carrying on: the input found v1 by ``vin_first`` and assembled
       (v1, v2, v3), a triangle of no draw. The partial (v4, v5) was dropped
       at ``draw_end`` with a marker, so nothing hung.
     - high
     - ``draw_start`` marks the first vertex of each draw. After a core
       reset the input drops whole vertices until one starts a draw.
     - ``test=resync``, ``CHECK resync_after_core_reset``.
   * - 13
     - A vertex with an infinite coordinate (x = +inf) beside two inside
       vertices: the crossing edges get t = 0, ``0 x inf`` makes x a NaN
       with a valid w, and the fan reaches the screen at the viewport
       offset. A NaN coordinate was already rejected.
     - high
     - Reject a triangle with any NaN or infinite clip coordinate, or an
       enabled user distance that is NaN or infinite, before clipping.
     - ``test=nonfinite``, ``CHECK nonfinite_rejected``; model tests.
   * - 14
     - Vertex fetch reset in mid-draw, then a new draw that reuses indices:
       the tags of the cut draw stayed valid, so the new draw took the old
       draw's vertices, and the old partial triangle took the new draw's
       first vertices.
     - high
     - A vertex that starts a draw while one is open ends the open draw
       first: partial triangle dropped, tags cleared, marker sent.
     - ``test=fetch_restart``, ``CHECK open_draw_ended_by_start``.
   * - 15
     - Two triangles share an edge that crosses a plane and walk it in
       opposite directions. Interpolating in polygon order would put the
       clip point one FP32 step apart in the two and open a crack.
     - medium
     - None needed: the specification already interpolates from the inside
       vertex toward the outside one, and the RTL and model do so.
     - ``test=shared_edge``, ``CHECK shared_edge_point``; a model test that
       fails on polygon-order interpolation.
   * - 16
     - The crossings between ``clk`` and ``clk_axi`` have no synchronisers
       and were timed with aligned ports. On the signed-off layout of
       ``fc370dd``, a 50 ps skew between the ports fails hold at FF on 97
       endpoints (worst -38.5 ps).
     - high
     - The integrator keeps the ports within 50 ps; the constraints add
       50 ps to the crossings' setup and hold uncertainty in both modes, and
       the flow repairs hold against it.
     - Sign-off timing in both modes on the new layout;
       ``runs/port_skew.rst``.

Closure under the fixed outline
-------------------------------

Before hand-off, the signed-off block was read once more against the
requirements' deliverables and the specification's limits, for what the
sign-off run and the project's checks did not yet show. Each finding was
shown on the design as it stood, then fixed and covered by a check that
was seen to fail on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - The approved-list check read the synthesized netlist and the
       cell-usage report the placed one, so the clock tree, hold, tie, port
       and ECO cells of the routed block, over 6,000 of them, were never
       checked against the list or counted in the SLVT share.
     - medium
     - The cell checks run on the routed block's netlist view, with taps,
       fill and decaps taken from the final DEF, and ``make signoff`` runs
       them.
     - ``make cell-usage-final``; ``runs/cell_usage_final.rst`` (fails on an
       x0.33 inverter, an unknown cell and an unparsed line).
   * - 18
     - CI proved the synthesized netlist, but its flow ends at global
       placement, whose netlist adds the scan flops and chains, tie cells
       and repair buffers. A fault brought in by the scan swap or by
       placement repair would have passed CI unseen.
     - medium
     - CI proves the placed netlist equal to the RTL with ``scan_en`` and
       ``test_mode`` held at 0 and the scan outputs removed, after the
       proof of the synthesized netlist. No answer or a time-out fails.
     - ``make eq-place`` in ``make ci``; ``runs/eq_place.rst`` (fails on a
       tied scan select and on an AND made an OR).
   * - 19
     - The floorplan script derived the outline from each netlist's area,
       so any change in cell area would have moved the die, the abstract
       and the pins. The floorplan check accepted any die within 1% of 3:2,
       so a die 0.432 um wider passed.
     - medium
     - The layout settings fix the die at 207.36 x 138.24 um and the core
       at 203.04 x 133.92 um. The floorplan check holds the placed design
       to both, and the specification's limits hold the die area.
     - ``make floorplan-check``; sign-off ``goals`` (``die_area_um2``);
       ``runs/outline_fixed.rst``.
   * - 20
     - Six RTL reads had index codes past their array's end (viewport words
       in ``control``, lane inputs and accumulators in ``transform_light``,
       scale and offset in ``viewport``). No logic produces those codes,
       but simulation gave an unknown there and the netlist some value, so
       the equivalence proof had to let an unknown of the RTL match
       anything.
     - low
     - The spare codes read the array's last entry (``08bd112``). The
       proofs keep every unknown of the RTL free and refuse an RTL read
       that can pass an array's end.
     - ``make eq`` and ``make eq-place`` (the RTL before the change fails
       with its five reported reads); bench, unit benches, mutants and
       coverage run again.
   * - 21
     - The routed block holds over 6,000 hold buffers, a tenth of its
       instances, and no record said which endpoints need them or why.
     - low
     - The buffers are split by endpoint class with the requirement and
       clock latencies behind each. Scan links between flops behind
       different clock gates take 2,207 of them, macro inputs 2,498 and
       input ports 795. Clock taps for late cache macros saved 316 but gave
       away setup and skew, so they were not kept. Stitching the chains by
       clock gate is the largest lever left.
     - ``make hold-buffers`` (fails on a buffer it cannot class);
       ``runs/hold_buffers.rst``.

Hold repair of release 1.1
--------------------------

The plan in the specification's section "Hold repair" was reviewed before
the layout scripts changed, by a reviewer who had no part in it, working
concrete cases through it on the 1.0 layout. Six faults were shown (22 to
27). Rows 28 and 29 are faults of the 1.0 hand-off, and row 30 a fault of
the reorder that the first whole sign-off run of 1.1 found.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 22
     - The plan said that shift-mode hold at FF sees the arrivals that the
       order used. The shift constraints hold ``scan_en`` and
       ``test_mode`` at 1, so every clock gate's test enable is 1, and
       OpenSTA then drops the gates' rising clock edge: 13,282 of the
       13,350 scan flops had no clock in shift mode on the 1.0 tree, and
       ``report_checks -path_delay min -to u_cache.assembly_count[1]/SI``
       found no path there, against a 14.8 ps path in functional mode.
     - high
     - The specification now says that the layout stages time the scan
       links in functional mode, where the gates keep their edges and the
       scan inputs are timed, and that only the sign-off command, which
       times registers behind a gate held open, judges shift mode. The
       shift constraints are unchanged.
     - Sign-off ``slack`` in shift mode at every corner
       (``hold_slack_shift_FF_ns``) in the release run.
   * - 23
     - The macro branch, placed at the centre of the unit's leaves, puts
       its 25 to 60 um input wire on the net it joins. In the reviewer's
       model the other loads of the cache gate's net slowed by 9 to 14 ps
       at SS, against the 3 ps rule, and FIFO macros 2 and 3 came later
       than in 1.0, since every net of the FIFO's tree lies below its
       delayed gate.
     - medium
     - The tree stage measures each candidate net with the branch and its
       wire in place, grows the net's driver or passes the net by, as for a
       leaf, and keeps the branch for a unit only where it brings the
       unit's macros nearer the target than their own leaves on the
       register tree. The FIFO's macros stay on the register tree, and
       FIFO macro 0 stays late, which remains open.
     - Tree stage log lines per unit and per leaf; ``runs/hold_release11.rst``
       (runs ``mac1`` with a branch for every unit, ``mac2`` with the
       choice).
   * - 24
     - Bins of mean arrival leave out the 5% derate on the clock paths
       that two units do not share. ``u_view.queue_t[3][25]`` to
       ``u_clip.vp_vertex[93]/SI`` has a mean lead of 4.6 ps, inside one
       bin, but a derated lead of 24.1 ps and misses hold by 1.9 ps. The
       new order left 25 links under the tree's 5 ps margin in the
       reviewer's model.
     - low
     - None in this release: hold repair buffers these links. Ordering by
       unit first, which the reviewer's model gave 5 links under 5 ps, was
       not tried.
     - ``make hold-buffers``: 117 buffers on scan inputs in run ``mac2``,
       against 2,596 in 1.0.
   * - 25
     - The ECO aimed its mends 2 ps past the 8 ps margin, but its
       rerouting can slow ends that it did not touch: in 1.0 it took up to
       4.8 ps from ``u_cache.g_word[1].u_ram.u_macro/raddr_in[3]``. With no
       padding left, run ``dev2`` ended its ECO at 5.1 ps.
     - medium
     - The ECO repeats its round, up to three times, while any end stays
       under 8 ps on its own extraction (``cebe3ff``). The final stage reads
       the constraints again on its extracted wires, so that it reads
       hold as the ECO does.
     - ECO stage log (``ECO round N left``); runs ``dev3`` and ``mac2``
       (8.1 ps after one round).
   * - 26
     - Only the scan shift simulation saw the new order, and it read the
       map that the reorder itself wrote. A flop dropped from both a chain
       and the map, or a chain cut later by a buffer on a scan input, would
       have passed every check: both equivalence proofs hold ``scan_en``
       at 0, and CI's shift ran on the placed netlist.
     - medium
     - The chains are traced through the netlist from each ``scan_in`` to
       its ``scan_out`` and held to the placement's chain sets, to balance,
       to one latch at the clock change and to the order's map, on the tree
       stage's and on the final netlist, ahead of the flush.
     - ``make scan-shift``; ``runs/scan_chains_check.rst``.
   * - 27
     - The plan did not say what becomes of placement's buffers on the old
       scan links (nine BUFx2 in 1.0) or of the new long hops (19 over
       50 um against 2).
     - low
     - The reorder removes every buffer that its new links leave without
       a load. Slew and capacitance on the new links are repaired on
       global routes, with the rest of the design.
     - Final stage: no slew or capacitance violation.
   * - 28
     - The LEF abstract obstructed only the block's own shapes on M1 to M7
       (M7 about 25% covered), and the integration notes asked the chip to
       add a routing blockage.
     - medium
     - The abstract obstructs M1 to M7 over the whole outline, with an
       opening around each signal pin.
     - ``make views-check`` (fails on the 1.0 abstract);
       ``runs/views_check.rst``.
   * - 29
     - ``axi_awaddr[1]`` lay at x 0.8 um on the north edge, over 120 um from
       the other AXI pins, because the pin placer left the unread pin where
       it fell.
     - low
     - Each interface's pins are placed as one group in name order, read
       or not, and the floorplan check holds each group to one stretch of
       its edge.
     - ``make floorplan-check`` (fails on the 1.0 placement);
       ``runs/pin_groups.rst``.
   * - 30
     - Found by the sign-off run ``sign8``, not by the review: the reorder
       moved every load of a chain's old last flop that led to its scan
       output through buffers, so a repair buffer that drove the tag
       compare as well as the port's buffer went to the new last flop, and
       the cache's hit logic read the wrong flop. The chain check and the
       shift simulation passed, since the chains were whole.
     - high
     - The reorder moves only the first pin of the buffers and inverters
       that serve the scan output alone, and checks that they lead back to
       the chain's old last flop (``ec77f2b``). The tree stage's netlist
       is proved equal to the RTL in CI.
     - ``make eq-cts`` (failed on the ``sign8`` layout, passes on
       ``dev6``); sign-off ``equiv``, ``rtl`` and ``gatesim`` in runs
       ``sign9`` and ``rel2``; ``runs/release11.rst``.

Release 1.2 ECO
---------------

The specification change for release 1.2 and its ECO plan were reviewed
before the patch and the ECO script, twice, each time by a reviewer who
had no part in them and read only the interface page, the design
specification and the plan. Both worked the cases by hand, with no tool.
Their findings overlap, and each fault is listed once. Rows 31 to 34 were
high, the rest medium or low.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 31
     - The plan put each new flop behind a flop of its own leaf net and
       kept the chains within one flop. The 1.1 chains hold 834 or 835
       flops, so the 19 new flops must spread over at least ten chains,
       but the control unit's leaves lie on two or three chains. After
       two insertions no short chain has a flop on those leaves, and the
       script must break one rule or the other.
     - high
     - Balance is kept. A new flop goes behind the flop nearest to its
       anchor that is on the same clock, is followed by a flop and is on a
       chain that is shortest at that point, and takes its anchor's leaf.
       Both of its links are new endpoints for hold repair. The chain
       member set is written with the order map.
     - ECO run ``nf3`` (chain lines in the log); ``make scan-shift-final``
       on the ECO netlist; sign-off ``slack`` in shift mode.
   * - 32
     - The plan said that no new path crosses between the clocks but
       ``irq_status[2]`` into ``sts_irq_q``. The new ``readN`` decodes take
       ``request`` and ``request_word`` from ``clk_axi`` into
       ``core_rdata`` on ``clk``, and the clear of bit 2 takes AXI write
       data, both with 60 ps of hold uncertainty. The plan also allowed
       no repair at standing endpoints whose fan-in changed.
     - high
     - The paths are listed with their budgets. Repair may buffer every
       net that the ECO made or rewired, and the rounds repeat while any
       endpoint misses.
     - ECO run ``nf3`` (rounds in the log); sign-off ``slack``.
   * - 33
     - Nothing showed that the count gets a clock edge in the cycle after
       the pulse: a gate inferred below the register gate, or a root gate
       above it that closes once every unit is idle, would drop the
       increment while ``irq_status[2]`` sets.
     - high
     - The register gate hangs on the ungated clock. The script traces
       each anchor's leaf back to its gate or port and stops on a
       mismatch.
     - The ECO script's clock checks; the bench's non-finite case on the
       ECO netlist (sign-off ``gatesim``).
   * - 34
     - The pulse was not defined over 1.1 registers. A triangle held
       behind a stalled output, or a marker entry without a triangle that
       follows a rejected one, could count more than once.
     - high
     - The plan defines the pulse as the cycle in which the loader leaves
       its hold state, and shows that a marker entry finds
       ``code_not_finite`` cleared.
     - Bench case ``nonfinite``; sign-off ``equiv`` and ``rtl``.
   * - 35
     - The plan's table gave ``irq_status[2]`` no core reset. A bit that
       is set and enabled would keep ``sts_irq`` high through a core
       reset.
     - medium
     - Cleared by core reset, with reset before event before clear.
     - Bench runs ``reset_core``; sign-off ``equiv``.
   * - 36
     - The clear of bit 2 was not defined. Without ``CORE_IDLE`` it lasts
       until the request drops and can erase an event, and without
       ``wstrb[0]`` a write with byte 0 off clears the bit.
     - medium
     - The clear is that of bits 1:0 with data bit 2.
     - Sign-off ``equiv``; bench case ``nonfinite``.
   * - 37
     - ``decode4`` has no read qualifier, so ``rdata_q[2]`` takes
       ``irq_enable[2]`` on a write of ``IRQ_ENABLE`` too, which breaks
       equivalence if the patched RTL loads it on reads only.
     - medium
     - None needed: 1.1 loads ``rdata_q`` with the ``IRQ_ENABLE`` value on
       writes as well, and so does the patch. The plan says so.
     - Sign-off ``equiv`` and ``rtl``.
   * - 38
     - The plan did not show that reads of 0x000 and the free word 0x018
       reach the core side in 1.1. If the AXI side answered them itself,
       ``read6`` would never be true.
     - medium
     - The plan states that the AXI side answers only ``IRQ_ENABLE`` and
       addresses from 0x800.
     - Bench cases that read ``ID`` and ``NONFINITE_COUNT``.
   * - 39
     - Sixteen new sinks on the control unit's leaves slow the other
       sinks there by a few ps, which can take a standing endpoint under
       the 8 ps hold margin, where the plan repaired new endpoints only.
     - medium
     - The count's anchors spread the flops over two leaves, and the ECO
       times every endpoint after each round. A standing endpoint under
       its margin would be reported.
     - ECO run ``nf3`` (hold after each round); sign-off ``slack``.
   * - 40
     - The fill is removed and placed again, so the frozen placement
       comparison could list every fill cell as removed.
     - medium
     - See the frozen comparison of the ECO's sign-off run.
     - Sign-off ``frozen``.
   * - 41
     - A new flop behind the last flop of a leaf's run, of a chain or
       before a lockup latch gets a link between leaves or moves the
       chain's end.
     - medium
     - The neighbour must be followed by a flop, and both links are new
       endpoints.
     - ``make scan-shift-final`` on the ECO netlist; sign-off ``slack``.
   * - 42
     - The chain check holds every chain to the placement's set of flops,
       which lacks the 19 new flops.
     - medium
     - The script writes the ECO's member set beside its order map.
     - ``make scan-shift-final`` on the ECO netlist.
   * - 43
     - Merges outside a register's reset: if ``core_rdata`` or
       ``sts_irq_q`` had a reset term, the new term would act during
       reset.
     - low
     - Neither has a reset in 1.1, and ``decode4`` carries ``~rst``. The
       plan says so.
     - Sign-off ``equiv``.
   * - 44
     - Figures of the timing table: 45 um is the straight distance from
       the clipper to the control unit (59 um routed), the gate enable's
       budget was missing, and ``rdata_q[2]`` gains a gate.
     - low
     - Corrected.
     - Sign-off ``slack``.
   * - 45
     - The race rows named internal core cycles, which a bench cannot
       see, and no row covered an ``IRQ_STATUS`` read racing an event or
       bit 2 at a count of 0xFFFF.
     - medium
     - The interface page gives the outcome at the ports: either value
       while a triangle is in flight, exact once ``sts_idle`` is 1 or the
       draw's ``draw_done`` sets, and bit 2 sets at 0xFFFF.
     - Bench case ``nonfinite``; the control unit's bench.
   * - 46
     - The plan's rule "the old term is free there" is false for
       ``sts_irq_q`` and the gate enable, where both terms can be 1.
     - low
     - Reworded: those registers are an OR of both terms.
     - Sign-off ``equiv``.

Release 2.0 three-lane derivative
---------------------------------

The specification's section "Three-lane derivative" was reviewed before the
derivative's layout went past its first placement, by a reviewer who had
no part in the plan and read only the requirements and the specification.
Seven faults were found. The plan was corrected for each, and the runs
named below belong to the derivative's first full pass.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 47
     - The plan said the derivative's other targets were the two-lane
       block's, which include the die area of 28,665 um2 and the two-lane
       outline in the floorplan check. The derivative's die is
       31,384.6 um2, and its ratio of 1.4985 had no stated tolerance.
     - high
     - The plan lists which targets carry over. The outline is set in the
       derivative's own layout settings, the floorplan check holds it to
       those with 1% on the ratio, and its die area becomes a goal of its
       own configuration at RTL freeze.
     - ``make floorplan-check DESIGN=geometry_engine_lanes3``; sign-off
       ``goals`` of the derivative.
   * - 48
     - A third lane that gets no work still gives correct outputs at
       53.3 M vertices/s, which would pass a 50 M target, and no bench
       run fails on it.
     - medium
     - The derivative's limits ask for at least 75.0 M vertices/s on the
       workload run, and a rate check holds the measured rates of 0 to 4
       lights on both designs to the schedule table within 1%.
     - Sign-off ``goals`` (``bench_mvertices_per_s``); ``make
       rates-check``.
   * - 49
     - The IR estimate scaled the whole 93.36 mW, macros included, by the
       cells' growth and left out the 1.5 times higher activity at
       80 M vertices/s: cells about 68.9 mW, 113 mW in all, a mean drop of
       about 2.5% and up to about 2.7% over the denser lanes.
     - medium
     - The plan gives the new estimate and adds M5 and M6 straps over the
       lanes if the drop there passes 2.7%.
     - Sign-off ``ir`` on the derivative's layout.
   * - 50
     - The table called the third lane "about 4,000 cells and its operand
       selects", while ``u_tnl`` grows by 7,994 cells and 2,065 registers,
       twice an FMA datapath.
     - medium
     - The table names each lane's own registers in ``transform_light``,
       which are half of a lane's cost.
     - Synthesis counts of both designs (``cells.txt``).
   * - 51
     - The derivative's 62,636 cells are 25% above the requirements'
       "about 50,000", and the plan did not say what size target it
       answers to.
     - medium
     - The plan names the derivative's limits: 62,500 planned, within 5%
       at the first synthesis, under a ceiling of 125,000. Lane count is
       the requirements' sizing parameter, and three lanes are accepted.
     - Sign-off ``size`` of the derivative.
   * - 52
     - The wire from ``constant_word`` to the farthest lane is about
       131 um with the register at the store channel's mouth, not 110 um.
     - low
     - Corrected to about 131 um and 75 to 85 ps at SS, within the cycle.
     - Placement and sign-off ``slack`` of the derivative.
   * - 53
     - Both designs have the top module ``geometry_engine`` and ``ID``
       ``0x47450002``, so their hand-off views share a cell name and
       software cannot tell the lane count.
     - low
     - None in release 2.0. The locked testbench instantiates and reads
       the same top for both designs, and a chip integrates only one. The
       specification and the integration notes say so.
     - Listed as open in the README.

Release 2.1 status flag and spare cells
---------------------------------------

The plan for release 2.1, the new meaning of ``sts_idle`` with the clock
controller that may stop ``clk`` on it, the outcome of an AXI read at the
core reset's edge, and the spare cells, was reviewed before the RTL and the
flow changed, by one reviewer who had no part in it. The reviewer read the
plan, the RTL change, the interface page, the specification, the integration
notes and the place and floorplan scripts, and ran short simulations of the
changed RTL and a model of the floorplan. Rows 54, 55 and 63 were high.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 54
     - The 2.0 integration notes let the chip stop ``clk`` on ``sts_idle``
       with no condition. 2.0's flag leaves out the AXI side, so with
       ``clk`` stopped a read of ``STATUS`` waits in ``AXI_CORE`` for an
       acknowledge that needs ``clk``, and the bus hangs.
     - high
     - The flag covers an AXI access from its address handshake to its
       response. The 2.1 notes give the controller's conditions, and the
       release notes carry an erratum for 2.0.
     - ``make clock-stop`` on both lane counts; ``status_idle_tb``.
   * - 55
     - The place stage swaps every non-scan flop for ``SDFHx1`` and the
       stitcher takes every ``SDFH`` flop and moves every tied clock-gate
       test enable to ``scan_en``. Spares placed before the swap would lose
       their fixed place and land in a chain with a tied clock.
     - high
     - Spares are placed after the swap and before global placement. The
       swap, the stitcher, the restitch and every flop count skip
       ``spare_*`` by name and print how many they skipped. A check finds
       every cluster, fixed and tied, and no spare on a chain.
     - Floorplan check; ``make scan-shift`` and ``make scan-shift-final``.
   * - 56
     - ``repair_tie_fanout`` gives each tied input its own tie cell, so a
       cluster's 29 tied inputs would take 29 tie cells.
     - medium
     - The tie nets are kept from repair as well as the cells, and the
       check counts one tie cell per cluster.
     - Floorplan check.
   * - 57
     - Two grid points of the south row fall on polygon-buffer macros and
       move beside other clusters, which leaves row points at the foot of
       the polygon-buffer channels 56.5 um (two lanes) and 57.5 um (three
       lanes) from the nearest cluster, against a planned 45 um.
     - medium
     - A cluster whose grid point lands on a macro goes to the foot of the
       nearest channel. The floorplan check computes the worst distance
       over every row point, channels included, against the bound in the
       design's settings.
     - Floorplan check, seen to fail with the plan's first placement.
   * - 58
     - Spare flip-flops and gates with a tied clock may show as
       unconstrained endpoints in the place stage's check, and the
       equivalence proofs of the placed netlists see registers that the RTL
       lacks.
     - medium
     - Any check that lists them leaves out the named set ``spare_*`` and
       prints the count. No constraint is loosened.
     - ``make place``, ``make eq-place``, ``make eq-cts``; sign-off
       ``equiv`` and ``lvs``.
   * - 59
     - A non-scan spare flip-flop taken into use by a metal fix would be
       the only functional flop off the scan chains.
     - medium
     - The spare flip-flops are ``SDFHx1``, with data, scan input, scan
       enable and clock tied low, so a fix can also stitch one into a
       chain.
     - Floorplan check (masters of each cluster).
   * - 60
     - The plan named no layers for a metal-only change, and the ECO
       stage adds, resizes and moves cells, so it is no metal-only flow.
     - medium
     - The specification names M2 to M7 and the vias V1 to V6. A
       rewiring flow that only reconnects spares stays open.
     - Listed as open in the README.
   * - 61
     - The spares' cost against the two-lane power goal (93.66 mW, 2.0 at
       93.56 mW) was not stated, and 22 of the 330 cells are tie cells.
     - low
     - The specification counts 308 usable spare cells. Their leakage is
       under 1 uW at SS by the libraries, and the power goal is judged on
       the rebuilt layout.
     - Sign-off ``power`` of release 2.1; ``make idle-power``.
   * - 62
     - With the fix, ``STATUS.idle`` and ``sts_idle`` stay 0 while a
       ``new_state`` vertex waits for ``COMMIT``, so a driver that waits
       for idle before it commits never finishes.
     - medium
     - The interface says so: a held vertex is work, and software writes
       ``COMMIT`` without waiting for idle (``STATUS.waiting`` shows the
       held vertex). The ``ID`` stays as the locked testbench reads it.
     - ``status_idle_tb``.
   * - 63
     - While ``clk`` is stopped ``vin_ready`` keeps its value, so the chip's
       gate must pass the next edge in the cycle in which ``vin_valid``
       rises, or a beat is lost without trace.
     - high
     - The integration notes state that path as a single-cycle path of the
       chip from vertex fetch, which must stay on the ungated clock, to the
       gate's enable.
     - ``make clock-stop`` (its controller takes ``vin_valid`` in the same
       cycle); the chip's timing.
   * - 64
     - ``rst_n`` is asynchronous at the block, and in the controller's
       enable it could produce a runt edge.
     - medium
     - The notes require ``rst_n`` from the chip's reset synchroniser on the
       source clock wherever ``clk`` may be stopped, held for 4 edges that
       reach the block.
     - ``make clock-stop`` (its resets are synchronous).
   * - 65
     - A gate on ``clk`` but not on ``clk_axi`` adds its delay between the
       two clock ports, which must stay within 50 ps.
     - medium
     - The notes ask for the gate's delay to be matched on ``clk_axi``
       (an always-enabled gate of the same kind) and the 50 ps checked at
       the block's pins as before.
     - The chip's timing.
   * - 66
     - The port budget lets the chip capture ``sts_idle`` only at the next
       ``clk_axi`` edge, one ``clk`` edge later than the plan's 4-cycle
       hold allowed for.
     - low
     - The controller captures the flag at ``clk_axi`` edges and keeps
       ``clk`` running for 6 cycles after its run condition was last 1.
     - ``make clock-stop``, which fails with no hold.
   * - 67
     - A comment in the change put the flag's fall at the edge that raises
       the ready, one ``clk_axi`` edge early.
     - low
     - The comment says the handshake edge.
     - ``status_idle_tb`` (the AXI access case).
   * - 68
     - ``sts_idle`` had no reset, so it is unknown at power-up until the
       first ``clk_axi`` edge after the core reset.
     - low
     - The flag resets to 0 with the AXI reset.
     - ``status_idle_tb``; project four-state check.
   * - 69
     - The slave cannot withhold an address taken in the first
       ``clk_axi`` cycle of a core reset: gating ``axi_arready`` with the
       synchronised reset leaves about 35 ps against about 220 ps of path
       at SS, and the synchroniser's first flop is not safe to use. A store
       write answered with SLVERR by a core reset may already have
       written the store.
     - low
     - The interface states the outcome at that edge and that such a
       store write may or may not have changed the store.
     - ``axi_core_reset_tb``.
   * - 70
     - The new terms read ``clk`` registers on ``clk_axi``.
     - low
     - No RTL change. The slave already reads ``core_busy`` there, and the
       paths are a few gates long.
     - Sign-off ``slack`` and ``crossings`` of release 2.1.

Release 2.2 ECO
---------------

The plan of the revision ID change ("Release 2.2 ECO: the revision ID on
spare cells") was reviewed before the release build by a reviewer who had
no part in it and read only the requirements, the specification with the
interface page, and the plan. The reviewer worked the cases by hand, with
no tool, and without 2.1's RTL, so several rows are questions about how
2.1 builds the read data. Each row was then answered on 2.1's RTL and
netlist or by a run. The design was changed where a row showed a fault
(76, 79, 81, 87, 88); the other rows are answered by the equivalence
proof of the routed ECO netlist against the patched RTL, which covers
every state of the register block and every input, and by the runs named.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 71
     - ``read_id`` is the take of any request at word 0, so it is also 1 on
       a write to ``ID``. If 2.1 loads ``core_rdata`` only on reads, a
       write to 0x000 after a read of ``STATUS`` gives 0x00000200 in the
       ECO where the RTL keeps 0x00000001.
     - high
     - No change. 2.1 loads ``core_rdata`` with the read mux's word on
       every request that the register block takes, reads and writes
       alike, so a write to 0x000 loads 2.1's ``ID`` there, and 2.2's in
       the patched RTL.
     - ``make eco-eq`` on both designs (the routed ECO netlist against
       the patched RTL: equivalent); sign-off ``equiv`` and ``rtl`` of
       each ECO level.
   * - 72
     - The take has no reset term. With a read of 0x000 in flight at a
       core reset, ``read_id`` may be 1 for a few cycles and set the bits
       or toggle bit 0.
     - medium
     - No change. In 2.1 ``core_rdata`` has no reset and is loaded only
       on the take, whose D the ECO changes exactly as the RTL does; the
       SLVERR read returns 0 from the AXI side.
     - ``make eco-eq``; the copy's ``reset_core`` and ``reset_axi`` runs.
   * - 73
     - If ``request_word`` is 8 bits, a store word at 0x400 aliases word
       0 and would read with bits 0, 8 and 9 set.
     - medium
     - No change. ``request_word`` holds address bits 11:2, ten bits, and
       the decode net equals all ten at 0.
     - ``make eco-eq``; the map's decode targets.
   * - 74
     - The XOR is an OR only while D is 0 whenever ``read_id`` is 1.
     - medium
     - No change. In 2.1's netlist D of the changed bits is a function of
       the same registers and inputs, and it is 0 whenever the take and
       word 0 hold, since that D is 2.1's ``ID`` bit; the proof covers
       every state, reachable or not.
     - ``make eco-eq`` on both designs.
   * - 75
     - A flop that holds the complement of its bit would take the OR
       forms the wrong way.
     - medium
     - No change. The proof compares the ECO netlist with the patched
       RTL bit by bit, so a flop that held the complement would fail it,
       and the bench reads the new ``ID`` from the netlist.
     - ``make eco-eq``; the copy's bench on the ECO netlist (sign-off
       ``gatesim``).
   * - 76
     - Random simulation is no proof. With uniform values the word
       decode is true in about 4 of 4,096 vectors, so a net that equals
       ``word 0 & X`` passes with about 13% probability.
     - medium
     - The map now biases the decode registers so that each term is true
       in about half the vectors, and stops if a term is true in fewer
       than an eighth or more than seven eighths. On the two-lane
       netlist, uniform values had also accepted ``u_ctrl._0863_``, which
       the biased run rejects. The chosen nets are then proved with the
       whole netlist.
     - ``eco_map.py`` on both designs (two lanes one word-decode
       candidate left of two); ``make eco-eq``.
   * - 77
     - No fallback when no net qualifies.
     - low
     - The map stops with an error, so the stage fails rather than
       building a wrong change. A change that needs more gates would take
       a second cluster, which the map does not build.
     - ``eco_map.py`` exits 1 when a target has no net.
   * - 78
     - "The added delay can only raise hold" does not follow, since the
       change adds a path.
     - low
     - The plan now gives hold before and after at FF. Bit 9 of the
       two-lane block went from +49.4 to +42.1 ps; every endpoint is timed
       by sign-off.
     - Timing of the working ECO layout (``eco2b``); sign-off ``slack``
       of each ECO level.
   * - 79
     - The derivative has no timing figures, and its bit 9 path ends in a
       NOR with both inputs joined.
     - medium
     - The derivative's ECO was routed and timed, and its figures are in
       the release record.
     - ``eco3a``; sign-off ``slack`` of the derivative's ECO level.
   * - 80
     - Only the changed endpoints are reported; the other sinks of the
       rerouted nets move too, and no cell can be added for a repair.
     - medium
     - Sign-off times every endpoint of the spliced layout in both modes
       at every corner. A miss would be repaired by rerouting, or with a
       spare buffer of the cluster.
     - Sign-off ``slack`` of each ECO level.
   * - 81
     - Four masks hold only if no touched net had wiring above M3 in 2.1;
       each touched net is routed again on M2 and M3.
     - medium
     - The tie net now keeps its wiring, less its vias on the spares in
       use. In the two-lane block no touched net had wiring above M3, and
       the change is on V1, M2, V2 and M3. In the derivative the take net
       ``u_ctrl._0636_`` and the old D net of bit 8 had M4 wiring, and the
       router could not reach the spares beside the kept tie wiring, so
       the change is on V1 to V3 and M2 to M4. Keeping the decode nets'
       wiring and routing only their new branch was not done.
     - ``make eco-masks`` on both designs.
   * - 82
     - Four masks counts one mask per layer.
     - low
     - The documents count layers. The kit's layer map has one GDS layer
       for each, with no colours.
     - Document review.
   * - 83
     - The special-net copy may not reproduce every regular shape (other
       widths, patches, colours, extensions), the router may check fewer
       rules against special wiring, and new via definitions would break
       the splice.
     - medium
     - The copy takes non-default widths, tapers and patches, with the
       extension of half a width that the DEF gives a regular wire, and
       stops on anything else (colours, explicit extensions, styles).
       2.1's DEF has none of those, and the router used only the kit's
       vias. The splice rewrites the ``NETS`` count and the touched
       entries only.
     - Sign-off ``routing``, ``drc`` and ``lvs`` of each ECO level.
   * - 84
     - The frozen check does not cover M2 to M7, and the XOR cannot tell
       which net a changed shape is on.
     - medium
     - The frozen check also counts the nets whose wiring changed, and a
       goal holds that figure to the map's nets (10 and 13).
     - Sign-off ``frozen`` (``nets_rerouted``) and ``goals`` of each ECO
       level.
   * - 85
     - Metal fill on M2 or M3 is not accounted for.
     - low
     - 2.1 has no metal fill; its filler cells are components, which the
       splice keeps.
     - Sign-off ``frozen`` (``base_layers``) and ``drc``.
   * - 86
     - Scan capture through the changed flops changes, so 2.1's test
       patterns do not apply to 2.2, and the used spares are new logic.
     - medium
     - The integration notes say so. The project builds no test
       patterns, so none are regenerated.
     - Open; scan shift of the ECO netlist (``make eco-checks``) shows
       only that the chains are unchanged.
   * - 87
     - Software's view of ``ID`` is not written down.
     - medium
     - The interface page gives ``ID``'s fields and its value for each
       release and design, and says that 0 in bits 15:8 marks a release
       before 2.2.
     - The copy's bench (``axi``, ``reset_core``, ``reset_axi``,
       ``nonfinite``) on the RTL and the netlist of each design.
   * - 88
     - The views that 2.2 delivers are not listed, nor how its netlist is
       written.
     - medium
     - The integration notes list the views of each ECO level. The
       netlist is written from the spliced DEF by the final stage, and the
       proof compares it with the patched RTL of its lane count.
     - ``make eco-checks`` (views and their read-back) of each ECO level.
   * - 89
     - The spares left are not reported.
     - low
     - The floorplan check lists the spares in use and the spares left in
       each cluster.
     - ``make eco-checks`` (``spares_used``).
   * - 90
     - The method has no form for a bit that a new ``ID`` would clear.
     - low
     - The map stops when the new value clears a bit. A cleared bit would
       take ``D & read_id_n``.
     - ``eco_map.py``.
   * - 91
     - The patch must also pass the top's ``LANES`` to ``u_ctrl``.
     - low
     - It does.
     - The copy's bench of the derivative (80.0 M vertices/s and
       0x47450303).
   * - 92
     - Checks that treat ``spare_*`` by name may mishandle the used
       spares.
     - low
     - The floorplan check and the cell-usage report take the spares in
       use from the map and count them apart.
     - ``make eco-checks``.
