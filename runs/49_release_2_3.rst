Run 49: release 2.3
===================

``make release SIGNOFF_CONFIGS=moberly_rmc_1000lp_eco4`` ran on a fresh
clone of commit 712a8d2 with its build folder empty and its sign-off reports
outside the checkout, and took 2 hours 3 minutes 48 seconds. It rebuilt the
ten layouts and their hand-off sets, timed each set in fresh sessions,
compared each set's views with flat timing, ran the whole sign-off of 2.3
with ``--release``, then the project's checks on all ten layouts, the
digest check and the LEF checks. It ended with exit 0::

    SIGNOFF PASS moberly_rmc_1000lp_eco4: 32 passed; not applicable: antenna, levels
    digests: pass, 45 of 45 files as released
    lef: pass, 354 pins, 372 pin shapes and 11 obstruction shapes as in views/1.1/moberly_rmc.lef

All 80 parts of the own checks passed, among them 2.3's floorplan and scan
check with its lock-up stage, census, crossings at 1.002 ns and LEF check
against views/2.2, and the four LEF checks of 1.2 to 1.5 against 1.1.

The nine earlier configurations were not signed off again. With ten
configurations in three chains the sign-off alone takes about three hours
after the 82 minutes of rebuild, more than this release could wait for.
Their ``--release`` passes are those of run 47, and the digest check shows
their netlists, DEFs, GDS and SPEFs byte-equal to their releases, so run 47's
verdicts hold for the same files.

Rebuilt layouts
---------------

2.3's netlist, DEF and GDS are byte-equal to the layout that run 48 signed
off, and its five files join runs/release_digests.txt. 2.3's sign-off in
this run gives run 48's figures: setup +16.9 ps at SS, hold +7.2 ps at FF
and +24.9 ps at SS, 82.84 and 67.69 mW in the window, 42,920 placed cells,
faults 10 of 10, record 24 of 24.

The views of run 48 were not those of its layout. The views rule of the
ECO's folder treats the ECO's final files as old, so that the 1.0 layout
rules never remake them, and so it did not remake the views either when
the ECO's layout changed in place. views/2.3 as committed at 712a8d2 came
from the first ECO layout (the three AND gates on the first flop). Their
LEF equals this run's, and their Liberty values differ by at most 0.29 from
this run's, inside the rebuilt check's allowance, which passed with 0
entries differing. views/2.3 now holds this run's views, which a rebuild of
the views from the final layout also gives. An ECO layout changed in an
existing build folder needs its views folder removed before ``make
eco4-views``.

Hand-off set 2.3
----------------

``make eco4-handoff`` gathered build/handoff-2.3 and timed it in fresh
sessions on the router's extraction::

    mode   corner   setup ps    hold ps unconstrained
    func   ss         10.555     24.976             3
    func   ff        247.183      7.722             3
    shift  ss       4658.343     28.024         15119
    shift  ff       4784.655      9.843         15119

Shift setup is about half of 2.2's (+9,090.8 ps at SS), since the lock-up
stage takes its chain bit at the falling edge of the 10 ns shift clock. The
views against flat timing showed no optimism beyond the flat margin::

    checks on one side only: 0
    optimism beyond the flat margin: 0

Not checked
-----------

- The sign-off of 1.0 to 2.2 was not run in this release (above).
- CI passed on a clean clone of 7b4ae3e, which holds the same code as
  712a8d2 and the picture, while this run was in its rebuild phase
  (49 steps in 919 s).
