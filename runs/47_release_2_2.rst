Run 47: release 2.2
===================

``make release`` ran on a fresh clone of commit 948a13c with its build
folder empty and its sign-off reports outside the checkout, and took
3 hours 46 minutes 11 seconds. It rebuilt the nine layouts and their
hand-off sets, timed each set in fresh sessions, compared each set's views with flat timing, and ran
the whole sign-off of the nine configurations with ``--release`` in three
chains of three, 2.2 after 1.2 and 1.3 in the second, then the project's
checks, the digest check and the LEF checks. It ended with exit 0::

    SIGNOFF PASS moberly_rmc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS moberly_rmc_900: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS moberly_rmc_900lp_spares: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS moberly_rmc_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS moberly_rmc_900lp: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS moberly_rmc_900lp_eco2: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS moberly_rmc_900lp_compact: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS moberly_rmc_1000lp_eco3: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS moberly_rmc_1000lp_compact: 32 passed; not applicable: antenna, levels
    digests: pass, 40 of 40 files as released
    lef: pass, 354 pins, 372 pin shapes and 11 obstruction shapes as in views/1.1/moberly_rmc.lef

The four LEF checks (1.2 to 1.5 against 1.1) passed, and every own check of
the nine layouts passed, with 2.2's floorplan check with 2.1's targets,
its census, crossings at 1.002 ns and LEF check against views/2.1. This is
the release run of 2.2, and it re-releases 1.0 to 2.1 unchanged.

Rebuilt layouts
---------------

The netlists, DEFs, GDS and SPEFs of 1.0 to 2.1 have the digests in
runs/release_digests.txt (40 of 40), so every earlier release is as
released, with 1.1's repair now run from flow/eco_repair.tcl. 2.2's five
files are byte-equal to the layout that run 46 signed off, and their
digests join the file. 2.2's sign-off in this run gives run 46's figures:
setup +16.9 ps at SS, hold +7.2 ps at FF and +24.9 ps at SS, 82.84 mW and
67.69 mW in the window, marker to last scale 320 cycles, faults 7 of 7,
record 24 of 24.

Hand-off set 2.2
----------------

``make eco3-handoff`` gathered build/handoff-2.2 and timed it in fresh
sessions on the router's extraction::

    mode   corner   setup ps    hold ps unconstrained
    func   ss         10.563     24.976             3
    func   ff        245.353      7.722             3
    shift  ss       9090.827     28.024         15119
    shift  ff       9495.222      9.843         15119

The views against flat timing showed no optimism beyond the flat margin in
any of the nine sets.

Machine
-------

=================================  ==================  ==================
Figure                             Run 45 (eight)      Run 47 (nine)
=================================  ==================  ==================
Wall time                          157 min 9 s         226 min 11 s
Peak memory in use                 42.8 GB of 47 GB    39.4 GB of 47 GB
Least free disk                    63.1 GB             74.8 GB
=================================  ==================  ==================

A sampler read the used memory and the free disk every 10 s. Memory peaked
at 17:19:10, while the second sign-off of each chain ran, and no process
was killed.
The sign-off reports took 18 GB outside the checkout. The longer wall time
comes from the ninth configuration in the second chain and from the
rebuild and hand-off phase before the sign-off, which took about 82
minutes (14:59 to 16:21).

Not checked
-----------

- DRC ran on 36 of 176 windows in every configuration, and every SRAM
  figure rests on the typical-only SRAM model.
- The sign-off reports were read for the verdicts and 2.2's figures only.
  They stay outside the repository.
