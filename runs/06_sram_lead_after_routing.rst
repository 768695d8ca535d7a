SRAM clock lead after routing
=============================

The layout of run 05 was rebuilt after a settings change and kept all its
sign-off results, but its final report showed the lane 0 and lane 1 macros
leading their stall copies by less than 50 ps at FF::

    sram clock lead g_lane[0].u_lane.u_ram_high.u_macro: ss 86.7 ps, ff 46.7 ps
    sram clock lead g_lane[0].u_lane.u_ram_low.u_macro: ss 86.6 ps, ff 46.6 ps
    sram clock lead g_lane[1].u_lane.u_ram_low.u_macro: ss 90.2 ps, ff 50.0 ps

Cause
-----

Each lead was measured once, right after its own macro was hung. For lane 0
at FF it read 65.7 ps then, 51.7 ps once the other eight macros loaded the
same root net, and 48.8 ps after setup repair, which was free to resize the
branch buffers. Routing took about 2 ps more.

Fix
---

- After all nine macros hang, every lead is measured again and a short one
  moves up a net, until none moves.
- The branch buffers and the register trunk buffer are set dont_touch once
  they are wired, so repair keeps their size.
- The branch buffer is a BUFx12f, whose delay depends less on the slow input
  edge at the end of the long root net wire.
- The least lead at the clock tree stage is 60 ps at FF, which keeps 10 ps
  for routing and extraction.

Results
-------

===============================  ===========  ===========
Final layout                     before       after
===============================  ===========  ===========
Least SRAM lead, FF              46.6 ps      56.4 ps
Least SRAM lead, SS              86.6 ps      96.2 ps
Largest SRAM lead, SS            107.4 ps     127.2 ps
Register insertion, SS late      284 ps       292 ps
Register insertion, FF late      n/r          173 ps
Hold cells                       1,697        1,818
Placed cells                     43,294       43,421
Sign-off setup, func SS          +83.5 ps     +75.2 ps
Sign-off hold, FF                +7.3 ps      +7.3 ps
===============================  ===========  ===========

The leads are the flow's own, midway between early and late arrival,
against the earliest launching flop. The project's clock check reads the
same leads on the final database (worst 56.4 ps at FF) and an insertion of
292.2 ps at SS and 172.9 ps at FF in both modes. The scan shift, reset and
SLVT checks passed on it too. Sign-off's slack, electrical, clocks,
placement, grid, macros, routing, lvs and drc checks were run and passed.
Power, IR drop, crossings and the function checks were not run.
