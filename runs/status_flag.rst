Release 2.1: the status flag and the AXI read at the core reset's edge
======================================================================

Release 2.0 had two weaknesses that its README listed as seen and not
followed up. ``sts_idle`` read 1 while a ``new_state`` vertex waited in the
input skid buffer for its commit, because the vertex cache's ``busy`` leaves
out a held beat and its ``empty`` leaves out the skid buffer, and the flag
had no AXI term at all. The AXI slave, read only, seemed able to take an
address at the edge where the core reset rises. We wrote the tests first,
from the interface page, and ran them on the 2.0 RTL (``27ae633``) before
the change ``c2dc8fa``.

The benches
-----------

``tests/unit/status_idle_tb.sv`` drives the whole top through its ports. It
sends a draw, then a ``new_state`` vertex whose beat 0 it leaves waiting for
many cycles before it writes ``COMMIT``, and checks ``sts_idle`` at every
``clk_axi`` edge against the bounds of the interface page's section "Status
flag": low from the fall bound after the beat is taken, through the wait,
the commit and the bank switch, until the vertex's draw has left, then high.
It also checks a vertex partly received, an AXI read and write with the
stream empty, a ``COMMIT`` with no vertex (flag stays 1), a core reset and an
AXI reset while idle, and ``STATUS.idle`` and ``STATUS.waiting`` over AXI.

``tests/unit/axi_core_reset_tb.sv`` offers one read of ``ID`` in each
``clk_axi`` cycle from two before to two after the point where the core reset
is asserted inside the block, for both phases of that point against
``clk_axi`` (on a ``clk_axi`` edge, or on the core edge between two), and
again around the release. It models the synchroniser as the locked testbench
does and checks each outcome against the section "Resets".

``make clock-stop`` builds the locked testbench with a wrapper named
``geometry_engine`` (``tests/clock_stop/``) that holds a model of the chip's
clock controller and the design with its module renamed (generated into the
build folder). The controller captures ``sts_idle`` at each ``clk_axi`` edge,
runs ``clk`` while the captured flag is 0, ``vin_valid`` is 1 or ``rst_n`` is
0, and for 6 cycles after, through a latch and AND gate, with ``clk_axi``
running. It runs eight plusarg sets of the sign-off bench on both lane
counts (draws, both resets, AXI traffic with the viewport read-back and write
burst, lights, special values) and the status bench.

Results
-------

======================== ============================= ==============================
bench                    release 2.0 RTL               ``c2dc8fa``
======================== ============================= ==============================
``status_idle``          19 passed, 13 failed          32 passed, 0 failed
``axi_core_reset``       54 passed, 1 failed           55 passed, 0 failed
``make clock-stop``      0 of 17 runs pass             17 of 17 runs pass
``make unit`` (all)      not run as a whole            10,469 passed, 0 failed
======================== ============================= ==============================

On 2.0 the held-vertex checks fail as expected, for example::

   FAIL held vertex waits, no AXI access: sts_idle not 0 at 199 of 259 clk_axi edges ... first at 2031
   FAIL STATUS while the new_state vertex waits: STATUS 0000000d

Every clock-stop run on 2.0 stops at its watchdog with the first AXI write
(``LIGHTS``) unanswered. The flag had no AXI term, so the controller kept
``clk`` stopped while the request waited for the core side. With the change,
the controller suppressed 5.4% to 48.4% of the core edges in the 16
testbench runs and 27.3% in the status bench, and every output matched.

The one ``axi_core_reset`` miss on 2.0 was not the edge we suspected::

   FAIL trial 0, assertion with a clk_axi edge, offset -2: reset rises at core edge 85, falls at 93;
   handshake at 83, core reset 0 there and 0 at the clk_axi edge before;
   response SLVERR, rdata 47450002 at 89

A read in flight whose core answer came in the cycle the reset rose got
SLVERR with the register's value as data. The slave now loads data 0 when
the reset ends an access. The edge we suspected behaves as the interface
page now states: an address whose ready rose at the edge where the core
reset rises (handshake at 271 with the reset rising at 269) or just before
it rises between two ``clk_axi`` edges (handshake at 651, reset at 650) is
taken in the first ``clk_axi`` cycle of the reset and answered SLVERR with
data 0, and later addresses wait for the release. Both phases pass on 2.0
and on ``c2dc8fa``. The slave cannot withhold that handshake, since the
ready is decided one ``clk_axi`` cycle ahead and the reset's only earlier
sign is the raw input or the synchroniser's first flop (design review,
row 69), so the test stays and the specification states the outcome.

Seen to fail
------------

Each new check failed on a bad input once:

- status bench, cache settle after reset set to 3 in a copy of the RTL::

     FAIL core reset while idle, after it: sts_idle not 1 at 1 of 47 clk_axi edges from core edge 4503 to 4596

- clock-stop with no hold (``CLOCK_STOP_HOLD=0``) and without the
  ``vin_valid`` term (``CLOCK_STOP_VIN=0``): 16 of 17 pass and the status
  bench fails, for example ``FAIL vertex partly received, from the fall
  bound: sts_idle not 0 at 99 of 99 clk_axi edges``,
- the vertex cache and control unit benches with ``input_empty`` forced
  wrong: ``FAIL input_empty 0 while a new_state beat waits: 3884 wrong of
  3884 cycles`` and ``FAIL sts_idle low while the input is not empty and
  every unit is: high in 18 of 18 cycles``.

The first draft of the status bench expected the flag one core cycle after
a core reset and failed on the changed RTL by one ``clk_axi`` edge. The
cache's tag settle counter resets to 2, so it reads busy for two cycles
after a reset, as in 2.0. The interface page now names the settle, and the
check follows it.

What is weak or not run
-----------------------

- A settle of 1 instead of 2 passes the status bench, because its one core
  reset puts the earlier rise on a core edge between two ``clk_axi`` edges.
- Only the status bench catches a controller with no hold or without
  ``vin_valid``. The locked cases never leave a lone beat 0 with the
  stream quiet, so all 16 testbench runs pass with either weak controller.
- The clock-stop status bench passes when its counts equal those of the
  same binary with the gate held open. ``make unit`` runs it alone as well.
- The locked testbench fails an address handshake at a ``clk_axi`` edge
  where its model of the core reset reads 1. No case offers an address in
  that cycle, but one that did would fail on the outcome the interface page
  now states.
