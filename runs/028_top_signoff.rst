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

The run ended in 125 minutes 51 seconds at ``-j 12``::

    PASS  gatesim      24 of 24 items passed, 636 s
    PASS  mutants      2 of 2 items passed, 1080 s
    PASS  power        4 of 4 items passed, 2218 s
    PASS  slack        36 of 36 items passed, 3465 s
    PASS  drc          3 of 3 items passed, 3629 s
    PASS  ir           2 of 2 items passed, 7090 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       36 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tsb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 027 (aeb9cca)
     - run 028 (a782bf0)
   * - layout rule markers judged
     - 1 (V0.M1.AUX.3), 337 of 1,682 windows
     - 0, 337 of 1,682 windows
   * - setup at SS, sign-off
     - +14.4 ps
     - +14.4 ps
   * - hold, sign-off
     - +9.5 ps
     - +9.5 ps
   * - static IR drop, VDD and VSS
     - 1.226%, 1.235%
     - 1.2261%, 1.2349%
   * - power at TT on the workload
     - 206.5 mW
     - 206.5 mW
   * - wire length
     - 2,212,039 um
     - 2,212,037 um

The rule deck ran on 337 of the top's 1,682 windows, as in run 027, and found
no marker of a judged rule (211,386 markers of stock rules, against 211,388),
so the marker of run 027 is gone. The project's own steps of ``make signoff``
passed on this layout (8 passed, 0 failed, at 2 threads), and ``make handoff`` built every view of
both levels from it; the hand-off manifest names commit 2d39635 with the
regenerated pictures as the only uncommitted change.

