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

Release 1.2 is commit 0c5d89c: the bank partition of releases 1.0 and 1.1,
unchanged, and a top level laid out again (run 034) from RTL that mends a
flush fault of release 1.1, with two pins routed again in the top's access
stage (run 036). Both levels are signed off: the bank in run 035 at commit
e64eb0a, whose bank inputs equal release 1.2's, and the top with every
project check in run 036 at commit 0c5d89c (SIGNOFF PASS at each). Later
commits change only documents, records, the figures file and the number of
threads of CI's layout steps. The section Release 1.2 below says what passed
and what is open. Release 1.1 (commit dba908a) has the fault that release 1.2
mends: use release 1.2 in its place. Release 1.0's RTL drops the flushed rows
in the cycle after the flush, before such a row is written (read from its RTL;
the new bench phase was not run on it).
Figures in the table below come from runs 035 (bank) and 036 (top) unless the
table names another run. Records of each run are in `runs/`.

## Release 1.2

- The mend: in release 1.1 a new tile's first row that the engine
  sampled with its descriptor at the edge after a flush was dropped with the
  flushed tiles' rows. Its credit came back, the row was never written and
  the tile was never reported done, so the engine stopped draining. The input
  queue now drops the flushed rows in the flush's check cycle (specification,
  sections Done, commit and flush and Row path boundary), before any row
  sampled after the flush is written. A new assertion checks that the rows
  it drops are its youngest. A bench phase sends a descriptor and first row 1
  to 4 edges after a flush; it failed on release 1.1's RTL at 64 and 32
  entries and passes now (verification plan, section Phases of single rules),
  and `make bench-entries32` runs the flush test too.
- The tag rule now says what keeps the live tags within 16 consecutive tags
  when a descriptor comes during a flush: a new tag lies at most 15 tags after
  the oldest live tag, and after a flush acknowledgement the core continues
  from the flushed tag, or after the tag of a descriptor that it sent during
  the flush (specification, section Terms and widths; integration notes,
  section Rules for the blocks around the engine).
- The layout: the top was laid out again by release 1.1's flow (run record
  034). It closed at +15.6 ps setup and +9.3 ps hold in the flow, after a
  routed repair of 47 rounds that added 11,661 cells, mostly buffers for the
  slew and load limits of routed nets (95,967 cells, against 86,266 in
  release 1.1). The sign-off's rule check then found two V0.M1.AUX.3 markers
  (run 035), which the access stage clears by routing the two pins' nets again
  with M1 kept beside their cuts (run 036, `flow/tsb_top/access_keepouts.txt`).
- Sign-off: run 035 (`make signoff THREADS=14 SIGNOFF_FLAGS=--record` at
  commit e64eb0a) passed at `tsb_bank` (28 checks) and failed the top's rule
  check on the two markers; it was stopped there. Run 036 (the same command
  at commit 0c5d89c, every step but the bank's sign-off, with run 035's bank
  run) passed at `tsb_top` (SIGNOFF PASS, 29 checks) and every project check
  (flat timing, targets, scan shift, reset X test, equivalence of both routed
  netlists, pin orders and the other checks: 10 passed, 0 failed). Sign-off
  setup at SS is +13.4 ps at the top, hold at FF +9.35 ps. No run with
  `--release` was made.
- The functional ECO of release 1.0's routed top (run 030) is not part of the
  build, CI or sign-off. Its patch `eco/`, make include `flow/eco.mk`, stage
  scripts `flow/tsb_top_eco/`, sign-off configuration
  `signoff/tsb_top_eco.toml`, scripts `scripts/eco_*.py` and tool commands
  `tools/eco*` stay in the tree and run at commit 2d95994 (`make eco`,
  `doc/eco.rst`). The current RTL holds the patch's change and more, so the
  patch does not apply to it.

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
  `THREADS=10` in run 029).

## Release 1.1

Release 1.1 drops a new tile's first row sampled at the edge after a flush,
which release 1.2 mends.

- The RTL of the top (the bank partition's RTL and layout are release
  1.0's):
  - the backlog rule: the drain goes ahead of the write while at least 32
    committed lines wait or some bank is full (specification, sections
    Throughput and Bank port scheduling; design review, section Drain backlog
    priority), which keeps one line per cycle after a fill;
  - the lead rule: a row that enters an empty first stage yields to the drain
    while at least 8 committed lines wait, which keeps 2-row tiles at one base
    at one row per cycle up to an acknowledgement latency of 7 (940 before at
    latency 0, with and without a fill);
  - safe reads of the row input's 6-entry arrays, with an assertion on the
    read pointer;
  - mends of seven faults: a flush that names no live uncommitted tile
    removes nothing; a flush no longer waits for a surviving row stalled in
    the first stage (which could deadlock); a query sampled with its tile's
    descriptor is answered retry; a ring read cut by a core reset never
    answers 0; `STATUS` fields sit at their bits in a 32-entry build; the
    matrix credit loop is 5 cycles; rows stall only below two free order-queue
    slots. Each has a bench phase that failed on the RTL before its mend
    (verification plan, section Phases of single rules), and the 32-entry
    build has a bench run of its own (`make bench-entries32`).
- The layout: the top was laid out again by the ordinary flow (run record
  031). The first layout of the mends missed setup by 30 ps after routing and
  its routed repair did not converge; the flush's tag range was then
  registered a cycle ahead of the flush start, and the second layout closed
  (+19.9 ps setup and +6.8 ps hold in the flow).
- Sign-off (run 033, `make signoff THREADS=10 SIGNOFF_FLAGS=--record` at
  commit dba908a, with the layout of run 032): SIGNOFF PASS at `tsb_bank`
  (28 checks passed) and at `tsb_top` (29 passed), with record not applicable
  because the run wrote `runs/signoff.csv`. Every project check passed
  (flat timing, targets, scan shift of 37 chains, reset X test, equivalence
  of both routed netlists, pin orders and the other checks: 11 passed, 0
  failed). A run with `--release`, which compares every figure with that
  file, has not been made for release 1.1.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 0.9375 ns | sign-off: bank +69.9 ps, top +13.4 ps (flow: bank +59.8 ps, top +15.6 ps) | 035, 036 |
| hold at FF | no negative slack | sign-off: bank +0.6 ps, top +9.35 ps (flow: bank +4.2 ps in func and +1.1 ps in shift, top +9.3 ps in func and in shift) | 035, 036, 034 |
| flat timing, both levels together | no negative slack | every path met in func and shift at SS and FF, port paths included: setup +15.0 ps, hold +9.3 ps | 036 |
| ring clock | 10 ns, asynchronous | crossings bounded to one core period and passed by the crossing check; ring tree skew 2.5 ps (check-targets) | 036 |
| scan shift | 100 MHz | 37 chains at the top and 4 in the bank shift on the routed netlists; shift setup +3.99 ns at the top and +4.34 ns in the bank (sign-off) | 035, 036 |
| sustained tile stores | 1 row and 1 line per cycle | 1,000 rows and 1,000 lines per 1,000 cycles (sign-off goal) | 036, bench `workload` |
| rates after a fill | 1 row and 1 line per cycle (specification, section Throughput) | 1,000 rows and lines per 1,000 cycles for the 2 KB, 512 B and 64 B pitches and back-to-back tiles at acknowledgement latencies 12 and 13, and for 2-row tiles at one base at latency 0; 860 rows and 858 lines for those at 12, which the tags pace; 975 lines under queries to one bank (sign-off goals) | 036, bench `stride` |
| store-to-load forwarding | at most 6 cycles without contention | 6 cycles; 9 with contention; every query within 15 refusals (67 cycles in `stride`) | 036, bench `workload`, `stride` |
| utilization in partitions | 62% | 61.6% routed (62.0% with the taps) | 036 (check-targets) |
| channels between partitions | at most 10 um | 6.048 um (floorplan unchanged) | 036 (check-targets) |
| SLVT share | at most 32% of cells | bank 1.6%, top 17.4% | 036 (check-targets) |
| reserved M7 | one third of the tracks | 3,060 of 8,978 tracks (34.1%), no top shape inside (sign-off routing check passed) | 036 |
| static IR drop | 3% per rail (1.0% bank, 2.0% top) | bank 0.550%, top 1.235% (worse rail; estimates, typical-only SRAM view) | 035, 036 |
| power at TT on the workload | no limit | 208.5 mW for the engine, 18.93 mW for each bank (estimates) | 036, 035 |
| 64x256 SRAM | none anywhere | none (checked in CI) | `make checks` |
| layout rules | no violation | no marker of a judged rule: bank on 36 of 126 windows, top on 337 of 1,682 windows (the deck's sample) | 035, 036 |
| outline | bank at most 11,700 um2, top at most 166,000 um2 | bank 11,684 um2, top 164,904 um2 | 035, 036 |
| bank size | about 36,000 cells | 36,693 placed (31,570 synthesized) | 035 |
| top size | about 28,000 cells | 40,576 synthesized, 95,967 placed | 036 |
| coverage of the RTL over the bench | 90% lines and branches | top 100% lines and 99.51% branches; bank 100% and 100%; mutants 28 of 30 at the top (95% of control) and 29 of 30 in the bank (18 of 20 control) | 035, 036 |

## Open items

None of these fails a check. Each is a weakness or follow-up work, with its
figure.

- The rule deck reads a sample of the windows (36 of the bank's 126 and
  337 of the top's 1,682). A window that no draw read may hold a marker like that of run
  027.
- Hold at FF is thin in the bank: +0.6 ps at sign-off. At the top it is
  +9.35 ps at sign-off and +9.3 ps in flat timing (release 1.1: +0.9 and
  +0.6 ps).
- The top has 40,576 synthesized cells against the plan's 28,000, and
  95,967 after the routed repair of run 034, 11% more than release 1.1's
  86,266. Global routing of run 034 left 1,271 failing endpoints (564 in run
  032), its repair inserted 7,083 buffers, and the routed repair then spent 47
  rounds and 50 minutes on the slew and load limits of routed nets. Why this
  placement needs so much more buffering was not found (run record 034).
- The `clk` port buffer's input slew is 79.7 ps at SS in the flow's report.
  The flow holds clock slew to 60 ps at TT, where the worst pin reads 56.1 ps.
- The scan enable buffer chain is 32 deep at the top and 11 in the bank
  (`make checks`, run 036).
- Mutants that survive (the draws of runs 033 and 036, the same survivors,
  which differ from release 1.0's because the RTL changed): at the top, 12 (`response_broadcast[5]` stuck at
  0 in the translation sequencer's hit capture, the mutant that the
  verification plan argues shows at no port), 14 (`drain_lost && drain_enable`
  stuck at 0 in the bank scheduler's hold of the write) and 103 of the
  control draw (one case of the rotator's order-queue space select stuck at
  1); in the bank, 6, 94 and 95, which change nothing at the ports. 14 and 103
  are new and have no test yet.
- The specification's refill limit for a 2 KB stride at 32 entries (section
  Throughput, 2 x ENTRIES >= A + max(T, 2) + 38, with its figures at T = 1, 2,
  4 and 8) takes its figures from the measurement in the issue that reported
  the old limit. No run of this project measured them, and the slot model,
  which leaves translation out, gives only the bound without T. The 500 for a
  4 KB stride at 32 entries is the slot model's figure.
- The pipeline model no longer catches its planted fault
  `write_ahead_of_backlog`: at its size every backlog drain that meets a
  movable row also meets a row after a gap or a full bank, so the lead rule or
  the full-bank rule yields first. The slot model catches the missing backlog
  count (`--check nobacklog`, 16 misses). The planted fault
  `write_ahead_of_lead` is caught only by the assertion that states the rule.
- Four bench bounds of the fault phases are the bench's own, not the
  specification's: a flush acknowledged within 2,000 cycles, an unblocked row
  done within 40 cycles, the idle engine's credit exactly 3 edges after its
  row, and the second flushed-row round acknowledged before any page
  response. That a row does stall while fewer than two order-queue slots are
  free is not checked (verification plan).
- The layout scripts call two of the layout tool's own commands (the routed
  repair and the route finish in `flow/common/` and `flow/tsb_top/eco.tcl`)
  outside `tools/`. They were kept as release 1.0 had them, so that release
  1.1's layout comes from the same scripts.
- CI was not rehearsed whole for release 1.2. Its layout steps now run at
  8 threads, the count at which run 034 built the top, because the top's
  routed repair takes 47 rounds; from synthesis to the final database the top
  took 71 minutes in run 034, and CI's whole time with this layout is not
  measured. CI passed in 84 minutes on release 1.1 at the last landing.
- The protocol models send no descriptor during a flush, so they do not cover
  the case that release 1.2 mends; the bench phase does.
- The verification plan's figures of the runs on the RTL come from an earlier
  commit, and some no longer match the current runs (for example the flush
  run's forwarding wait, 10 cycles now against the 15 listed).
- The new bench phase bounds the done report by the page response in every
  round; a round whose page is already translated, which would test the
  row-write part of the bound, was not added.

## Building and testing

You need the installed sign-off command `signoff`, the team's synthesis,
layout, simulation and equivalence tools (named, with their versions, in
`tools/README.rst`), Verilator, OpenROAD, KLayout and tclsh. The test command is

    make ci

which `.ci/run` calls after installing what is missing. It runs the
function checks of `signoff` with coverage, the unit tests, the bench on a
32-entry build and the planted bench cases beside the layout (their log is
`build/ci/function.log`), and meanwhile, at 8 threads, builds the run-time kit, synthesizes
both levels at full size, lays them out through detailed routing and the
routed repair, holds the routed figures to `signoff/pending`, times the top
flat with its banks, runs early sign-off on each level, proves the routed
netlists equal to the RTL, and shifts every scan chain and runs the reset test
on the routed netlists. `make signoff` streams both GDS, runs the whole
sign-off at both levels and then every project check (outside CI, about two
and a quarter hours: in run 029 at `THREADS=10` the bank took 24 minutes, the
top 105 minutes and the project checks 4 minutes). `make signoff
SIGNOFF_FLAGS=--record` also writes the figures to `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars and compares every figure
with that file. `make model` runs the slot model and the protocol models
(needs the Debian package `rumur`). The checks on the routed levels are listed
in the verification plan, section Checks on the routed levels. `make handoff`
writes the views for chip integration (GDS, database, DEF, LEF, Liberty at SS,
TT and FF, netlists, SPEF and SDC) of both routed levels to `build/handoff`,
as the integration notes describe, and the pin orders of both levels are kept
in `pins/`.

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
| `doc/eco.rst` | the functional ECO of release 1.0's routed top (run 030), which runs at commit 2d95994 |
| `eco/README.rst` | that ECO's patch of the RTL and bench, and its figures |
| `runs/runs.rst` | table of runs and a record of each run that decided something |
