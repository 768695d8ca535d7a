Run 23: profile of release 1.2 in the low-power grade's window
==============================================================

Before the first layout of the low-power 900 MHz grade, release 1.2 was
measured in the grade's power window, 1,000 to 23,000 ns of the workload
run, inside the traffic (first vector at 464 ns, last scale at 23,376 ns).
The layout was 1.2's routed database rebuilt at commit cd9d408, whose
netlist, DEF and SPEFs have run 22's digests.

Power by group
--------------

``make grade900lp-power-profile`` runs sign-off's power and IR checks on
1.2's configuration with the grade's locked limits in place of 1.2's, with
an output folder of its own (build/grade900lp/profile/window_1_2). It
simulates the workload on 1.2's final netlist and takes the activity from
1,000 to 23,000 ns of the run's 76,119 ns, at TT, with 4.5 mW added for each
SRAM. Every SRAM figure is an estimate on the macro's typical-only model.

===========================  ===========  ===========================
Group                        Window       Plan
===========================  ===========  ===========================
SRAMs (``macro_power_mw``)   85.31 mW     85.2 mW
Clock tree                   4.59 mW
Sequential                   6.07 mW
Combinational                3.26 mW
Logic, the three above       13.92 mW     13 to 18 mW
Leakage (inside the above)   1.23 mW
Block (``power_mw``)         99.23 mW     about 98 to 103 mW
Static IR drop               1.15% VDD,
                             1.23% VSS
===========================  ===========  ===========================

Of the 85.31 mW in the SRAMs, 40.5 mW is the 4.5 mW a macro that sign-off
adds from the limits and 44.8 mW is the macros' own Liberty power, almost
all of it clock pin energy. Over the whole workload run the same layout
reads 94.93 mW (run 21), since most of that run is the register readout of
the sums.

SRAM enable duty
----------------

``make grade900-enable-duty`` runs the workload on 1.2's RTL (the grade's
copy in build/grade900) with a monitor bound into each SRAM wrapper
(scripts/sram_enable_duty.sv). It counts the 19,784 clock cycles of the
window at the bench's 1.112 ns:

======================  =========  =========  =========
Macro                   Read       Write      Either
======================  =========  =========  =========
Lane 0 context, low     0.432      0.439      0.571
Lane 0 context, high    0.426      0.432      0.563
Lane 1 context, low     0.438      0.445      0.581
Lane 1 context, high    0.419      0.426      0.558
Lane 2 context, low     0.427      0.434      0.568
Lane 2 context, high    0.427      0.434      0.566
Lane 3 context, low     0.431      0.438      0.570
Lane 3 context, high    0.426      0.433      0.565
Sums                    0.525      0.525      0.694
======================  =========  =========  =========

The plan expected about 42% for each context port and about 0.52 a cycle
for the sums macro, and about 56% with one gate a macro enabled by either
port. The measured duties are within a point of it.

Expectation for 1.3
-------------------

With one gate per port each macro draws its clock pin energy only in its
ports' enabled cycles: 2.42 mW a port at full duty, so about
40.5 + 8 x (2.42 x 0.863 + 0.13) + (2.42 x 1.05 + 0.13) = 61 mW in the
SRAMs against the goal of 64.0. With the logic at 13.9 mW the block would
draw about 75 mW against 80.0, so SRAM gating alone reaches both goals and
no other group had to be recovered. One gate a macro (duty "either") would
give about 40.5 + 8 x (4.84 x 0.568 + 0.13) + (4.84 x 0.694 + 0.13) =
67.0 mW, over the goal, so each port gets its own gate.
