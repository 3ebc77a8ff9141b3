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
`tsb_bank` (136.080 x 85.860 um, 61.6% routed utilization, 62.0% with the
taps) and the top level `tsb_top` (574.560 x 287.010 um) with eight copies of
the bank. Run 027 rebuilt both from an empty build folder at commit aeb9cca
and ran the whole sign-off of each level with `--record` (run record 027). The
bank passed (SIGNOFF PASS). The top passed every check but one: the rule deck
found one V0.M1.AUX.3 marker, where the router reached a cell pin with an M1
jog across the pin's own cut. Commit a782bf0 adds the top's `access` stage,
which routes that pin again with M1 kept beside the cut. Run 028 built both
levels again at that commit, as CI builds them, and the top's whole sign-off
on that layout passed (SIGNOFF PASS, run record 028), with the bank's run 027
standing for the unchanged bank. Both levels are therefore signed off on the
layout of commit a782bf0, and `signoff/pending` is empty.

Release 1.0 is not made. The next step is the whole sign-off of both levels
with `--record` at one commit (the bench gained the entry check after run
028), then `signoff run --release` at both levels and
`make handoff` from that commit. The open items are listed below.

Figures come from run 027 (commit aeb9cca, layout of e34e0ba) unless the
table names another run. Records of each run are in `runs/`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 0.9375 ns | sign-off: bank +69.9 ps, top +14.4 ps (flow: +59.8 ps, +16.4 ps) | 027 |
| hold at FF | no negative slack | sign-off: bank +0.6 ps, top +9.5 ps (flow: bank +4.2 ps in func and +1.1 ps in shift, top +9.7 ps) | 027 |
| flat timing, both levels together | no negative slack | every path met in func and shift at SS and FF, port paths included: setup +17.4 ps, hold +10.0 ps | 027 |
| ring clock | 10 ns, asynchronous | crossings bounded to one core period and passed by the crossing check; ring tree skew 5.3 ps (check-targets) | 027 |
| scan shift | 100 MHz | 37 chains shift on the routed netlists; shift setup +4.10 ns at the top and +4.34 ns in the bank (sign-off) | 027 |
| sustained tile stores | 1 row and 1 line per cycle | 1,000 rows and 1,000 lines per 1,000 cycles (sign-off goal) | 027, bench `workload` |
| store-to-load forwarding | at most 6 cycles without contention | 6 cycles; 9 with contention; every query within 15 refusals (67 cycles in `stride`) | 027, bench `workload`, `stride` |
| utilization in partitions | 62% | 61.6% routed (62.0% with the taps) | 027 |
| channels between partitions | at most 10 um | 6.048 um | 027 |
| SLVT share | at most 32% of cells | bank 1.6%, top 12.5% | 027 |
| reserved M7 | one third of the tracks | 3,060 of 8,978 tracks (34.1%), no top shape inside | 027 |
| static IR drop | 3% per rail (1.0% bank, 2.0% top) | bank 0.550% VDD, 0.459% VSS; top 1.226% VDD, 1.235% VSS (estimates, typical-only SRAM view) | 027 |
| power at TT on the workload | no limit | 206.5 mW for the engine, 18.93 mW for each bank (estimates) | 027 |
| 64x256 SRAM | none anywhere | none (checked in CI) | `make checks` |
| layout rules | no violation | bank: none of a judged rule on 36 of 126 windows; top: one V0.M1.AUX.3 marker on 337 of 1,682 windows; on run 028 (layout of a782bf0) none on 337 windows | 027, 028 |
| outline | bank at most 11,700 um2, top at most 166,000 um2 | bank 11,684 um2, top 164,904 um2 | 027 |
| bank size | about 36,000 cells | 36,693 placed (31,570 synthesized) | 027 |
| top size | about 28,000 cells | 40,484 synthesized, 90,734 placed | 027 |
| coverage of the RTL over the bench | 90% lines and branches | top 100% lines and 99.49% branches; mutants 28 of 30 at the top (19 of 20 control) and 26 of 30 in the bank (16 of 20 control) | 027 |

## Open items

- The refill loss of design review finding 2: once the L2 has withheld its
  credits until the buffer is full, some streams lose one slot in every few
  cycles (963 rows and lines per 1,000 cycles for a 2 KB stride, 960 to 980
  lines for back-to-back tiles, measured by bench phases that are not yet in
  the bench, section Query wait bound of the design review).
- The top has 40,484 synthesized cells against the plan's 28,000.
- The `clk` port buffer's input slew is 79.2 ps at SS. The flow holds clock
  slew to 60 ps at TT, where the worst pin of the top's trees reads 55.8 ps.
- The top's scan enable buffer chain is 35 deep.
- Mutants 13 and 18 (and 92 of the control draw) survive at the top. In the
  bank, the entry check added after run 027 catches 29 of 30 and 18 of 20 of
  the control draw in a check run alone; 6, 94 and 95 survive and change
  nothing at the ports (verification plan, section Mutants).
- CI takes about an hour and a half against the aim of 30 minutes, most of it
  the top's routed repair.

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
sign-off at both levels and then every project check (outside CI, about two
and a half hours: in run 027 the bank took 23 minutes at `-j 6`, the top 101
minutes at `-j 10` and the project checks 5 minutes). `make signoff
SIGNOFF_FLAGS=--record` also writes the figures to `runs/signoff.csv`, and
`make model` runs the protocol models (needs the Debian package `rumur`). The checks on the routed levels are listed in the verification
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
