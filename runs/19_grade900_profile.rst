Run 19: profile of release 1.1 at 1.111 ns
==========================================

Before the first layout of the 900 MHz grade we timed the routed database
of release 1.1 (build/eco1/layout/final.odb of ccf2997) with the grade's
functional constraints at SS: the layout flow's extraction, clocks
propagated, 1,111 ps period, 40 ps setup uncertainty and the port budgets
at 40% and 50% of the period. ``scripts/profile_paths.tcl`` wrote the worst
path into every endpoint within 200 ps, and ``scripts/profile_classes.py``
grouped the failing ones by class::

    make grade900-sources
    make grade900-profile PROFILE_LAYOUT=build/eco1/layout

(The rule in tools/grade900.mk runs the layout tool on
scripts/profile_paths.tcl and then scripts/profile_classes.py; this run
gave the same commands by hand before the rule existed. The rule, run on a
rebuild of 1.1 with run 18's digests at commit a1c1947, gave the same
classes and figures.)

The worst slack was -90.5 ps, from ``u_accumulate.a3_from_a6`` to the sums
write data, the same path that binds release 1.1 at 1.25 ns. The flow's
extraction reads that layout about 7 ps worse than sign-off's (+48.9 against
+56.1 ps at 1.25 ns), so sign-off would read about -83 ps. 992 endpoints
failed.

Endpoints by slack
------------------

===============  =========
Slack ps         Endpoints
===============  =========
-100 to -80      14
-80 to -60       26
-60 to -40       80
-40 to -20       338
-20 to 0         534
0 to 20          1,176
20 to 40         1,137
40 to 100        2,722
100 to 200       1,256
===============  =========

Failing endpoints by class
--------------------------

==============================================  =========  ========  ===============
Class                                           Endpoints  Worst ps  Cells on paths
==============================================  =========  ========  ===============
Lane range-update loop (L5 to L5 and L6)        33         -47.1     181
Lane context read and forwarding (L3 to L4)     26         -52.3     137
Lane staging select (L6 group to entries)       843        -52.1     1,026
Accumulate forwarding into the sums write data  63         -90.5     262
Accumulate products and sums                    10         -65.1     151
Refit (sums read data to refit write data)      17         -82.1     160
SRAM reads and writes                           0
Stall and broadcast fan-out                     0
Port paths                                      0
All failing                                     992        -90.5     1,917
==============================================  =========  ========  ===============

The SLVT allowance is 28% of the 40,723 logic cells, 11,402 cells, and only
1,917 cells lie on failing paths. Most of the miss sits in a few deep
paths (the A3 add with its forwarding select, the refit's read of the
sums), which are synthesis structure: their logic depth was chosen for
1.25 ns. The lane staging select is wide but shallow, a decode of the
group index that fans out to 48 entries, and the stall and broadcast nets
and the ports all meet.

Decision
--------

Every class misses by at most 91 ps of 1,111, about 8%, and the cells on
failing paths are a sixth of the SLVT allowance. We judged that synthesis at
the grade's period, with the layout's setup repair free to use SLVT on the
paths that still miss, can close each class, so no RTL change was made
before the first grade run. Run 20 confirmed it: the fresh layout met
timing before any SLVT recovery.

For comparison, the same profile of run 20's routed database before its ECO
stage (build/grade900/layout/9_detail_route.odb) had no failing endpoint,
a worst slack of +78.7 ps and only 64 endpoints under +100 ps.
