Run 30: IR drop and clock root of the spare-cell base
=====================================================

Run 28 left two questions about release 1.4: why its static IR drop rose
from 0.87% to 1.60%, with the worst point at the register trunk buffer, and
why the tree put its root 45 um away from 1.3's. This run traces both, and
measures 1.4's power over the whole workload run and draws its spare islands.
It read the final layouts of 1.3 (build/grade900lp/layout) and 1.4
(build/grade900lp_spares/layout) at commit 50dedfd. Their netlists and DEFs
have the release digests of runs 26 and 29. Nothing in either layout, in the
flow, the constraints or the configurations was changed, and every figure
below is this run's.

Sign-off's power and IR checks ran again on both configurations, each with
4 jobs and its own output folder (build/spares_trace/ir_1_4 and ir_1_3, about
7 minutes each). They gave run 28's and run 25's figures::

    drop/VDD 1.5974 % (at most 2), 11.2 mV at clock_register_trunk (51.84, 99.63)
    drop/VSS 1.5284 % (at most 2), 10.7 mV at clock_register_trunk (51.84, 99.36)
    drop/VDD 0.87057 % (at most 2), 6.09 mV at u_accumulate.u_sums.u_macro (102.092, 105.504)
    drop/VSS 0.86957 % (at most 2), 6.09 mV at g_lane[1].u_lane.u_ram_high.u_macro (42.628, 98.64)

Two new scripts read the results. ``scripts/ir_trace.tcl`` runs in the
router on a routed database and lists, around one point, the row, the
macros at its ends, the M1 and M2 rails with the places where M2 vias take
them up to M5, and the straps of M5 to M9 of each supply net, including
those that are cut at the point. ``scripts/ir_trace.py`` reads sign-off's
voltage tables and instance power and prints the drop along the rail, the
cells around the point with their current, and a drop map (a text excerpt,
and a PNG of the die in build/spares_trace).

IR drop at the register trunk
-----------------------------

The trunk buffer ``clock_register_trunk`` (BUFx16f, 51.246 to 52.434 um)
stands at the west end of row ROW_360_3, which starts at 51.138 um, just
past the pin channel of lane 1's east-column SRAM (halo from 46.808 to
51.128 um). The root buffer ``clkbuf_0_clk`` sits two rows up, 1.5 um
further east. Both have their rails fed from the east only:

- The core M5 pair that would serve the row ends (VSS 51.00 to 51.12 um,
  VDD 51.19 to 51.31 um) is present only in the channels between stacked
  SRAMs (for example y 77.5 to 81.3 um) and is cut over each SRAM's height.
  Its VSS strap lies inside the halo, and the VDD strap beside it is
  missing too.
- The next core M5 pair is at 56.46 um (VSS) and 56.65 um (VDD), so the
  first 5.5 um of every row east of the east column hangs on its M1 and M2
  rails from one side. West of it, the SRAM grid's M5 at 2.16 um pitch
  serves the macro's M4 stripes and does not reach the rails.
- The core M6 at y 101.24 um starts at 53.13 um. The M7 strap at 53.40 um,
  the M8 strap at y 99.56 um and the M9 pin at 50.96 um pass over the
  buffer, but their current reaches the rails only through the M5 strap at
  56.65 um.

=======================================  ==================  ==================
At (51.84, 99.63), sign-off's IR input   1.3                 1.4
=======================================  ==================  ==================
Nearest M2 feed, VDD and VSS rail        4.81, 4.62 um east  4.81, 4.62 um east
Cells within 5.4 um and two rows         8.6 uW, 12.3 uA     92.3 uW, 131.9 uA
Strongest of them                        BUFx4, 3.75 uW      BUFx16f, 54.95 uW
VDD drop at the point                    0.67 mV             11.18 mV
=======================================  ==================  ==================

The grid listing at the point is the same line for line on both layouts.
The drop along the VDD rail at y 99.63 um in 1.4 (mV, by x in um) shows
where it is lost::

    51.84:11.18 52.38:10.17 52.92:8.77 54.00:6.22 55.08:5.11 56.16:2.87 56.70:2.31 57.78:2.07

About 8.9 mV falls along the 4.8 um of rail between the buffer and the
feed at 56.65 um, and 2.3 mV in the grid above the feed. The map shows the
spot confined to the two rails of the buffers (y 99.63 and 100.17 um). Every
other rail of the map stays under 1.7 mV.

=======================================  ==================  ==================
Register trunk buffer                    1.3                 1.4
=======================================  ==================  ==================
Place (centre)                           (29.32, 78.44)      (51.84, 99.50)
Power at TT in the window                55.47 uW            54.95 uW
Nearest M2 feed, VDD and VSS             0.33, 0.14 um       4.81, 4.62 um,
                                                             east only
VDD drop at the buffer                   2.43 mV             11.18 mV
Drop over the buffer's current           31 ohm              142 ohm
Worst drop, VDD and VSS                  0.87%, 0.87%        1.60%, 1.53%
                                         (at SRAMs)          (at the trunk)
=======================================  ==================  ==================

The cause is therefore the place, not the buffer or the grid. The grid is
1.3's, and the trunk draws the same current in both. In 1.3 the root and
trunk sat in a channel row between lanes 1 and 2, 0.3 um from a feed. In
1.4 the tree put them at a row end where the rails hang from one side for
5.5 um, the longest such stretch in the core. The ohm figures are apparent: the drop at
the buffer over its own current, with its neighbours' current included.
The same spot already showed in 1.3. ``clkbuf_leaf_0_clk`` (BUFx16f,
25.9 uW) stands at (51.84, 47.79), at the same row end in lane 2's band.
It drops 5.78 mV there in the window (156 ohm apparent), and over the whole
workload run it is 1.3's worst VDD point (5.5 mV, 0.79%).

The same listing finds two more stretches fed from one side: the last
4.5 um of the rows that end at the sums SRAM's halo (rail end 93.58 um,
last feed 89.05 um) and the last 1.5 um before the west column's halo
(25.76 um, 24.25 um). 1.4's VDD drop of 11.18 mV sits at the
specification's design aim of 11.2 mV (section Power grid and IR drop,
Budget), 2.8 mV under the 2% limit.

Clock root and trunk places
---------------------------

``scripts/clock_root.tcl`` runs in the router on a final database. It finds
the root as the one load of the ``clk`` port and the trunk as the buffer on
the root's net, walks the tree through buffers and clock gates to the
register and SRAM clock pins, and reports places, routed lengths and
centroids.

=========================================  ====================  ====================
Figure (um)                                1.3                   1.4
=========================================  ====================  ====================
``clk`` pin, M4 on the west edge           (0.042, 79.932)       (0.042, 79.932)
Root buffer ``clkbuf_0_clk``               (29.430, 78.975)      (53.298, 100.035)
Trunk buffer ``clock_register_trunk``      (29.322, 78.435)      (51.840, 99.495)
Pin to root, Manhattan and routed          30.3, 30.6            73.4, 74.0
Root net ``clknet_0_clk``, routed          118.2                 147.1
Trunk net ``clock_register_net``, routed   223.7                 223.0
Register sinks (spare flops among them)    11,422 (0)            11,508 (86)
Register sink centroid                     (56.676, 80.391)      (56.629, 80.408)
Trunk to that centroid, Manhattan          29.3                  23.9
SRAM clock pins, centroid                  18, (45.056, 97.284)  18, (45.056, 97.284)
SRAM gates (on the root net), centroid     18 (6),               18 (6),
                                           (44.958, 100.665)     (44.958, 100.665)
Root and trunk on rails fed on both sides  yes                   no
=========================================  ====================  ====================

The 86 spare flops moved the register centroid by 0.05 um, while the root
moved 44.9 um (Manhattan). The root's place is the tree builder's own, not
a function of the pin or the sinks, and the trunk follows it because the
tree stage puts the trunk at the root's location. In 1.4 the port's
driver now carries 74 um of wire to the root, against 31 um in 1.3.

For a future base, a rule computed by query would place the two buffers
before the tree is built:

- The root goes to the legal site nearest the ``clk`` pin on which both
  rails of the row are fed from both sides across the cell.
- The trunk goes to the legal site nearest the register sink centroid under
  the same condition, and no longer to the root's place.
- A rail counts as fed from both sides over a stretch in which no two
  neighbouring M2 feed vias are more than one core M5 pitch (5.4 um) apart.
  This keeps both buffers off the one-sided row ends beside the SRAM halos
  and the sums SRAM.
- The SRAM gates stay beside their pins, as the tree stage places them.

The script computes the rule on both layouts. It puts the root in ROW_288 at
(3.294, 80.055), 3.4 um from the pin, and the trunk in ROW_289 at
(56.646, 80.325) in 1.4 ((56.700, 80.325) in 1.3), within 0.1 um of the
centroid, in the channel between lanes 1 and 2 east of the spine. The pin
to root wire becomes 3.4 um, root to trunk 53.6 um (53.7 um in 1.3) and
root to the SRAM gates' centroid 62.3 um. Site occupancy is left to the legalizer. The rule
was not applied to any release.

Power over the whole workload run
---------------------------------

``make spares-power-whole-run`` runs sign-off's power and IR checks on 1.4's
configuration with its limits less the window, as
``grade900lp-power-whole-run`` does for 1.2 and 1.3 (build/grade900lp_spares/
profile/whole_run_1_4, 7 minutes with 4 jobs)::

    PASS  power        4 of 4 items passed, 336 s
    PASS  ir           2 of 2 items passed, 432 s
    figures: power_mw=56.642
    drop/VDD 1.557 % (at most 2), 10.9 mV at clock_register_trunk (51.84, 99.63)

=======================  ============  ============  ========
Whole run at TT, mW      1.3 (run 25)  1.4           Change
=======================  ============  ============  ========
SRAM macros              47.497        47.497        +0.000
Clock                    3.596         3.751         +0.155
Sequential               4.148         4.247         +0.099
Combinational            1.158         1.147         -0.011
Leakage (inside above)   1.235         1.236         +0.001
Total                    56.398        56.642        +0.244
Static IR drop, VDD      0.79%         1.56%
Static IR drop, VSS      0.72%         1.49%
=======================  ============  ============  ========

The spares cost 0.24 mW over the whole run, against 0.33 mW in the window
(run 28), nearly all of it in the clock and the spare flops. Over the whole
run the trunk still sets the worst drop, because its current is clock
current and does not fall with the traffic.

Picture of the islands
----------------------

``make spares-picture-islands`` runs ``scripts/picture_islands.tcl`` in
OpenROAD on the routed DEF and writes doc/layout_1_4_islands.png
(700 x 1031 pixels). Every cell of the spare list (675) is highlighted in
magenta, with the routing, the grid and the physical cells hidden, so the 45
islands show as short bars on the 5 by 8 grid and at the spine. Highlights
need the GUI, so the rule starts it without a window. ``PICTURE_NETS`` may
name a file of nets, one a line, which are drawn in yellow. We tried it with
three nets (``clknet_0_clk``, ``clock_register_net`` and ``_00001_``) into
build/spares_trace. A list that names a net or a cell missing from the
layout stops the picture::

    [ERROR GUI-0070] 1 listed nets are not in build/grade900lp_spares/layout/final.def: no_such_net
    [ERROR GUI-0070] 1 listed cells are not in build/grade900lp_spares/layout/final.def: spare_9_9_nand0

Not checked
-----------

- The rule was not built or timed. Insertion delay, SRAM lead, hold repair
  and drop with the root at the pin and the trunk at the centroid are
  unknown, and the 54 um root net also feeds six SRAM gates.
- Why the grid generator removed the M5 pair beside the halo was read from
  the shapes, not from its log.
- All drop and power figures are static, at TT, on the SRAM's typical-only
  model with 4.5 mW added for each SRAM, so they are estimates. Dynamic drop
  of the clock buffers was not analysed.
- The spare list was read as the spare stage wrote it. The picture rule
  fails on a listed cell that is missing from the layout, but does not
  compare places, which the census of run 27 covers.
