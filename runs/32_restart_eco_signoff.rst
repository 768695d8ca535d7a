Run 32: whole sign-off of the restart ECO
=========================================

The whole sign-off of signoff/moberly_rmc_900lp_eco2.toml with
``--record`` ran on the ECO layout of run 31, with the counters' tests and
fault entries in place (commit 9ca69a2, views/1.5 committed), 8 jobs and
its own output folder (build/signoff/moberly_rmc_900lp_eco2). It took
23 minutes 47 seconds and gave::

    SIGNOFF PASS moberly_rmc_900lp_eco2: 31 passed; not applicable: antenna, levels, record
    figures: ... synth_cells=35925 power_mw=74.593 period_ns=1.111 setup_slack_ns=0.054306 hold_slack_ns=0.006796 ...

The lock check held the locked limits of the configuration's name (1.4's)
and the locked testbench. The frozen check started from 1.4's final DEF and
passed its 16 items: base layers (every cell and fill cell in its place),
ports, pins, pin order, outline and each of M5 to M9 and V4 to V9 unchanged.
The goals held the 1.4 targets and the ECO's own (9 of 9: no cell added,
removed, resized or moved; 40 nets rerouted). Equivalence proved the routed
netlist against the patched RTL's synthesis and the rtl check against the
patched RTL, with the clear registers, their buffers and the unused spares
in the netlist and no entry for them. The four faults of the patch each
failed the bench's registers run, three on a STALL_EGRESS read during
traffic and the wrong decode on STALL_QUEUE. The 22 recorded figures are
the moberly_rmc_900lp_eco2 rows of runs/signoff.csv.

==========================================  ===============  ==================  ==================
Target                                      Limit            1.4 (run 28)        1.5 (run 32)
==========================================  ===============  ==================  ==================
Setup at SS, worst mode                     >= 0             +54.3 ps            +54.3 ps
Hold at FF and SS, worst mode               >= 0             +6.8, +24.3 ps      +6.8, +24.3 ps
Power at TT, window 1,000 to 23,000 ns      <= 80.0 mW       74.59 mW            74.59 mW
SRAM power at TT, same window               <= 64.0 mW       61.03 mW            61.03 mW
Clock tree power, same window               none             3.98 mW             3.98 mW
Static IR drop, VDD and VSS                 <= 2% per rail   1.60%, 1.53%        1.60%, 1.53%
Throughput, marker to last scale            >= 0.9, <= 1200  0.9706, 173         0.9706, 173
Die area                                    <= 17,332 um2    17,331.8 um2        17,331.8 um2
Coverage, lines and branches                >= 90%           99.7%, 99.7%        99.7%, 99.7%
Mutants, control mutants                    >= 85%, >= 70%   90%, 100%           90%, 100%
Synthesized cells, placed cells             <= 100,000       35,777, 42,890      35,925, 42,890
==========================================  ===============  ==================  ==================

The worst paths are 1.4's, since no cell moved and the new nets are short
and far from them::

    setup/func/SS 0.054306 ns, g_lane[3].u_lane.l3_context[0]$_DFF_P_/QN to g_lane[3].u_lane.l3_word[51]$_DFFE_PP_/D
    hold/func/FF  0.006796 ns, u_refit.u_divider.g_step[5].valid$_DFF_P_/QN to u_refit.u_divider.g_step[11].quotient[8]$_DFFE_PP_/SI
    hold/func/SS  0.024324 ns, g_lane[2].u_lane.l5_group[1]$_DFF_P_/QN to g_lane[2].u_lane.u_staging.entry_actual[0][144]$_DFFE_PP_/SI

The power in the window and the IR drop read the same as 1.4's to the
figures' last digit: the counters toggle rarely and the 19 spares add only
their wire and pin load. The synthesized count is that of the patched
RTL's synthesis, which serves equivalence; the layout keeps 1.4's cells.
Coverage and mutants are of the patched RTL: 657 of 659 lines and 297 of
298 branches (the port state machine's default arm), 27 of 30 mutants and
20 of 20 control mutants. The three survivors change no output under the
specified resets and traffic (a bit of a value compared with 2, a guard
that a refit makes redundant, and a count that drains within 3 edges of a
reset).

The bench runs twelve runs at most, so the counters' tests (stall_sums and
stall_edges) run as part of the registers run. Its saturated-counter cases
need the deposit module, which only ``make eco2-check-saturated`` binds in,
on the RTL; sign-off's bench and gate runs skip them and say so in the log.

Over the whole workload run (``make eco2-power-whole-run``, sign-off's
power and IR checks with the window taken out of a copy of the limits, run
beside this sign-off) 1.5 draws 56.64 mW at TT, as 1.4 does in run 30
(56.643 against 56.642 mW: clock 3.752, sequential 4.247, combinational
1.147, SRAMs 47.497), with 1.56% and 1.49% of static drop.
