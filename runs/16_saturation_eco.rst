Run 16: the saturation register as an ECO
=========================================

Release 1.1 adds the SATURATION register (address 10) to release 1.0 as an
ECO. The RTL change is eco/rtl.patch: the carry of each sum's A3 add, with
``a3_valid``, is registered at A4 in ``u_accumulate.sums_saturated``, and
``u_config.saturation`` holds the two W1C bits and joins the read data. The
netlist change is flow/eco1_saturation.tcl on the 1.0 routed and filled
database (build/layout/final.odb of commit e905a7a's layout), and the timing
repair after it is flow/eco1_repair.tcl.

The patch
---------

No net of the 1.0 layout holds the carry. Synthesis folded it into each of
the 32 saturated bits of each sum: the nets common to all 32 square-sum bits
and to none of the cross-sum bits end in four different gates. The ECO
therefore forms the carry again from the A3 registers, beside the 1.0 adder.
All register outputs are inverted (QN), and the carry logic works on the
inverted values throughout.

================================================  ======  =====  ==========
Part                                              Cells   Flops  New nets
================================================  ======  =====  ==========
Buffers beside ``a3_valid`` and the three          4              4
forwarding selects (one load on each 1.0 net)
Per sum: select buffers and the memory select      4              4
Per sum: forwarded old sum, 32 bits                64             64
Per sum: carry lookahead over groups of four       48             48
Per sum: bits 26 to 31 and ``a3_valid``            3              3
Per sum: flag register                             1       1      1
Status register: take at address 10, read, clear   22             22
Status register bits                               2       2      2
Total (sums counted twice)                         268     4      268
================================================  ======  =====  ==========

The 1.0 nets that gain a pin are the 256 QN nets of ``write_data``,
``a5_data``, ``a6_data`` and ``sums_read_data``, the 52 of ``a3_square`` and
``a3_cross``, four A3 control registers, twelve register-port nets, the two
old read-data D nets, three clock leaf nets, three scan enable nets and four
scan chain links: 336. The planned patch is 268 cells, 4 flops, no cell
removed and 604 nets (268 new, 336 rewired). This plan was derived from the
script as written, after its router runs below and before the first
sign-off run of the ECO configuration. The goals in
signoff/moberly_rmc_eco1.toml are twice it: cells_added <= 536,
cells_removed <= 0, nets_rerouted <= 1,208, and cells_moved = 0.

How the frozen check counts fill
--------------------------------

Every empty site of the 1.0 database holds fill, so the script takes out the
fill under each new cell (1,272 fill cells for 268 cells) and fills the gaps
again with cells named ``ECO1_FILLER_*``. The first
``signoff run --only frozen`` (its own --out) then gave::

    pass placement: 0 changes
    fail clock_tree: 4 changes: u_accumulate.sums_saturated[0]$_DFF_P_ (added), ...
    figures: cells_added=268 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=626

Fill enters none of the figures and not the placement keep. A later run
with the fill names under ``except`` failed with "3 frozen.except names that
match no change", so fill has no entry there and the configuration says
why. The four new flops are the only excepted changes. nets_rerouted (626)
is 22 above the 604 nets of the patch, which the router's neighbours account
for.

What failed on the way
----------------------

The first version of the script rippled the carry through 25 majority
gates (220 cells). On the router's extraction it missed setup at SS by
181.5 ps, at 34.5 ps a gate::

    u_accumulate.a3_from_a6/QN ... eco1_square_carry_26/Y (MAJx2) ...
    u_accumulate.sums_saturated[0]$_DFF_P_/D       -181.5   slack (VIOLATED)

The carry lookahead over groups of four bits replaced it (268 cells). The
next run met the new paths but took the 1.0 critical path from +67.7 ps to
+46.5 ps on the same extraction. The QN net of ``u_accumulate.a3_from_a6``
had gained two buffer inputs and a longer wire (3.7 fF to 8.9 fF, 79 ps to
109 ps). Each A3 control register now drives one small buffer placed beside
it, which then drives the new logic: the 1.0 path came back to +48.5 ps, and
the rest of the loss is spread over the adder's stages. Finally a net and a
cell with the same name stopped the sign-off command's netlist reader, and
the new nets got names of their own.

Timing before and after
-----------------------

Each mode in a session of its own, on the router's extraction with the
sign-off wire and via values (build/eco1/layout/reports/eco1_modes.rpt),
in ps:

=========================  =========  =========  =========  =========
Database                   func SS    func FF    shift SS   shift FF
=========================  =========  =========  =========  =========
1.0 final, setup           +67.7      +362.3     +5425.7    +5671.7
1.0 final, hold            +26.4      +7.1       +26.4      +7.1
ECO patch, setup           +48.5      +362.1     +5425.6    +5671.6
ECO patch, hold            +26.4      +7.1       +26.4      +7.1
ECO final, setup           +48.5      +362.1     +5425.6    +5671.6
ECO final, hold            +26.4      +7.1       +26.4      +7.1
=========================  =========  =========  =========  =========

The repair found nothing below the layout's margins (10 ps setup, 6 ps
hold), so the final database is the patched one with its do-not-touch marks
cleared. Sign-off's slack check on the ECO's layout, which extracts with its
own rules, gave +56.1 ps of setup at SS (+74.7 ps in 1.0) and +7.1 ps of
hold at FF, the same as 1.0.

Sign-off on the ECO's layout
----------------------------

A partial run (every check but lock, design, bench, coverage, mutants,
gatesim, power and IR, which wait for the bench patch) passed size,
structure, equivalence with the resynthesized patched RTL (6 of 6), rtl (54
of 35,845 compare points on random cycles), crossings, placement, macros,
grid, routing, DRC (36 of 176 windows), LVS, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions and rebuilt. The
floorplan and scan check on the ECO's DEF gave chain lengths of 714 on
fourteen clk chains and 713 on two, and the four own checks passed on the
ECO's layout.
