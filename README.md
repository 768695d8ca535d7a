# Moberly-RMC

Moberly-RMC is the CABAC rate-model calibrator of one VVC encoder core. Four
lockstep bin-coder lanes code the bins of the CUs that the partition search
chose with the VVC arithmetic coder, measure the bits that each syntax
element really cost against the search's estimate, and once per picture
refit one cost scale for each of 128 buckets (16 syntax-element groups by 8
block classes). It is a flat ASAP7 hard macro with nine 128 x 64
register-file macros, on a die of 108.432 x 159.84 um up to release 1.5 and
of 101.52 x 153.36 um from release 2.0.

Releases 1.0 to 1.5 keep the die, pins and power grid of the first, so each
one is a drop-in for the one before:

- 1.0 is closed at 800 MHz at SS (0.63 V, 100 C).
- 1.1 adds a saturation status register as an ECO on the routed 1.0 layout.
- 1.2 is 1.1 closed again at 900 MHz.
- 1.3 is 1.2 with each SRAM port's clock gated by its enable, and draws a
  quarter less power in traffic (runs 23 and 25).
- 1.4 is 1.3 laid out again with 45 islands of spare cells, so that a later
  fix can change metal and vias only.
- 1.5 makes the three stall counters restart on a read, so that successive
  reads add up exactly, as a metal-only ECO of 1.4 built from 19 of its
  spares. Only M1 to M4 and V1 to V3 differ from 1.4.

2.0 is 1.5's function synthesized and laid out anew on a die 10% smaller,
with 1.5's pin sides and pin order. Its abstract and pin positions change,
so it is not a drop-in.

2.1 is 2.0's function synthesized at 1.000 ns and laid out anew on 2.0's
die, pins and grid, so it is a drop-in for 2.0 in encoder cores that run at
1 GHz (runs 39 to 43).

2.2 is 2.1 with the vector port closed behind each picture-end marker until
that picture's refit window ends, so that marker vectors offered back to
back keep every last scale within 1,200 cycles of its marker. It is an ECO
of four cells on 2.1's routed layout and a drop-in for 2.1 (run 46).

2.3 is 2.2 with `bin_ready`, `init_ready` and `scale_valid` cleared one
edge ahead of the core reset, from a falling-edge stage of the reset
synchronizer, so that no port takes a transfer while the logic behind it is
in reset. It is an ECO of six cells on 2.2's routed layout and a drop-in
for 2.2 (run 48).

The release notes in [doc/releases.rst](doc/releases.rst) tell how each
release was built and list the known limits.

| 2.0 at 900 MHz | 2.1 at 1 GHz |
|---|---|
| ![Routed layout of 2.0, with the lane bands north to south, the context SRAM pairs stacked from the south at a third of the width and the sums SRAM on the east edge](doc/layout_2_0.png) | ![Routed layout of 2.1 on 2.0's floorplan](doc/layout_2_1.png) |

The routed layout of 1.4, the base of 1.5, is
[doc/layout_1_4.png](doc/layout_1_4.png). The 1.5 ECO's nets and the
spares they use are drawn in [doc/layout_1_5_eco.png](doc/layout_1_5_eco.png),
and the islands of 1.4 in
[doc/layout_1_4_islands.png](doc/layout_1_4_islands.png). The four cells
of the 2.2 ECO and their nets are drawn on 2.1's layout in
[doc/layout_2_2_eco.png](doc/layout_2_2_eco.png), and the six cells of the
2.3 ECO on 2.2's layout in [doc/layout_2_3_eco.png](doc/layout_2_3_eco.png).

## Targets and results

Each cell gives the figure, then the run in runs/ that made it and the
commit of that run.

| Target | Limit | 1.0 | 1.1 | 1.2 | 1.3 | 1.4 | 1.5 | 2.0 | 2.1 | 2.2 | 2.3 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| Core clock period at SS, 5% OCV | 1.25 ns, 1.111 ns from 1.2, 1.000 ns from 2.1 | 1.25 ns (run 14, 548a5c4) | 1.25 ns (run 17, 6c190de) | 1.111 ns (run 21, 5ac2f83) | 1.111 ns (run 25, 8060817) | 1.111 ns (run 28, 25ac64f) | 1.111 ns (run 32, 9ca69a2) | 1.111 ns (run 37, 649746e) | 1.000 ns (run 43, 783cf04) | 1.000 ns (run 46, 79c93fc) | 1.000 ns (run 48, 28f23b8) |
| Setup slack at SS, worst mode, 40 ps uncertainty | >= 0 | +74.7 ps (run 14, 548a5c4) | +56.1 ps (run 17, 6c190de) | +52.9 ps (run 21, 5ac2f83) | +41.3 ps (run 25, 8060817) | +54.3 ps (run 28, 25ac64f) | +54.3 ps (run 32, 9ca69a2) | +23.6 ps (run 37, 649746e) | +17.1 ps (run 43, 783cf04) | +16.9 ps (run 46, 79c93fc) | +16.9 ps (run 48, 28f23b8) |
| Hold slack at FF, 8 ps uncertainty | >= 0 | +7.1 ps, +25.2 ps at SS (run 14, 548a5c4) | +7.1 ps, +25.5 ps at SS (run 17, 6c190de) | +7.1 ps (run 21, 5ac2f83) | +7.1 ps, +22.6 ps at SS (run 25, 8060817) | +6.8 ps, +24.3 ps at SS (run 28, 25ac64f) | +6.8 ps, +24.3 ps at SS (run 32, 9ca69a2) | +4.8 ps, +9.9 ps at SS (run 37, 649746e) | +7.2 ps, +24.9 ps at SS (run 43, 783cf04) | +7.2 ps, +24.9 ps at SS (run 46, 79c93fc) | +7.2 ps, +24.9 ps at SS (run 48, 28f23b8) |
| Clock insertion at SS, FF, both modes | <= 350 ps | 294.7, 173.9 ps (run 14, 548a5c4) | 294.8, 174.0 ps (run 17, 6c190de) | 277.1, 166.1 ps (run 21, 5ac2f83) | 331.8, 206.4 ps (run 25, 8060817) | 334.8, 204.9 ps (run 27, f2671a1) | 334.8, 204.9 ps (run 31, b1e4f95) | 338.8, 207.1 ps (run 37, 649746e) | 335.1, 204.4 ps (run 42, 783cf04) | 335.1, 204.4 ps (run 46, 79c93fc) | 335.1, 204.4 ps (run 48, 28f23b8) |
| SRAM clock lead over their registers at FF | >= 50 ps | 57.3 ps (run 14, 548a5c4) | 57.3 ps (run 17, 6c190de) | 63.3 ps (run 21, 5ac2f83) | 63.9 ps (run 25, 8060817) | 62.3 ps (run 27, f2671a1) | 62.3 ps (run 31, b1e4f95) | 66.8 ps (run 37, 649746e) | 61.8 ps (run 42, 783cf04) | 61.8 ps (run 46, 79c93fc) | 61.8 ps (run 48, 28f23b8) |
| Port budgets, drivers, loads, port register skew | as specified | pass, skew 11.1 ps (run 14, 548a5c4) | pass (run 17, 6c190de) | pass, skew 6.5 ps (run 21, 5ac2f83) | pass (run 25, 8060817) | pass (run 28, 25ac64f) | pass (run 32, 9ca69a2) | pass, skew 16.4 ps (run 37, 649746e) | pass, skew 18.0 ps (run 43, 783cf04) | pass, skew 18.0 ps (run 46, 79c93fc) | pass, skew 18.0 ps (run 48, 28f23b8) |
| Static IR drop, VDD, VSS | <= 2% per rail | 1.02%, 1.10% (run 14, 548a5c4) | 1.02%, 1.10% (run 17, 6c190de) | 1.15%, 1.23% (run 21, 5ac2f83) | 0.87%, 0.87% (run 25, 8060817) | 1.60%, 1.53% (run 28, 25ac64f) | 1.60%, 1.53% (run 32, 9ca69a2) | 0.72%, 0.80% (run 37, 649746e) | 0.80%, 0.88% (run 43, 783cf04) | 0.80%, 0.88% (run 46, 79c93fc) | 0.80%, 0.88% (run 48, 28f23b8) |
| SLVT share | <= 28% of cells | 0% (run 14, 548a5c4) | 0% (run 17, 6c190de) | 0% (run 21, 5ac2f83) | 0% (run 25, 8060817) | 0% (run 28, 25ac64f) | 0% (run 32, 9ca69a2) | 0.01%, 3 cells (run 37, 649746e) | 0.02%, 9 cells (run 42, 783cf04) | 0.02%, 9 cells (run 46, 79c93fc) | 0.02%, 9 cells (run 48, 28f23b8) |
| Power at TT, traffic window | <= 80.0 mW from 1.3, 88.9 mW from 2.1 | n/a | n/a | 99.23 mW (run 23, cd9d408) | 74.26 mW (run 25, 8060817) | 74.59 mW (run 28, 25ac64f) | 74.59 mW (run 32, 9ca69a2) | 74.67 mW (run 37, 649746e) | 82.84 mW (run 43, 783cf04) | 82.84 mW (run 46, 79c93fc) | 82.84 mW (run 48, 28f23b8) |
| SRAM power at TT, traffic window | <= 64.0 mW from 1.3, 71.1 mW from 2.1 | n/a | n/a | 85.31 mW (run 23, cd9d408) | 61.02 mW (run 25, 8060817) | 61.03 mW (run 28, 25ac64f) | 61.03 mW (run 32, 9ca69a2) | 61.01 mW (run 37, 649746e) | 67.69 mW (run 43, 783cf04) | 67.69 mW (run 46, 79c93fc) | 67.69 mW (run 48, 28f23b8) |
| Power at TT, whole workload run | none | 84.03 mW (run 14, 548a5c4) | 84.05 mW (run 17, 6c190de) | 94.93 mW (run 21, 5ac2f83) | 56.40 mW (run 25, 8060817) | 56.64 mW (run 30, 50dedfd) | 56.64 mW (run 32, 9ca69a2) | 56.83 mW (run 37, c4bbf48) | 62.35 mW (run 43, 783cf04) | not measured | not measured |
| Throughput, sustained workload | >= 0.9 bins per lane-cycle | 0.9706 (run 14, 548a5c4) | 0.9706 (run 17, 6c190de) | 0.9706 (run 21, 5ac2f83) | 0.9706 (run 25, 8060817) | 0.9706 (run 28, 25ac64f) | 0.9706 (run 32, 9ca69a2) | 0.9706 (run 37, 649746e) | 0.9706 (run 43, 783cf04) | 0.9706 (run 46, 79c93fc) | 0.9706 (run 48, 28f23b8) |
| Marker to last scale | <= 1,200 cycles | 1,341, miss, marker-only vectors in a row after a full-bank picture (run 46, 79c93fc) | 1,341, miss, marker-only vectors in a row after a full-bank picture (run 46, 79c93fc) | 1,341, miss, marker-only vectors in a row after a full-bank picture (run 46, 79c93fc) | 1,341, miss, marker-only vectors in a row after a full-bank picture (run 46, 79c93fc) | 1,341, miss, marker-only vectors in a row after a full-bank picture (run 46, 79c93fc) | 1,341, miss, marker-only vectors in a row after a full-bank picture (run 46, 79c93fc) | 1,341, miss, marker-only vectors in a row after a full-bank picture (run 46, 79c93fc) | 1,341, miss, marker-only vectors in a row after a full-bank picture (run 46, 79c93fc) | 320, with marker-only vectors in a row (run 46, 79c93fc) | 320, with marker-only vectors in a row (run 48, 28f23b8) |
| No transfer while the core is in reset | resets run, four phases | miss, one vector, init word or scale taken at the edge at which the core clears (run 48, 28f23b8) | miss, one vector, init word or scale taken at the edge at which the core clears (run 48, 28f23b8) | miss, one vector, init word or scale taken at the edge at which the core clears (run 48, 28f23b8) | miss, one vector, init word or scale taken at the edge at which the core clears (run 48, 28f23b8) | miss, one vector, init word or scale taken at the edge at which the core clears (run 48, 28f23b8) | miss, one vector, init word or scale taken at the edge at which the core clears (run 48, 28f23b8) | miss, one vector, init word or scale taken at the edge at which the core clears (run 48, 28f23b8) | miss, one vector, init word or scale taken at the edge at which the core clears (run 48, 28f23b8) | miss, one vector, init word or scale taken at the edge at which the core clears (run 48, 28f23b8) | miss, one vector, init word or scale taken at the edge at which the core clears (run 48, 28f23b8) | pass (run 48, 28f23b8) |
| Bit-exact scales and sums, RTL and every netlist | all agree | pass, gatesim 22 of 22 (run 14, 548a5c4) | pass, gatesim 24 of 24 (run 17, 6c190de) | pass, gatesim 24 of 24 (run 21, 5ac2f83) | pass, gatesim 24 of 24 (run 25, 8060817) | pass, gatesim 24 of 24 (run 28, 25ac64f) | pass, gatesim 24 of 24 (run 32, 9ca69a2) | pass, gatesim 24 of 24 (run 37, 649746e) | pass, gatesim 24 of 24 (run 43, 783cf04) | pass, gatesim 24 of 24 (run 46, 79c93fc) | pass, gatesim 24 of 24 (run 48, 28f23b8) |
| Die, 3:2 with long west and east edges | <= 17,332 um2 | 17,331.8 um2 (run 14, 548a5c4) | 17,331.8 um2 (run 17, 6c190de) | 17,331.8 um2 (run 21, 5ac2f83) | 17,331.8 um2 (run 25, 8060817) | 17,331.8 um2 (run 28, 25ac64f) | 17,331.8 um2 (run 32, 9ca69a2) | 15,569.1 um2, 101.52 x 153.36 um, goal <= 15,598 um2 (run 37, 649746e) | 15,569.1 um2, 2.0's die (run 43, 783cf04) | 15,569.1 um2, 2.1's die (run 46, 79c93fc) | 15,569.1 um2, 2.2's die (run 48, 28f23b8) |
| Routing layers | signal M1 to M7, M8 and M9 power | held (run 14, 548a5c4) | held (run 17, 6c190de) | held (run 21, 5ac2f83) | held (run 25, 8060817) | held (run 28, 25ac64f) | held, only M1 to M4 and V1 to V3 changed (run 32, 9ca69a2) | held (run 37, 649746e) | held (run 43, 783cf04) | held (run 46, 79c93fc) | held (run 48, 28f23b8) |
| DRC, LVS | nothing beyond a stock block's | pass (run 14, 548a5c4) | pass (run 17, 6c190de) | pass (run 21, 5ac2f83) | pass (run 25, 8060817) | pass (run 28, 25ac64f) | pass (run 32, 9ca69a2) | pass (run 37, 649746e) | pass (run 43, 783cf04) | pass (run 46, 79c93fc) | pass (run 48, 28f23b8) |
| Synthesized cells | <= 100,000 | 35,454 (run 14, 548a5c4) | 35,432 (run 17, 6c190de) | 35,644 (run 21, 5ac2f83) | 35,777 (run 25, 8060817) | 35,777 (run 28, 25ac64f) | 35,925 (run 32, 9ca69a2) | 35,925 (run 37, 649746e) | 36,105 (run 43, 783cf04) | 36,127 (run 46, 79c93fc) | 36,126 (run 48, 28f23b8) |
| Placed cells, sign-off's count | none | 40,455 (run 14, 548a5c4) | 40,723 (run 17, 6c190de) | 40,958 (run 21, 5ac2f83) | 42,008 (run 25, 8060817) | 42,890 (run 28, 25ac64f) | 42,890 (run 32, 9ca69a2) | 42,639 (run 37, 649746e) | 42,910 (run 43, 783cf04) | 42,914 (run 46, 79c93fc) | 42,920 (run 48, 28f23b8) |
| Coverage, lines and branches | >= 90% | 99.7%, 99.7% (run 14, 548a5c4) | 99.7%, 99.7% (run 17, 6c190de) | 99.7%, 99.7% (run 21, 5ac2f83) | 99.7%, 99.7% (run 25, 8060817) | 99.7%, 99.7% (run 28, 25ac64f) | 99.7%, 99.7% (run 32, 9ca69a2) | 99.7%, 99.7% (run 37, 649746e) | 99.7%, 99.7% (run 43, 783cf04) | 99.7%, 99.7% (run 46, 79c93fc) | 99.7%, 99.7% (run 48, 28f23b8) |
| Mutants caught, control mutants | >= 85%, >= 70% | 90%, 100% (run 14, 548a5c4) | 90%, 100% (run 17, 6c190de) | 90%, 100% (run 21, 5ac2f83) | 90%, 100% (run 25, 8060817) | 90%, 100% (run 28, 25ac64f) | 90%, 100% (run 32, 9ca69a2) | 90%, 100% (run 37, 649746e) | 90%, 100% (run 43, 783cf04) | 90%, 100% (run 46, 79c93fc) | 90%, 100% (run 48, 28f23b8) |
| Liberty views against flat timing | no view optimistic beyond its flat margin | pass (run 13, 70fff5f) | pass (run 18, ccf2997) | pass (run 22, 313fbe2) | pass (run 25, 8060817) | pass (run 29, 6c87f55) | pass (run 33, 5860240) | pass (run 38, 2d4f23f) | pass (run 45, 5101f67) | pass (run 47, 948a13c) | pass (run 49, 712a8d2) |
| Hand-off set in a fresh timer, setup at SS | none, read beside sign-off | +67.8 ps (run 12, 70fff5f) | +48.9 ps (run 18, ccf2997) | +41.1 ps (run 22, 313fbe2) | +31.5 ps (run 25, 8060817) | +46.9 ps (run 29, 6c87f55) | +46.9 ps (run 33, 5860240) | +12.3 ps (run 38, 2d4f23f) | +10.6 ps (run 45, 5101f67) | +10.6 ps (run 47, 948a13c) | +10.6 ps (run 49, 712a8d2) |

The traffic window runs from 1,000 to 23,000 ns of the workload run, and
from 899 to 20,684 ns from 2.1 on, the same cycles at 1.000 ns. The IR
analysis adds 4 mW for each SRAM up to 1.1, 4.5 mW from 1.2 and 5.0 mW from
2.1. Every SRAM timing figure, power figure and IR drop is an
estimate on the SRAM's typical-only model. The die limit is 17,332 um2 up
to 1.5 and 15,598 um2 from 2.0. The 1.1, 2.2 and 2.3 cell counts are those
of their reference syntheses, since the ECOs add 268 cells to the 1.0
netlist, 4 to 2.1's and 6 to 2.2's. The marker figures of 1.0 to 2.1 are
those of 2.1's RTL under 2.2's burst cases (run 46). Their own workload
runs, with no marker-only vectors in a row, gave 173 cycles. The patches of
1.1 to 1.5 add a status register, SRAM clock gates and the counters'
restart, and change nothing that moves a marker or a scale, so 1.0 to 2.0
are taken to miss the same way. The case was not run on their RTL. In the
same way the reset entry cells of 1.0 to 2.1 are those of 2.2's RTL under
2.3's bench case, since no patch before 2.3 changes the reset synchronizer
or how the three outputs are reset. 2.2's workload run holds the marker
case, so its whole-run power is not comparable with 2.1's and
was not measured. The release runs rebuilt these layouts and held every
recorded figure to within 2%.

## Status

Releases 1.0 to 2.3 are signed off and released. Run 49, `make release
SIGNOFF_CONFIGS=moberly_rmc_1000lp_eco4` on a fresh clone of 712a8d2,
rebuilt the ten layouts and their hand-off sets, gave SIGNOFF PASS with
`--release` for 2.3 (32 passed), passed the project's checks on all ten
layouts, held the netlists, DEFs, GDS and SPEFs of 1.0 to 2.2 to their
release digests (45 of 45) and passed the LEF checks. 2.3's netlist, DEF
and GDS are byte-equal to the ones that run 48 signed off. The nine earlier
configurations were not signed off again in run 49, since a release run of
all ten takes about four and a half hours; their `--release` passes are
those of run 47 (1.0 to 2.2 at 948a13c), and their layouts are byte-equal
to those releases. signoff/pending is empty.

| Release | Commit | Release run | Figures from |
|---|---|---|---|
| 1.0 | e905a7a | 15 | run 14, 548a5c4 |
| 1.1 | ccf2997 | 18 | run 17, 6c190de |
| 1.2 | 313fbe2 | 22 | run 21, 5ac2f83 |
| 1.3 | e5d1302 | 26 | run 25, 8060817 |
| 1.4 | 6c87f55 | 29 | runs 27 and 28, f2671a1 and 25ac64f |
| 1.5 | 5860240 | 33 | runs 31 and 32, b1e4f95 and 9ca69a2 |
| 2.0 | 2d4f23f | 38 | runs 36 and 37, e21ee4f and 649746e |
| 2.1 | 5101f67 | 45 | runs 42 and 43, 783cf04 |
| 2.2 | 948a13c | 47 | run 46, 79c93fc |
| 2.3 | 712a8d2 | 49 | run 48, 28f23b8 |

Closed for each release: specification, reference model, RTL with four
lanes, testbench, constraints for both modes, synthesis, floorplan, power
grid, scan, clock tree, routing, the ECO stage, GDS, LEF and Liberty views,
the hand-off set with its own constraints, every sign-off check and the
project's checks. Closed for 1.4 in addition: the 45 spare islands and their
census, and the check of the gated SRAM clock edges, which also runs on 1.3.
Closed for 1.5: the counter restart in the interface and specification,
the patch and its tests and faults, the metal-only ECO with the census of
its used spares, the comparison of its masks with 1.4's and its hand-off.
Closed for 2.0: the outline derived in the specification from 1.5's
measured layout (run 34), its own floorplan, grid, clock places and spare
stage (run 36), the floorplan check with its own targets and 1.5's pin
order, its hand-off set and integration notes, and a GDS stream that gives
the same bytes for the same layout, now held by the release digests
(run 35). Closed for 2.1: the profile by path class of 2.0 at 1.000 ns and
the synthesis at 1.000 ns (run 39), its layout on 2.0's floorplan with 2.0's
clock places and SRAM gate split (run 42), its sign-off (run 43), its own
checks with the crossings at a moving phase and the LEF check against 2.0,
its CI lane, hand-off set, views and documents, the trace of 2.0's hold at
SS (run 40), the spare and floorplan stages' reports of cut spine
channels (run 41), and its release run (run 45). Closed for 2.2: the
marker admission in the specification and interface, its RTL patch, the
back-to-back marker cases of the workload run and three faults, the ECO of
four cells on 2.1's routed layout with its sign-off (run 46), its own
checks, CI lane, hand-off set, views and documents, the design review of
the change, and its release run (run 47). Closed for 2.3: the reset entry
in the specification and interface, its RTL patch with a falling-edge
synchronizer stage, the bench case at four phases and three faults, the
ECO of six cells on 2.2's routed layout with its sign-off (run 48), the
floorplan and scan check with lock-up stages, the clock check at each
sink's active edge, its own checks, CI lane, hand-off set, views and
documents, the design review of the change, and its release run (run 49).

Nothing is open in signoff/pending, but two requirements are not met by
the earlier releases, which are not changed:

- Releases 1.0 to 2.1 can send a picture's last scale more than 1,200
  cycles after its marker when fewer than seven other vectors separate two
  marker vectors (1,341 cycles in run 46). Release 2.2 mends it.
- Releases 1.0 to 2.2 break the rule that no port accepts a transfer while
  the logic behind it is in reset: at the edge at which a core reset clears
  the core, each of the vector, init and scale ports can still take one
  transfer, which the reset drops (run 48). Release 2.3 mends it.

The known limits of what was checked are listed in the release notes.

## Building and testing

The test command is `bash scripts/ci.sh`, which the CI calls. It runs eleven
lanes side by side:

- the sign-off command's lock, design, bench, coverage and mutant checks on
  1.0, and the same on the patched 1.1 design
- 1.0's flow through detailed placement, with equivalence of the placed
  netlist, the early sign-off on the placed DEF and the floorplan check
- the 900 MHz grade's lock, design and bench checks at 1.111 ns and its flow
  through detailed placement with the same checks
- the same for the low-power grade, with coverage and mutants of its own RTL
- the same for the spare-cell base, whose coverage and mutants are those of
  the low-power grade's lane since it has the same RTL, with the census of
  the spares on the placed DEF, then the 1.5 ECO's edit of that placed
  database with equivalence of the edited netlist against the patched RTL,
  a shift through the chains and the census with the used spares
- the sign-off command's lock, design, bench, coverage and mutant checks on
  the patched 1.5 design
- 2.0's lock check and its flow through detailed placement, with
  equivalence of the placed netlist with the patched RTL, the early
  sign-off on the placed DEF, the floorplan check with 2.0's targets and the
  census of its spares
- 2.1's lock, design and bench checks with the testbench at 1.000 ns, and
  its flow through detailed placement with equivalence of the placed
  netlist, the early sign-off, the floorplan check with 2.1's targets and
  the census, then 2.2's ECO on that placed database with equivalence of
  the changed netlist against 2.2's RTL, the early sign-off and the census,
  and 2.3's ECO on 2.2's changed database with the same three steps
- the sign-off command's lock, design, bench, coverage and mutant checks on
  the patched 2.2 design, and the same on the patched 2.3 design

On a clean clone with an empty HOME, `.ci/run` passed its 49 steps in
15 minutes 19 seconds at commit 7b4ae3e (15 cores, beside a release run).

The project needs the machine's sign-off command `signoff`, OpenROAD with
OpenSTA, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts.
A configuration is signed off only when `signoff` prints SIGNOFF PASS. The
synthesis, layout, simulation and equivalence tools, their versions and the
steps that each runs are listed in [tools/README.rst](tools/README.rst).

| Target | Result |
|---|---|
| `make signoff` | rebuilds every release from the checkout and runs the whole sign-off, the project's checks, the digest check and the LEF check (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make release` | from a clean tree, rebuilds every layout and hand-off set and signs them off with `--release`, with the sign-off reports in `RELEASE_SIGNOFF_OUT` (by default a folder beside the checkout), since the faults check copies the checkout with its build folder; `SIGNOFF_CONFIGS` narrows the sign-off runs of it and of `make signoff` to some configurations |
| `make handoff-1.0` to `make handoff-1.5`, `make handoff-2.0` to `make handoff-2.3` | the hand-off set of a release, timed in fresh sessions |
| `make synth`, `make place`, `make layout` | synthesis, placement and the routed 1.0 layout in build/, which can be a link to a scratch folder |
| `make checks` | the project's checks on the routed layout |
| `make equivalence NETLIST=...` | equivalence of a netlist with the RTL |
| `make update-views` | copies fresh LEF and Liberty views into views/ |
| `eco1-*`, `grade900-*`, `grade900lp-*`, `spares-*`, `eco2-*`, `compact-*`, `fast-*`, `eco3-*`, `eco4-*` | the same steps for 1.1, 1.2, 1.3, 1.4, 1.5, 2.0, 2.1, 2.2 and 2.3 |
| `make spares-census` | the census of the 1.4 spares after detailed placement, after the tree and on the final layout |
| `make eco2-layout`, `make eco2-checks` | the 1.5 ECO on 1.4's final database, and its own checks with the census of its used spares |
| `make compact-layout`, `make compact-checks` | the 2.0 layout, and its own checks with its floorplan check and census |
| `make fast-layout`, `make fast-checks` | the 2.1 layout, and its own checks with its floorplan check, census, crossings at a moving phase and LEF check against 2.0 |
| `make eco3-layout`, `make eco3-checks` | the 2.2 ECO on 2.1's final database, and 2.1's own checks on it with the LEF check against 2.1 |
| `make eco4-layout`, `make eco4-checks` | the 2.3 ECO on 2.2's final database, and 2.2's own checks on it with the LEF check against 2.2 |
| `make fast-profile`, `make fast-hold-paths` | setup endpoints by path class and the worst hold paths of a layout at 1.000 ns |
| `bash scripts/run_bench.sh` | every testbench run on RTL in Verilator |

## Documents

- [doc/specification.rst](doc/specification.rst): function, pipeline,
  floorplan, clocking and verification plan
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome
  of every conflict
- [doc/integration.rst](doc/integration.rst): the hand-off set and what the
  chip team needs to place the block
- [doc/design_review.rst](doc/design_review.rst): review findings and the
  tests that cover them
- [doc/releases.rst](doc/releases.rst): how each release was built, and the
  known limits
- [runs/table.rst](runs/table.rst): the table of runs, with a record of each
  run that decided something
