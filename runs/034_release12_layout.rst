Release 1.2 layout and sign-off
===============================

Run 034 lays out the top again, from synthesis, with the mend of the flush
fault of release 1.1: the input queue now drops the flushed tiles' rows in the
flush's check cycle, so that a row sampled at the next edge is written after
them and kept. The bank partition's RTL and layout inputs are unchanged, so
its stages were taken from run 032's build folder. Run 035 is the whole
sign-off of run 034's layout, which passed at the bank and failed the top's
rule check on two markers. Run 036 clears them in the top's access stage and
signs off the top again with every project check. The flow settings are
release 1.1's.

Fault and mend
--------------

In release 1.1 the flush control spends a cycle in its check state before
the flush start. The input queue dropped every queued row whose tag lies 0 to
15 after the flush tag at the flush start, by tag age alone, so a new tile's
first row sampled with its descriptor at the edge after the flush was dropped
as well. Its credit went back, the row was never written, and the tile was
never reported done. The bench's new phase (verification plan, section Phases
of single rules, descriptor after a flush) failed on release 1.1's RTL at 64
and at 32 entries::

    ERROR cycle 3356: descriptor at flush + 1: tile 23 not reported done by edge 3356 (flush acknowledged at 3305, last row at 3302, page answered at 3350)
    BENCH FAIL: 1 errors in test flush

The rounds with the descriptor and first row at f+2, f+3 and f+4 passed on
that RTL. The queue now drops in the check cycle, qualified by the live test
of the flush tag (``flush_rows`` from the flush control), one edge before any
row sampled after the flush is written. Every round passes at both sizes,
each done report one edge inside the bench's bound, and the bench's twelve
runs pass. The other units that remove by tag age hold nothing sampled after
the flush: the descriptor stage and the first stage load only while no flush
is busy, translation slots are requested only by first-stage rows, the
descriptor table writes a descriptor sampled at the edge after the flush at
the start edge, after the removal, and no row reaches a bank between the
flush sample and the acknowledgement.

A new assertion, ``flushed_rows_youngest``, checks the queue's assumption
that the rows it drops are its youngest. A scratch bench of the queue alone
(not committed) fired it with rows of tags 5 and then 3 and a flush of 5,
and it stayed quiet with the rows in program order.

Run 034: layout
---------------

Run 034 (commit 9d6db81's RTL, equal to e64eb0a's, ``THREADS=8``) took 71
minutes from synthesis to the final database, against 12 for run 032. The
placement and clock tree met timing, but global routing left 1,271 failing
endpoints (564 in run 032); its repair inserted 7,083 buffers and 2,553 hold
buffers, and ended at -10.8 ps on the same port path family as run 032's
worst, ``lsu_desc_tag`` into ``tile_blocked`` of the descriptor table::

    grt: WNS -10.8 ps, TNS -17.4 ps
    grt: 84306 cells, SLVT 19.6%

The global router left 9% of the die above what detailed routing can fill,
up to 140% near (151.6, 115.1) um (run 032: 8.9%, up to 133%). Detailed
routing converged at +3.5 ps. The routed repair's first pass reached +15.6 ps
and then worked through the slew and load limits of the routed nets for 47
rounds, without reaching its 20 ps setup margin; the pins at or over a limit
fell from 6,176 at round 15 to 647 at the last. That is where the 50 minutes
of the stage went, and where the 11,661 cells that it added came from, most of
them buffers (BUFx5 from 1,261 to 5,677, BUFx2 from 11,306 to 14,525). The
two runs' placements differ as a whole after the small netlist change (40,584
synthesized cells against 40,705), so the layout alone does not show why this
one needs more buffering.

.. list-table::
   :header-rows: 1

   * - stage
     - run 032 setup / hold (ps)
     - run 034 setup / hold (ps)
   * - placement
     - +56.5
     - +61.8
   * - clock tree
     - +7.2 / +7.7
     - +28.7 / +8.1
   * - global route
     - -1.0 / +8.6
     - -10.8 / +8.7
   * - detailed route
     - +8.2 / +3.8
     - +3.5 / +9.3
   * - routed repair
     - +19.9 / +6.8
     - +15.6 / +9.3
   * - final, shift mode hold
     - +1.4
     - +9.3
   * - cells after the routed repair
     - 86,266, 12.8% SLVT
     - 95,967, 17.4% SLVT

The final database has no router violation and no wiring fault. The worst
setup paths end at the rotator's ``bank_full`` registers and at the forward
and drain return registers (+15.6 to +17.3 ps). The clock port buffer's input
slew is 79.7 ps at SS, as in run 032. CI now runs its layout steps at 8
threads, the count of this run.

Run 035: sign-off
-----------------

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` at commit e64eb0a, on the
build of run 034. The bank passed in 40 minutes, with every figure equal to
run 033's::

    SIGNOFF PASS tsb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's rule check failed on two markers of one rule, after 59 minutes::

    FAIL  drc          3 of 4 items passed, 3534 s
            fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (221.12, 146.75) in tsb_top, (153.80, 144.86) in tsb_top; stock blocks have none
            note: the deck ran on 337 of the die's 1682 windows; --seed draws others

By then lock, size, structure, design, equiv, bench, coverage, gatesim, rtl,
placement, crossings and mutants had passed at the top. The run was stopped
there, since the top could no longer pass, and its other checks did not finish.

Each marker is the V0 cut at the end of the horizontal bar of pin B of an
``OR2x2_ASAP7_75t_L`` (``_71331_`` on net ``net77102``, ``_69590_`` on
``net77025``), the fault of run 027. The router dropped two vias to M2 onto the
bar at the cut, and their M1 enclosures made the M1 there 54 nm tall, where the
rule wants the cut's 18 nm. The router's own rule set does not hold this rule,
so the flow counted no violation.

Run 036: access keep-outs and sign-off of the top
-------------------------------------------------

Commit 32f8825 lists both pins in ``flow/tsb_top/access_keepouts.txt``, with
an M1 box above and one below each cut. The access stage routed the two nets
again, and both now land on the pin's vertical leg, clear of the cut. No
router violation, and timing unchanged: setup +15.6 ps, hold +9.3 ps in func
and in shift after the final stage. The stage and the final stage took about
5 minutes from run 034's build.

At commit 0c5d89c, with run 035's bank run kept in the build folder (the bank's
inputs did not change), ``make signoff THREADS=14 SIGNOFF_FLAGS=--record``
ran every step but the bank's sign-off: the GDS, the top's whole sign-off and
every project check::

    SIGNOFF PASS tsb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  drc          3 of 3 items passed, 2900 s
    N/A   record       79 figures were written to runs/signoff.csv, not compared
    10 passed, 0 failed

The top took 163 minutes at ``-j 14``. Flat
timing with the eight banks passed every mode and corner::

    flat_timing: func SS setup WNS 15.0 ps, TNS 0.0 ps, 0 endpoints; hold WNS 22.6 ps, TNS 0.0 ps, 0 endpoints
    flat_timing: func FF setup WNS 191.6 ps, TNS 0.0 ps, 0 endpoints; hold WNS 9.3 ps, TNS 0.0 ps, 0 endpoints

.. list-table::
   :header-rows: 1

   * - figure
     - ``tsb_top``, run 033 (release 1.1)
     - ``tsb_top``, run 036 (release 1.2)
   * - setup at SS, sign-off
     - +20.1 ps
     - +13.4 ps
   * - hold at FF, sign-off
     - +0.9 ps
     - +9.35 ps
   * - shift setup at SS
     - +4.06 ns
     - +3.99 ns
   * - flat timing, setup and hold
     - +8.9 ps, +0.6 ps
     - +15.0 ps, +9.3 ps
   * - static IR drop, worse rail
     - 1.235%
     - 1.235%
   * - power at TT on the workload (estimate)
     - 203.7 mW
     - 208.5 mW
   * - synthesized and placed cells
     - 40,697 and 86,266
     - 40,576 and 95,967
   * - top's own cell area
     - 12,336 um2
     - 14,300 um2
   * - clock skew of ``clk`` at SS (check-targets)
     - 30.3 ps
     - 37.8 ps
   * - layout rule markers judged
     - 0, on 337 of 1,682 windows
     - 0, on 337 of 1,682 windows
   * - coverage, lines and branches
     - 100%, 99.51%
     - 100%, 99.51%
   * - mutants caught, all and control
     - 28 of 30, 95%
     - 28 of 30, 95% (the same survivors: 12, 14 and control 103)

The bench's figures equal run 033's at both levels; the new phase prints no
figure of its own. The deepest scan enable buffer chain is 32 at the top and
11 in the bank (``make checks``).

Not run: sign-off with ``--release``, and a second draw of the rule deck's
windows.
