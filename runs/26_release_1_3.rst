Run 26: release 1.3
===================

Release 1.3 is commit e5d1302. We ran ``make release`` on a fresh clone of
that commit beside the project's locked limits. The target removed every
result, rebuilt the 1.0 layout, the 1.1 ECO, the 900 MHz grade and the
low-power grade, gathered and timed the four hand-off sets, compared their
views with flat timing, and ran the whole sign-off of the four
configurations with ``--release``, two at a time side by side with 6 jobs
each, then the own checks of the four layouts, the digest check and the LEF
check of both grades. It took 79 minutes and exited 0.

Verdict
-------

::

    SIGNOFF PASS moberly_rmc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS moberly_rmc_900: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS moberly_rmc_eco1: 31 passed; not applicable: antenna, levels, faults
    PASS  frozen       4 of 4 items passed, 102 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS moberly_rmc_900lp: 31 passed; not applicable: antenna, levels, faults

    grade900-check-floorplan PASS
    grade900-check-meeting PASS
    check-scan PASS
    check-reset-x PASS
    check-vt PASS
    check-clocks PASS
    digests: pass, 12 of 12 files as released
    lef: pass, 354 pins, 372 pin shapes and 11 obstruction shapes as in views/1.1/moberly_rmc.lef

The last block is the low-power grade's own checks; those of 1.0, 1.1 and
1.2 passed in the same form, and the LEF check passed for both grades. The
sign-off runs took 22 to 25 minutes each. signoff/pending was empty. The
low-power grade's record check found its figures within 2% of run 25's, its
rebuilt check found the committed views/1.3 equal to the views built here,
and its goals held both power goals (74.26 and 61.02 mW). The rebuilt 1.3
netlist, DEF, SPEFs and Liberty views are byte for byte those of run 25, and
the rebuilt 1.0, 1.1 and 1.2 netlists, DEFs and SPEFs have the digests of
runs 15, 18 and 22. runs/release_digests.txt now holds 1.3's digests from
this run too.

Hand-off set 1.3
----------------

``make handoff-1.3`` wrote build/handoff-1.3/manifest.txt::

    commit e5d1302a431b8e51e5448ed32a008679060274d4
    file                                bytes  sha256
    moberly_rmc.gds                  69256906  ae6ca8431f27c811cdbfcb208d899de7580f4f6f7f1cbab19c10af38499254c9
    moberly_rmc.lef                     54693  cf397dc635181d00423dd2458cea1304b471e5c24980e47dcde84f9416a2ff7b
    moberly_rmc.v                     5808549  e05f7abe18acee8acbc82df03c228c58d323e61f0220ce8e998d76323973c7e4
    moberly_rmc_ss.spef              49639717  36ce83607e98efe5b893f71624db22014bb7bd4d61b6dbd478302ff2803d5aa8
    moberly_rmc_ss.lib                 952292  78294c205c3bacd9edb6fc37e612b00087fc08c2744405ce50d08210be1637b8
    moberly_rmc_ff.spef              49639720  43ff2631f9b6cddf55777e33543d1c6d13ced5db313f83319e0104ad6b27377f
    moberly_rmc_ff.lib                 946051  b336fa7e5ebaccf4019a7d3cb9d28e2747d6202e890b6aa8a89a06713a40c819
    moberly_rmc_func.sdc               172413  0400de3067cbfa1faf7983ac4a0f83d0477143b6a5b137f4fdb89cc4fcaa9988
    moberly_rmc_shift.sdc              172547  1fddfd08db4bc8928e15f51c7bb6f8000c65a1b5114e6261043e8c576943199f
    moberly_rmc_scan_chains.txt        699737  b3728430288dbbe995f9d10fc5bb925f6ea35a4154e462d7a513a7b009eda548

The LEF has the digest of the 1.0, 1.1 and 1.2 LEF. Each set timed in a
fresh OpenSTA session, in ps:

======  ======  ===========  ===========  ===========  ===========
Mode    Corner  1.2 setup    1.2 hold     1.3 setup    1.3 hold
======  ======  ===========  ===========  ===========  ===========
func    SS      +41.1        +21.9        +31.5        +23.4
func    FF      +312.0       +7.5         +298.5       +7.5
shift   SS      +9068.2      +28.4        +9101.9      +27.3
shift   FF      +9480.5      +8.7         +9500.2      +9.3
======  ======  ===========  ===========  ===========  ===========

The functional mode leaves the three reset synchronizer first stages
unconstrained. The shift mode leaves 14,927 endpoints untimed in 1.2 and
15,215 in 1.3 for the kit's clock gate model, which passes no rising edge
with its test enable held high; in 1.3 the SRAM pins sit behind such gates.
The view comparison found no Liberty view optimistic beyond a port's flat
margin in any of the four sets.

Not checked
-----------

- DRC ran on the command's sample of 36 of 176 windows in each
  configuration.
- The SRAM model is typical only, so SRAM timing, power, IR and leakage
  figures are estimates, and the GDS holds the macros as empty cells.
- The rtl check of each configuration leaves about 53 of 35,800 compare
  points to 20,000 random cycles.
- Shift mode of the hand-off sets in OpenSTA, with the kit's clock gate
  model, and the TT corner of the hand-off sets.
- No testbench run sees a clock gate enable stuck high, which changes only
  power (run 25).
