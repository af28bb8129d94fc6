Mutants of release 2.3
======================

The sign-off command draws its mutants from the RTL, so release 2.3's new
registers in the AXI slave change the draw and its numbering. We ran the
default draw inside the whole sign-off runs ``sign23a`` and ``sign23b``,
and seeds 2 and 3 on both lane counts in run ``mut23`` with
``signoff run signoff/CONFIG.toml --only mutants -j 4 --seed N --out DIR``
on the RTL of ``1968270``.

===== ======== ============= ============= ===================== ==========================
lanes draw     all           control       survivors             survivors in release 2.1
===== ======== ============= ============= ===================== ==========================
2     default  29/30, 96.7%  19/20, 95.0%  13, 111               3, 13, 110, 111
3     default  29/30, 96.7%  20/20, 100%   13                    13, 111
2     seed 2   29/30, 96.7%  17/20, 85.0%  9, 94, 98, 108        9, 93, 98, 108
3     seed 2   29/30, 96.7%  17/20, 85.0%  9, 94, 98, 108        9, 93, 98, 108
2     seed 3   28/30, 93.3%  18/20, 90.0%  18, 24, 104, 108      23, 105, 109
3     seed 3   28/30, 93.3%  18/20, 90.0%  18, 23, 104, 108      22, 105, 109
===== ======== ============= ============= ===================== ==========================

Every survivor but two is an earlier release's at a new number, with the
same change: 13, 111, 9, 98 and 108 of seed 2 hold a clock gate's enable or
test enable, seed 2's 94 is 2.1's 93 (``queue_pop & queue_live[0]`` held at
1 in ``clip_slots``), and seed 3's 104 and 108 are 2.1's 105 and 109 (the
``!wr_valid`` term of ``tnl_empty`` and the ``CLIP_PLANE`` match of
``read_index``). Their proofs ended without an answer in earlier runs
(`Mutants of release 2.1 <mutants_release21.rst>`_).

Two survivors of seed 3 are new, in the slave's logic:

- 18 holds the ``~rst`` term of ``wready_q`` at 0 in the write-address
  state, so a write whose data comes after its address gets its data ready
  one ``clk_axi`` cycle later. The interface page leaves the latency of the
  data ready free, so no bench written from it can tell. ``control_axi_tb``
  passed 194 of 194 on this mutant, applied by hand to a copy of the RTL.
- 24 (23 on three lanes) inverts a state bit in the decode that loads
  ``request_word`` from ``axi_awaddr``, so the word is loaded in every idle
  cycle instead of in the write-address state. The last load is at the
  edge that raises ``axi_awready``, while ``axi_awvalid`` is high, and AXI
  holds the address stable from its valid to its handshake, so only a
  master that breaks that rule could see the difference. The locked bench
  and ``control_axi_tb`` keep the rule.

Neither was proved by the equivalence checker, since both change the
outputs for some inputs.
