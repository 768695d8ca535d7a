First routed layout and port buffers
====================================

The first layout that ran through detailed routing (SRAM branch of run 02,
hold margin of run 03) routed with no overflow, no router violations and no
antenna violations. Sign-off's timing, electrical and clock checks then
passed slack and clocks and failed electrical::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 177 ports meet logic with no buffer or pad between:
            bin_lane_valid[0], bin_lane_valid[1], bin_lane_valid[2], bin_lane_valid[3],
            bin_picture_end and 172 more
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed

Cause
-----

The flow put no buffer on the ports. The ports that had one got it by
accident of repair (hold buffers, the scan output buffers and the scan
enable root).

Fix
---

Detailed placement now runs ``buffer_ports`` before ``repair_design``. It
added 277 input and 72 output buffers (BUFx2), so every switching port drives
or is driven by one known cell.

Results
-------

==========================  ==========  ==========
Routed layout               before      after
==========================  ==========  ==========
Ports without a buffer      177         0
Worst setup, SS (flow)      +67.0 ps    +73.5 ps
Worst hold, FF (flow)       +5.1 ps     (not read)
Hold cells                  3,148       2,676
Placed cells                44,386      44,305
==========================  ==========  ==========

Sign-off was not run on the layout with port buffers alone. Run 05 carries
them together with the new chain order.
