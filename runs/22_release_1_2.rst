Run 22: release 1.2
===================

Release 1.2 is commit 313fbe2. We ran ``make release SIGNOFF_JOBS=12`` on a
fresh clone of that commit beside the project's locked limits. The target
removed every result, rebuilt the 1.0 layout, the 1.1 ECO and the 900 MHz
grade, gathered and timed the three hand-off sets, compared their views with
flat timing, and ran the whole sign-off of the three configurations with
``--release``, the own checks of the three layouts, the digest check and the
LEF check. It took 90 minutes and exited 0.

Verdict
-------

::

    SIGNOFF PASS moberly_rmc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS moberly_rmc_eco1: 31 passed; not applicable: antenna, levels, faults
    PASS  frozen       4 of 4 items passed, 254 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS moberly_rmc_900: 31 passed; not applicable: antenna, levels, faults

    grade900-check-floorplan PASS
    grade900-check-meeting PASS
    check-scan PASS
    check-reset-x PASS
    check-vt PASS
    check-clocks PASS
    digests: pass, 8 of 8 files as released
    lef: pass, 354 pins, 372 pin shapes and 11 obstruction shapes as in views/1.1/moberly_rmc.lef

The own checks of 1.0 and 1.1 passed as in run 18. signoff/pending was
empty. The grade's record check found its figures within 2% of run 21's,
and its rebuilt check found the committed views/1.2 equal to the views
built here. The rebuilt grade layout has the same DEF and Liberty views,
byte for byte, as the working tree's layout of run 21, and the rebuilt 1.0
and 1.1 netlists, DEFs and SPEFs have the digests of runs 15 and 18.

Hand-off set 1.2
----------------

``make handoff-1.2`` wrote build/handoff-1.2/manifest.txt::

    commit 313fbe2f01f144555f2db572024b2c907bf9dc7d
    file                                bytes  sha256
    moberly_rmc.gds                  67231170  1c471d4d9bab1debfdb153b573d778c7a5a5245c45494edb451eaa6551c46429
    moberly_rmc.lef                     54693  cf397dc635181d00423dd2458cea1304b471e5c24980e47dcde84f9416a2ff7b
    moberly_rmc.v                     5737018  f2b1575c845fa9598305bb605a8f7ec28473b6e9a68b0037041ef08de4eec7cb
    moberly_rmc_ss.spef              48640166  46a265861e30eacb0df9f2703a34dea74aec8319598ada38dbc6c40beedc7c95
    moberly_rmc_ss.lib                 943589  429415a8b099382f8ea6beb540f2cdb8934dcc38b3d57b809450030130ec6c99
    moberly_rmc_ff.spef              48640263  4439bfcecc01cb71a487279eff83f5197b951f44e2b867477ee0221a79e4b230
    moberly_rmc_ff.lib                 935568  e09ac4b1af09646e3a6e962380aad549a75366a27c4350df5abf48f7cae9bc99
    moberly_rmc_func.sdc               165959  846264d7bcb84dc90e20b64636d7355c015c7bfa66b92d39853cde23ed84755a
    moberly_rmc_shift.sdc              166093  560bb4ecf7544c9e7a7f1f011b86665619c4eae54f2f8726ed47df28636576d3
    moberly_rmc_scan_chains.txt        699737  65c494aacfac0ef8a9be68c4989600a76dfc9df048ef3d6df38e486011abc936

The LEF has the digest of the 1.0 and 1.1 LEF. The GDS differs from the
working tree's in its header time stamps only.

Each set timed in a fresh OpenSTA session, in ps (func leaves the three
reset synchronizer first stages unconstrained, shift leaves 14,927 endpoints
untimed for the clock gate model, as in 1.0):

======  ======  ===========  ===========  ===========  ===========
Mode    Corner  1.1 setup    1.1 hold     1.2 setup    1.2 hold
======  ======  ===========  ===========  ===========  ===========
func    SS      +48.9        +26.5        +41.1        +21.9
func    FF      +361.2       +7.1         +312.0       +7.5
shift   SS      +9032.7      +30.2        +9068.2      +28.4
shift   FF      +9468.4      +10.0        +9480.5      +8.7
======  ======  ===========  ===========  ===========  ===========

The view comparison found no Liberty view optimistic beyond a port's flat
margin at either corner (build/grade900/view_timing/differences.txt).

Not checked
-----------

- DRC ran on the command's sample of 36 of 176 windows in each
  configuration.
- The SRAM model is typical only, so SRAM timing, power, IR and leakage
  figures are estimates, and the GDS holds the macros as empty cells.
- The rtl check of each configuration leaves 53 or 54 of about 35,800
  compare points to 20,000 random cycles.
- Shift mode of the hand-off sets in OpenSTA, with the kit's clock gate
  model, and the TT corner of the hand-off sets.
