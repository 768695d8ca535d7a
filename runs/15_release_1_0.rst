Run 15: release 1.0
===================

Release 1.0 is commit e905a7a. We ran ``make release`` on a fresh clone of
that commit beside the project's locked limits, with 8 layout threads and 6
sign-off jobs. The target removed every result, rebuilt synthesis, the
layout with its ECO stage, GDS and views, gathered and timed the hand-off
set, compared the views with flat timing, then ran the whole sign-off with
``--release`` and the own checks. It took 54 minutes, 32 of them in the
sign-off, and exited 0.

Verdict
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS moberly_rmc: 30 passed; not applicable: frozen, antenna, levels, faults

    check-scan PASS
    check-reset-x PASS
    check-vt PASS
    check-clocks PASS

signoff/pending was empty. The lock check compared the project's limits
with the locked ones, the rebuilt check found the committed LEF and
Liberty views equal to those built from this layout, and every recorded
figure lay within 2% of runs/signoff.csv. Frozen, antenna, levels and faults
had nothing to judge: nothing is frozen, the kit has no antenna rules, the
block has one level, and no project fault is listed.

Figures against the targets
---------------------------

The ECO stage again found nothing to repair, and the layout is that of runs
09, 10 and 14.

================================================  ==================  ==========================
Target                                            Limit               Release 1.0
================================================  ==================  ==========================
Setup at SS, worst mode                           >= 0                +74.7 ps
Hold at FF, worst mode                            >= 0                +7.1 ps (+25.2 ps at SS)
Clock insertion, SS and FF, both modes            <= 350 ps           294.7 ps SS, 173.9 ps FF
SRAM clock lead at FF                             >= 50 ps            57.3 ps
Port register skew                                as specified        11.1 ps
Throughput, sustained workload                    >= 0.9              0.9706 bins per lane-cycle
Marker to last scale                              <= 1,200 cycles     173
Static IR drop, worst rail                        <= 2%               1.10% (estimate)
SLVT share                                        <= 28%              0%
Die area                                          <= 17,332 um2       17,331.8 um2
Coverage, lines and branches                      >= 90%              99.7%, 99.7%
Mutants, control mutants                          >= 85%, >= 70%      90%, 100%
Power at TT                                       none                84.03 mW (estimate)
Synthesized cells                                 <= 100,000          35,454
================================================  ==================  ==========================

The hand-off set timed in OpenSTA and the views against flat timing gave
the figures of runs 12 and 13 again, to the last digit.

Hand-off set
------------

``build/handoff/manifest.txt`` of the release::

    commit e905a7ad2783018f012970bc5a74c1688d0c1b80
    file                                bytes  sha256
    moberly_rmc.gds                  67655648  689b68d52becfbefa0c49b86efdfc3731186fdc5643f4443338339399d85df95
    moberly_rmc.lef                     54693  cf397dc635181d00423dd2458cea1304b471e5c24980e47dcde84f9416a2ff7b
    moberly_rmc.v                     5660949  56769f2e564168564f07a1cc77772d6ed8b8ea6c155fe9717c831acaf5de9b50
    moberly_rmc_ss.spef              47941092  468183be9b475d44de5ed2a307d7bc81925218f26926603dd119bdd031ca151d
    moberly_rmc_ss.lib                 955470  0b024a8c839bbcaa65296a67440f9b5286d457456ca1eb4dc9e1c4c79958b34a
    moberly_rmc_ff.spef              47941097  4ddbe9af6f6cb2c67c53446a8e771cd1a2c3fbc3b67018c3c1182efacad09cb8
    moberly_rmc_ff.lib                 931755  2014000b6221e7c53a64ca94936fe9ae9be58d374971be1bff77d47c3e879299
    moberly_rmc_func.sdc               163063  292c11c1a8853de1c03513c15c1ae28eae81786bb9f2adda3ab71dd6e72cb6f0
    moberly_rmc_shift.sdc              163197  9c6de52fc4e6be8bee1237de9d9a6286e0bcddaffea7fb67dc4d28cfcce317e4
    moberly_rmc_scan_chains.txt        699553  34a918dd3558d72c922450cba7276557ab8a74836c44ee73ddce67c57f4d00c1

Not checked
-----------

- DRC ran on the command's sample of 36 of the die's 176 windows. The other
  windows were not checked in this run.
- The SRAM macro has a typical-only view and no layout. Every SRAM timing,
  power and IR figure is an estimate, and the GDS holds the macros as empty
  cells.
- Current density, for which the kit gives no limit.
- The sign-off's proof that the final netlist matches the RTL leaves 53 of
  35,833 compare points to 20,000 random cycles.
- Shift mode of the hand-off set in OpenSTA with the kit's clock gate model
  (run 12), and the TT corner of the hand-off set.
