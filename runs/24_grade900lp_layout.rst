Run 24: layouts of the low-power 900 MHz grade
==============================================

Three layouts of the grade's RTL (release 1.2 with eco/sram_clock_gating.patch)
on 1.2's fixed core, each from synthesis to the ECO stage with 8 threads.
Layout 1 is commit 5a3de5c's flow with the settings of flow/grade900lp.tcl
(``make grade900lp-layout``). Layouts 2 and 3 changed one setting each, in
build folders of their own, to decide the gate and buffer sizes at the tree
stage. Layout 1 was kept.

Synthesis gave 35,786 cells (35,653 in 1.2), of which the 18 SRAM clock gates
are new, and 53.50% utilization of the fixed core.

Layout 1: ICGx8DC gates
-----------------------

The clock tree stage took each macro's two gates off the clock net, sized
them to ICGx8DC, placed them beside their pins and moved them up the clock
path of the earliest launching flop until the later pin led by 60 ps at FF.
Three macros' gates ended on the root net (``clknet_0_clk``) and six on the
register trunk net (``clock_register_net``), with leads of 63.3 to 90.4 ps at
FF. In 1.2 the branch buffers ended on the same two nets.

The scan stitch stage first stopped on a deleted cell: global placement had
buffered ``scan_en`` towards the 18 new test enables, and the stitch deleted
that buffer as dead while the scan enable loads still held its input. The
stitch now drops deleted cells from the loads (commit 5a3de5c); the 1.0, 1.1
and 1.2 layouts keep their release digests. 785 clock-gate test enables
joined the scan enable tree (767 in 1.2).

=========================================  ================  ===================
Flow figure (flow's extraction)            1.2 rebuilt       Layout 1
=========================================  ================  ===================
Setup at SS before the tree's repair       +39.9 ps          -77.1 ps (scan_en
                                                             to the SRAM gates'
                                                             test enables)
Hold repair at the tree stage              872 cells         1,590 cells
Tree skew at the tree stage                7.9 ps            20.1 ps
Setup at SS after the ECO stage            +34.2 ps          +25.1 ps
Hold at SS and FF after the ECO stage      +22.0, +7.5 ps    +23.4, +7.5 ps
SLVT cells after the return to LVT         0                 0
Insertion, SS and FF (own check, final)    277.1, 166.1 ps   331.8, 206.4 ps
SRAM lead at FF (own check, final)         63.3 ps           63.9 ps
Least SRAM gate enable slack at SS         --                +290.2 ps
=========================================  ================  ===================

The 1.2 column is this session's rebuild of 1.2 with the changed scripts,
whose netlist, DEF and SPEFs have run 22's digests; its own-check figures
are those of run 21.

The insertion grew by 55 ps at SS. The clock path to the latest register
shows why: the two ICGx8DC clock pins of each macro load their net with
11.5 fF against 2.3 fF for 1.2's one BUFx12f, so the register trunk net
carries 103.1 fF (45.4 fF in 1.2) and its buffer and the next stage take
54.8 and 86.9 ps at SS (36.4 and 56.6 ps in 1.2). It stays under the 350 ps
bound by 18.2 ps.

The paths from ``scan_en`` to the SRAM gates' test enables missed at the
tree stage because the layout flow leaves ``scan_en`` free with the
functional input budget, and the gates' clock pins sit ahead of the
registers. The repair met them. At sign-off ``scan_en`` is held low in the
functional mode and these paths are not timed there.

Sign-off's power and IR checks in the grade's window (``signoff run
signoff/moberly_rmc_900lp.toml --only power,ir``, its own output folder)
read 74.26 mW at TT (61.02 mW in the SRAMs) and an IR drop of 0.87%.

Layout 2: ICGx5 gates
---------------------

ICGx5 has the branch buffer's clock pin capacitance (2.49 fF) and about
9 ps more delay at FF than ICGx8DC on one macro pin. The tree stage stopped:
``g_lane[0].u_lane.u_ram_high.u_macro`` led its flops by 59.8 ps at FF even
with its gates on the root net, under the 60 ps held at this stage.

Layout 3: BUFx24 root and trunk buffers
---------------------------------------

With ICGx8DC gates and BUFx24 for the root and register trunk buffers, the
insertion at SS was 331.1 ps (331.8 in layout 1) and the SRAM lead 63.7 ps
at FF. Hold repair took 1,758 cells, the ECO stage started at -0.3 ps of
hold at FF, and three SLVT cells stayed after the return to LVT, which would
have put SLVT obstructions into the LEF. The stronger buffers did not lower
the insertion, since the latest registers' delay lies in the tree below the
trunk, so layout 1 was kept.

Decision
--------

Layout 1 meets every target of the grade in the flow's timing and the own
clock check, and reads the power goals' figures in sign-off's power check
with 2.98 and 5.74 mW to spare. It went to the whole sign-off (run 25).
