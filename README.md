# Clatskanie-TSB

Clatskanie-TSB is the tile store commit engine of a 64-core server processor's
matrix unit. It buffers tile store rows from the matrix unit, translates them
through the core's DTLB, holds them as 64-byte lines in eight line-interleaved
bank partitions and writes them to the L2 in program order, while it answers
store-to-load forwarding queries and L2 snoops. It is built on ASAP7 for
1.0667 GHz, with each bank's lines in nineteen `fakeram7_64x28` SRAMs because
the 64x256 SRAM was withdrawn from the kit: eight copies of one hardened bank
partition (`tsb_bank`) and a top level (`tsb_top`), 152 SRAMs in all.

![Placed top level with the eight banks](runs/tsb_top_place.png)

## Status

The bank partition `tsb_bank` is signed off: a whole `signoff run` of its
routed layout gave SIGNOFF PASS (run 007). The top level `tsb_top` is placed
at full size with eight copies of the bank and its clock tree is built, but it
is not routed: global routing leaves setup 349.5 ps short on the spine
broadcasts to and from the banks, which need register stages in the RTL
(run 005). The design as a whole is therefore **not signed off**. The open
items stand in `signoff/pending` with their figures, and the open review
findings in `doc/design_review.rst`. RTL is not frozen yet.

Figures come from commit 581fde9 (bank sign-off, bench and top placement) and
from the runs named in the table. Records of each run are in `runs/`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 0.9375 ns | bank +66.4 ps (sign-off); top -29.7 ps placed, -349.5 ps at global route | 007, 008, 005 |
| hold at FF | no negative slack | bank +4.6 ps (sign-off); top not routed | 007 |
| ring clock | 10 ns, asynchronous | constrained at the top; not timed on a routed top | |
| scan shift | 100 MHz | bank +4.34 ns setup in shift (sign-off); 37 chains shift in simulation | 007, 003 |
| sustained tile stores | 1 row and 1 line per cycle | 1,000 rows and 1,000 lines per 1,000 cycles | bench `workload` |
| store-to-load forwarding | at most 6 cycles without contention | 6 cycles (9 with contention) | bench `workload` |
| utilization in partitions | 62% | 62% at floorplan, 66.1% routed (open) | 007 |
| channels between partitions | at most 10 um | 6.048 um | floorplan check |
| SLVT share | at most 32% of cells | bank 1.7%, top 21.3% placed | 006, 008 |
| static IR drop | 3% per rail (1.0% bank, 2.0% top) | bank 0.641%; top not run | 007 |
| 64x256 SRAM | none anywhere | none (checked in CI) | `make checks` |
| bank size | about 36,000 cells | 35,809 placed (31,564 synthesized) | 007 |
| top size | about 28,000 cells | 37,838 synthesized, 75,513 placed | 001, 008 |

## Building and testing

You need the installed sign-off command `signoff`, the team's synthesis,
layout, simulation and equivalence tools (named, with their versions, in
`tools/README.rst`), Verilator, OpenROAD, KLayout and tclsh. The test command is

    make ci

which `.ci/run` calls after installing what is missing. It runs the
function checks of `signoff`, builds the run-time kit, synthesizes both levels
at full size, lays them out as far as the flow goes, runs early sign-off on
each level, proves the synthesized netlists equal to the RTL, and runs the
project's own checks. `make signoff` runs every sign-off check at both levels
(outside CI), and `make model` runs the protocol models (needs the Debian
package `rumur`).

## Documents

| document | contents |
|---|---|
| `doc/spec.rst` | specification: behaviour, pipelines, resets, clocking |
| `doc/interface.rst` | ports, registers and the outcome where requests meet |
| `doc/integration.rst` | rules for the blocks around the engine |
| `doc/floorplan.rst` | floorplan, power grid and their derivation |
| `doc/constraints.rst` | clocks, modes, port budgets and exceptions |
| `doc/verification.rst` | testbench runs and what each covers |
| `doc/protocol_models.rst` | Murphi models and what they found |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `runs/runs.rst` | table of runs and a record of each run that decided something |
