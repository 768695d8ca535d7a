Run 20: first layouts of the 900 MHz grade
==========================================

The grade's sources are release 1.1's (rtl/ and tb/ with eco/rtl.patch and
eco/bench.patch, copied to build/grade900). Synthesis at 1,111 ps gave
35,653 cells, 11,500 of them registers, 8,596.0 um2 of cell area, and
reported the clock met by its layout estimate with 1 ps to spare. At
1,250 ps it gives 35,463 cells and 8,583.5 um2 (1.0) and picks the same
register count once the saturation flops are added. The core is fixed at
release 1.1's 104.112 x 155.52 um (53.4% at the floorplan), so the die,
pins, macro placement and grid are those of 1.1.

Three layouts were run, each with ``make grade900-layout`` (8 threads,
about 2.5 minutes each).

Layout 1: fill and recovery
---------------------------

The flow reached the routed ECO stage and stopped in the finishing stage::

    [ERROR DPL-0050] No fillers found for SLVTN.

Setup repair at the clock tree and global route had swapped 116 data cells
to SLVT on paths inside its aim, which is the 10 ps margin plus its own
allowance for wiring to come. No path failed there: before repair the worst
clk setup slack was +39.9 ps after the tree and +39.8 ps on the global
routes. The fill placer matches each gap's implant, so the grade's
settings add the SLVT fill cells.

The same run showed that a recovery with its default moves costs far more
slack than it saves leakage::

    before recovery:  ss leakage 1.860 mW total 84.600 mW
    after recovery:   ss leakage 1.850 mW total 84.700 mW
    after recovery, scan_en free:  ss setup 14.0 hold 22.0
    repair: 6 cells added, 1060 resized, 0 removed

950 of the 1,060 changes were smaller sizes of the same flavor. The
recovery was limited to flavor swaps (no size down, no buffer removal).

Layout 2: flavor recovery
-------------------------

=======================================  =========  =========
Figure (flow, extracted wires)           Before     After
=======================================  =========  =========
Setup at SS                              +78.7 ps   +37.0 ps
Hold at FF                               +7.5 ps    +7.5 ps
SLVT cells                               116        1
Leakage at SS (default activity)         1.860 mW   1.850 mW
Power at TT (default activity)           92.3 mW    92.2 mW
=======================================  =========  =========

Sign-off's slack, electrical, clocks, sdc, constrained, exceptions and frozen
checks passed on this layout (``--only``, its own --out): setup +55.2 ps at
SS, hold +7.1 ps at FF, and 1.1's ports, pins, pin order and outline. The
own checks passed too. The LEF check then failed::

    obstruction: SLVTN RECT 0 0 108.432 159.84 only in the candidate
    obstruction: SLVTP RECT 0 0 108.432 159.84 only in the candidate
    lef: FAIL, 2 differences from views/1.1/moberly_rmc.lef

The one SLVT inverter that the recovery left (``_56609_``) and its fill put
the SLVT implant into the abstract's obstructions.

Layout 3: no SLVT left
----------------------

After the recovery, the ECO stage now tries each remaining SLVT cell at LVT
and keeps the swap if the worst setup slack stays above the margin. The
inverter went back with no loss, so the layout carries no SLVT cell and no
SLVT fill. Its figures are those of layout 2 (setup +37.0 ps in the flow,
hold +7.5 ps at FF), the LEF check passes, and this is the layout of run
21's whole sign-off.

=======================================  ===============
Layout 3                                 Value
=======================================  ===============
Placed instances, taps and macros        43,759
Taps                                     2,792
Hold buffers (tree stage)                872
Cells added on global routes             986
Global route overflow after repair       30 tracks
Detailed route violations                0
SLVT share                               0%
=======================================  ===============

Not checked here: DRC, LVS, IR drop and power at TT with the workload's
activity, which come from run 21.
