Run 29: release 1.4
===================

Release 1.4 is commit 6c87f55. We ran ``make release`` on a fresh clone of
that commit beside the project's locked limits. The target removed every
result, rebuilt the 1.0 layout, the 1.1 ECO, the 900 MHz grade, the
low-power grade and the spare-cell base, gathered and timed the five
hand-off sets, compared their views with flat timing, and ran the whole
sign-off of the five configurations with ``--release`` in three groups
side by side (1.0 then 1.1, 1.2 then 1.3, and 1.4 alone) with 6 jobs each,
then the own checks of the five layouts with the census of the spares, the
digest check and the LEF check of the three grades. It took 89 minutes and
exited 0; the sign-off part took 57 minutes, and one sign-off run needs
about 9 GB (run 28).

Verdict
-------

::

    SIGNOFF PASS moberly_rmc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS moberly_rmc_900: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS moberly_rmc_900lp_spares: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS moberly_rmc_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS moberly_rmc_900lp: 31 passed; not applicable: antenna, levels, faults

    grade900-check-floorplan PASS
    grade900-check-meeting PASS
    grade900-check-sram-clocks PASS
    check-scan PASS
    check-reset-x PASS
    check-vt PASS
    check-clocks PASS
    census: build/grade900lp_spares/layout/final.odb
    ok    45 islands (40 on the 5 by 8 grid, 5 at the spine) of 15 cells: 0 differ
    ok    logic cells within 25.0 um of an island: 0 beyond, worst 15.63 um, _49942_ (FAx1_ASAP7_75t_L) at 69.39 60.62, nearest island 2_2
    digests: pass, 16 of 16 files as released
    lef: pass, 354 pins, 372 pin shapes and 11 obstruction shapes as in views/1.1/moberly_rmc.lef

The second block is the spare-cell base's own checks and census; those of
1.0 to 1.3 passed in the same form (1.3 with the new SRAM clock edge check),
the census passed after detailed placement, after the tree and on the final
database, and the LEF check passed for all three grades. signoff/pending
was empty. The spare-cell base's record check found its figures within 2%
of run 28's, its rebuilt check found the committed views/1.4 equal to the
views built here, its frozen check kept 1.3's ports, pins, pin order and
outline, and its goals held both power goals (74.59 and 61.03 mW). The
rebuilt 1.4 netlist, DEF and SPEFs are byte for byte those of runs 27 and
28, and the rebuilt 1.0 to 1.3 netlists, DEFs and SPEFs have the digests of
runs 15, 18, 22 and 26. runs/release_digests.txt now holds 1.4's digests
from this run too.

The worst paths of 1.4 are those of run 28, since the layout is the same
byte for byte: +54.3 ps of setup at SS on the lane 3 L3 word adder and
+6.8 ps of hold at FF on a scan link into the refit divider, in both modes.

Hand-off set 1.4
----------------

``make handoff-1.4`` wrote build/handoff-1.4/manifest.txt::

    commit 6c87f550c7e8fdffd9903306c5d481c1036840c7
    file                                bytes  sha256
    moberly_rmc.gds                  68200504  05ffb9919c149320eead1a6f74cc7f8733c86535380c40b45cd2fe73b6acbde8
    moberly_rmc.lef                     54693  cf397dc635181d00423dd2458cea1304b471e5c24980e47dcde84f9416a2ff7b
    moberly_rmc.v                     5888968  31151c2425d91ddf6be3b42b19f24801bb7402073c5288ef1133de7d8d1b11c0
    moberly_rmc_ss.spef              50561991  d08b0239e330a32aa8032983bbe7ea2b54e816263f3459c0e5e2edbbbf42bee7
    moberly_rmc_ss.lib                 957348  7d19361d26e9942ae54c1a838c46bf57679dc3ad3b1d57ae25d02988cd3561d8
    moberly_rmc_ff.spef              50562187  85da7a47266b8582d65d1adecf8cf6f216960b9902900e4438a4928b09b5a49e
    moberly_rmc_ff.lib                 960178  981ccd241a83f11ab5852c3e6818e72f0ab70b10fdc465abcc226229cd5f8764
    moberly_rmc_func.sdc               165409  04e8b4dede047af0f191dc7cad9785af12fac6eccd222b9fdde230beda938fd2
    moberly_rmc_shift.sdc              165543  ce445f0cca2bcab1fec99c1ad77e130754fe17f792c900a92fc8074c405572b5
    moberly_rmc_scan_chains.txt        699737  b3728430288dbbe995f9d10fc5bb925f6ea35a4154e462d7a513a7b009eda548
    moberly_rmc_spare_cells.txt         40290  119af1f5ac26bdbd96f8546b052abd6ace06e7f70bbfc2e68cd4a15858e0fe3d

The LEF is byte for byte 1.3's, and the scan chain list too. The spare list
holds the 675 spares and ties with their islands, origins, orientations and
clocks (86 flops on ``clk``, 4 on ``cfg_clk``).

A fresh timer session of the set reads, with the unconstrained endpoint
count beside each::

    mode   corner   setup ps    hold ps unconstrained
    func   ss         46.927     23.618             3
    func   ff        275.960      7.394             3
    shift  ss       9131.076     27.146         15215
    shift  ff       9511.273      8.673         15215

The counts of unconstrained endpoints are 1.3's (3 and 15,215). In the
shift mode they are the sinks of the clock gates whose test enable is held
high, which OpenSTA does not time; sign-off times them. The spare flops add
none, since their inputs are constants. The view comparison found no Liberty view optimistic
beyond a port's flat margin.

Not checked
-----------

The DRC deck ran on 36 of the die's 176 windows in each configuration. The
GDS digest differs from that of the set gathered from the same layout before
the release (637250c2...), which we did not trace; the netlist, DEF, SPEFs,
views and lists are byte for byte the same.
