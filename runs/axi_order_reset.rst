Release 2.3: AXI order of arrival and writes cut by a core reset
=================================================================

Two faults of the AXI slave in ``control`` were seen in simulation of the
release 2.2 RTL at the ports, in both designs. Both break rules of the
interface page.

A read that arrived after a waiting write was served first. The slave's
idle state took ``axi_arvalid`` whenever it was high and ``axi_awvalid``
only otherwise, with no record of which valid rose first. A master that
keeps one read waiting, as any master with two reads outstanding does,
could hold a write off for as long as it kept reading, and a chip where one
master polls ``STATUS`` while another writes ``COMMIT`` would hang.

A write whose address was taken in the first ``clk_axi`` cycle of a core
reset, with its data later, took its data during the reset, was executed
after it and was answered OKAY. The address and data states raised the
data ready from ``axi_wvalid`` alone, and the decode tested the level of the
core reset only when the data had come.

The fix
-------

A register ``write_first`` notes a write whose address valid is high while
no read is waiting, or at the edge where the waiting read's address is
taken, and gives that write the turn over any read. It clears when the
write's address is taken. When both valids rise in the same cycle the read
still goes first. A second register, ``reset_met``, notes a core reset seen
at the address handshake or while the write data is awaited. Such an
access is answered SLVERR with data 0 and never reaches the core, and the
data ready stays low while the slave reads the core reset as 1. Commit
``1968270``.

Tests first: runs axo1 and axo2
-------------------------------

The unit bench ``control_axi_tb`` was written from the interface page,
without the RTL. It checks, with every delay and both registers that the
cases name:

- a write arriving 1 to 9 cycles before a read of the same register
  (``IRQ_ENABLE`` or ``STORE[7]``) while an ``ID`` read waits for
  ``axi_rready``: the write's address goes first and the read returns the
  new value,
- both valids rising in one cycle: the read goes first,
- a master that keeps a read waiting (``STATUS``, ``ID`` or both, back to
  back) while a write is offered at six phases: no read whose valid rose
  after the write's is taken first, and at most two read responses come
  between the write's arrival and its address handshake,
- a write to ``STORE[7]`` or ``IRQ_ENABLE`` whose address is taken in the
  first cycle of a core reset, the reset rising with the ``clk_axi`` edge
  or at the core edge inside that cycle, 1 to 8 core cycles long, the data
  0 to 6 cycles behind the address: SLVERR, no ready high at an edge where
  the slave saw the reset, no store request for the word, and the old value
  read back,
- a read cut the same way by a short reset, and the first access after
  each reset.

Run axo1 built the bench on the RTL of ``f3246df`` (release 2.2's
``rtl/``), run axo2 on ``1968270``, with ``tests/unit/run.sh``'s Verilator
command::

   axo1 (f3246df):  37 passed, 157 failed
   axo2 (1968270):  control_axi: 194 passed, 0 failed (exit 0)

Lines of axo1::

   FAIL held ID read, write of IRQ_ENABLE, its read 1 cycles after the write: ID read taken at edge 43,
     waiting at 50 (as planned); write arrives at edge 50, address taken at 58, response OKAY; read of
     IRQ_ENABLE arrives at 51, taken at 54, OKAY 00000001 (old 00000001, new 00000006); read back 00000006
   FAIL reads of STATUS back to back, write of IRQ_ENABLE 8 cycles in: write arrives at edge 914 and is not
     taken within 150 cycles; 30 reads whose valid rose after it were served first; address taken at 1072
     once the reads stopped
   FAIL whole run: 38 edges with a ready high after the slave saw the core reset

========================================= =================== ===================
group                                     ``f3246df``         ``1968270``
========================================= =================== ===================
write before a read, read held (18)       18 fail             18 pass
both valids together (4)                  4 pass              4 pass
reads kept waiting, write offered (18)    18 fail             18 pass
writes cut by a core reset (126)          116 fail            126 pass
reads cut by a short core reset (8)       4 fail (2 cycles)   8 pass
first access after a reset (16)           16 pass             16 pass
whole run, setup (4)                      1 fail              4 pass
========================================= =================== ===================

The starvation cases stop the reads after 150 cycles so that the bench
cannot hang, so the old RTL shows about 30 reads served ahead of the write,
not an unbounded number. The writes whose data came with the address
passed on the old RTL with resets of 5 cycles or more, and failed with
shorter ones. Resets shorter than the 4 cycles that the interface page
allows are in the grid because the outcome must not depend on the length.

Not covered by the bench: a store write already passed to the core when
the reset rises (the page allows either outcome), byte strobes other than
``0xF``, a commit pending, and the AXI reset. The locked top-level bench
has no case for either fault, so the sign-off command's mutant check does
not see the new registers through it.
