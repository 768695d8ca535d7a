Run 34: area, pin channels and margins of 1.5 for the compact outline
=====================================================================

Release 2.0 puts release 1.5's function on a die of at most 15,598 um2. Its
outline is derived in the specification (section Compact derivative) from
four measurements, made here: the cell area of 1.5's final layout by class,
the escape wiring in the SRAM pin channels, what the 2.16 um core margin
carries on each edge, and the area of each unit at synthesis. The layout read
is build/grade900lp_eco2/layout (final.def with run 33's release digest).
The scripts are those of commit bff3226, and every output went to
/var/cache/moberly-rmc/measure. Nothing in the flow, the constraints or the
configurations was changed.

- ``scripts/area_by_class.tcl`` runs in the router on a final database and
  sorts every instance by the names that the flow stages give their cells.
- ``scripts/pin_channels.py`` reads the routed DEF and, for each SRAM, the
  wires in the halo on its pin side.
- ``scripts/core_margin.py`` reads the routed DEF and lists the pins, wires,
  vias, supply shapes and cells between the die edge and the core.
- ``tools/measure_units.tcl`` synthesizes a patched source copy (rtl/ with
  eco/rtl.patch, eco/sram_clock_gating.patch and eco/stall_restart.patch, in
  that order) with the flow's settings and the units' borders kept, with 4
  threads. ``scripts/unit_areas.py`` adds up each unit's cells.

Each script stops with an error on an input that it cannot read. We saw each
fail once: the unit sum on the flat netlist of 1.5 (``modules moberly_rmc and
rmc_lane not both found``), the channel script on a DEF cut before its nets
(``no nets``), the margin script without the cell LEFs (``no size for
FILLER_ASAP7_75t_L``) and the class script on a missing database
(``ORD-0007``).

Cell area by class
------------------

Each instance takes the first class whose rule matches, with fill, taps and
spares tested first. The hold, rebuffer, load_slew and remap cells are the repair's, the input and
output buffers those of the port buffering, the clkbuf cells the tree
builder's, and the scan_enable, scan_out_buffer and spare cells those of the
scan and spare stages. A scan flop counts at its plain twin's area under
logic, and its extra area as scan.

=============================  ================================  ========  =======
Class                          Recognized by                     Cells     um2
=============================  ================================  ========  =======
Hold buffers                   name ``hold*``                    3,048     248.4
Setup buffers                  name ``rebuffer*``                1,017     73.4
Slew buffers                   name ``load_slew*``               12        1.4
Port buffers                   name ``input<n>``, ``output<n>``  349       26.0
Logic rebuilt by setup repair  name ``remap*``                   772       83.7
Tie cells                      cell ``TIE*``, not a spare        640       28.0
Clock tree buffers             name ``clkbuf_*``, trunk buffer   1,030     306.8
Register clock gates           cell ``ICG*``                     772       213.9
SRAM clock gates               cell ``ICGx8DC``                  18        12.6
Scan share of the flops        ``SDFH*`` less ``DFFHQN*``        (11,500)  838.4
Scan-enable buffers            name ``scan_enable_*``            527       54.1
Chain buffers                  name ``scan_out_buffer_*``        11        0.8
Spares                         name ``spare_*``                  675       72.8
Flops at their plain area      cell ``SDFH*``                    11,500    3,353.9
Other logic                    the rest                          22,519    2,502.7
Standard cells                                                   42,890    7,816.8
Taps and endcaps               cell ``TAPCELL*``                 2,792     81.4
Fill, left out                 cell ``FILLER*``                  149,472   4,192.0
=============================  ================================  ========  =======

The standard-cell total is sign-off's cell area of run 28. By group, the
repair holds 460.8 um2, the clock tree 533.2 um2, scan 893.3 um2, the
spares 72.8 um2 and the logic 5,856.6 um2.

- Of the 3,048 hold buffers, 1,774 came at the tree stage and 1,274 at
  global route (1,000 of them in its last pass), by the stage logs.
- 772 of the 1,030 tree buffers are BUFx16f roots, one on each gated clock
  net (``clkbuf_0_<net>``), which drives about 11 registers. They hold
  247.6 um2, the tree builder's root buffer for every clock net.

638 of the 640 tie cells are copies that the repair made, one for each
constant SRAM input, named after the macro. The other two are synthesis's.

The density of 1.5, without taps, is 66.28% of the area that the keep-outs
leave, counted as the specification counts them for the compact outline (the spine's halo span of 25.36 um over the whole core height
and the sums SRAM with its halo, 4,397.4 um2 of the 16,191.5 um2 core) and
64.55% of the area that the macros with their halos leave (4,080.9 um2).

Across the width, by the centre of each cell (taps left out):

======================  ========  =========  =====  ======  =====  ======
Side of the spine span  Width um  Cells um2  Coder  L5, L6  Banks  Shared
======================  ========  =========  =====  ======  =====  ======
West                    23.608    2,510.5    1,510  241     1,633  233
In the spine span       25.360    36.5       18     0       0      0
East                    55.144    5,269.8    100    199     4,931  2,635
======================  ========  =========  =====  ======  =====  ======

The last four columns count scan flops. The west side holds 68.4% of its area
in cells and the east side 64.9% of what the sums SRAM leaves. The placer put a
quarter of the staging bank registers west of the spine. The 233 shared
registers there are the ingress's 231, one of the stall unit and one of a
reset synchronizer.

Escape in the SRAM pin channels
-------------------------------

Each SRAM has 210 M4 pins at 0.144 um pitch on one edge, and its 4.32 um halo
on that side is the channel. The eight unread data outputs of each context
SRAM are open. A pin turns where its net first leaves M4 by a via, measured
from the SRAM edge along M4. Vertical wires are the M3 and M5 pieces inside
the channel.

===========  ====  =======  ==============  ======================  =============================  ========================  =================  =======================
SRAM         Pins  Past M4  Turn median um  Vertical tracks M3, M5  Most across one line (M3, M5)  Pin nets across (M3, M5)  M4 tracks of pins  M4 tracks of other nets
===========  ====  =======  ==============  ======================  =============================  ========================  =================  =======================
Lane 0 west  202   81       1.135           49, 56                  46 (17, 30)                    30 (13, 18)               231                92
Lane 0 east  202   56       0.145           13, 22                  16 (6, 11)                     14 (5, 9)                 211                26
Lane 1 west  202   77       0.919           37, 76                  57 (20, 40)                    43 (14, 31)               236                48
Lane 1 east  202   63       0.196           12, 20                  12 (5, 8)                      11 (4, 8)                 207                12
Lane 2 west  202   81       0.631           45, 58                  27 (12, 22)                    21 (12, 17)               227                71
Lane 2 east  202   60       0.181           22, 30                  16 (7, 10)                     13 (5, 8)                 208                49
Lane 3 west  202   100      4.267           35, 42                  17 (7, 11)                     10 (5, 8)                 216                51
Lane 3 east  202   62       0.148           12, 26                  13 (7, 11)                     9 (6, 4)                  202                21
Sums         210   82       0.919           31, 38                  55 (23, 32)                    39 (17, 22)               217                4
===========  ====  =======  ==============  ======================  =============================  ========================  =================  =======================

"Past M4" counts the pins whose net runs on along M4 beyond the channel. The
most across one line is taken for each layer alone, so the two need not sum
to the total. No supply strap lies in any channel over an SRAM's height.

Over all nine channels, by distance from the SRAM edge::

    within um turns  share tracks most across
        0.432   997  54.6%    149          14
        0.864  1051  57.6%    231          22
        2.160  1113  61.0%    399          35
        3.456  1135  62.2%    521          47
        4.320  1164  63.7%    624          57

Of the 1,164 pins that turn inside the channel, 997 turn within 0.432 um of
the edge, as a stagger of vias over a few tracks. The vertical wires, of the
pin nets and of others, fill the channel evenly at about 13 a micron at the
busiest line, far below its 48.6 tracks a micron on M3 and M5. The busiest
line needs 40 M5 tracks (1.92 um at 0.048 um pitch) and 23 M3 tracks
(0.83 um at 0.036 um pitch). The least channel that holds the same wires at
full track use is therefore 2.16 um on the 0.432 um step. We keep M5 at
about 60% of its tracks at that line, which needs 3.2 um and gives 3.456 um
(72 M5 tracks, 40 used), a margin of 1.296 um over the least. Only 29 turns
lie between 3.456 and 4.32 um from the edge. The channel's width does not
change its M4 tracks: the pin nets use 202 to 236 of the 700 along an SRAM.

What the core margin carries
----------------------------

The margin is 2.16 um on every edge. Distances are from the die edge.

=====  ==================  =================================================  ==================  =====  ========
Edge   Pins                Wires along the edge (most across a line)          Vias from the edge  Cells  Least
=====  ==================  =================================================  ==================  =====  ========
West   223 M4, 0.084 deep  M3 198.9 um (8), M5 285.4 um (9), M7 134.3 um (3)  0.045 to 2.133 um   none   0.516 um
East   none                none                                               none                none   none
South  108 M5, 0.084 deep  M4 24.7 um (2), M6 0.7 um (1)                      0.060 to 2.124 um   none   0.20 um
North  21 M5, 0.084 deep   M4 16.5 um (4), M2 14.5 um (2)                     0.084 to 2.115 um   none   0.39 um
=====  ==================  =================================================  ==================  =====  ========

Wires that cross the ring at right angles to the edge (M2 on the west, M3 and
M5 on the north and south) go straight from the pins into the core. The
least margin is the pin shape plus the widest layer of jogs along the edge
(the most across one line times the layer's pitch), plus what reaches out of
the core. No supply ring exists. On the north and south the outermost rail
and its via stacks to the 21 M5 straps reach 0.023 um out of the core, and
the M9 supply pins 0.009 um. The north's two M2 jogs run within 0.117 um of
the core edge. On the 0.432 um x step
the west needs 0.864 um, and the east, which carries nothing, needs no
margin for its content. On the 2.16 um y step the north and south keep
2.16 um.

Unit areas at synthesis
-----------------------

The units' synthesis gave 36,349 cells and 8,598.8 um2 with the SRAMs
(6,122.1 um2 of standard cells), 16.8 um2 under the flat synthesis of the same
sources (6,138.9 um2). Its
estimate meets 1.111 ns with 2 ps to spare. The lane is built once and counted
four times.

======================================  ========  =========
Unit                                    um2 each  um2 all
======================================  ========  =========
Lane coder, L0 to L4                    228.2     912.9
Lane L5 and L6 (bit counter, stages)    68.6      274.4
Lane staging banks                      827.0     3,308.0
Ingress                                 105.1     105.1
Stall                                   73.9      73.9
Merge queue                             65.5      65.5
Accumulate (without the sums SRAM)      342.2     342.2
Refit, of which the divider 573.2       750.8     750.8
Egress                                  161.4     161.4
Register port                           124.0     124.0
Three reset synchronizers               2.2       2.2
Top-level buffers                       1.6       1.6
Total                                             6,122.1
======================================  ========  =========

The lane's own cells are split by their fan-out: a cell whose every path ends
at an L5 or L6 register, the bit counter or the staging banks' inputs counts
as L5 and L6, and the others stay with the coder. L5's context, word and
regular bit feed the coder's forwarding and stay with it, so the coder has 407
registers and L5 and L6 have 110.

Not measured
------------

- The repair's resizing of synthesized cells is inside the logic class. The
  buffers were not traced to the stall and broadcast nets.
- The split of the lane's combinational cells follows its fan-out, not its
  placement.
- Neither a 3.456 um channel nor a 0.864 um margin was routed here. The
  derivation rests on 1.5's router choices, and congestion at the new density
  was not looked at.
- Release 1.4's layout, which has 1.5's cells and places, was not measured
  apart.
