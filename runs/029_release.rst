Release 1.0 run
===============

Run 029 is the release run of commit cce3e7d (release 1.0). It was made in a
fresh clone of that commit, whose ``build`` link pointed at the build folder of
run 028: run 028 had built both levels from an empty folder at 2d39635 at 4
threads, and cce3e7d changes no input of any layout stage (only the bench's
entry check, bench cases, documents and pictures), so ``make`` found every
stage's input keys unchanged and streamed only the GDS again. The working tree
was clean throughout, and ``runs/signoff.csv`` came out unchanged.

Whole sign-off with ``--record``
--------------------------------

``make signoff-bank THREADS=8 SIGNOFF_FLAGS=--record`` ended in 25 minutes 15
seconds with ``SIGNOFF PASS tsb_bank: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. It wrote the bank's 35 figures,
which equal those that run 027 had written, so ``runs/signoff.csv`` did not
change. The top's rows are those of run 028, on the same layout and with the
same bench figures.

Release
-------

``make signoff THREADS=10 SIGNOFF_FLAGS=--release`` then ran the whole
sign-off of both levels with the release bars, one after the other, and every
project check, in 132 minutes 23 seconds::

    signoff: gds passed in 2 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS tsb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: signoff-bank passed in 1424 s
    PASS  ir           2 of 2 items passed, 6218 s
    PASS  routing      6 of 6 items passed, 6265 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       38 of 38 items passed, 0 s
    SIGNOFF PASS tsb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: signoff-top passed in 6284 s
    signoff: layout-check passed in 2 s
    signoff: flat-timing passed in 96 s
    signoff: check-targets passed in 8 s
    signoff: scan-check passed in 24 s
    signoff: reset-x passed in 19 s
    signoff: equiv-bank passed in 38 s
    signoff: equiv-top passed in 14 s
    signoff: checks passed in 32 s
    11 passed, 0 failed

Both reports say ``"release": true`` and list nothing as not run. The record
check compared every figure with ``runs/signoff.csv`` (37 at the bank, 38 at
the top, each within 2%, a slack within 2% of the period) and found no
difference.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tsb_bank``
     - ``tsb_top``
   * - setup at SS, sign-off
     - +69.9 ps
     - +14.4 ps (``u_bank6/flush_done`` to ``u_row_path.u_row_rotator.bank_full[6]``)
   * - hold at FF, sign-off
     - +0.6 ps
     - +9.5 ps
   * - static IR drop, VDD and VSS
     - 0.550%, 0.459% (at most 1%)
     - 1.226%, 1.235% (at most 2%)
   * - power at TT on the workload (estimate)
     - 18.93 mW
     - 206.5 mW with the eight banks
   * - layout rule markers judged
     - 0, on 36 of 126 windows (26,496 of stock rules)
     - 0, on 337 of 1,682 windows (211,386 of stock rules)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 99.49% (2 of 396 branches not taken)
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - mutants that survive
     - 6, and 94 and 95 of the control draw
     - 13 and 18, and 92 of the control draw
   * - timed endpoints
     - 28,030
     - 62,234

The bank's mutant score rose from 26 of 30 (run 027) to 29 of 30 with the
entry check of the ``translate`` run; 6, 94 and 95 change nothing at the ports
(verification plan, section Mutants).

Project checks
--------------

The project's steps of the same ``make signoff`` gave the figures of run 027
again: flat timing of both levels together met every path in func and shift
at SS and FF, port paths included (func at SS: setup +17.4 ps inside the design
and +18.4 ps at a port; func at FF: hold +10.0 ps inside bank 3 and +13.3 ps at
a port); check-targets read 61.6% utilization in the bank (62.0% with the
taps), SLVT 1.6% and 12.5%, clock skew 23.4 ps in the bank and 35.4 ps at the
top (budget 46.9 ps), ring clock skew 5.3 ps, channels 6.048 um and 3,060 of
8,978 M7 tracks reserved (34.08%) with no top shape inside; every scan chain
shifted on the routed netlists; the reset X test passed; both routed netlists
were proved equal to the RTL; and the pin orders held on both layouts. Each
planted bad case of these steps failed as it should.

Hand-off views
--------------

``make handoff THREADS=8`` in the same clone then wrote every view of both
levels to ``build/handoff/tsb_bank`` and ``build/handoff/tsb_top``; both
manifests name commit cce3e7d3847245e3fe5804e0608d54634ae39bfb, tree clean,
and no layout source changed since the routed databases were built.

Views from an empty build folder
--------------------------------

To show that the views build from a clean checkout alone, a second fresh clone
of cce3e7d with its ``build`` link on an empty folder ran ``make handoff
THREADS=6``. It built the kit, synthesized and laid out both levels, wrote
their views and every hand-off file in 39 minutes 24 seconds (exit 0), and its
manifests again name cce3e7d with a clean tree. Every hand-off file but the
GDS came out byte for byte equal to the release run's (databases, DEF, SPEF,
LEF, the Liberty views at SS, TT and FF, both netlists and the SDC files). The
GDS files have the same length and differ in 966 bytes at the bank and 1,350
at the top (the GDS writer puts a time stamp in each cell, and these bytes
were not read one by one); ``strmcmp`` found no difference of geometry in either level, and it did
report a difference on a copy of the bank's GDS with one box planted.

Other windows of each level
---------------------------

The rule deck reads 337 of the top's 1,682 windows and 36 of the bank's 126,
drawn from the run's seed. Beside the release, ``signoff run
signoff/LEVEL.toml --only drc --seed N`` drew others on the same GDS:

.. list-table::
   :header-rows: 1

   * - level
     - seed
     - windows read
     - judged markers
     - markers of the stock rules that the deck does not judge
     - time
   * - ``tsb_top``
     - 1
     - 337 of 1,682
     - 0
     - 214,908
     - 31 min at ``-j 8``
   * - ``tsb_top``
     - 2
     - 337 of 1,682
     - 0
     - 208,899
     - 28 min at ``-j 8``
   * - ``tsb_top``
     - 3
     - 337 of 1,682
     - 0
     - 216,226
     - 34 min at ``-j 7``
   * - ``tsb_top``
     - 4
     - 337 of 1,682
     - 0
     - 208,352
     - 34 min at ``-j 7``
   * - ``tsb_bank``
     - 1 to 6
     - 36 of 126 each
     - 0
     - 25,751; 26,541; 24,931; 27,776; 25,548; 25,647
     - 4 to 5 min each at ``-j 6`` or ``-j 7``

Each printed ``PASS  drc          3 of 3 items passed``. With the release
run's own draw that makes five draws of 337 windows at the top and seven of 36
at the bank. The draws may overlap, and the tool does not print which windows
it drew, so how many distinct windows they read was not counted; a window that
no draw read was not checked.
