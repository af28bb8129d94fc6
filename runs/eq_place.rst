Equivalence of the placed netlist
=================================

CI's flow ends after global placement, so the netlist that it leaves is
``build/layout/place.v``, not the synthesized one. That netlist holds the
scan flops swapped in after the floorplan, the 16 stitched chains with
their lockup latch, the tie cells, the scan-enable and test-enable trees
and the repair buffers of placement, in every Vt. ``make eq-place`` proves
it equal to the RTL (``LANES = 2``), and CI runs it right after ``place``.
The proof of the synthesized netlist (``make eq``) stays in CI as well,
because it costs about 40 s and tells a synthesis fault from a layout one.

What is proved
--------------

With ``scan_en`` and ``test_mode`` held at 0, every output port and every
pin of the 21 macros behaves as in the RTL, from any power-up state of the
netlist. The scan outputs are taken off both designs, since the RTL ties
them low and the netlist drives them from the chains. Registers are matched
by behaviour, not one to one. The equivalence checker reads the slow
libraries of all three Vts, because placement's repair uses SLVT buffers.
It also reads the hints that synthesis wrote, which are still of use after
placement.

========================= ===============================
figure                    value
========================= ===============================
compared outputs          174 ports, 2,884 macro pins
state elements            13,805 in the RTL, 14,930 in the netlist (1)
dropped from the netlist  4,599 tap cells (no logic)
checker time, 4 threads   33 to 40 s, 2.1 GB
``make eq-place`` time    1 to 2 minutes, the reference included
========================= ===============================

(1) Flops and latches, clock-gate latches included. The netlist has 13,350
scan flops, 1,579 clock gates and the lockup latch.

``make ci THREADS=8`` from an empty build folder, with the new step after
``place``, took 17 min 27 s and ended with ``12 passed, 0 failed``.

The step fails unless the checker exits 0 and its report says equivalent.
An undecided proof, an exhausted budget (900 s) and a run that outlasts the
budget by 10 minutes all fail it, as does a dropped instance that is not a
tap cell.

Runs
----

Every run below is ``make eq-place THREADS=4`` on the placed netlist of
commit ``d541d54`` (54,433 cells after synthesis, 13,350 scan flops), with
``EQ_PLACE_NETLIST`` pointed at an edited copy for the bad inputs. The edited
copies were kept in the build folder only.

======================================================= ========================================= ========= =======
netlist                                                 result                                    exit      time
======================================================= ========================================= ========= =======
``place.v`` as written                                  equivalent, step passes                   0         35 s
``place.v`` without the synthesis hints                 no answer, step fails                     2         908 s
``place.v`` with a budget of 10 s                       no answer, step fails                     2         10 s
``place.v`` with the tap cells not named as droppable   equivalent, step fails on 4,599 drops     0, then 5 35 s
``u_clip._07420_`` AND2 made an OR2                     no answer, step fails                     2         779 s
scan mux select of ``u_view.alloc_write`` tied to 1     not equivalent, step fails                1         238 s
======================================================= ========================================= ========= =======

The run without hints was made by hand on the same job file less its
hints. With the scan mux select of one flop tied high, the flop takes the
previous flop of its chain in place of its data. The checker found a
difference at the write enable of the output FIFO's first word macro
(``u_fifo.g_word[0].u_ram.u_macro.wen_in``) with a trace of 47 steps, and
make stopped::

   stamp: eq-place failed with exit code 1
   make: *** [Makefile:99: eq-place] Error 1

The AND made an OR in the clipper was not shown as a difference. The
checker found no relation between the registers of the two designs, gave
no trace and ended with no answer after 13 minutes, and the step failed::

   stamp: eq-place failed with exit code 2
   make: *** [Makefile:99: eq-place] Error 2

So a real fault in the placed netlist can cost CI up to the 900 s budget
and leave no trace to debug. The checker's own lines for these runs are
quoted in the document "Tools".

Not proved here
---------------

- The scan path. With ``scan_en`` at 0 the chain order, the scan inputs,
  the lockup latch and the scan outputs are not compared. ``make
  scan-shift`` flushes a pattern through every chain of the same netlist.
- Test mode. With ``test_mode`` at 0 the clock gates' test enables are not
  compared.
- Glitches on clocks and resets, and the crossings between ``clk`` and
  ``clk_axi``, because the check runs with two clocks and its control rule
  off. Sign-off times the crossings.
- The netlists after the clock tree, routing and the ECO round, which CI
  does not build.

Unknown values of the RTL
-------------------------

These runs let an unknown value of the RTL match any value of the netlist,
because the reference then held five reads that can pass an array's end.
Once ``08bd112`` gave those reads a defined result, both proofs were made
strict (``02796c3``): every unknown of the RTL stays a free value that the
netlist must match for each choice, and a reference that still reports a
read past an array's end fails the step before the proof starts. On
``08bd112``'s RTL both proofs pass that way (``make eq`` in 46 s and
``make eq-place`` in 40 s of the checker's time). Given the RTL of
``d541d54``, the step lists the five reads and fails with exit status 5.
