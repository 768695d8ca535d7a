# Moberly-RMC

Moberly-RMC is the CABAC rate-model calibrator of one VVC encoder core. Four
lockstep bin-coder lanes code the bins of the CUs that the partition search
chose with the VVC arithmetic coder, measure the bits that each syntax
element really cost against the search's estimate, and once per picture
refit one cost scale for each of 128 buckets (16 syntax-element groups by 8
block classes). It is a flat ASAP7 hard macro with nine 128 x 64 register-file
macros, closed at 800 MHz at SS (0.63 V, 100 C).

![Routed layout, runs 09 and 10: lane bands north to south, the context SRAM spine at a third of the width, the sums SRAM on the east edge](doc/layout.png)

The picture is made by `make readme-picture` from the routed layout.

## Targets and results

Each figure names the run in runs/ that made it and the commit of that run.
Sign-off figures are from the whole sign-off run 10 of commit e13a0a0,
which gave SIGNOFF PASS. Its layout is that of run 09 (commit 7fc351c),
rebuilt unchanged.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 40 ps uncertainty | 1.25 ns, setup slack >= 0 | +74.7 ps, worst of both modes | 10, e13a0a0 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +7.1 ps at FF, +25.2 ps at SS | 10, e13a0a0 |
| Core clock insertion delay, SS and FF, both modes | <= 350 ps | 294.7 ps at SS, 173.9 ps at FF | 10, e13a0a0 |
| SRAM clock lead over their registers at FF | >= 50 ps | 57.3 ps | 10, e13a0a0 |
| Port budgets, drivers and loads, port register skew | as specified | sign-off sdc, constrained and clocks pass, port skew 11.1 ps | 10, e13a0a0 |
| Throughput, sustained workload | >= 0.9 bins per lane-cycle | 0.9706 | 10, e13a0a0 |
| Marker to last scale | <= 1,200 cycles | 173 | 10, e13a0a0 |
| Bit-exact scales and sums | RTL and every netlist | 11 of 11 runs on RTL, 22 of 22 on the synthesized and routed netlists | 10, e13a0a0 |
| Static IR drop, 4 mW per SRAM | <= 2% per rail | 1.02% VDD, 1.10% VSS (estimate) | 10, e13a0a0 |
| SLVT share | <= 28% of cells | 0% (LVT only) | 10, e13a0a0 |
| Outline | 3:2, long west and east edges, 53% | 104.1 x 155.5 um core, 53.3% at floorplan, 63% placed | 10, e13a0a0 |
| Routing layers | signal M1 to M7, M8 and M9 power | held by the floorplan check and sign-off routing | 10, e13a0a0 |
| DRC, LVS | no marker beyond a stock block's | pass (DRC on 36 of 176 windows) | 10, e13a0a0 |
| Coverage, lines and branches | >= 90% | 99.7%, 99.7% | 10, e13a0a0 |
| Mutants caught | >= 85% | 27 of 30 (90%) | 10, e13a0a0 |
| Power at TT, sustained workload | none | 84.0 mW (estimate, 75.9 mW in the SRAMs) | 10, e13a0a0 |
| Cells | at most 100,000 synthesized, a ceiling; the plan is the measured size | 35,454 synthesized, 43,256 placed without fill | 10, e13a0a0 |

## Status

Signed off. The whole sign-off run 10 gives SIGNOFF PASS, and the
project's own checks (`make checks`) pass on the same layout.

Closed: specification, reference model, RTL with four lanes, testbench,
constraints for both modes, synthesis, floorplan, power grid, scan, clock
tree, routing, GDS, LEF and Liberty views, every sign-off check and the own
checks.

Open: no check fails and signoff/pending is empty. The known limits of
what was checked are:

- The SRAM model is typical only, so every SRAM timing figure, the power and
  the IR drop are estimates. The IR analysis takes each SRAM at 8.44 mW, its
  Liberty power from the workload plus the specification's 4 mW.
- DRC ran on the command's sample of 36 of 176 windows, and on two more
  samples of 36 in run 08. The other windows were not checked.
- Hold at FF has 7.1 ps of margin. A chip-level timing run that reads the
  block's views should keep a few picoseconds for the difference between
  flat and view-based hold.
- Three mutants survive. Run 09 shows that none of them changes what the
  ports see, so no test can catch them.
- The placed design has 43,256 cells, under the starting estimate of
  50,000. Four lanes is the most that the specification allows, and no logic
  is added for size.
- Current density is not checked, since the kit gives no limit.

RTL freeze: the RTL of commit a914e5b is frozen, and a later change needs a
reason from a report, a review or a failing test. The core outline at freeze
is 104.112 x 155.52 um in a die of 108.432 x 159.84 um. CI measures coverage
from here on.

The block is flat, with one level, so the sign-off tool's levels check and
flat timing across a hierarchy do not apply. The own checks that stand
beside the sign-off command (`make checks`) are the scan shift simulation
through all 17 chains, the four-state reset simulation, the SLVT share and
the clock insertion and SRAM lead.

## Building and testing

The test command is `bash scripts/ci.sh`. It runs the sign-off command's
lock, design, bench, coverage and mutant checks, the flow through detailed
placement, equivalence of the placed netlist with the RTL, the early
sign-off on the placed DEF and the floorplan check.

- `make signoff`: rebuilds every result from the checkout, then runs the
  whole sign-off and the own checks (the sign-off run took 35 minutes in
  run 09).
- `make layout`: the routed layout (build/layout: final.gds, final.def,
  final.v, final.spef) and the hand-off views (build/views: LEF, Liberty at
  SS and FF, SPEF, and the SDC that wrote them).
- `make synth`, `make place`: synthesis and the layout through detailed
  placement, into build/ (make it a link to a scratch folder).
- `make checks`: the own checks on the routed layout.
- `make equivalence NETLIST=...`: equivalence of a netlist with the RTL.
- `bash scripts/run_bench.sh`: every testbench run on RTL in Verilator.

The project needs the sign-off command `signoff`, OpenROAD, Verilator, KLayout
and the ASAP7 platform of OpenROAD-flow-scripts. The synthesis, layout,
simulation and equivalence tools, their versions and the steps that each
runs are listed in tools/README.rst.

## Documents

- doc/specification.rst: the block, its function, pipeline, floorplan,
  clocking and verification plan.
- doc/interface.rst: ports, registers and the outcome of every conflict.
- doc/design_review.rst: the review findings and the tests that cover them.
- runs/: the table of runs and a record of each run that decided something.
