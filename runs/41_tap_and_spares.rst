Run 41: rows of the spine channels at the tap stage, and spare islands off rows
===============================================================================

Run 36 found two faults on release 2.0's layout, and this run closes them.
With 1.08 um y halos the tap stage cut away the rows between stacked SRAM
pairs. The spare stage then put the islands of those channels off every row,
and only detailed placement's check caught it. The cut itself was read from
the rows that were left, because the floorplan log gives only totals. The
spare stage now stops on such a layout, and the floorplan stage reports the
rows of every spine gap. Neither change alters a database.

Every run used 4 threads and 2.0's netlist from the build folder, in scratch
folders beside the build folder. The trials with other y halos used 2.0's
settings with only ``macro_halo_y`` changed. The scripts before the change
are those of d27ed18.

What the floorplan log says
---------------------------

The tap stage logs one line for the cut and one for the taps. With 0.81 um
halos, 552 rows were cut with 9 shapes into 1,076 row pieces and 517 taps
were inserted. With 1.08 um halos, the same 552 rows became 1,093 pieces,
with 500 taps. Neither line names a row or a gap, so a missing channel cannot
be seen there.

After the taps, the floorplan stage now counts the rows that still cross the
spine in each gap of the stack. It compares them with the whole rows that the
y halos leave in the gap, on the 0.27 um row grid from the core's south edge.
The gaps are measured between the SRAMs, in um from the die's south edge. On
2.0::

    tap cut: spine gap 2.160 to 4.320 um keeps 5 of the 5 rows that the halos leave
    tap cut: spine gap 37.920 to 41.040 um keeps 5 of the 5 rows that the halos leave
    tap cut: spine gap 74.640 to 77.760 um keeps 5 of the 5 rows that the halos leave
    tap cut: spine gap 111.360 to 114.480 um keeps 5 of the 5 rows that the halos leave
    tap cut: spine gap 148.080 to 151.200 um keeps 8 of the 8 rows that the halos leave

With 1.08 um halos::

    tap cut: spine gap 2.160 to 4.320 um keeps 4 of the 4 rows that the halos leave
    tap cut: spine gap 37.920 to 41.040 um keeps 0 of the 3 rows that the halos leave
    tap cut: spine gap 74.640 to 77.760 um keeps 0 of the 3 rows that the halos leave
    tap cut: spine gap 111.360 to 114.480 um keeps 0 of the 3 rows that the halos leave
    tap cut: spine gap 148.080 to 151.200 um keeps 7 of the 7 rows that the halos leave

For a separate reading from the rows, we listed the rows of each floorplan
database that contain the spine point (x = 35.856 um) in each gap. It agrees
with the report:

===================  ===========  ===================  ===========  ===========
Gap (um)             0.81 um,     0.81 um, rows at     1.08 um,     1.08 um,
                     report       the spine point      report       rows
===================  ===========  ===================  ===========  ===========
2.160 to 4.320       5 of 5       5 (2.16 to 3.51)     4 of 4       4
37.920 to 41.040     5 of 5       5 (38.88 to 40.23)   0 of 3       0
74.640 to 77.760     5 of 5       5 (75.60 to 76.95)   0 of 3       0
111.360 to 114.480   5 of 5       5 (112.32 to 113.67) 0 of 3       0
148.080 to 151.200   8 of 8       8 (149.04 to 151.20) 7 of 7       7
===================  ===========  ===================  ===========  ===========

With 1.08 um halos, rows 137 to 139 (39.15 to 39.96 um) remain only as
pieces from 0.864 to 24.030 um and from 47.682 to 100.656 um. These are the
parts west and east of the spine's halo span.

Where the tap stage cuts
------------------------

The 1.08 um channel still holds three whole rows, and a 1.00 um halo that
leaves the same three rows keeps them. The cut follows the space between the
two halos, not the number of rows. We ran the floorplan with other y halos
and counted the rows of the channel over lane 3:

=======  ==================  ===========
Halo um  Between halos um    Rows kept
=======  ==================  ===========
0.54     2.040               7 of 7
0.81     1.500               5 of 5
0.945    1.230               4 of 4
1.00     1.120               3 of 3
1.02     1.080               3 of 3
1.022    1.076               0 of 3
1.08     0.960               0 of 3
1.35     0.420               0 of 1
=======  ==================  ===========

A channel of less than 1.08 um between two halos, which is four rows, is cut
away across the spine. 2.0's 1.50 um channels clear that by 0.42 um.

Spare islands off rows
----------------------

The spare stage keeps the blocked spans of each row height by the row's
bottom, for all pieces at that height together, and a free span runs from one
blocked span to the next. With the channel rows cut over the spine, nothing
blocks the spine's span at those heights. The last free span of the west
piece then ran on to the east piece's end cap, and the stage placed each spine
island of the three channels at 32.886 um, on a row whose west piece ends at
24.030 um::

    spare island 1_spine  at 32.886 39.420, 0.10 um from its point 35.86 39.48

We ran detailed placement on that database, and it failed its check with 45
cells off rows, the 15 cells of each of islands 1_spine to 3_spine, as in run
36.

The stage now makes two checks, and both only read the database:

- The point of every spine island must lie on a row piece.
- Every island must lie wholly on one row piece at its height.

The first version of the second check compared the island with the piece that
the search returned, and it stopped 2.0's own layout at island 0_2. That
island stands at 53.514 um on the east piece of a row whose west piece the
search had found. The placement is legal, because the pieces share height and
orientation, so the check now accepts any piece at the island's height.

On the 1.08 um layout the stage stops with::

    spare island 1_spine: no row holds its point 35.856 39.480 um in the spine gap

We also ran a scratch copy of the stage without the point check. Its box check
stopped at the same island::

    spare island 1_spine: no row holds its box 32.886 to 38.880 um at 39.420 um

``make compact-spares-broken`` lays out 2.0 up to scan stitching with 1.08 um
y halos in build/grade900lp_compact/spares_broken, which takes about 10 s.
The floorplan log must show the channel over lane 3 cut (``keeps 0 of the 3
rows``). The spare stage then runs, and the target passes only when the stage
fails with the line above. It passed. It failed in each of these runs:

- The spare stage of d27ed18, in a copy of the working tree, ran to the end
  (``spare stage PASSED the layout with cut channels``).
- With 0.81 um halos, the floorplan kept the channel (``the floorplan kept
  the channel over lane 3``).
- Without 2.0's netlist, the target stopped at once (``no netlist``).

Unchanged databases
-------------------

Each stage was run once with the scripts of d27ed18 and once with the new
ones. ``cmp`` found the two outputs identical in every case, and each was
also identical to the file in the build folder, which was made with 6 or 8
threads.

=======  ================================================  ==========================
Release  File                                              cmp, before against after
=======  ================================================  ==========================
1.0      1_floorplan.odb                                   identical
1.4      1_floorplan.odb                                   identical
2.0      1_floorplan.odb                                   identical
1.4      5_spares.odb, from the build folder's             identical
         5_scan_stitch.odb
2.0      5_spares.odb, from the build folder's             identical
         5_scan_stitch.odb
=======  ================================================  ==========================

For 1.4 and 2.0 we also made the whole chain from the floorplan to the spare
stage with the new scripts through the layout rules. Each of 1_floorplan,
2_power_grid, 3_scan_swap, 4_global_place, 5_scan_stitch and 5_spares is
identical to the build folder's file. The spare lists and the stage logs,
apart from file paths, are the same as well.

Not checked
-----------

- The floorplans of 1.2 and 1.3 were not compared. 1.1 and 1.5 are ECOs and
  have no floorplan of their own.
- No stage after the spare stage was rerun with the new scripts. Its inputs
  are identical.
- 2.1's layout was not run. Its settings take 2.0's halos, and its rules
  rerun the floorplan and spare stages on their next make, because the
  scripts are inputs of those stages.
- The 1.08 um limit was measured with the sweep above on 2.0's outline only.
  It is not documented for the tap stage.
- CI and sign-off were not run.
