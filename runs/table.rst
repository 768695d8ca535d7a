Runs
====

Each row is a run that decided something, and its record is the file with
the same number. For layout runs, WNS, TNS and hold are sign-off's (setup at
SS, hold at FF, worst of the ``func`` and ``shift`` modes) where sign-off ran
and the flow's own otherwise. Their cells are placed instances with taps,
macros and hold buffers, without fill. The layout runs up to 18 used one
netlist, synthesized from the RTL of a914e5b, and a core of 104.112 x
155.52 um. Runs 16 to 18 are release 1.1, the saturation ECO on the routed
layout of release 1.0, with the patched RTL's resynthesized netlist as the
reference for equivalence. Runs 19 on are the 900 MHz grade: its layouts use
the 1.1 RTL synthesized at 1.111 ns on the same core, and their WNS is at
that period. Runs 23 on are the low-power grade, the same with the SRAM
clock gating patch, runs 27 on its spare-cell base, which adds 675
spare cells, and runs 31 on the restart ECO on that base, which reconnects
19 of them and adds no cell. Runs 34 on are the compact derivative, 1.5's
RTL synthesized afresh and laid out on a core of 99.792 x 149.04 um, and
runs 39 on its 1 GHz grade, the same RTL synthesized at 1.000 ns on the same
floorplan, with WNS at that period. Runs 46 on are the marker admission ECO
on that grade's routed layout, which adds four cells, and runs 48 on the
reset entry ECO on 2.2's routed layout, which adds six. The
WNS of runs 24, 27 and 31 is the flow's, after the ECO stage. The overflow of the grade's runs is the global router's after its
incremental repair, which detailed routing cleared.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit or netlist
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold WNS ps
     - Overflow
     - DRC count
     - Core area um2
     - Cells
   * - 01 first synthesis
     - a914e5b RTL; f7e1e93 synthesis with clock gates
     - detailed placement
     - +101 (ideal clocks)
     - 0
     - n/a
     - n/a
     - n/a
     - 16,191.5
     - 49,701 then 35,463 synthesized
   * - 02 SRAM clock branch
     - a914e5b RTL
     - clock tree, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,191.5
     - n/a
   * - 03 hold margin
     - a914e5b RTL
     - clock tree
     - +62.0
     - 0
     - +9.2
     - n/a
     - n/a
     - 16,191.5
     - not recorded
   * - 04 port buffers
     - a914e5b RTL
     - routed, sign-off subset
     - +77.1
     - 0
     - +4.9
     - 0
     - 0
     - 16,191.5
     - 44,386
   * - 05 scan chain order
     - a914e5b RTL
     - routed, sign-off subset
     - +106.3
     - 0
     - +7.0
     - 0
     - 0
     - 16,191.5
     - 43,418
   * - 06 SRAM lead after routing
     - a914e5b RTL
     - routed, views, sign-off subset
     - +75.2
     - 0
     - +7.3
     - 0
     - 0
     - 16,191.5
     - 43,421
   * - 07 first whole sign-off
     - 3b0265e
     - whole sign-off, 26 checks pass, crossings and ir fail
     - +75.2
     - 0
     - +7.3
     - 0
     - 0
     - 16,191.5
     - 43,421
   * - 08 SRAM supply grid
     - a914e5b RTL
     - routed, views, sign-off subset with ir
     - +74.7
     - 0
     - +7.1
     - 0
     - 0
     - 16,191.5
     - 43,256
   * - 09 whole sign-off passes
     - 7fc351c
     - whole sign-off, SIGNOFF PASS
     - +74.7
     - 0
     - +7.1
     - 0
     - 0
     - 16,191.5
     - 43,256
   * - 10 register port driver
     - e13a0a0
     - whole sign-off, SIGNOFF PASS
     - +74.7
     - 0
     - +7.1
     - 0
     - 0
     - 16,191.5
     - 43,256
   * - 11 ECO stage
     - 58a9e1d
     - ECO on the routed database, nothing to repair
     - +67.7 (flow)
     - 0
     - +7.1 (flow)
     - 0
     - 0
     - 16,191.5
     - 43,256
   * - 12 hand-off constraints
     - 70fff5f with the hand-off rules
     - hand-off set, timed in OpenSTA
     - +67.8 (OpenSTA)
     - 0
     - +7.1 (OpenSTA)
     - n/a
     - n/a
     - 16,191.5
     - 43,256
   * - 13 views against flat timing
     - 70fff5f with the comparison script
     - views compared port by port
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,191.5
     - 43,256
   * - 14 outline goal and ECO stage
     - 548a5c4
     - whole sign-off, SIGNOFF PASS
     - +74.7
     - 0
     - +7.1
     - 0
     - 0
     - 16,191.5
     - 43,256
   * - 15 release 1.0
     - e905a7a
     - whole sign-off with --release, SIGNOFF PASS
     - +74.7
     - 0
     - +7.1
     - 0
     - 0
     - 16,191.5
     - 43,256
   * - 16 saturation ECO
     - 643887d on the layout of e905a7a
     - ECO netlist change, routing and repair; partial sign-off
     - +56.1
     - 0
     - +7.1
     - 0
     - 0
     - 16,191.5
     - 43,524
   * - 17 sign-off of the ECO
     - 6c190de
     - whole sign-off of the ECO configuration with --record, SIGNOFF PASS
     - +56.1
     - 0
     - +7.1
     - 0
     - 0
     - 16,191.5
     - 43,524
   * - 18 release 1.1
     - ccf2997
     - make release: both layouts rebuilt, whole sign-off of 1.0 and 1.1 with --release, SIGNOFF PASS for both
     - +56.1
     - 0
     - +7.1
     - 0
     - 0
     - 16,191.5
     - 43,524
   * - 19 profile at 1.111 ns
     - 1.1 layout of ccf2997
     - timing of the routed 1.1 layout with the grade's constraints
     - -90.5 (flow)
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,191.5
     - 43,524
   * - 20 grade layouts
     - 2824d9f to 1286464, grade netlist
     - three layouts to GDS; partial sign-off of the second
     - +55.2 (layout 2)
     - 0
     - +7.1
     - 30
     - 0
     - 16,191.5
     - 43,759
   * - 21 sign-off of the grade
     - 1286464 layout, 5ac2f83 records
     - whole sign-off of the grade with --record, SIGNOFF PASS
     - +52.9
     - 0
     - +7.1
     - 30
     - 0
     - 16,191.5
     - 43,759
   * - 22 release 1.2
     - 313fbe2
     - make release: three layouts rebuilt, whole sign-off of 1.0, 1.1 and 1.2 with --release, SIGNOFF PASS for all three
     - +52.9
     - 0
     - +7.1
     - 30
     - 0
     - 16,191.5
     - 43,759
   * - 23 profile of 1.2 in the low-power window
     - cd9d408 (1.2 layout with run 22's digests)
     - sign-off power and IR in the window, SRAM enable duty on the RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,191.5
     - 43,759
   * - 24 low-power layouts
     - 5a3de5c and settings of 8060817
     - ECO stage; layout 2 (ICGx5) stopped at the tree, layout 3 (BUFx24
       trunks) kept 3 SLVT cells
     - +25.1 (layout 1, flow)
     - 0
     - +7.5 (flow)
     - 11
     - 0
     - 16,191.5
     - 44,809 (layout 1)
   * - 25 sign-off of the low-power grade
     - 8060817 layout, 27c770c records
     - whole sign-off with --record, SIGNOFF PASS, power goals met (74.26
       and 61.02 mW)
     - +41.3
     - 0
     - +7.1
     - 11
     - 0
     - 16,191.5
     - 44,809
   * - 26 release 1.3
     - e5d1302
     - make release: four layouts rebuilt, whole sign-off of 1.0, 1.1, 1.2
       and 1.3 with --release, SIGNOFF PASS for all four
     - +41.3
     - 0
     - +7.1
     - 11
     - 0
     - 16,191.5
     - 44,809
   * - 27 layout of the spare-cell base
     - f2671a1, views at 25ac64f
     - final layout and views; census, own checks and sign-off's slack and
       electrical checks passed; a separate gate buffer off the trunk stopped
       at the tree (lead 51.5 ps)
     - +45.1 (flow)
     - 0
     - +7.4 (flow)
     - 23
     - 0
     - 16,191.5
     - 45,691
   * - 28 sign-off of the spare-cell base
     - 25ac64f layout, 73d8b65 records
     - whole sign-off with --record, SIGNOFF PASS, power goals met (74.59
       and 61.03 mW)
     - +54.3
     - 0
     - +6.8
     - 23
     - 0
     - 16,191.5
     - 45,691
   * - 29 release 1.4
     - 6c87f55
     - make release: five layouts rebuilt, whole sign-off of 1.0 to 1.4 with
       --release, SIGNOFF PASS for all five
     - +54.3
     - 0
     - +6.8
     - 23
     - 0
     - 16,191.5
     - 45,691
   * - 30 trace of 1.4
     - 50dedfd
     - analysis of the 1.3 and 1.4 final layouts: IR drop at the trunk
       buffer, clock root places, 1.4's whole-run power (56.64 mW), island
       picture
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,191.5
     - 42,890
   * - 31 restart ECO
     - b1e4f95
     - metal-only ECO on 1.4's final database: 19 spares, 40 nets routed on
       M2 to M4, read back; own checks and hand-off
     - +45.1 (flow)
     - 0
     - +7.4 (flow)
     - 0
     - 0
     - 16,191.5
     - 42,890
   * - 32 sign-off 1.5
     - 9ca69a2
     - whole sign-off with --record, SIGNOFF PASS
     - +54.3
     - 0
     - +6.8
     - 0
     - 0
     - 16,191.5
     - 42,890
   * - 33 release 1.5
     - 5860240
     - make release: six layouts rebuilt, whole sign-off of 1.0 to 1.5 with
       --release, SIGNOFF PASS for all six
     - +54.3
     - 0
     - +6.8
     - 0
     - 0
     - 16,191.5
     - 42,890
   * - 34 compact outline
     - bff3226
     - measurement of 1.5's final layout (cell area by class, pin channel
       escape, core margins) and a synthesis of 2.0's sources by unit
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,191.5
     - 42,890
   * - 35 repeatable GDS
     - 69cf5f8
     - trace of the GDS digests of runs 29 and 33 (dates only), stream
       without timestamps, equal to the old stream on all 41 layers for 1.0
       to 1.5, GDS added to the release digests
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 36 compact layout
     - e21ee4f
     - 2.0 floorplan (y halo 0.81 um after the tap stage cut three-row
       channels), three clock root places and the spine at 24% judged at
       global route, routed layout
     - +9.9 (flow)
     - 0
     - +5.7 (flow)
     - 2
     - 0
     - 14,873.0
     - 42,639
   * - 37 sign-off 2.0
     - 649746e
     - whole sign-off with --record, SIGNOFF PASS
     - +23.6
     - 0
     - +4.8
     - 2
     - 0
     - 14,873.0
     - 42,639
   * - 38 release 2.0
     - 2d4f23f
     - make release: seven layouts rebuilt, whole sign-off of 1.0 to 2.0
       with --release, SIGNOFF PASS for all seven
     - +23.6
     - 0
     - +4.8
     - 2
     - 0
     - 14,873.0
     - 42,639
   * - 39 profile at 1.000 ns
     - d76a89a
     - 2.0's layout timed at 1.000 ns by path class, 2.0's RTL synthesized
       at 1.000 ns and placed on 2.0's floorplan
     - -101.1 (2.0 at 1.000 ns, flow); +37.2 (2.1 placed, ideal clocks)
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,873.0
     - n/a
   * - 40 hold at SS of 2.0
     - 4466260
     - trace of 2.0's +9.9 ps hold at SS to the SRAM lead search on 2.0's
       and 1.5's routed layouts
     - n/a
     - n/a
     - +9.7 at SS (flow)
     - n/a
     - n/a
     - 14,873.0
     - 42,639
   * - 41 tap and spares
     - e9f6bb9
     - spine rows in the floorplan log, spare stage stopped on islands off
       rows, 1.0, 1.4 and 2.0 floorplan and spare databases byte-equal
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,873.0
     - n/a
   * - 42 layout 2.1
     - 783cf04
     - clock places and SRAM gate split judged at global route, routed
       layout at 1.000 ns
     - +10.5 (flow)
     - 0
     - +7.7 (flow)
     - 1
     - 0
     - 14,873.0
     - 42,910
   * - 43 sign-off 2.1
     - 783cf04
     - whole sign-off with --record, SIGNOFF PASS
     - +17.1
     - 0
     - +7.2
     - 1
     - 0
     - 14,873.0
     - 42,910
   * - 44 release 2.1
     - 7b0ffcd
     - make release: eight layouts rebuilt, SIGNOFF PASS with --release for
       1.0 to 1.5, 2.0 and 2.1 failed on a full disk, both passed in a
       second pass on the same build
     - +17.1
     - 0
     - +7.2
     - 1
     - 0
     - 14,873.0
     - 42,910
   * - 45 release 2.1
     - 5101f67
     - make release: eight layouts rebuilt, SIGNOFF PASS with --release for
       1.0 to 2.1, own checks, digests and LEF checks pass
     - +17.1
     - 0
     - +7.2
     - 1
     - 0
     - 14,873.0
     - 42,910
   * - 46 marker admission ECO
     - 79c93fc
     - ECO on 2.1's routed layout, whole sign-off with --record: SIGNOFF
       PASS, own checks pass; the bench case fails on 2.1's RTL
     - +16.9
     - 0
     - +7.2
     - n/a (incremental route of 13 nets)
     - 0
     - 14,873.0
     - 42,914
   * - 47 release 2.2
     - 948a13c
     - make release: nine layouts rebuilt, SIGNOFF PASS with --release for
       1.0 to 2.2, own checks, digests and LEF checks pass
     - +16.9
     - 0
     - +7.2
     - n/a
     - 0
     - 14,873.0
     - 42,914
   * - 48 reset entry ECO
     - 28f23b8
     - ECO on 2.2's routed layout, whole sign-off with --record: SIGNOFF
       PASS, own checks pass; the bench case fails on 2.2's RTL; a first
       try from the synchronizer's first flop failed the crossings check
     - +16.9
     - 0
     - +7.2
     - n/a (incremental route of 12 nets)
     - 0
     - 14,873.0
     - 42,920
   * - 49 release 2.3
     - 712a8d2
     - make release with 2.3's sign-off: ten layouts rebuilt, SIGNOFF PASS
       with --release for 2.3, own checks, digests (45 of 45) and LEF
       checks pass
     - +16.9
     - 0
     - +7.2
     - n/a
     - 0
     - 14,873.0
     - 42,920
