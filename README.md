# Moberly-RMC

Moberly-RMC is the CABAC rate-model calibrator of one VVC encoder core. Four
lockstep bin-coder lanes code the bins of the CUs that the partition search
chose with the VVC arithmetic coder, measure the bits that each syntax
element really cost against the search's estimate, and once per picture
refit one cost scale for each of 128 buckets (16 syntax-element groups by 8
block classes). It is a flat ASAP7 hard macro with nine 128 x 64 register-file
macros, closed at 800 MHz at SS (0.63 V, 100 C). Release 1.1 adds a
saturation status register to release 1.0 as an ECO on its routed layout,
release 1.2 is 1.1 closed again at 900 MHz as a drop-in on the same die
and pins, and release 1.3 is 1.2 with each SRAM port's clock gated by its
enable, a drop-in for 1.2 that draws a quarter less power in traffic
(runs 23 and 25).

![Routed layout of release 1.0, runs 09 to 15 (release 1.1 adds 268 cells in its fill): lane bands north to south, the context SRAM spine at a third of the width, the sums SRAM on the east edge](doc/layout.png)

The picture is made by `make readme-picture` from the routed layout.

## Targets and results

Each figure names the run in runs/ that made it and the commit of that run.
Sign-off figures are from the whole sign-off run 14 of commit 548a5c4, which
rebuilt every result from a clean clone and gave SIGNOFF PASS. Its layout is
that of run 09 (commit 7fc351c), rebuilt unchanged, since the ECO stage found
nothing to repair.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 40 ps uncertainty | 1.25 ns, setup slack >= 0 | +74.7 ps, worst of both modes | 14, 548a5c4 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +7.1 ps at FF, +25.2 ps at SS | 14, 548a5c4 |
| Core clock insertion delay, SS and FF, both modes | <= 350 ps | 294.7 ps at SS, 173.9 ps at FF | 14, 548a5c4 |
| SRAM clock lead over their registers at FF | >= 50 ps | 57.3 ps | 14, 548a5c4 |
| Port budgets, drivers and loads, port register skew | as specified | sign-off sdc, constrained and clocks pass, port skew 11.1 ps | 14, 548a5c4 |
| Throughput, sustained workload | >= 0.9 bins per lane-cycle | 0.9706 | 14, 548a5c4 |
| Marker to last scale | <= 1,200 cycles | 173 | 14, 548a5c4 |
| Bit-exact scales and sums | RTL and every netlist | sign-off bench 15 of 15 items on RTL, gatesim 22 of 22 on the synthesized and routed netlists | 14, 548a5c4 |
| Static IR drop, 4 mW per SRAM | <= 2% per rail | 1.02% VDD, 1.10% VSS (estimate) | 14, 548a5c4 |
| SLVT share | <= 28% of cells | 0% (LVT only) | 14, 548a5c4 |
| Outline | 3:2, long west and east edges, 53%, die at most 17,332 um2 | die 108.432 x 159.84 um (17,331.8 um2), core 104.1 x 155.5 um, 53.3% at floorplan | 14, 548a5c4 |
| Routing layers | signal M1 to M7, M8 and M9 power | held by the floorplan check and sign-off routing | 14, 548a5c4 |
| DRC, LVS | no marker beyond a stock block's | pass (DRC on 36 of 176 windows) | 14, 548a5c4 |
| Coverage, lines and branches | >= 90% | 99.7%, 99.7% | 14, 548a5c4 |
| Mutants caught | >= 85% | 27 of 30 (90%), control 20 of 20 | 14, 548a5c4 |
| Power at TT, workload run | none | 84.0 mW (estimate, 75.9 mW in the SRAMs), averaged over the whole workload run, most of which is the register readout of the sums | 14, 548a5c4 |
| Cells | at most 100,000 synthesized, a ceiling; the plan is the measured size | 35,454 synthesized; 43,256 placed instances counting taps (the table in runs/), 40,455 in sign-off's placed_cells, which leaves taps out | 14, 548a5c4 |
| Liberty views against flat timing | no view optimistic for hold at an input beyond its flat margin | inputs 0.4 to 13.4 ps pessimistic for hold, outputs at most 2.2 ps optimistic | 13, 70fff5f |
| Hand-off SDC in a fresh timer | same slack as sign-off | func within 6.9 ps setup and 1.3 ps hold, from the parasitics | 12, 70fff5f |

## Release 1.1: the saturation register

The 32-bit sums saturate without a sign, and a scale refitted from a
saturated bucket is biased. Release 1.1 adds SATURATION at address 10 (W1C,
bit 0 for a square-sum add that saturated, bit 1 for a cross-sum add), as
the interface specification describes. No port, pin, clock, outline or
crossing changes. It is built as an ECO on the routed and filled 1.0
database:

- eco/ holds the RTL, model and testbench changes as patches, which
  `make eco1-sources` applies to a copy in build/eco1. rtl/ and tb/ stay
  those of 1.0, and `make` still rebuilds and signs off 1.0.
- flow/eco1_saturation.tcl adds 268 cells (4 of them scan flops) and
  rewires 336 nets of 1.0, taking out fill only under the new cells. No 1.0
  cell moves. flow/eco1_repair.tcl then runs the timing repair with every
  1.0 cell untouchable, and found nothing to repair.
- signoff/moberly_rmc_eco1.toml signs it off with the same limits, a frozen
  table against the 1.0 layout and its own goals (run 16 derives them).

| Figure | 1.0 | 1.1 | Runs, commits |
|---|---|---|---|
| Setup at SS, worst mode | +74.7 ps | +56.1 ps | 14, 548a5c4; 17, 6c190de |
| Hold at FF (SS) | +7.1 ps (+25.2 ps) | +7.1 ps (+25.5 ps) | 14; 17 |
| Clock insertion, SS and FF, both modes | 294.7, 173.9 ps | 294.8, 174.0 ps | 14; 17 |
| SRAM lead at FF | 57.3 ps | 57.3 ps | 14; 17 |
| Static IR drop, VDD and VSS (estimate) | 1.02%, 1.10% | 1.02%, 1.10% | 14; 17 |
| Power at TT, whole workload run (estimate) | 84.03 mW | 84.05 mW | 14; 17 |
| Throughput, marker to last scale | 0.9706, 173 | 0.9706, 173 | 14; 17 |
| Coverage, mutants | 99.7% / 99.7%, 90% | 99.7% / 99.7%, 90% | 14; 17 |
| Cells added, removed, moved; nets rerouted | | 268, 0, 0; 626 (goals 536, 0, 0; 1,208) | 17 |
| Placed cells, sign-off's count | 40,455 | 40,723 | 14; 17 |
| Scan chains, clk | 10 of 714, 6 of 713 | 14 of 714, 2 of 713 | 16 |

Release 1.1 is commit ccf2997. Run 18 built it with `make release` from a
fresh clone: both layouts rebuilt, both hand-off sets gathered and timed, and
the whole sign-off with `--release` gave SIGNOFF PASS for 1.0 (30 passed)
and for 1.1 (31 passed, frozen and goals included), with the own checks of
both layouts. The 1.1 hand-off set and its manifest are in
runs/18_release_1_1.rst, and doc/integration.rst says what changed for the
chip team.

## Release 1.2: the 900 MHz grade

Encoder cores of the faster product run at 900 MHz and take the calibrator
as the same hard macro. Release 1.2 is 1.1's RTL and testbench, synthesized
and laid out again at 1.111 ns on 1.1's die, pins and power grid:

- constraints/functional.sdc holds the functional constraints of every
  release. A mode file sets the core period (constraints/func.sdc 1,250 ps,
  constraints/grade900/func.sdc 1,111 ps), and the port budgets (40% and
  50%, rounded up) and crossing bounds follow from it.
- flow/grade900.tcl fixes the core at 1.1's 104.112 x 155.52 um, lets
  setup repair alone use SLVT data cells, and returns cells to LVT after
  the routed repair where slack allows. The 1.0 scripts take it only when
  the grade's rules name it, and the 1.0 and 1.1 layouts rebuild bit for
  bit (`make check-digests`).
- signoff/moberly_rmc_900.toml signs it off against the grade's limits,
  with 1.1's ports, pins, pin order and outline frozen. `make check-lef`
  holds its LEF to 1.1's, supply pins included.

Run 19 timed 1.1's layout at 1.111 ns first (-90.5 ps in the flow's timing,
1,917 cells on failing paths). Synthesis at the new period closed every
path class without an RTL change (run 20), and the whole sign-off passed
(run 21).

| Figure | 1.1 | 1.2 | Runs, commits |
|---|---|---|---|
| Core clock | 1.25 ns | 1.111 ns | |
| Setup at SS, worst mode | +56.1 ps | +52.9 ps | 17, 6c190de; 21, 5ac2f83 |
| Hold at FF | +7.1 ps | +7.1 ps | 17; 21 |
| Clock insertion, SS and FF, both modes | 294.8, 174.0 ps | 277.1, 166.1 ps | 17; 21 |
| SRAM lead at FF | 57.3 ps | 63.3 ps | 17; 21 |
| Static IR drop, VDD and VSS (estimate) | 1.02%, 1.10% (4 mW an SRAM) | 1.15%, 1.23% (4.5 mW) | 17; 21 |
| Power at TT, whole workload run (estimate) | 84.05 mW | 94.93 mW | 17; 21 |
| Power at TT, traffic window 1,000 to 23,000 ns (estimate) | | 99.23 mW | 23 |
| Leakage at SS, flow's timer (estimate) | 1.84 mW | 1.85 mW | 21 |
| SLVT share | 0% | 0% (116 cells during repair, all returned) | 20, 21 |
| Synthesized cells, sign-off's placed cells | 35,454 (1.0), 40,723 | 35,644, 40,958 | 17; 21 |
| Utilization of the synthesized netlist | 53.3% | 53.4% | 14; 21 |
| Throughput, marker to last scale | 0.9706, 173 | 0.9706, 173 | 17; 21 |
| Coverage, mutants | 99.7% / 99.7%, 90% | 99.7% / 99.7%, 90% | 17; 21 |

Run 21 ran on the layout of commit 1286464 with the records of 5ac2f83.
Release 1.2 is commit 313fbe2. Run 22 built it with `make release` from a
fresh clone: the three layouts rebuilt (the grade's DEF and views byte for
byte those of run 21), the three hand-off sets gathered and timed, and the
whole sign-off with `--release` gave SIGNOFF PASS for 1.0 (30 passed), 1.1
(31) and 1.2 (31, frozen, goals and record included), with the own checks
of the three layouts, the digest check and the LEF check. The 1.2 hand-off
set and its manifest are in runs/22_release_1_2.rst. doc/integration.rst
says what moved for the chip team, and doc/design_review.rst holds the
review of the grade's plan (G1 to G12).

## Release 1.3: the low-power 900 MHz grade

Release 1.2's power in traffic is 86% SRAM, and nearly all of the SRAMs'
own power is clock pin energy that the macro draws on every edge of `rclk`
and `wclk` whatever its enables. Each context macro is read and written in
only about 43% of the traffic's cycles (run 23). Release 1.3 gates each SRAM port's
clock with that port's enable; otherwise it is release 1.2:

- eco/sram_clock_gating.patch, applied after eco/rtl.patch to a source copy
  in build/grade900lp, puts two clock gates beside each macro in a wrapper
  of their own (`rmc_ram_clock_gates`): `rclk` gated by the read enable and
  `wclk` by the write enable, test enable `scan_en`. `ren_in` and `wen_in`
  stay driven as before. rtl/ and the 1.0 to 1.2 sources do not change.
- flow/grade900lp.tcl names the gate size (ICGx8DC). The clock tree stage
  takes the gates off the clock net before the tree, puts them beside their
  pins and moves them up the clock path as 1.2's branch buffers, until the
  later pin leads its flops by 60 ps at FF. The 1.0, 1.1 and 1.2 layouts
  rebuild with the digests of runs 15, 18 and 22 (`make check-digests`;
  1.2's DEF digest is that of a rebuild whose netlist and SPEFs match run
  22).
- signoff/moberly_rmc_900lp.toml signs it off against the grade's locked
  limits, which take power from 1,000 to 23,000 ns of the workload run,
  inside its traffic, with two goals there. 1.2's ports, pins, pin order and
  outline are frozen, and `make check-lef` holds its LEF to 1.1's.

Run 23 measured 1.2 in the window first (99.23 mW, 85.31 mW of it in the
SRAMs) and the enables' duty on the workload (0.43 a port for the context
macros, 0.525 for the sums macro). Run 24 chose the gate size at the tree
stage, and run 25 is the whole sign-off of the chosen layout.

Release 1.3 is commit e5d1302. Run 26 built it with `make release` from a
fresh clone: the four layouts rebuilt (1.3's netlist, DEF, SPEFs and views
byte for byte those of run 25), the four hand-off sets gathered and timed,
and the whole sign-off with `--release` gave SIGNOFF PASS for 1.0 (30
passed), 1.1, 1.2 and 1.3 (31 each, frozen, goals and record included),
with the own checks of the four layouts, the digest check and the LEF
check. The 1.3 hand-off set and its manifest are in runs/26_release_1_3.rst,
doc/integration.rst says what changes for the chip team, and
doc/design_review.rst holds the review of the grade's plan (L1 to L6).

| Figure | 1.2 | 1.3 | Runs, commits |
|---|---|---|---|
| Power at TT, traffic window (goal at most 80.0 mW, estimate) | 99.23 mW | 74.26 mW | 23; 25, 8060817 |
| SRAM power at TT, traffic window (goal at most 64.0 mW, estimate) | 85.31 mW | 61.02 mW | 23; 25 |
| Power at TT, whole workload run (estimate) | 94.93 mW | 56.40 mW | 25 |
| Static IR drop, VDD and VSS (estimate) | 1.15%, 1.23% | 0.87%, 0.87% | 23; 25 |
| Setup at SS, worst mode | +52.9 ps | +41.3 ps | 21; 25 |
| Hold at FF | +7.1 ps | +7.1 ps | 21; 25 |
| Clock insertion, SS and FF, both modes | 277.1, 166.1 ps | 331.8, 206.4 ps | 21; 25 |
| SRAM lead at FF | 63.3 ps | 63.9 ps | 21; 25 |
| Least SRAM gate enable slack at SS, flow's extraction | | +290.2 ps | 24 |
| SLVT share | 0% | 0% | 21; 25 |
| Synthesized cells, sign-off's placed cells | 35,644, 40,958 | 35,777, 42,008 | 21; 25 |
| Throughput, marker to last scale | 0.9706, 173 | 0.9706, 173 | 21; 25 |
| Coverage, mutants | 99.7% / 99.7%, 90% | 99.7% / 99.7%, 90% | 21; 25 |

All power and IR figures are estimates on the SRAM's typical-only model, and
the saving rests on that model's clock pin energy (1.345 pJ an edge).
The insertion delay grew by 55 ps at SS, since each macro's two strong gates
load the clock net more than 1.2's one branch buffer (run 24); it stays
18.2 ps under the 350 ps bound.

## Release 1.0

Release 1.0 is commit e905a7a. Run 15 built it with `make release` from a
fresh clone: every result rebuilt, the hand-off set gathered and timed, and
the whole sign-off with `--release` gave SIGNOFF PASS (30 passed, nothing
open) beside the own checks. The figures above are those of the release
too, since its layout is the same. The hand-off set and its manifest are in
runs/15_release_1_0.rst, and doc/integration.rst describes each file.

## Status

Signed off and released as 1.0, 1.1, 1.2 and 1.3. Run 26 (the release of
commit e5d1302) gives SIGNOFF PASS on the four configurations with
`--release`, and the project's own checks pass on the four layouts, with the
digest and LEF checks. signoff/pending is empty. The commits after e5d1302
add the record of run 26, the runs table, 1.3's digests in
runs/release_digests.txt, these notes, and a move of the 900 MHz grade's
profile and enable duty rules into its own make include; they change no
result. CI passed on a clean clone of e9389af, and the 1.3 own checks
passed again after the move.

Closed: specification, reference model, RTL with four lanes, testbench,
constraints for both modes, synthesis, floorplan, power grid, scan, clock
tree, routing, the ECO stage, GDS, LEF and Liberty views, the hand-off set
with its own constraints, every sign-off check and the own checks, for 1.0,
for the saturation ECO of 1.1, for the 900 MHz grade of 1.2 and for the
low-power grade of 1.3.

Open: no check fails and signoff/pending is empty. The known limits of what
was checked are:

- The SRAM model is typical only, so every SRAM timing figure, the power and
  the IR drop are estimates. The IR analysis takes each SRAM at 8.44 mW, its
  Liberty power from the workload plus the specification's 4 mW.
- DRC ran on the command's sample of 36 of 176 windows, and on two more
  samples of 36 in run 08. The other windows were not checked.
- Hold at FF has 7.1 ps of margin. Run 13 shows that the Liberty views never
  hide hold at an input, and hide at most 2.2 ps at an output, where the
  least flat margin is 41.3 ps.
- The hand-off SPEF is the router's extraction, with 11% more wire
  capacitance than sign-off's. A chip-level run on it reads setup at SS
  6.9 ps worse than sign-off (run 12).
- Shift mode cannot be timed in OpenSTA with the kit's clock gate model as it
  stands, since a gate with its test enable held high passes no rising edge
  there. Sign-off times it with the condition removed (run 12).
- Three mutants survive. None of them changes what the ports see, for the
  reasons below (run 09), so no test can catch them. A later change that lets
  one reach a port would need a new bench case.
  - Survivor 5 inverts bit 0 of `claimed_before_l4` in
    `claimed_before_l4 >= 3'd2` (lane 3). For a 3-bit value that comparison
    depends on bits 2 and 1 only.
  - Survivor 12 ties `!refit_active` to 1 in the merge queue's issue enable.
    A pass starts only with the queue and the accumulate unit empty and every
    lane drained, and the refit stall freezes the lanes until a cycle after
    `refit_active` falls, so no observation enters the queue during a pass.
  - Survivor 27 removes the reset of `closed_count` in lane 3's staging.
    A core reset clears every entry at its first edge, so the count drains to
    0 within four edges, and the shortest specified `rst_n` pulse keeps the
    core in reset for at least 15.
- The placed design has 43,256 cells, under the starting estimate of 50,000.
  Four lanes is the most that the specification allows, and no logic is
  added for size.
- Current density is not checked, since the kit gives no limit.
- The ECO costs 18.6 ps of setup at SS on the 1.0 critical path (A3
  forwarding select to the sums write data), from the load of the new carry
  logic on the A3 registers and the rerouted nets around the adder. The
  margin left is +56.1 ps (run 16).
- The two status flops sit by the register port at the south edge but join
  chains 12 and 13, the nearest of the shortest chains, so their scan links
  are long wires. Shift mode has over 5 ns of setup margin (run 16).
- The clear that meets a set is asserted on the internal events by
  `make eco1-check-meeting`, a simulation of its own, since sign-off's bench
  check rejects internal names. Sign-off's bench checks the same meeting
  from the ports only.
- The frozen check counts no fill, and an except entry that matches no
  change fails, so the fill that the ECO takes out and adds stands under no
  except; the configuration says so.
- The testbench steps time in picoseconds, so at `+period_ns=1.111` its
  clk runs at 1.112 ns. Its cfg_clk phase then moves 8 ps a cfg_clk cycle
  and meets a clk edge every 139 cycles, and the saturation run's
  placement of a clear against a set counts one clk edge too few on about
  4% of reference edges. The testbench is locked. The sign-off bench, its
  gate-level runs and `make grade900-check-meeting` pass at the grade's
  period (run 21), but another seed or stimulus could land a placement on
  such an edge (design review G8).
- In the grade, setup repair swapped 116 cells to SLVT on paths inside its
  own aim, none of them failing, and the recovery returned all of them.
  The recovery saved 0.01 mW of leakage at SS and took the flow's setup
  slack from +78.7 to +37.0 ps (run 20).
- The scan stitch script walked a list of cells while it deleted buffers
  that it found dead, and stopped on a deleted cell when placement had
  buffered a clock gate's test enable. The low-power grade's placement did
  so for the 18 SRAM gates, so the script now lists the gates first and
  drops deleted cells from the scan enable loads; the 1.0 to 1.2 layouts
  keep their digests (run 24).
- In 1.3 a clock gate whose enable is stuck high changes only power, since
  the macro still acts on its own enables. The bench sees ports only and
  cannot catch it: with both gate enables of every SRAM tied high, the
  workload, coder and refit runs pass on the RTL. Sign-off's mutant draw
  of run 25 holds no such mutant; its three survivors are 1.0's survivors
  5, 12 and 27 (numbered 5, 13 and 27 there). The power check is what
  sees this fault (the SRAM power would return to about 85 mW).
- The layout flow leaves `scan_en` free with the functional port budget,
  so it times `scan_en` to the SRAM gates' test enables, whose clock pins
  sit ahead of the registers, and repaired up to -77 ps there (run 24).
  Sign-off times these paths in neither mode, since `scan_en` is held low
  in the functional mode and high in the shift mode. Only the layout flow
  checks them.
- In 1.3 a fresh OpenSTA session of the hand-off set leaves the SRAM pins
  untimed in the shift mode, as it leaves the register gates' sinks, since
  a kit clock gate with its test enable held high passes no rising edge
  there (15,215 unconstrained endpoints against 14,927 in 1.2). Sign-off
  times them.
- In 1.3 the insertion delay at SS is 331.8 ps, 18.2 ps under the bound,
  and the tree-stage hold repair took 1,590 cells against 872 in 1.2
  (run 24).

RTL freeze: the RTL of commit a914e5b is frozen, and a later change needs a
reason from a report, a review or a failing test. The core outline at freeze
is 104.112 x 155.52 um in a die of 108.432 x 159.84 um, and the sign-off
limits hold the die to that area. CI measures coverage from here on.

The block is flat, with one level, so the sign-off tool's levels check and
flat timing across a hierarchy do not apply. The own checks that stand
beside the sign-off command (`make checks`) are the scan shift simulation
through all 17 chains, the four-state reset simulation, the SLVT share and
the clock insertion and SRAM lead.

## Building and testing

The test command is `bash scripts/ci.sh`. It runs five lanes side by
side: the sign-off command's lock, design, bench, coverage and mutant checks
on 1.0; the same on the patched 1.1 design; 1.0's flow through detailed
placement with equivalence of the placed netlist, the early sign-off on the
placed DEF and the floorplan check; the 900 MHz grade's lock, design and
bench at 1.111 ns, its flow through detailed placement, equivalence, early
sign-off and floorplan check; and the same for the low-power grade, with
coverage and mutants of its own RTL. Coverage and mutants of the 900 MHz
grade run in the 1.1 lane, since the grade's RTL is 1.1's. On a clean clone
with an empty HOME, `.ci/run` passed its 16 steps in 6 minutes 17 seconds
at commit e9389af (15 cores).

- `make signoff`: rebuilds 1.0, the 1.1 ECO, the 900 MHz grade and its
  low-power grade from the checkout, then runs the whole sign-off of the
  four configurations, two at a time side by side (each run's output in
  build/signoff/NAME.log), the own checks on the four layouts, the digest
  check of the released layouts (1.0 to 1.3) and the LEF check of both
  grades.
  `SIGNOFF_FLAGS=--record` renews runs/signoff.csv.
- `make release`: refuses a changed working tree, removes every result,
  rebuilds the four layouts and hand-off sets, times the sets and the
  views, and runs the whole sign-off of the four with `--release` and the
  own checks.
- `make handoff-1.0`, `make handoff-1.1`, `make handoff-1.2`, `make
  handoff-1.3`: the hand-off set of each release (build/handoff,
  build/handoff-1.1, build/handoff-1.2, build/handoff-1.3), timed in fresh
  sessions, with its views compared with flat timing.
- `make grade900-layout`: the grade's source copy, synthesis at 1.111 ns
  and layout in build/grade900. `make grade900-views`, `make
  grade900-checks` (floorplan, meeting monitor at 1.111 ns, scan shift,
  reset, Vt, clocks) and `make grade900-update-views` (into views/1.2)
  follow the 1.1 pattern. `make check-digests` and `make check-lef` are the
  digest and drop-in LEF checks, and `make grade900-layout-check` runs
  sign-off's slack, electrical and clock checks on the grade's layout.
- `make grade900lp-layout`, `-views`, `-checks`, `-handoff`,
  `-update-views` (into views/1.3), `-layout-check` and the rest: the same
  for the low-power grade in build/grade900lp. `make
  grade900lp-power-profile` and `make grade900lp-power-whole-run` run
  sign-off's power and IR checks on 1.2 in the grade's window and on 1.2
  and 1.3 over the whole workload run, and `make grade900-enable-duty`
  (or `grade900lp-enable-duty`) measures the SRAM enables' duty on the
  workload (run 23).
- `make eco1-layout`: the patched copy, its reference synthesis and the ECO
  on the 1.0 layout, in build/eco1/layout (final.odb, final.def, final.v,
  final.gds, scan_chains.txt and reports/eco1_modes.rpt, both modes at SS
  and FF before and after). `make eco1-views`, `make eco1-handoff` and
  `make eco1-checks` give its views, the 1.1 hand-off set in
  build/handoff-1.1, and its own checks (floorplan and scan, the meeting
  monitor, scan shift, reset, Vt and clocks). `make eco1-update-views`
  copies its LEF and Liberty views into views/1.1.
- `make layout`: the routed layout in build/layout (final.gds, final.def,
  final.v, final.spef), with the ECO stage (`make eco`) ahead of finish, and
  the views in build/views (LEF, Liberty at SS and FF, SPEF).
- `make handoff`: the hand-off set in build/handoff with its manifest.
  `make handoff-timing` times it in OpenSTA, `make view-timing` compares the
  Liberty views with flat timing, and `make clock-insertion` gives the
  insertion delay of each clock.
- `make update-views`: copies freshly built LEF and Liberty views into
  views/, which sign-off holds equal to the layout it signs off.
- `make synth`, `make place`: synthesis and the layout through detailed
  placement, into build/ (make it a link to a scratch folder).
- `make checks`: the own checks on the routed layout.
- `make equivalence NETLIST=...`: equivalence of a netlist with the RTL.
- `bash scripts/run_bench.sh`: every testbench run on RTL in Verilator.

The project needs the sign-off command `signoff`, OpenROAD with OpenSTA,
Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts. The
synthesis, layout, simulation and equivalence tools, their versions and the
steps that each runs are listed in tools/README.rst.

## Documents

- doc/specification.rst: the block, its function, pipeline, floorplan,
  clocking and verification plan.
- doc/interface.rst: ports, registers and the outcome of every conflict.
- doc/integration.rst: the hand-off set, constraints, clocks, port timing,
  scan and power for the team that places the block.
- doc/design_review.rst: the review findings and the tests that cover them.
- runs/: the table of runs and a record of each run that decided something.
- views/: the committed LEF and Liberty views of 1.0, of 1.1 in
  views/1.1, of 1.2 in views/1.2 and of 1.3 in views/1.3.
- constraints/grade900, flow/grade900.tcl and grade900/: the grade's mode
  files, layout settings and design description; flow/grade900lp.tcl and
  grade900lp/ those of the low-power grade, which uses the same mode
  files.
- eco/: the patches of release 1.1 and its design description, and the
  SRAM clock gating patch of release 1.3.
