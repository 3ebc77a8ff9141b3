Release 1.1 layout and sign-off
===============================

Runs 031 and 032 lay out the top again, from synthesis, with the RTL of
release 1.1: the backlog and lead rules, safe row-input reads and the mends of
seven faults. The bank partition's RTL and layout inputs are release 1.0's, so
its stages were rebuilt from an empty folder to the same layout. Run 033 is
the whole sign-off of run 032's layout. Both layout runs used the stock
settings of release 1.0's flow; the only change of a layout input was the
top's pin access keep-out list, which named a pin of release 1.0's netlist and
is now empty.

Run 031: first layout of the mends
----------------------------------

Run 031 (RTL of commit c37b5a4 with the lead rule, ``THREADS=8``) closed after
the clock tree (+20.4 ps) but not after global routing. The global router
left 10.5% of the die above what detailed routing can fill, up to 146% near
(174.4, 90.1) um, and the repair at global route found 1,143 failing
endpoints, resized 18,288 cells and still ended at -37.2 ps::

    grt: WNS -37.2 ps, TNS -264.6 ps
    The worst path runs from u_forward_return.head_tile[0] to u_bank7/fwd_valid, with slack -39.801.

Detailed routing needed 26 passes and 40 minutes to reach no violation, and
left -30.2 ps on two families of paths: the rotator's row address into
``s1_line`` (``s0_index[3]`` to ``s1_line[39]``, with 66 ps of clock skew
against it) and the flush into the done-check vector (``flush_tag[1]`` to
``tile_blocked[12]``, -17.1 ps, through the per-tag age compare, the live
vector and the 32-tag prefix OR). The routed repair did not converge. Each
round met timing on its estimated wires, and each reroute of the congested
nets came out between +11.5 and -129.3 ps (-44.9, -3.6, +10.3, -67.0, -1.7,
-34.3, -36.9, +11.5, -13.1, -5.2, -12.9, -3.7, -129.3, -15.1 ps in turn). The
run was stopped after 33 minutes in that stage.

Change
------

The flush tag is loaded only while the flush control is idle and holds from
the check state to the acknowledgement. The descriptor table now registers
``flush_range`` (the tags at or after the flush tag) in the check cycle, so
that the start of the flush reads one register bit a tag, and the compare no
longer sits on the path into ``tile_live`` and ``tile_blocked``. The
assertion ``flush_range_current`` checks at each flush start that the register
equals the compare. It fired in a scratch copy whose register took the
complement (the ``flush`` run stopped at its first flush), and all twelve
bench runs pass with the change (commit dba908a).

Run 032: second layout
----------------------

Run 032 (commit dba908a, ``THREADS=6``) took 12 minutes from synthesis to the
final database. Global routing left 8.9% of the die above 100%, up to 133%
near (239.4, 117.4) um, and detailed routing converged. The two runs' placements
differ as a whole, so the layout alone does not show how much of the gain is
the change and how much the less crowded placement.

.. list-table::
   :header-rows: 1

   * - stage
     - run 031 setup / hold (ps)
     - run 032 setup / hold (ps)
   * - synthesis (estimate)
     - +0.6
     - +3.4
   * - placement
     - +8.3
     - +56.5
   * - clock tree
     - +20.4 / +7.5
     - +7.2 / +7.7
   * - global route
     - -37.2 / +10.3
     - -1.0 / +8.6
   * - detailed route
     - -30.2 / +9.3
     - +8.2 / +3.8
   * - routed repair
     - stopped, not converging
     - +19.9 / +6.8
   * - final, shift mode hold
     - not reached
     - +1.4

Run 032 has 40,705 synthesized cells and 12,041 flops at the top (40,484 in
release 1.0), 86,266 cells after the routed repair with 12.8% SLVT, no router
violation and no wiring fault. The clock port buffer's input slew is 79.7 ps
at SS (release 1.0: 79.2 ps). Flat timing with the eight banks (``make
flat-timing``) passed every mode and corner::

    flat_timing: func SS setup WNS 8.9 ps, TNS 0.0 ps, 0 endpoints; hold WNS 2.5 ps, TNS 0.0 ps, 0 endpoints
    flat_timing: func FF setup WNS 194.1 ps, TNS 0.0 ps, 0 endpoints; hold WNS 0.6 ps, TNS 0.0 ps, 0 endpoints
    flat_timing: func SS inside the design worst setup slack 19.5 ps, u_row_path.u_row_rotator.wr_data[314]$_DFF_P_/QN to u_bank6/wr_data_q[314]$_DFF_P_/D
    flat_timing: func FF port paths worst hold slack 0.6 ps, lsu_query_line[8] to u_forward_return.queue_tag[2][5]$_DFFE_PP_/D

The worst hold is an input port path at FF, 0.6 ps flat and 0.9 ps in the
sign-off's own timing of the top.

Run 033: sign-off
-----------------

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` at commit dba908a, on the
build of run 032, ran the whole sign-off of both levels and every project
check in about three hours (the bank 36 minutes, the top 143 minutes, the
project checks 5 minutes)::

    SIGNOFF PASS tsb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  goals        24 of 24 items passed, 0 s
    N/A   record       79 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tsb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    11 passed, 0 failed

The bank's figures other than the bench's equal run 029's, since its layout
inputs have not changed since release 1.0. The bench's figures changed at
both levels, because the bench has the new phases.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tsb_top``, run 029 (release 1.0)
     - ``tsb_top``, run 033
   * - setup at SS, sign-off
     - +14.4 ps
     - +20.1 ps
   * - hold at FF, sign-off
     - +9.5 ps
     - +0.9 ps
   * - shift setup at SS
     - +4.10 ns
     - +4.06 ns
   * - flat timing, setup and hold
     - +17.4 ps, +10.0 ps
     - +8.9 ps, +0.6 ps
   * - static IR drop, worse rail
     - 1.235%
     - 1.235%
   * - power at TT on the workload (estimate)
     - 206.5 mW
     - 203.7 mW
   * - synthesized and placed cells
     - 40,484 and 90,734
     - 40,697 and 86,266
   * - top's own cell area
     - 13,350 um2
     - 12,336 um2
   * - clock skew at SS, ``clk`` and ``ring_clk`` (check-targets)
     - not restated
     - 30.3 ps and 4.1 ps
   * - layout rule markers judged
     - 0, on 337 of 1,682 windows
     - 0, on 337 of 1,682 windows
   * - coverage, lines and branches
     - 100%, 99.49%
     - 100%, 99.51%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 95%

The rates after a fill that the goals hold are all met: 1,000 rows and lines
per 1,000 cycles for the 2 KB, 512 B and 64 B pitches and back-to-back tiles
at acknowledgement latencies 12 and 13 and for 2-row tiles at one base at 0,
858 lines for those at 12, and 976 and 975 lines for a 2 KB stride under
queries to one bank.

Not run: sign-off with ``--release``, which compares every figure with the
record that this run wrote. The rule deck read the sample of windows that its
default draw gives, and no other draw was made. The top's surviving mutants 14
and 103 (control) are new with this RTL and have no test yet (project
overview, section Open items).
