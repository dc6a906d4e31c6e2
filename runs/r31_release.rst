Run r31: release run of the mended releases
===========================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
b6816d5 beside the project's lock, with an empty build folder, from 21:31
UTC on 2026-12-23 (8 threads a tool). It built release 1.1 from its own
RTL and scripts, checked 1.1's routed netlist against
``doc/release_1.1.rst`` (``eco-start``), made the change of 1.2.3 on it,
kept 1.1's column, laid out 1.3.1, 1.4.1 and 1.5.1 at both levels, ran the
sign-off command's release run on the eight levels in turn, every own check
of the four products and the hand-offs. CI ran beside it at the lowest
priority.

Every block and column file that the run built equals the development
build of r30 byte for byte (``final.v``, ``final.def`` and ``final.spef`` of
the ten layouts compared).

Sign-off
--------

Seven levels gave SIGNOFF PASS as release runs, with the lock compared and
the pending list holding only release 1.1's rows::

    SIGNOFF PASS txpc_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS txpc_column_kept: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults
    SIGNOFF PASS txpc_1250: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS txpc_column_1250: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults
    SIGNOFF PASS txpc_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS txpc_column_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS txpc_compact_lp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL txpc_column_compact_lp (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The failing check::

    FAIL  record       13 of 15 items passed, 0 s
            fail cell_area_um2: 59.676, recorded as 58.189 (within 1.16)
            fail setup_slack_ns: 0.085621, recorded as 0.053013 (within 0.0178)

Cause: r30 recorded the four blocks but not the columns, on the reading
that the record check judges blocks alone. It judges every level. The
columns of 1.3.1 and 1.4.1 stayed within 2% of their old figures; 1.5.1's,
built again with the new arrivals in its SDC, did not. Fix: commit db362a3
records the three rebuilt columns from the development build, whose
layouts equal r31's, and run r33 ran 1.5.1's two levels in release mode
on it (SIGNOFF PASS on both). The release run of all eight levels at
db362a3 or later has not been made, so none of the mended releases is
signed off.

Own checks and hand-offs
------------------------

The own checks of 1.2.3 (28), 1.3.1 (30) and 1.4.1 (34) all passed; their
spoiled cases failed as they must, and those FAIL lines in the log are the
cases' expected output. So did all 44 of 1.5.1. The run ended at 01:40
UTC (4 h 9 min) with "158 passed, 2 failed": the column sign-off of 1.5.1
and the hand-off step. ``make release-handoff`` gathers a hand-off only from
a run whose steps all passed, so it gathered none::

    FAIL build/signoff_steps/steps.txt ends with 158 passed, 1 failed
