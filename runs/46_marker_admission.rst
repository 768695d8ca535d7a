Run 46: marker admission ECO (release 2.2)
==========================================

A run of marker-only vectors offered back to back made releases 1.0 to 2.1
send a picture's last scale more than 1,200 cycles after its marker. This
run shows the fault on 2.1's RTL with a new bench case, mends it in the RTL,
makes the mend as an ECO on 2.1's routed layout, and signs the result off
as ``moberly_rmc_1000lp_eco3`` with ``--record``.

Cause
-----

In 2.1 the next value of ``bin_ready`` is ``clear_done & ~stall_next &
~init_valid``. The refit cause is raised only as the marker is about to
leave L6, about six cycles after its transfer, and the stall copies act an
edge later. Until then the ingress keeps taking vectors, markers included,
so up to eight markers enter L0 to L6 together, and each one waits for the
refit windows of all the markers ahead of it.

The bench case (eco/marker_admission_bench.patch, workload run, after the
two sustained pictures) offers twelve marker-only vectors in a row after a
600-vector picture, then seven more after a picture that ends with every
staging bank full. On 2.1's RTL (Poppy, 1.000 ns)::

    picture 3: vector taken at marker + 1, last scale at marker + 155
    picture 10: last scale 1205 cycles after the marker
    picture 21: last scale 1220 cycles after the marker
    picture 22: last scale 1341 cycles after the marker
    BENCH FAIL

The port check fired on 18 pictures and the latency check on 7. Verilator
gave the same 25 errors with ``+verilator+error+limit+1000``.

Fix
---

eco/marker_admission.patch adds ``marker_ahead`` (the marker's transfer,
the L0 marker register and ``marker_stage[6:1]``) to ``bin_ready``'s next
value, so the port stays closed from a marker's transfer until the marker
has left L6. The refit cause is set at least one edge before that, so the
port stays closed until the window ends. On 2.2's RTL::

    marker burst after traffic: pictures 2 to 14, last scale at most 170 cycles after the marker
    marker burst after full banks: pictures 15 to 22, last scale at most 320 cycles after the marker
    marker admission: 22 pictures, smallest distance from a last scale to the next vector 3 edges
    FIGURE lane_bins_per_cycle 0.9706
    BENCH PASS

The term covers L6 too. In the full-bank case the marker waits in L6 for
a free bank, and when that queue stall ends its refit cause is only being
set, so a term over L0 to L5 alone lets one vector in. A probe of that
variant (not a listed fault) failed the workload run there::

    picture 15: vector taken at marker + 36, last scale at marker + 320
    marker burst after full banks: pictures 15 to 22, last scale at most 441 cycles after the marker

The other eleven runs give the same logs as without the bench patch, and
every port of the workload run is the same up to 21,500 ns with and without
it, so the power window sees no change.

ECO on 2.1's routed layout
--------------------------

flow/eco3_marker.tcl adds four cells in front of ``bin_ready``'s D pin,
from the QN nets of the seven marker registers and the marker register's D
net, which carries the marker's transfer::

    new cells 4, each with a new output net
    rewired nets of release 2.1 12, fill taken out 14

flow/eco_repair.tcl then found nothing to repair::

    before, scan_en free:  ss setup 10.5 hold 25.0  ff setup 249.7 hold 7.7
    repair: 0 cells added or resized
    after, scan_en free:   ss setup 10.5 hold 25.0  ff setup 249.7 hold 7.7

On the flow's extraction the new path into ``bin_ready`` has +99.0 ps of
setup at SS, and +28.3 ps and +71.6 ps of hold at FF and SS. Its latest
start is the core reset synchronizer through the marker register's D logic
and its hold buffers.

The routed ECO netlist is equivalent to 2.2's patched RTL (13 s). 2.1's
routed netlist against the same RTL did not pass: the check ended
inconclusive with exit 2 at its 30-minute wall budget, with 11,832 points
that differ, so it fails on that input. On 2.1's placed database (the CI
lane) the same change legalizes the four cells with every other cell held,
and its netlist is equivalent to 2.2's RTL too.

Sign-off
--------

The whole sign-off of ``moberly_rmc_1000lp_eco3`` on the layout of 79c93fc,
with 6 jobs and ``--record``, took 41 minutes::

    PASS  frozen       6 of 6 items passed, 156 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       7 of 7 items passed, 306 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS moberly_rmc_1000lp_eco3: 31 passed; not applicable: antenna, levels, record

The frozen check found no change to ports, pins, pin order, outline,
placement or clock tree against 2.1's final DEF. The goals gave 4 cells
added (at most 8), 0 moved or removed and 13 nets rerouted (at most 24).
Each fault failed the bench: the four restart faults the register run, and
the three of 2.2 (admission removed, port closing one edge late, pass ending
before its last scales) the workload run, with ``picture 3: vector taken at
marker + 1, last scale at marker + 155`` for the first two. The three
surviving mutants are 1.0's survivors 5, 12 and 27 (numbered 5, 13 and 26
here).

::

    setup/func/SS   0.016935 ns, g_lane[1].u_lane.l6_group[0]$_DFF_P_/QN to g_lane[1].u_lane.u_staging.entry_estimate[2][253]$_DFFE_PP_/D
    hold/func/FF    0.007223 ns, u_merge_queue.held_bucket[0][5]$_DFFE_PP_/QN to u_egress.scale_value[3]$_DFFE_PP_/SI
    hold/func/SS    0.024925 ns, scan_in[16] to u_config.held_wdata[31]$_DFFE_PP_/SI
    drop/VDD        0.79643 % (at most 2), 5.57 mV at u_accumulate.u_sums.u_macro (96.476, 103.344)
    drop/VSS        0.88229 % (at most 2), 6.18 mV at g_lane[0].u_lane.u_ram_high.u_macro (40.036, 131.04)

``make eco3-checks`` passed all eleven checks on the same layout: the
floorplan check with 2.1's targets and pin order, the meeting and
saturated-counter runs, the SRAM clock edges on the RTL and the routed
netlist, the census, the crossings at 1.002 ns, the LEF check against
views/2.1 (354 pins, 370 pin shapes, 13 obstruction shapes), the scan shift,
the four-state reset run, the SLVT share and the clock check.

Before and after
----------------

=====================================  ==================  ==================
Figure                                 2.1 (run 43)        2.2
=====================================  ==================  ==================
Marker to last scale, workload run     173                 320
Same, marker-only vectors in a row     1,205 and 1,341     170 and 320
Throughput, sustained workload         0.9706              0.9706
Setup at SS                            +17.1 ps            +16.9 ps
Hold at FF, at SS                      +7.2, +24.9 ps      +7.2, +24.9 ps
Insertion at SS, FF (own check)        335.1, 204.4 ps     335.1, 204.4 ps
Least SRAM lead at FF (own check)      61.8 ps             61.8 ps
Port register skew at SS               18.0 ps             18.0 ps
Power, SRAM power at TT, window        82.84, 67.69 mW     82.84, 67.69 mW
Static IR drop, VDD and VSS            0.80%, 0.88%        0.80%, 0.88%
Placed cells, sign-off's count         42,910              42,914
Wire length                            297,947 um          298,094 um
Synthesized cells, sign-off's count    36,105              36,127
Gate-level runs, coverage, mutants     24 of 24, 99.7%,    24 of 24, 99.7%,
                                       90%                 90%
Faults caught                          4 of 4              7 of 7
=====================================  ==================  ==================

The workload run's figure rises from 173 to 320 because the run now holds
the full-bank case. The synthesized cells are those of 2.2's patched RTL,
the reference for equivalence; the layout's netlist is 2.1's with four
cells added.

Also in this run
----------------

- The rebuilt layouts of 1.0 to 2.1 kept their release digests (40 of 40)
  after 1.1's repair moved to flow/eco_repair.tcl.
- ``.ci/run`` on a clean clone of 948a13c with an empty HOME passed its 44
  steps in 700 s.
- The design review of the change (design review, section Review of the
  marker admission (release 2.2)) worked the rule through on the RTL and
  found six minor faults. Four were in the new text and are mended, one is
  this record, and one is a first-cycle reset transfer of every release,
  listed as a known limit.

Not checked
-----------

- DRC ran on 36 of the die's 176 windows, as for every release. All SRAM
  timing, power and IR figures rest on the typical-only SRAM model and are
  estimates.
- The worst case of section Scale latency (about 375 cycles) is a sum, not
  a search. The bench's worst is 320 and the review's 357.
