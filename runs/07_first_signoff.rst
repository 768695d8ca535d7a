Run 07: first whole sign-off
============================

The layout of commit 3b0265e went through two whole sign-off runs. The
first stopped early in every check that reads the routed netlist, because
one instance and one net were both named ``clock_register_trunk``:

::

    ERROR structure  yosys exited with 1: final.v:149104: ERROR: Cannot add cell
          `\clock_register_trunk' because a signal with the same name was already created
    FAIL  parasitics SS: 1 of 42363 loaded nets have no or partial parasitics: clock_register_trunk

The tree stage created the trunk buffer and its output net under one name.
The net is now ``clock_register_net``. The second run, on the same layout
otherwise, passed 26 checks, among them gatesim (every bench run on the
synthesized and the routed netlist, from three random starts and from all
ones), equivalence and rtl, slack in both modes at SS and FF, clocks,
electrical, routing, DRC on its sample of 36 windows, LVS and power. Two
failed:

::

    FAIL  crossings  627 crossings with no [[crossing]] entry: u_config.ack_core (clk) to
          u_config.u_ack_sync.first_stage (cfg_clk), u_config.held_address[3] (cfg_clk) ...
    FAIL  ir         drop/VDD: 2.7577 % (at most 2), 19.3 mV at g_lane[0].u_lane.u_ram_high.u_macro
                     drop/VSS: 2.2367 % (at most 2), 15.7 mV at g_lane[0].u_lane.u_ram_high.u_macro

The crossings were the register port's: the request and acknowledge
synchronizers and the held address, data and read data. They are now listed
as one synchronizer entry and two qualified ones, and the check passes on the
same netlist (6 of 6 items).

The IR drop is the open item. The eight context SRAMs of the spine are the
worst nodes, the east column (MY) at 0.6807 V and the west column at
0.6832 V of 0.7 V, while standard cells sit near 0.6965 V. Each SRAM draws
4 mW into M4 stripes that the grid reaches only through M5 straps 0.12 um
wide.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Limit
   * - setup slack, worst mode and corner
     - +75.2 ps
     - 0
   * - hold slack, worst mode and corner
     - +7.3 ps
     - 0
   * - power at TT, whole workload run
     - 84.0 mW
     - none
   * - IR drop VDD, VSS
     - 2.76%, 2.24%
     - 2%
   * - core area
     - 16,191.5 um2
     - 53% utilization at floorplan

Not checked in this run: DRC on the windows outside its sample of 36 of
176, and anything of the views beyond their being written.
