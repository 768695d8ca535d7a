Run 37: sign-off of release 2.0
===============================

The whole sign-off of ``moberly_rmc_900lp_compact`` read run 36's layout at
commit 649746e (configuration and views of c20a219 to 1e12871) with 8 jobs.
The first pass failed only its record check, since runs/signoff.csv had no
row for the configuration yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for moberly_rmc_900lp_compact: run once with --record, and commit it
    SIGNOFF FAIL moberly_rmc_900lp_compact (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

The same run with ``--record`` passed in 33 minutes (CI ran beside it) and
wrote the 22 figures, which adf124e commits::

    PASS  faults       4 of 4 items passed, 158 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS moberly_rmc_900lp_compact: 30 passed; not applicable: frozen, antenna, levels, record

Both passes gave the same figures. The project's own checks
(``make compact-checks``) passed on the same layout: the floorplan check
with 2.0's targets on the routed DEF, the meeting and saturated-counter runs
on 2.0's source copy, the gated SRAM clock edges on the RTL and the routed
netlist, the census on the placed, tree and final databases, the scan shift
through the 17 chains, the four-state reset run, the SLVT share and the
clock check in both modes at SS and FF.

Worst paths
-----------

::

    setup/func/SS   0.023598 ns, g_lane[2].u_lane.l6_group[0]$_DFF_P_/QN to g_lane[2].u_lane.u_staging.entry_estimate[2][250]$_DFFE_PP_/D
    hold/func/FF    0.004796 ns, g_lane[3].u_lane.element_bits[22]$_DFFE_PP_/QN to g_lane[2].u_lane.l4_estimate[14]$_DFF_P_/SI
    hold/func/SS    0.009926 ns, g_lane[1].u_lane.u_ram_high.u_macro/rdata_out[22] to g_lane[1].u_lane.l3_word[22]$_DFFE_PP_/D
    drop/VDD        0.71786 % (at most 2), 5.02 mV at u_accumulate.u_sums.u_macro (96.476, 103.344)
    drop/VSS        0.79529 % (at most 2), 5.57 mV at g_lane[0].u_lane.u_ram_high.u_macro (40.036, 131.04)

The setup path is the lane staging select of run 19's classes, which
power recovery takes down to the flow's 10 ps margin. The worst hold at FF
is a scan path between lanes, repaired to the flow's 6 ps margin less what
sign-off's extraction moves.

Against release 1.5
-------------------

=====================================  ==================  ==================
Figure                                 1.5 (run 32)        2.0
=====================================  ==================  ==================
Die                                    108.432 x 159.84    101.52 x 153.36
Die area                               17,331.8 um2        15,569.1 um2
Core area                              16,191.5 um2        14,873.0 um2
Starting utilization (spec. measure)   53.5%               58.3%
Standard cells at sign-off             7,816.8 um2         7,779.7 um2
Hold buffers                           3,048, 248.4 um2    2,602, 211.7 um2
Clock tree buffers                     1,030, 306.8 um2    1,066, 306.8 um2
Spares                                 675, 72.8 um2       675, 72.8 um2
Placed cells, sign-off's count         42,890              42,639
Density over the plan's keep-outs      66.3%               71.1%
Setup at SS                            +54.3 ps            +23.6 ps
Hold at FF, at SS                      +6.8, +24.3 ps      +4.8, +9.9 ps
Insertion at SS, FF (own check)        334.8, 204.9 ps     338.8, 207.1 ps
Least SRAM lead at FF (own check)      62.3 ps             66.8 ps
Port register skew at SS               12.7 ps             16.4 ps
Static IR drop, VDD, VSS               1.60%, 1.53%        0.72%, 0.80%
Power at TT in the window              74.59 mW            74.67 mW
SRAM power in the window               61.03 mW            61.01 mW
Overflow after repair                  23 tracks           2 tracks
Wire length                            298,890 um          291,462 um
SLVT cells                             0                   3
DRC markers judged, LVS                0, pass             0, pass
Coverage, mutants                      99.7/99.7%, 27/30   99.7/99.7%, 27/30
=====================================  ==================  ==================

1.5's cell classes are run 34's and its port skew is run 32's report. 1.5's insertion and lead are those of the
1.4 layout that it keeps (run 27). The worst drop is no longer at the clock
trunk (11.2 mV in 1.4 and 1.5): with the trunk and the root on rails fed
from both sides, the SRAMs set it again, as in 1.3 (0.87%). Hold at SS fell
from +24.3 to +9.9 ps, and its worst path is now an SRAM read of lane 1.
Why that path lost margin was not traced.

The three mutant survivors are 1.0's survivors 5, 12 and 27 under this
draw's numbers (5, 13 and 26), which change no output (release notes, known
limits). The four restart faults, planted in 2.0's own source copy, each
failed the bench.

Power over the whole workload run
---------------------------------

``make compact-power-whole-run`` ran sign-off's power and IR checks on the
same layout at commit c4bbf48, with the window taken out of a copy of the
limits (build/grade900lp_compact/profile/whole_run_2_0, 4 jobs)::

    power total 56.83 mW on the run test=workload, mode func, corner TT
    drop/VDD 0.58286 % (at most 2), 4.08 mV at clock_register_trunk (52.65, 76.41)
    drop/VSS 0.74571 % (at most 2), 5.22 mV at clkbuf_0_clk (52.65, 76.68)

1.4 and 1.5 drew 56.64 mW over the same run, with 10.9 mV at the trunk
(run 30). The trunk's current is clock current and does not fall with the
traffic, so over the whole run it still sets the worst VDD point, now at
4.08 mV on rails fed from both sides.

Not checked
-----------

- DRC ran on 36 of the die's 176 windows, as for every release. All SRAM
  timing, power and IR figures rest on the typical-only SRAM model and are
  estimates.
- The insertion and lead figures are the own clock check's on the routed
  database. Sign-off's clock check passed its 16 items, which hold the tree,
  slew and port skew.
- 51 of 35,854 compare points of the rtl check rest on 20,000 random cycles,
  as in 1.5.
