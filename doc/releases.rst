Moberly-RMC releases
====================

Moberly-RMC is one flat hard macro on ASAP7. Releases 1.0 to 1.5 keep the
die, signal pins, pin order and power grid of release 1.0, so a chip built
around one of them takes any later one of them as a drop-in. Release 2.0
is a derivative on a smaller die that keeps the pin sides and order but
not the positions, and needs a new abstract at the top. Release 2.1 is
2.0's function at 1 GHz and a drop-in for 2.0. Release 2.2 is 2.1 with
the marker admission mended, and release 2.3 is 2.2 with the reset entry of
the core's handshake outputs mended, each as an ECO and a drop-in for the
one before. Each release is built by ``make release`` from a fresh clone.
The target refuses a changed working tree, removes every result, rebuilds
every layout and hand-off set, times the sets and compares their views with
flat timing, and runs the sign-off with ``--release`` beside the project's
checks, the digest check of the earlier releases and the LEF checks. Its
sign-off reports go to ``RELEASE_SIGNOFF_OUT``, a folder outside the
checkout, because the faults check copies the checkout with its build
folder for each fault. Up to 2.2 every release run signed off every
configuration. For 2.3, ``SIGNOFF_CONFIGS`` narrowed the sign-off to 2.3's
configuration, and the nine earlier layouts were rebuilt and held to the
digests of their release runs instead.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Release run
     - Change
   * - 2.3
     - 712a8d2
     - 49
     - reset entry of the handshake outputs, an ECO of 2.2 and a drop-in
       for it
   * - 2.2
     - 948a13c
     - 47
     - marker admission, an ECO of 2.1 and a drop-in for it
   * - 2.1
     - 5101f67
     - 45
     - 2.0's function at 1 GHz, a drop-in for 2.0
   * - 2.0
     - 2d4f23f
     - 38
     - 1.5's function on a die 10% smaller, not a drop-in
   * - 1.5
     - 5860240
     - 33
     - stall counters restart on a read, a metal-only ECO of 1.4
   * - 1.4
     - 6c87f55
     - 29
     - 1.3 laid out again with islands of spare cells
   * - 1.3
     - e5d1302
     - 26
     - a clock gate on each SRAM port
   * - 1.2
     - 313fbe2
     - 22
     - 1.1 closed again at 900 MHz
   * - 1.1
     - ccf2997
     - 18
     - the saturation register, as an ECO on 1.0
   * - 1.0
     - e905a7a
     - 15
     - first release, 800 MHz

Release 2.3: reset entry
------------------------

Releases 1.0 to 2.2 clear ``bin_ready``, ``init_ready`` and ``scale_valid``
with the core reset, so each can still be high in the first cycle of a
core reset, and the edge at which the core clears takes one more vector,
init word or scale, which the reset then drops. Release 2.3 clears the
three outputs one edge ahead of the core reset, from a falling-edge second
stage of the ``rst_n`` synchronizer (specification, sections Resets and
Reset entry (release 2.3)), as an ECO on 2.2's routed layout. Its limits are
2.2's under its own name, and every target of 2.2 holds.

What changes at the pins: with ``rst_n`` falling between ``clk`` edges N and
N + 1, the three outputs are low after edge N + 2, so no transfer is taken
at N + 3 or later until the port's ready or ``scale_valid`` rises again, and
an item held on offer is taken at the first ready after the clear pass (one
edge later when the synchronizer takes a third edge). The core enters and
leaves reset at 2.2's edges, and the readies rise at the 133rd edge after
the release, as before. The half-cycle paths of the new stage need a ``clk``
low phase of at least 350 ps and a high phase of at least 163 ps at SS.
The die, pins, pin order, abstract, registers, latencies, reset lengths and
timing at the ports are 2.2's.

- The source copy in build/grade1000lp_eco4 is 2.2's with
  eco/reset_readies.patch and the bench with eco/reset_readies_bench.patch
  (resets at four phases of ``clk`` in the resets run). rtl/ and every
  earlier patch stay as they are, so 1.0 to 2.2 still build bit for bit.
- flow/eco4_reset_readies.tcl adds six cells on 2.2's final database and
  places them into fill: the falling-edge flop and its tie cell, an
  inverter into the second flop and one AND gate in front of each output.
  The falling-edge flop is the one new sink of the tree and a lock-up stage
  of chain 7, so the chain list is 2.2's. The repair found nothing to do,
  no cell of 2.2 moved and no spare was used.
- signoff/moberly_rmc_1000lp_eco4.toml signs it off with a frozen table
  against 2.2's final DEF (ports, pins, pin order, outline, placement, and
  the clock tree with the new sink excepted), goals at twice the planned
  patch, views/2.3, and ten faults: 2.2's seven and three that the reset
  entry cases catch (the readies or ``scale_valid`` clearing with the core
  reset, and the early reset taken from the second stage).
- ``make eco4-checks`` runs 2.2's own checks on the ECO, with the LEF check
  against views/2.2. The floorplan and scan check now counts every scan
  flop and follows lock-up stages, and the clock check takes a
  falling-edge sink's arrival at its falling edge. CI has a lane for 2.3:
  lock, design, bench, coverage and mutants of ``moberly_rmc_1000lp_eco4``,
  and the ECO's change on 2.2's placed change with equivalence, the early
  sign-off and the census.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.2
     - 2.3
     - Runs
   * - Transfers at the edge at which the core clears, resets run
     - 1 at each port (bench case fails)
     - none
     - 48
   * - Setup at SS, worst mode
     - +16.9 ps
     - +16.9 ps
     - 46; 48
   * - Hold at FF and SS
     - +7.2, +24.9 ps
     - +7.2, +24.9 ps
     - 46; 48
   * - Clock insertion at SS and FF, SRAM lead at FF
     - 335.1, 204.4 ps; 61.8 ps
     - 335.1, 204.4 ps; 61.8 ps
     - own checks; 48
   * - Power and SRAM power at TT, traffic window (estimate)
     - 82.84, 67.69 mW
     - 82.84, 67.69 mW
     - 46; 48
   * - Static IR drop, VDD and VSS (estimate)
     - 0.80%, 0.88%
     - 0.80%, 0.88%
     - 46; 48
   * - Cells added, moved, removed; nets rerouted
     - 4, 0, 0; 13
     - 6, 0, 0; 12
     - 46; 48
   * - Placed cells, sign-off's count
     - 42,914
     - 42,920
     - 46; 48
   * - Coverage, mutants, faults caught
     - 99.7% / 99.7%, 90%, 7 of 7
     - 99.7% / 99.7%, 90%, 10 of 10
     - 46; 48

Run 48 is the ECO and its whole sign-off with ``--record``, and run 49 is
the release run. The limits of 2.2 stay, but for the reset entry, which 2.3
mends. For 2.3 these hold:

- A falling-edge stage that settles late can meet the core reset and miss
  ``scale_valid`` or a ready, whose paths are up to 50 ps longer, and the
  port then takes one transfer at the edge at which the core clears. The
  kit gives no metastability data, so no failure rate is derived.
- The bench's 90% phase cannot tell 2.3 from 2.2, because the bench cannot
  see a third synchronizer edge, and RTL simulation never takes one.
- The lock-up stage's test coverage is reasoned, since no ATPG was run.
- The views rule of the ECO's folder does not remake the views when the
  ECO's layout changes in an existing build folder, so run 48 signed off
  views of the first ECO layout, within the rebuilt check's allowance. The
  release run built them from the final layout, and views/2.3 holds those
  (run 49).
- The release run signed off 2.3 alone. 1.0 to 2.2 were rebuilt byte-equal
  to their releases, whose ``--release`` passes are run 47's.

Release 2.2: marker admission
-----------------------------

Releases 1.0 to 2.1 take up to eight marker vectors at consecutive edges,
because ``bin_ready`` stays high after a marker until its refit stall acts,
and each of those markers then waits for the refit windows of all the
markers ahead of it, so a run of marker-only vectors sends a picture's last
scale more than 1,200 cycles after its marker (Known limits). Release 2.2
closes the vector port from a marker's transfer until the marker's refit
window ends (specification, sections Stall and Marker admission (release
2.2)), as an ECO on 2.1's routed layout. Its limits are 2.1's under its own
name, and every target of 2.1 holds.

What changes at the pins: after the transfer of a marker vector at edge T,
``bin_ready`` is low after edge T and stays low until that picture's refit
pass has ended. With ``scale_ready`` held high, the next vector is taken
three edges after the picture's last scale at the earliest. Nothing else
changes at the pins, and the die, pins, pin order, abstract, registers,
latencies of a single picture, reset lengths and timing at the ports are
2.1's.

- The source copy in build/grade1000lp_eco3 is 2.1's with
  eco/marker_admission.patch (one term in the ready logic of
  ``rmc_ingress``) and the bench with eco/marker_admission_bench.patch (the
  back-to-back marker cases in the workload run). rtl/ and every earlier
  patch stay as they are, so 1.0 to 2.1 still build bit for bit.
- flow/eco3_marker.tcl adds the term's four cells beside ``bin_ready`` on
  2.1's final database and places them into fill, and flow/eco_repair.tcl,
  1.1's repair under the ECO's name, found nothing to repair. No cell of 2.1
  moved, no flop was added, so the chains and the tree are 2.1's, and no
  spare was used.
- signoff/moberly_rmc_1000lp_eco3.toml signs it off with a frozen table
  against 2.1's final DEF (ports, pins, pin order, outline, placement,
  clock tree), goals at twice the planned patch, views/2.2, and seven faults:
  1.5's four restart faults and three that the admission cases catch (the
  admission removed, the port closing an edge late, a pass ending before
  its last scales).
- ``make eco3-checks`` runs 2.1's own checks on the ECO, with the LEF check
  against views/2.1. CI has a lane for 2.2: lock, design, bench, coverage
  and mutants of ``moberly_rmc_1000lp_eco3``, and the ECO's change on 2.1's
  placed database with equivalence, the early sign-off and the census. The
  whole CI, 44 steps, passed in 700 s on a clean clone of 948a13c.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1
     - 2.2
     - Runs
   * - Marker to last scale, workload run (goal at most 1,200)
     - 173
     - 320
     - 43, 46; 46
   * - Throughput, sustained workload
     - 0.9706
     - 0.9706
     - 43; 46
   * - Cells added, moved, removed; nets rerouted
     -
     - 4, 0, 0; 13
     - 46
   * - Setup at SS, worst mode
     - +17.1 ps
     - +16.9 ps
     - 43; 46
   * - Hold at FF and SS
     - +7.2, +24.9 ps
     - +7.2, +24.9 ps
     - 43; 46
   * - Clock insertion at SS and FF, SRAM lead at FF
     - 335.1, 204.4 ps; 61.8 ps
     - 335.1, 204.4 ps; 61.8 ps
     - own checks; 46
   * - Power and SRAM power at TT, traffic window (estimate)
     - 82.84, 67.69 mW
     - 82.84, 67.69 mW
     - 43; 46
   * - Static IR drop, VDD and VSS (estimate)
     - 0.80%, 0.88%
     - 0.80%, 0.88%
     - 43; 46
   * - Placed cells, sign-off's count
     - 42,910
     - 42,914
     - 43; 46
   * - Coverage, mutants, faults caught
     - 99.7% / 99.7%, 90%, 4 of 4
     - 99.7% / 99.7%, 90%, 7 of 7
     - 43; 46

The figure of 2.2's workload run rises from 173 to 320 because the run now
holds the burst cases, which 2.1 fails (Known limits). Run 46 is the ECO
and its whole sign-off with ``--record``, and run 47 is the release run.

The limits of 2.1 stay. For 2.2 these hold:

- The worst case of the specification's section Scale latency, about 375
  cycles, is a sum. The bench's worst is 320 cycles and the design
  review's 357.
- The admission check of the bench runs with ``scale_ready`` held high.
  After a wait at the port, ``bin_ready`` can rise while scales of the
  picture are still queued, which no check holds to a figure.

Release 2.1: the 1 GHz grade of 2.0
-----------------------------------

The encoder core's next speed grade runs at 1 GHz. Release 2.1 is release
2.0's function closed at 1.000 ns and a drop-in for 2.0, with 2.0's die,
core, margins, rows, macro places, halos, power grid and row-end straps, and
2.0's signal and supply pins, pin order and abstract (specification, section
1 GHz grade of the compact derivative (release 2.1)). Its limits are 2.0's
with the clock at 1.000 ns, the port budgets at 400 and 500 ps, 5.0 mW per
SRAM for IR, and the power window and goals of the shorter period, 899 to
20,684 ns with ``power_mw`` at most 88.9 and ``macro_power_mw`` at most
71.1. The die must be at most 15,598 um2 and equal to 2.0's.

- The source copy in build/grade1000lp_compact is 2.0's: rtl/ with
  eco/rtl.patch, eco/sram_clock_gating.patch and eco/stall_restart.patch,
  and the bench with eco/bench.patch and eco/stall_restart_bench.patch.
  2.1 has no RTL patch of its own. The profile of run 39 found no path class
  that the RTL must change, so every class was left to synthesis at
  1.000 ns, SLVT by repair and sizing, and the range-update loop stays one
  cycle.
- constraints/grade1000 sets the period, and the port budgets and crossing
  bounds follow it. Synthesis at 1.000 ns gives 36,114 cells.
- flow/grade1000lp_compact.tcl builds on 2.0's settings. It fixes the root
  and trunk buffers at 2.0's places (``clock_root_target fixed``) and names
  2.0's SRAM gate split (``sram_clock_nets``), three on the root net and six
  on the trunk net, where the lead search would put five on the root net
  (run 42).
- signoff/moberly_rmc_1000lp_compact.toml signs it off against its own
  locked limits, with the views of views/2.1 held equal to the rebuilt ones
  and 1.5's four restart faults planted in 2.1's own source copy. The
  floorplan check holds 2.1 to 2.0's outline, rows, halos, macro places,
  pin sides and pin order, and to its own starting utilization of 58.48%
  within one point of 58.5% (``make fast-check-floorplan``).
- ``make fast-checks`` runs the project's checks on 2.1: the floorplan
  check, the meeting and saturated-counter runs at 1.000 ns, the SRAM clock
  edges on the RTL and the routed netlist, the census, the register, reset
  and meeting cases at 1.002 ns, the LEF against views/2.0, the scan shift,
  the four-state reset run, the SLVT share and the clock check.
- CI has a lane for 2.1: sign-off's lock, design and bench checks of
  ``moberly_rmc_1000lp_compact`` at 1.000 ns, the flow to detailed
  placement, equivalence of the placed netlist with 2.1's RTL, the early
  sign-off on the placed DEF, the floorplan check with 2.1's targets and the
  census. The whole CI, 39 steps, passed in 567 s on a clean clone of
  4d6d77c.
- The spare stage now stops on an island that no row holds, and the
  floorplan stage logs the rows that each spine gap keeps. The floorplans of
  1.0, 1.4 and 2.0 and the spare databases of 1.4 and 2.0 are unchanged by
  this (run 41).

Run 39 profiled 2.0's layout and a synthesis at 1.000 ns, run 40 traced
2.0's hold at SS, run 41 made the spare and floorplan stages report cut
spine channels, run 42 chose the clock places and SRAM gate split and laid
2.1 out, and run 43 is its whole sign-off with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
     - Runs
   * - Clock period
     - 1.111 ns
     - 1.000 ns
     -
   * - Die (goal at most 15,598 um2, equal to 2.0's)
     - 101.52 x 153.36 um, 15,569.1 um2
     - 101.52 x 153.36 um, 15,569.1 um2
     - 37; 43
   * - Utilization of the synthesized netlist
     - 58.3%
     - 58.48%
     - 34; 39, 42
   * - Standard cells at sign-off, density over the keep-outs
     - 7,779.7 um2, 71.1%
     - 7,830.7 um2, 71.6%
     - 36, 37; 42, 43
   * - Hold buffers
     - 2,602
     - 2,740
     - 36; 42
   * - Setup at SS, worst mode
     - +23.6 ps
     - +17.1 ps
     - 37; 43
   * - Hold at FF and SS
     - +4.8, +9.9 ps
     - +7.2, +24.9 ps
     - 37; 43
   * - Clock insertion at SS and FF, both modes
     - 338.8, 207.1 ps
     - 335.1, 204.4 ps
     - own checks; 42
   * - SRAM lead at FF
     - 66.8 ps
     - 61.8 ps
     - own checks; 42
   * - Power at TT, traffic window (goal at most 80.0 and 88.9 mW, estimate)
     - 74.67 mW
     - 82.84 mW
     - 37; 43
   * - SRAM power at TT, traffic window (goal at most 64.0 and 71.1 mW,
       estimate)
     - 61.01 mW
     - 67.69 mW
     - 37; 43
   * - Static IR drop, VDD and VSS (estimate)
     - 0.72%, 0.80%
     - 0.80%, 0.88%
     - 37; 43
   * - SLVT share
     - 0.01% (3 cells)
     - 0.02% (9 cells)
     - 37; 42
   * - Synthesized cells, sign-off's placed cells
     - 35,925, 42,639
     - 36,105, 42,910
     - 37; 43
   * - Wire length
     - 291,462 um
     - 297,947 um
     - 37; 43
   * - Throughput, marker to last scale
     - 0.9706, 173
     - 0.9706, 173
     - 37; 43
   * - Coverage, mutants
     - 99.7% / 99.7%, 90%
     - 99.7% / 99.7%, 90%
     - 37; 43
   * - Restart faults caught
     - 4 of 4
     - 4 of 4
     - 37; 43
   * - DRC, LVS
     - pass, no marker beyond a stock block's on 36 of 176 windows
     - pass, no marker judged on 36 of 176 windows
     - 37; 43
   * - Hand-off set in a fresh timer, setup at SS and hold at FF
     - +12.3, +6.2 ps
     - +10.6, +7.7 ps
     - the two sets

The insertion delay and SRAM lead of 2.1 come from the project's clock
check on the routed layout that run 43 signs off. The power in the window
is 10.9% over 2.0's, for the same cycles at a 10% shorter period, so the
energy per cycle rose by 0.8%. Setup at SS fell by 6.5 ps, because power
recovery returned 208 of repair's 217 SLVT cells to LVT down to its 10 ps
margin in the flow's timing (run 42). Hold at SS rose from +9.9 to +24.9 ps,
and its worst path is now a scan input. The worst SRAM read at SS keeps
+25.9 ps on the flow's extraction (run 42). The hold buffers grew by 5%,
since the faster data cells shorten the short paths.

Run 43 ran the whole sign-off of 2.1 on the layout of 783cf04 with
``--record`` and gave SIGNOFF PASS (31 passed, with antenna, levels and
record not applicable). The gate-level simulations passed 24 of 24, and the
mutant check killed 90% of its mutants and every control mutant. The first
layout, with the lead search's SRAM gate split, passed every timing, clock
and power check (setup +26.5 ps, hold +6.9 ps, 82.89 mW) but failed the
faults check, because the configuration then planted the four faults in
2.0's source copy and no fault reached 2.1's bench. The configuration was
corrected before the final run. The first release run (run 44) rebuilt
2.1's layout byte for byte and passed its own checks, but 2.0's and 2.1's
sign-offs in it failed when the restart faults check filled the disk with
copies of the project, whose build folder then held the release's own
sign-off reports. ``make release`` now keeps those reports outside the
checkout. The release run is run 45 at 5101f67. It rebuilt the eight
layouts with their release digests, gave SIGNOFF PASS with ``--release``
for all eight configurations, and passed the project's checks, the digest
check and the LEF checks.

The grade's targets are in build/grade1000lp_compact (``make fast-layout``,
``fast-checks``, ``fast-census``, ``fast-handoff`` or ``handoff-2.1``,
``fast-update-views`` into views/2.1, ``fast-picture``, ``fast-profile``,
``fast-hold-paths`` and the rest).

The limits of 2.0 stay. For 2.1 these hold:

- The SRAM model is typical only, so every SRAM timing figure, the power
  and the IR drop are estimates. DRC ran on the command's sample of 36 of
  176 windows.
- Setup at SS keeps +17.1 ps at sign-off. Power recovery returns cells to LVT
  down to the flow's 10 ps margin, and the staging select and the
  accumulate products stand at that margin in the flow's timing (run 42).
- The insertion delay at SS is 335.1 ps, 14.9 ps under the 350 ps cap.
- The hand-off SPEF is the router's extraction. A fresh timer session on it
  reads setup at SS 6.5 ps worse than sign-off.
- Hold at SS on the reads of the three SRAMs on the root net is structural
  (run 40). It is +25.9 ps in 2.1, and every later layout must check it
  (``make fast-hold-paths``).
- The leakage by Vt is the flow's estimate at TT (1.23 mW before and after
  recovery). Sign-off's power check gives no split by Vt.
- The sign-off testbench sees ``cfg_clk`` at one phase of ``clk`` at
  1.000 ns. The other phases are covered by the register, reset and meeting
  cases at 1.002 ns, which run on the RTL only.
- Coverage, mutants and the restart faults run on 2.1's copy in the whole
  sign-off, not in CI. They join the CI lane only once 2.1 has an RTL patch
  of its own. Its RTL is 1.5's, whose coverage and mutants run in the 1.5
  lane.
- The clock variants of run 42 were judged at global route on the placement
  estimate. Only the chosen one and the first layout were routed, and no
  second trunk buffer was tried.

Release 2.0: the compact derivative
-----------------------------------

The chip holds eight calibrators, so area given back in the block counts
eight times. Release 2.0 is release 1.5's function synthesized afresh and
laid out anew on a die of 101.52 x 153.36 um (15,569.1 um2), 10% under the
17,331.8 um2 of 1.0 to 1.5 (specification, section Compact derivative
(release 2.0)). The pin sides and the order of the pins along each edge
are 1.5's, but the pin positions, the supply pins and the abstract change,
so 2.0 is not a drop-in. Its limits are 1.5's, with a locked die goal of at
most 15,598 um2:

- The source copy in build/grade900lp_compact is rtl/ with eco/rtl.patch,
  eco/sram_clock_gating.patch and eco/stall_restart.patch, and the bench
  has eco/bench.patch and eco/stall_restart_bench.patch. Synthesis gives
  the same netlist as 1.5's own reference synthesis, without the three
  clear registers that 1.5 keeps as unread logic.
- flow/grade900lp_compact.tcl builds on the spare-cell base's settings. It
  fixes the core at 99.792 x 149.04 um with 0.864 um margins west and east
  and 2.16 um north and south, stacks the four SRAM pairs from the south on
  a 36.72 um pitch, narrows the pin channels to 3.456 um and the y halos to
  0.81 um, and keeps the spine's joint at 35% of the core width.
- flow/row_end_straps.tcl adds a core M5 pair 0.1 um outside a macro halo
  where rows end and no pair lies within 1 um, so both rails of every row
  are fed from both sides. On 2.0 it adds one pair, east of the east SRAM
  column.
- flow/clock_places.tcl places the register trunk buffer on a fed site
  nearest the register centroid and the root buffer beside it
  (``clock_root_target registers``), both fixed before the SRAM branches
  are hung. The split of 1.4, three SRAM gates on the root net and six on
  the trunk net, comes out of the lead search unchanged.
- signoff/moberly_rmc_900lp_compact.toml signs it off against its own
  locked limits, with no frozen start, the views of views/2.0 held equal
  to the rebuilt ones and 1.5's four restart faults planted in its own
  source copy. The floorplan check holds 2.0 to its own outline, to its
  starting utilization of 58% within one point and to 1.5's pin order (``make
  compact-check-floorplan``).
- The GDS stream is repeatable since run 35, and the release digests hold
  the GDS of 1.0 to 1.5 beside their netlists, DEFs and SPEFs.

Run 34 measured 1.5's layout for the outline, run 35 made the GDS stream
repeatable, run 36 chose the floorplan and clock places and routed the
layout, and run 37 is its whole sign-off with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5
     - 2.0
     - Runs
   * - Die (goal at most 15,598 um2)
     - 108.432 x 159.84 um, 17,331.8 um2
     - 101.52 x 153.36 um, 15,569.1 um2
     - 32; 37
   * - Core
     - 104.112 x 155.52 um
     - 99.792 x 149.04 um
     - 32; 37
   * - Utilization of the synthesized netlist
     - 53.5%
     - 58.3%
     - 24; 34
   * - Standard cells at sign-off, density over the keep-outs
     - 7,816.8 um2, 66.3%
     - 7,779.7 um2, 71.1%
     - 34; 36, 37
   * - Setup at SS, worst mode
     - +54.3 ps
     - +23.6 ps
     - 32; 37
   * - Hold at FF and SS
     - +6.8, +24.3 ps
     - +4.8, +9.9 ps
     - 32; 37
   * - Clock insertion at SS and FF, both modes
     - 334.8, 204.9 ps
     - 338.8, 207.1 ps
     - 27; own checks
   * - SRAM lead at FF
     - 62.3 ps
     - 66.8 ps
     - 27; own checks
   * - Power at TT, traffic window (goal at most 80.0 mW, estimate)
     - 74.59 mW
     - 74.67 mW
     - 32; 37
   * - SRAM power at TT, traffic window (goal at most 64.0 mW, estimate)
     - 61.03 mW
     - 61.01 mW
     - 32; 37
   * - Static IR drop, VDD and VSS (estimate)
     - 1.60%, 1.53%
     - 0.72%, 0.80%
     - 32; 37
   * - SLVT share
     - 0%
     - 0.01% (3 cells)
     - 32; 37
   * - Synthesized cells, sign-off's placed cells
     - 35,777, 42,890
     - 35,925, 42,639
     - 28; 37
   * - Wire length
     - 298,891 um
     - 291,462 um
     - 32; 37
   * - Spare islands, worst distance of a logic cell
     - 45, 15.63 um
     - 45, 14.96 um
     - 27; own checks
   * - Throughput, marker to last scale
     - 0.9706, 173
     - 0.9706, 173
     - 32; 37
   * - Coverage, mutants
     - 99.7% / 99.7%, 90%
     - 99.7% / 99.7%, 90%
     - 32; 37
   * - Restart faults caught
     - 4 of 4
     - 4 of 4
     - 32; 37
   * - DRC, LVS
     - pass
     - pass, no marker beyond a stock block's on 36 of 176 windows
     - 32; 37
   * - Hand-off set in a fresh timer, setup at SS and hold at FF
     - +46.9, +7.4 ps
     - +12.3, +6.2 ps
     - the two sets

The insertion delay and SRAM lead of 2.0 come from the project's clock
check on the routed layout that run 37 signs off, and the spare distance
from its census. The cell area fell by only 37.1 um2, so the smaller die
rests on the margins, pin channels and halos given back, and the density
rose from 66.3% to 71.1%. Setup at SS fell by 30.7 ps, and power recovery
returned cells to LVT down to its 10 ps margin in the flow's timing,
keeping three SLVT cells (run 36). The IR drop's worst points moved from
1.4's register trunk buffer to the SRAMs, since both clock buffers now
stand on rails fed from both sides.

Run 37 ran the whole sign-off of 2.0 on the layout of run 36 with
``--record`` and gave SIGNOFF PASS (30 passed, with frozen, antenna, levels
and record not applicable). A first run without ``--record`` passed the
same 30 checks and failed only the record check, because runs/signoff.csv
had no row for the configuration yet. Run 38 built the release from a
fresh clone of 2d4f23f in 152 minutes: SIGNOFF PASS with ``--release`` for
1.0 to 1.5 and 2.0, the project's checks of the seven layouts, 30 of 30
digests of 1.0 to 1.5 and the LEF check of the four grades. 2.0's rebuilt
netlist, DEF, GDS and SPEFs are byte-equal to run 36's.

The derivative's targets are in build/grade900lp_compact (``make
compact-layout``, ``compact-checks``, ``compact-census``,
``compact-handoff`` or ``handoff-2.0``, ``compact-update-views`` into
views/2.0, ``compact-picture`` and the rest). ``make
compact-check-floorplan-broken`` runs the floorplan check on three broken
copies of the placed DEF.

These limits of 1.5 stay, and 2.0 adds some:

- The SRAM model is typical only, so every SRAM timing figure, the power
  and the IR drop are estimates. DRC ran on the command's sample of 36 of
  176 windows.
- Hold at FF has 4.8 ps of margin at sign-off. The Liberty views never hide
  hold at an input, and hide at most 0.84 ps at FF and 1.08 ps at SS at an
  output, where the least flat margins are 41.4 and 86.0 ps.
- The hand-off SPEF is the router's extraction. A fresh timer session on
  it reads setup at SS 11.3 ps worse than sign-off.
- Shift mode cannot be timed in OpenSTA with the kit's clock gate model as
  it stands (15,119 unconstrained endpoints). Sign-off times it.
- Three mutants survive, 1.0's survivors 5, 12 and 27 (numbered 5, 13 and
  26 in run 37), for the reasons given under Known limits.
- The equivalence of the synthesized netlist with the RTL is not a full
  proof: 51 of 35,854 compare points rest on 20,000 random cycles (55 in
  1.5), the first of them in the accumulate's cross sum.
- The saturated-counter cases run only on the RTL (``make
  compact-check-saturated``), and the testbench's clk runs at 1.112 ns, as
  in 1.5.
- The layout flow times ``scan_en`` to the SRAM gates' test enables, which
  sign-off times in neither mode.
- Three SLVT cells stay, so the abstract carries SLVT implant obstructions.
  The LEF check against 1.1 does not apply to 2.0.
- The floorplan variants of run 36 were judged at global route on the
  flow's estimate. The joint at 24% was not routed, and no joint between
  24% and 35% was tried.
- Current density is not checked, because the kit gives no limit.

Release 1.5: stall counters restart on a read
---------------------------------------------

Up to 1.4 a firmware sample of a stall counter is a read followed by a
clearing write, and every cycle with the cause set between the two
transfers is lost, 49 to 59 ``clk`` cycles a sample at 1.111 ns. In 1.5 a
read or a write of STALL_QUEUE, STALL_REFIT or STALL_EGRESS restarts that
counter at the edge that takes it, with the cause of that cycle in bit 0,
so successive reads add up exactly (interface specification, section
Registers). 1.5 is made on 1.4's routed layout by changing metal and vias
only, and its limits, window and goals are 1.4's:

- eco/stall_restart.patch decodes the restart in the core domain from
  ``take`` and the held address, without the write term, and loads the
  cause into bit 0 in the same cycle, in place of the registered clear.
  Synthesis of the patched RTL is the reference for equivalence.
- flow/eco2_restart.tcl edits 1.4's final database. It finds the registers
  by name, takes each signal from the nearest net of its register's tree
  whose 1.4 wiring is on M1 to M4, and builds take, the decode, the restart
  and bit 0's new next state from 19 spares in four islands. Only the clear
  registers' counter loads move, so the registers keep their scan paths.
  flow/eco_route.tcl routes the 40 changed nets on M2 to M4 in a scratch
  session from the DEF with every other net held as special wires, and
  scripts/splice_def.py splices them into the edited DEF, holding every
  other net to 1.4's word for word.
- signoff/moberly_rmc_900lp_eco2.toml freezes 1.4's base layers, ports,
  pins, pin order, outline and M5 to M9 and V4 to V9, with goals of no
  cell added, removed, resized or moved.
- The bench patch adds the counters' tests to the registers run, and four
  fault entries of the patch each fail it. The census checks the used
  spares by their list and every other one as in 1.4, and the GDS layer
  comparison lists the masks that differ.

Run 31 is the ECO and run 32 its whole sign-off with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5
     - Runs
   * - Setup at SS, worst mode
     - +54.3 ps
     - +54.3 ps
     - 28; 32
   * - Restart path at SS, same cycle
     - n/a
     - +164.7 ps
     - 31
   * - Hold at FF and SS
     - +6.8, +24.3 ps
     - +6.8, +24.3 ps
     - 28; 32
   * - Power at TT, traffic window (estimate)
     - 74.59 mW
     - 74.59 mW
     - 28; 32
   * - Power at TT, whole workload run (estimate)
     - 56.64 mW
     - 56.64 mW
     - 30; 32
   * - Static IR drop, VDD and VSS (estimate)
     - 1.60%, 1.53%
     - 1.60%, 1.53%
     - 28; 32
   * - Cells added, removed, resized, moved
     - n/a
     - 0, 0, 0, 0
     - 32
   * - Masks that differ from 1.4
     - n/a
     - M2, V1, V2, M3, V3, M4
     - 31

Run 33 built the release from a fresh clone of 5860240 in 101 minutes: the
six layouts and hand-off sets, SIGNOFF PASS for all six configurations with
``--release``, the own checks of the six layouts, the digests of 1.0 to 1.4
(20 of 20) and the four LEFs against 1.1's. The 1.5 layout has the digests
of runs 31 and 32, now in runs/release_digests.txt. The commits after
5860240 add the record of run 33, 1.5's digests and these notes.

The 1.5 targets are in build/grade900lp_eco2 (``make eco2-layout``, which
rebuilds 1.4 first, ``eco2-checks``, ``eco2-handoff``, ``eco2-picture``).
``make handoff-1.5`` builds the set.

Release 1.4: the spare-cell base
--------------------------------

Release 1.3 has no spare cells, so a fault found after tape-out could only
be fixed with a new base. Release 1.4 is release 1.3 laid out again with 45
islands of 13 spare cells and 2 ties, so that a later fix can change metal
and vias only. Its RTL, limits, window and goals are 1.3's:

- flow/spare_cells.tcl is a stage between the scan stitch and detailed
  placement. It finds the core, the macros and their halos by query, puts
  40 islands on a 5 by 8 grid over the standard-cell area and 5 at the
  spine, each in the free row span nearest its point, placed fixed, ties
  every spare input to the island's TIELO, puts the spare flops on ``clk``
  (one on ``cfg_clk`` in the four islands nearest the register port), joins
  the supplies and then sets dont_touch on all but the flops. It writes the
  spare list that the census and the hand-off set use.
- Detailed placement's input is a setting (``detail_place_input``) whose
  default is the scan stitch's database, and only the spare-cell base's
  settings (flow/grade900lp_spares.tcl) name the spare stage's. Synthesis
  and the stages up to the scan stitch give 1.3's files byte for byte, and
  everything after detailed placement is 1.3's flow. The 1.0 to 1.3 layouts
  rebuild with their release digests.
- signoff/moberly_rmc_900lp_spares.toml signs it off against the locked
  limits of its own name, with 1.3's ports, pins, pin order and outline
  frozen. ``make check-lef`` holds its LEF to 1.1's; it is byte for byte
  1.3's.
- The census (``make spares-census``) checks the spares by island and cell,
  their places, ties, open outputs, clocks and chains, and that every logic
  cell lies within 25 um of an island. It fails on a layout with one island
  removed and on one with a spare input left open (``make
  spares-census-broken``).

Run 27 is the layout, run 28 its whole sign-off with ``--record``, on the
layout of commit 25ac64f.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
     - Runs
   * - Power at TT, traffic window (goal at most 80.0 mW, estimate)
     - 74.26 mW
     - 74.59 mW
     - 26; 28
   * - SRAM power at TT, traffic window (goal at most 64.0 mW, estimate)
     - 61.02 mW
     - 61.03 mW
     - 26; 28
   * - Clock tree power, traffic window (estimate)
     - 3.83 mW
     - 3.98 mW
     - 26; 28
   * - Static IR drop, VDD and VSS (estimate)
     - 0.87%, 0.87%
     - 1.60%, 1.53%
     - 26; 28
   * - Setup at SS, worst mode
     - +41.3 ps
     - +54.3 ps
     - 26; 28
   * - Hold at FF and SS
     - +7.1, +22.6 ps
     - +6.8, +24.3 ps
     - 26; 28
   * - Clock insertion at SS and FF, both modes
     - 331.8, 206.4 ps
     - 334.8, 204.9 ps
     - 25; 27
   * - SRAM lead at FF
     - 63.9 ps
     - 62.3 ps
     - 25; 27
   * - Hold repair at the tree stage
     - 1,590 cells
     - 1,748 cells
     - 24; 27
   * - SLVT share
     - 0%
     - 0%
     - 26; 28
   * - Synthesized cells, sign-off's placed cells
     - 35,777, 42,008
     - 35,777, 42,890
     - 26; 28
   * - Placed instances with taps (runs table)
     - 44,809
     - 45,691
     - 26; 27
   * - Spare islands, worst distance of a logic cell
     - n/a
     - 45, 15.63 um
     - 27
   * - Hand-off set in a fresh timer, setup at SS and hold at FF
     - +31.5, +7.5 ps
     - +46.9, +7.4 ps
     - 26; 29

The spares cost 0.33 mW in the window, most of it in the spare flops' clock
pins, and 0.45 point of utilization. The tree's insertion rose by 3.0 ps
at SS. The better setup is chance: the tree differs and the worst path
moved.

Run 29 built the release from a fresh clone of 6c87f55. The five layouts
were rebuilt, and 1.4's netlist, DEF and SPEFs came out byte for byte those
of runs 27 and 28. The five hand-off sets were gathered and timed, and the
whole sign-off with ``--release`` gave SIGNOFF PASS for 1.0 (30 passed) and
for 1.1, 1.2, 1.3 and 1.4 (31 each). The project's checks of the five
layouts with the census, the digest check and the LEF check passed beside
it. The record of run 29 holds the 1.4 hand-off set and its manifest, with
the spare list, and the integration notes say how a metal-only fix uses
the spares. The design review holds the review of the plan (S1 to S4).
doc/layout_1_4.png shows the routed layout (``make spares-picture``).

The spare-cell base has its own targets in build/grade900lp_spares (``make
spares-layout``, ``-views``, ``-checks``, ``-handoff``, ``-update-views``
into views/1.4, ``-census`` and the rest).

Release 1.3: the low-power 900 MHz grade
----------------------------------------

Release 1.2's power in traffic is 86% SRAM. Nearly all of the SRAMs' own
power is clock pin energy, which the macro draws on every edge of ``rclk``
and ``wclk`` whatever its enables. Each context macro is read and written
in only about 43% of the traffic's cycles (run 23). Release 1.3 gates the
clock of each SRAM port with that port's enable and is otherwise release
1.2:

- eco/sram_clock_gating.patch is applied after eco/rtl.patch to a source
  copy in build/grade900lp. It puts two clock gates beside each macro in a
  wrapper of their own (``rmc_ram_clock_gates``), with ``rclk`` gated by the
  read enable, ``wclk`` by the write enable and ``scan_en`` as the test
  enable. ``ren_in`` and ``wen_in`` stay driven as before. rtl/ and the 1.0
  to 1.2 sources do not change.
- flow/grade900lp.tcl names the gate size (ICGx8DC). The clock tree stage
  takes the gates off the clock net before the tree is built, places them
  beside their pins and moves them up the clock path, as 1.2 does with its
  branch buffers, until the later pin leads its flops by 60 ps at FF.
- The 1.0, 1.1 and 1.2 layouts rebuild with the digests of runs 15, 18 and
  22 (``make check-digests``). The 1.2 DEF digest is that of a rebuild whose
  netlist and SPEFs match run 22.
- signoff/moberly_rmc_900lp.toml signs it off against the grade's locked
  limits. These take power from 1,000 to 23,000 ns of the workload run,
  inside its traffic, with two power goals there. 1.2's ports, pins, pin
  order and outline are frozen, and ``make check-lef`` holds the LEF to
  1.1's.

Run 23 first measured 1.2 in the window (99.23 mW, 85.31 mW of it in the
SRAMs) and the duty of the enables on the workload (0.43 a port for the
context macros, 0.525 for the sums macro). Run 24 chose the gate size at
the tree stage, and run 25 is the whole sign-off of the chosen layout, on
the layout of commit 8060817 with the records of 27c770c.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
     - Runs, commits
   * - Power at TT, traffic window (goal at most 80.0 mW, estimate)
     - 99.23 mW
     - 74.26 mW
     - 23, cd9d408; 25, 8060817
   * - SRAM power at TT, traffic window (goal at most 64.0 mW, estimate)
     - 85.31 mW
     - 61.02 mW
     - 23; 25
   * - Power at TT, whole workload run (estimate)
     - 94.93 mW
     - 56.40 mW
     - 25
   * - Static IR drop, VDD and VSS (estimate)
     - 1.15%, 1.23%
     - 0.87%, 0.87%
     - 23; 25
   * - Setup at SS, worst mode
     - +52.9 ps
     - +41.3 ps
     - 21; 25
   * - Hold at FF
     - +7.1 ps
     - +7.1 ps
     - 21; 25
   * - Clock insertion, SS and FF, both modes
     - 277.1, 166.1 ps
     - 331.8, 206.4 ps
     - 21; 25
   * - SRAM lead at FF
     - 63.3 ps
     - 63.9 ps
     - 21; 25
   * - Least SRAM gate enable slack at SS, flow's extraction
     - n/a
     - +290.2 ps
     - 24
   * - SLVT share
     - 0%
     - 0%
     - 21; 25
   * - Synthesized cells, sign-off's placed cells
     - 35,644, 40,958
     - 35,777, 42,008
     - 21; 25
   * - Placed instances with taps (runs table)
     - 43,759
     - 44,809
     - 21; 25
   * - Throughput, marker to last scale
     - 0.9706, 173
     - 0.9706, 173
     - 21; 25
   * - Coverage, mutants
     - 99.7% / 99.7%, 90%
     - 99.7% / 99.7%, 90%
     - 21; 25

All power and IR figures are estimates on the SRAM's typical-only model, and
the saving rests on that model's clock pin energy (1.345 pJ an edge). The
insertion delay grew by 55 ps at SS, because the two strong gates of each
macro load the clock net more than the one branch buffer of 1.2 (run 24).
It stays 18.2 ps under the 350 ps bound.

Run 26 built the release from a fresh clone of e5d1302. The four layouts
were rebuilt, and 1.3's netlist, DEF, SPEFs and views came out byte for byte
those of run 25. The four hand-off sets were gathered and timed, and the
whole sign-off with ``--release`` gave SIGNOFF PASS for 1.0 (30 passed) and
for 1.1, 1.2 and 1.3 (31 each, with the frozen, goals and record checks).
The project's checks of the four layouts, the digest check and the LEF check
passed beside it. The record of run 26 holds the 1.3 hand-off set and its
manifest, and the integration notes say what changes for the chip team. The
design review holds the review of the grade's plan (L1 to L6).
doc/layout_1_3.png shows the routed layout (``make grade900lp-picture``).

The commits after e5d1302 add the record of run 26, the runs table, 1.3's
digests in runs/release_digests.txt and these notes, and move the 900 MHz
grade's profile and enable duty rules into a make include of its own. They
change no result. CI passed on a clean clone of e9389af, and the 1.3 checks
of the project passed again after the move.

The low-power grade has its own targets in build/grade900lp (``make
grade900lp-layout``, ``-views``, ``-checks``, ``-handoff``,
``-update-views`` into views/1.3, ``-layout-check`` and the rest). ``make
grade900lp-power-profile`` and ``make grade900lp-power-whole-run`` run
sign-off's power and IR checks on 1.2 in the grade's window and on 1.2 and
1.3 over the whole workload run. ``make grade900-enable-duty`` (or
``grade900lp-enable-duty``) measures the duty of the SRAM enables on the
workload (run 23).

Release 1.2: the 900 MHz grade
------------------------------

Encoder cores of the faster product run at 900 MHz and take the calibrator
as the same hard macro. Release 1.2 is 1.1's RTL and testbench, synthesized
and laid out again at 1.111 ns on 1.1's die, pins and power grid:

- constraints/functional.sdc holds the functional constraints of every
  release. A mode file sets the core period (1,250 ps in
  constraints/func.sdc, 1,111 ps in constraints/grade900/func.sdc), and the
  port budgets (40% and 50%, rounded up) and crossing bounds follow from it.
- flow/grade900.tcl fixes the core at 1.1's 104.112 x 155.52 um, lets setup
  repair alone use SLVT data cells, and returns cells to LVT after the
  routed repair where slack allows. The 1.0 scripts read it only when the
  grade's rules name it, and the 1.0 and 1.1 layouts rebuild bit for bit
  (``make check-digests``).
- signoff/moberly_rmc_900.toml signs it off against the grade's limits,
  with 1.1's ports, pins, pin order and outline frozen. ``make check-lef``
  holds its LEF to 1.1's, supply pins included.

Run 19 first timed 1.1's layout at 1.111 ns and found -90.5 ps in the flow's
timing, with 1,917 cells on failing paths. Synthesis at the new period
closed every path class without an RTL change (run 20), and the whole
sign-off passed (run 21). Run 21 ran on the layout of commit 1286464 with
the records of 5ac2f83.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
     - Runs, commits
   * - Core clock
     - 1.25 ns
     - 1.111 ns
     -
   * - Setup at SS, worst mode
     - +56.1 ps
     - +52.9 ps
     - 17, 6c190de; 21, 5ac2f83
   * - Hold at FF
     - +7.1 ps
     - +7.1 ps
     - 17; 21
   * - Clock insertion, SS and FF, both modes
     - 294.8, 174.0 ps
     - 277.1, 166.1 ps
     - 17; 21
   * - SRAM lead at FF
     - 57.3 ps
     - 63.3 ps
     - 17; 21
   * - Static IR drop, VDD and VSS (estimate)
     - 1.02%, 1.10% (4 mW an SRAM)
     - 1.15%, 1.23% (4.5 mW)
     - 17; 21
   * - Power at TT, whole workload run (estimate)
     - 84.05 mW
     - 94.93 mW
     - 17; 21
   * - Power at TT, traffic window 1,000 to 23,000 ns (estimate)
     - n/a
     - 99.23 mW
     - 23
   * - Leakage at SS, flow's timer (estimate)
     - 1.84 mW
     - 1.85 mW
     - 21
   * - SLVT share
     - 0%
     - 0% (116 cells during repair, all returned)
     - 20, 21
   * - Synthesized cells, sign-off's placed cells
     - 35,454 (1.0), 40,723
     - 35,644, 40,958
     - 17; 21
   * - Utilization of the synthesized netlist
     - 53.3%
     - 53.4%
     - 14; 21
   * - Throughput, marker to last scale
     - 0.9706, 173
     - 0.9706, 173
     - 17; 21
   * - Coverage, mutants
     - 99.7% / 99.7%, 90%
     - 99.7% / 99.7%, 90%
     - 17; 21

Run 22 built release 1.2 from a fresh clone of 313fbe2. The three layouts
were rebuilt, and the grade's DEF and views came out byte for byte those of
run 21. The three hand-off sets were gathered and timed, and the whole
sign-off with ``--release`` gave SIGNOFF PASS for 1.0 (30 passed), 1.1 (31)
and 1.2 (31, with the frozen, goals and record checks). The project's checks
of the three layouts, the digest check and the LEF check passed beside it.
The record of run 22 holds the 1.2 hand-off set and its manifest. The
integration notes say what moved for the chip team, and the design review
holds the review of the grade's plan (G1 to G12). doc/layout_1_2.png shows
the routed layout (``make grade900-picture``).

The grade is built in build/grade900. ``make grade900-layout`` makes the
source copy, synthesis at 1.111 ns and the layout. ``make grade900-views``,
``make grade900-checks`` (floorplan, meeting monitor at 1.111 ns, scan
shift, reset, Vt, clocks) and ``make grade900-update-views`` (into
views/1.2) follow the 1.1 pattern. ``make check-digests`` and ``make
check-lef`` are the digest and drop-in LEF checks, and ``make
grade900-layout-check`` runs sign-off's slack, electrical and clock checks
on the grade's layout. The grade's mode files are in constraints/grade900,
its design description in grade900/, and the low-power grade's in
grade900lp/, which uses the same mode files.

Release 1.1: the saturation register
------------------------------------

The 32-bit sums saturate without a sign, and a scale refitted from a
saturated bucket is biased. Release 1.1 adds SATURATION at address 10
(W1C), with bit 0 set by a square-sum add that saturated and bit 1 by a
cross-sum add, as the interface specification describes. No port, pin,
clock, outline or crossing changes. It is built as an ECO on the routed and
filled 1.0 database:

- eco/ holds the RTL, model and testbench changes as patches, which ``make
  eco1-sources`` applies to a copy in build/eco1. rtl/ and tb/ stay those
  of 1.0, and ``make`` still rebuilds and signs off 1.0.
- flow/eco1_saturation.tcl adds 268 cells (4 of them scan flops) and
  rewires 336 nets of 1.0. It takes out fill only under the new cells, and
  no 1.0 cell moves. flow/eco_repair.tcl then runs the timing repair with
  every 1.0 cell untouchable, and found nothing to repair.
- signoff/moberly_rmc_eco1.toml signs it off with the same limits, a frozen
  table against the 1.0 layout and its own goals, which run 16 derives.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - Runs, commits
   * - Setup at SS, worst mode
     - +74.7 ps
     - +56.1 ps
     - 14, 548a5c4; 17, 6c190de
   * - Hold at FF (SS)
     - +7.1 ps (+25.2 ps)
     - +7.1 ps (+25.5 ps)
     - 14; 17
   * - Clock insertion, SS and FF, both modes
     - 294.7, 173.9 ps
     - 294.8, 174.0 ps
     - 14; 17
   * - SRAM lead at FF
     - 57.3 ps
     - 57.3 ps
     - 14; 17
   * - Static IR drop, VDD and VSS (estimate)
     - 1.02%, 1.10%
     - 1.02%, 1.10%
     - 14; 17
   * - Power at TT, whole workload run (estimate)
     - 84.03 mW
     - 84.05 mW
     - 14; 17
   * - Throughput, marker to last scale
     - 0.9706, 173
     - 0.9706, 173
     - 14; 17
   * - Coverage, mutants
     - 99.7% / 99.7%, 90%
     - 99.7% / 99.7%, 90%
     - 14; 17
   * - Cells added, removed, moved, and nets rerouted
     - n/a
     - 268, 0, 0 and 626 (goals 536, 0, 0 and 1,208)
     - 17
   * - Placed cells, sign-off's count
     - 40,455
     - 40,723
     - 14; 17
   * - Placed instances with taps (runs table)
     - 43,256
     - 43,524
     - 14; 17
   * - Scan chains, clk
     - 10 of 714, 6 of 713
     - 14 of 714, 2 of 713
     - 16

Run 18 built release 1.1 from a fresh clone of ccf2997. Both layouts were
rebuilt, both hand-off sets gathered and timed, and the whole sign-off with
``--release`` gave SIGNOFF PASS for 1.0 (30 passed) and for 1.1 (31 passed,
frozen and goals included), with the project's checks of both layouts. The
record of run 18 holds the 1.1 hand-off set and its manifest, and the
integration notes say what changed for the chip team.

``make eco1-layout`` builds the patched copy, its reference synthesis and
the ECO on the 1.0 layout in build/eco1/layout (final.odb, final.def,
final.v, final.gds, scan_chains.txt and reports/eco1_modes.rpt with both
modes at SS and FF before and after). ``make eco1-views``, ``make
eco1-handoff`` and ``make eco1-checks`` give its views, the 1.1 hand-off
set in build/handoff-1.1 and its checks (floorplan and scan, the meeting
monitor, scan shift, reset, Vt and clocks). ``make eco1-update-views``
copies its LEF and Liberty views into views/1.1.

Release 1.0
-----------

Release 1.0 closes the block at 800 MHz at SS (0.63 V, 100 C). The figures
come from the whole sign-off run 14 of commit 548a5c4, which rebuilt every
result from a clean clone and gave SIGNOFF PASS. Its layout is that of run
09 (commit 7fc351c), rebuilt unchanged, because the ECO stage found nothing
to repair. The release has the same layout, so these figures are the
release's too.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured in run 14, 548a5c4
   * - Core clock at SS, 5% OCV, 40 ps uncertainty
     - 1.25 ns, setup slack >= 0
     - +74.7 ps, worst of both modes
   * - Hold at SS and FF, 8 ps uncertainty
     - slack >= 0
     - +7.1 ps at FF, +25.2 ps at SS
   * - Core clock insertion delay, SS and FF, both modes
     - <= 350 ps
     - 294.7 ps at SS, 173.9 ps at FF
   * - SRAM clock lead over their registers at FF
     - >= 50 ps
     - 57.3 ps
   * - Port budgets, drivers and loads, port register skew
     - as specified
     - sign-off sdc, constrained and clocks pass, port skew 11.1 ps
   * - Throughput, sustained workload
     - >= 0.9 bins per lane-cycle
     - 0.9706
   * - Marker to last scale
     - <= 1,200 cycles
     - 173
   * - Bit-exact scales and sums
     - RTL and every netlist
     - sign-off bench 15 of 15 items on RTL, gatesim 22 of 22 on the
       synthesized and routed netlists
   * - Static IR drop, 4 mW per SRAM
     - <= 2% per rail
     - 1.02% VDD, 1.10% VSS (estimate)
   * - SLVT share
     - <= 28% of cells
     - 0% (LVT only)
   * - Outline
     - 3:2, long west and east edges, 53%, die at most 17,332 um2
     - die 108.432 x 159.84 um (17,331.8 um2), core 104.1 x 155.5 um,
       53.3% at floorplan
   * - Routing layers
     - signal M1 to M7, M8 and M9 power
     - held by the floorplan check and sign-off routing
   * - DRC, LVS
     - no marker beyond a stock block's
     - pass (DRC on 36 of 176 windows)
   * - Coverage, lines and branches
     - >= 90%
     - 99.7%, 99.7%
   * - Mutants caught
     - >= 85%
     - 27 of 30 (90%), control 20 of 20
   * - Power at TT, workload run
     - none
     - 84.0 mW (estimate, 75.9 mW in the SRAMs)
   * - Cells
     - at most 100,000 synthesized, a ceiling (the plan is the measured
       size)
     - 35,454 synthesized, 43,256 placed instances counting taps, 40,455 in
       sign-off's placed_cells
   * - Liberty views against flat timing (run 13, 70fff5f)
     - no view optimistic for hold at an input beyond its flat margin
     - inputs 0.4 to 13.4 ps pessimistic for hold, outputs at most 2.2 ps
       optimistic
   * - Hand-off SDC in a fresh timer (run 12, 70fff5f)
     - same slack as sign-off
     - func within 6.9 ps setup and 1.3 ps hold, from the parasitics

The power is averaged over the whole workload run, most of which is the
register readout of the sums. The runs table counts placed instances with
taps, while sign-off's placed_cells leaves the taps out.

Run 15 built the release from a fresh clone of e905a7a. Every result was
rebuilt, the hand-off set gathered and timed, and the whole sign-off with
``--release`` gave SIGNOFF PASS (30 passed, nothing open) beside the
project's checks. The record of run 15 holds the hand-off set and its
manifest, and the integration notes describe each file.

doc/layout.png shows the routed 1.0 layout of runs 09 to 15, drawn by
``make readme-picture``. Release 1.1 adds 268 cells in its fill.

RTL freeze
~~~~~~~~~~

The RTL of commit a914e5b is frozen, and a later change needs a reason from
a report, a review or a failing test. The core outline at freeze is 104.112
x 155.52 um in a die of 108.432 x 159.84 um, and the sign-off limits hold
the die to that area. CI measures coverage from the freeze on.

The block is flat, with one level, so the levels check of the sign-off
command and flat timing across a hierarchy do not apply. The project's
checks beside the sign-off command (``make checks``) are the scan shift
simulation through all 17 chains, the four-state reset simulation, the SLVT
share, and the clock insertion and SRAM lead.

Building 1.0
~~~~~~~~~~~~

- ``make layout`` writes the routed layout in build/layout (final.gds,
  final.def, final.v, final.spef), with the ECO stage (``make eco``) ahead
  of finish, and the views in build/views (LEF, Liberty at SS and FF,
  SPEF).
- ``make handoff`` gathers the hand-off set in build/handoff with its
  manifest. ``make handoff-timing`` times it in OpenSTA, ``make
  view-timing`` compares the Liberty views with flat timing, and ``make
  clock-insertion`` gives the insertion delay of each clock.
- ``make signoff`` signs off the four configurations two at a time side by
  side, each run's output in build/signoff/NAME.log, and then runs the
  digest check of the released layouts (1.0 to 1.3) and the LEF check of
  both grades.
- views/ holds the committed LEF and Liberty views of 1.0, and views/1.1,
  views/1.2 and views/1.3 those of the later releases. Sign-off holds them
  equal to the layout that it signs off.

Known limits
------------

No check fails and signoff/pending is empty. These are the limits of what
was checked:

- Releases 1.0 to 2.1 take up to eight marker vectors at consecutive edges,
  and a marker taken so waits for the refit windows of every picture ahead
  of it. With marker-only vectors offered back to back, a picture's last
  scale left up to 1,205 cycles after its marker, and 1,341 after a picture
  that ended with every staging bank full (run 46), against the 1,200 of
  the requirements. Those releases are not changed. With them the bound
  holds when at least seven other vectors are transferred between two
  marker vectors. Release 2.2 mends it.
- In releases 1.0 to 2.2 ``bin_ready``, ``init_ready`` and ``scale_valid``
  can still be high in the first cycle of a core reset, so a vector, init
  word or scale transferred at the edge at which the core clears is taken
  and then dropped (design review M6). This breaks the requirement that no
  port accepts a transfer while the logic behind it is in reset. Those
  releases are not changed. Release 2.3 mends it.
- In every release the core side of the register port takes a request at
  the edge at which the ``clk`` copy of ``cfg_rst_n`` clears it (design
  review R5). The outcome is the one that the interface gives for a
  transfer in flight at ``cfg_rst_n``: it is lost, and a write may already
  have taken effect.

- The SRAM model is typical only, so every SRAM timing figure, the power and
  the IR drop are estimates. The IR analysis takes each SRAM at 8.44 mW,
  its Liberty power from the workload plus the specification's 4 mW.
- DRC ran on the command's sample of 36 of 176 windows, and on two more
  samples of 36 in run 08. The other windows were not checked.
- Hold at FF has 7.1 ps of margin. Run 13 shows that the Liberty views never
  hide hold at an input, and hide at most 2.2 ps at an output, where the
  least flat margin is 41.3 ps.
- The hand-off SPEF is the router's extraction, with 11% more wire
  capacitance than sign-off's. A chip-level run on it reads setup at SS
  6.9 ps worse than sign-off (run 12).
- Shift mode cannot be timed in OpenSTA with the kit's clock gate model as
  it stands, because a gate with its test enable held high passes no rising
  edge there. Sign-off times it with the condition removed (run 12).
- Three mutants survive. None of them changes what the ports see, for the
  reasons below (run 09), so no test can catch them. A later change that
  lets one reach a port will need a new bench case.

  - Survivor 5 inverts bit 0 of ``claimed_before_l4`` in
    ``claimed_before_l4 >= 3'd2`` (lane 3). For a 3-bit value that
    comparison depends on bits 2 and 1 only.
  - Survivor 12 ties ``!refit_active`` to 1 in the issue enable of the
    merge queue. A pass starts only with the queue and the accumulate unit
    empty and every lane drained, and the refit stall freezes the lanes
    until a cycle after ``refit_active`` falls. No observation enters the
    queue during a pass.
  - Survivor 27 removes the reset of ``closed_count`` in the staging of
    lane 3. A core reset clears every entry at its first edge, so the count
    drains to 0 within four edges, and the shortest specified ``rst_n``
    pulse keeps the core in reset for at least 15.

- The placed design has 43,256 cells, under the starting estimate of
  50,000. Four lanes is the most that the specification allows, and no
  logic is added for size.
- Current density is not checked, because the kit gives no limit.
- The ECO costs 18.6 ps of setup at SS on the 1.0 critical path (A3
  forwarding select to the sums write data). The cause is the load of the
  new carry logic on the A3 registers and the rerouted nets around the
  adder. The margin left is +56.1 ps (run 16).
- The two status flops sit by the register port at the south edge but join
  chains 12 and 13, the nearest of the shortest chains, so their scan links
  are long wires. Shift mode has over 5 ns of setup margin (run 16).
- The clear that meets a set is asserted on the internal events by ``make
  eco1-check-meeting``, a simulation of its own, because the bench check of
  sign-off rejects internal names. The sign-off bench checks the same
  meeting from the ports only.
- The frozen check counts no fill, and an except entry that matches no
  change fails. The fill that the ECO takes out and adds therefore stands
  under no except, and the configuration says so.
- The testbench steps time in picoseconds, so at ``+period_ns=1.111`` its
  clk runs at 1.112 ns. Its cfg_clk phase then moves 8 ps a cfg_clk cycle
  and meets a clk edge every 139 cycles. The saturation run's placement of
  a clear against a set then counts one clk edge too few on about 4% of
  reference edges. The testbench is locked. The sign-off bench, its
  gate-level runs and ``make grade900-check-meeting`` pass at the grade's
  period (run 21), but another seed or stimulus could land a placement on
  such an edge (design review G8).
- In the 900 MHz grade, setup repair swapped 116 cells to SLVT on paths
  inside its own aim, none of them failing, and the recovery returned all
  of them. The recovery saved 0.01 mW of leakage at SS and took the flow's
  setup slack from +78.7 to +37.0 ps (run 20).
- The scan stitch script walked a list of cells while it deleted buffers
  that it found dead, and stopped on a deleted cell when placement had
  buffered the test enable of a clock gate. The low-power grade's placement
  did so for the 18 SRAM gates. The script now lists the gates first and
  drops deleted cells from the scan enable loads, and the 1.0 to 1.2
  layouts keep their digests (run 24).
- In 1.3 a clock gate whose enable is stuck high changes only power, because
  the macro still acts on its own enables. The bench sees ports only and
  cannot catch it. With both gate enables of every SRAM tied high, the
  workload, coder and refit runs pass on the RTL. The mutant draw of run 25
  holds no such mutant, and its three survivors are 1.0's survivors 5, 12
  and 27 (numbered 5, 13 and 27 there). Until run 27 only the power check
  saw this fault, since the SRAM power would return to about 85 mW. Since
  run 27 the SRAM clock edge check of the own checks of 1.3 and 1.4 fails
  on it (``make grade900lp-check-sram-clocks``): with both gate enables of
  the sums macro tied high the testbench passes and the check fails. It
  runs on the RTL and the routed netlist without cell delays, and samples
  the enables at the bench clock's falling edge.
- The layout flow leaves ``scan_en`` free with the functional port budget.
  It therefore times ``scan_en`` to the test enables of the SRAM gates,
  whose clock pins sit ahead of the registers, and repaired up to -77 ps
  there (run 24). Sign-off times these paths in neither mode, because
  ``scan_en`` is held low in the functional mode and high in the shift
  mode. Only the layout flow checks them.
- In 1.3 a fresh OpenSTA session of the hand-off set leaves the SRAM pins
  untimed in the shift mode, as it leaves the sinks of the register gates,
  because a kit clock gate with its test enable held high passes no rising
  edge there (15,215 unconstrained endpoints against 14,927 in 1.2).
  Sign-off times them.
- In 1.3 the insertion delay at SS is 331.8 ps, 18.2 ps under the bound,
  and the tree-stage hold repair took 1,590 cells against 872 in 1.2
  (run 24). Run 27 traced the added repair to the SRAM gates' clock pins on
  the register trunk net, which make the three subtrees below it start up
  to 15 ps apart, mostly at the input ports and scan links. A buffer of the
  gates' own beside the trunk took the load off but made the registers'
  clock so early that a macro led by only 51.5 ps at FF from the root, so
  the tree stays 1.3's. In 1.4 the insertion is 334.8 ps at SS and the
  repair took 1,748 cells.
- In 1.4 the static IR drop is 1.60% on VDD and 1.53% on VSS (run 28), against
  0.87% in 1.3, with its worst point at the register trunk buffer. The tree
  builder placed the root and trunk buffers at (53.3, 100.2) beside the
  east SRAM column, where 1.3 has them at (29.4, 79.1). Run 30 traced it:
  the trunk buffer stands at a row end beside the pin channel of the east
  SRAM column, where the core's M5 strap pair is cut over every SRAM, so
  its rails are fed from 4.8 um to the east only and drop 11.18 mV there,
  against 2.43 mV at 1.3's place. The grid is 1.3's. The tree builder, not
  a rule, chose the place; run 30 gives a rule from the clock pin and the
  sink centroid for a later base. 1.5 keeps 1.4's tree and drop.
- In 1.4 hold at FF is +6.8 ps (run 28), on a scan link from an ungated
  register to one behind a register clock gate; 1.3 has +7.1 ps.
- The census of 1.4 does not check that the island named in the spare list
  matches the instance name, or that a tie net drives no cell outside its
  island; the names and tie nets come from one stage. The equivalence proof
  pairs no register one to one, so the spare flops, which have no fanout,
  need no entry and are not compared.
- In 1.5 the bench runs twelve runs at most, so the counters' tests run in
  the registers run. Only the egress cause shows at the pins, so the queue
  and refit counters get exact values only while idle, after resets and in
  the sums of the differential run. The saturated-counter cases deposit a
  value by name and run only on the RTL in ``make eco2-check-saturated``;
  sign-off's bench and gate-level runs skip them and say so.
- In 1.5 the clear registers of 1.4, their decode and the buffers that fed
  the counters stay as unread logic, and the frozen check counted a tie
  whose open output an ECO connects as an added cell, so the ECO uses no
  tie. The 1.5 LEF matches 1.1's by content (``make check-lef``) but lists
  the supply pins first, since the ECO's layout is read back from a DEF.
- The 1.5 ECO's address bits 3 and 0 are tapped beside their flops at the
  south edge, where their nets lie on M1 to M4 alone, and run 57 um north on
  new M3 and M4 wire. The restart path keeps 164.7 ps at SS (run 31).
