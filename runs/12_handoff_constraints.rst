Run 12: hand-off set and constraints
====================================

``make handoff`` gathers the views that the chip team receives into
build/handoff and writes a manifest of them. We built it on the layout of
run 10, which is the layout of run 09 (commit 7fc351c) rebuilt unchanged and
signed off at commit e13a0a0. The GDS and DEF have the checksums that the
run 10 sign-off report lists as its inputs. The set was made at commit
70fff5f with the hand-off rules not yet committed, so the manifest marks the
commit as modified. On the built layout ``make handoff`` took 92 s, ten
router sessions of about 6 s each and the hashing of the layout stages, and
``make handoff-timing`` took another minute.

============================  ============  =====================================
File                          Bytes         Made by
============================  ============  =====================================
``moberly_rmc.gds``           67,655,648    the layout, copied
``moberly_rmc.lef``           54,663        the views, copied
``moberly_rmc.v``             5,660,949     the layout, copied
``moberly_rmc_ss.spef``       47,941,092    the views, copied
``moberly_rmc_ff.spef``       47,941,097    the views, copied
``moberly_rmc_ss.lib``        955,440       the views, copied
``moberly_rmc_ff.lib``        931,725       the views, copied
``moberly_rmc_func.sdc``      163,063       written by the router at SS
``moberly_rmc_shift.sdc``     163,197       written by the router at SS
============================  ============  =====================================

Constraints
-----------

The committed SDC takes every port budget from the mean clock arrival at the
block's registers through the sign-off SDC helper, which the chip team does
not have. The router therefore reads each mode's SDC on the routed database
at SS, with the clock tree built and the clocks propagated as in sign-off,
and writes it back. The written file holds clocks, uncertainty, case
analysis, drivers, loads, derates, the 10% derate of the SRAM macro, the
maximum delays with ``-ignore_clock_latency`` and the false paths, all by
literal name, and no procedure or sourced file.

Each port delay keeps its ``-reference_pin``, now a literal register clock
pin. The timer computes that pin's clock arrival at whatever corner it
loads, so one file serves SS and FF. A plain number in its place would carry
the SS mean arrival (263 ps) to FF, where the mean is 155 ps. The pins that
the router chose at SS are ``g_lane[2].u_lane.l3_estimate[15]$_DFF_P_/CLK``
for ``clk`` and ``u_config.held_wdata[7]$_DFFE_PP_/CLK`` for ``cfg_clk``.
Sign-off, which picks the register nearest the mean at each corner on its
own extraction, chose a staging register of lane 1 at SS and one of lane 2
at FF for ``clk``.

``make handoff`` checks each written SDC. For each mode and corner, one
router session reads the committed SDC and another the written one, and both
report the slack of every endpoint::

    mode   corner endpoints  differ           setup ps            hold ps
    func   ss         49120       0      67.686/67.686      26.476/26.476
    func   ff         49120     743    362.209/361.138        7.115/7.115
    shift  ss         49120       0  5426.793/5426.793      26.476/26.476
    shift  ff         49120     743  5671.660/5670.589        7.115/7.115

At SS the two reports are identical, and the rule fails if they are not. At
FF only port endpoints move, because the committed SDC then picks its
reference pin at FF. The worst setup path at FF starts at a port, so it
moves by 1.07 ps in the router's timer. To see that the check catches a lost
constraint, we read three damaged copies of the func SDC at SS. Without the
SRAM derate 278 endpoint slacks changed, without the case analysis 769, and
without the drivers 48,986.

Timing of the set
-----------------

``make handoff-timing`` runs one OpenSTA session for each mode and corner
that reads only the hand-off netlist, the SPEF of its corner, the mode's
hand-off SDC and the kit's Liberty. The sign-off figures are those of
run 10.

==========  ======  ==============  ============  ==========
Mode        Corner  Check           Sign-off ps   Hand-off ps
==========  ======  ==============  ============  ==========
``func``    SS      setup           74.715        67.843
``func``    SS      hold            25.179        26.493
``func``    FF      setup           364.368       361.208
``func``    FF      hold            7.129         7.116
``shift``   SS      setup           5,434.609     9,081.790
``shift``   SS      hold            25.179        29.945
``shift``   FF      setup           5,676.010     9,493.173
``shift``   FF      hold            7.129         9.834
==========  ======  ==============  ============  ==========

To find the causes we ran OpenSTA on the same netlist with sign-off's own
parasitics, the committed SDC and sign-off's copy of the kit's sequential
Liberty, and then replaced one input at a time: the SDC by the hand-off SDC,
the parasitics by the hand-off SPEF and the Liberty copy by the kit's. The
first session gives the sign-off figures exactly for ``func`` at SS and
within 0.6 ps elsewhere, and that rest is counted with the reference pin
below.

==========  ======  =====  ==============  ==========  ===========
Mode        Corner  Check  Reference pin   Parasitics  Clock gates
==========  ======  =====  ==============  ==========  ===========
``func``    SS      setup  0               -6.87       0
``func``    SS      hold   0               +1.31       0
``func``    FF      setup  -0.57           -2.59       0
``func``    FF      hold   0               -0.01       0
``shift``   SS      setup  +2.75           -10.26      +3,654.69
``shift``   SS      hold   0               +1.31       +3.45
``shift``   FF      setup  -0.57           -4.57       +3,822.30
``shift``   FF      hold   0               -0.01       +2.72
==========  ======  =====  ==============  ==========  ===========

Parasitics
~~~~~~~~~~

The hand-off SPEF is the router's extraction, written with the views, and
sign-off extracts its own from the same rules. The router's holds 11% more
wire capacitance in total (48.6 against 43.7 pF over 42,198 nets). The worst
``func`` setup path at SS is ``u_accumulate.a3_from_a6`` to
``u_accumulate.write_data[30]`` in both. With the hand-off SPEF its loads
are about 2% larger (17.34 against 16.93 fF on the ``_48324_`` OR3x4
output), its data arrive 5.6 ps later and its required time is 1.3 ps
earlier. The worst ``shift`` setup path at SS runs from ``bin_valid`` to
``u_ingress.slot_data[108]`` under the 4 ns input delay, and its data path
grows from 463.1 to 472.1 ps. For hold at SS, sign-off's worst path
(``u_merge_queue.held_estimate[2][5]`` to the scan input of
``u_accumulate.a1_actual[6]``) gains 1.45 ps, so the worst becomes
``scan_in[16]`` to ``u_config.held_wdata[11]`` at 26.493 ps. Hold at FF,
the scan path between two ``init_copy_word`` bits of lane 1, moves by
0.013 ps.

Reference pin
~~~~~~~~~~~~~

In OpenSTA the reference pin moves the slack of every port endpoint of a
clock by one amount for each check. At FF the hand-off pin costs the worst
``func`` setup path (``scale_ready`` to the enable of ``clockgate$_37``)
0.57 ps against the pin that sign-off chose at FF. At SS the ``shift`` setup
path from ``bin_valid`` gains 2.75 ps, since the hand-off pin's clock
arrives that much earlier than that of sign-off's pin. Which register lies
nearest the mean depends on the timer and the extraction, so the choice
varies by about 2 ps between them.

Clock gates in shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's ICGx2 model has a conditional CLK to GCLK arc for the falling edge
(when ENA or SE is high) beside its unconditional arcs. With ``scan_en``
held at 1, OpenSTA takes the conditional arc and switches off the
unconditional one, so no rising edge passes any clock gate. Every register
behind a gate loses its clock, and the hand-off sessions report 14,927
unconstrained endpoints in ``shift`` against 3 in ``func`` (the first
stages of the three reset synchronizers, which have only a maximum delay).
The ``clk`` reference pin sits behind the lane 2 gate, so no ``clk`` port
budget is timed in ``shift`` either. The worst ``shift`` figures then come
from ungated registers (``u_refit.clear_done`` to
``g_lane[0].u_lane.u_staging.closed_count[1]`` for setup at SS). Sign-off
reads a copy of the kit's sequential Liberty in which that arc has no
condition, and so times every register. ``func`` holds ``scan_en`` at 0 and
is not affected. A chip team that times ``shift`` with the kit's Liberty
must make the same change to the model.

Not checked
-----------

- The GDS and LEF are copies of the signed-off files and were not checked
  again. The Liberty views were copied, not timed.
- Reference pins chosen with SS and FF loaded together, which would bound
  the pin's error at both corners, were not tried.
- In the router's timer the FF differences are not uniform on
  ``scan_out[0]`` to ``scan_out[4]`` (up to 14 ps), while OpenSTA moves
  every port endpoint alike. This was not followed up, since the hand-off
  set is meant for OpenSTA and the worst paths did not change.
- The TT corner.
