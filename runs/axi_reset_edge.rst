The locked testbench at an AXI address in the core reset's first cycle
======================================================================

The AXI slave decides a ready one ``clk_axi`` cycle ahead of the handshake,
and it sees the core reset only at its own edges. An address whose ready
rose at an edge where the core reset read 0 therefore completes its
handshake in the first ``clk_axi`` cycle of the reset when the reset rises
at that edge or at the core edge inside that cycle. The interface page,
section "Resets", says that such an address is taken and answered SLVERR,
with read data 0, without reaching the core. The locked testbench fails
every address handshake at a ``clk_axi`` edge where its model of the
synchronised core reset reads 1, this one included, and no case offers an
address in that cycle. The bench therefore neither allowed the outcome nor
checked it.

``runs/bench_axi_reset_edge.patch`` proposes the fix. It applies with
``patch -p1`` to a clean checkout of ``d20234c`` and is not applied in this
tree.

The fault
---------

The AXI monitor of the locked bench holds this check::

   if (core_in_reset && (aw_fire || ar_fire))
     fail("AXI request accepted while the core is in reset");

We put that line back into the patched bench and ran the new case on
release 2.1's RTL (two lanes, part of ``axe1``). It stops at the first
address that the slave takes at the reset's edge::

   BENCH FAIL AXI request accepted while the core is in reset

The release 2.1 RTL answers that access as the interface page says, so the
failure is the bench's. An RTL that answered it wrongly passes the locked
bench, because no case gets there (``axe2`` below).

The patch
---------

============================== ==============================================================
file                           change
============================== ==============================================================
``tb/geometry_engine_tb.sv``   The AXI monitor accepts a handshake at an edge where the core
                               reset reads 1 only when it read 0 at the ``clk_axi`` edge
                               before, and then requires SLVERR for the response, with data
                               0 for a read. A handshake in any later cycle of the reset fails
                               as before. Such a request is not counted as held off by the
                               reset. Operation 04 takes an optional access, carried by
                               ``tick()``, and waits after the release for its response. The
                               named check ``reset_axi_edge`` is new.
``tests/cases/FORMAT.rst``     The access fields of operation 04 and a section on accesses at
                               the core reset's edge.
``model/gen_cases.py``         ``core_reset_with_access`` and the case ``reset_axi_edge``
                               (seed 121).
``tests/cases/reset_axi_edge`` Script and expect file, written by the generator. Every other
                               case file stays byte for byte as it is.
both design files              In ``design.json`` and ``design_lanes3.json`` the run
                               ``+test=reset_axi`` becomes ``+test=reset_axi,reset_axi_edge``.
============================== ==============================================================

The case joins an existing run because the sign-off command's design check
allows 12 bench runs. A first draft that added a thirteenth failed it::

   FAIL  design       13 of 14 items passed, 16 s
           fail bench/runs: 13 runs (at most 12)

With bit 33 of a core reset word set, the bench offers the access at the
falling edge after a ``clk_axi`` edge and lowers ``rst_n`` at that same
edge (bit 32 clear) or one core cycle later (bit 32 set). The slave sees the
address at the next ``clk_axi`` edge and raises its ready there. The
synchronised reset rises at that edge in the first phase and at the core
edge after it in the second, so both phases of the interface page are met.
A copy of the bench with two display lines added printed, for the first
reset of each phase::

   DEBUG core reset read 1 from core cycle 70, clk_axi 0
   DEBUG handshake at core cycle 71, first cycle 1
   DEBUG core reset read 1 from core cycle 335, clk_axi 1
   DEBUG handshake at core cycle 335, first cycle 1

The bench's model reads the reset as 1 from the core edge after the one at
which it rises, so it rose at the ``clk_axi`` edge 69 in the first phase and
at the core edge 334 in the second. These match the two handshakes that the
run record "Release 2.1: the status flag and the AXI read at the core
reset's edge" found with its own bench (handshake at 271 with the reset
rising at 269, and at 651 with the reset at 650).

The case holds 14 core resets of 8 cycles, each after 16 idle cycles so
that the slave is idle. Reads of ``ID``, ``STATUS``, ``IRQ_ENABLE``, a store
word and 0x800 are each read again normally after the release, and writes
of ``IRQ_ENABLE`` and of the store word must leave the values written
before. Every access is offered in both phases.

Results
-------

The benches were built with Verilator as ``tests/tests.mk`` builds them
(``--binary --timing --assert``, ``-DGE_LANES=3`` for three lanes) and run
from the root of each copy. The RTL is that of ``d20234c``, which equals
release 2.1's.

====== ================= ======================== ====== =====================================================
run    bench             RTL                      lanes  result
====== ================= ======================== ====== =====================================================
axe2   patched           answers OKAY             2, 3   ``BENCH FAIL read taken in the first clk_axi cycle
                                                         of a core reset: rresp 00, rdata 00000000, expected
                                                         SLVERR and 0``
axe2   patched           drops the read           2, 3   ``BENCH FAIL read of 0x000 offered at a core reset:
                                                         no response within 64 cycles of the release``
axe2   patched           answers writes OKAY      2      ``BENCH FAIL write taken in the first clk_axi cycle
                                                         of a core reset: bresp 00, expected SLVERR``
axe2   patched           withholds the ready      2      ``BENCH FAIL read of 0x000 offered at a core reset:
                                                         handshake at core cycle 81, not in the first
                                                         clk_axi cycle of the reset``
axe2   locked            answers OKAY, drops      2      12 of 12 runs pass
axe1   patched           release 2.1              2, 3   ``reset_axi_edge`` passes, alone and after
                                                         ``reset_axi``
axe1   patched           release 2.1              2, 3   12 of 12 runs pass, the same checks and figures as
                                                         the locked bench
axe3   patched, sign-off release 2.1              2, 3   design 14 of 14, bench 16 of 16
axe4   patched           release 2.1              2, 3   ``make clock-stop`` 17 of 17
====== ================= ======================== ====== =====================================================

The wrong copies are kept outside the repository, and each changes one
line or two of ``rtl/control.sv``:

- answers OKAY: in ``AXI_DECODE`` the SLVERR branch loads
  ``rst ? RESP_OKAY : RESP_SLVERR`` into ``bresp_q`` and ``rresp_q``,
- drops the read: ``AXI_READ_ADDRESS`` goes to
  ``rst ? AXI_IDLE : AXI_DECODE``, so the address is taken and never
  answered,
- answers writes OKAY: as the first, for ``bresp_q`` only,
- withholds the ready: ``axi_arready`` is also masked by ``rst``, and
  ``AXI_READ_ADDRESS`` returns to idle under ``rst``, so the read waits for
  the release and is answered OKAY, which the locked bench's check allows.

The first two ran on both lane counts. The other two show that the write
check and the handshake check fail once. A copy of the case script with its writes turned into reads failed the
named check::

   CHECK reset_axi_edge not_exercised (14 reads and 0 writes taken in the first clk_axi cycle of a core reset, ...)
   BENCH FAIL 1 named checks of this case were not exercised

On release 2.1's RTL the case reports::

   CHECK reset_axi_edge ok (10 reads and 4 writes taken in the first clk_axi cycle of a core reset,
     answered SLVERR; 7 offered with the rise on a clk_axi edge, 7 between two)
   FIGURE cycles 2560
   BENCH PASS

and after ``reset_axi`` in one run, ``FIGURE cycles`` 5,258 on two lanes and
4,960 on three. For the existing runs (``axe1``) the ``CHECK``, ``FIGURE``
and summary lines of all 12 runs on each lane count are identical to those
of the locked bench built the same way, 53.4 and 80.0 M vertices/s
included. The model's tests pass with the new case (32 tests). In
``axe3`` the sign-off command ran ``--only design,bench -j 4`` in a clone of
``d20234c`` with the patch applied. Its bench took 36 s on each design and
ran the new case in ``reset_axi,reset_axi_edge`` with the line above. In
``axe4`` the clock-stop runs, which leave the new case out, passed on the
patched bench, and the new case run by hand behind the same controller
passed on both lane counts with 80.75% of the core edges suppressed.

How the locked copy can take it
-------------------------------

The change is one patch against a clean checkout, as the AXI reset probe
was (``f5426b5``). Applying it with ``patch -p1`` to the locked copy and to
the repository in one step keeps the two equal. The case files are the
generator's output, and the model's test of current cases fails if they
differ from it. ``signoff lock`` then compares the two. The design files
carry the run list, so the sign-off bench picks up the case only once they
take their part of the patch.

What is weak or not run
-----------------------

- ``signoff lock`` was not run, since the clone had no locked copy beside
  it. Coverage, mutants and the gate-level runs were not run with the
  patched bench, and the bench ran only in Verilator.
- The answer SLVERR with data 0 is a rule of the bench, taken from the
  interface page. The model does not produce it.
- A write is offered only with its address and data valid together. A
  write whose data comes after the reset has risen, a slave that withholds
  ``axi_awready`` and an AXI reset during the access are not offered.
- Each access is offered with the slave idle and the core side free. An
  access in flight at the reset is left to the core-reset unit bench of
  that run record.
- The 64-cycle wait for the response after the release is the bench's own
  bound.
- The copies that answer writes OKAY and withhold the ready ran on two
  lanes only.
