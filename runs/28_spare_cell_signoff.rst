Run 28: whole sign-off of the spare-cell base
=============================================

The whole sign-off of signoff/moberly_rmc_900lp_spares.toml with
``--record`` ran on the layout of run 27 (commit 25ac64f, views/1.4
committed), with 8 jobs and its own output folder
(build/signoff/moberly_rmc_900lp_spares). It took 18 minutes 51 seconds
and at most 8.7 GB of memory, and gave::

    SIGNOFF PASS moberly_rmc_900lp_spares: 30 passed; not applicable: antenna, levels, faults, record
    figures: ... synth_cells=35777 power_mw=74.592 period_ns=1.111 setup_slack_ns=0.054306 hold_slack_ns=0.006795 ...

The lock check held the configuration's own locked limits (1.3's, under the
new name) and the locked testbench. The frozen check kept 1.3's ports,
pins, pin order and outline. The goals held die area, throughput, the
marker bound and the two power goals (5 of 5). The bench passed its twelve
runs at 1.111 ns on the RTL and on the synthesized and routed netlists
(gatesim 24 of 24). Equivalence passed with the 90 spare flops and 495
combinational spares in the netlist and no entry for them. The 22 recorded
figures are the moberly_rmc_900lp_spares rows of runs/signoff.csv.

Figures against the targets
---------------------------

==========================================  ===============  ==================  ==================
Target                                      Limit            1.3 (run 26)        1.4 (run 28)
==========================================  ===============  ==================  ==================
Setup at SS, worst mode                     >= 0             +41.3 ps            +54.3 ps
Hold at FF and SS, worst mode               >= 0             +7.1, +22.6 ps      +6.8, +24.3 ps
Power at TT, window 1,000 to 23,000 ns      <= 80.0 mW       74.26 mW            74.59 mW
SRAM power at TT, same window               <= 64.0 mW       61.02 mW            61.03 mW
Static IR drop, VDD and VSS                 <= 2% per rail   0.87%, 0.87%        1.60%, 1.53%
Throughput, marker to last scale            >= 0.9, <= 1200  0.9706, 173         0.9706, 173
Die area                                    <= 17,332 um2    17,331.8 um2        17,331.8 um2
Coverage, lines and branches                >= 90%           99.7%, 99.7%        99.7%, 99.7%
Mutants, control mutants                    >= 85%, >= 70%   90%, 100%           90%, 100%
Synthesized cells, placed cells             <= 100,000       35,777, 42,008      35,777, 42,890
Cell area                                   none             7,723.0 um2         7,816.8 um2
==========================================  ===============  ==================  ==================

Insertion, SRAM lead and SLVT share are the own checks' figures of run 27
(334.8 and 204.9 ps, 62.3 ps, 0%). The coverage and mutants are those of
1.3's RTL, which this configuration shares.

Power by group in the window, TT (mW):

==============  =========  =========  ======
Group           1.3        1.4        Change
==============  =========  =========  ======
SRAM macros     61.02      61.03      +0.00
Clock           3.83       3.98       +0.16
Sequential      6.07       6.17       +0.10
Combinational   3.35       3.42       +0.07
Leakage         1.23       1.23       +0.00
Total           74.26      74.59      +0.33
==============  =========  =========  ======

The spares cost 0.33 mW, within the plan's 0.2 to 0.4 mW. Most of it is
the 90 spare flops' clock pins and the tree buffers that drive them. Their
leakage is below the figure's last digit.

The IR drop rose from 0.87% to 1.60%. The worst point is no longer at a
macro but at ``clock_register_trunk`` (51.84, 99.63)::

    drop/VDD 1.5974 % (at most 2), 11.2 mV at clock_register_trunk (51.84, 99.63)
    drop/VSS 1.5284 % (at most 2), 10.7 mV at clock_register_trunk (51.84, 99.36)

The tree builder placed its root buffer at (53.30, 100.17) in this layout,
where 1.3 has it at (29.43, 79.11), and the register trunk buffer stands
beside it. With the spare flops among the sinks the tree is a different
one, and its two strongest buffers now sit together at the row ends beside
the east SRAM column's pin channel. We did not trace the drop further. It
stays 0.4 point under the 2% bound, and the buffers were not moved, since
the flow after detailed placement stays 1.3's.

Timing paths
------------

From ``timing/func/SS/setup.rpt``, ``timing/shift/SS/setup.rpt``,
``timing/func/FF/hold.rpt`` and ``timing/shift/FF/hold.rpt`` of this run
(delay and time in ns).

Functional setup at SS, +54.3 ps, from ``g_lane[3].u_lane.l3_context[0]``
to ``g_lane[3].u_lane.l3_word[51]``::

    0.0578    0.1171 ^ clock_register_trunk/Y (BUFx16f_ASAP7_75t_L)
    0.0015    0.3266 ^ g_lane[3].u_lane.l3_context[0]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
    0.0885    0.4150 v g_lane[3].u_lane.l3_context[0]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
    0.0408    0.8043 ^ _44441_/CON (FAx1_ASAP7_75t_L)
    0.0289    0.9929 v _44503_/CON (FAx1_ASAP7_75t_L)
    0.0251    1.3127 ^ hold6334/Y (BUFx4_ASAP7_75t_L)
              1.3127   data arrival time
    0.0012    1.3721 ^ g_lane[3].u_lane.l3_word[51]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   -0.0400    1.3321   clock uncertainty
    0.0573    1.3895   clock reconvergence pessimism
   -0.0224    1.3670   library setup time
              0.0543   slack (MET)

The data path is the lane's L3 context word through a six-stage full-adder
carry and 24 cells (986 ps), with two hold buffers at its end. Both flops
sit behind the lane's clock gate, so 57.3 ps of the clock's difference comes
back as common path credit. Logic depth limits it.

Shift setup at SS, +5,457.5 ps, from ``bin_valid`` to
``u_ingress.slot_data[70]``: the 4 ns input budget of the shift mode sets
it, and its own delay of 421 ps holds four hold buffers.

Functional hold at FF, +6.8 ps, from ``u_refit.u_divider.g_step[5].valid``
to the scan input of ``u_refit.u_divider.g_step[11].quotient[8]``::

    0.0009    0.1555 ^ u_refit.u_divider.g_step[5].valid$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.0312    0.1867 v u_refit.u_divider.g_step[5].valid$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    0.0002    0.1869 v u_refit.u_divider.g_step[11].quotient[8]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
              0.1869   data arrival time
    0.0150    0.1852 ^ clockgate$_64/GCLK (ICGx2_ASAP7_75t_L)
    0.0013    0.2014 ^ u_refit.u_divider.g_step[11].quotient[8]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    0.0080    0.2094   clock uncertainty
   -0.0342    0.1751   clock reconvergence pessimism
    0.0049    0.1801   library hold time
              0.0068   slack (MET)

A scan link with no logic, from an ungated register to one behind a
register clock gate under the same leaf buffer. The gate and its branch
buffer put the capture clock 46 ps after the launch clock, of which 34.2 ps
comes back as common path credit. The skew of the gated branch limits it.
Shift hold at FF is the same path with the same figures.

Not checked
-----------

The DRC deck ran on 36 of the die's 176 windows, as in every run. Power
and IR are estimates on the SRAM's typical-only model.
