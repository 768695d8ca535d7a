SRAM clock branch from the register tree
========================================

The first clock tree trials took the nine macro clock pins off ``clk``,
built the register tree, and hung each macro on the clock path of its
earliest launching flop through a BUFx6f beside its clock pins. The stage
stopped because no net of that path gave the macros the lead that the
specification asks for at FF.

Cause
-----

The launching flops that bind are the stall copies (``u_stall.stall_lane[N]``)
on the lane SRAM enables and ``u_accumulate.read_enable`` on the sums macro.
They sit about 150 ps (FF) down the tree, and the branch costs a long wire on
the root net plus the buffer, about 50 ps at FF. Even from the root net the
lead came out short::

    sram clock: g_lane[0].u_lane.u_ram_high.u_macro on clknet_0_clk, lead 68.7 ps at SS, 45.4 ps at FF
    u_accumulate.u_sums.u_macro leads its flops by 44.8 ps at FF even from the clock root

Hanging all nine buffers on the port net instead loaded it so much that the
whole tree slowed down (root buffer output from 55 ps to 123 ps at SS).

Fix
---

- The registers now hang one BUFx16f (``clock_register_trunk``) below the
  root, and the macros may hang on the root net itself. That buffer is most
  of the lead.
- The port net is never used as a tap.

Results
-------

====================================  ===========  ===========
Clock tree stage                      before       after
====================================  ===========  ===========
Worst macro lead when hung, FF        45 ps        56 ps
Worst macro lead when hung, SS        69 ps        87 ps
Register insertion, SS late           241 ps       305 ps
====================================  ===========  ===========

Leads are taken midway between early and late arrival.

Not checked here: the leads after routing, which run 06 found lower.
