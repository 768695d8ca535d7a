Run 27: layout of the spare-cell base
=====================================

The spare-cell base (``make spares-layout``, commit f2671a1 with the
settings of flow/grade900lp_spares.tcl) is release 1.3's RTL laid out again
on 1.3's core with 8 threads, from synthesis to the views. Synthesis, the
floorplan, the grid, the scan swap, global placement and the scan stitch
are 1.3's: the netlist and the databases of those stages are byte for byte
those of the 1.3 rebuild, and so are the 17 chains. The new spare stage
reads the scan stitch's database and detailed placement reads the spare
stage's. The whole layout took 2 minutes.

Spare stage
-----------

The stage finds the core, the nine macros and their halos by query. The
grid's columns split the standard-cell area west of the spine's pin channel
in two and the area east of it in three, and its rows split the core into
eight, so the points fall at 5.9 and 17.7 um and at 58.2, 76.5 and 94.9 um
from the core's west edge, and at 9.72 + 19.44k um from its south edge. The
five joint points lie at the spine's centre line, in the middle of the
south end strip, of the three channels between stacked SRAMs and of the
north end strip, each outside the halos. Each island took the free row
span nearest its point (taps, end caps, halos and earlier islands left
out), in one row::

    spare island 0_0      at 5.076 11.880, 0.15 um from its point 8.06 11.88
    spare island 0_2      at 57.348 11.880, 0.16 um from its point 60.32 11.88, one flop on cfg_clk
    spare island 4_4      at 94.068 87.210, 2.31 um from its point 97.08 89.64
    spare island 5_4      at 87.480 108.810, 6.74 um from its point 97.08 109.08
    spare island 0_spine  at 35.478 2.700, 0.16 um from its point 38.45 2.70
    spare island 1_spine  at 35.478 40.500, 0.10 um from its point 38.45 40.56
    spare cells: 45 islands, 585 spares and 90 ties, 269.73 um of row

Islands 4_4 and 5_4 fall inside the sums SRAM's halo and moved one row down
and 6.7 um west. The four islands nearest the centre of the ``cfg_`` pins
(0_2, 0_3, 0_4 and 1_3) have their second flop on ``cfg_clk``. The supplies
were joined before dont_touch was set on the combinational spares, the ties
and the 45 tie nets. Detailed placement added the port buffers and legalized
around the fixed islands with the same displacement as 1.3 (0.2 um on
average, 11.0 um at most). The repair left the 45 tie nets alone and said
so (RSZ-9918), and no endpoint was left unconstrained by the spare flops,
whose inputs are constants.

Closure
-------

Everything after detailed placement is 1.3's flow. The spare flops joined
the tree as 86 ``clk`` and 4 ``cfg_clk`` sinks (11,508 and 82 register sinks
against 1.3's 11,422 and 78).

=============================================  ==================  ==================
Flow figure (flow's extraction unless noted)   1.3 rebuilt         1.4
=============================================  ==================  ==================
Placed cells after detailed placement          41,475              42,150
Utilization of the core, placed                60.65%              61.10%
Hold repair at the tree stage                  1,590 cells         1,748 cells
Tree builder's skew (before the SRAM gates)    20.1 ps             22.9 ps
SRAM gates on the root / trunk net             3 / 6 macros        3 / 6 macros
Setup at SS after the ECO stage                +24.7 ps            +45.1 ps
Hold at SS and FF after the ECO stage          +23.4, +7.5 ps      +23.7, +7.4 ps
SLVT cells after the return to LVT             0                   0
Global route overflow after its repair         11                  23
Insertion, SS and FF (own check, final)        331.8, 206.4 ps     334.8, 204.9 ps
SRAM lead at FF (own check, final)             63.9 ps             62.3 ps
Placed cells without fill (final DEF)          44,809              45,691
=============================================  ==================  ==================

The 1.3 column is this session's rebuild of 1.3, whose netlist, DEF and
SPEFs have run 26's digests. The islands took 0.45 point of utilization, as
planned. The tree's insertion rose by 3.0 ps at SS and the lead fell by
1.6 ps at FF, both within their bounds. The hold repair grew by 158 cells.
The ECO stage's setup is 20 ps better than 1.3's because the tree differs
and its worst path moved, which is chance, not a gain of the spares.

The own checks passed on the layout (``make spares-checks``): the floorplan
and scan check (11,500 flops on the 17 chains, 90 spare flops counted apart
and none on a chain), the clear-against-set monitor, scan shift, the reset
run with the SRAM monitor, the SLVT share (0%), the clock check in both
modes at SS and FF with the spare flops among the sinks, and the new check
of the gated SRAM clock edges. ``make check-lef`` found the LEF equal to
1.1's; it is byte for byte 1.3's. Sign-off's slack and electrical checks
passed on the routed DEF (``make spares-layout-check``). ``make
spares-equivalence`` proved the placed netlist equal to the RTL with the
spares present (12 s): the spare flops are registers without fanout, and
the proof pairs no register one to one, so they need no entry.

Census
------

``make spares-census`` passed after detailed placement, after the tree and
on the final database: 45 islands of 15 cells, the 675 listed cells present,
in place, fixed and of their listed cells, 1,305 spare inputs on their
island's tie low, no spare or TIEHI output loaded, 86 flops reaching
``clk`` and 4 reaching ``cfg_clk``, none on a chain. The worst logic cell
lies 15.63 um (Manhattan) from island 2_2, against the 25 um radius. ``make
spares-census-broken`` removed island 3_2 from the placed database and, in
a second copy, opened ``spare_3_2_nand0/A``; the census failed on each::

    FAIL  45 islands (40 on the 5 by 8 grid, 5 at the spine) of 15 cells: 1 differ 3_2
    FAIL  spare inputs driven only by their own island's tie low: 1305 inputs, 1 not spare_3_2_nand0/A open

Gated SRAM clock edges
----------------------

A gate enable stuck high changed only power, and no own check saw it. The
new monitor (``make grade900lp-check-sram-clocks``, and the same for the
spare-cell base) counts each gated ``rclk`` and ``wclk`` rising edge in the
workload run and fails on an edge in a cycle whose port enable and
``scan_en`` were both low. It passed on the RTL and the routed netlists of
1.3 and 1.4, with the same counts in all four runs (sums macro 10,990 read
and 10,990 write edges, context macros 8,582 to 8,948 reads and 8,838 to
9,204 writes); these equal the cycles with each enable high. The RTL run
takes under a second and the netlist run under 5 s. On an RTL copy whose
sums macro has both gate enables tied high, the testbench passed and the
monitor failed::

    SRAM CLOCK FAIL moberly_rmc_tb.dut.u_accumulate.u_sums.u_macro.u_clock_edges: 114926 of rclk 68453 wclk 68453 edges with neither the enable nor scan_en high, ...

Hold repair with the SRAM gates on the trunk
--------------------------------------------

Runs 24 and 25 left open why the tree stage of 1.3 repaired hold with 1,590
cells (872 in 1.2). ``scripts/trace_hold_repair.tcl`` reads a tree-stage
database, removes the hold buffers in the session to see the timing that
the repair started from, sorts them by endpoint kind, and times the tree
again with the SRAM branch cells disconnected. On the 1.2 and 1.3 databases
of run 24 (FF, placement estimate):

================================================  ============  ============  ============
Tree stage, FF unless noted                       1.2           1.3           1.3, gates
                                                                              disconnected
================================================  ============  ============  ============
Load pins on the root / trunk net, fF             9.0 / 20.3    36.7 / 75.8   2.3 / 6.8
Clock at the three tree buffers' inputs, ps       59.3-65.8     62.8-77.9     39.7-40.9
Register clock, least to latest, ps               154.0-164.7   155.8-186.3   128.0-143.5
Endpoints under 0 before the repair               281           382           288
Worst hold before the repair, FF and SS, ps       -20.2, -23.8  -39.2, -45.1  -21.2, -19.8
Total negative hold before the repair, ps         -3,265        -8,489        -3,318
Hold buffers: input port to core-clock flop       373           761
Hold buffers: flop to scan input                  139           354
Hold buffers: all                                 883           1,601
================================================  ============  ============  ============

The two ICGx8DC clock pins of each macro (5.75 fF each, against 2.26 fF for
1.2's one BUFx12f) load the register trunk net far from the three tree
buffers below it. The clock reaches ``clkbuf_1_0__f_clk`` at 62.8 ps but
``clkbuf_1_1__f_clk`` at 77.9 ps, so 1,671 registers run about 15 ps ahead
of the other 9,751. The input budgets take their launch from a reference
register under one buffer while most ingress flops hang under another, and
a port path gets no common path credit, so the input ports took most of the
added buffers; scan links, with no logic to absorb skew, took most of the
rest. No buffer went to an SRAM pin. The tree builder's 20.1 ps is printed
before the gates are connected, so it cannot show their load; the timer's
spread after they are connected is 30.5 ps (10.7 ps in 1.2).

We tried the fix that this points to on the 1.4 placed database, in a
scratch folder: a BUFx16f of their own beside the trunk buffer for the
gates that would hang on the trunk net. The registers' clock then came
about 45 ps earlier, and the tree stage stopped::

    g_lane[0].u_lane.u_ram_low.u_macro leads its flops by 51.49 ps at FF even from the clock root

The slow trunk is what gives the gates their lead: with the trunk
unloaded, even a gate on the root net leads by less than the 60 ps that
the stage holds. A second trunk buffer would restore the lead at about
35 ps more insertion, which 1.3's 15 ps of margin does not allow. The tree
stays 1.3's, and the change was not kept.

Not checked
-----------

The least SRAM gate enable slack at SS was not measured in this run (run 24
gave +290.2 ps on 1.3); sign-off's gating checks cover these paths. The
tree-stage figures of the trace are placement estimates.
