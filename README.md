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
`tsb_bank` and the top level `tsb_top` with eight copies of the bank. Run 019
rebuilt both levels with the supply vias kept within the layout rules (commit
37b4a53), and run 020 is the whole `signoff run` of that layout at both
levels, which gave SIGNOFF PASS at both: the bank with 27 checks passed
and the top with 29, its layout rule deck without a marker of a judged rule
on the windows drawn. The design is signed off by `signoff` at both levels,
with one target that the command does not judge still open. The bank's routed utilization (66.2%) misses the 62%
target, which `signoff` does not judge; two larger partitions were tried
(layouts 016 and 017 in run record 015) and missed top timing, and clock
gates inferred in synthesis brought it only to 65.1% (run record 019). The
RTL is frozen at commit 7f68541, with later changes that the top's sign-off
called for (run record 012). The open items stand in `signoff/pending` with
their figures, and the open review findings in `doc/design_review.rst`.

Figures come from runs 019 and 020 (commit 37b4a53 for both layouts, the RTL
and the flow) and from the runs named in the table. Records of each run are
in `runs/`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 0.9375 ns | bank +66.3 ps (sign-off); top +8.5 ps (sign-off) | 020 |
| hold at FF | no negative slack | bank +9.4 ps (sign-off); top +9.1 ps in func, +7.3 ps in shift (sign-off) | 020 |
| flat timing, both levels together | no negative slack | every path met in func and shift at SS and FF, port paths included: setup +3.6 ps, hold +8.7 ps | 021 |
| ring clock | 10 ns, asynchronous | crossings bounded to one core period and passed by the crossing check; ring tree skew 2.2 ps | 013, 014 |
| scan shift | 100 MHz | bank +4.34 ns setup in shift (sign-off); top +3.65 ns flat; 37 chains shift on the routed netlists | 013, 014 |
| sustained tile stores | 1 row and 1 line per cycle | 1,000 rows and 1,000 lines per 1,000 cycles | bench `workload` |
| store-to-load forwarding | at most 6 cycles without contention | 6 cycles (9 with contention) | bench `workload` |
| utilization in partitions | 62% | 62% at floorplan, 66.2% routed (open) | 019 |
| channels between partitions | at most 10 um | 6.048 um | 019 |
| SLVT share | at most 32% of cells | bank 1.8%, top 15.4% | 019 |
| reserved M7 | one third of the tracks | 2,958 of 8,735 tracks (33.9%), no top shape inside | 019 |
| static IR drop | 3% per rail (1.0% bank, 2.0% top) | bank 0.654%, top 1.40% (sign-off) | 020 |
| 64x256 SRAM | none anywhere | none (checked in CI) | `make checks` |
| layout rules | no violation | none of a judged rule on the windows drawn: bank 36 of 126 (and three more draws of 36), top 314 of 1,568 (sign-off) | 020 |
| bank size | about 36,000 cells | 36,519 placed (31,570 synthesized) | 020 |
| top size | about 28,000 cells | 38,602 synthesized, 83,730 placed | 020 |
| coverage of the RTL over the bench | 90% lines and branches | top 100% and 99.45%, bank 100% and 100% | 020 |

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
four hours at `-j 4`: the top's run 015 took 2 hours 41 minutes at `-j 4`, and run 020 2 hours 44 minutes at `-j 8`), and `make model` runs the protocol models (needs the Debian package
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
