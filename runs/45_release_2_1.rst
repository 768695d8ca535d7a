Run 45: release 2.1
===================

``make release`` ran on a fresh clone of commit 5101f67 with its build
folder empty and its sign-off reports in a folder outside the checkout
(``RELEASE_SIGNOFF_OUT``), and took 157 minutes 9 seconds. It rebuilt the
eight layouts and their hand-off sets, timed each set in fresh sessions,
compared each set's views with flat timing, and ran the whole sign-off of
the eight configurations with ``--release`` in three chains, then the
project's checks, the digest check and the LEF checks. It ended with exit 0::

    SIGNOFF PASS moberly_rmc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS moberly_rmc_900: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS moberly_rmc_900lp_spares: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS moberly_rmc_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS moberly_rmc_900lp: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS moberly_rmc_900lp_eco2: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS moberly_rmc_900lp_compact: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS moberly_rmc_1000lp_compact: 32 passed; not applicable: antenna, levels
    digests: pass, 40 of 40 files as released
    lef: pass, 354 pins, 372 pin shapes and 11 obstruction shapes as in views/1.1/moberly_rmc.lef

The four LEF checks (1.2 to 1.5 against 1.1) passed, and every own check of
the eight layouts passed, with the census of the 1.4, 2.0
and 2.1 spares and of the spares that 1.5 uses, 2.1's floorplan check with
its own targets, crossings at 1.002 ns and LEF check against views/2.0.
This is the release run of 2.1, and it re-releases 1.0 to 2.0 unchanged.

Change since run 44
-------------------

Run 44 failed on a full disk. The restart faults check copies the project,
with the build folder behind its link, once for each fault, four at a time,
and the build folder then held the release's own sign-off reports. Commit
5101f67 sends the report folders to ``SIGNOFF_OUT`` (``build/signoff`` by
default), and ``make release`` points it at ``RELEASE_SIGNOFF_OUT``, a
folder beside the checkout by default. The logs and failure markers stay in
``build/signoff``. No file that a layout or a check reads was changed.

==================================  ==================  ==================
Figure                              Run 44              Run 45
==================================  ==================  ==================
Build folder at the end             23 GB               9.5 GB
Sign-off reports                    14 GB, inside       15 GB, outside
One project copy of a faults check  not measured        323 MB (1.5's)
Least free disk                     144 MB (full)       63.1 GB
Peak memory in use                  43.6 GB of 47 GB    42.8 GB of 47 GB
Wall time                           162 min 24 s        157 min 9 s
==================================  ==================  ==================

A sampler read the used memory and the free disk every 10 s. Memory peaked
at 04:02:34, when the three chains' first sign-offs ran their first checks
together, and no process was killed.

Rebuilt layouts
---------------

The netlists, DEFs, GDS and SPEFs of 1.0 to 2.1 have the digests in
runs/release_digests.txt (40 of 40), so 2.1's layout is byte-equal to the
one that run 43 signed off and runs 42 and 44 built, and every earlier
release is as released. 2.1's sign-off in this run gives run 43's figures:
setup +17.1 ps at SS, hold +7.2 ps at FF and +24.9 ps at SS, 82.84 mW and
67.69 mW in the window, IR drop 0.88%, port skew 18.0 ps, mutants 90% with
every control mutant, the four restart faults caught, record 24 of 24.

Hand-off set 2.1
----------------

``make fast-handoff`` gathered build/handoff-2.1 and timed it in fresh
sessions on the router's extraction, with the figures of run 44::

    mode   corner   setup ps    hold ps unconstrained
    func   ss         10.578     24.976             3
    func   ff        247.613      7.722             3
    shift  ss       9090.827     28.024         15119
    shift  ff       9495.222      9.843         15119

The views against flat timing showed no optimism beyond the flat margin in
any of the eight sets.

Not checked
-----------

- DRC ran on 36 of the die's 176 windows in every configuration. All SRAM
  timing, power and IR figures rest on the typical-only SRAM model.
- The sign-off reports of this run were read for the verdicts and 2.1's
  figures only. They are kept outside the checkout and are not committed.
