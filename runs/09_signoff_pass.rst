Run 09: whole sign-off passes
=============================

We rebuilt the layout of commit 7fc351c from a clean build folder with
``make layout`` and ran the whole sign-off on it with ``--record``. The
layout stages, settings and netlist are those of run 08. The commit adds the
merge-order case of the burst run and takes the two IR drop rows of run 07
off the pending list, since run 08 had brought both rails under 2%.

::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS moberly_rmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

==============================================  ===================================
Item                                            Run 09
==============================================  ===================================
Setup, SS, ``func``                             +74.7 ps, ``u_accumulate.a3_from_a6``
                                                to ``u_accumulate.write_data[30]``
Hold, FF, both modes                            +7.1 ps, scan path between two
                                                ``init_copy_word`` bits of lane 1
Hold, SS, ``func`` and ``shift``                +25.2 ps
Clock arrival at the flops, mean                263 ps SS, 155 ps FF
Clock skew, port registers                      11.1 ps SS (at most 62.5)
Clock slew, TT                                  24.8 ps (at most 60)
IR drop                                         1.02% VDD, 1.10% VSS
Power, TT, whole workload run                   84.03 mW, 75.93 mW in the SRAMs
Lines and branches covered                      99.69%, 99.66%
Mutants caught                                  27 of 30, control 20 of 20
DRC                                             0 judged markers on 36 of 176 windows
Synthesized cells                               35,454
==============================================  ===================================

The own checks (``make checks``) passed on the same layout: scan shift
through all 17 chains, reset from unknown state on the RTL and the routed
netlist, no SLVT cell, and the clock check on the routed database
(insertion to the flops 294.7 ps at SS and 173.9 ps at FF in both modes,
least SRAM lead 57.3 ps at FF, as in run 08).

Surviving mutants
-----------------

The three survivors change nothing that the ports can see, for the reasons
below, so no test can catch them.

- Survivor 5 inverts bit 0 of ``claimed_before_l4`` in
  ``claimed_before_l4 >= 3'd2`` (lane 3). For a 3-bit value the comparison
  depends on bits 2 and 1 only.
- Survivor 12 ties ``!refit_active`` to 1 in the merge queue's issue enable.
  A pass starts only with the merge queue and the accumulate unit empty and
  every lane drained, and the refit stall that the marker raised freezes the
  lanes until ``refit_done``, a cycle after ``refit_active`` falls. No
  observation enters the queue during a pass, so the term never decides.
- Survivor 27 removes the reset of ``closed_count`` in lane 3's staging.
  During a core reset every entry is cleared at the first edge, so each
  closed bank reads as empty and is freed one an edge. The count therefore
  reaches 0 within four edges, and the specified minimum ``rst_n`` pulse of
  16 ``clk`` cycles keeps the core in reset for at least 15.

Not checked
-----------

- DRC ran on 36 of the die's 176 windows, the command's sample. On the same
  layout, run 08 drew two other samples of 36 with seeds 1 and 2, also
  clean. The other windows were not checked.
- The SRAM timing, power and IR figures rest on the macro's typical-only view
  and are estimates. Setup and hold into and out of the SRAMs use the same
  delays at SS and FF.
- Current density, for which the kit gives no limit.
