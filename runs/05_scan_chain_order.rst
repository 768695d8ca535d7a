Scan chain order and hold buffers
=================================

After run 04 most hold buffers sat on scan chain links. On the global
routes of that layout, the hold buffer chains ended as follows::

    loads: SDFH/SI 1665 SDFH/D 293 AO32/B1 39 OAI22/B2 9 ...
    sources: SDFH/QN 1654 AO32/Y 213 port 93 INV/Y 30 ...

Cause
-----

The chains were stitched in a serpentine by place alone, so neighbours in a
chain often sat behind different clock gates. One such link at FF, before
repair::

    launch  clockgate$_372/GCLK -> clkbuf_0__12449_ -> entry_estimate[2][23]/CLK   138.3 ps
    capture g_lane[2].u_lane.u_gate -> clkbuf_0__12074_ -> clkbuf_leaf_12__12074_ -> l6_estimate[6]/CLK   163.7 ps
    clock-to-output 33.3, uncertainty 8.0, hold 6.6, CRPR -6.3: slack -0.2 ps

Fix
---

- The scan stitch now takes the flops of one clock gate (at most 64) as one
  unit of the serpentine, at their centroid, and orders them in a serpentine
  of their own. Their links then share the whole clock path. Flops behind
  the four lane gates, the ingress gate and the ungated clock still go one by
  one. Chain lengths do not change.
- The clock trunk rule is now double spacing at the layers' own width. The
  router had written 3,405 um of the double-width rule as taper, because the
  cuts under a wide wire must be as wide as the metal.

Results
-------

==============================  ==========  ==========
Routed layout                   before      after
==============================  ==========  ==========
Hold cells at the clock tree    1,816       935
Hold cells on global routes     860         804
Hold chains ending on SI        1,665       501
Placed cells                    44,305      43,418
Cell area                       10,270 um2  10,194 um2
Trunk wire written as taper     3,405 um    189 um
Sign-off setup, func SS         n/r         +106.3 ps
Sign-off hold, FF               n/r         +7.0 ps
==============================  ==========  ==========

The SI count before is from run 04's global routes, before port buffers.
Sign-off also passed electrical (13 of 13) and clocks (16 of 16, port skew
11.7 ps against 62.5, clock slew 24.6 ps against 60 at TT). The scan shift
simulation of the new order is not part of this run.
