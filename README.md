# Moberly-RMC

Moberly-RMC is the CABAC rate-model calibrator of one VVC encoder core. Four
lockstep bin-coder lanes code the bins of the CUs that the partition search
chose with the VVC arithmetic coder, measure the bits that each syntax
element really cost against the search's estimate, and once per picture
refit one cost scale for each of 128 buckets (16 syntax-element groups by 8
block classes). It is a flat ASAP7 hard macro with nine 128 x 64 register-file
macros, closed at 800 MHz at SS (0.63 V, 100 C).

![Routed layout, run 07: lane bands north to south, the context SRAM spine at a third of the width, the sums SRAM on the east edge](doc/layout.png)

The picture is made by `make readme-picture` from the routed layout.

## Targets and results

Each figure names the run in runs/ that made it and the commit of that run.
Sign-off figures are from the whole sign-off run 07 on the layout of commit
3b0265e.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 40 ps uncertainty | 1.25 ns, setup slack >= 0 | +75.2 ps, worst of both modes | 07, 3b0265e |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +7.3 ps | 07, 3b0265e |
| Core clock insertion delay, SS and FF, both modes | <= 350 ps | 292 ps at SS, 173 ps at FF | 06, 3b0265e |
| SRAM clock lead over their registers at FF | >= 50 ps | 56.4 ps | 06, 3b0265e |
| Port budgets, drivers and loads | as specified | sign-off sdc, constrained and clocks pass | 07, 3b0265e |
| Throughput, sustained workload | >= 0.9 bins per lane-cycle | 0.9706 | 07, 3b0265e |
| Marker to last scale | <= 1,200 cycles | 173 | 07, 3b0265e |
| Bit-exact scales and sums | RTL and every netlist | 11 of 11 runs on RTL, 22 of 22 on the synthesized and routed netlists | 07, 3b0265e |
| Static IR drop, 4 mW per SRAM | <= 2% per rail | 2.76% VDD, 2.24% VSS (fails) | 07, 3b0265e |
| SLVT share | <= 28% of cells | 0% (LVT only) | 06, 3b0265e |
| Outline | 3:2, long west and east edges, 53% | 104.1 x 155.5 um core, 53.3% at floorplan, 63% placed | 07, 3b0265e |
| Routing layers | signal M1 to M7, M8 and M9 power | held by the floorplan check and sign-off routing | 07, 3b0265e |
| DRC, LVS | no marker beyond a stock block's | pass (DRC on 36 of 176 windows) | 07, 3b0265e |
| Power at TT, sustained workload | none | 84.0 mW | 07, 3b0265e |
| Cells | about 50,000 placed | 35,454 synthesized, 43,421 placed without fill | 07, 3b0265e |

## Status

Not signed off. The whole sign-off run passes every check but the static IR
drop, which stands in signoff/pending with its figures; the grid over the
SRAM spine is being reworked.

Closed: specification, reference model, RTL with four lanes, testbench,
constraints for both modes, synthesis, floorplan, scan, clock tree, routing,
GDS, LEF and Liberty views, and every sign-off check but the IR drop.

Open: static IR drop.

RTL freeze: the RTL of commit a914e5b is frozen, and a later change needs a
reason from a report, a review or a failing test. The core outline at freeze
is 104.112 x 155.52 um in a die of 108.432 x 159.84 um. CI measures coverage
from here on (99.7% of lines and branches in run 07).

The block is flat, with one level, so the sign-off tool's levels check and
flat timing across a hierarchy do not apply. The own checks that stand
beside the sign-off command (`make checks`) are the scan shift simulation
through all 17 chains, the four-state reset simulation, the SLVT share and
the clock insertion and SRAM lead.

## Building and testing

The test command is `bash scripts/ci.sh`. It runs the sign-off command's
lock, design, bench and mutant checks, the flow through detailed placement,
equivalence of the placed netlist with the RTL, the early sign-off on the
placed DEF and the floorplan check.

- `make synth`, `make place`: synthesis and the layout through detailed
  placement, into build/ (make it a link to a scratch folder).
- `make eqcheck NETLIST=...`: equivalence of a netlist with the RTL.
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
