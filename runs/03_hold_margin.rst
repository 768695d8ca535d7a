Hold margin at the clock tree
=============================

The first complete clock tree stage repaired hold at FF to a margin of
15 ps and added 6,810 hold buffers, 5.2% of the cell area, which took
utilization from 60% to 65%.

Cause
-----

Before repair only 476 endpoints failed hold at FF, but 6,136 were within
15 ps. Almost all were scan inputs, where a chain link has no logic and its
slack is clock-to-output less hold time, uncertainty and the skew between the
two flops::

    ff {SI neg} 220 {SI 0-5} 391 {SI 5-10} 1154 {SI 10-15} 4023
    ff {D neg} 256 {D 0-5} 4 {D 5-10} 63 {D 10-15} 130

The 256 failing D endpoints are the input port registers, whose minimum
input delay is 0 against the mean clock arrival.

Fix
---

The margin is 6 ps, which covers the 4 to 6 ps by which flat timing at a top
level reads hold inside a block worse than the block alone. No further margin
was kept for the change from estimated to extracted wires, and sign-off's hold
at FF came out 4.9 ps positive on the first routed layout (run 04).

Results
-------

=======================  ==========  ==========
Clock tree stage         15 ps       6 ps
=======================  ==========  ==========
Hold cells added         6,810       2,188
Cell area                10,573 um2  10,196 um2
Utilization              65%         63%
Worst hold, FF           +9.2 ps     +6.2 ps
Worst setup, SS          +62.0 ps    +63.1 ps
=======================  ==========  ==========

Placed cells were not recorded for the 15 ps trial.
