# Clatskanie-TSB

Clatskanie-TSB is the tile store commit engine of a 64-core server processor's
matrix unit. It buffers tile store rows from the matrix unit, translates them
through the core's DTLB, holds them as 64-byte lines in eight line-interleaved
bank partitions and writes them to the L2 in program order, while it answers
store-to-load forwarding queries and L2 snoops. It is built on ASAP7 for
1.0667 GHz, with each bank's lines in nineteen `fakeram7_64x28` SRAMs because
the 64x256 SRAM was withdrawn from the kit: eight copies of one hardened bank
partition (`tsb_bank`) and a top level (`tsb_top`), 152 SRAMs in all.

![Routed top level with the eight banks](runs/tsb_top_route.png)

## Status

Both levels are routed at full size and streamed to GDS: the bank partition
`tsb_bank` and the top level `tsb_top` with eight copies of the bank. Run 026
is the layout of both levels at commit 2915b79, with the bank grown to
136.080 x 85.860 um so that its routed utilization meets the specification's
62% (61.6% routed, 62.0% with the taps), and the die grown to 574.560 x
287.010 um by the 2:1 derivation. The top closes at that size after the
spine paths were restructured in the RTL (run record 023), and the RTL now
bounds a forwarding query's wait (section Bank port scheduling of the
specification) and drains unaligned tiles at one line per cycle (run record
024). 

The design is not signed off at this commit. The last whole `signoff run`
that passed at both levels is run 020, on the smaller bank and the RTL
before these changes. At the larger bank, run 025 passed every check of the
bank's whole sign-off but the record check, which holds the figures to those
that run 020 recorded, so they must be recorded again; the bank's M6 offset
then moved to lower its IR drop, and only the IR check was run again. The
top has not had a whole sign-off at the larger die. The next step is `make
signoff SIGNOFF_FLAGS=--record` from a clean checkout, about four hours, and
then release 1.0. `signoff/pending` is empty, and the open review findings
are listed in `doc/design_review.rst`.

Figures come from run 026 (commit 2915b79) unless the table names another
run. Records of each run are in `runs/`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 0.9375 ns | bank +60.0 ps, top +15.8 ps (flow, three corners); last sign-off: bank +83.1 ps, top +8.5 ps | 026; 025, 020 |
| hold at FF | no negative slack | bank +4.3 ps in func, +1.1 ps in shift, top +8.0 ps (flow); last sign-off: bank +3.6 ps, top +9.1 ps | 026; 025, 020 |
| flat timing, both levels together | no negative slack | every path met in func and shift at SS and FF, port paths included: setup +15.6 ps, hold +7.3 ps | 026 |
| ring clock | 10 ns, asynchronous | crossings bounded to one core period and passed by the crossing check; ring tree skew 2.2 ps | 013, 014 |
| scan shift | 100 MHz | 37 chains shift on the routed netlists; top +3.67 ns setup in shift (flat); bank +4.34 ns in shift (sign-off, run 013) | 026 |
| sustained tile stores | 1 row and 1 line per cycle | 1,000 rows and 1,000 lines per 1,000 cycles | bench `workload`, commit 2915b79 |
| store-to-load forwarding | at most 6 cycles without contention | 6 cycles; 9 with contention; every query within 15 refusals (67 cycles in `stride`) | bench `workload`, `stride` |
| utilization in partitions | 62% | 61.6% routed (62.0% with the taps) | 026 |
| channels between partitions | at most 10 um | 6.048 um | 026 |
| SLVT share | at most 32% of cells | bank 1.6%, top 11.3% | 026 |
| reserved M7 | one third of the tracks | 3,060 of 8,978 tracks (34.1%), no top shape inside | 026 |
| static IR drop | 3% per rail (1.0% bank, 2.0% top) | bank 0.550% (IR check alone); top 1.40% (run 020, smaller die) | 025, 020 |
| 64x256 SRAM | none anywhere | none (checked in CI) | `make checks` |
| layout rules | no violation | bank: none of a judged rule on 36 of 126 windows (run 025, before the M6 offset change); top: run 020 only | 025, 020 |
| outline | bank at most 11,700 um2, top at most 166,000 um2 | bank 11,684 um2, top 164,904 um2 | 026 |
| bank size | about 36,000 cells | 36,692 placed (31,589 synthesized) | 026 |
| top size | about 28,000 cells | 40,492 synthesized, 88,192 placed | 026 |
| coverage of the RTL over the bench | 90% lines and branches | top 100% lines and 99.49% branches; mutants 27 of 30 caught (90%) and 95% of control, 28 of 30 with the drain slot check of commit 873e1ba | CI function step on 677c362 and 873e1ba |

## Building and testing

You need the installed sign-off command `signoff`, the team's synthesis,
layout, simulation and equivalence tools (named, with their versions, in
`tools/README.rst`), Verilator, OpenROAD, KLayout and tclsh. The test command is

    make ci

which `.ci/run` calls after installing what is missing. It runs the
function checks of `signoff` with coverage, builds the run-time kit,
synthesizes both levels at full size, lays them out through detailed routing
and the routed repair, holds the routed figures to `signoff/pending`, times the
top flat with its banks, runs early sign-off on each level, proves the routed
netlists equal to the RTL, and shifts every scan chain and runs the reset test
on the routed netlists. `make signoff` streams both GDS, runs the whole
sign-off at both levels and then every project check (outside CI, about
four hours at `-j 4`: the top's run 015 took 2 hours 41 minutes at `-j 4`, and run 020 2 hours 44 minutes at `-j 8`),
and `make signoff SIGNOFF_FLAGS=--record` also writes the figures to `runs/signoff.csv`, and `make model` runs the protocol models (needs the Debian package
`rumur`). The checks on the routed levels are listed in the verification
plan, section Checks on the routed levels. `make handoff` writes the views
for chip integration (GDS, database, DEF, LEF, Liberty at SS, TT and FF,
netlists, SPEF and SDC) of both routed levels to `build/handoff`, as the
integration notes describe, and the pin orders of both levels are kept in
`pins/`.

## Documents

| document | contents |
|---|---|
| `doc/spec.rst` | specification: behaviour, pipelines, resets, clocking |
| `doc/interface.rst` | ports, registers and the outcome where requests meet |
| `doc/integration.rst` | outline, pins, supply, clocks, port budgets, resets, rules for the blocks around the engine, scan, power, kit set-up and hand-off views |
| `doc/floorplan.rst` | floorplan, power grid and their derivation |
| `doc/constraints.rst` | clocks, modes, port budgets and exceptions |
| `doc/verification.rst` | testbench runs and what each covers |
| `doc/protocol_models.rst` | Murphi models and what they found |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `runs/runs.rst` | table of runs and a record of each run that decided something |
