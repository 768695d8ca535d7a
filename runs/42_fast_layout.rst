Run 42: clock places, SRAM gate split and layout of release 2.1
================================================================

Run 39's netlist (synthesis at 1.000 ns, 36,114 cells) was laid out on 2.0's
floorplan with 2.0's settings (``make fast-layout``, 8 threads, about two
minutes to the routed database and four with the GDS). The first layout, at
commit d76a89a, used 2.0's clock rule as it stands. Clock variants were then
taken to global route in build folders of their own from the same placed
database, and the layout of commit 783cf04 is the one that sign-off reads
(run 43). A second build of that commit in another folder gave the same
DEF, netlist and GDS byte for byte.

Clock places and the SRAM gate split
------------------------------------

2.0's rule put the trunk at the fed site nearest the register centroid of
2.1's placement, (52.866, 76.275) um, and the root beside it, within 0.3 um
of 2.0's places (root at (52.650, 76.815) um, trunk at (52.650, 76.545) um).
The flow can now take given centres instead of the rule
(``clock_root_target fixed``). The lead search that hangs each SRAM's gates
on the root or the trunk net put five SRAMs on the root net on this
placement (lanes 0 and 1, and lane 3's high SRAM), where 2.0 had three. The
grade can now name the net of each macro (``sram_clock_nets``), and 2.0's
split was tried beside the search's. All four variants were timed by the
project's clock check on the global route database, with the placement
estimate:

================================  =============  =============  =============  =============
Global route                      Rule,          2.0's places,  Rule,          2.0's places,
                                  search's       search's       2.0's split    2.0's split
                                  split          split
================================  =============  =============  =============  =============
SRAMs on root / trunk net         5 / 4          5 / 4          3 / 6          3 / 6
Least SRAM lead at FF             58.4 ps        58.2 ps        58.6 ps        58.6 ps
Latest register clock at SS       335.8 ps       335.8 ps       340.5 ps       340.5 ps
Latest register clock at FF       203.8 ps       203.9 ps       208.7 ps       208.7 ps
Hold repair at the tree stage     1,525 cells    1,542 cells    1,663 cells    1,671 cells
Setup at SS (flow's estimate)     +42.7 ps       +40.6 ps       +43.5 ps       +43.0 ps
Overflow after repair             1 track        3 tracks       5 tracks       1 track
================================  =============  =============  =============  =============

The rule's places and 2.0's time the same to 0.1 ps, since they are 0.3 um
apart. The grade takes 2.0's places, which do not move with the netlist.
With 2.0's split every macro still leads its earliest flop by 61.3 ps or
more at FF at the tree stage, so the search's extra moves were not needed
for the lead. They came from its order: each macro starts low on its
flop's clock path and climbs one net at a time while the others' loads are
still moving. 2.0's split keeps the two macros that the search added off the
root net, whose reads are the class that ran short of hold at SS in 2.0
(run 40), at the cost of 4.7 ps of insertion at SS and about 140 hold
buffers. It is named in the grade's settings and kept.

The first layout, with the search's split, went through sign-off with every
timing, clock and power check passed (setup +26.5 ps, hold +6.9 ps,
82.89 mW). It failed only the restart faults, which the configuration then
planted in 2.0's source copy instead of 2.1's, so no fault reached 2.1's
bench (``no item of bench went from pass to fail``). The configuration was
corrected at 4c37f59.

Vt and repair
-------------

Synthesis is LVT only. Setup repair at the tree stage and at global route
may take SLVT data cells on failing paths; flops, clock gates and the tree
stay LVT. The routed database before the ECO stage held 217 SLVT cells and
read +43.5 ps at SS on the flow's extraction. Power recovery then returned
208 of them to LVT down to the flow's 10 ps margin::

    before, scan_en free:  ss setup 43.5 hold 25.0  ff setup 256.9 hold 7.7  tt setup 201.0 hold 12.9
    before recovery:  ss leakage 1.880 mW total 56.100 mW  tt leakage 1.230 mW total 64.300 mW
    after recovery: 9 SLVT cells kept
    after recovery, scan_en free:  ss setup 10.4 hold 25.0  ff setup 248.9 hold 7.7  tt setup 191.2 hold 12.9

The own SLVT check counts 9 logic cells (0.02% of 42,910) and 13 SLVT
fill cells. Leakage at TT is 1.23 mW before and after recovery on the
flow's estimate, so the nine cells cost no visible leakage.

By class, on the flow's extraction at SS (``make fast-profile``), the final
database meets every class. The staging select and the accumulate products
are the closest, both at the recovery margin:

==============================================  ============  ============
Class (worst slack, ps)                         Routed, with  Final
                                                SLVT
==============================================  ============  ============
Lane range-update loop                          +50.1         +41.2
Lane context read and forwarding                +50.0         +17.6
Lane staging select                             +51.3         +10.5
Accumulate forwarding into the sums write data  +72.5         +71.7
Accumulate products and sums                    +57.3         +10.6
Refit and its quotient into the egress buffer   +43.5         +14.2
Stall and broadcast fan-out                     +85.6         +85.5
SRAM gate enables at the gates' clock pins      +316.9        +299.2
Ports                                           +92.1         +82.8
==============================================  ============  ============

Against 2.0
-----------

==============================================  ==================  ==================
Figure (flow's figures unless noted)            2.0 (runs 36, 37)   2.1
==============================================  ==================  ==================
Clock period                                    1.111 ns            1.000 ns
Placed utilization of the core                  66.7%               66.9%
Hold repair at the tree stage                   1,497 cells         1,671 cells
Hold buffers in the final netlist               2,602               2,740
Overflow after repair                           2 tracks            1 track
Standard cells at the end, taps and fill out    7,779.7 um2         7,830.7 um2
Density over the plan's keep-outs               71.1%               71.6%
Setup at SS after the ECO stage                 +9.9 ps             +10.5 ps
Hold at SS, FF after the ECO stage              +9.7, +5.7 ps       +25.0, +7.7 ps
SLVT cells                                      3                   9
Latest register clock at SS, FF (own check)     338.8, 207.1 ps     335.1, 204.4 ps
Least SRAM lead at FF (own check)               66.8 ps             61.8 ps
Routing violations                              0                   0
==============================================  ==================  ==================

The hold buffers grew by 5%, since the faster data cells of the 1.000 ns netlist
shorten the short paths. The worst SRAM read at SS, which the lead search
had left at +9.7 ps in 2.0, is +25.9 ps here on lane 0's low SRAM, with a
hold buffer on it (``make fast-hold-paths``). The macros on the root net are
2.0's three, so run 40's cause is kept and this class is still the one to
watch at SS.

The own checks (``make fast-checks``) pass on this layout: the floorplan
check with 2.1's targets (58.48% starting utilization against 57.5 to
59.5%), the meeting and saturated-counter runs at 1.000 ns, the gated SRAM
clock edges on the RTL and the routed netlist, the census, the register,
reset and meeting cases at 1.002 ns (501 phases of cfg_clk against clk),
the LEF against 2.0's (354 pins, 370 pin shapes, 13 obstructions as in
views/2.0), the scan shift, the four-state reset run, the SLVT share and the
clock check in both modes at SS and FF.

Not checked here
----------------

- The variants were judged on the placement estimate at global route. Only
  the chosen one and the first layout were routed and read by sign-off.
- No second trunk buffer was tried (2.0's plan rules it out).
- The leakage by Vt is the flow's estimate at TT; sign-off's power check
  gives no split by Vt.
