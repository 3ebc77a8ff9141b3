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

Release 1.0 is commit cce3e7d. Both levels are routed at full size and
streamed to GDS: the bank partition `tsb_bank` (136.080 x 85.860 um, 61.6%
routed utilization, 62.0% with the taps) and the top level `tsb_top` (574.560
x 287.010 um) with eight copies of the bank. At that commit, run 029 ran
`make signoff SIGNOFF_FLAGS=--release`: the whole sign-off of each level with
the release bars gave SIGNOFF PASS at both (`tsb_bank` 29 checks passed,
`tsb_top` 30), each figure matched `runs/signoff.csv`, and every project check
passed (11 passed, 0 failed, run record 029). `signoff/pending` lists
nothing of either level, and nothing of the specification's targets is open
for release 1.0. Its rows belong to the ECO'd top of release 1.1.

Figures come from run 029 (commit cce3e7d, the layout of a782bf0, which no
later commit changes) unless the table names another run. Records of each run
are in `runs/`.

Release 1.1 is in progress and not signed off. It removes the refill loss of
release 1.0 by a functional ECO on release 1.0's routed top: the drain goes
ahead of the write while at least 32 committed lines wait or some bank is full
(specification, section Bank port scheduling). The specification, its review,
the slot and protocol models, the RTL and bench patch in `eco/` and the
scripted ECO stage are on main, and the section Release 1.1 below says what
is open.

## Release 1.0

- Commit: cce3e7d3847245e3fe5804e0608d54634ae39bfb.
- Signed off: `signoff run --release` at both levels, SIGNOFF PASS (run 029);
  the same run's project checks (flat timing, targets, scan shift, reset X
  test, equivalence of the routed netlists, pin orders) passed.
- Handed off, for `tsb_bank` and `tsb_top` each, into `build/handoff/LEVEL/`
  with a manifest that names each file, the target that made it and the
  commit: GDS merged with the kit's cells (the top with its eight bank
  copies), the routed database and its DEF, the LEF abstract (with the M7
  reservation at the top), Liberty timing views at SS, TT and FF, the final
  netlist with and without the physical-only cells, SPEF (one extraction
  serves all three corners) and the SDC of each mode as the sign-off reads it.
  The integration notes say how to use them; the kit memory-set script is
  `flow/kit/make_platform.tcl`, which `make kit` runs (integration notes,
  section Kit memory set).
- To rebuild: check out the commit and run `make handoff` (39 minutes at
  `THREADS=6` from an empty build folder in run 029, most of it the top's
  routed repair), then `make signoff SIGNOFF_FLAGS=--release` (132 minutes at
  `THREADS=10` in run 029). Run 029's build from an empty folder gave every
  hand-off file byte for byte as the release run's, the GDS files but for
  their time stamps (no difference of geometry).

## Release 1.1 (in progress)

- The change: the backlog rule of the specification (sections Throughput and
  Bank port scheduling), reviewed in the design review (section Drain backlog
  priority, two moderate and two minor findings, each answered in the
  specification), added to the pipeline model and worked by the slot model
  (`make rates`; protocol models, section Slot model). Uncontended forwarding
  stays at 6 cycles, the query bound at 15 refusals and 69 cycles, and the
  sustained workload at 1,000 rows and 1,000 lines per 1,000 cycles.
- The patch: `eco/tsb_top.patch` changes the top alone (one new register,
  `u_bank_scheduler.drain_backlog`, and the rotator's drain yield) and raises
  the bench's refill checks to the specification's rates (`eco/README.rst`).
  The banks are not touched.
- The ECO: `make eco` applies the patch to a copy, synthesizes it, proves a
  netlist patch of release 1.0's routed top equal to it, places and routes only
  what changed, repairs, fills and writes the views (`doc/eco.rst`). Its
  sign-off configuration is `signoff/tsb_top_eco.toml`, and `make signoff`
  runs it and the project's checks on the ECO'd top after the two levels of
  release 1.0.
- Bench on the patched RTL (sign-off bench of `signoff/tsb_top_eco.toml` on
  the patch of commit 1c87ccc, 11 of 12 runs pass): the refill phases give
  1,000 rows and 1,000 lines per 1,000 cycles after a fill for the 2 KB, 512 B
  and 64 B pitches and for back-to-back tiles at acknowledgement latencies 12
  and 13, where release 1.0 gives 963 (2 KB at 13) and 980 and 960
  (back-to-back tiles). The `stride` run fails one check: 2-row tiles at one
  base without a fill at latency 0 give 940 rows and lines per 1,000 cycles
  against the 1,000 that the specification states, on release 1.0's RTL as on
  the patched one.
- The ECO'd top (run record 030, with the routed picture
  `runs/tsb_top_eco_route.png`): one register added with its scan flop, clock
  leaf and place in chain 34, 774 cells added, 53 removed, 230 resized and 103
  moved against release 1.0, 1,079 nets whose wires the stages took off. The
  netlist patch is proved equal to the patched netlist, and the routed netlist
  to the patched RTL. Setup +5.5 ps and hold +9.9 ps in the flow, sign-off
  slack +12.8 ps at SS and +9.5 ps at FF, flat timing with the eight banks
  +6.4 ps and +10.0 ps. Its sign-off without the function group passed 23
  checks (frozen with 156 listed exceptions, equiv, rtl, timing, grid, IR,
  routing, LVS and the rule deck's sample among them); levels, goals and
  record failed for reasons of the run (no bank run in that folder, no bench
  figures, no `--record` row). The project's checks on the ECO'd top passed:
  equivalence, scan shift through all 37 chains, reset X, targets, pin orders
  and the layout check.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 0.9375 ns | sign-off: bank +69.9 ps, top +14.4 ps (flow: +59.8 ps, +16.4 ps) | 029 |
| hold at FF | no negative slack | sign-off: bank +0.6 ps, top +9.5 ps (flow: bank +4.2 ps in func and +1.1 ps in shift, top +9.7 ps) | 029 |
| flat timing, both levels together | no negative slack | every path met in func and shift at SS and FF, port paths included: setup +17.4 ps, hold +10.0 ps | 029 |
| ring clock | 10 ns, asynchronous | crossings bounded to one core period and passed by the crossing check; ring tree skew 5.3 ps (check-targets) | 029 |
| scan shift | 100 MHz | 37 chains shift on the routed netlists; shift setup +4.10 ns at the top and +4.34 ns in the bank (sign-off) | 029 |
| sustained tile stores | 1 row and 1 line per cycle | 1,000 rows and 1,000 lines per 1,000 cycles (sign-off goal) | 029, bench `workload` |
| store-to-load forwarding | at most 6 cycles without contention | 6 cycles; 9 with contention; every query within 15 refusals (67 cycles in `stride`) | 029, bench `workload`, `stride` |
| utilization in partitions | 62% | 61.6% routed (62.0% with the taps) | 029 |
| channels between partitions | at most 10 um | 6.048 um | 029 |
| SLVT share | at most 32% of cells | bank 1.6%, top 12.5% | 029 |
| reserved M7 | one third of the tracks | 3,060 of 8,978 tracks (34.1%), no top shape inside | 029 |
| static IR drop | 3% per rail (1.0% bank, 2.0% top) | bank 0.550% VDD, 0.459% VSS; top 1.226% VDD, 1.235% VSS (estimates, typical-only SRAM view) | 029 |
| power at TT on the workload | no limit | 206.5 mW for the engine, 18.93 mW for each bank (estimates) | 029 |
| 64x256 SRAM | none anywhere | none (checked in CI) | `make checks` |
| layout rules | no violation | no marker of a judged rule: bank on 36 of 126 windows, top on 337 of 1,682 windows (the deck's sample) | 029 |
| outline | bank at most 11,700 um2, top at most 166,000 um2 | bank 11,684 um2, top 164,904 um2 | 029 |
| bank size | about 36,000 cells | 36,693 placed (31,570 synthesized) | 029 |
| top size | about 28,000 cells | 40,484 synthesized, 90,734 placed | 029 |
| coverage of the RTL over the bench | 90% lines and branches | top 100% lines and 99.49% branches; bank 100% and 100%; mutants 28 of 30 at the top (19 of 20 control) and 29 of 30 in the bank (18 of 20 control) | 029 |

## Open items

Of these, only the last two of the release 1.1 items fail a check (of the ECO'd
top, which is not yet signed off). The others are weaknesses or follow-up
work, each with its figure.

- Release 1.0 keeps the rates of the specification's section Throughput after
  a fill, below one line per cycle for some streams: 963 rows and lines per
  1,000 cycles for a 2 KB stride at acknowledgement latency 13 (1,000 at 12),
  980 and 960 for back-to-back tiles at 12 and 13, and 1,000 for 512 B and
  for 64 B tiles at one base. Over latencies 1 to 22 the lowest measured are
  933 (2 KB) and 940 (back-to-back tiles). The `stride` run checks these
  rates. Release 1.1 removes the loss for those streams.
- Release 1.1: 2-row tiles at one base give 940 rows and lines per 1,000
  cycles without a fill at acknowledgement latency 0, against the 1,000 that
  the specification states, with and without the patch. The check stays in
  the ECO's bench as a miss. After a fill, the specification states 941 at
  latency 0 and 858 at 12 for such tiles, a loss of scheduling that two tried
  rules did not remove at an acceptable cost (design review, section Drain
  backlog priority).
- Release 1.1 is not signed off. The whole sign-off of the ECO'd top with
  its function checks and `--release` has not been run, and CI runs the ECO stage with its early sign-off and checks but
  not the function checks on the patched RTL, which the 2-row miss above
  fails. `make handoff-eco` writes its views beside release 1.0's (run record
  030).
- The rule deck reads a sample of the windows (36 of the bank's 126 and 337
  of the top's 1,682). Four more draws at the top and six at the bank found
  no marker either (run record 029), but the draws may overlap, and a window
  that no draw read may hold one like that of run 027.
- The bank's hold slack at FF is +0.6 ps at sign-off, with little margin for
  a different extraction.
- The top has 40,484 synthesized cells against the plan's 28,000.
- The `clk` port buffer's input slew is 79.2 ps at SS. The flow holds clock
  slew to 60 ps at TT, where the worst pin of the top's trees reads 55.8 ps.
- The top's scan enable buffer chain is 35 deep.
- Mutant 13 survives at the top (verification plan, section Mutants, argues
  that it shows at no port, without a proof), and 6 (and 94 and 95 of the
  control draw) in the bank, which change nothing at the ports. New checks in
  `ring` and `translate` catch the top's mutants 18 and 92: with them the
  top's draw catches 29 of 30 and 20 of 20 in control logic (mutants check
  on the bench of commit 99aaf1e), against 28 and 19 in run 029.
- The layout scripts of release 1.0 call two of the layout tool's own
  commands (the routed repair and the route finish in `flow/common/` and
  `flow/tsb_top/eco.tcl`) outside `tools/`. They stay, because release 1.0's
  scripts stay as they are.
- CI takes a little over an hour, with the function checks beside the
  layout: rehearsals of `.ci/run` from an empty build folder with an empty
  HOME took 58.7 minutes at commit 496a79b and 55.9 minutes at ee31c8d (17
  passed, 0 failed each), against 99.6 minutes before. The ECO's six steps,
  added after those rehearsals, took 12.5 minutes more in the second
  rehearsal's folder (`make ci-eco` at 16eb2c3, 6 passed, 0 failed), and
  their ECO'd top was byte for byte that of run 030. The whole list has not
  been rehearsed in one run.

## Building and testing

You need the installed sign-off command `signoff`, the team's synthesis,
layout, simulation and equivalence tools (named, with their versions, in
`tools/README.rst`), Verilator, OpenROAD, KLayout and tclsh. The test command is

    make ci

which `.ci/run` calls after installing what is missing. It runs the
function checks of `signoff` with coverage, the unit tests, the bench on a
32-entry build and the planted bench cases beside the layout (their log is `build/ci/function.log`), and
meanwhile builds the run-time kit, synthesizes both levels at full size, lays them out through detailed routing
and the routed repair, holds the routed figures to `signoff/pending`, times the
top flat with its banks, runs early sign-off on each level, proves the routed
netlists equal to the RTL, and shifts every scan chain and runs the reset test
on the routed netlists. It then runs the ECO of the routed top with early
sign-off, the layout check, equivalence with the patched RTL, the scan shift
and the reset test on it. `make signoff` streams both GDS, runs the whole
sign-off at both levels and then every project check (outside CI, about two
and a quarter hours: in run 029 at `THREADS=10` the bank took 24 minutes, the
top 105 minutes and the project checks 4 minutes). `make signoff
SIGNOFF_FLAGS=--record` also writes the figures to `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars. `make model` runs the
slot model and the protocol models (needs the Debian package `rumur`). The
checks on the routed levels are listed in the verification plan, section
Checks on the routed levels. `make eco` builds the release 1.1 ECO of the
routed top from the patch in `eco/` (`doc/eco.rst`), and `make signoff` then
also signs off the ECO'd top and runs the project's checks on it. `make
handoff` writes the views for chip integration (GDS, database, DEF, LEF, Liberty at SS, TT and FF,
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
| `doc/eco.rst` | the functional ECO of the routed top: stages, checks and make targets |
| `eco/README.rst` | the release 1.1 patch of the RTL and bench, and its figures |
| `runs/runs.rst` | table of runs and a record of each run that decided something |
