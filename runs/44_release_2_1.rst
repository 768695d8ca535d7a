Run 44: release 2.1
===================

``make release`` ran on a fresh clone of commit 7b0ffcd with its build
folder empty, and took 162 minutes 24 seconds. It rebuilt the eight layouts
and their hand-off sets, timed each set in fresh sessions, compared each
set's views with flat timing, and ran the whole sign-off of the eight
configurations with ``--release`` in three chains, then the project's
checks, the digest check and the LEF checks. It ended with exit 2, because
two of the eight sign-offs could not finish their checks when the disk
filled::

    SIGNOFF PASS moberly_rmc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS moberly_rmc_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS moberly_rmc_900: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS moberly_rmc_900lp: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS moberly_rmc_900lp_spares: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS moberly_rmc_900lp_eco2: 32 passed; not applicable: antenna, levels
    SIGNOFF FAIL moberly_rmc_900lp_compact (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels
    digests: pass, 35 of 35 files as released
    lef: pass, 354 pins, 372 pin shapes and 11 obstruction shapes as in views/1.1/moberly_rmc.lef

Every own check of the eight layouts passed, with the census of the 1.4,
2.0 and 2.1 spares and of the spares that 1.5 uses, and 2.1's floorplan
check, crossings at 1.002 ns and LEF check against views/2.0.

Disk
----

The restart faults check copies the project, with the build folder behind
its link, into a scratch folder for each fault, four at a time. The build
folder held 23 GB by then, 14 GB of it the sign-off outputs of the release
itself, so the copies of 2.0's faults filled the disk, which had 144 MB
left when the run was read::

    error stall_restart_late: the project could not be copied: [Errno 28] No space left on device: '/work/rel21/build/handoff-2.1/moberly_rmc_spare_cells.txt' -> ...

2.1's sign-off, which ran beside it in the third chain, then lost its
power, IR drop and mutant checks to the same full disk::

    ERROR power        0 of 1 items passed, 382 s
            error run: make exited with 2: ... Fatal error: Vbench___024root__0_long0.o: No space left on device
    ERROR mutants      0 of 1 items passed, 776 s
            error run: make exited with 2: Vbench__Syms.h:58:2: fatal error: cannot write PCH file: No space left on device

Every check of 2.1 that did run passed. Its run was stopped once the errors
stood, since it would have failed anyway and its own faults check would
have copied the project again. Run 38's release had fit, with seven
configurations and a smaller build folder. No result of the design is in
question, but the release of 2.1 is not complete: ``make release`` did not
give SIGNOFF PASS for all eight configurations in one run.

Memory
------

A sampler read the machine's used memory every 10 s. It peaked at 43.6 GB
of 47 GB at 00:25:44, when the three chains' first sign-offs were in their
first checks together, and the kernel killed no process in this run.

Second pass of 2.0 and 2.1
--------------------------

Both sign-offs were run again with ``--release`` on the release's own build
folder, at the same commit, after the first pass's sign-off outputs were
moved out of the build folder (9.5 GB left) and older scratch folders were
removed from the disk::

    SIGNOFF PASS moberly_rmc_900lp_compact: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS moberly_rmc_1000lp_compact: 32 passed; not applicable: antenna, levels

2.1's record check held its 24 figures to runs/signoff.csv within 2%, and
its four restart faults each failed the bench. With the first pass of 1.0
to 1.5, every configuration has passed with ``--release`` on the one build
of 7b0ffcd, but not within one ``make release`` run, which is still owed.

Rebuilt layouts
---------------

The netlists, DEFs, GDS and SPEFs of 1.0 to 2.0 have the digests of their
release runs (``make check-digests``: 35 of 35), so the new settings of 2.1
and the changed floorplan, clock tree, clock places and spare stage scripts
leave every earlier release byte for byte as released. 2.1's netlist, DEF,
GDS and SPEFs are byte-equal to those of run 42's layout, which run 43
signed off, and its LEF to views/2.1's (which is byte-equal to 2.0's
abstract). Their digests are now in runs/release_digests.txt.

Hand-off set 2.1
----------------

``make fast-handoff`` gathered build/handoff-2.1 and timed it in fresh
sessions on the router's extraction::

    mode   corner   setup ps    hold ps unconstrained
    func   ss         10.578     24.976             3
    func   ff        247.613      7.722             3
    shift  ss       9090.827     28.024         15119
    shift  ff       9495.222      9.843         15119

The views against flat timing showed no optimism beyond the flat margin in
any of the eight sets.

2.1 against 2.0
---------------

=====================================  ==================  ==================
Figure                                 2.0 (runs 36, 37)   2.1 (runs 42, 43)
=====================================  ==================  ==================
Clock period                           1.111 ns            1.000 ns
Setup at SS                            +23.6 ps            +17.1 ps
Hold at FF, at SS                      +4.8, +9.9 ps       +7.2, +24.9 ps
Insertion at SS, FF (own check)        338.8, 207.1 ps     335.1, 204.4 ps
Least SRAM lead at FF (own check)      66.8 ps             61.8 ps
Density over the plan's keep-outs      71.1%               71.6%
Hold buffers                           2,602               2,740
SLVT cells                             3                   9
Static IR drop, VDD, VSS               0.72%, 0.80%        0.80%, 0.88%
Power, window / whole run              74.67 / 56.83 mW    82.84 / 62.35 mW
SRAM power in the window               61.01 mW            67.69 mW
Overflow after repair                  2 tracks            1 track
DRC markers judged, LVS                0, pass             0, pass
=====================================  ==================  ==================

The worst paths are run 43's: setup at SS in the staging select of lane 1
(+17.1 ps), hold at FF on a scan path into the egress buffer (+7.2 ps) and
hold at SS on the register port's scan input (+24.9 ps).

Not checked
-----------

- DRC ran on 36 of the die's 176 windows in every configuration. All SRAM
  timing, power and IR figures rest on the typical-only SRAM model.
- The sign-off outputs of the first pass are kept outside the build folder
  and were not read again after the move.
