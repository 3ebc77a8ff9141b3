Functional ECO of release 1.1
=============================

Run 030 takes release 1.0's routed top through the functional ECO with the
release 1.1 patch (the RTL part of ``eco/tsb_top.patch``, unchanged from a58fe0c to 1c87ccc, where the bench part joined it): the new register
``u_bank_scheduler.drain_backlog``, its path through ``tsb_row_path`` to the
rotator's ``drain_stall``, and the row input's read multiplexers that give
zero past the end of the 6-entry arrays. The banks are not touched. All
stages ran with ``THREADS=6``.

Patch
-----

Synthesis of the patched copy gave 40,368 cells and 12,005 flops (one more
than release 1.0), with an estimated slack of 0.6 ps. The first proof of the
routed netlist against it found 847 points that differ, and the patch was
proved equal in its first round::

    eco_cones: _18104_ takes its 1 loads to the function of _18803_, mending 362 points
    eco_cones: _19276_ takes its 7 loads to the function of _18814_, mending 69 points
    eco_cones: _19278_ takes its 2 loads to the function of _18816_, mending 2 points
    eco_cones: gate net eco_net_29 built as OR2x2_ASAP7_75t_L of _06965_ and _06966_
    eco_cones: 512 points gated with 1 gate nets
    eco_cones: 1 registers and 559 cells to add and 527 pins to move
    eco_proof: Verdict: EQUIVALENT (exit 0), 0 points differ, 0 nets to drive

The three driven nets carry the new stall term into the rotator. The 512 bits
of ``s0_data`` keep their old read multiplexer behind one AND gate each, with
a gate net that is 0 for a read pointer of 6 or 7. Two earlier versions of the
patch step did not get this far. With plain random patterns, every round
matched some nets by value that differ in rare cases (the page compares and
the stall), and the proof still failed after three rounds. Copying those cones
gate by gate converged, but took 6,167 cells. Rebuilding the read multiplexers
from the patched netlist took 1,583 cells. That version routed with 4,591
router DRC violations in the row input and missed setup by 28.6 ps after the
repair.

The register was placed as ``SDFHx1_ASAP7_75t_L``, clocked from the leaf of a
flop with the same root (the ``clk`` port, no clock gate) and linked into
chain 34::

    patch: u_bank_scheduler.drain_backlog$_SDFF_PP0_ clocked from leaf clknet_leaf_48_clk
      of u_row_path.u_flush_control.banks_seen\[5\]$_SDFFE_PP0P_, 0.5 um away, root port:clk
    patch: u_bank_scheduler.drain_backlog$_SDFF_PP0_ linked into the clk chain after
      load_slew47438 and before u_drain_return.bank_register_stage\[2\]$_SDFF_PP0_, 0.0 um longer
    patch: chain scan_in[34] to scan_out[34] on clk, 2986 flops

The patch removes no register.

Timing
------

After the patch, the gate net drove 512 AND gates without a buffer, so setup
on the grid routes was -1,052.9 ps. The repair held to the patch buffered it
and left -40.8 ps on two paths. The first path is the new stall term (six
levels of new gates) into ``bank_full`` and the clock gate enables of the
rotator and the translation sequencer. The second is the rebuilt end of
``s1_line[32]``, whose ``AO332`` sat among its eight inputs, 10 fF of wire
away from the register on each side. Two changes closed them:

- The cells of the paths that still missed (383) were set free for a second
  setup repair. This reached -4.4 ps on the grid routes.
- The placement of new cells now pulls a gate that drives a register's data
  pin as hard to the register as to all of its inputs together. Before this,
  the same run ended at -15.0 ps after detailed routing, all of it on
  ``s1_line[32]``.

.. list-table::
   :header-rows: 1

   * - point
     - setup at SS (ps)
     - hold (ps)
   * - release 1.0, routed
     - +16.4
     - +9.7
   * - patched, on the grid routes
     - -1,052.9
     - +10.4
   * - repair held to the patch, on the grid routes
     - -40.8
     - not timed
   * - late paths set free, on the grid routes
     - -4.2
     - +10.4
   * - after detailed routing (``repair``)
     - +5.5
     - +9.9
   * - finished (``final``), shift mode hold
     - +5.5
     - +11.8
   * - sign-off, func
     - +12.8 (SS)
     - +11.0 (FF)
   * - sign-off, shift
     - +4,077 (SS)
     - +9.5 (FF)
   * - flat timing with the banks, func
     - +6.4 (SS)
     - +10.0 (FF)

The router left no DRC violation or wiring fault. Against release 1.0,
``changes.txt`` counts 774 cells added, 53 removed, 230 resized and 103 moved.
The 53 removed are 14 gates swept by the patch and 39 buffers that the repair
of the late paths took out. These, with the 103 moved cells, are the 156
exceptions of the ``[frozen]`` table. The count of 8,768 nets rerouted is the
number of net entries of the DEF that differ, which is more than the 1,079
nets whose wires the stages took off (623 at the patch and 456 at the repair).

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff run --only logic``
     - PASS: size, structure, equiv, crossings, frozen, rtl (64 of 43,067
       points rest on random cycles)
   * - ``signoff run --only timing``
     - PASS: electrical, parasitics, slack (36 of 36), corners. The audits
       of the constraints in each mode had not ended when this record was
       written, so the run has no verdict here.
   * - ``equiv-eco``
     - PASS in 14 s
   * - ``scan-check-eco``
     - PASS, chain 34 of 2,986 flops
   * - ``reset-x-eco``
     - PASS on the RTL and the netlist, 2,176 port checks each
   * - ``check-targets-eco``, ``check-pins-eco``, ``layout-check-eco``
     - PASS
   * - ``flat-timing-eco``
     - PASS in both modes at SS and FF

The scan shift was also given release 1.0's chain list, and it failed on the
count (12,005 scan flops against 12,004 listed). A list with the lengths of
chains 33 and 34 swapped failed the shift of both chains.

Refill rates
------------

The bench part of the patch raises the refill checks of the ``stride`` run to
the rates of the specification. Release 1.0's column is release 1.0's bench on
release 1.0's RTL (ECO bench helper's run on b8d4703), the patched column is
the sign-off bench of ``signoff/tsb_top_eco.toml`` on the patched copy of
1c87ccc (``--only lock,design,bench``), in rows and lines per 1,000 cycles:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - ``refill2k_ack12``
     - 1000, 1000
     - 1000, 1000
   * - ``refill2k_ack13``
     - 963, 963
     - 1000, 1000
   * - ``refill512`` and ``refill64``, A = 12 and 13
     - 1000
     - 1000
   * - ``refill_tiles_ack12``
     - 980, 980
     - 1000, 1000
   * - ``refill_tiles_ack13``
     - 960, 960
     - 1000, 1000
   * - ``refill2k_ack12_contended``, ``refill2k_ack13_contended``
     - not run
     - 902, 975
   * - ``refill_short_ack0``, ``refill_short_ack12``
     - not run
     - 941, 941 and 860, 858
   * - ``short_tiles`` (2-row tiles at one base, no fill, A = 0)
     - 940, 940
     - 940, 940 (fails the check of 1,000)

The workload keeps 1,000 rows and 1,000 lines with 6-cycle forwarding (9 with
contention). The ``stride`` run fails one check on both RTLs: 2-row tiles at
one base without a fill at A = 0 give 940 against the 1,000 that section
Throughput of the specification states for such tiles up to A = 7. The other
11 runs pass. The cause is not traced yet. With release 1.0's RTL and the
raised bounds, the drain gap check fails in ``refill2k_ack13`` with a lost
drain cycle every 27 cycles (K + 1 at A = 13).

The routed layout is in ``runs/tsb_top_eco_route.png``.

The abstract views (LEF, Liberty at SS, TT and FF, one layout session per
corner as for the release) took 1 minute at ``THREADS=2``, and
``make handoff-eco`` then wrote the ECO'd top's views to
``build/handoff/tsb_top_eco`` beside release 1.0's, with a manifest that names
commit f06a2dc and a clean tree.

Sign-off without the function group
-----------------------------------

``signoff run signoff/tsb_top_eco.toml -j 6 --only
logic,timing,layout,decks,project`` on the ECO'd top of f06a2dc took 93
minutes and passed 23 checks, among them frozen (156 listed exceptions),
equiv, rtl, crossings, slack (36 of 36), clocks, electrical, sdc, grid, ir,
power, routing, placement, lvs and drc::

    PASS  slack        36 of 36 items passed, 2901 s
    PASS  drc          3 of 3 items passed, 4016 s
            note: the deck ran on 337 of the die's 1682 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 4281 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail tsb_bank: no run of its own has judged this GDS; see 'signoff help levels'
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tsb_top_eco: run once with --record, and commit it
    SIGNOFF FAIL tsb_top_eco (not signed off): 23 passed; failed: levels, goals, record

Three checks failed for reasons of the run rather than the layout. levels
wants the bank's own sign-off run in the same build folder, which ``make
signoff`` runs first and this folder did not hold. goals and record want the
bench's figures and a ``runs/signoff.csv`` row, which only a whole run with
``--record`` gives. Setup slack was +12.8 ps at SS and hold +9.5 ps (shift at
FF), as the timing run gave. The power figure was 55.5 mW and the static drop
0.82%, against 206.5 mW and 1.226% for release 1.0's top in run 029. The
cause of that difference was not looked into, so neither figure of this run
is taken as the ECO'd top's.

What was not run: the whole sign-off of the ECO'd top with its function
checks, which fail on the 2-row tile miss (``signoff/pending``), and the
release 1.1 run with ``--release`` and ``--record``.
