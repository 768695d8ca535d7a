Run 43: sign-off of release 2.1
===============================

The whole sign-off of ``moberly_rmc_1000lp_compact`` read run 42's layout of
commit 783cf04, with the views of 4d6d77c and the fault entries of 4c37f59,
with 8 jobs and ``--record``. It passed in 31 minutes, and 823140d commits
the 22 figures it wrote::

    PASS  faults       4 of 4 items passed, 150 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS moberly_rmc_1000lp_compact: 31 passed; not applicable: antenna, levels, record

The first layout of run 42, with the lead search's SRAM split, had gone
through the same sign-off at commit d76a89a and passed every check but the
faults. The configuration then planted the four restart faults in 2.0's
source copy, so 2.1's bench never saw them::

    fail stall_restart_late: no item of bench went from pass to fail
    SIGNOFF FAIL moberly_rmc_1000lp_compact (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record

The fault entries now name 2.1's copy, and in this run each fault failed the
bench's register case (``STALL_EGRESS read 142, expected 143`` and alike).
The own checks (``make fast-checks``) passed on the same layout (run 42).

Worst paths
-----------

::

    setup/func/SS   0.017053 ns, g_lane[1].u_lane.l6_group[0]$_DFF_P_/QN to g_lane[1].u_lane.u_staging.entry_estimate[2][253]$_DFFE_PP_/D
    hold/func/FF    0.007223 ns, u_merge_queue.held_bucket[0][5]$_DFFE_PP_/QN to u_egress.scale_value[3]$_DFFE_PP_/SI
    hold/func/SS    0.024925 ns, scan_in[16] to u_config.held_wdata[31]$_DFFE_PP_/SI
    drop/VDD        0.79643 % (at most 2), 5.57 mV at u_accumulate.u_sums.u_macro (96.476, 103.344)
    drop/VSS        0.88229 % (at most 2), 6.18 mV at g_lane[0].u_lane.u_ram_high.u_macro (40.036, 131.04)
    macro_power_mw  67.689 (at most 71.1)
    power_mw        82.842 (at most 88.9)

The setup path is the staging select of run 39, which power recovery takes
down to the flow's 10 ps margin, as in 2.0. Hold at SS is no longer an SRAM
read: the worst read, from lane 0's low SRAM, keeps +25.9 ps on the flow's
extraction (run 42). The SRAM power came out at 67.69 mW, where 2.0's
61.01 mW with 5.0 mW per SRAM and the shorter period gave an estimate of
about 67.8 mW.

Against release 2.0
-------------------

=====================================  ==================  ==================
Figure                                 2.0 (run 37)        2.1
=====================================  ==================  ==================
Clock period                           1.111 ns            1.000 ns
Synthesized cells, sign-off's count    35,925              36,105
Standard cells at sign-off             7,779.7 um2         7,830.7 um2
Hold buffers                           2,602, 211.7 um2    2,740, 226.8 um2
Placed cells, sign-off's count         42,639              42,910
Density over the plan's keep-outs      71.1%               71.6%
Setup at SS                            +23.6 ps            +17.1 ps
Hold at FF, at SS                      +4.8, +9.9 ps       +7.2, +24.9 ps
Insertion at SS, FF (own check)        338.8, 207.1 ps     335.1, 204.4 ps
Least SRAM lead at FF (own check)      66.8 ps             61.8 ps
Port register skew at SS               16.4 ps             18.0 ps
Static IR drop, VDD, VSS               0.72%, 0.80%        0.80%, 0.88%
Power at TT in the window              74.67 mW            82.84 mW
SRAM power in the window               61.01 mW            67.69 mW
Overflow after repair                  2 tracks            1 track
Wire length                            291,462 um          297,947 um
SLVT cells                             3                   9
DRC markers judged, LVS                0, pass             0, pass
Coverage, mutants                      99.7/99.7%, 27/30   99.7/99.7%, 27/30
=====================================  ==================  ==================

The power in the window is 10.9% over 2.0's, in a window that holds the
same cycles at a 10% shorter period, so the energy per cycle is 0.8% higher.
The three mutant survivors are 2.0's (draw numbers 5, 13 and 26).

Power over the whole workload run
---------------------------------

``make fast-power-whole-run`` ran sign-off's power and IR checks on the
same layout at commit 7b0ffcd, with the window taken out of a copy of the
limits (build/grade1000lp_compact/profile/whole_run_2_1, 4 jobs)::

    power total 62.35 mW on the run test=workload, mode func, corner TT
    drop/VDD 0.64929 % (at most 2), 4.54 mV at clock_register_trunk (52.65, 76.41)
    drop/VSS 0.773 % (at most 2), 5.41 mV at clkbuf_0_clk (52.65, 76.68)

2.0 drew 56.83 mW over its run at 1.111 ns (run 37). As in 2.0, the clock
current sets the worst points over the whole run, at the trunk and root
buffers, which stand on rails fed from both sides.

Sign-off's peak memory
----------------------

A sampler summed the resident memory of the sign-off command and its tools
every 5 s over the whole run. The peak was 16.7 GB (17.3 GB in the first
layout's run), near the start, where several checks run side by side under
``-j 8``. Three such runs whose peaks met would need 51 GB on a 47 GB
machine, and run 38 lost three tools to memory with four side by side. The
release keeps three chains, with 2.1 after 1.4 and 1.5 in the third, which
held two runs before (run 44 gives the machine's memory over the release).

Not checked
-----------

- DRC ran on 36 of the die's 176 windows, as for every release. All SRAM
  timing, power and IR figures rest on the typical-only SRAM model and are
  estimates.
- The insertion and lead figures are the own clock check's on the routed
  database. Sign-off's clock check passed its 16 items, which hold the tree,
  slew and port skew.
