Whole top sign-off, and three scratch layouts after it
=======================================================

Run 015 is the first whole ``signoff run signoff/tsb_top.toml`` (with
``-j 4 --record``) that ran to its verdict. It read the layout of run 014
(commit 116ab61 for the top's layout, the RTL and the flow; the bank's layout
of run 011) and the bank's sign-off run of the same GDS and RTL. It took
9,669 s, most of it in the layout rule deck (about 26 minutes on 314 windows)
and the clock and mutant checks.

Verdict
-------

``SIGNOFF FAIL tsb_top (not signed off): 28 passed; failed: drc``. Every
other check passed, among them lock, size, structure, design, rtl, equiv,
bench, coverage, crossings, placement, gatesim (24 of 24), mutants, lvs,
power, electrical, parasitics, slack (36 of 36), corners, grid, macros,
clocks (16 of 16), exceptions, constrained, sdc and ir. The pending rows
``tsb_top:gatesim`` and ``tsb_top:record`` were taken out before the run;
the run wrote the top's figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure (run 015)
     - value
   * - setup slack, func, SS / TT / FF
     - +15.6 / +142.0 / +193.4 ps
   * - hold slack, func, SS / TT / FF
     - +9.8 / +5.9 / +3.9 ps (the same in shift)
   * - clock latency at SS, skew, port skew
     - 481.9 ps, 26.8 ps, 13.6 ps
   * - clock slew at the clock pins (sign-off's figure)
     - 39.5 ps
   * - static IR drop, top
     - 8.84 mV, 1.26% (the top's share is 2.0%; the bank's run read 0.641%)
   * - power at TT, with eight banks of 18.83 mW each
     - 201.9 mW
   * - placed cells at the top, cells of all levels
     - 85,211, 291,107
   * - mutants, all and control
     - 93.3%, 95.0%
   * - line and branch coverage
     - 100%, 99.45%

The rule deck's excerpt::

    FAIL  drc          3 of 5 items passed, 6083 s
          fail rule/M4.W.3: 247 of 'M4 vertical width may not be an even integer
            multiple of its minimum width' at (550.26, 249.53) in tsb_top ...
          fail rule/V6.S.1-2-3: 1787 of 'Min. spacing between V6 : 45nm' at
            (209.87, 120.17) in tsb_top ...
          note: the deck ran on 314 of the die's 1568 windows

Diagnosis
~~~~~~~~~

Both rules fail only in supply vias that the grid generator makes:

- V6.S.1-2-3: the top's M6 to M9 stacks (over the spine's M6 straps and over
  the banks' M6 pins) took the wide M6-M7 via rule, whose 288 nm cuts stand
  34 nm apart across the strap (pitch 0.322 um); the rule wants 45 nm. The
  ``-cut_pitch`` of the stack set only the pitch along the strap.
- M4.W.3: each marker is an M4 shape 96 nm high, four times the 24 nm
  minimum width, which the rule forbids (an even multiple). All 247 lie over
  the banks' SRAM columns. The bank's M4-M5 vias onto the SRAMs' M4 supply
  bars have two rows of cuts, which leaves such pads, and were taken for the
  source; layout 018 below shows that they are not the whole of it. The bank's own sign-off passed its rule deck on the
  windows that it drew, which did not fall on these pads.

Scratch layouts after run 015
-----------------------------

Three layouts were built in a scratch build folder from the same RTL, none of
them landed:

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - bank
     - top
   * - 016
     - bank 136.512 x 86.400 um (from 132.192 x 82.080), so that the routed
       bank meets the 62% utilization; die 576.288 x 288.090 um
     - 61.1% utilization, setup +73.6 ps, hold +9.6 ps
     - setup -78.6 ps routed, -35.4 ps after the routed repair, -33.0 ps
       after a second repair at high effort; 1 wiring fault, cured by
       finishing the route
   * - 017
     - bank 132.192 x 88.560 um and a spine of 333 rows (from 381), which
       keeps the die at 559.008 x 279.450 um
     - 61.4% utilization by area; setup +61.7 ps, hold +10.0 ps
     - global route overflowed (155 edges, 366 tracks in incremental
       routing); setup -70.8 ps at global route and -72.0 ps routed; stopped
       in the repair
   * - 018
     - the layout of run 014 with the two supply via changes: one row of cuts
       in the bank's M4-M5 macro vias (``-max_rows 1``), and the wide via
       rules left out of the top's M6 to M9 stacks (``-dont_use_vias``)
     - setup +56.9 ps, hold +8.7 ps, 0 router violations
     - setup +4.1 ps, hold +9.6 ps (flow, three corners) after the routed
       repair; 0 router violations, 0 wiring faults, 0 unconnected supply pins

The worst paths of 016 (``report_failing_paths`` on its final database) run
from the row rotator's first-stage line register to the forwarding return's
head registers and to the far banks' ``fwd_valid`` (184 to 469 um, the wire
to ``head_tile`` 1.84 times the distance), and from the row input's head tag
to the rotator's first stage (685 ps of logic). The wider die lengthens the
first; 017's narrower spine crowds the routes. The bank size that meets
utilization therefore needs either a change of those paths or a floorplan
that keeps the spine's tracks, and is left open.

Layout 018 was first built with the thread counts 6 (bank) and 9 (top), and
then again with the flow's default of 4 in a new build folder that held
only the kit and the two synthesized netlists: every stage's figures came out
the same (top -6.3 ps after the tree, -83.7 ps at global
route, -80.0 ps routed, +5.9 ps after the routed repair, +4.1 ps final; bank
+56.9 ps, hold +8.7 ps).

``signoff run signoff/tsb_bank.toml --only drc`` on layout 018's bank::

    PASS  drc          3 of 3 items passed, 587 s
          note: the deck ran on 36 of the die's 126 windows; --seed draws others

The same run on the top of layout 018 (3,370 s, the same 314 windows)::

    FAIL  drc          3 of 4 items passed, 3370 s
          fail rule/M4.W.3: 247 of 'M4 vertical width may not be an even integer
            multiple of its minimum width' at (550.26, 249.53) in tsb_top ...

The V6 spacing markers are gone, so the stacks without the wide via rule cure
that rule. The 247 M4.W.3 markers stand at the same places as in run 015, so
the one-row macro vias did not cure them, and the diagnosis above of their
source is not confirmed: they lie over the SRAM columns, where the deck takes
the SRAMs, which have no layout, as their LEF pins, and their source is still
to be found. Layout 018 is not landed: with it, neither level's layout would have
a whole sign-off run, and the bank's SIGNOFF PASS stands on run 011's layout.
The next step is to land both via changes and run the whole sign-off at both
levels on them.
