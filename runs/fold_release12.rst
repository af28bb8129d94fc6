Release 2.0: the 1.2 change folded into the RTL
===============================================

Release 1.2 was an ECO on the routed 1.1 database, with its RTL, model,
testbench, unit-bench and model-test changes kept as patches that make
applied to a copy. Release 2.0 builds both designs from one RTL, so commit
``8cec8bd`` applied those five patches to the tree with ``patch -p1`` and
ran ``python3 model/gen_cases.py`` to write the cases again. The ECO
build, its make include, its sign-off configuration and its CI steps went
with it. Release 1.2 is rebuilt from its own commit, ``d211b3f``, with
``make release``.

The same commit sets ``LANES`` from ``GE_LANES``, which is 2 unless a
design file defines it, and adds the three-lane derivative's configuration
and design file, which defines it as 3.

What was run on ``8cec8bd``
---------------------------

========================================= ==================================================
check                                     result
========================================= ==================================================
``signoff lock``                          LOCK PASS: 0 of 32 locked files missing or changed
model tests (``make model-test``)         31 tests, OK
unit benches (``make unit``)              10,378 checks in 9 benches, 0 failed
sign-off ``lock,design,bench``, 2 lanes   3 of 3 passed, bench 16 of 16, 53.4 M vertices/s
sign-off ``lock,design,bench``, 3 lanes   3 of 3 passed, bench 16 of 16, 80.0 M vertices/s
synthesis, two lanes                      54,691 cells, 8,556 um2 (``LANES=2``)
synthesis, three lanes (``l3syn1``)       62,636 cells, 9,816 um2 (``LANES=3``)
========================================= ==================================================

The patched cases are byte for byte the locked ones, so the bench and its
data are those of the 1.2 ECO's sign-off. The synthesis of the folded RTL
with two lanes gave the same cell count as the 1.2 ECO's resynthesis of
the patched copy (54,691), as it should, since both read the same text.

The mutant check on the folded RTL, with the default draw and two probes,
and the tests that followed are in `Mutants on the folded RTL
<mutants_fold.rst>`_.

Not run here
------------

The first run of the derivative's design check failed because its
configuration had no macro entries (``Cannot find file containing module:
'fakeram7_128x64'``); the configuration then took the two-lane block's
macro, mode and port entries, and the check passed. Nothing else was seen
to fail.
