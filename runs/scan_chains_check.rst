Scan chain check
================

The block has 16 scan chains of SDFHx1 flops with a single DLLx1 lockup
latch, on chain 9, where that chain passes from its ``clk_axi`` flops to its
``clk`` flops. Placement stitches the chains by location and writes
``scan_chains.tsv``. The tree stage orders each chain again, keeping its
flops, ports and latch, and writes ``scan_chains_cts.tsv`` with ``cts.v``.
Until now the flush compared ``cts.v`` with the reorder's own map and
nothing else. A flop left out of both the chain and that map, or a chain
broken by a buffer that routing or the ECO put on a scan input net later,
was not caught.

``scripts/check_scan_chains.py`` now traces every chain through the netlist
from ``scan_in[k]`` to ``scan_out[k]``. From each net it follows buffers
and inverters to the SI pins and the latch's D pin, and goes on from QN or
the latch's Q. The clock of each flop is traced back through the clock
tree and its gates to ``clk`` or ``clk_axi``. The flush script runs the
check first and takes the chain lengths from the traced chains.
``make scan-shift`` runs both on ``cts.v`` and ``make scan-shift-final``
on ``final.v``, with the same two maps, into ``build/dft/shift`` and
``build/dft/shift_final``. ``make signoff`` runs both targets. CI keeps
``scan-shift`` only, since its flow ends at placement.

The check fails, naming the chain and the pin, unless all of these hold:

================================= =============================================
rule                              compared with
================================= =============================================
one path from port to port        no fork, dead end, loop or open output
flops on chains                   every SDF flop on exactly one chain
flop set                          that chain in ``scan_chains.tsv``
balance                           longest and shortest chain within one flop
clocks                            at most one change, from ``clk_axi`` to ``clk``
lockup latch                      exactly one per change, at the change, and
                                  clocked from ``clk_axi``
inverters                         an even number on every link
order                             the order map, where one is given
================================= =============================================

Runs
----

Run ``chains1`` was made on commit ``f76df25`` with the layout of
``f24d015`` (a copy of that build, every stage up to date, none run
again), at ``THREADS=4``. The final stage of that commit does not write
a netlist yet, so ``final.v`` was written by hand in OpenROAD from
``final.def``, with the tech LEF, the cell LEFs of ``build/lib`` and the
two macro LEFs (6 s). Times are for an empty bench folder. With the
bench already built, the targets take 6 s and 12 s.

============== ============ ================ ======================= ========
netlist        check        flush            make target             time
============== ============ ================ ======================= ========
``cts.v``      chains pass  16 of 16 chains  ``scan-shift``          1:17
``final.v``    chains pass  16 of 16 chains  ``scan-shift-final``    1:30
============== ============ ================ ======================= ========

Both netlists give 13,350 flops in 16 chains of 834 or 835 flops, and
chain 9 holds 98 ``clk_axi`` flops, the latch and 736 ``clk`` flops. The
13,367 links include 154 with buffers or inverters on them. These hold
195 buffers in ``cts.v`` and 205 in ``final.v``, so the check followed 10
buffers added after the tree stage. Chains 0, 4, 5 and 6 reach their scan
output through a pair of inverters and a buffer, and in chains 5 and 6 the
first inverter is one of the logic's own. The check alone takes 5 s on ``cts.v`` and 6 s on ``final.v``.

Failing inputs
--------------

A script wrote the bad inputs from ``cts.v`` and its order map into a
scratch folder of the build area, and the check ran on each with
``scan_chains.tsv`` as the placement map. Each run ended with exit
status 1.

SI moved. The SI pin of flop 500 of chain 3 went onto the QN net of flop
100 of the same chain::

   fault: chain 3: u_clip.u_rcp.gen_stage[6].gen_register.tag_q[10]$_DFF_P_/QN
     reaches 2 scan inputs: u_clip.u_rcp.gen_stage[1].gen_register.tag_q[4]$_DFF_P_/SI,
     u_tnl.g_lane[0].u_lane.s1_addend[74]$_DFF_P_/SI
   fault: 734 scan elements on no chain: ...
   fault: chains unbalanced: chain 3 holds 101 flops, chain 0 835
   fault: chain 3: 101 elements traced, 835 in the order map

Flop dropped. Flop 200 of chain 7 lost its SI connection, the next flop
took its scan input net, and its row left the order map::

   fault: 1 scan element on no chain: u_tnl.next_vertex[0][222]$_DFFE_PP_/SI (unconnected)
   fault: chain 7: 1 element of the placement's chain not on it: u_tnl.next_vertex[0][222]$_DFFE_PP_
   fault: chains unbalanced: chain 7 holds 833 flops, chain 0 835

Chain cut. A BUFx2 was put on the scan input net of flop 300 of chain 11
with its output on a net of its own that goes nowhere, and the flop's SI
was left open::

   fault: chain 11: u_cache.tag[1][3]$_DFFE_PP_/QN reaches no scan input and
     not scan_out[11], scan_cut/Y on the way drives nothing
   fault: 534 scan elements on no chain: u_cache.tag[1][4]$_DFFE_PP_/SI (unconnected), ...

The fault lines are wrapped here. The same script made three more
inputs for the other rules, and each one failed as well. Rows 10 and 11
of chain 12 swapped in the order map gave ``element 10 is ...``. With the
latch's clock pin moved to a ``clk`` leaf the check reported that it is
``clocked from clk, the flops before it from clk_axi``. With the latch
bypassed and left out of the order map, it reported ``no lockup latch at
the change from clk_axi to clk``. The flush script stops after the check
on a failing netlist. On the dropped flop it printed the same three
faults and ``the chains fail their check, so they are not flushed``, and
it exited with status 1 without building the bench.

Not run
-------

- ``make signoff`` and the sign-off command, ``make ci`` and the layout
  stages.
- The netlist that the final stage will write itself. Until that stage
  writes ``final.v``, ``make scan-shift-final`` fails on a fresh build.
- The flush on the bad inputs. It is not reached once the check fails.
- Shift timing, which only sign-off judges.
