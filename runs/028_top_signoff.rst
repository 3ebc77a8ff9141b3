Top sign-off with the access stage
==================================

Run 028 is a whole ``signoff run signoff/tsb_top.toml -j 12 --record`` on the
top of commit a782bf0, which adds the ``access`` stage (run record 027,
section One layout rule marker). Both levels were built again from an empty
build folder (with a copy of the run-time kit) by ``make gds`` at 4 threads,
as CI builds them. The bank's database, abstract and timing views came out
byte for byte those of run 027, and so did the top's routed repair (its
``eco.def``). The bank's GDS was replaced by run 027's, which differs only in
the time stamps that the GDS writer puts in each cell, so that the bank's
whole sign-off of run 027 (SIGNOFF PASS at aeb9cca, whose bank inputs
a782bf0 does not change) stands for the bank, as the top's levels check
reads it. The run was started at commit 2d39635, which adds only run 027's
figures to ``runs/signoff.csv``.

Its checks, as they finished::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  design       14 of 14 items passed, 82 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  bench        16 of 16 items passed, 444 s
    PASS  coverage     3 of 3 items passed, 488 s
    PASS  rtl          7 of 7 items passed, 635 s
    PASS  gatesim      24 of 24 items passed, 636 s
    PASS  mutants      2 of 2 items passed, 1080 s
    PASS  power        4 of 4 items passed, 2218 s
    PASS  crossings    6 of 6 items passed, 2686 s
    PASS  lvs          7 of 7 items passed, 3009 s
    PASS  grid         7 of 7 items passed, 3144 s
    PASS  electrical   13 of 13 items passed, 3460 s
    PASS  parasitics   3 of 3 items passed, 3462 s
    PASS  corners      11 of 11 items passed, 3464 s
    PASS  slack        36 of 36 items passed, 3465 s
    PASS  drc          3 of 3 items passed, 3629 s
    PASS  placement    4 of 4 items passed, 3701 s
    PASS  macros       7 of 7 items passed, 3970 s

No check failed. The run was stopped before these checks ended: ``routing``,
``ir``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``levels``,
``goals``, ``faults``, ``record``. It gave no verdict and wrote no figures to
``runs/signoff.csv``.

The rule deck ran on 337 of the top's 1,682 windows, as in run 027, and found
no marker of a judged rule (211,386 markers of stock rules, against 211,388),
so the marker of run 027 is gone. The project's own steps of ``make signoff`` passed on this layout
(8 passed, 0 failed, at 2 threads), and ``make handoff`` built every view of
both levels from it; the hand-off manifest names commit 2d39635 with the
regenerated pictures as the only uncommitted change.

