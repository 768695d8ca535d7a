Run 36: floorplan, clock places and first layout of release 2.0
================================================================

Release 2.0 is release 1.5's RTL synthesized afresh (35,934 cells, 6,138.9
um2 of standard cells, the same netlist as 1.5's own synthesis) and laid out
on the outline of the specification, section Compact derivative (release
2.0): a 101.52 x 153.36 um die, a 99.792 x 149.04 um core with 0.864 um
margins west and east, the SRAM pairs stacked from the south on a 36.72 um
pitch and 3.456 um pin channels. The layout ran with ``make compact-layout``
at commits c20a219 to e21ee4f with 8 threads. Variants were judged at global
route in build folders of their own, each with the same placed database.

Tap stage and the channels between stacked pairs
-------------------------------------------------

With 1.x's 1.08 um y halos the first floorplan kept no row between stacked
pairs. The three whole rows that the halos leave there (39.15 to 39.96 um
over lane 3's pair, and alike higher up) were cut away by the tap stage
together with the halos, and the spare stage then put the spine islands of
the three channels off any row::

    [WARNING DPL-0004] Placed in rows check failed (45).
     spare_1_spine_nand0
    [ERROR DPL-0033] detailed placement checks failed during check placement.

A floorplan run for each y halo counted the rows across the spine: none with
1.08 um, five in each channel with 0.81 um, seven with 0.54 um. The pins are
all on the x side, so the y halo only keeps cells off the macros' ends, and
2.0 takes 0.81 um (three rows). Each channel then holds five rows, the south
strip five and the north strip eight, and the spare stage put its five spine
islands in them (``spine gaps: 5 of 5 hold an island``).

Row ends beside the halos
-------------------------

The grid stage found three halo sides where rows end, at 24.040 um (west of
the west column), 47.672 um (east of the east column) and 88.840 um (west of
the sums SRAM). A core M5 pair already lay 0.96 um outside the first and the
third. The second got a new pair at 47.772 um, 0.1 um outside the halo::

    row ends: east side of a halo at 47.672 um fed by a new pair at 47.772 um
    row ends: 3 halo sides, 1 new M5 pairs

Clock root and trunk places
---------------------------

The tree builder left its root at (78.5, 84.9) um, east of the spine. Three
places of the root and trunk were timed on the same placed database, each
through the tree stage (SRAM gates, hold repair) and global route. The
figures are the flow's, with its parasitic estimate at global route.

=================================  ==============  ================  ================
Global route, flow's estimate      Tree's places   Run 30's rule     Root beside the
                                                   (root at pin)     trunk
=================================  ==============  ================  ================
Root buffer at (um)                (78.5, 84.9)    (2.0, 76.5)       (52.7, 76.8)
Trunk buffer at (um)               (78.5, 84.9)    (52.7, 76.5)      (52.7, 76.5)
SRAM gates on root / trunk net     1 / 8 macros    3 / 6 macros      3 / 6 macros
Least SRAM lead at FF              50.5 ps         56.2 ps           54.6 ps
Latest register clock at SS        424.3 ps        391.3 ps          352.8 ps
Latest register clock at FF        291.7 ps        269.2 ps          224.5 ps
Hold repair at the tree stage      2,925 cells     1,687 cells       1,497 cells
Setup at SS                        +33.3 ps        +68.6 ps          +73.8 ps
Overflow after repair              12 tracks       1 track           2 tracks
=================================  ==============  ================  ================

For comparison, 1.4's layout read 364.1 ps at SS and 235.4 ps at FF on the
same estimate, and 331.8 ps at sign-off (run 28). Run 30's rule puts the
root 2.1 um from the ``clk`` pin and the trunk 0.1 um from the register
centroid, so the root drives 50 um to the trunk and about 100 um more to the
three SRAM gates of lanes 0 and 1 on its net. The trunk's stage then takes
106.8 ps at SS against 52.2 ps in 1.4::

     7   58.8   25.8   30.1 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
    15  116.4  106.8  136.9 ^ clock_register_trunk/Y (BUFx16f_ASAP7_75t_L)

That is 27 ps over 1.4 at SS on the same estimate, which would leave about
4 ps under the 350 ps insertion limit at sign-off. The rule's other half,
the trunk at the register centroid on a fed row, costs nothing. With the
root in the next row beside the trunk the port's driver carries the 52 um
from the pin instead, and the latest register clock falls by 38.5 ps at SS
and 44.7 ps at FF while the least lead stays 4.6 ps over the 50 ps limit.
Both buffers stand on rails fed from both sides (the grid now feeds every
row end beside a halo). The flow takes this variant
(``clock_root_target registers``), places both buffers FIRM before the SRAM
branches are hung and the tree is repaired, and the split of 1.4 (three
SRAMs on the root net, six on the trunk net) comes out of the lead search
unchanged. No second trunk buffer was tried.

Spine place
-----------

Run 34 balanced the coders' area against the west region at the density
aim and found the joint at 24% of the core width. The floorplan with the
joint at 0.24 was run to global route beside the one at 0.35:

============================  =============  =============
Global route                  Joint at 0.35  Joint at 0.24
============================  =============  =============
Setup at SS                   +73.8 ps       +62.2 ps
Hold repair at the tree stage 1,497 cells    3,507 cells
Latest register clock at SS   352.8 ps       393.9 ps
Overflow after repair         2 tracks       5 tracks
Wire length                   384,204 um     374,465 um
============================  =============  =============

The 0.24 joint shortened the wires by 2.5% but pushed the staging banks,
which the placer spreads over both sides, away from their lanes' SRAMs, and
more than doubled the hold buffers. The joint stays at 0.35.

First routed layout
-------------------

The layout at e21ee4f routed without a violation and met timing at the flow's
extraction before the ECO stage. Power recovery then returned all but three
SLVT cells to LVT down to the 10 ps setup margin::

    before, scan_en free:  ss setup 63.6 hold 8.8  ff setup 296.5 hold -2.7
    after recovery: 3 SLVT cells kept
    after, scan_en free:   ss setup 9.9 hold 9.7  ff setup 296.4 hold 5.7
    Number of violations = 0.

=============================================  ==================  ==================
Figure (flow's extraction unless noted)        1.4 (run 27)        2.0
=============================================  ==================  ==================
Die                                            108.432 x 159.84    101.52 x 153.36
Die area                                       17,331.8 um2        15,569.1 um2
Core                                           104.112 x 155.52    99.792 x 149.04
Placed cells after detailed placement          42,150              42,065
Placed utilization of the core                 61.10%              66.7%
Tree builder's skew                            22.9 ps             22.6 ps
Hold repair at the tree stage                  1,748 cells         1,497 cells
Overflow after repair                          23 tracks           2 tracks
Standard cells at the end, taps and fill out   7,816.8 um2         7,779.7 um2
Density over the plan's keep-outs              66.3%               71.1%
Setup at SS after the ECO stage                +45.1 ps            +9.9 ps
Hold at FF after the ECO stage                 +7.4 ps             +5.7 ps
SLVT cells                                     0                   3
Routing violations                             0                   0
=============================================  ==================  ==================

Sign-off's slack, electrical and clock checks on the routed DEF passed
(``make compact-layout-check``, 13, 36 and 16 items) with setup +23.6 ps
and hold +4.8 ps. Census, floorplan check and equivalence of the placed
netlist with the patched RTL passed on this layout.

Not checked here
----------------

- The variants were judged on the flow's estimate at global route. Only the
  chosen one was routed and read by sign-off.
- The 0.24 joint was not routed, and no joint between 0.24 and 0.35 was
  tried.
- Why the tap stage removes a channel of three rows was read from the rows
  it left, not from its log.
