Run 14: whole sign-off with the outline goal and the ECO stage
==============================================================

The sign-off limits now bound the die area to 17,332 um2, the outline fixed
at RTL freeze, and the flow has an ECO stage between detailed routing and
finish (run 11). We ran ``make signoff SIGNOFF_FLAGS=--record`` on a clean
clone of commit 548a5c4, so every result was rebuilt from the committed
files: synthesis, every layout stage, the ECO, finish, GDS and views, then
the whole sign-off with 6 jobs and the own checks. The layout took about
3 minutes and the sign-off 38 minutes.

Every class passed, so no class needed a fix::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 400 s
    PASS  drc          3 of 3 items passed, 1832 s
    PASS  mutants      2 of 2 items passed, 2273 s
    SIGNOFF PASS moberly_rmc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The own checks passed on the same layout::

    check-scan PASS
    check-reset-x PASS
    check-vt PASS
    check-clocks PASS

The ECO stage found nothing under the flow's margins and passed the routed
database on unchanged, so the layout is that of runs 09 and 10. Every
figure that ``--record`` wrote to runs/signoff.csv equals the one already
there, and the file did not change.

=============================  ==================  ==================
Figure                         Run 10              Run 14
=============================  ==================  ==================
Die area                       17,331.8 um2        17,331.8 um2 (goal at most 17,332)
Setup, SS, worst mode          +74.7 ps            +74.7 ps
Hold, FF, worst mode           +7.1 ps             +7.1 ps
Port register skew             11.1 ps             11.1 ps
IR drop, worst rail            1.10%               1.10%
Power, TT                      84.03 mW            84.03 mW
Synthesized cells              35,454              35,454
Mutants, control mutants       90%, 100%           90%, 100%
=============================  ==================  ==================

Not checked
-----------

- The lock check found no locked files beside the clone, since the clone lay
  outside the project's own folder, so it printed N/A. The lock check of
  the release run compares them.
- The committed views were not yet listed under rebuilt at this commit.
- DRC ran on the command's sample of 36 of 176 windows.
- All SRAM timing, power and IR figures rest on the macro's typical-only
  view and are estimates.
