Run 40: hold at SS of release 2.0
=================================

Release 1.5 signed off with +24.3 ps of hold at SS and release 2.0 with
+9.9 ps, now on a read of lane 1's high context SRAM (runs 32 and 37). This
run traces that path on the final layouts of the release build of run 38
(grade900lp_eco2 and grade900lp_compact) and on sign-off's timing of the same
run. No layout, script, constraint or configuration was changed.

A new script, ``scripts/hold_paths.tcl``, runs in the router like
``scripts/profile_paths.tcl``. It extracts a routed database as the flow does
(or reads a given SPEF, such as sign-off's), and lists the N worst hold paths
of a class at each corner with the launch and capture clock arrivals, the data
delay, the hold buffers and the routed wire on the path, then prints the worst
path in full with the clock branch of its start cell. A run takes about 7 s
with 4 threads::

    RESULTS_DIR=<layout> FLOW_GRADE=flow/grade900lp_compact.tcl NUM_CORES=4 \
    HOLD_FROM='g_lane[1].u_lane.u_ram_*.u_macro' HOLD_TO= HOLD_COUNT=10 HOLD_CORNERS='ss ff'

Given a pattern that matches no cell (``g_lane[7]...``), it stops with an
error and exit status 1.

Sign-off's paths
----------------

Sign-off's SS report for 2.0 has the lane 1 read at the head of the ``clk``
group::

    Startpoint: g_lane[1].u_lane.u_ram_high.u_macro
    Endpoint: g_lane[1].u_lane.l3_word[22]$_DFFE_PP_
         1   25.3341    0.0454    0.0508    0.0957 ^ g_lane[1].u_lane.u_ram_high.u_clock_gates.u_read_gate.u_cell/GCLK (ICGx8DC_ASAP7_75t_L)
                        0.0347    0.0034    0.0991 ^ g_lane[1].u_lane.u_ram_high.u_macro/rclk (fakeregfile_128x64)
         1    5.7268    0.0093    0.1962    0.2953 v g_lane[1].u_lane.u_ram_high.u_macro/rdata_out[22] (fakeregfile_128x64)
                        0.0282    0.0014    0.3284 ^ g_lane[1].u_lane.l3_word[22]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0074    0.3290   clock reconvergence pessimism
                                            0.0099   slack (MET)

In 1.5 the worst hold at SS is a scan path (run 32). Its worst SRAM read is
+29.5 ps, from ``g_lane[0].u_lane.u_ram_low.u_macro/rdata_out[33]`` to
``l3_word[33]``. At FF the worst SRAM read keeps +76.6 ps in 2.0 and
+84.5 ps in 1.5 on the flow's extraction, and the worst hold there is a scan
path in both.
Flops into SRAM inputs keep at least +113 ps at SS and +36 ps at FF in both
layouts, so the read side is the class that matters.

On the flow's extraction the router's timer gives 9.7 ps for the 2.0 path.
With sign-off's SPEF it also gives 9.7 ps, against 9.9 ps in sign-off, and
29.5 ps for 1.5's worst SRAM read, as sign-off does. Sign-off lists only the
worst path into each endpoint, and in 1.5 that is the low SRAM's path into
``l3_word[22]`` (+48.1 ps). The high SRAM's path was therefore timed with the
script.

The same path in both releases
------------------------------

``g_lane[1].u_lane.u_ram_high.u_macro/rdata_out[22]`` to
``g_lane[1].u_lane.l3_word[22]$_DFFE_PP_/D``, on the flow's extraction. The
last column is what each term does to the slack at SS.

==========================================  ==================  ==================  =========
Term at SS (ps unless noted)                1.5                 2.0                 Slack
==========================================  ==================  ==================  =========
Read gate hangs on                          trunk net           root net
Gated SRAM clock at ``rclk`` (early)        151.4               98.7                -52.7
SRAM ``rclk`` to ``rdata_out``              196.2               196.2               0
Select logic after the SRAM                 75.1                50.3                -24.8
Select cells                                AO221x1, AO32x1     AO332x1, AO332x1
Routed wire on the data path                68.8 um             33.7 um
Hold buffers on the path                    0                   0
Capture clock at ``l3_word[22]`` (late)     318.4               328.1               -9.7
Clock reconvergence pessimism removed       21.0                7.4                 -13.6
Library hold time                           6.2                 6.8                 -0.6
Slack at SS                                 +111.0              +9.7                -101.3
Slack at SS, sign-off's SPEF                +109.7              +9.7
Slack at FF                                 +129.2              +76.9
Capture less launch, SS and FF              167.0, 103.9        229.4, 136.8
SRAM lead, own clock check, SS and FF       117.4, 73.6         179.0, 103.9
==========================================  ==================  ==================  =========

The terms add to the 101.3 ps within rounding. The 2.0 clock paths read::

     7   35.4   38.3   32.6   44.6 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     1   25.4   45.3   50.7   95.4 ^ g_lane[1].u_lane.u_ram_high.u_clock_gates.u_read_gate.u_cell/GCLK (ICGx8DC_ASAP7_75t_L)
    ...
    15  114.6  112.5   56.8  108.8 ^ clock_register_trunk/Y (BUFx16f_ASAP7_75t_L)
     5   26.4   35.3   79.1  187.9 ^ clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_L)

and 1.5's launch passes the trunk first::

    15   74.2   75.8   44.9   96.8 ^ clock_register_trunk/Y (BUFx16f_ASAP7_75t_L)
     1   25.6   46.3   50.9  147.7 ^ g_lane[1].u_lane.u_ram_high.u_clock_gates.u_read_gate.u_cell/GCLK (ICGx8DC_ASAP7_75t_L)

Cause
-----

The SRAM clock branch that gives a macro its lead on the write side costs
the same amount on the read side, where the macro launches and the lane's
registers capture. In 2.0 the lead search hung lane 1's high SRAM on the root
net instead of the trunk net. Its gated clock now arrives 52.7 ps earlier at
SS, and the launch and capture clocks share only the root buffer, so 13.6 ps
less pessimism is removed. Together that is 66.3 ps of the 101.3 ps. The
macro gets the largest lead of any macro in either release (179.0 ps at SS).

The data path lost the other 24.8 ps. The wire from the macro to the
register halved, and 2.0's netlist, synthesized afresh, maps the read select
to two AO332x1 where 1.4's netlist, which 1.5 keeps, has AO221x1 and AO32x1.
The capture register clocks 9.7 ps later in 2.0.

Power recovery did not cause it. Neither layout has a hold buffer on the
path. The ECO stage of 2.0 removed no cell (``repair: 17 cells added, 327
resized, 0 removed``), and returning cells to LVT only slows a path. Its log
shows the same hold at SS before recovery::

    before, scan_en free:  ss setup 63.6 hold 8.8  ff setup 296.5 hold -2.7  tt setup 234.6 hold 4.1
    after recovery, scan_en free:  ss setup 10.0 hold 9.6  ff setup 296.5 hold 6.2  tt setup 234.6 hold 13.1

The read is an SS path because the macro has a typical view only, derated
10% early, so ``rclk`` to ``rdata_out`` is 196.2 ps at both corners. The
clock cells between the SRAM's tap and the capturing registers slow from FF
to SS, and the capture less launch grows from 136.8 to 229.4 ps. The lead is
set at FF and the hold repair acts only under its 6 ps margin, so neither
sees the path at +9.7 ps.

Why the macro went onto the root net
------------------------------------

The search starts each macro on the lowest ungated net of its earliest
launching flop's clock path and moves it up one net at a time until the
lead reaches 60 ps at FF (flow/clock_tree.tcl). One step up from the trunk
net adds the whole trunk stage. The tree stage logged, for the 1.4 base that
1.5 keeps and for 2.0::

    sram clock: g_lane[1].u_lane.u_ram_high.u_macro on clock_register_net, lead 121.9 ps at SS, 77.1 ps at FF
    sram clock: g_lane[1].u_lane.u_ram_high.u_macro on clknet_0_clk, lead 174.3 ps at SS, 99.7 ps at FF

A what-if in a scratch router session on each tree-stage database (placement
estimates, not kept as a script) moved the macro's two gates to the other
net:

==========================================  ==================  ==================
``g_lane[1].u_lane.u_ram_high``, estimate   On the trunk net    On the root net
==========================================  ==================  ==================
1.4 base, lead at FF                        75.3 ps (built)     106.0 ps
1.4 base, read hold at SS                   +86.7 ps (built)    +25.8 ps
2.0, lead at FF                             52.9 ps             94.5 ps (built)
2.0, read hold at SS                        +93.9 ps            +21.0 ps (built)
==========================================  ==================  ==================

On 2.0's trunk net the macro falls 7.1 ps short of the 60 ps target, so the
search took it up a whole trunk stage. Its earliest launching flop,
``u_stall.stall_lane[1]``, is clocked at 156.1 ps at FF in 2.0 and 154.3 ps
in 1.5, so the shortfall lies in the macro's own branch from the trunk net.
Why that branch is slower in 2.0 was not traced.

The set of root-net macros changed, not its size. In 1.5 the root net
carries lanes 0, 1 and 3's low SRAMs, in 2.0 lane 0's two SRAMs and lane 1's
high SRAM. In each release those three macros give the three worst SRAM
reads at SS in sign-off (1.5: +29.5, +30.4, +32.6 ps; 2.0: +9.9, +18.9,
+24.8 ps).

Not checked
-----------

- No fix was tried. A floor on read-side hold at SS in the lead search, or a
  lead target with an upper bound, is the obvious candidate, and would need a
  new layout and sign-off.
- The what-if used the tree stage's placement estimates, not routed wires,
  and moved one macro at a time.
- The TT corner and the shift mode were not examined (sign-off's hold at SS
  is the same in both modes).
- All SRAM timing here rests on the typical-only SRAM model and is an
  estimate.

A new layout of the same function at 1.000 ns on 2.0's die will keep this
cause, because it is structural (the lead search steps a macro onto the root
net by a whole trunk stage, and the SRAM read delay does not grow at SS), so
that layout must watch read-side hold at SS from every macro on the root
net, which the period does not relieve.
