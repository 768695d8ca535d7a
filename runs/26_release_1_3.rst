Run 26: release 1.3
===================

Release 1.3 is commit e5d1302. We ran ``make release`` on a fresh clone of
that commit beside the project's locked limits. The target removed every
result, rebuilt the 1.0 layout, the 1.1 ECO, the 900 MHz grade and the
low-power grade, gathered and timed the four hand-off sets, compared their
views with flat timing, and ran the whole sign-off of the four
configurations with ``--release``, two at a time side by side with 6 jobs
each, then the own checks of the four layouts, the digest check and the LEF
check of both grades. It took 79 minutes and exited 0.

Verdict
-------

::

    SIGNOFF PASS moberly_rmc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS moberly_rmc_900: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS moberly_rmc_eco1: 31 passed; not applicable: antenna, levels, faults
    PASS  frozen       4 of 4 items passed, 102 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS moberly_rmc_900lp: 31 passed; not applicable: antenna, levels, faults

    grade900-check-floorplan PASS
    grade900-check-meeting PASS
    check-scan PASS
    check-reset-x PASS
    check-vt PASS
    check-clocks PASS
    digests: pass, 12 of 12 files as released
    lef: pass, 354 pins, 372 pin shapes and 11 obstruction shapes as in views/1.1/moberly_rmc.lef

The last block is the low-power grade's own checks; those of 1.0, 1.1 and
1.2 passed in the same form, and the LEF check passed for both grades. The
sign-off runs took 22 to 25 minutes each. signoff/pending was empty. The
low-power grade's record check found its figures within 2% of run 25's, its
rebuilt check found the committed views/1.3 equal to the views built here,
and its goals held both power goals (74.26 and 61.02 mW). The rebuilt 1.3
netlist, DEF, SPEFs and Liberty views are byte for byte those of run 25, and
the rebuilt 1.0, 1.1 and 1.2 netlists, DEFs and SPEFs have the digests of
runs 15, 18 and 22. runs/release_digests.txt now holds 1.3's digests from
this run too.

Hand-off set 1.3
----------------

``make handoff-1.3`` wrote build/handoff-1.3/manifest.txt::

    commit e5d1302a431b8e51e5448ed32a008679060274d4
    file                                bytes  sha256
    moberly_rmc.gds                  69256906  ae6ca8431f27c811cdbfcb208d899de7580f4f6f7f1cbab19c10af38499254c9
    moberly_rmc.lef                     54693  cf397dc635181d00423dd2458cea1304b471e5c24980e47dcde84f9416a2ff7b
    moberly_rmc.v                     5808549  e05f7abe18acee8acbc82df03c228c58d323e61f0220ce8e998d76323973c7e4
    moberly_rmc_ss.spef              49639717  36ce83607e98efe5b893f71624db22014bb7bd4d61b6dbd478302ff2803d5aa8
    moberly_rmc_ss.lib                 952292  78294c205c3bacd9edb6fc37e612b00087fc08c2744405ce50d08210be1637b8
    moberly_rmc_ff.spef              49639720  43ff2631f9b6cddf55777e33543d1c6d13ced5db313f83319e0104ad6b27377f
    moberly_rmc_ff.lib                 946051  b336fa7e5ebaccf4019a7d3cb9d28e2747d6202e890b6aa8a89a06713a40c819
    moberly_rmc_func.sdc               172413  0400de3067cbfa1faf7983ac4a0f83d0477143b6a5b137f4fdb89cc4fcaa9988
    moberly_rmc_shift.sdc              172547  1fddfd08db4bc8928e15f51c7bb6f8000c65a1b5114e6261043e8c576943199f
    moberly_rmc_scan_chains.txt        699737  b3728430288dbbe995f9d10fc5bb925f6ea35a4154e462d7a513a7b009eda548

The LEF has the digest of the 1.0, 1.1 and 1.2 LEF. Each set timed in a
fresh OpenSTA session, in ps:

======  ======  ===========  ===========  ===========  ===========
Mode    Corner  1.2 setup    1.2 hold     1.3 setup    1.3 hold
======  ======  ===========  ===========  ===========  ===========
func    SS      +41.1        +21.9        +31.5        +23.4
func    FF      +312.0       +7.5         +298.5       +7.5
shift   SS      +9068.2      +28.4        +9101.9      +27.3
shift   FF      +9480.5      +8.7         +9500.2      +9.3
======  ======  ===========  ===========  ===========  ===========

The functional mode leaves the three reset synchronizer first stages
unconstrained. The shift mode leaves 14,927 endpoints untimed in 1.2 and
15,215 in 1.3 for the kit's clock gate model, which passes no rising edge
with its test enable held high; in 1.3 the SRAM pins sit behind such gates.
The view comparison found no Liberty view optimistic beyond a port's flat
margin in any of the four sets.

Timing paths
------------

The worst paths of the 1.3 configuration come from sign-off's timing
reports of this run, in the grade's output folder
(build/signoff/moberly_rmc_900lp of the release clone). We read
``timing/func/SS/setup.rpt``, ``timing/shift/SS/setup.rpt``,
``timing/func/FF/hold.rpt`` and ``timing/shift/FF/hold.rpt``. The excerpts
below keep the delay, time and description columns (ns) of the lines that
matter.

Functional setup at SS, +41.3 ps, from ``g_lane[3].u_lane.l6_group[0]`` to
``g_lane[3].u_lane.u_staging.entry_estimate[2][144]``::

    0.0547    0.0977 ^ clock_register_trunk/Y (BUFx16f_ASAP7_75t_L)
    0.0877    0.1854 ^ clkbuf_leaf_0_clk/Y (BUFx16f_ASAP7_75t_L)
    0.0007    0.3302 ^ g_lane[3].u_lane.l6_group[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.0932    0.4234 v g_lane[3].u_lane.l6_group[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    0.0727    1.1943 ^ _55293_/Y (OR2x4_ASAP7_75t_L)
    0.0694    1.2636 ^ rebuffer1071/Y (BUFx3_ASAP7_75t_L)
              1.2665   data arrival time
    0.0609    1.2507 ^ clkbuf_1_1__f_clk/Y (BUFx16f_ASAP7_75t_L)
    0.0005    1.3666 ^ g_lane[3].u_lane.u_staging.entry_estimate[2][144]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   -0.0400    1.3266   clock uncertainty
    0.0189    1.3455   clock reconvergence pessimism
   -0.0378    1.3078   library setup time
              0.0413   slack (MET)

The data path takes 936 ps through the flop and 21 cells, four of them full
adders, and ends on a fanout of 25 and 24 loads. The capture clock arrives
74.6 ps before the launch clock, of which 18.9 ps comes back as common path
credit. Logic depth limits the path, and so does the skew between the
branches below ``clkbuf_leaf_0_clk`` (87.7 ps after the trunk output, late)
and ``clkbuf_1_1__f_clk`` (60.9 ps, early).

Shift setup at SS, +5,442.4 ps, from ``init_valid`` to
``u_ingress.init_held_word[49]``::

    0.0011    0.3181 ^ g_lane[0].u_lane.u_staging.entry_estimate[2][51]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    4.0000    4.3181 v input external delay
    0.0304    4.3499 v hold4564/Y (BUFx4_ASAP7_75t_L)
    0.0724    4.5694 v rebuffer411/Y (BUFx3_ASAP7_75t_L)
    0.0221    4.7545 v hold6269/Y (BUFx2_ASAP7_75t_L)
              4.7546   data arrival time
    0.0014   10.2533 ^ u_ingress.init_held_word[49]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
              5.4424   slack (MET)

The 4 ns input budget of the shift mode sets this path. Its own delay is
436.5 ps, of which 244.3 ps is in the ten hold buffers that the layout put
on this input, and it leaves 5.44 ns of the 10 ns shift period unused.

Functional hold at FF, +7.1 ps, from ``g_lane[0].u_lane.init_copy_word[13]``
to the scan input of ``g_lane[1].u_lane.init_copy_word[59]``::

    0.0238    0.0652 ^ clkbuf_1_0__f_clk/Y (BUFx12f_ASAP7_75t_L)
    0.0202    0.0991 ^ g_lane[0].u_lane.u_gate.u_cell/GCLK (ICGx2_ASAP7_75t_L)
    0.0017    0.1405 ^ g_lane[0].u_lane.init_copy_word[13]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    0.0303    0.1708 v g_lane[0].u_lane.init_copy_word[13]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    0.0001    0.1709 v g_lane[1].u_lane.init_copy_word[59]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
              0.1709   data arrival time
    0.0216    0.1188 ^ g_lane[1].u_lane.u_gate.u_cell/GCLK (ICGx2_ASAP7_75t_L)
    0.0014    0.1677 ^ g_lane[1].u_lane.init_copy_word[59]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    0.0080    0.1757   clock uncertainty
   -0.0183    0.1574   clock reconvergence pessimism
    0.0063    0.1638   library hold time
              0.0071   slack (MET)

This is a scan link with no logic between the two lanes' clock gates, both
below ``clkbuf_1_0__f_clk``. The early launch clock and the late capture
clock are 27.2 ps apart, of which 18.3 ps comes back as common path credit,
against 30.4 ps of clock to output and wire. The skew between the two gated
branches limits it. Sign-off times the scan input in the functional mode as
well.

Shift hold at FF, +7.1 ps. It is the same path with the same figures, line
for line, since both modes share the core clock tree and the scan links.

Not checked
-----------

- DRC ran on the command's sample of 36 of 176 windows in each
  configuration.
- The SRAM model is typical only, so SRAM timing, power, IR and leakage
  figures are estimates, and the GDS holds the macros as empty cells.
- The rtl check of each configuration leaves about 53 of 35,800 compare
  points to 20,000 random cycles.
- Shift mode of the hand-off sets in OpenSTA, with the kit's clock gate
  model, and the TT corner of the hand-off sets.
- No testbench run sees a clock gate enable stuck high, which changes only
  power (run 25).
