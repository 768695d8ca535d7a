Run 13: Liberty views against flat timing
=========================================

The chip team times Moberly-RMC through its Liberty views at SS and FF. We
compared every port of both views with flat timing of the routed netlist
(build/layout/final.v with the SPEF that each view session extracts, the FF
one equal to final.spef) and the kit Liberty of each corner. The
views were rebuilt from the layout of run 09 with flow/views.tcl into a
scratch folder. They came out byte for byte equal to those in build/views.

Method
------

``make view-timing`` runs scripts/compare_views.tcl in separate timer
sessions. One times the flat netlist. The other times a wrapper netlist
that holds one instance of the view's cell, with each pin tied to a top port
of the same name. The wrapper is generated from the Liberty cell's pins in
each run. Both sessions read the same boundary constraints:

- ``clk`` at 1250 ps and ``cfg_clk`` at 10 ns, propagated, with 40 ps setup
  and 8 ps hold uncertainty
- the driver, load and derate lines of the constraints (BUFx4_ASAP7_75t_L on
  every input, clock ports included, 5 fF on every output)
- every port delay 0 from the clock edge at the clock port, with no
  reference pin, since the wrapper has no register to name
- no timing between the two clocks, and no hold from ``rst_n`` and
  ``cfg_rst_n``, as in the functional constraints

One clock at a time launches every input and captures every output, so the
worst slack at a port belongs to that clock alone. With equal constraints on
both sides, a slack difference is exactly the model error that the top will
see. The compared quantities are:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Class
     - Quantity
     - View optimistic when
   * - Input setup
     - setup constraint, period - 40 ps - worst setup slack
     - view minus flat < 0
   * - Input hold
     - hold constraint, - worst hold slack - 8 ps
     - view minus flat < 0
   * - Output max
     - latest clock-to-output, period - 40 ps - worst setup slack
     - view minus flat < 0
   * - Output min
     - earliest clock-to-output, worst hold slack + 8 ps
     - view minus flat > 0

A third session per corner reads the functional constraints with their port
budgets and with ``scan_en`` free, as the view session does. Its slacks are
the flat margins at each port. The table step fails when a port of the
netlist and a pin of the view do not match, when a result line cannot be
read, or when a view is more optimistic at a port than that port's flat
margin.

The ports fall into these classes:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clocks
     - Treatment
   * - ``bin_*``, ``init_*``, ``scale_ready`` inputs
     - clk
     - setup and hold
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - cfg_clk
     - setup and hold
   * - ``scan_in[0]`` to ``scan_in[15]``, ``scan_in[16]``
     - clk, cfg_clk
     - setup and hold at the functional periods. The constraints do not
       depend on the period, so they hold for shift too.
   * - ``scan_en``
     - clk and cfg_clk
     - setup and hold to each clock in its own row. The functional
       constraints give it a budget on clk only, so the cfg_clk row has no
       flat margin.
   * - ``rst_n``
     - clk
     - setup only, timed as a synchronous input over a full period
   * - ``cfg_rst_n``
     - clk and cfg_clk
     - setup only, as for ``rst_n``
   * - outputs
     - clk, or cfg_clk for ``cfg_ack``, ``cfg_rdata``, ``scan_out[16]``
     - latest and earliest clock-to-output
   * - ``clk``, ``cfg_clk``
     - none
     - no check on either side

The view has no place for the resets' max delay that ignores clock latency
(the router warns that the model leaves out exceptions with -to). Its reset
arcs are ordinary setup arcs, and the top must constrain the resets itself.

Every port of the netlist matched a pin of the view at both corners. No check
was present on one side only: 280 setup rows, 277 hold rows and 72 rows for
each output class per corner.

Results
-------

The largest differences, view minus flat, from the table step::

    corner class         view-flat  port                     clock    for the top
    ss     input setup       -0.10  cfg_req                  cfg_clk  optimistic
    ss     input setup       -2.14  scan_in[2]               clk      optimistic
    ss     input hold       +13.42  bin_slot[44]             clk      pessimistic
    ss     input hold        +0.55  scan_en                  cfg_clk  pessimistic
    ss     output max        +3.06  scan_out[11]             clk      pessimistic
    ss     output max        +0.71  cfg_ack                  cfg_clk  pessimistic
    ss     output min        +2.17  scan_out[3]              clk      optimistic
    ss     output min        +0.44  scan_out[16]             cfg_clk  optimistic
    ff     input setup       -0.19  cfg_req                  cfg_clk  optimistic
    ff     input setup       -2.11  scan_in[0]               clk      optimistic
    ff     input hold        +8.52  bin_slot[44]             clk      pessimistic
    ff     input hold        +0.41  scan_en                  cfg_clk  pessimistic
    ff     output max        +2.99  scan_out[13]             clk      pessimistic
    ff     output max        +0.70  cfg_rdata[20]            cfg_clk  pessimistic
    ff     output min        +2.21  scan_out[15]             clk      optimistic
    ff     output min        +0.39  cfg_rdata[26]            cfg_clk  optimistic

Each class keeps one sign at every port and both corners:

- Input setup constraints are 0.1 to 2.1 ps smaller in the views. The least
  flat setup margin at an input is 168.3 ps at SS (``scale_ready``).
- Input hold constraints are 0.4 to 13.4 ps larger in the views, so no view
  is optimistic for hold at any input. Inputs on clk differ by 2.4 to 2.8 ps
  at most ports, those on cfg_clk by 0.4 to 1.2 ps. Ten ``bin_slot`` bits
  and ``bin_valid`` stand out, with 6.4 to 13.4 ps at SS and 5.2 to 8.5 ps
  at FF.
- The latest clock-to-output is 0.7 to 3.1 ps later in the views.
- The earliest clock-to-output is 0.4 to 2.2 ps later in the views. This is
  the one class in which the views hide hold time at the top. The least flat
  hold margin at an output at FF is 41.3 ps (``cfg_rdata[31]``).

Flat hold margins at FF
-----------------------

These are the hold slacks of the routed netlist at FF under the block's own
port budgets (input delay 0 from the mean clock arrival), with the view's
difference at the same ports. ``differences.txt`` in the result folder lists
every port.

.. list-table::
   :header-rows: 1
   :widths: 26 10 14 24 12 14

   * - Inputs
     - Clock
     - Least margin ps
     - At
     - Largest margin ps
     - View minus flat ps
   * - ``scan_in[16]``
     - cfg_clk
     - 8.47
     - ``scan_in[16]``
     - 8.47
     - +0.56
   * - ``cfg_addr``
     - cfg_clk
     - 8.76
     - ``cfg_addr[3]``
     - 11.32
     - +0.53 to +0.55
   * - ``cfg_wdata``
     - cfg_clk
     - 9.23
     - ``cfg_wdata[16]``
     - 14.27
     - +0.51 to +0.57
   * - ``cfg_write``
     - cfg_clk
     - 11.64
     -
     -
     - +0.55
   * - ``scan_in[0]`` to ``[15]``
     - clk
     - 14.03
     - ``scan_in[10]``
     - 40.08
     - +2.43 to +2.55
   * - ``cfg_req``
     - cfg_clk
     - 16.26
     -
     -
     - +0.81
   * - ``bin_slot``
     - clk
     - 17.94
     - ``bin_slot[16]``
     - 44.12
     - +2.54 to +8.52
   * - ``scale_ready``
     - clk
     - 20.21
     -
     -
     - +2.51
   * - ``init_word``
     - clk
     - 20.51
     - ``init_word[1]``
     - 37.34
     - +2.47 to +2.63
   * - ``init_valid``
     - clk
     - 21.48
     -
     -
     - +2.51
   * - ``bin_lane_valid``
     - clk
     - 23.75
     - ``bin_lane_valid[1]``
     - 37.77
     - +2.49 to +2.51
   * - ``init_lane_mask``
     - clk
     - 24.91
     - ``init_lane_mask[1]``
     - 37.50
     - +2.63 to +2.65
   * - ``bin_picture_end``
     - clk
     - 25.83
     -
     -
     - +2.48
   * - ``bin_valid``
     - clk
     - 54.62
     -
     -
     - +5.15
   * - ``scan_en``
     - clk
     - 55.54
     -
     -
     - +2.36
   * - ``rst_n``, ``cfg_rst_n``
     -
     - no hold check
     -
     -
     -

No view is optimistic for hold at an input, let alone by more than the
input's margin, so flow/views.tcl was left as it is. Its settings are the
ones that matter here: one corner per session, propagated clocks, the
extracted SPEF read back, the constraints without their driver lines, and
``scan_en`` free. The thinnest port margins are on the register port and
scan chain 16 (8.5 to 16.3 ps at FF), and the views are 0.5 to 0.8 ps
pessimistic there.

To see that the check catches the known fault of a fast view that carries
the slow clock-to-output, we ran the view session at FF on a copy of the SS
view. The table step failed on all 72 outputs, whose earliest
clock-to-output came out up to 226 ps late (``scan_out[13]``), far beyond
their flat hold margins.

Clock insertion
---------------

``make clock-insertion`` takes every register and SRAM clock pin of the
routed netlist with its SPEF. The minimum is the earliest early arrival, the
maximum the latest late arrival, both derated and counted from the clock
port with its BUFx4 driver. The mean takes each pin midway between early and
late, as the port budgets do.

==========  ======  ===========  ======  =======  ======
Clock       Corner  Pins         Min ps  Mean ps  Max ps
==========  ======  ===========  ======  =======  ======
clk         SS      11,418 + 18  118.6   261.0    294.5
clk         FF      11,418 + 18  70.5    153.1    173.8
clk, flops  SS      11,418       227.8   261.2    294.5
clk, flops  FF      11,418       132.4   153.2    173.8
clk, SRAMs  SS      18           118.6   141.2    169.1
clk, SRAMs  FF      18           70.5    85.9     98.8
cfg_clk     SS      78           76.8    86.0     95.7
cfg_clk     FF      78           45.6    50.9     56.7
==========  ======  ===========  ======  =======  ======

The figures are the same in the ``func`` and ``shift`` modes. The timer
passes no edge through a clock gate whose test enable is held at 1, so the
shift sessions leave ``scan_en`` free. The own clock check
(``make check-clocks``), run in the router's timer with ``scan_en`` held,
gives the same maxima in both modes within 0.2 ps (294.7 and 173.9 ps for
the clk flops, 95.8 and 56.7 ps for cfg_clk).

The port registers, whose D is reached from an input port or whose Q
reaches an output port, are taken from that clock check::

    clocks: final.odb, mode func, corner ss, parasitics from final.spef
    port registers clk       289, mean  264.3 ps, spread +6.9 ps (g_lane[1].u_lane.u_staging.entry_estimate[1][121]$_DFFE_PP_/CLK) and -12.8 ps (u_egress.stored[4]$_DFFE_PP_/CLK)
    clocks: final.odb, mode func, corner ff, parasitics from final.spef
    port registers clk       289, mean  155.8 ps, spread +4.6 ps (u_ingress.slot_data[30]$_DFFE_PP_/CLK) and -9.3 ps (u_egress.stored[4]$_DFFE_PP_/CLK)

The clk port registers span 19.7 ps at SS and 13.9 ps at FF, midway between
early and late arrival. The 74 cfg_clk port registers span 2.4 ps at both
corners.

Not checked
-----------

- The view's clock tree path arcs (``min_clock_tree_path``,
  ``max_clock_tree_path``) and its pulse width and period checks were not
  compared.
- The early clock-to-output times stand in a second timing group of each
  output, marked with ``sdf_cond``. The timer takes the least delay of the
  parallel arcs and reads them correctly. A timer that treats the condition
  otherwise was not tried.
- The cause of the larger hold pessimism at ten ``bin_slot`` bits was not
  traced, since it costs the top margin only.
- Only the functional periods were timed. Shift mode differs in its periods
  and in ``scan_en``, which the views leave free.
