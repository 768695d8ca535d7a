Run 48: reset entry ECO (release 2.3)
=====================================

In releases 1.0 to 2.2 a core reset let one more transfer through at each
of ``bin_ready``, ``init_ready`` and ``scale_valid``, at the edge at which
the core clears. This run shows the fault with a new bench case, mends it in
the RTL, makes the mend as an ECO on 2.2's routed layout, and signs the
result off as ``moberly_rmc_1000lp_eco4`` with ``--record``.

Cause
-----

``rmc_reset_sync`` gives the core its reset from the second of two
rising-edge flops, and the three handshake registers were cleared by that
reset like every other register. With ``rst_n`` falling between edges N and
N + 1, the core is in reset from N + 2 and clears at N + 3, but the three
registers still hold the values loaded at N + 2, so edge N + 3 takes a
vector, an init word or a scale that the reset drops.

The bench case (eco/reset_readies_bench.patch, resets run) drops ``rst_n``
10%, 17%, 50% and 90% of a period after a clk edge, once while vectors
stream back to back with bypass bins, once while an init stream runs and
once while scales leave with ``scale_ready`` high, and holds the item on
offer through the reset. On 2.2's RTL it fails 15 times, for example::

    reset entry, rst_n at 10%: bin port took a transfer at pin + 3 (edge 253896) inside the reset
    reset entry, rst_n at 10%: bin port took another item at pin + 165, not the one held

At 90% the bench counts a transfer at pin + 3 as taken before a reset that
needed a third synchronizer edge, so 2.2 passes there; it is caught at the
other three phases.

First try
---------

Clearing the three registers from the synchronizer's first flop gives the
wanted edges, and the RTL passed the bench case. The ECO of that mend (three
AND gates on the first flop's output) failed sign-off's crossings check::

    fail reset/rst_n: rst_n to u_core_reset_sync.first_stage: stage 1 of 2 (u_core_reset_sync.first_stage) must feed one flip-flop of its own clock and nothing else, and feeds u_core_reset_sync.second_stage, u_egress.scale_valid, u_ingress.bin_ready and 1 more

A mend that clears the registers from the second flop and delays the core
reset by one edge was worked through on paper and not built. The first flop
would feed the second alone, but the ports would take the same transfer at
N + 3 as 2.2, only before the reset, so no test at the ports could tell it
from 2.2.

Fix
---

eco/reset_readies.patch gives ``rmc_reset_sync`` a parameter for a second
stage on the falling edge of ``clk``, set for the ``rst_n`` synchronizer
alone. The first flop feeds that stage alone, the core reset is a rising
flop behind it with 2.2's edges, and the three registers clear from the
falling-edge stage as well as from the core reset. On 2.3's RTL the twelve
runs pass in 5.3 s, and at every phase the last transfer is at N + 2 and a
held vector or init word is taken at the 133rd edge after the release.

ECO on 2.2's routed layout
--------------------------

flow/eco4_reset_readies.tcl adds six cells into fill::

    new cells 6, each with a new output net
    rewired nets of release 2.2 6, fill taken out 27
    cell eco4_middle_stage_tie TIELOx1_ASAP7_75t_L
    cell u_core_reset_sync.g_early.middle_stage$_DFF_N_ SDFLx1_ASAP7_75t_L
    cell eco4_second_stage_next INVx1_ASAP7_75t_L
    cell eco4_bin_ready_next AND2x2_ASAP7_75t_L
    cell eco4_init_ready_next AND2x2_ASAP7_75t_L
    cell eco4_scale_valid_next AND2x2_ASAP7_75t_L

The falling-edge flop is on the first flop's clock leaf, the one new sink
of the tree, and the first flop's scan path to the next flop of chain 7
leaves from it. In shift mode it takes the first flop's chain bit on its
data input, so it is a lock-up stage that adds no shift edge and no
inversion, and the chain list stays 2.2's. The repair found nothing to do::

    before, scan_en free:  ss setup 10.5 hold 25.0  ff setup 249.7 hold 7.7
    repair: 0 cells added or resized
    after, scan_en free:   ss setup 10.5 hold 25.0  ff setup 249.7 hold 7.7

The half-cycle paths on the flow's extraction, setup at SS and FF:

======================================  ========  ========
Path                                    SS ps     FF ps
======================================  ========  ========
first flop to falling-edge flop         +337.3    +396.6
falling-edge flop to ``scale_valid``    +150.3    +280.9
falling-edge flop to ``bin_ready``      +179.3    +308.6
falling-edge flop to ``init_ready``     +179.8    +308.7
falling-edge flop to the core reset     +200.2    +312.4
falling-edge flop to chain 7's next SI  +152.6    +288.1
======================================  ========  ========

Hold on these paths is at least +482 ps. ``scale_valid`` sits 90 um from
the synchronizer at the north edge, with no buffer on the way. With the
falling edge at half the period, ``clk`` needs a low phase of at least
350 ps and a high phase of at least 163 ps at SS.

The equivalence of the routed netlist with the synthesis of 2.3's RTL, and
of the same change on 2.2's placed change (CI), both end EQUIVALENT.

Review
------

The design review of the change (R1 to R6) found two serious faults in the
first ECO layout. It had been signed off with 2.2's bench, which cannot see
the change, so the three planted faults passed every run; the bench patch
above closes that. Its falling-edge flop had its scan pins tied low and was
on no chain, while the floorplan and scan check counted rising-edge scan
flops only and passed; the lock-up placement and a check that counts every
scan flop and follows lock-up stages close that. With the stage's output
taken off the chain in a DEF edited by hand, the check fails::

    FAIL  0 of 1 falling-edge flops in a chain as lock-up stages

The project's clock check also read the falling-edge flop's arrival at its
rising edge, and now takes each sink's active edge.

Sign-off
--------

``signoff run signoff/moberly_rmc_1000lp_eco4.toml -j 6 --record``::

    PASS  crossings    6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  faults       10 of 10 items passed
    PASS  goals        9 of 9 items passed
    SIGNOFF PASS moberly_rmc_1000lp_eco4: 31 passed; not applicable: antenna, levels, record

The faults check caught each of the three new faults in the resets run::

    reset_readies_late caught by bench:run/test=resets: ... reset entry, rst_n at 10%: bin port ...
    reset_scale_valid_late caught by bench:run/test=resets: ... reset entry, rst_n at 10%: scale po...
    reset_early_from_second_stage caught by bench:run/test=resets: ... reset entry, rst_n at 10%: bin port ...

``make eco4-checks`` passed all 11 of its parts, among them the floorplan
and scan check (17 chains, 11,497 of 11,497 scan flops, 1 of 1 lock-up
stages), the shift simulation through every chain, the four-state reset
check, the census and the LEF check against views/2.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.2 (run 46)
     - 2.3 (this run)
   * - Setup at SS, worst mode
     - +16.9 ps
     - +16.9 ps
   * - Hold at FF and SS
     - +7.2, +24.9 ps
     - +7.2, +24.9 ps
   * - Power and SRAM power at TT, traffic window (estimate)
     - 82.84, 67.69 mW
     - 82.84, 67.69 mW
   * - Static IR drop, VDD and VSS (estimate)
     - 0.80%, 0.88%
     - 0.80%, 0.88%
   * - Clock insertion at SS and FF, SRAM lead at FF
     - 335.1, 204.4 ps; 61.8 ps
     - 335.1, 204.4 ps; 61.8 ps
   * - Port skew
     - 18.0 ps
     - 18.0 ps
   * - Throughput, marker to last scale
     - 0.9706, 320
     - 0.9706, 320
   * - Cells added, moved, removed; nets rerouted
     - 4, 0, 0; 13
     - 6, 0, 0; 12
   * - Placed cells, sign-off's count
     - 42,914
     - 42,920
   * - Coverage, mutants, faults caught
     - 99.7% / 99.7%, 90% / 100%, 7 of 7
     - 99.7% / 99.7%, 90% / 100%, 10 of 10

Not checked
-----------

- Metastability is not simulated. A falling-edge flop that settles late can
  meet the core reset (+200 ps at SS) and miss ``scale_valid`` (+150 ps),
  and the port then takes one transfer at the edge at which the core clears.
  The kit gives no metastability data, so no failure rate is derived.
- The bench's 90% phase cannot tell 2.3 from 2.2, and no run takes the
  third synchronizer edge, which RTL simulation never shows.
- No ATPG was run, so the lock-up stage's coverage is reasoned, not
  measured.
- The core side of the register port still takes a request at the edge at
  which the ``clk`` copy of ``cfg_rst_n`` clears it (review R5); the RTL was
  not changed for it.
