Run 17: whole sign-off of the saturation ECO
============================================

We ran the whole sign-off of signoff/moberly_rmc_eco1.toml with
``--record`` and 8 jobs on the ECO's layout of run 16 (commit 6c190de, with
the testbench patch in place). It took 33 minutes and gave SIGNOFF PASS::

    PASS  frozen       7 of 7 items passed, 328 s
    PASS  slack        36 of 36 items passed, 336 s
    PASS  equiv        6 of 6 items passed, 360 s
    PASS  bench        16 of 16 items passed, 938 s
    PASS  coverage     3 of 3 items passed, 1503 s
    PASS  rtl          7 of 7 items passed, 1565 s
    PASS  ir           2 of 2 items passed, 1828 s
    PASS  gatesim      24 of 24 items passed, 1889 s
    PASS  mutants      2 of 2 items passed, 1972 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS moberly_rmc_eco1: 30 passed; not applicable: antenna, levels, faults, record

The goals held: cells_added 268 (at most 536), cells_removed 0, cells_moved
0 and nets_rerouted 626 (at most 1,208). The 22 figures of the ECO's
configuration were added to runs/signoff.csv, so that the release run can
compare with them.

Figures against release 1.0
---------------------------

=========================================  =============  =============
Figure                                     1.0 (run 14)   1.1 (run 17)
=========================================  =============  =============
Setup at SS, worst mode                    +74.7 ps       +56.1 ps
Hold at FF, worst mode                     +7.1 ps        +7.1 ps
Hold at SS                                 +25.2 ps       +25.5 ps
Static IR drop, VDD and VSS (estimate)     1.02%, 1.10%   1.02%, 1.10%
Power at TT (estimate)                     84.03 mW       84.05 mW
Throughput, sustained workload             0.9706         0.9706
Marker to last scale                       173            173
Coverage, lines and branches               99.7%, 99.7%   99.7%, 99.7%
Mutants, control mutants                   90%, 100%      90%, 100%
Synthesized cells (reference netlist)      35,454         35,432
Placed cells, sign-off's count             40,455         40,723
=========================================  =============  =============

The setup loss is the A3 path of run 16. The three surviving mutants are
the same three as in 1.0, none in the new logic. The only uncovered lines
are the two of 1.0, in the register port's unreachable state.

The own checks on the ECO's layout (``make eco1-checks`` before the meeting
monitor was added) passed: the floorplan and scan check with chain lengths
of 714 and 713, scan shift through all 17 chains, the four-state reset
simulation of the patched RTL and the routed netlist, the SLVT share (0%),
and clock insertion of 294.8 ps at SS and 174.0 ps at FF in both modes with
a least SRAM lead of 57.3 ps at FF.

What was not run here: the meeting monitor (added after this run, and part
of the release run's own checks) and the sign-off of 1.0, which the release
runs beside it.
