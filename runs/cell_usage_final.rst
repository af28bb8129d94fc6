Cell usage of the routed block
==============================

We checked the cells of the routed block against the approved list and the
specification's SLVT limit of 35% of instances. The layout is the one that
``make final`` built from commit ``d541d54``. Its netlist view holds 64,912
standard cells and 21 macros, and its final DEF adds 86,073 taps, fill and
decap cells. No instance is outside the approved list, and 553 standard
cells (0.85%) are SLVT.

Until now the check ran only on the synthesized and the placed netlists,
so the clock tree, hold, tie, port and ECO cells of the routed block were
not checked against the list. ``make cell-usage-final`` now reads the netlist that
``make views`` writes (``write_verilog -remove_cells`` of every master
without a timing view) and the COMPONENTS of ``final.def``. The DEF
components that the netlist leaves out must be taps, fill or decaps of the
restricted LEF, and every netlist instance must be in the DEF with the same
master. ``make signoff`` runs the target, and ``make cell-usage`` still
checks the placed netlist for CI.

Method
------

The layout and its views were read from the build folder of the checkout
that made them. ``-o views`` keeps make from running the views or any
layout stage again, so only the check runs::

  make -o views cell-usage-final LAYOUT_DIR=/var/cache/geometry_engine/build/base \
    VIEWS_DIR=/var/cache/geometry_engine/build/views

============================ ==============================================
netlist view                 ``geometry_engine.v``, MD5 ``28ae7a73``
final DEF                    ``final.def``, MD5 ``7be0b583``, 151,006
                             components
approved list                ``make libs`` at ``d541d54``, the 15 SS
                             Liberty files and 3 cell LEF files, identical
                             to the layout's own
report                       ``build/cell_usage_final.txt``, exit 0
============================ ==============================================

The netlist has the same MD5 as the one measured in "Idle power on the
routed layout" (section "The layout of commit 6cfc3b6"), so the later
commits did not change the layout.

Results
-------

Standard cells by restricted library (family and Vt) and drive, from the
report::

  family    drive     RVT     LVT    SLVT   total
  AO           x1    7443    1119     149    8711
  AO           x2     546     155       5     706
  AO          all    7989    1274     154    9417
  OA           x1     980     259      28    1267
  OA           x2    4418     472      17    4907
  OA          all    5398     731      45    6174
  INVBUF       x1    8956     724      50    9730
  INVBUF       x2    4973     193       5    5171
  INVBUF       x3     562      69       1     632
  INVBUF       x4    3090      57       1    3148
  INVBUF       x5      95      16       0     111
  INVBUF       x6      38     264       0     302
  INVBUF       x8      19      13       0      32
  INVBUF      x10      11       0       0      11
  INVBUF      x11       9       0       0       9
  INVBUF      x12       2     196       0     198
  INVBUF      x13       2       1       0       3
  INVBUF      x16       0      26       0      26
  INVBUF      x20       1       0       0       1
  INVBUF      all   17758    1559      57   19374
  SIMPLE       x1    5486    2391     178    8055
  SIMPLE     x1.5       4      16       0      20
  SIMPLE       x2    6056     712     108    6876
  SIMPLE       x4      13      27       8      48
  SIMPLE       x6       8      10       0      18
  SIMPLE      all   11567    3156     294   15017
  SEQ          x1   13010      76       0   13086
  SEQ          x2     288     193       0     481
  SEQ          x3      27    1166       0    1193
  SEQ          x4       1     148       3     152
  SEQ          x5       0       5       0       5
  SEQ       x5.33       3       1       0       4
  SEQ       x6.67       1       1       0       2
  SEQ          x8       2       5       0       7
  SEQ         all   13332    1595       3   14930
  total             56044    8315     553   64912

The totals by Vt agree with the flow's own count at the end of
``make final`` (RVT 56,044, LVT 8,315, SLVT 553). The LVT cells at x3 in
SEQ are the ICGx3 clock gates (1,166), and most LVT buffers at x6 and x12
are the clock tree's BUFx6f and BUFx12f (261 and 196).

The physical-only cells come from the DEF. The fill and decaps come in all
three Vts:

=========== ======= ===== ===== =======
master      RVT     LVT   SLVT  total
=========== ======= ===== ===== =======
DECAPx1     5,883   686   31    6,600
DECAPx2     8,206   810   45    9,061
DECAPx4     4,968   463   14    5,445
DECAPx6     5,923   571   34    6,528
DECAPx10    17,425  2,679 40    20,144
FILLER      13,047  1,339 58    14,444
FILLERxp5   17,236  1,916 100   19,252
TAPCELL     4,599   0     0     4,599
total       77,287  8,464 322   86,073
=========== ======= ===== ===== =======

Every one of them is on the approved list. FILLERxp5 has no drive, so the
rule on drives below x1 does not remove it.

The check's denominator is the standard cells with a timing view, that is
every instance of the netlist view except the macros. The clock, hold, tie
and port cells are among them. The share with the physical-only cells is
also given, and both must be within the limit::

  SLVT share 0.85% (553 of 64912 standard cells with a timing view, macros and physical-only cells left out; limit 35%)
  SLVT share 0.58% (875 of 150985 instances with the physical-only cells, macros left out)
  Outside the approved list: 0 instances
  cell usage: pass

Against the placed netlist of the same build (``make cell-usage``):

==================== =============== ============== ============ ============
netlist              standard cells  SLVT           physical     outside list
==================== =============== ============== ============ ============
placed               58,054          2,932 (5.05%)  4,599 taps   0
routed, netlist+DEF  64,912          553 (0.85%)    86,073       0
==================== =============== ============== ============ ============

We did not trace in which stage the SLVT count fell.

Check on bad inputs
-------------------

Each input below is a copy of the netlist view or the DEF with one line
changed (not committed). Every run failed with exit 1, and the target
itself failed with the first input.

=========================== ==========================================================
input                       outcome
=========================== ==========================================================
removed cell                ``FAIL: INVxp33_ASAP7_75t_R: 1 instance, removed from
                            the approved list (drive below x1)``
removed cell, netlist only  the same line, and two more: netlist and DEF differ by
                            one INVxp33 and one INVx1
removed cell in the fill    ``INVxp33_ASAP7_75t_R: 1 instance in the DEF but not
                            in the netlist`` and the removed-cell line
unknown cell                ``INVx1_ASAP7_75t_Q: 1 instance, not a cell of the
                            restricted libraries``
unparsed netlist line       ``cannot read the inputs: ... expected '(' near token
                            204308``
unparsed DEF component      ``cannot read the inputs: ...:87857: cannot read
                            component``
one Liberty file            ``no Liberty given for AO LVT, ...``
=========================== ==========================================================

For the removed cell, instance ``_2915_`` was changed from
INVx1_ASAP7_75t_R to INVxp33_ASAP7_75t_R in both the netlist and the DEF,
and in the netlist alone for the second row. The third row changed one
FILLERxp5 component of the DEF to INVxp33_ASAP7_75t_R. The unknown cell is
``_2915_`` as INVx1_ASAP7_75t_Q, run without the DEF. The unparsed netlist
line has a second instance name, and the unparsed component lacks its
``+``. The last row gave only the AO RVT Liberty file.

The run of the target on the first input::

  make -o views cell-usage-final LAYOUT_DIR=build/bad/layout VIEWS_DIR=build/bad/views \
    BUILD=build/bad LIB_DIR=build/lib
  Outside the approved list: 1 instance
  FAIL: INVxp33_ASAP7_75t_R: 1 instance, removed from the approved list (drive below x1)
  cell usage: FAIL
  make: *** [Makefile:183: cell-usage-final] Error 1

Not checked
-----------

- ``make cell-usage-final`` was not run through ``make views`` here. The
  views were those of the build that made the layout.
- The approved list is taken from the SS Liberty files. The library script
  removes the same cells at every corner.
- The report does not split the standard cells by origin (logic, clock
  tree, hold, tie, port, ECO). The approved list and the SLVT share cover
  all of them alike.

The release layout
------------------

``make release`` on commit ``b9acdcd`` (run ``rel1``, see `Release 1.0
build <release.rst>`_) runs ``make cell-usage-final`` on the routed block
it builds. Its report, ``build/cell_usage_final.txt``, passed. Standard
cells by restricted library and drive, from that report::

  Standard cells with a timing view, by restricted library (family, Vt) and drive
  family    drive     RVT     LVT    SLVT   total
  AO           x1    8026    1150     194    9370
  AO           x2     478      39       5     522
  AO          all    8504    1189     199    9892
  OA           x1    1004     177      67    1248
  OA           x2    4112     417      14    4543
  OA          all    5116     594      81    5791
  INVBUF       x1    9097     746      41    9884
  INVBUF       x2    5735     112       7    5854
  INVBUF       x3     350      65       5     420
  INVBUF       x4    3129     113       1    3243
  INVBUF       x5      85      12       0      97
  INVBUF       x6      56     253       0     309
  INVBUF       x8      33      31       0      64
  INVBUF      x10      27       1       0      28
  INVBUF      x11       9       0       0       9
  INVBUF      x12      12     216       0     228
  INVBUF      x13       4       2       0       6
  INVBUF      x16      10      22       0      32
  INVBUF      x20      14       0       0      14
  INVBUF      all   18561    1573      54   20188
  SIMPLE       x1    5602    2343     146    8091
  SIMPLE     x1.5       4       2       0       6
  SIMPLE       x2    6186     605     123    6914
  SIMPLE       x4      20      36       1      57
  SIMPLE       x6      12       9       1      22
  SIMPLE      all   11824    2995     271   15090
  SEQ          x1   12973     271       1   13245
  SEQ          x2     183     376       0     559
  SEQ          x3      47     978       0    1025
  SEQ          x4       8      78       3      89
  SEQ          x5       0       2       0       2
  SEQ       x5.33       0       2       0       2
  SEQ       x6.67       0       4       0       4
  SEQ          x8       0       4       0       4
  SEQ         all   13211    1715       4   14930
  total             57216    8066     609   65891

and its last lines::

  Macros: 21 (fakeram7_128x64 2, fakeregfile_64x64 19)
  SLVT share 0.92% (609 of 65891 standard cells with a timing view, macros and physical-only cells left out; limit 35%)
  SLVT share 0.63% (962 of 151629 instances with the physical-only cells, macros left out)
  Outside the approved list: 0 instances
  cell usage: pass

The taps, fill and decaps number 85,738 (4,599 taps, 33,622 fill cells
and 47,517 decaps), all of them approved.
