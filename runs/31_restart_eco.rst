Run 31: the restart ECO on the spare-cell base
==============================================

Release 1.5 makes the three stall counters restart at the edge that takes a
read or a write of them. We made it as a metal-only ECO on release 1.4's
final routed database, rebuilt by make (its netlist, DEF and SPEFs have the
digests of run 29), with the stages of tools/grade900lp_eco2.mk at commit
b1e4f95. The whole ECO, from the edit to the read-back database, takes
about 20 s; the GDS and its layer comparison take another 1.5 minutes.

Edit
----

flow/eco2_restart.tcl finds every cell by register name. Each signal is
taken from the net of its register's buffer and inverter tree that lies
nearest the gate, in the sense that the gate needs, among the nets whose
1.4 wiring is on M1 to M4 alone. The base offers the address bits and the
reset only the right way up and ack and snapshot only inverted on those
layers, so the gates were chosen for those senses::

    signal       register                              sense     net      reach_um  pins  layers
    request      u_config.u_request_sync.second_stage  true      _14935_      20.1     3  M1,M2,M3
    ack          u_config.ack_core                     inverted  _02909_      20.6     4  M1,M2,M3,M4
    reset        u_core_reset_sync.second_stage        true      net1454      16.5    25  M1,M2,M3,M4
    address3     u_config.held_address[3]              true      net1684      57.5     2  M1,M2,M3
    address0     u_config.held_address[0]              true      net1473      57.3     2  M1,M2,M3
    cause_egress u_egress.egress_hold                  inverted  _02930_      27.8     4  M1,M2,M3

Address bits 3 and 0 are on M1 to M4 only next to their flops at the south
edge; their long runs north are on M5 to M7, so the ECO's own branches run
57 um north to the decode (doc/layout_1_5_eco.png).

Nineteen spares in four islands do the work. Island 2_4 forms
``take & ~a3 & a2`` with two NAND2, two NOR2 and the AO22 (its B inputs stay
tied low) and both senses of address bits 1 and 0 with its two inverters.
Islands 3_3, 2_3 and 2_2 each serve one counter: a NOR2 decodes bits 1 and
0, a NAND2 gives ``restart_n``, which takes the clear register's counter
loads (the AND2 that forms ``~clear & ~core_reset`` for the counter's next
state and its clock gate enable), and an inverter and OAI21 give bit 0's
next state ``~(~next & (restart_n | cause_n))``. The clear registers keep
their places and their scan paths, and their buffers now drive nothing.

Our first version formed bit 0's next state with an AO22 and the island's
TIEHI as a constant one. The frozen check passed every item but counted
3 cells added, one for each TIEHI whose open output the ECO connected, so
the goal of no added cell failed. The inverter and OAI21 need no constant,
and the figure is 0.

Routing and splice
------------------

The 40 changed nets (14 taps, 19 new nets, the tie nets of the four
islands, which lost inputs, and the 3 nets that lost the clear registers'
loads) were routed on M2 to M4 in a scratch
session from the edited DEF, with the 44,114 other nets' shapes held as
special wires::

    eco route: 44114 nets held, 40 to route
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 727 um.  (M2 18, M3 342, M4 367; 719 vias)

The splice took the 40 nets' wiring into the edited DEF and found every
held net's entry word for word as in 1.4's final DEF, and the components
are 1.4's. The three nets that lost the clear registers' loads
(net5571, net5842, net5958) keep their buffer as driver, with no load and
no wiring.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (run 27)
     - 1.5 ECO
   * - Flow setup at SS / hold at SS and FF
     - +45.1 / +23.7, +7.4 ps
     - +45.1 / +23.7, +7.4 ps
   * - Worst setup through a restart net, SS
     - n/a
     - +164.7 ps (clock gate enable of the egress counter)
   * - Worst hold through bit 0's new next state, FF
     - n/a
     - +18.7 ps (queue counter)
   * - Frozen check: cells added, removed, resized, moved; nets rerouted
     - n/a
     - 0, 0, 0, 0; 40
   * - GDS layers that differ from 1.4
     - n/a
     - M2 (160 shapes), V1 (173), V2 (204), M3 (267), V3 (354), M4 (164)

The restart closes in the same cycle with 165 ps to spare, so the
registered variant of the plan was not needed. Equivalence proves the
routed netlist equal to the patched RTL's reference, and the same edit of
the placed base in CI too (``make eco2-equivalence``, EQUIVALENT). The own
checks on the ECO's layout pass (``make eco2-checks``): the meeting check,
the saturated counters with the deposit, the SRAM clock edges on the
patched RTL and on the netlist, the census with the 19 used spares, the
scan shift through the 17 chains (11,500 flops), the four-state reset run,
no SLVT cell, and the clocks in both modes at both corners (insertion
204.9 ps at FF, SRAM lead 62.3 ps, as 1.4). ``make eco2-checks-broken``
sees the edit stop with M4 taken out of its layers, the splice stop on a
held net with one via dropped, and the saturated run fail without the
deposit.

Hand-off
--------

``make handoff-1.5`` gathered the set into build/handoff-1.5 from this
layout, with the spares used and left and the changed masks, and timed it
in fresh sessions::

    mode   corner   setup ps    hold ps unconstrained
    func   ss         46.927     23.608             3
    func   ff        281.676      7.395             3
    shift  ss       9053.793     27.146         15215
    shift  ff       9482.403      8.673         15215

These are 1.4's hand-off figures of run 29. No Liberty view is optimistic
beyond its port's flat margin. The LEF matches 1.1's in size, pins, pin
shapes, layers and obstructions (``make check-lef``), but not byte for byte
as 1.4's did: the layout read back from the DEF lists the two supply pins
first. The Liberty views differ from 1.4's by at most 0.01 ps.

Not checked here: the whole sign-off is run 32. The ECO's picture is a
whole-die view and does not resolve single shapes.
