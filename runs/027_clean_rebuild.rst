Clean rebuild and whole sign-off of both levels
===============================================

Run 027 rebuilds both levels from an empty build folder in a fresh clone, at 8
threads, and runs the steps of ``make signoff`` on them: ``make gds``, the
whole ``signoff run`` of each level with ``--record``, bank first, and then the
project's own checks (``make signoff SIGNOFF_STEPS="layout-check flat-timing
check-targets scan-check reset-x equiv-bank equiv-top checks"``). The steps
were started one by one, so that the project's checks could run beside the
top's sign-off. Two failures of the first sign-off runs changed the design
before the runs that passed, so the figures below come from commit aeb9cca.

Scan enable slew in the bank
----------------------------

The first whole sign-off of the bank, on the clean rebuild of commit bef6288
(the layout of run 026), failed one check::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 10 pins over; worst flush_tile_q[2]$_DFF_P_/SE 0.3421 ns (at most 0.32), flush_count[6]$_DFF_P_/SE 0.3414 ns (at most 0.32)
            fail slew/func/FF: 7 pins over; worst flush_tile_q[2]$_DFF_P_/SE 0.336 ns (at most 0.32), ...
    SIGNOFF FAIL tsb_bank (not signed off): 27 passed; failed: electrical

The mission and shift constraints hold ``scan_en`` and ``scan_mode`` constant,
and every repair of the flow runs under them, so the scan enable's tree got
its buffers at placement (with the case analysis lifted) and was never judged
again on routed wires. Sign-off judges slew on it in both modes. Run 025 had
passed this check on the bank with its first M6 strap at 7.965 um; at 2.565
um (run 026) the routes of the tree changed, and 11 of its far pins went over
the limit. The flow's own final report did not show them, because it read the
slews under the case analysis.

Commit e34e0ba lifts the case analysis in the ``eco`` stage, counts the pins
over their slew or load limit, and mends them with the routed repair at 5%
margin. The ``final`` stage now counts them with the scan ports free and stops
if any is left. Run on the bank database of run 026, the new final stage
fails::

    final: 11 slew and load violations with the scan ports free
    Error: final.tcl, 8 final: 11 pins over their slew or load limit, listed in final.limits.rpt

On the rebuild the repair took one buffer::

    eco: 11 slew and load violations with the scan ports free
    eco: 0 slew and load violations left with the scan ports free

The worst scan enable slew at sign-off is then 262.1 ps at SS. The top had no
such pin, so its repair added nothing, but the bank's timing views changed and
the top's flow ran again from its floorplan.

Reset assertions from a random start state
------------------------------------------

The first whole sign-off of the top, on the layout of e34e0ba, failed the
gate-level simulation of the routed netlist in one of 24 runs::

    FAIL  gatesim      23 of 24 items passed
            fail final/test=reset: fails from seed2: %Error: tsb_bank_entries.sv:203: Assertion failed in tsb_tb.dut.u_u_bank3.u_entries.drain_reads_committed

The run starts from random register values, and the assertion fired at 4 ns.
The bank's assertions counted a reset as seen at the first edge with
``reset_n`` low. The bank's reset register started low, so bank 3 cleared its
entries for one edge, while the top's reset synchronizer still passed its
random start values high for two more edges. The top's scheduler, not yet
reset, then sent a drain to the emptied bank. The design behaves as
specified: a start state cannot hold a reset of three cycles or more, and the
reset that follows clears both levels. Commit aeb9cca enables the assertions
of the bank and of the row rotator only once a reset has lasted three cycles.
Both synthesized netlists stay identical to those of e34e0ba, so the layouts
were not redone. The gate-level check run alone (``--only gatesim``) then
passed 24 of 24, and the bank's whole sign-off was run again on the RTL of
aeb9cca.

The sign-off runs
-----------------

The bank's whole sign-off at aeb9cca passed in 22 minutes 51 seconds at
``-j 6``::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        1 of 1 items passed
    N/A   record       35 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tsb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's whole sign-off at aeb9cca failed one check::

    FAIL  drc          3 of 4 items passed
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (137.35, 129.74) in tsb_top; stock blocks have none
            note: the deck ran on 337 of the die's 1682 windows; --seed draws others

Every other check of the top passed, in 101 minutes at ``-j 10``::

    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed          (28 of 30, control 19 of 20)
    PASS  slack        36 of 36 items passed        (setup +14.4 ps at SS, hold +9.5 ps at FF)
    PASS  ir           2 of 2 items passed          (VDD 1.226%, VSS 1.235%, at most 2%)
    PASS  power        4 of 4 items passed          (206.5 mW at TT on the workload)
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed          (die 164,904 um2, at most 166,000)
    SIGNOFF FAIL tsb_top (not signed off): 28 passed; failed: drc

One layout rule marker
----------------------

The marker is the V0 cut of pin A2 of ``_71983_`` (``AOI21x1_ASAP7_75t_L``,
net ``_11766_``). The pin is an L of M1, and the cut sits under its horizontal
bar, whose centre (y = 129.736 um) lies between two M2 tracks. The router
reached the pin from the via on the M2 track 19 nm below, with a vertical M1 jog
at x = 137.349 um that covers the cut's own x range. The M1 at the cut is then
37 nm tall, where the rule wants exactly the cut's 18 nm. The router's own rule
set does not hold this rule, so the flow's count of router violations stayed
at zero. The other access point of the pin, the vertical leg of the L at x =
137.313 um, meets the M2 track with no jog.

Rerouting the net alone gave the same jog. Rerouting it with an M1 keep-out
beside the cut (137.337 to 137.360 um by 129.700 to 129.727 um), removed after
the route, moved the via onto the leg, with no router violation and the same
timing (WNS +16.4 ps, hold +9.7 ps after the final stage). Commit a782bf0 makes
this the top's ``access`` stage, between ``eco`` and ``final``, with the pin
and box listed in ``flow/tsb_top/access_keepouts.txt``. A rule check alone
(``--only drc``) on a copy of the patched layout was stopped after 269 of its
337 windows, so it gave no verdict. Its window 40, which held the marker in the
whole run, then held no V0.M1.AUX.3 marker (1,181 markers of stock rules against
1,184). The deck runs on a fifth of the top's windows, so other pins may have
the same jog where it did not look.

Project checks
--------------

The project's own steps of ``make signoff`` passed on the layout of run 027 at
aeb9cca, in 5 minutes at 3 threads::

    signoff: layout-check passed in 1 s
    signoff: flat-timing passed in 107 s
    signoff: check-targets passed in 7 s
    signoff: scan-check passed in 20 s
    signoff: reset-x passed in 20 s
    signoff: equiv-bank passed in 38 s
    signoff: equiv-top passed in 17 s
    signoff: checks passed in 25 s
    8 passed, 0 failed

``make unit bench-cases early-bank early-top`` passed as well. Flat timing of
both levels together met every path in both modes at SS and FF, port paths
included (worst setup +17.4 ps inside the design and +18.4 ps at a port, at
SS; worst hold +10.0 ps at FF, inside bank 3).

.. list-table::
   :header-rows: 1

   * - figure
     - run 026 (flow)
     - run 027, ``tsb_bank``
     - run 027, ``tsb_top``
   * - setup, flow final
     - bank +60.0 ps, top +15.8 ps
     - +59.8 ps
     - +16.4 ps
   * - setup, sign-off (SS)
     - not run
     - +69.9 ps
     - +14.4 ps
   * - hold, flow final (func; shift)
     - bank +4.3; +1.1 ps, top +8.0; +8.0 ps
     - +4.2; +1.1 ps
     - +9.7; +11.8 ps
   * - hold, sign-off (FF)
     - not run
     - +0.6 ps
     - +9.5 ps
   * - cells
     - bank 36,692, top 88,192
     - 36,693
     - 90,734
   * - utilization of the partition
     - 61.6% (62.0% with the taps)
     - 61.6% (62.0% with the taps)
     - not judged
   * - static IR drop, VDD and VSS
     - not run
     - 0.550%, 0.459% (at most 1%)
     - 1.226%, 1.235% (at most 2%)
   * - power at TT on the workload
     - not run
     - 18.93 mW
     - 206.5 mW with the eight banks
   * - clock skew at SS (check-targets)
     - bank 23.4 ps, top 26.0 ps
     - 23.4 ps
     - 35.4 ps
   * - mutants caught (all; control)
     - not run
     - 26 of 30; 16 of 20
     - 28 of 30; 19 of 20

The top's flow ran again from its floorplan after the bank's views changed
(one more buffer on the scan enable). Its routed repair started from -17.3 ps
(against +5.4 ps in run 026) and ended at +16.4 ps with 90,734 cells. The
whole-engine clock skew that check-targets reads rose from 26.0 to 35.4 ps,
within the 46.9 ps budget.

Not run in this record: ``signoff run --release`` at either level, and the
hand-off views of the final layout.
