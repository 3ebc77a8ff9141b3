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
`tsb_bank` and the top level `tsb_top` with eight copies of the bank. The bank
is signed off: a whole `signoff run` of its routed layout gave SIGNOFF PASS on
the current RTL (runs 011, 013 and 014). The top's whole `signoff run` (run
015, on the layout of run 014) passed 28 checks, timing, clocks, IR drop,
electrical, LVS, equivalence, gate-level simulation and mutants among them,
and failed one: the layout rule deck found 2,034 markers in two rules, all in
supply vias of the power grid (V6 spacing in the top's M6 to M9 stacks, and
M4 pads of an even multiple of the minimum width in the bank's SRAM supply
vias). The design as a whole is therefore **not signed off**. A scratch
layout (layout 018 in run record 015) cleared the V6 markers and met timing
in the flow (top +4.1 ps, bank +56.9 ps), but left the 247 M4 markers, whose
source is still open; it is not landed and has no whole sign-off run. The bank's routed utilization (66.2%) misses the 62% target; two larger
partitions were tried (layouts 016 and 017) and missed top timing. The RTL is
frozen at commit 7f68541, with later changes that the top's sign-off called
for (run record 012). The open items stand in `signoff/pending` with their
figures, and the open review findings in `doc/design_review.rst`.

Figures come from runs 014 and 015 (commit 116ab61 for the top's layout, the
RTL and the flow; the bank's layout is that of run 011) and from the runs
named in the table. Records of each run are in `runs/`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 0.9375 ns | bank +66.3 ps (sign-off); top +15.6 ps (sign-off) | 013, 015 |
| hold at FF | no negative slack | bank +9.4 ps (sign-off); top +3.9 ps (sign-off) | 013, 015 |
| flat timing, both levels together | no negative slack | every path between registers met in func and shift at SS and FF; port paths to -3.9 ps of hold, judged at the top | 014 |
| ring clock | 10 ns, asynchronous | crossings bounded to one core period and passed by the crossing check; ring tree skew 2.2 ps | 013, 014 |
| scan shift | 100 MHz | bank +4.34 ns setup in shift (sign-off); top +3.65 ns flat; 37 chains shift on the routed netlists | 013, 014 |
| sustained tile stores | 1 row and 1 line per cycle | 1,000 rows and 1,000 lines per 1,000 cycles | bench `workload` |
| store-to-load forwarding | at most 6 cycles without contention | 6 cycles (9 with contention) | bench `workload` |
| utilization in partitions | 62% | 62% at floorplan, 66.2% routed (open) | 013 |
| channels between partitions | at most 10 um | 6.048 um | 014 |
| SLVT share | at most 32% of cells | bank 1.8%, top 15.2% | 014 |
| reserved M7 | one third of the tracks | 2,958 of 8,735 tracks (33.9%), no top shape inside | 014 |
| static IR drop | 3% per rail (1.0% bank, 2.0% top) | bank 0.641%, top 1.26% (sign-off) | 013, 015 |
| 64x256 SRAM | none anywhere | none (checked in CI) | `make checks` |
| layout rules | no violation | bank: none on the windows drawn; top: 2,034 markers in supply vias (open) | 013, 015 |
| bank size | about 36,000 cells | 36,519 placed (31,570 synthesized) | 013 |
| top size | about 28,000 cells | 38,610 synthesized, 85,211 placed | 014 |
| coverage of the RTL over the bench | 90% lines and branches | top 100% and 99.45%, bank 100% and 100% | 013 |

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
four hours at `-j 4`: the top's run 015 took 2 hours 41 minutes), and `make model` runs the protocol models (needs the Debian package
`rumur`). The checks on the routed levels are listed in the verification
plan, section Checks on the routed levels.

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
