Both levels at the larger bank with the RTL changes
===================================================

Run 026 builds both levels from commit 2915b79 (later commits change only
documents, tests, the protocol models and these records): the bank of run 025
with its first M6 strap at 2.565 um, and the top with the spine path change
(run record 023), the query wait bound and the unaligned drain rule (run
record 024), at 8 threads. The bank took its flow from synthesis to the
finished layout in a few minutes, and the top 37 minutes 45 seconds, of which
the routed repair took about 30 minutes: the route ended at +5.4 ps, under the
15 ps that the top's repair keeps in hand, so the repair ran for 46 rounds,
which also cleared the pins at or over their slew and load limits.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tsb_bank``
     - ``tsb_top``
   * - setup at placement
     - +94.2 ps (run 022)
     - +66.0 ps
   * - setup at global route
     - not read
     - -3.5 ps (TNS -3.5 ps), 1 gcell edge short after incremental routing
   * - setup routed, before the routed repair
     - +60.0 ps
     - +5.4 ps
   * - setup, final (three corners)
     - +60.0 ps
     - +15.8 ps
   * - hold, final (func; shift)
     - +4.3 ps; +1.1 ps
     - +8.0 ps; +8.0 ps
   * - router violations, wiring faults, unconnected supply pins
     - 0, 0, 0
     - 0, 0, 0
   * - cells
     - 36,692 (31,589 synthesized)
     - 88,192 (40,492 synthesized)
   * - SLVT share
     - 1.6%
     - 11.3%
   * - utilization
     - 61.6% (62.0% with the taps)
     - not judged

``make check-targets`` passed at both levels::

    PASS utilization: 61.6% of the partition (5532.0 um2 of cells and 1667.8 um2 of macros in 11683.8 um2), target 62%
    PASS clock_skew_clk: 23.4 ps between 6392 sink clock pins at SS with parasitics   (bank)
    PASS reserved_m7_tracks: 60 full-height M7 strips cover 3060 of 8978 vertical tracks (34.08%), a third is 2993
    PASS reserved_m7_clear: 0 top shapes on M7 inside the strips
    PASS clock_skew_clk: 26.0 ps between 11949 sink clock pins at SS with parasitics   (top with the banks' trees)
    check_targets: clk insertion delay at 11941 register clock pins 482.4 to 508.0 ps, mean 492.1 ps

The clock port buffer's input slew is 80.1 ps at SS and 56.4 ps at TT (the
flow's limit of 60 ps is set at TT), for the reason that the floorplan guide
gives in section Scan chains, clock trees and routing.

Not run on this layout: the whole sign-off of either level (the bank's last
is run 025 on the 7.965 um offset, the top's last is run 020 on the smaller
die), and the layout rule deck.

On this layout, at commit 746e667, the CI steps after the layout passed in
the run's own build folder: ``layout-check``, ``flat-timing`` (setup +15.6 ps
and hold +7.3 ps, port paths included), ``early-bank``, ``early-top``,
``equiv-bank``, ``equiv-top``, ``checks`` (with the pin orders written from
this layout), ``scan-check`` (37 chains) and ``reset-x``. A clean clone of
that commit with an empty home folder passed ``make function bench-cases``
(bench 16 of 16, coverage, mutants, and both planted schedulers failing as
they must). A whole ``make ci`` from a clean clone of commit 677c362 with an
empty home folder passed all 16 steps in about 86 minutes, 54 of them in the
top's layout at 4 threads.
