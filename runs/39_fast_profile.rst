Run 39: profile of release 2.0 at 1.000 ns and of a synthesis at 1.000 ns
==========================================================================

Release 2.1 is release 2.0's function at 1.000 ns on 2.0's die, pins and
grid. Before any change we timed 2.0's released layout (run 38's build of
commit 2d4f23f) with the 1.000 ns constraints at SS on the flow's
extraction, sorted the setup endpoints into run 19's path classes, then
synthesized 2.0's patched RTL at 1.000 ns and placed it on 2.0's floorplan.
The profiles were made with ``make fast-profile`` at commit d76a89a
(``PROFILE_LAYOUT``, ``PROFILE_DB`` and ``PROFILE_CLOCKS`` name the database
and its clocks), and the classes were sorted again with the class table of
the next commit, which gives the SRAM macros' pin names, the range register
of the range-update loop, the staging drain and the refit's quotient into
the egress buffer their own classes. A database from before the tree is
timed on ideal clocks and placement estimates.

Release 2.0 at 1.000 ns
-----------------------

Two budgets were read on 2.0's layout, as the plan asked. The routed
database before power recovery still holds the 193 SLVT cells that setup
repair chose at 1.111 ns and reads -47.4 ps. The final database, which
recovery returned to LVT but for three cells, reads -101.1 ps. With the
flow's 10 ps margin, closing 2.0's netlist in LVT would have to find 111 ps
(11% of the period).

==============================================  =============  ==========  ============  =============
Class (worst slack in ps; failing endpoints)    2.0 placed,    2.0 routed  2.0 final,    Cells on
                                                ideal clocks   with SLVT   LVT           failing paths
==============================================  =============  ==========  ============  =============
Ports                                           +143.6         +60.6       +61.4         0
SRAM gate enables at the gates' clock pins      +536.3         +264.1      +264.3        0
SRAM reads and writes                           more than 200  +93.7       +92.1         0
Stall and broadcast fan-out                     +17.0          -17.0; 1    -16.9; 1      35
Lane range-update loop                          -54.6; 32      -27.5; 45   -90.6; 70     286
Lane context read and forwarding                +15.0          -39.5; 20   -61.3; 43     209
Lane staging select                             +29.9          -35.3; 430  -101.1; 4108  4,572
Lane staging drain                              +69.2          +3.7        +3.3          0
Accumulate forwarding into the sums write data  +20.8          -33.3; 17   -34.3; 18     111
Accumulate products and sums                    -38.0; 9       -47.4; 18   -87.2; 31     240
Refit and its quotient into the egress buffer   -22.2; 3       -26.0; 6    -98.1; 203    351
All endpoints                                   -54.6; 44      -47.4; 537  -101.1; 4474  5,804
==============================================  =============  ==========  ============  =============

The staging select dominates the final database: 4,108 endpoints, the
write data and enables of the 1,536 staging entry bits of each lane, all
through one read, add and saturate from ``l6_group``::

    -101.1  g_lane[2].u_lane.l6_group[0]$_DFF_P_/QN -> g_lane[2].u_lane.u_staging.entry_estimate[2][250]$_DFFE_PP_/D  (23 cells)
     -98.1  u_refit.round_quotient[1]$_DFFE_PP_/QN -> u_egress.scale_value[0]$_DFFE_PP_/D  (28 cells)
     -90.6  g_lane[2].u_lane.l5_range[3]$_DFF_P_/QN -> g_lane[2].u_lane.l6_actual[6]$_DFF_P_/D  (30 cells)
     -87.2  u_accumulate.a2_cross_low[2]$_DFFE_PP_/QN -> u_accumulate.a3_cross[20]$_DFFE_PP_/D  (38 cells)

The SRAM gates' enables, which the plan feared would lose the period's
111 ps from 150 ps less, keep +264 ps: they come from the stall register and
the lanes' read and write requests through four or five cells. 5,804 cells
lie on failing paths, under half of the 11,938 that the 28% SLVT share
allows, so SLVT alone could cover every failing path of 2.0's netlist.

Synthesis at 1.000 ns
---------------------

The same RTL synthesized with the 1.000 ns constraints
(``make fast-synth``) grew by 0.4%, and its latest path on the synthesis
estimate (wires by fan-out, ideal clocks) is 129 ps shorter. It still
starts at ``l6_group`` and ends in a staging entry::

    ===========================  ============  ============
    Synthesis                    2.0 at 1.111  2.1 at 1.000
    ===========================  ============  ============
    Cells                        35,934        36,114
    Area (um2)                   8,615.557     8,646.540
    Worst slack by fan-out       -211.1 ps     -193.1 ps
    Latest path by fan-out       1,282 ps      1,153 ps
    ===========================  ============  ============

Placed on 2.0's floorplan with 2.0's settings (``make fast-place``), the
new netlist meets every class on ideal clocks, with +37.2 ps at the worst
endpoint against 2.0's -54.6 ps on the same measure:

==============================================  ==============  ==============
Class, placed, ideal clocks (worst slack, ps)   2.0 netlist     2.1 netlist
==============================================  ==============  ==============
Lane range-update loop                          -54.6           +62.3
Lane context read and forwarding                +15.0           +100.2
Lane staging select                             +29.9           +45.9
Accumulate forwarding into the sums write data  +20.8           +94.1
Accumulate products and sums                    -38.0           +37.2
Refit and its quotient into the egress buffer   -22.2           +74.3
Stall and broadcast fan-out                     +17.0           +115.1
All endpoints                                   -54.6           +37.2
==============================================  ==============  ==============

Decision by class
-----------------

2.0 lost about 92 ps between its placed database on ideal clocks and its
final LVT database (-54.6 to -101.1 ps, with the tree's skew and routed
wires), so the new netlist's +37.2 ps pointed to a final LVT slack near
zero and a few SLVT cells for repair. Every class was left to
implementation: synthesis at 1.000 ns for all of them, SLVT on failing data
paths by repair, and sizing. No class showed a path that the RTL must
change, so 2.1 has no RTL patch of its own and the range-update loop stays
the one-cycle loop of 2.0. Run 40 lays the netlist out.

Not done here
-------------

- The profiles are the flow's timing on its own extraction at SS, not
  sign-off's.
- The placed profiles use ideal clocks, so they leave out the SRAM lead and
  the gates' clock arrival. The gate enables were read with the built tree
  on the routed databases only.
- No synthesis effort above the default was tried, since the default met.
