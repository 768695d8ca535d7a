Run 11: ECO stage on the routed database
========================================

Until this run the flow went from detailed routing straight to finish, so
nothing repaired what extraction of the routed wires showed. We added an ECO
stage between the two (``10_eco.odb``). It reads the routed database,
extracts it as sign-off does (the platform's wire and via values, the
extraction rules' values for M8 and M9, one SPEF read into each corner) and
times it at SS and FF. It then repairs slew, capacitance, fanout, setup and
hold that miss the flow's margins (10 ps setup, 6 ps hold), without moving
other cells or touching the clock tree. Changed cells are legalized with
every other cell locked, their nets lose their wires and are routed again,
and the result is extracted and timed once more. A second script times each
mode at SS and FF on the database before and after the stage
(``reports/eco_modes.rpt``).

The layout is that of runs 09 and 10 (netlist from the RTL of a914e5b), and
the stage ran at commit 58a9e1d with 8 threads.

First version
-------------

The first version called hold repair with the margin alone. The router then
also pads ends that already meet the margin but lie close to it::

    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-9495] 670 endpoints meet hold too narrowly for coupling and variation. They are padded ...
    [INFO RSZ-0032] Inserted 558 hold buffers.

=====================================  ==============  ==============
Figure                                 Before          After
=====================================  ==============  ==============
Setup at SS, func, ps                  +67.7           +67.6
Hold at FF, func, ps                   +7.1            +8.6
Hold at SS, func, ps                   +26.4           +26.4
Slew, capacitance, fanout violations   0               0
Cells added, resized                                   558, 47
Nets routed again                                      1,206
Routing violations                                     24, 3, 0 in three iterations
=====================================  ==============  ==============

The changes routed clean in 16 s, with no antenna violation. A second pass
of the same stage on its own result added 43 more buffers and resized 9
cells, so the stage never settles, and every layout would have changed
each time it ran. Hold repair now pads only the ends under the margin
(``-hold_missed_only``).

Result
------

On the routed database of this layout every end meets both margins, so the
stage repairs nothing, says so and passes the database on unchanged::

    before, scan_en low:   ss setup 67.7 hold 26.4  ff setup 362.3 hold 7.1
    before, scan_en free:  ss setup 67.7 hold 26.4  ff setup 362.3 hold 7.1
    before: 0 slew, capacitance and fanout violations
    repair: 0 cells added, 0 resized, 0 removed
    nothing to repair, the routed database is passed on unchanged

=======  ======  =========================  =========================
Mode     Corner  Before, setup / hold ps    After, setup / hold ps
=======  ======  =========================  =========================
func     SS      +67.7 / +26.4              +67.7 / +26.4
func     FF      +362.3 / +7.1              +362.3 / +7.1
shift    SS      +5,425.7 / +26.4           +5,425.7 / +26.4
shift    FF      +5,671.7 / +7.1            +5,671.7 / +7.1
=======  ======  =========================  =========================

The final DEF and netlist written from the ECO's database are identical to
those of run 10. Hold at FF equals sign-off's (+7.1 ps). Setup at SS reads
7 ps worse than sign-off's +74.7 ps. The stage's parasitics come from
the router's extraction, and sign-off extracts again on its own.

Not checked
-----------

- The repair path (cells added, legalized, routed again) was seen to work
  only in the first version above, on hold. No setup, slew or capacitance
  miss was left to repair in either version.
- The padded database of the first version was not signed off. Its hold
  margin at FF was 1.5 ps better.
