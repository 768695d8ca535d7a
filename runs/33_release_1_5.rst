Run 33: release 1.5
===================

``make release`` ran on a fresh clone of commit 5860240, with its build
folder empty, and took 100 minutes 50 seconds (exit 0). It rebuilt the six
layouts (1.0, the 1.1 ECO, the 900 MHz grade, its low-power grade, the
spare-cell base and the restart ECO on it) and their hand-off sets, and ran
the whole sign-off of the six configurations with ``--release``, three at a
time, beside the project's checks::

    SIGNOFF PASS moberly_rmc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS moberly_rmc_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS moberly_rmc_900: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS moberly_rmc_900lp: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS moberly_rmc_900lp_spares: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS moberly_rmc_900lp_eco2: 32 passed; not applicable: antenna, levels

For 1.5 the record check held its 24 figures to run 32's rows, the frozen
check passed its 16 items against 1.4's rebuilt final DEF, the goals 9 of 9
(no cell added, removed, resized or moved) and the four faults of the patch
each failed the bench. The own checks passed on all six layouts: on 1.5 the
meeting check, the saturated counters with the deposit, the SRAM clock
edges, the census with the 19 used spares, the scan shift, the four-state
reset run, the SLVT share and the clock checks. The digest check found 1.0
to 1.4 as released (20 of 20 files), and the LEF check held all four
grades' LEFs to 1.1's.

The 1.5 layout's netlist, DEF and SPEFs have the digests of the working
build of runs 31 and 32, and runs/release_digests.txt now holds them (24 of
24 files pass). The 1.5 hand-off set in build/handoff-1.5 has the manifest
of commit 5860240 and reads, in fresh timer sessions::

    mode   corner   setup ps    hold ps unconstrained
    func   ss         46.927     23.608             3
    func   ff        281.676      7.395             3
    shift  ss       9053.793     27.146         15215
    shift  ff       9482.403      8.673         15215

Its masks file lists M2, V1, V2, M3, V3 and M4 as the layers that differ
from 1.4. The GDS and the masks file have other digests than in the set
built before the release from the same layout; as for 1.4 (run 29), the
cause was not traced, and the netlist, DEF, SPEFs and views are byte for
byte equal.
