Run 38: release 2.0
===================

``make release`` ran on a fresh clone of commit 2d4f23f with its build
folder empty, and took 151 minutes 32 seconds (exit 0). It rebuilt the seven layouts
and their hand-off sets, timed each set in fresh sessions, compared each set's
views with flat timing, and ran the whole sign-off of the seven
configurations with ``--release``, three chains side by side, then the
project's checks, the digest check and the LEF check::

    SIGNOFF PASS moberly_rmc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS moberly_rmc_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS moberly_rmc_900: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS moberly_rmc_900lp: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS moberly_rmc_900lp_spares: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS moberly_rmc_900lp_eco2: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS moberly_rmc_900lp_compact: 31 passed; not applicable: frozen, antenna, levels
    digests: pass, 30 of 30 files as released
    lef: pass, 354 pins, 372 pin shapes and 11 obstruction shapes as in views/1.1/moberly_rmc.lef

A first attempt at adf124e ran the seven sign-offs in four chains. With four
runs side by side the machine ran out of memory, and the kernel killed a
tool of each of 1.2, 1.3 and 1.4 (``Out of memory: Killed process ...
(python3) ... anon-rss:7223596kB``). That attempt was stopped, 2d4f23f put
2.0's run after 1.1's in the first chain, and the release was started again
from a new clone.

Rebuilt layouts
---------------

The netlists, DEFs, GDS and SPEFs of 1.0 to 1.5 have the digests of their
release runs and of run 35 (``make check-digests``: 30 of 30). Every 1.x stage that reads
flow/floorplan.tcl, flow/power_grid.tcl, flow/clock_tree.tcl or
flow/spare_cells.tcl ran again on the new scripts and gave the same bytes.
2.0's netlist, DEF, GDS and SPEFs are byte-equal to those of run 36's layout
in the working build, and its LEF to views/2.0's. Their digests are now in
runs/release_digests.txt. The sign-off figures of all seven configurations
lie within 2% of runs/signoff.csv (the record check).

2.0 against 1.5
---------------

The figures are those of run 37 and run 36, which this run reproduced
byte for byte on the layout.

=====================================  ==================  ==================
Figure                                 1.5 (runs 32, 34)   2.0 (runs 36, 37)
=====================================  ==================  ==================
Die                                    108.432 x 159.84    101.52 x 153.36
Die area (goal at most 15,598 um2)     17,331.8 um2        15,569.1 um2
Starting utilization (spec. measure)   53.5%               58.3%
Standard cells, taps and fill out      7,816.8 um2         7,779.7 um2
Hold buffers                           248.4 um2           211.7 um2
Other repair and port buffers          100.8 um2           106.6 um2
Clock tree buffers and gates           533.3 um2           530.8 um2
Scan share and scan buffers            893.3 um2           893.9 um2
Spares                                 72.8 um2            72.8 um2
Density over the plan's keep-outs      66.3%               71.1%
Setup at SS                            +54.3 ps            +23.6 ps
Hold at FF, at SS                      +6.8, +24.3 ps      +4.8, +9.9 ps
Insertion at SS, FF                    334.8, 204.9 ps     338.8, 207.1 ps
Least SRAM lead at FF                  62.3 ps             66.8 ps
Static IR drop, VDD, VSS               1.60%, 1.53%        0.72%, 0.80%
Power, window / whole run              74.59 / 56.64 mW    74.67 / 56.83 mW
Overflow after repair                  23 tracks           2 tracks
DRC markers judged, LVS                0, pass             0, pass
=====================================  ==================  ==================

The worst paths are run 37's: setup at SS from ``g_lane[2].u_lane.l6_group[0]``
into the lane staging's ``entry_estimate[2][250]`` (+23.6 ps), hold at FF on
a scan path between lanes 3 and 2 (+4.8 ps), hold at SS at lane 1's SRAM read
data (+9.9 ps).

Hand-off set 2.0
----------------

``make compact-handoff`` gathered build/handoff-2.0 and timed it in fresh
sessions on the router's extraction, with the same slacks as the set made
before the release. Its GDS digest equals the working build's::

    func   ss   setup +12.3 ps   hold +9.9 ps
    func   ff   setup +294.1 ps  hold +6.2 ps
    moberly_rmc.gds    d09d6f2954a837027ba89e4e8568f057f2ea3de498a8b81dd2ac341c95aaba49

The views against flat timing showed no optimism beyond the flat margin
in any of the seven sets.

Not checked
-----------

- DRC ran on 36 of the die's 176 windows in every configuration. All SRAM
  timing, power and IR figures rest on the typical-only SRAM model.
- The LEF check against 1.1 does not apply to 2.0, whose abstract is its own.
