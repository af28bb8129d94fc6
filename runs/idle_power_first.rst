Idle power, first measurement
=============================

This was the first measurement of standard-cell idle power against full load
at SS (0.63 V, 100 C), on the synthesized and the placed netlists. Both meet the
specification's limit before the clock tree is built. The placed netlist reaches
13.0%, and 14.6% once the clock port's own net is counted, so the margin is
small. About half of idle power comes from one group of registers in
``u_ctrl`` that has no clock gate.

Method
------

``scripts/idle_power.py`` runs the workload case on the netlist in Verilator.
It uses the kit's cell models, our own models of the macros and the top-level
testbench, which the harness ``tb/power_window_tb.sv`` wraps. Verilator's SAIF
output always covers the run from time 0, so the script makes four runs of one
binary that stop at the edges of the two windows. Each window's activity is the
difference between two runs. The runs are repeatable, and every one of them
saw the window edges at the same cycles:

=========== ====== ================================================
edge        cycle  event
=========== ====== ================================================
load_start   2,653 output vertex 100
load_end    17,632 output vertex 1,100 (of 1,200)
idle_start  19,241 100 cycles after the marker record left
end         21,141 end of the testbench's quiet spell (BENCH PASS)
=========== ====== ================================================

This gives a full-load window of 14,979 cycles and an idle window of
1,900 cycles. ``sts_idle`` was high when the idle window opened. OpenSTA then
reads the restricted SS Liberty, the functional SDC and each window's SAIF,
and runs ``report_power``. The standard-cell figure is the sum of the
sequential, combinational and clock groups, so the macros are excluded.
Every pin had activity from the SAIF (200,922 synthesized, 233,933 placed).

The figures come from the script of commit 74fbb48. Commit d2aee04 only adds a
check of each window's length against the clock period, and the same runs pass
it. These are the commands that ``make idle-power`` and
``make idle-power PLACED=1`` run::

  python3 scripts/idle_power.py --netlist build/synth/geometry_engine.v --lib-dir build/lib \
    --out build/idle_power/synth --threads 4
  python3 scripts/idle_power.py --netlist build/layout/place.v --lib-dir build/lib \
    --out build/idle_power/place --threads 4

The netlists had MD5 sums 3ecaaa7d (synthesized) and 5ea3ce5a (placed).

Results
-------

Standard-cell power at SS, in mW:

======================= ========= ========= ========= =========
netlist and window      internal  switching leakage   total
======================= ========= ========= ========= =========
synthesized, full load  3.220     1.794     0.150     5.164
synthesized, idle       0.376     0.000     0.207     0.583
placed, full load       3.460     1.900     0.237     5.597
placed, idle            0.389     0.000     0.340     0.729
======================= ========= ========= ========= =========

============ ================= ==========================
netlist      idle / full load  with port-driven nets
============ ================= ==========================
synthesized  11.29%            13.01%
placed       13.02%            14.59%
============ ================= ==========================

The last column adds the switching of the nets that input ports drive, counted
at pin load. ``report_power`` leaves these nets out because they have no driving
cell. Almost all of it (0.103 mW in both windows) is the ``clk`` net to the
ungated registers and gates.

Where idle power goes
---------------------

On the placed netlist, the script's own lines::

  registers on ungated clk              0.3549    0.0000    0.0016    0.3565     444
  other logic                           0.0000    0.0000    0.2658    0.2658   47893
  registers on gated clk                0.0000    0.0000    0.0660    0.0660   12806
  registers on ungated clk_axi          0.0206    0.0000    0.0002    0.0208      52
  clock gates on ungated clk            0.0128    0.0000    0.0002    0.0130      51
  ...
  SLVT                                  0.0015    0.0000    0.1477    0.1492    1671
  ...
  u_ctrl.bank_viewport[][]              0.3060    0.0000    0.0011    0.3071     384
  u_ctrl.core_rdata[]                   0.0255    0.0000    0.0001    0.0256      32

The clock pins of registers on the ungated clock take 0.38 mW, which is 52% of
idle. Most of these registers are the 384 viewport registers of the per-draw
state (``bank_viewport``), which alone take 0.31 mW. They change only on a
register write. Synthesis inferred no clock gate for them, probably because
the byte-masked merge and the synchronous reset share one always block. The
always-on part that the plan names (the skid buffer with its 44 clock gates,
the wake logic, the AXI handshake and the status registers) takes about
0.05 mW.

Leakage is 0.34 mW. The 1,671 SLVT cells, which placement's repair added
(2.7% of instances), leak 0.148 mW, more than all 54,851 RVT cells (0.121 mW).
The 1,577 clock gates take 0.019 mW. Leakage in the Liberty tables depends
on the pin states, so it differs between the windows (0.340 mW idle, 0.237 mW
at full load).

What would cut it
-----------------

- Put the per-draw state in ``u_ctrl`` (``bank_viewport``, ``bank_lights``,
  ``bank_planes``) and ``core_rdata`` behind a clock gate, opened by a register
  write or by reset. This takes about 0.34 mW of clock-pin power and about
  0.09 mW of clock-net load out of both windows, which brings the placed
  netlist to about 7%.
- Keep placement's repair from using SLVT where LVT meets timing. Each SLVT cell
  moved to LVT saves about 80 nW of idle leakage.
- ``rdata_q`` on ``clk_axi`` (0.013 mW) can be gated by the read response.

Check of the script
-------------------

We ran the script on three copies of the synthesized netlist and with a forced
lower limit. None of these copies was committed.

====================================== ========= ========= ======== ===========================================
input                                  full load idle      ratio    outcome
====================================== ========= ========= ======== ===========================================
35% of instances moved to SLVT         7.661     2.345     30.60%   FAIL, exit 1
every clock gate's enable tied high    --        --        --       FAIL, exit 1: the workload fails at 38 ns
root and five unit gates tied high     6.465     0.894     13.82%   pass
synthesized netlist, ``--limit 0.10``  5.164     0.583     11.29%   FAIL, exit 1
====================================== ========= ========= ======== ===========================================

The SLVT copy moves 7 of every 20 instances, in netlist order, to the SLVT
cell of the same name, which is the allowance of the cell rules. Its idle
leakage rises to 1.94 mW, so this allowance alone breaks the limit. With every
clock gate open, the registers that synthesis gated instead of giving them a
load enable take new data every cycle, so the testbench fails and no power is
reported.

Tying the root and unit gates open passes. The gates inferred from register
enables still stop most registers in idle, and full load grows as well,
because the unit clocks now also run in cycles where a unit has no work. So
the ratio does not detect a stuck unit gate before the clock tree exists. Its
cost shows in the idle figure (0.583 to 0.894 mW).

A wrong SAIF scope, tried on the synthesized runs, gives
``only 0.0% of the pins have activity`` and exit 1.

Not measured
------------

- There is no clock tree yet. Clock power is only the internal power of the
  gates' and registers' clock pins and the switching of the gated clock nets.
  The tree's buffers will add to both windows, and to idle mostly through the
  ungated ``clk`` tree estimated above.
- There are no wire parasitics. The placed netlist is read as Verilog, so
  switching power uses pin loads and the SDC's 10 fF output loads only. Full
  load will gain more from wires than idle.
- Glitches are not counted, because the simulation has zero delay. The cell
  models are the kit's RVT functional models for every threshold voltage.
- The idle window is 1,900 cycles of the testbench's 2,000-cycle quiet spell,
  with ``clk_axi`` running throughout. No longer idle period was simulated.
- Macro power is left out of both figures, as the target asks.
