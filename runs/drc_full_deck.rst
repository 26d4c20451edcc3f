.. ============================================================================
.. drc_full_deck.rst: the kit's extra design rules on the layout
.. ============================================================================

===========================================
Full DRC deck: the kit's extra design rules
===========================================

1 Method
========

Every sign-off run so far has left out the extra rules of the kit's DRC
deck (``[decks] extra_rules = false``), and a release run leaves them out
above 10,000 cells. They run once on each revision's GDS, from a scratch
copy of the revision's sign-off configuration that differs only in
``extra_rules = true``, with ``--only drc`` and an output folder of its
own. The block is not a filled chip, so the density rules stay out, as
sign-off's deck leaves them out.

2 Run D1: gce on R17
====================

D1 ran on the GDS of R17 (``build/flow/gce.gds``, SHA-256
``6e67ed7c...``, the GDS of sign-off run S13) at commit 060a462. It
started at 01:38 and was stopped after 2 h 39 min, with two parts of the
extra rules unfinished, so that sign-off run S14 could have the machine's
memory (the four parts of the extra rules took up to 20 GB beside each
other). Its parts are given in the following table.

============================================  ======  ========  =======
Part                                          Rules   Time (s)  Markers
============================================  ======  ========  =======
Main deck, front end (12 tables)              n/a     1,072     0
Main deck, wells (``nwell``, ``nbulay``)      n/a     1,123     0
Main deck, back end (``main``)                n/a     1,126     0
Extra, latch-up ``LU.a``                      1       1,304     0
Extra, latch-up ``LU.d``                      1       2,395     0
Extra, latch-up ``LU.d1``                     1       2,438     0
Extra, metal rules (``M1.c`` and on)          88      1,399     0
Extra, front-end and well rules (``NW.a``     179     stopped   not run to an end
and on)
Extra, latch-up ``LU.c``, ``LU.c1``           2       stopped   not run to an end
============================================  ======  ========  =======

The parts that ended found no marker. The front-end and well part and the
``LU.c`` part ran on one core each in flat mode for 2 h 29 min without an
end, and the command gave no DRC verdict. The extra rules of ``gce`` are
therefore open, as are those of ``gce_eco``, which have not run. Both are
to run again on the release GDS of each revision, each alone on the
machine, with no time limit of their own beyond the command's.

3 Runs D2 and D3: the release GDS of each revision
==================================================

D2 ran on ``gce``'s release GDS (``build/flow/gce.gds`` of a build of
commit 3de82e1, SHA-256 ``6e67ed7c...``, the GDS of R17 that release run
S15 judged and the GDS of D1) and D3 on ``gce_eco``'s (``build/eco_layout/
gce.gds``, SHA-256 ``06762278...``, the GDS of E4 that release run S16
judged), each from a scratch copy of the revision's configuration that
differs only in ``extra_rules = true``, by ``signoff run COPY --only drc``
with an output folder of its own. D2 began at 11:36 on 2026-12-25 and D3
at 13:29. Each ran its parts four at a time, each part on one core in
flat mode. The parts of D2 are given in the following table, with the
markers found in their reports.

============================================  ======  ========  ====================================
Part                                          Rules   Time (s)  Markers
============================================  ======  ========  ====================================
Main deck, front end                          41      1,016     0
Main deck, wells                              9       1,048     0
Main deck, back end                           540     1,051     0
Extra, latch-up ``LU.a``                      1       1,286     0
Extra, latch-up ``LU.d``                      1       2,370     0
Extra, latch-up ``LU.d1``                     1       2,300     0
Extra, metal rules                            88      1,264     0
Extra, front-end and well rules               179     killed    not run to an end
Extra, latch-up ``LU.c``, ``LU.c1``           2       stopped   not run to an end
============================================  ======  ========  ====================================

The part of the front-end and well rules was killed by the kernel after
69 minutes (at about 12:56), when the machine ran out of memory with two
layout builds and a sign-off run of the timing groups beside D2. D2 could
then give no DRC verdict, so it was stopped at 14:13, after the latch-up
part ``LU.c`` had run 2 h 26 min without an end (in D1, 2 h 29 min), to
leave the memory to D3 and to the CI trial. Both unfinished parts are to
run again on ``gce``'s release GDS. The parts of D3 are given in the
following table.

============================================  ======  ========  ====================================
Part                                          Rules   Time (s)  Markers
============================================  ======  ========  ====================================
Main deck, front end                          41      959       0
Main deck, wells                              9       1,005     0
Main deck, back end                           540     1,051     0
Extra, latch-up ``LU.a``                      1       1,164     0
Extra, latch-up ``LU.d``                      1       2,167     0
Extra, latch-up ``LU.d1``                     1       2,259     0
Extra, metal rules                            88      1,255     0
Extra, latch-up ``LU.c``, ``LU.c1``           2       9,808     0
Extra, front-end and well rules               179     12,075    0
============================================  ======  ========  ====================================

D3 ended with a DRC verdict: the drc group passed, 3 of 3 items, no
marker in the 862 rule categories of its reports (590 of the main deck, 272 of the extra rules), after
12,555 s (3 h 29 min); the command noted that the SRAMs are the kit's black
boxes, not checked inside, and that density was not checked. The output
lines were:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 12555 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

The latch-up part ``LU.c`` took 2 h 43 min and the front-end and well part
3 h 21 min, longer than D1 and D2 had given them. ``gce``'s extra rules
are therefore to run again alone on the machine, with about 3.5 hours for
the run. The density rules stay out of both runs:
the block is not a filled chip, and sign-off's deck leaves them out.
