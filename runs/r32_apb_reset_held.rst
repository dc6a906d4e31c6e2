Run r32: an APB access held through a reset
===========================================

The review of the reset-window mend (R-R1 and R-R2 in
``doc/design_review.rst``) found that the locked bench never keeps an APB
access through an APB reset: its requester drops ``psel`` at the first
``pclk`` edge with ``s_presetn`` low. Run r32 added ``make
eco-apb-reset-held`` (``scripts/apb_reset_held_tb.sv``, commit c51a586), a
bench of the column whose requester keeps ``psel``, ``penable``, address and
data through the reset, as an APB requester may, and ran it after the
release commit b6816d5 in the development build.

Each access kind first runs once without a reset, which gives its
completion edge ``D``. ``s_presetn`` then falls at five positions so that
the answer falls at edges 0 to 4 after the fall; a probe in the serving
copy records the edge, and edges 1 to 3 must each be met. The bench fails
on a hang (no ``pready`` by edge ``4 + D + 2`` after the rise), a second
completion, ``pready`` from the third edge after the fall to the fifth after
the rise, PSLVERR or wrong data, a store word read at the end other than the
last written, and copy 0's ``n_apb_psel`` high from the fourth edge after
the fall.

==========================================  ======  ==========================================
run                                         result  message
==========================================  ======  ==========================================
``make eco-apb-reset-held``                 PASS    42 cases
``make eco-apb-reset-held-spoiled``         FAIL    access to 0000 hung, no s_apb_pready by
                                                    edge 10 after its setup (25 errors)
tree without ``eco/rtl_reset.patch``        FAIL    s_apb_pready at edge 3 after the fall of
                                                    s_presetn (once for each of 7 kinds)
``n_apb_psel`` rule at the third edge       FAIL    n_apb_psel of copy 0 at edge 3 after the
                                                    fall of s_presetn
==========================================  ======  ==========================================

With the answer at the second or third edge, each core-domain access
starts twice in the core (``starts 2, commands 2``) and completes once
towards the requester, the ID read at edge 6 after the rise and the commit
at edge 11. The words read back at the end equal the last ones written in
copies 0 and 1. Each run takes under a second.

The spoiled completer starts a transfer only after a cycle with ``psel``
low, which is where ``penable`` is low for a requester that sets up every
access, so a held access is never served again. The last row ran a copy of
the bench with the rule moved to the third edge and shows that the rule is
live.

Not checked: the bench drives one reset shape (three edges low, falling
1.9 ns after a ``pclk`` edge), reaches copies 0 and 1 and one coefficient
word in each, runs with the core out of reset, and reads the answer edge
from internal signals of the completer. A command served twice is printed,
not failed, because the interface allows it. ``make signoff`` and CI run
the check from commit c51a586 on; the release run r31 did not.
