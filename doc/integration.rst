Moberly-RMC integration notes
=============================

Moberly-RMC is delivered as one flat hard macro. These notes are for the team
that places it in the encoder core. Ports, formats and registers are in the
interface specification, and the function in the specification.

Views
-----

``make layout views`` builds everything from a clean checkout into build/.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Where it is built
   * - GDS
     - ``build/layout/final.gds``, the kit's cells as instances; the nine
       fakeregfile_128x64 macros are black boxes, as the kit ships no layout
       for them
   * - LEF abstract
     - ``build/views/moberly_rmc.lef``
   * - Liberty, SS and FF
     - ``build/views/``, one file per corner, each written in a session of
       its own from the constraints without the input driver lines
   * - Netlist
     - ``build/layout/final.v``
   * - SPEF
     - ``build/layout/final.spef``
   * - Constraints
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``, with
       ``constraints/boundary.sdc`` (drivers, loads and derates)

Clocks and resets
-----------------

- ``clk`` (800 MHz) and ``cfg_clk`` (100 MHz) are asynchronous. Both enter on
  their own pins: ``clk`` at the middle of the west edge, ``cfg_clk`` on the
  south edge.
- The insertion delay of ``clk`` is held to 350 ps at SS and FF in both
  modes, to balance with the binarizer and the search lanes, which share
  single-cycle paths with the block. The context SRAMs are clocked ahead of
  their registers by design (at least 50 ps at FF), which is internal and
  not seen at the ports.
- ``rst_n`` and ``cfg_rst_n`` are asynchronous inputs, synchronized inside.
  ``rst_n`` must stay low for at least 16 ``clk`` and 3 ``cfg_clk`` cycles,
  ``cfg_rst_n`` for at least 4 ``cfg_clk`` cycles. After ``rst_n`` the block
  clears its sums for 128 cycles and keeps ``bin_ready`` and ``init_ready``
  low meanwhile.

Port timing
-----------

Every budget counts from the mean clock arrival at the block's registers, so
the block's own tree is inside it.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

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
from registers, and no input reaches an output through logic. Inputs are
timed with a BUFx4_ASAP7_75t_L driver and outputs with a 5 fF load.

Inside the block, hold at FF has 7.1 ps of margin and setup at SS 74.7 ps
(run 09). A chip-level timing run that reads the Liberty views in place of
the netlist can see hold a few picoseconds better than flat timing does, so
hold at the block's edges should be judged on the netlist with its SPEF.

Producer rules
--------------

- A slice's context-init words must all be accepted before its first bin
  vector is offered. The block cannot tell an idle cycle inside an init
  stream from its end.
- A slot that ends a CU also ends an element, and the last bin of each lane
  before a picture-end marker ends an element.

A producer that breaks either rule gets wrong scales, never a hang.

Scan
----

17 chains: chains 0 to 15 on ``clk``, chain 16 on ``cfg_clk``, stitched by
location, each chain inverting (the scan flops have only an inverted output).
``scan_en`` is the test enable of every scan flop and clock gate. In shift
mode both clocks run at 10 ns. The chain order is written to
``build/layout/scan_chains.txt``.

Power
-----

Supply pins (VDD, VSS) are ten full-height M9 stripes each. Signal routing
uses M1 to M7 only, so the core's M8 and M9 can pass over the block. The
static IR-drop limit is 2% per rail at the block's pins. The analysis adds
the 4 mW allowance of each SRAM to the macro's own power from the workload,
so each SRAM is taken at about 8.4 mW, and the nine SRAMs draw about 76 of
the block's 84 mW. The drop of the core's own grid comes on top of the
block's and must be budgeted there.
