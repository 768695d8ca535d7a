Run 08: SRAM supply grid
========================

Run 07 left the static IR drop open::

    FAIL  ir  0 of 2 items passed
        fail drop/VDD: 2.7577 % (at most 2), 19.3 mV at g_lane[0].u_lane.u_ram_high.u_macro (42.628, 137.904)
        fail drop/VSS: 2.2367 % (at most 2), 15.7 mV at g_lane[0].u_lane.u_ram_high.u_macro (42.628, 137.52)

We rebuilt the analysis on run 07's routed DEF in OpenROAD: analyze_power_grid
with the kit's sheet and via resistances, every instance at the power of the
sign-off power report, and the ten M9 pin shapes of each net as ideal
sources. It gave the same 2.76% and 2.24% from the same 432,129 resistors,
in half a minute a net, and every variant below was screened that way with
the grid rebuilt by pdngen on the same placement. The layout tool's own
analyze_power_grid read 5.49% on that database from a coarser network
(132,901 resistors), so it was not used for screening.

Cause
-----

The SRAMs draw more than the specification assumed. Sign-off adds the 4 mW
of ``macro_mw`` to the macro's own Liberty power from the workload run
(4.44 mW), so each SRAM is analyzed at 8.44 mW, 12.1 mA at 0.7 V. The nine
take 75.9 of the 84.0 mW. (Sign-off averages these over the whole workload
run, most of which is the register readout of the sums.)

To find where the drop builds up, we made the layers ideal one after
another from the top down, the ones above staying ideal, and read the worst
VDD node after each step:

=================  ==============  ============
Also ideal         Worst drop mV   Step mV
=================  ==============  ============
nothing            19.3
V8                 19.2            0.1
M8                 18.1            1.1
V7                 17.8            0.3
M7                 13.1            4.7
V6                 12.0            1.1
M6                 4.8             7.2
V5                 4.0             0.8
M5                 2.2             1.9
V4                 2.0             0.1
=================  ==============  ============

The last 2.0 mV lie in the SRAM's own M4 stripes. M6 and M7 hold 12 of the
19 mV:

- The core's M7 pairs were 10.8 um apart, at x = 36.56 and 37.2 um and at
  47.36 and 48.0 um. The east column (38.45 to 46.81 um) had no M7 strap
  over it, and the west column had one pair at its east edge.
- The east column's 12 mA per SRAM therefore ran sideways through the core's
  M6 straps (0.288 um wide, three of each net over an SRAM) for up to 4.4 um,
  then down M5 straps 0.12 um wide for up to 5.4 um between M6 straps.

The supply pins are not the cause. They are M9 stripes 1.6 um wide over the
full height, ten for each net, and V8 with M8 took 1.2 mV.

Fix
---

- The core's M7 and M8 straps have half the M6 pitch, 5.4 um, at unchanged
  widths (0.544 and 1.6 um). Each spine column now has a VDD and VSS M7 pair
  over it (x = 31.16 and 31.8 um, 36.56 and 37.2 um in the west column,
  41.96 and 42.6 um in the east), and so does the sums SRAM (101.36 and
  102.0 um). M8 carries no signals.
- The SRAM grids have their own M6 straps, 0.288 um wide at 5.4 um, six of
  each net over an SRAM. They join the core's M7 with the core's cut pitch of
  0.078 um. The core's M6 now stops at the SRAM halos.
- No strap width changed, so every via array in the grid is of a kind that
  had already passed DRC.

Worst drop of each screened grid, in % of 0.7 V:

==================================================  =====  =====
Grid                                                VDD    VSS
==================================================  =====  =====
run 07 (M7 and M8 at 10.8 um)                       2.76   2.24
M7 at 10.8 um, shifted over both columns            3.47   3.46
M7 at 5.4 um                                        1.84   1.51
M7 and M8 at 5.4 um                                 1.52   1.46
M7 at 5.4 um, SRAM M6 at 5.4 um                     1.32   1.47
M7 and M8 at 5.4 um, SRAM M6 at 5.4 um (taken)      1.02   1.10
the same with M9 pins at 5.4 um                     0.98   0.96
M7 at 5.4 um, SRAM M6 at 2.7 um                     0.87   0.93
==================================================  =====  =====

The shifted M7 left the sums SRAM without a strap, and its drop rose to
24 mV. The pins stay at 10.8 um, since halving their pitch gains little and
doubles the points that the chip's grid must meet. SRAM M6 straps at 2.7 um
would double the straps over the spine, where the crossing paths already use
about 37% of the M6 tracks. On the taken grid no single layer holds more
than 0.24% (M6, then M7 0.20%, M5 0.13%, M8 0.11%, V4 0.10%).

Results
-------

Sign-off on the new layout, with the checks that the grid can move::

    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    drop/VDD: 1.0236 % (at most 2), 7.16 mV at u_accumulate.u_sums.u_macro (102.092, 105.504)
    drop/VSS: 1.0961 % (at most 2), 7.67 mV at g_lane[1].u_lane.u_ram_high.u_macro (42.628, 98.64)

========================================  =============  =============
Routed layout                             run 07         run 08
========================================  =============  =============
IR drop VDD, sign-off                     2.76%          1.02%
IR drop VSS, sign-off                     2.24%          1.10%
Worst standard cell, VDD (screen)         4.5 mV         3.0 mV
Setup, worst mode and corner              +75.2 ps       +74.7 ps
Hold, worst mode and corner               +7.3 ps        +7.1 ps
M7 capacity at global route               279,811        246,516
M7 use at global route                    18.5%          17.9%
M6 wires across the spine over SRAMs      773            760
Overflow, router violations               0, 0           0, 0
Signal wire length                        288,070 um     287,951 um
Hold cells                                1,818          1,662
Placed cells                              43,421         43,256
========================================  =============  =============

The tightest global-route area moved out of the spine, from 97% at
(30.8, 57.0) um to 94% at (13.7, 101.5) um. Port skew was 11.1 ps (at most
62.5) and clock slew 24.8 ps at TT. DRC also passed on two more draws of 36
windows (seeds 1 and 2). The project's own checks passed on the new layout:
scan shift through all 17 chains, reset from unknown state on the RTL and the
routed netlist, no SLVT cells, the floorplan check, and the clock check with
an insertion of 294.7 ps at SS and a least SRAM lead of 57.3 ps at FF.

Not checked on this layout: the sign-off checks that the grid does not
reach (function, equivalence, crossings, placement, macros and the rest),
DRC outside the drawn windows, and current density, for which ASAP7 gives no
limit.
