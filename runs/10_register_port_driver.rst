Run 10: register port driver
============================

After run 09 we ran the testbench in the simulator of the own checks as
well as in Verilator, which the sign-off command uses. Every run passed in
both, but the register transfers took different times::

    Verilator   one register write takes about 100 clk cycles   FIGURE cycles 56983 (workload)
    own checks  one register write takes about 116 clk cycles   FIGURE cycles 63175 (workload)

Cause
-----

A trace of the register port's state showed the difference. The testbench
task that drives the port waited for a ``cfg_clk`` edge and then set
``cfg_req`` and the address and data with nonblocking assignments. Verilator
let the block's ``cfg_clk`` registers take the new values at that same edge
(``port_state`` left IDLE and DONE at the edge that changed ``cfg_req``),
while the other simulator took them at the next edge. Each transfer has two
such steps, so Verilator saved two ``cfg_clk`` cycles, 16 ``clk`` cycles, per
transfer. The data were right in both, since the block takes the address,
data and request together.

Fix
---

The task now changes the port's inputs 1 ns after the ``cfg_clk`` edge
(``CFG_DRIVE_NS``), in the middle of the 5 ns half period. The sampled
outputs were already read at the falling edges, and the ``clk`` side is
driven from always blocks, which both simulators order alike.

=====================  ===============  ===============  ===============
Run                    Verilator        Verilator        Other simulator
                       before           after            after
=====================  ===============  ===============  ===============
workload               56,983           63,175           63,175
registers              not recorded     107,631          107,631
resets                 218,983          263,303          263,303
=====================  ===============  ===============  ===============

All eleven runs now give the same cycle count in both simulators. The
throughput, the marker-to-last-scale figure and the stall counts did not
change, since the workload reads its registers only after its last picture.

Results
-------

The whole sign-off of commit e13a0a0, on the layout of run 09, passed again::

    PASS  bench        15 of 15 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS moberly_rmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of run 09 is unchanged but the workload's cycle count and its
power, 84.0312 against 84.0315 mW. The same three mutants survive.

The own checks (`make checks`) passed again on this commit and layout, with
the figures of run 09.

A third whole run of the same layout, with the row ``limit-cells`` of the
project's own in signoff/pending, also gave SIGNOFF PASS and the same
figures. The row records that the sign-off limits plan 100,000 cells where
the block is estimated at about 50,000 placed cells.
