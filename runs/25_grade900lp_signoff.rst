Run 25: whole sign-off of the low-power 900 MHz grade
=====================================================

The whole sign-off of signoff/moberly_rmc_900lp.toml with ``--record`` ran on
layout 1 of run 24 (commit 8060817, views/1.3 committed), with 8 jobs and
its own output folder (build/signoff/moberly_rmc_900lp). It took 20 minutes
and gave::

    SIGNOFF PASS moberly_rmc_900lp: 30 passed; not applicable: antenna, levels, faults, record
    figures: ... synth_cells=35777 power_mw=74.262 period_ns=1.111 setup_slack_ns=0.041304 hold_slack_ns=0.007104 ...

A first whole run on the same layout, before views/1.3 was committed and
with no recorded row, failed only its rebuilt and record checks (29 other
checks passed with the same figures). The lock check held the grade's
limits and the locked testbench, the frozen check kept 1.2's ports, pins,
pin order and outline, and the goals held die area, throughput, the marker
bound and the two power goals (5 of 5). The bench passed its twelve runs at
1.111 ns on the grade's RTL and on the synthesized and routed netlists
(gatesim 24 of 24); equiv and rtl passed with ``scan_en`` held low. The 22
recorded figures are the moberly_rmc_900lp rows of runs/signoff.csv.

The own checks passed on the same layout (``make grade900lp-checks``): the
floorplan and scan check, the clear-against-set monitor at 1.111 ns, scan
shift through all 17 chains of the routed netlist, the four-state reset run
on the grade's RTL and routed netlist with the SRAM monitor (no SRAM clock
pin, enable, enabled address or write data unknown after reset in any of
the nine macros), the SLVT share, and the clock insertion and SRAM lead
behind the gates. A probe that drove one gate enable of each macro with an
unknown failed the reset run on the SRAM monitor alone, with the testbench's
own check passing. ``make check-lef`` found the LEF equal to 1.1's (it is byte
for byte the 1.1 and 1.2 LEF).

Figures against the targets
---------------------------

==========================================  ===============  ==========================
Target                                      Limit            Run 25
==========================================  ===============  ==========================
Setup at SS, worst mode                     >= 0             +41.3 ps
Hold at FF and SS, worst mode               >= 0             +7.1 ps, +22.6 ps
Clock insertion, SS and FF, both modes      <= 350 ps        331.8 ps SS, 206.4 ps FF
SRAM clock lead at FF, behind the gates     >= 50 ps         63.9 ps
Power at TT, window 1,000 to 23,000 ns      <= 80.0 mW       74.26 mW (estimate)
SRAM power at TT, same window               <= 64.0 mW       61.02 mW (estimate)
Static IR drop, 4.5 mW per SRAM             <= 2% per rail   0.87% VDD, 0.87% VSS
SLVT share                                  <= 28%           0% (0 cells)
Throughput, marker to last scale            >= 0.9, <= 1200  0.9706, 173 cycles
Die area                                    <= 17,332 um2    17,331.8 um2
Coverage, lines and branches                >= 90%           99.7%, 99.7%
Mutants, control mutants                    >= 85%, >= 70%   90%, 100%
Synthesized cells, placed cells             <= 100,000       35,777, 42,008
==========================================  ===============  ==========================

The three surviving mutants are release 1.0's survivors 5, 12 and 27, in
the same lines of the grade's copy (numbered 5, 13 and 27 in this draw).
Mutant 11 tied the sums macro's write gate enable low and was caught. No
mutant of this draw held a gate enable high. A probe with both gate enables
of every SRAM tied high passed the workload, coder and refit runs on the
RTL, since such a fault changes only power, so the bench cannot catch it
and only the power check would. ``make grade900lp-enable-duty`` gives the
1.3 RTL the enable duty of run 23, to the last cycle.

Hand-off set
------------

``make handoff-1.3`` on the same layout gathered build/handoff-1.3, wrote
each mode's SDC from the routed session and timed the set in fresh OpenSTA
sessions (ps; the functional mode leaves the three reset synchronizer first
stages unconstrained)::

    mode   corner   setup ps    hold ps unconstrained
    func   ss         31.477     23.445             3
    func   ff        298.514      7.457             3
    shift  ss       9101.871     27.252         15215
    shift  ff       9500.178      9.307         15215

The shift mode leaves 15,215 endpoints untimed against 14,927 in 1.2,
since OpenSTA passes no rising edge through a kit clock gate whose test
enable is held high, and the SRAM pins now sit behind such gates. The
Liberty views against flat timing of the routed netlist (``make
view-timing`` inside the target) found no view optimistic beyond its
port's flat margin. At FF, input hold constraints in the views lie between
1.09 ps smaller (``scan_en``, with no flat hold check) and 3.21 ps larger,
against a least flat input hold margin of 8.1 ps (``cfg_wdata[29]``). Input
setup constraints are at most 0.70 ps smaller, against a least flat input
setup margin of 87.9 ps at SS. The earliest clock-to-output is at most
0.73 ps later, against a least flat output hold margin of 42.0 ps
(``cfg_rdata[7]``). The own clock check on the routed layout put the
latest SRAM clock pin at 188.5 ps at SS and 121.7 ps at FF.

1.2 and 1.3 side by side
------------------------

Sign-off's power and IR checks, at TT with 4.5 mW added for each SRAM. The
window figures of 1.2 are run 23's; the whole-run figures come from ``make
grade900lp-power-whole-run``, which runs the checks on 1.2's and 1.3's
configurations with the grade's limits less the window (build/grade900lp/
profile/whole_run_1_2 and whole_run_1_3). 1.2's whole-run total equals
run 21's 94.93 mW.

=======================  ==========  ==========  ==========  ==========
Group, mW                1.2 window  1.3 window  1.2 whole   1.3 whole
=======================  ==========  ==========  ==========  ==========
SRAMs                    85.31       61.02       85.23       47.50
Clock tree               4.59        3.83        4.45        3.60
Sequential               6.07        6.07        4.15        4.15
Combinational            3.26        3.35        1.09        1.16
Leakage (inside above)   1.23        1.23        1.23        1.24
Block                    99.23       74.26       94.93       56.40
Static IR drop, VDD      1.15%       0.87%       1.15%       0.79%
Static IR drop, VSS      1.23%       0.87%       1.23%       0.72%
=======================  ==========  ==========  ==========  ==========

Every SRAM figure, and the IR drop that follows from it, is an estimate on
the macro's typical-only model, and the saving rests on that model's clock
pin energy (1.345 pJ on each edge of ``rclk`` and ``wclk``). The logic in
the window is 13.2 mW against 13.9 mW in 1.2; the clock group fell by
0.76 mW and the combinational group rose by 0.09 mW. The cause of each was
not traced.

Not checked
-----------

- DRC ran on the command's sample of 36 of the die's 176 windows.
- The SRAM model is typical only, so the SRAM timing, power and IR figures
  are estimates, and the GDS holds the macros as empty cells.
- rtl rests 52 of 35,863 compare points on 20,000 random cycles (the
  accumulate unit's products), as in 1.2.
