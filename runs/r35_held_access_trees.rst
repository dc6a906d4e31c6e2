Run r35: the held-access bench on the other products' trees
===========================================================

``make eco-apb-reset-held`` (run r32) builds the column bench of an APB
access held through an APB reset from 1.2.3's tree, ``build/eco/tree``.
Releases 1.3.1 and 1.4.1 are built from the speed grade's tree
(``build/grade/tree``, which adds ``grade/rtl.patch`` to
``txpc_core_regs``) and 1.5.1 from the revision's (``build/lowpower/tree``,
which adds ``lowpower/rtl.patch`` to the input and output buffers). The
core-domain accesses of the bench cross ``txpc_core_regs``, so r35 ran the
same target on those two trees, at commit 1940294 in the development build
on 2026-12-24, by pointing the target's tree and output folders at them::

    make ECO_DIR=build/grade ECO_PATCHES="<GRADE_PATCHES>" \
         ECO_CK=build/lead/held/grade eco-apb-reset-held
    make ECO_DIR=build/lowpower ECO_PATCHES="<LP_PATCHES>" \
         ECO_CK=build/lead/held/lp eco-apb-reset-held

==========================================  ======  ==========
tree                                        result  message
==========================================  ======  ==========
speed grade (1.3.1, 1.4.1)                  PASS    42 cases
low-power revision (1.5.1)                  PASS    42 cases
==========================================  ======  ==========

Both simulations ended with ``BENCH PASS``. The spoiled case was not run on
these trees; it changes ``txpc_apb_regs``, which is the same file in all
three trees. ``make signoff`` and CI run the target on 1.2.3's tree alone;
these two runs are not in their lists.
