Run 18: release 1.1
===================

Release 1.1 is commit ccf2997. We ran ``make release SIGNOFF_JOBS=12`` on a
fresh clone of that commit beside the project's locked limits, with 8 layout
threads. The target removed every result, rebuilt 1.0 from synthesis to GDS
and views, gathered and timed the 1.0 hand-off set, built the ECO on that
layout with its reference synthesis, views and 1.1 hand-off set, then ran
the whole sign-off of both configurations with ``--release`` and the own
checks on both layouts. It took 73 minutes and exited 0.

Verdicts
--------

::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS moberly_rmc: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  lock         2 of 2 items passed, 1 s
    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  frozen       7 of 7 items passed, 309 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS moberly_rmc_eco1: 31 passed; not applicable: antenna, levels, faults

    check-scan PASS         (1.0)
    check-reset-x PASS
    check-vt PASS
    check-clocks PASS
    eco1-check-floorplan PASS
    eco1-check-meeting PASS
    check-scan PASS         (1.1)
    check-reset-x PASS
    check-vt PASS
    check-clocks PASS

signoff/pending was empty. Release 1.0 still passes, on a layout rebuilt
from the same commit, and its figures are those of run 15. The 1.1 figures
equal those of run 17 within the record check's 2%, and its committed views
equal the ones built here. The 1.1 netlist, views, SPEF, SDC and scan chain
list of this run have the same SHA-256 as those built in the working tree
for run 16. The GDS differs in its bytes, by the time stamps in its header.

Hand-off set 1.1
----------------

``make eco1-handoff`` wrote build/handoff-1.1/manifest.txt::

    commit ccf299726f63e36c5c561015d45100625e1c7449
    file                                bytes  sha256
    moberly_rmc.gds                  68277018  5101ccb791b0533e4c6035fb6d517130644c2cf20036e18f932fba03768760bc
    moberly_rmc.lef                     54693  cf397dc635181d00423dd2458cea1304b471e5c24980e47dcde84f9416a2ff7b
    moberly_rmc.v                     5714882  6accae81e233b388cae3e496a57c09cd843b0cbfbb0cdfff3e5871f166ea6405
    moberly_rmc_ss.spef              48749618  fa7ca3f5e0266641a6f7c98187309597da95d9f5e428cda7cbf7817557b89802
    moberly_rmc_ss.lib                 955695  79299b321c2a9d6d620ecfac5bffb2e80e3fef183a935f3ffd57c10e2c2c1302
    moberly_rmc_ff.spef              48749623  904b901ab6d532f2f002a424e9fd35da1525b5a37dea8ba6e4db6b71cd77cdaf
    moberly_rmc_ff.lib                 931705  4f6b9a21f86d4cb585b3cd52a0ca32e21f6d208fc8c5937e3de7b282af634d11
    moberly_rmc_func.sdc               162513  a2c1ea4ef7970af7be44ce02c936715b5bde9bb64890024cc4d4e32e1aa61cc3
    moberly_rmc_shift.sdc              162647  3f42b9deb514e564665bda396e93d699ab9d735c207e188a3d7ea3c493dcf8cb
    moberly_rmc_scan_chains.txt        699737  3096ab2fe2fb5b1abffdcdda03019c52bca6f75dd0befb208bdd5eaee2dfa314

Each set timed in a fresh OpenSTA session, in ps (the 3 unconstrained
endpoints in func are the reset synchronizers' first stages; shift mode
leaves 14,927 untimed for the clock gate model, as in 1.0):

======  ======  ===========  ===========  ===========  ===========
Mode    Corner  1.0 setup    1.0 hold     1.1 setup    1.1 hold
======  ======  ===========  ===========  ===========  ===========
func    SS      +67.8        +26.5        +48.9        +26.5
func    FF      +361.2       +7.1         +361.2       +7.1
shift   SS      +9081.8      +29.9        +9032.7      +30.2
shift   FF      +9493.2      +9.8         +9468.4      +10.0
======  ======  ===========  ===========  ===========  ===========

The views of both releases against flat timing kept every class within the
flat margins (no optimism beyond them).
