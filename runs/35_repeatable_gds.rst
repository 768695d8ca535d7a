Run 35: repeatable GDS stream
=============================

Runs 29 and 33 found that the GDS of 1.4 and of 1.5 had other digests in
the release run than in the set built before it from the same layout, and
that 1.5's masks file differed as well. This run traced both and made the
stream repeatable. It read the six final layouts of the build folder and
the build folders that runs 29 and 33 kept. Every DEF of
the three folders has its release digest (``make check-digests`` gave 24 of
24 on the build folder, and sha256sum the same DEF digests in the other
two).

Cause
-----

``scripts/compare_gds_records.py`` walks two GDS files record by record and
reports the records that differ by kind. On the final GDS of the build
folder against that of run 33, for each of 1.0 to 1.5, the files have the
same size, record count, structure order, library name and units. Only the
BGNLIB record and the BGNSTR record of every structure differ, and only in
their date fields, which hold the time the file was written::

    build/grade900lp_eco2/layout/final.gds: 7543556 records, 115 structures, library asap7sc7p5t_28_R, units 2.5e-10 m per database unit
    first BGNLIB difference at byte 6: 2026-12-24 05:21:17, 2026-12-24 05:21:17 against 2026-12-24 08:21:20, 2026-12-24 08:21:20
    first BGNSTR difference at byte 74: 2026-12-24 05:21:17, 2026-12-24 05:21:17 against 2026-12-24 08:21:20, 2026-12-24 08:21:20
    compare_gds_records: FAIL, differing records: BGNLIB 1, BGNSTR 115

1.4's GDS of the build folder against run 29's gives the same picture, so
the digest that run 29 left untraced (637250c2... against 05ffb991...) has
this cause too. Note that the library name is that of the last kit GDS
read into the layout. It is the same in every stream.

The two masks files of 1.5 differ in one line, the elapsed time that the
layer comparison prints at its end (``41 layers compared in 54.4 s``
against ``37.9 s``). Its 41 layer lines are equal. The hand-off manifests
of 1.4 and 1.5 differ in the commit line, in the GDS digest and, for 1.5,
in the masks file's digest. No other line differs.

Fix
---

``flow/stream_gds.py`` now writes the GDS with timestamps off, so the date
fields are zeros (commit 69cf5f8). Every configuration streams through this
script, 1.5's rule included.

In a scratch folder beside the build folder, each of the six DEFs was
streamed once with the script of commit 98bf518 and twice with that of
69cf5f8, with the settings, LEFs and kit GDS of the make rule. Each stream took about 40 s and
600 MB. The old stream against the build folder's GDS differs only in the
dates, so the scratch command is the rule's. The old stream against the new
one was compared layer by layer with ``scripts/compare_gds_layers.py`` and
record by record with the dates left out. The two new streams were compared
record by record with the dates included.

=======  ==========  ==========  ===========  ==========  ============  ==========================
Release  Structures  Records     Old and new  Old and     Two new       Digest of the new stream
                                 layers       new         streams
                                 differing    records     records
=======  ==========  ==========  ===========  ==========  ============  ==========================
1.0      108         7,463,265   none of 41   dates only  equal         d2edc5776ece0218...
1.1      108         7,532,235   none of 41   dates only  equal         6d2b260d6bd5464a...
1.2      105         7,419,710   none of 41   dates only  equal         ce73d7e933bca100...
1.3      111         7,650,119   none of 41   dates only  equal         cfac582058c73a10...
1.4      115         7,538,380   none of 41   dates only  equal         3753c79b0edfd7ac...
1.5      115         7,543,556   none of 41   dates only  equal         8c374d6e6303f78d...
=======  ==========  ==========  ===========  ==========  ============  ==========================

The layer comparison of the new 1.4 and 1.5 streams gives the listing of
1.5's masks file line for line, apart from the paths and the elapsed time.
After the change, a make run in the build folder restreamed 1.4's GDS
through the rule itself and got 3753c79b... as well.

==============================================  ======================  ======================
Two streams of one DEF                          Before                  After
==============================================  ======================  ======================
Differing records                               BGNLIB, every BGNSTR    none
GDS digest                                      differs                 equal
Files in runs/release_digests.txt               24                      30
==============================================  ======================  ======================

Release digests
---------------

runs/release_digests.txt now lists the final GDS of 1.0 to 1.5 under their
build paths, with the digests of this run's new streams, which are the same
for both streams of each release. The check passed on a folder that holds
the build folder's netlists, DEFs and SPEFs beside the new streams::

    digests: pass, 30 of 30 files as released

It failed on two bad inputs, a list with the last digit of 1.3's GDS digest
changed and a copy of 1.5's GDS with one coordinate byte changed::

    DIFFERENT  build/grade900lp/layout/final.gds released cfac...2cfa0 found cfac...2cfa1
    digests: FAIL, 29 of 30 files as released (1 different)
    DIFFERENT  build/grade900lp_eco2/layout/final.gds released 8c374d6e... found 2ea8f41f...
    digests: FAIL, 29 of 30 files as released (1 different)

The record comparison failed on the same changed copy (``differing
records: XY 1``) and on a copy cut short by 100 bytes (``record of length
12 at byte 68245692 does not fit``).

Not checked
-----------

- Sign-off's DRC and LVS did not run on the new streams. Only KLayout read
  them, in the two comparisons.
- The final GDS of 1.0 to 1.3 and 1.5 in the build folder are still the old
  streams, so ``make check-digests`` on it now fails with 5 of 30 files
  different until their rules stream them again. The rules do so on the
  next make, since the script is one of their inputs.
- The masks file still carries the elapsed time, so it and the 1.5 manifest
  line that holds its digest are not yet repeatable. The hand-off sets were
  not gathered again.
