Clock-port skew on the crossings
================================

The paths between ``clk`` and ``clk_axi`` are timed as synchronous paths and
have no synchronisers, but the two clocks reach the block on separate ports.
Until now the constraints assumed that both ports rise together. This run
measured what a skew between the ports does to the layout that was signed
off (commit ``fc370dd``, ``build/release``), and led to the 50 ps limit in
the integration notes and the matching uncertainty in both SDC files.

``scripts/crossing_slack.tcl`` reads the extracted layout at one corner,
with one SDC, and reports the worst slack over every endpoint of the paths
in each direction::

  LAYOUT_DIR=build/release CORNER=FF SDC=<sdc> openroad -no_init -exit scripts/crossing_slack.tcl

It ran with the functional SDC of ``fc370dd`` and with the new one, which
adds 50 ps to the crossings' uncertainty (90 ps setup, 60 ps hold):

========== ============== ========= ========= ============ ============
corner     direction      check     endpoints old SDC ps   new SDC ps
========== ============== ========= ========= ============ ============
FF         clk to clk_axi hold      50        +11.5        -38.5 (37 fail)
FF         clk_axi to clk hold      612       +34.1        -15.9 (60 fail)
SS         clk to clk_axi hold      50        +46.9        -3.1 (1 fails)
SS         clk_axi to clk hold      612       +105.2       +55.2
SS         clk to clk_axi setup     50        +508.5       +458.5
SS         clk_axi to clk setup     612       +274.1       +224.1
========== ============== ========= ========= ============ ============

So a 50 ps skew would break 97 hold checks of the signed-off layout, while
setup keeps more than 200 ps. The next layout is repaired against the new
SDC, and sign-off then times the crossings with the allowance in both
modes. The limit itself is the integrator's to meet and is not checked
inside the block.

On the layout of commit ``6cfc3b6`` (``build/rel2``), repaired against the
new SDC, the same script with the new SDC gives:

========== ============== ========= ========= ============
corner     direction      check     endpoints new SDC ps
========== ============== ========= ========= ============
FF         clk to clk_axi hold      50        +32.2
FF         clk_axi to clk hold      613       +23.7
SS         clk to clk_axi hold      50        +137.3
SS         clk_axi to clk hold      613       +118.4
SS         clk to clk_axi setup     50        +310.3
SS         clk_axi to clk setup     613       +76.3
========== ============== ========= ========= ============

Every crossing now meets hold with the 50 ps skew on top of the 10 ps
uncertainty. The whole sign-off run ``sign6`` on the same layout passed
timing in both modes with these constraints.
