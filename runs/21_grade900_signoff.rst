Run 21: whole sign-off of the 900 MHz grade
===========================================

We ran the whole sign-off of signoff/moberly_rmc_900.toml with ``--record``
on layout 3 of run 20 (commit 1286464 with the records of runs 19 and 20 in
the working tree), with 8 jobs. It took 29 minutes and gave::

    SIGNOFF PASS moberly_rmc_900: 30 passed; not applicable: antenna, levels, faults, record
    figures: ... power_mw=94.933 period_ns=1.111 setup_slack_ns=0.052934 hold_slack_ns=0.007071 ...

The lock check held the grade's limits and the locked testbench (3 of 3),
the frozen check kept 1.1's ports, pins, pin order and outline (4 of 4), and
the goals held die area, throughput and the marker bound (3 of 3). The bench
passed its twelve runs at 1.111 ns on the RTL (16 of 16 items) and on the
synthesized and routed netlists (gatesim 24 of 24). The 22 recorded figures
are the moberly_rmc_900 rows of runs/signoff.csv.

The own checks passed on the same layout (``make grade900-checks``,
``make check-lef``, ``make check-digests``): the floorplan and scan check
with the core held at 104.112 x 155.52 um, the clear-against-set monitor at
1.111 ns, scan shift through all 17 chains, reset from unknown state on the
grade's RTL and routed netlist, the SLVT share, the clock insertion and SRAM
lead, the LEF against 1.1's, and the released layouts' digests.

Figures against the targets
---------------------------

=========================================  ===============  ======================
Target                                     Limit            Run 21
=========================================  ===============  ======================
Setup at SS, worst mode                    >= 0             +52.9 ps
Hold at FF, worst mode                     >= 0             +7.1 ps
Clock insertion, SS and FF, both modes     <= 350 ps        277.1 ps SS, 166.1 ps FF
SRAM clock lead at FF                      >= 50 ps         63.3 ps
Port register skew                         as specified     6.5 ps
Static IR drop, 4.5 mW per SRAM            <= 2% per rail   1.15% VDD, 1.23% VSS (estimate)
Power at TT, whole workload run            none             94.9 mW (estimate)
Leakage at SS, flow's timer                none             1.85 mW (estimate)
SLVT share                                 <= 28%           0% (0 cells)
Throughput, marker to last scale           >= 0.9, <= 1200  0.9706, 173 cycles
Die area                                   <= 17,332 um2    17,331.8 um2
Coverage, lines and branches               >= 90%           99.7%, 99.7%
Mutants, control mutants                   >= 85%, >= 70%   90%, 100%
Synthesized cells, placed cells            <= 100,000       35,644, 40,958
=========================================  ===============  ======================

The three surviving mutants are those of release 1.0 (survivors 5, 12 and
27), in the same lines of the grade's copy.

The least port slack in the flow's timing of this layout is +128.9 ps at
``scale_ready`` (to ``u_egress.egress_free[4]``), and no output comes within
200 ps of its budget. With the 800 MHz part's budgets of 500 and 625 ps the
least port slack would still be +59.9 ps.

Not checked
-----------

- DRC ran on the command's sample of 36 of the die's 176 windows.
- The SRAM model is typical only, so the SRAM timing, power and IR figures
  are estimates, and the GDS holds the macros as empty cells.
- The rtl check leaves 53 of 35,845 compare points to 20,000 random cycles.
- The leakage figure is the flow's timer with the kit's Liberty at SS and
  the SRAM's typical view, not a sign-off figure.
