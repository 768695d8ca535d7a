Moberly-RMC integration notes
=============================

Moberly-RMC is delivered as one flat hard macro of 108.432 x 159.84 um. These
notes are for the team that places it in the encoder core. Ports, formats,
registers and the outcome of every conflict are in the interface
specification, and the function in the specification.

Hand-off set
------------

``make handoff`` builds the whole 1.0 set from a clean checkout into
build/handoff and writes ``manifest.txt`` beside it, with the size and
SHA-256 of each file and the commit that it was built from. ``make
handoff-1.0``, ``handoff-1.1`` and ``handoff-1.2`` build and time the set of
each release (build/handoff, build/handoff-1.1 and build/handoff-1.2), and
``make release`` builds all three before it runs the release sign-off. The
files below are those of 1.0; the later sets have the same form.

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - File
     - Made by
     - Contents
   * - ``moberly_rmc.gds``
     - ``make layout``
     - Final layout with the kit's cells as instances. The nine
       fakeregfile_128x64 macros are empty cells, since the kit ships no
       layout for them.
   * - ``moberly_rmc.lef``
     - ``make views``
     - Abstract, also committed in views/.
   * - ``moberly_rmc.v``
     - ``make layout``
     - Routed netlist without fill and tap cells.
   * - ``moberly_rmc_ss.spef``, ``moberly_rmc_ff.spef``
     - ``make views``
     - Extracted parasitics. The kit has one set of extraction rules, so the
       two files hold the same values.
   * - ``moberly_rmc_ss.lib``, ``moberly_rmc_ff.lib``
     - ``make views``
     - Timing views, each written in a session that loads its corner alone.
       Also committed in views/.
   * - ``moberly_rmc_func.sdc``, ``moberly_rmc_shift.sdc``
     - ``make handoff``
     - Constraints of each mode, readable without any other file.
   * - ``moberly_rmc_scan_chains.txt``
     - ``make place``
     - Scan chain order, one line a flop (chain, position, clock, instance).

The committed views in views/ are proven equal to the views of the signed-off
database by every whole sign-off run.

Constraints
-----------

The project's own SDC files take every port budget from the mean clock
arrival at the block's registers through SDC procedures of the sign-off tools,
which the chip team does not have. The hand-off SDC of each mode is written
from the routed database with those procedures resolved. Every port delay is a
number, and its ``-reference_pin`` is a literal register clock pin
(``g_lane[2].u_lane.l3_estimate[15]$_DFF_P_/CLK`` for ``clk``,
``u_config.held_wdata[7]$_DFFE_PP_/CLK`` for ``cfg_clk``). The timer takes
that pin's arrival at whatever corner it loads, so one file serves SS and FF.
The file starts with ``set_units -time ps -capacitance fF``.

A fresh OpenSTA session that reads only the hand-off netlist, SPEF and SDC
with the kit's Liberty gives these worst slacks (run 12, ``make
handoff-timing``), against the whole sign-off run:

======  ======  ===============  ===============
Mode    Corner  Setup ps         Hold ps
======  ======  ===============  ===============
func    SS      +67.8 (+74.7)    +26.5 (+25.2)
func    FF      +361.2 (+364.4)  +7.1 (+7.1)
======  ======  ===============  ===============

The setup difference at SS comes from the parasitics. The hand-off SPEF is
the router's extraction, which holds 11% more wire capacitance than the
extraction that sign-off makes from the same rules, so it is pessimistic.

In shift mode the kit's ICGx2 model must be changed before OpenSTA can time
it. With ``scan_en`` held at 1 the model's conditional falling-edge arc
switches off the plain clock arc, so no rising edge passes any clock gate
and 14,927 endpoints are left unconstrained (run 12). Sign-off times shift with the
condition removed from its copy of the model.

Clocks and resets
-----------------

``clk`` (800 MHz) enters at the middle of the west edge and ``cfg_clk``
(100 MHz) on the south edge. They are asynchronous. The insertion delay
below counts from the clock pin, with the BUFx4_ASAP7_75t_L port driver, to
every register and SRAM clock pin, on the routed netlist with its SPEF (run
13, ``make clock-insertion``). It is the same in both modes.

=========================  ======  =========  ==========  ==========
Sinks                      Corner  Least ps   Mean ps     Latest ps
=========================  ======  =========  ==========  ==========
``clk``, 11,418 flops      SS      227.8      261.2       294.5
``clk``, 11,418 flops      FF      132.4      153.2       173.8
``clk``, 18 SRAM pins      SS      118.6      141.2       169.1
``clk``, 18 SRAM pins      FF      70.5       85.9        98.8
``cfg_clk``, 78 flops      SS      76.8       86.0        95.7
``cfg_clk``, 78 flops      FF      45.6       50.9        56.7
=========================  ======  =========  ==========  ==========

The specification allows at most 350 ps at both corners in both modes. The
SRAMs are clocked ahead of their registers on purpose (at least 50 ps at
FF), which is internal and not seen at the ports.

The 289 ``clk`` registers that face a port spread over 19.7 ps at SS (6.9 ps
above and 12.8 ps below their mean of 264.3 ps) and 13.9 ps at FF. The 74
``cfg_clk`` port registers spread over 2.4 ps. Sign-off's port skew figure,
measured its own way, is 11.1 ps (run 14). For balancing with the binarizer
and the search lanes, use the mean arrival at the port registers, 264 ps at
SS and 156 ps at FF.

``rst_n`` and ``cfg_rst_n`` are asynchronous inputs, synchronized inside.
``rst_n`` must stay low for at least 16 ``clk`` and 3 ``cfg_clk`` cycles,
and ``cfg_rst_n`` for at least 4 ``cfg_clk`` cycles. After ``rst_n`` the
block clears its sums for 128 cycles and keeps ``bin_ready`` and
``init_ready`` low meanwhile. The timing views give the resets ordinary
setup arcs and leave out their maximum delay, so the top must constrain the
reset nets itself.

Port timing
-----------

Every budget counts from the mean clock arrival at the block's registers, so
the block's own tree is inside it. Inputs are timed with a
BUFx4_ASAP7_75t_L driver and outputs with a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - Ports
     - Clock
     - Outside the block
     - Edge
   * - ``bin_*``, ``init_*``
     - clk
     - 500 ps
     - west
   * - ``scale_*``
     - clk
     - 625 ps
     - north
   * - ``cfg_*``
     - cfg_clk
     - 4 ns
     - south
   * - ``scan_*``
     - clk (chain 16 on cfg_clk)
     - 40% of the period, 4 ns in shift
     - south

The ready outputs (``bin_ready``, ``init_ready``) and ``scale_valid`` come
from registers, and no input reaches an output through logic.

Inside the block, setup at SS has 74.7 ps of margin and hold at FF 7.1 ps
(run 14). Run 13 compared the Liberty views with flat timing of the routed
netlist at every port:

- Input hold constraints are 0.4 to 13.4 ps larger in the views, so the views
  never hide a hold miss at an input. The least flat hold margin at an input
  at FF is 8.5 ps (``scan_in[16]``), and 17.9 ps on ``bin_slot``.
- Input setup constraints are up to 2.1 ps smaller in the views, against a
  least flat setup margin of 168 ps.
- The latest clock-to-output is up to 3.1 ps later in the views.
- The earliest clock-to-output is up to 2.2 ps later in the views, so a top
  timed on the views sees output hold up to 2.2 ps better than flat timing.
  The least flat hold margin at an output at FF is 41.3 ps.

Producer rules
--------------

- A slice's context-init words must all be accepted before its first bin
  vector is offered. The block cannot tell an idle cycle inside an init
  stream from its end.
- A slot that ends a CU also ends an element, and the last bin of each lane
  before a picture-end marker ends an element.
- A lane in an init word's mask has ended its last element.

A producer that breaks one of these rules gets wrong scales, never a hang.

Scan
----

Every flop is a scan flop, and ``scan_en`` is the test enable of every scan
flop and clock gate. The chains are stitched by location, and each chain
inverts, since the kit's scan flops have only an inverted output. In shift
mode both clocks run at 10 ns.

=============  =========  ========  ==========================
Chains         Clock      Flops     Ports
=============  =========  ========  ==========================
0 to 9         clk        714 each  ``scan_in[i]`` to ``scan_out[i]``
10 to 15       clk        713 each  ``scan_in[i]`` to ``scan_out[i]``
16             cfg_clk    78        ``scan_in[16]`` to ``scan_out[16]``
=============  =========  ========  ==========================

The chain order is written by the scan stitch stage to
``build/layout/scan_chains.txt`` and is delivered as
``moberly_rmc_scan_chains.txt``.

Power
-----

The supply pins are on M9, ten full-height stripes for each net, 1.6 um
wide, from y = 2.151 to 157.689 um. Their left edges are at x = 6.96 +
10.8 k um for VDD and x = 4.36 + 10.8 k um for VSS (k = 0 to 9), so each
net has a pitch of 10.8 um. The block's own grid has M5 to M7 straps and an
M8 and M9 mesh. The LEF obstructs M1 to M9 over the whole block apart from
the pins, so no core wire or strap can pass over it. The core's M9 stripes
must run over the block at the pins' positions and widths and join the pins
on M9, since M8 below them is the block's own.

The static IR-drop limit is 2% per rail. With ideal supplies at its M9 pins
the block drops 1.02% on VDD and 1.10% on VSS (run 14), so the core's grid
must stay within the rest of whatever share of the chip's drop the block is
given. The analysis adds the 4 mW allowance of each SRAM to the macro's own
power from the workload, so each SRAM is taken at about 8.4 mW, and the
nine SRAMs draw about 76 of the block's 84 mW (run 14). All SRAM figures rest on the
macro's typical-only model and are estimates.

Release 1.1
-----------

Release 1.1 adds the SATURATION register at address 10 (interface
specification, section Registers) as an ECO on the routed release 1.0. The
ports, pins, outline, supply pins and clocks are those of 1.0, and no
crossing is added. ``make eco1-handoff`` builds the 1.1 set in the same form
into build/handoff-1.1, and ``views/1.1`` holds its committed LEF and
Liberty views. What changes for the chip team:

- Address 10 reads SATURATION and takes W1C writes. In 1.0 it reads 0 and
  ignores writes. Firmware that repeats a write lost to ``cfg_rst_n`` must
  read SATURATION again first (interface specification, section Resets).
- Four new scan flops join chains 10 to 13, one each, which grow from 713
  to 714 flops. Chains 0 to 9 keep 714 and chains 14 and
  15 keep 713. The 1.1 ``moberly_rmc_scan_chains.txt`` gives the order.
- The LEF is the same as 1.0's apart from its first line. The Liberty views
  are written again from the 1.1 layout, and their tables differ from 1.0's
  in index values and template order. No port, port register or clock pin
  was changed by the ECO.
- The port timing classes against flat timing are those of 1.0: inputs 0.5
  to 13.4 ps pessimistic for hold, outputs at most 2.2 ps optimistic for
  hold (run 16).
- In a fresh timer session the 1.1 set reads +48.9 ps of setup at SS and
  +7.1 ps of hold at FF in the functional mode (+67.8 and +7.1 in 1.0), on
  the router's extraction. Sign-off reads +56.1 ps at SS on its own
  extraction. The difference is the A3 path, inside the block.

========  ===========  ===========
Chains    1.0 flops    1.1 flops
========  ===========  ===========
0 to 9    714 each     714 each
10 to 13  713 each     714 each
14, 15    713 each     713 each
16        78           78
========  ===========  ===========

Release 1.2: the 900 MHz grade
------------------------------

Release 1.2 is release 1.1's function closed at 1.111 ns for encoder cores
that run at 900 MHz (specification, section 900 MHz grade). ``make
handoff-1.2`` builds its set in the same form into build/handoff-1.2, and
``views/1.2`` holds its committed LEF and Liberty views. ``make
handoff-1.0`` and ``make handoff-1.1`` build the sets of the earlier
releases (build/handoff and build/handoff-1.1).

What stays the same for the chip team:

- The die, the signal pins, their order and shapes, the M9 supply pins and
  the obstructions. The 1.2 LEF is byte for byte the 1.0 and 1.1 LEF, and
  the own LEF check compares size, pins, shapes, layers and obstructions
  with 1.1's.
- The registers, the function at the ports, every latency in cycles and the
  reset lengths. Firmware and testbenches of 1.1 serve unchanged.
- Scan: 17 chains, 16 on ``clk`` and one on ``cfg_clk``, with the lengths
  of 1.1. The flop order is new, so the 1.2 ``moberly_rmc_scan_chains.txt``
  must be used.
- No cell is SLVT, so the abstract has no SLVT implant.

What moved:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 1.1
     - 1.2
   * - ``clk`` period
     - 1,250 ps
     - 1,111 ps
   * - Budget outside, ``bin_*``, ``init_*`` and core scan ports
     - 500 ps
     - 445 ps
   * - Budget outside, ``scale_*``
     - 625 ps
     - 556 ps
   * - Setup at SS inside, sign-off
     - +56.1 ps
     - +52.9 ps
   * - Hold at FF inside, sign-off
     - +7.1 ps
     - +7.1 ps
   * - Clock insertion, SS and FF
     - 294.8, 174.0 ps
     - 277.1, 166.1 ps
   * - Power at TT, whole workload run (estimate)
     - 84.05 mW
     - 94.9 mW
   * - Power at TT, traffic window (estimate)
     -
     - 99.2 mW
   * - Leakage at SS, flow's timer (estimate)
     - 1.84 mW
     - 1.85 mW
   * - Static IR drop, VDD and VSS (estimate)
     - 1.02%, 1.10%
     - 1.15%, 1.23%

The grade's budgets are 40% and 50% of the period for neighbours of the same
grade. A neighbour that keeps the 800 MHz part's 500 and 625 ps can still be
joined: the grade's least port slack would then be +59.9 ps at
``scale_ready`` (run 21). The IR analysis takes each SRAM at 4.5 mW on top
of its Liberty power, the 4 mW of 1.1 scaled to the access rate.

The Liberty views are written again from the grade's layout, in a session
for each corner. Against flat timing of the routed netlist (``make
handoff-1.2`` compares them port by port):

- Input hold constraints are between 0.5 ps smaller and 2.9 ps larger in
  the views at FF, against a least flat hold margin of 8.4 ps at an input
  (``cfg_wdata[24]``). No view hides more than its port's flat margin.
- Input setup constraints are up to 0.8 ps smaller, against a least flat
  setup margin of 127.6 ps (``scale_ready``).
- The earliest clock-to-output is up to 0.8 ps later in the views, against
  a least flat hold margin of 45.6 ps at an output.

In a fresh timer session the 1.2 set reads +41.1 ps of setup at SS and
+7.5 ps of hold at FF in the functional mode, on the router's extraction.

Release 1.3: the low-power 900 MHz grade
----------------------------------------

Release 1.3 is release 1.2 with the clock of each SRAM port gated by that
port's enable (specification, section Low-power 900 MHz grade). ``make
handoff-1.3`` builds its set in the same form into build/handoff-1.3, and
``views/1.3`` holds its committed LEF and Liberty views. doc/layout_1_3.png
shows the routed layout (``make grade900lp-picture``). The figures below are
those of run 25 and its hand-off set.

Nothing changes at the pins:

- The die, the signal pins, their order and shapes, the M9 supply pins and
  the obstructions. The 1.3 LEF is byte for byte the 1.1 and 1.2 LEF, and
  the own LEF check compares size, pins, shapes, layers and obstructions
  with 1.1's. No cell is SLVT.
- The clock period, the port budgets, the registers, the function at the
  ports, every latency in cycles and the reset lengths are 1.2's. Firmware
  and testbenches of 1.2 serve unchanged.
- Scan: 17 chains, 16 on ``clk`` and one on ``cfg_clk``, with the lengths of
  1.2. The flop order is new, so the 1.3 ``moberly_rmc_scan_chains.txt``
  must be used.

The gates inside the SRAM clocking:

- Each of the nine SRAMs has a clock gate on ``rclk``, enabled by the read
  enable, and one on ``wclk``, enabled by the write enable: 18 ICGx8DC cells
  beside the macros' clock pins, on the root or the register trunk net of
  ``clk``. The macro pins still lead the flops that drive them by at least
  50 ps at FF (63.9 ps, run 25), and the insertion delay stays under 350 ps
  (331.8 ps at SS on registers, 188.5 ps on the SRAM pins).
- The gates' test enable is ``scan_en``. In the shift mode the top holds
  ``scan_en`` high, and both gates of every SRAM pass the clock. OpenSTA
  passes no rising edge through a kit clock gate whose test enable is held
  high, so a fresh timer session of the 1.3 set leaves the SRAM pins
  untimed in the shift mode, as it already did for the register gates
  (15,215 unconstrained endpoints against 14,927 in 1.2). Sign-off times
  them.
- The SRAM contents after a scan shift are undefined, as in 1.2: the chains
  carry arbitrary values through the registers that drive the SRAM enables
  and addresses while both SRAM clocks run. A picture after a test starts
  with the init burst, as after reset.

Power against 1.2, at TT with 4.5 mW added for each SRAM (estimates on the
SRAM's typical-only model, whose saving rests on its clock pin energy):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.2
     - 1.3
     - Runs
   * - Block, traffic window 1,000 to 23,000 ns
     - 99.2 mW
     - 74.3 mW
     - 23, 25
   * - SRAMs, traffic window
     - 85.3 mW
     - 61.0 mW
     - 23, 25
   * - Static IR drop, VDD and VSS, traffic window
     - 1.15%, 1.23%
     - 0.87%, 0.87%
     - 23, 25

The whole workload run, most of which is the register readout of the sums,
is given in runs/25_grade900lp_signoff.rst with each group.

The Liberty views are written again from the grade's layout, in a session
for each corner. Against flat timing of the routed netlist (``make
handoff-1.3`` compares them port by port), no view hides more than its
port's flat margin:

- Input hold constraints are between 1.09 ps smaller (``scan_en``, which
  has no flat hold check in the functional mode) and 3.21 ps larger in the
  views at FF, against a least flat hold margin of 8.1 ps at an input
  (``cfg_wdata[29]``).
- Input setup constraints are up to 0.70 ps smaller, against a least flat
  setup margin of 87.9 ps at SS (``scan_en``).
- The earliest clock-to-output is up to 0.73 ps later in the views, against
  a least flat hold margin of 42.0 ps at an output (``cfg_rdata[7]``).

In a fresh timer session the 1.3 set reads +31.5 ps of setup at SS and
+7.5 ps of hold at FF in the functional mode, on the router's extraction.

Release 1.4: the spare-cell base
--------------------------------

Release 1.4 is release 1.3 laid out again with 45 islands of spare cells
(specification, section Spare-cell base), so that a fault found after
tape-out can be fixed by changing metal and vias only. ``make handoff-1.4``
builds its set in the same form into build/handoff-1.4, with one more file,
and ``views/1.4`` holds its committed LEF and Liberty views.
doc/layout_1_4.png shows the routed layout (``make spares-picture``). The
figures below are those of runs 27 and 28 and of the set.

Nothing changes at the pins or in the abstract:

- The die, the signal pins, their order and shapes, the M9 supply pins and
  the obstructions are 1.3's. The 1.4 LEF is byte for byte the 1.1, 1.2 and
  1.3 LEF. No cell is SLVT.
- The clock period, the port budgets, the registers, the function, every
  latency and the reset lengths are 1.3's. The 17 scan chains hold the same
  flops in the same order as in 1.3; the 1.4 ``moberly_rmc_scan_chains.txt``
  is byte for byte 1.3's.
- In a fresh timer session the set reads +46.9 ps of setup at SS and
  +7.4 ps of hold at FF in the functional mode. No Liberty view is
  optimistic beyond its port's flat margin.

The spare cells:

- Each island holds two NAND2xp5, two NOR2xp33, two INVx1, one each of
  AOI21xp5, OAI21xp5, AO22x1, XOR2xp5 and BUFx2, two SDFHx1 scan flops, and
  a TIELOx1 and a TIEHIx1, all LVT, in one row of 5.994 um. 40 islands lie
  on a 5 by 8 grid over the standard-cell area, and five at the spine, in
  each end strip and in each channel between stacked SRAMs. Every logic
  cell is within 15.6 um (Manhattan) of an island.
- ``moberly_rmc_spare_cells.txt`` lists each spare and tie: instance, cell,
  island, origin in um from the die's lower left corner, orientation and
  clock. Instances are named ``spare_<row>_<column>_<cell><n>``; grid rows
  count from the south and columns from the west, and the five spine islands
  have the column ``spine``.
- Every spare input is tied low to its island's TIELO, TIEHI is free for a
  fix that needs a constant one, and outputs are open. The spare flops'
  D, SI and SE are tied low, and their clock pins are on the ``clk`` tree
  (86) or, in the four islands nearest the register port, on ``cfg_clk``
  (4). No spare flop is on a scan chain.
- A metal-only fix removes the fixed placement and dont_touch of the spares
  it uses (the combinational spares, the ties and the tie nets carry
  dont_touch), disconnects their inputs from the tie net, connects them to
  the nets of the fix, and reroutes only the changed nets. A fix that needs
  a register takes a spare flop already on its clock, so the clock tree is
  not edited. Every spare keeps its place from the spare stage to the final
  database, which the project's census checks.

Power against 1.3, at TT in the traffic window, with 4.5 mW added for each
SRAM (estimates on the SRAM's typical-only model):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.3
     - 1.4
     - Runs
   * - Block, traffic window
     - 74.26 mW
     - 74.59 mW
     - 26, 28
   * - SRAMs, traffic window
     - 61.02 mW
     - 61.03 mW
     - 26, 28
   * - Clock tree
     - 3.83 mW
     - 3.98 mW
     - 26, 28
   * - Static IR drop, VDD and VSS
     - 0.87%, 0.87%
     - 1.60%, 1.53%
     - 26, 28

The spare flops' clock pins and the tree buffers that drive them cost most
of the 0.33 mW. The IR drop's worst point moved to the register trunk
buffer, which the tree placed beside the east SRAM column in this layout.

Release 1.5: stall counters restart on a read
---------------------------------------------

Release 1.5 is a metal-only ECO of release 1.4: STALL_QUEUE, STALL_REFIT
and STALL_EGRESS restart at the edge that takes a read or a write of them
(interface specification, section Registers). It is made on 1.4's routed
layout by reconnecting 19 of its spare cells and existing pins, and only
M1 to M4 and V1 to V3 differ from 1.4, so a wafer held at 1.4's base layers
can take it. ``make handoff-1.5`` builds its set into build/handoff-1.5, and
``views/1.5`` holds its committed LEF and Liberty views. doc/layout_1_5_eco.png
shows the ECO's nets beside the spares they use (``make eco2-picture``). The
figures below are those of runs 31 and 32 and of the set.

Nothing changes at the pins or in the abstract:

- The die, the signal and supply pins, their order and shapes and the
  obstructions are 1.4's, and so is every placed cell, fill included. The
  LEF matches 1.1's pin for pin and shape for shape (``make check-lef``); it
  lists the two supply pins ahead of the signal pins, where 1.4's lists them
  last, because the ECO's layout is read back from a DEF.
- The clock period, the port budgets, every latency, the reset lengths and
  every register other than the three counters are 1.4's. The 17 scan
  chains and ``moberly_rmc_scan_chains.txt`` are 1.4's.
- In a fresh timer session the set reads +46.9 ps of setup at SS and
  +7.4 ps of hold at FF in the functional mode, as 1.4 does.

For firmware:

- A read of a counter returns the count held before the edge that takes it,
  and the counter restarts with the cause of that cycle. Successive reads
  therefore add up to every cycle with the cause set, and a sample is one
  read. A clearing write after each read, as up to 1.4, now loses the
  cycles between the read and the write, since a write restarts the
  counter too. Firmware that serves both 1.4 and 1.5 should read the
  release's counters without writing them and keep the differences itself
  for 1.4.
- A register port reset between a counter read's take and its acknowledge
  loses that read's count. The master cannot read it again.

The set has three more files:

- ``moberly_rmc_spares_used.txt``: the 19 spares of the ECO (instance, cell,
  island and use). Seven in island 2_4 form take and the address decode,
  four in each of islands 3_3, 2_3 and 2_2 the restart and bit 0 of the
  queue, refit and egress counters. No tie is used.
- ``moberly_rmc_spares_left.txt``: the 656 spares and ties that remain, in
  the form of ``moberly_rmc_spare_cells.txt``, which lists all 675 as in 1.4.
- ``moberly_rmc_masks.txt``: the base's and the ECO's GDS compared layer by
  layer. M2, V1, V2, M3, V3 and M4 differ; every other layer, M1 included,
  is 1.4's.

Release 2.0: the compact derivative
-----------------------------------

Release 2.0 is release 1.5's function on a die 10% smaller, 101.52 x
153.36 um (15,569.1 um2) against 108.432 x 159.84 um (specification, section
Compact derivative (release 2.0)). It is synthesized afresh and laid out
anew, so it is not a drop-in for 1.0 to 1.5: the abstract, the pin
positions and the supply pins change. ``make handoff-2.0`` builds its set
into build/handoff-2.0, and ``views/2.0`` holds its committed LEF and
Liberty views. doc/layout_2_0.png shows the routed layout (``make
compact-picture``). The figures below are those of sign-off run 37, of the
project's checks on the same layout (``make compact-checks``) and of the
set.

What stays 1.5's:

- The ports, the registers, the function at the ports, every latency in
  cycles and the reset lengths, with the stall counters restarting on a
  read or a write as in 1.5. Firmware and testbenches of 1.5 serve
  unchanged.
- The clock period (1,111 ps), the port budgets (445 ps for ``bin_*``,
  ``init_*`` and the core scan ports, 556 ps for ``scale_*``, 4 ns for
  ``cfg_*``) and the driver and load they are timed with.
- The pin sides and the order of the pins along each edge: 223 on the
  west edge on M4, 21 on the north edge and 108 on the south edge on M5,
  none on the east edge. The pin shapes are 1.5's, and so is the pitch of
  0.192 um inside a group.

Pin positions
~~~~~~~~~~~~~

Every group moved towards the die's lower left corner, by 0.8 to 5.7 um.
Positions are pin centres along the edge, in um from the lower left
corner. A lane's group holds its 36 ``bin_slot`` bits and its
``bin_lane_valid`` bit.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Pins
     - Edge
     - 1.5 (108.432 x 159.84)
     - 2.0 (101.52 x 153.36)
   * - Lane 3 group (37)
     - west
     - 18.156 to 25.068
     - 17.340 to 24.252
   * - Lane 2 group (37)
     - west
     - 57.036 to 63.948
     - 54.588 to 61.500
   * - ``bin_picture_end``, ``bin_ready``, ``bin_valid``
     - west
     - 79.164 to 79.548
     - 75.900 to 76.284
   * - ``rst_n``
     - west
     - 79.740
     - 76.476
   * - ``clk``
     - west
     - 79.932
     - 76.668
   * - Init group (70)
     - west
     - 80.124 to 93.372
     - 76.860 to 90.108
   * - Lane 1 group (37)
     - west
     - 95.916 to 102.828
     - 91.836 to 98.748
   * - Lane 0 group (37)
     - west
     - 134.796 to 141.708
     - 129.132 to 136.044
   * - Scale group (21)
     - north
     - 83.532 to 87.372
     - 78.780 to 82.620
   * - Scan group (35)
     - south
     - 50.940 to 57.468
     - 47.484 to 54.012
   * - Register port group with ``cfg_clk`` and ``cfg_rst_n`` (73)
     - south
     - 78.540 to 92.364
     - 73.788 to 87.612

The floorplan check holds the order along each edge to 1.5's committed
abstract (``make compact-check-floorplan``). The LEF check against 1.1's
abstract (``make check-lef``) does not apply to 2.0, since its size, pins
and supply pins differ from 1.1's by design.

Abstract and SLVT
~~~~~~~~~~~~~~~~~

The final netlist keeps three SLVT cells (two AND5x1 and one AO32x2), which
power recovery could not return to LVT without going below its setup
margin (run 36). The SLVT share is 0.01% of the placed cells, against the
28% of the specification. Because the abstract obstructs every layer that
the block uses over the whole die, the 2.0 LEF carries SLVTN and SLVTP
obstructions beside LVTN and LVTP, where the 1.x abstracts have LVTN and
LVTP only. A chip flow that takes the implant layers of a block's abstract
as its Vt use, or that allows LVT blocks only, will therefore see 2.0 as an
SLVT block. The three cells stand inside the core, at x = 79 to 86 um.

Hand-off set
~~~~~~~~~~~~

The set has the eleven files of 1.4: the files of 1.0 with the spare list
``moberly_rmc_spare_cells.txt``. 2.0 carries 1.4's 45 islands of spare
cells in the same form (675 spares and ties), placed anew on the smaller
core. Every logic cell is within 14.96 um of an island. The scan chains
hold 11,497 flops, three fewer than 1.5, because the three clear registers
that 1.5 keeps as unread logic are not synthesized. Chains 0 to 10 hold 714
flops, chains 11 to 15 hold 713 and chain 16 (``cfg_clk``) holds 78, so the
2.0 ``moberly_rmc_scan_chains.txt`` must be used.

The hand-off SDC takes its port budgets from new reference pins,
``u_ingress.slot_data[103]$_DFFE_PP_/CLK`` for ``clk`` and
``u_config.held_write$_DFFE_PP_/CLK`` for ``cfg_clk``.

In a fresh timer session (``make handoff-2.0``), on the router's
extraction:

======  ======  ==========  =======  ==========================
Mode    Corner  Setup ps    Hold ps  Unconstrained endpoints
======  ======  ==========  =======  ==========================
func    SS      +12.3       +9.9     3
func    FF      +294.1      +6.2     3
shift   SS      +8,983.2    +25.7    15,119
shift   FF      +9,447.8    +8.5     15,119
======  ======  ==========  =======  ==========================

Sign-off reads +23.6 ps of setup at SS and +4.8 ps of hold at FF on its own
extraction (run 37). The shift mode leaves the sinks of every clock gate
untimed in a fresh session for the reason given under release 1.3, and
sign-off times them.

The Liberty views are written again from the 2.0 layout, in a session for
each corner. Against flat timing of the routed netlist (``make
handoff-2.0`` compares them port by port), no view hides more than its
port's flat margin:

- Input hold constraints are between 0.33 ps smaller (``scan_en``, which
  has no flat hold check in the functional mode) and 3.31 ps larger in the
  views at FF, against a least flat hold margin of 5.66 ps at an input
  (``scan_in[6]``).
- Input setup constraints are up to 1.04 ps smaller, against a least flat
  setup margin of 96.7 ps at SS (``scan_en``).
- The latest clock-to-output is up to 1.50 ps later in the views.
- The earliest clock-to-output is up to 0.84 ps later in the views at FF,
  against a least flat hold margin of 41.4 ps at an output
  (``cfg_rdata[1]``).

Clocks
~~~~~~

The clock tree is new. Its root and register trunk buffers stand side by
side near the register centroid, with three SRAM clock gates on the root
net and six on the trunk net, as in 1.4. The project's clock check on the
routed layout gives these insertion delays, the same in both modes:

==========================  ==========  ==========
Sinks                       SS, ps      FF, ps
==========================  ==========  ==========
``clk``, 11,505 flops       338.8       207.1
``clk``, 18 SRAM pins       194.5       120.2
``cfg_clk``, 82 flops       85.2        51.3
==========================  ==========  ==========

The latest flop is 11.2 ps under the 350 ps limit at SS, and the SRAM pins
lead their flops by at least 66.8 ps at FF. The 292 ``clk`` port registers
have a mean arrival of 293.7 ps at SS and 177.5 ps at FF, and the 74
``cfg_clk`` port registers 76.8 and 45.2 ps. Sign-off's port skew is
16.4 ps at SS (run 37). For balancing with the binarizer and the search
lanes, use the mean arrival at the port registers, 294 ps at SS and 178 ps
at FF, against 1.0's 264 and 156 ps.

Power grid
~~~~~~~~~~

The supply pins are on M9 as before, but there are nine full-height stripes
for each net instead of ten, 1.6 um wide, from y = 2.151 to 151.209 um.
Their left edges are at x = 5.664 + 10.8 k um for VDD and x = 3.064 + 10.8 k
um for VSS (k = 0 to 8), so the pitch stays 10.8 um and the stripes sit
1.296 um further west, relative to the die, than in 1.x. The core's M9
stripes must be placed again over the block at these positions. The LEF
still obstructs M1 to M9 over the whole block apart from the pins.

The grid inside is 1.x's, with one more M5 pair at a row end beside the
east SRAM column. With ideal supplies at its M9 pins the block drops 0.72%
on VDD and 0.80% on VSS (run 37, worst at the sums SRAM and at one of lane
0's SRAMs), against 1.60% and 1.53% in 1.4 and 1.5. The analysis adds 4.5 mW
to each SRAM, and the figures are estimates on the SRAM's typical-only
model. The core's grid must stay within the rest of whatever share of the
chip's drop the block is given.

Release 2.1: the 1 GHz grade of 2.0
-----------------------------------

Release 2.1 is release 2.0's function closed at 1.000 ns for encoder cores
that run at 1 GHz (specification, section 1 GHz grade of the compact
derivative (release 2.1)). It is a drop-in for 2.0, so a chip floorplan
built around 2.0 takes 2.1 unchanged. Like 2.0, it is not a drop-in for 1.0
to 1.5. ``make handoff-2.1`` builds its set into build/handoff-2.1, and
``views/2.1`` holds its committed LEF and Liberty views.
doc/layout_2_1.png shows the routed layout of run 42 (``make
fast-picture``). The figures below are those of sign-off run 43, of the
project's checks on the same layout (``make fast-checks``, run 42) and of the
set.

What stays 2.0's:

- The abstract. The die, the signal pins with their positions, order and
  shapes, the M9 supply pins and the obstructions are those of section
  Release 2.0. The own LEF check finds the same 354 pins, 370 pin shapes and
  13 obstruction shapes as in views/2.0, and the committed 2.1 LEF is byte
  for byte 2.0's.
- The registers, the function at the ports, every latency in cycles and the
  reset lengths. Firmware and testbenches of 2.0 serve unchanged.
- The register port budget of 4 ns and the driver and load that the ports
  are timed with.
- The power grid inside the block, with the row-end pair beside the east
  SRAM column.

What moved:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 2.0
     - 2.1
   * - ``clk`` period
     - 1,111 ps
     - 1,000 ps
   * - Budget outside, ``bin_*``, ``init_*`` and core scan ports
     - 445 ps
     - 400 ps
   * - Budget outside, ``scale_*``
     - 556 ps
     - 500 ps
   * - Setup at SS inside, sign-off
     - +23.6 ps
     - +17.1 ps
   * - Hold at FF and SS inside, sign-off
     - +4.8, +9.9 ps
     - +7.2, +24.9 ps
   * - Clock insertion, SS and FF
     - 338.8, 207.1 ps
     - 335.1, 204.4 ps
   * - Least SRAM lead at FF
     - 66.8 ps
     - 61.8 ps
   * - Port register skew at SS, sign-off
     - 16.4 ps
     - 18.0 ps
   * - Power at TT, traffic window (estimate)
     - 74.67 mW
     - 82.84 mW
   * - SRAM power at TT, traffic window (estimate)
     - 61.01 mW
     - 67.69 mW
   * - Static IR drop, VDD and VSS (estimate)
     - 0.72%, 0.80%
     - 0.80%, 0.88%
   * - SLVT cells
     - 3
     - 9

The grade's budgets are 40% and 50% of the period for neighbours of the same
grade. The IR analysis takes each SRAM at 5.0 mW on top of its Liberty
power, the 4 mW of 1.0 scaled to the access rate. The power window holds
the cycles of 2.0's window at the shorter period, so 2.1's power is 10.9%
over 2.0's for 0.8% more energy per cycle (run 43).

Abstract and SLVT
~~~~~~~~~~~~~~~~~

The final netlist keeps nine SLVT cells, 0.02% of the 42,910 placed cells,
against the 28% of the specification (run 42). Flops, clock gates and clock
buffers are all LVT. The 2.0 abstract already carries SLVTN and SLVTP
obstructions over the whole die, so the SLVT cells need no change to the
LEF. A chip flow that takes the implant layers of an abstract as its Vt use
sees 2.1 as an SLVT block, as it sees 2.0.

Hand-off set
~~~~~~~~~~~~

The set has the eleven files of 2.0. The scan chains have 2.0's lengths
(chains 0 to 10 hold 714 flops, chains 11 to 15 hold 713 and chain 16 on
``cfg_clk`` holds 78), but the flop order is new. The netlist is new as
well, so every instance name in the set belongs to 2.1. 2.1's own
``moberly_rmc_scan_chains.txt`` and ``moberly_rmc_spare_cells.txt`` in
build/handoff-2.1 must be used for test and for any later ECO. The spare
list holds 1.4's 45 islands (675 spares and ties), and every logic cell is
within 14.96 um of an island (census, run 42). In the sets built by ``make
handoff-2.0`` and ``make handoff-2.1`` the two spare lists are equal.

The hand-off SDC takes its port budgets from new reference pins,
``g_lane[2].u_lane.l3_word[41]$_DFFE_PP_/CLK`` for ``clk`` and
``u_config.held_address[2]$_DFFE_PP_/CLK`` for ``cfg_clk``.

In a fresh timer session (``make handoff-2.1``), on the router's
extraction:

======  ======  ==========  =======  ==========================
Mode    Corner  Setup ps    Hold ps  Unconstrained endpoints
======  ======  ==========  =======  ==========================
func    SS      +10.6       +25.0    3
func    FF      +247.6      +7.7     3
shift   SS      +9,090.8    +28.0    15,119
shift   FF      +9,495.2    +9.8     15,119
======  ======  ==========  =======  ==========================

Sign-off reads +17.1 ps of setup at SS and +7.2 ps of hold at FF on its own
extraction (run 43). As in 2.0, the shift mode leaves the sinks of every
clock gate untimed in a fresh session, and sign-off times them.

The Liberty views are written again from the 2.1 layout, in a session for
each corner. Against flat timing of the routed netlist (``make
handoff-2.1`` compares them port by port), no view is optimistic beyond its
port's flat margin, and four ports have no check on either side, as in 2.0:

- Input hold constraints are between 0.17 and 3.68 ps larger in the views at
  FF, against a least flat hold margin of 7.1 ps at an input
  (``bin_slot[63]``).
- Input setup constraints are up to 1.06 ps smaller, against a least flat
  setup margin of 66.6 ps at SS (``scan_en``).
- The latest clock-to-output is up to 1.48 ps later in the views.
- The earliest clock-to-output is up to 0.77 ps later in the views at FF,
  against a least flat hold margin of 41.3 ps at an output
  (``cfg_rdata[3]``).

Clocks
~~~~~~

The root and register trunk buffers stand at 2.0's places, with 2.0's split
of three SRAM clock gates on the root net and six on the trunk net. The
project's clock check on the routed layout gives these insertion delays,
the same in both modes (run 42):

==========================  ==========  ==========
Sinks                       SS, ps      FF, ps
==========================  ==========  ==========
``clk``, 11,505 flops       335.1       204.4
``clk``, 18 SRAM pins       196.1       122.2
``cfg_clk``, 82 flops       96.4        56.2
==========================  ==========  ==========

The latest flop is 14.9 ps under the 350 ps limit at SS, and the SRAM pins
lead their flops by at least 61.8 ps at FF. The 291 ``clk`` port registers
have a mean arrival of 279.3 ps at SS and 167.9 ps at FF, and the 74
``cfg_clk`` port registers 86.1 and 50.8 ps. Sign-off's port skew is
18.0 ps at SS (run 43). For balancing with the binarizer and the search
lanes, use the mean arrival at the port registers, 279 ps at SS and 168 ps
at FF, against 2.0's 294 and 178 ps.

Power grid
~~~~~~~~~~

The supply pins and the grid are 2.0's. With ideal supplies at its M9 pins
the block drops 0.80% on VDD (at the sums SRAM) and 0.88% on VSS (at lane
0's high SRAM) in run 43. The analysis adds 5.0 mW to each SRAM, and the
figures are estimates on the SRAM's typical-only model.

Release 2.2: marker admission
-----------------------------

Release 2.2 is release 2.1 with one change at the pins, made as an ECO on
2.1's routed layout (specification, section Marker admission (release
2.2)). It is a drop-in for 2.1, and so for 2.0: the die, the signal and
supply pins with their positions, order and shapes, the obstructions, the
power grid, the registers and the port budgets are 2.1's, and the own LEF
check finds views/2.2's abstract equal to views/2.1's (354 pins, 370 pin
shapes, 13 obstruction shapes). ``make handoff-2.2`` builds its set into
build/handoff-2.2, and ``views/2.2`` holds its committed LEF and Liberty
views. doc/layout_2_2_eco.png shows the four new cells (magenta) and the
nets that they join (yellow) on the routed layout, at the west edge beside
the ``bin_ready`` register (``make eco3-picture``).

What changes at the pins:

- After the transfer of a marker vector at edge T, ``bin_ready`` is low
  after edge T and stays low until that picture's refit pass has ended.
  With ``scale_ready`` held high the next vector is taken three edges after
  the picture's last scale at the earliest. A producer now sees
  ``bin_ready`` low from the marker's transfer, where 2.1 kept it high for
  about seven more cycles.
- Every picture's last scale then leaves within 1,200 cycles of its marker
  at any spacing of markers.
- A producer that follows a marker with vectors at once waits up to seven
  cycles longer for the picture after it, because those vectors now enter
  the lanes after the window. The sustained workload, with an init stream
  after every marker, keeps 0.9706 bins per lane-cycle.

``bin_ready`` is still a register with no path from an input. Its next
value now also depends on ``bin_valid`` and ``bin_picture_end`` at the
marker's transfer, inside the existing input budget: the new path into the
register has +99.0 ps of setup at SS on the flow's extraction (run 46).

Releases 1.0 to 2.1 can miss the 1,200 cycles with marker vectors close
together (release notes, Known limits). A chip that keeps them keeps the
bound by transferring at least seven other vectors between two marker
vectors, for example the init stream of the next slice.

The hand-off set has 2.1's eleven files. The netlist is 2.1's with the four
cells ``eco3_no_marker_l0_l3``, ``eco3_no_marker_l4_l6``,
``eco3_no_marker_transfer`` and ``eco3_ready_next``, and the scan chains and
spare list are 2.1's, since no flop was added and no spare used. The SDC,
clock tree, insertion delays and port register arrivals are 2.1's: the
clock check gives 335.1 and 204.4 ps at SS and FF and a least SRAM lead of
61.8 ps at FF, and sign-off gives 18.0 ps of port skew (run 46).

In a fresh timer session (``make handoff-2.2``), on the router's extraction
(run 47):

======  ======  ==========  =======  ==========================
Mode    Corner  Setup ps    Hold ps  Unconstrained endpoints
======  ======  ==========  =======  ==========================
func    SS      +10.6       +25.0    3
func    FF      +245.4      +7.7     3
shift   SS      +9,090.8    +28.0    15,119
shift   FF      +9,495.2    +9.8     15,119
======  ======  ==========  =======  ==========================

The Liberty views are written again from the ECO's layout. Against flat
timing of the routed netlist no view is optimistic beyond its port's flat
margin. The least flat margins of the two inputs that the ECO joins are
98.9 ps of setup at SS and 19.1 ps of hold at FF (``bin_valid``), where the
views' constraints differ by at most 6.2 ps.

Release 2.3: reset entry
------------------------

Release 2.3 is release 2.2 with one change at the pins, made as an ECO on
2.2's routed layout (specification, section Reset entry (release 2.3)). It
is a drop-in for 2.2, and so for 2.1 and 2.0: the die, the signal and supply
pins with their positions, order and shapes, the obstructions, the power
grid, the registers and the port budgets are 2.2's, and the own LEF check
finds views/2.3's abstract equal to views/2.2's (354 pins, 370 pin shapes,
13 obstruction shapes). ``make handoff-2.3`` builds its set into
build/handoff-2.3, and ``views/2.3`` holds its committed LEF and Liberty
views. doc/layout_2_3_eco.png shows the six new cells (magenta) and the
nets of 2.2 that they join (yellow) on the routed layout (``make
eco4-picture``).

What changes at the pins:

- With ``rst_n`` falling between ``clk`` edges N and N + 1, ``bin_ready``,
  ``init_ready`` and ``scale_valid`` are low after edge N + 2, where 2.2
  kept them high until N + 3. No vector, init word or scale is transferred
  from N + 3 until the port's ready or ``scale_valid`` rises again, and an
  item held on offer through the reset is taken at the first ready after
  the clear pass. When the synchronizer takes a third edge, this happens
  one edge later.
- What was transferred at N + 2 or earlier is cleared with the rest, as
  before. The release edges are 2.2's: the offered port's ready rises at the
  133rd ``clk`` edge after ``rst_n`` rises, or the 134th.
- ``clk`` must have a low phase of at least 350 ps and a high phase of at
  least 163 ps at the block's pin at SS, since the synchronizer's new stage
  samples on the falling edge (flow's extraction, run 48). The hand-off SDC
  and the Liberty views time ``clk`` with a 50% waveform, so a chip whose
  ``clk`` has another duty cycle checks these two figures itself.

Releases 1.0 to 2.2 take one more transfer at the edge at which the core
clears, which the reset drops (release notes, Known limits).

The hand-off set has 2.2's eleven files. The netlist is 2.2's with the six
cells ``u_core_reset_sync.g_early.middle_stage$_DFF_N_`` (a falling-edge
scan flop), ``eco4_middle_stage_tie``, ``eco4_second_stage_next``,
``eco4_bin_ready_next``, ``eco4_init_ready_next`` and
``eco4_scale_valid_next``. The scan chain list is 2.2's: the new flop sits
in chain 7 as a lock-up stage between ``u_core_reset_sync.first_stage`` and
the next flop, adds no shift edge and no inversion, and takes its chain bit
on its data input with its scan pins tied low. The spare list is 2.2's,
since no spare was used. The SDC and port register arrivals are 2.2's, and
the clock tree is 2.2's with the new flop on the first flop's leaf: the
clock check gives 335.1 and 204.4 ps at SS and FF and a least SRAM lead of
61.8 ps at FF, and sign-off gives 18.0 ps of port skew (run 48).

In a fresh timer session (``make handoff-2.3``), on the router's extraction
(run 49):

======  ======  ==========  =======  ==========================
Mode    Corner  Setup ps    Hold ps  Unconstrained endpoints
======  ======  ==========  =======  ==========================
func    SS      +10.6       +25.0    3
func    FF      +247.2      +7.7     3
shift   SS      +4,658.3    +28.0    15,119
shift   FF      +4,784.7    +9.8     15,119
======  ======  ==========  =======  ==========================

Shift setup falls from 2.2's +9,090.8 ps at SS because the lock-up stage
takes its chain bit at the falling edge, half a 10 ns shift cycle after the
first flop. The Liberty views are written again from the ECO's layout, and
against flat timing of the routed netlist no view is optimistic beyond its
port's flat margin.
