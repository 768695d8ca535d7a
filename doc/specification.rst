Moberly-RMC specification
=========================

Moberly-RMC is the CABAC rate-model calibrator of one VVC encoder core. It
takes the bins of the CUs that the partition search has chosen, codes them
with the VVC context-adaptive arithmetic coder, and measures what each syntax
element really cost against the search's estimate for it. Once per picture it
refits one cost scale for each of 128 buckets (16 syntax-element groups by 8
block classes) and sends the scales back to the search lanes.

The block is one flat hard macro on ASAP7, closed at 800 MHz at the SS corner
(0.63 V, 100 C). It has four bin-coder lanes, one per row engine of the
encoder core, running in lockstep at one bin per cycle each, and a shared
strip that accumulates the observations and runs the refit. The ports, their
formats and handshakes, and the registers are specified in the interface
specification, which this document does not repeat.

Names
-----

The sign-off limits use these names, so the RTL, the constraints and the flow
keep them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - top module and sign-off level
     - ``moberly_rmc``, flat
   * - core clock and reset
     - ``clk`` (1.25 ns), ``rst_n``
   * - configuration clock and reset
     - ``cfg_clk`` (10 ns, asynchronous to ``clk``), ``cfg_rst_n``
   * - modes
     - ``func``, ``shift`` (scan shift, both clocks at 10 ns)
   * - lane count parameter
     - ``LANES``, 4

``LANES`` may be set to 3 only if trial synthesis of the four-lane block runs
over. It did not: the first synthesis gave 49,701 cells, most of them the
load-enable multiplexers of the staging banks, and with register enables
turned into clock gates the same RTL gives 35,463 cells, which places at
about 40,000 before the clock tree (runs, record 01). ``LANES`` is 4.

Function
--------

Coder
~~~~~

Each lane codes one bin a cycle as ITU-T H.266 (Versatile video coding)
specifies in clause 9.3.2.2 (initialization of context variables) and clause
9.3.4.3.2 (arithmetic decoding of a bin, whose range and state updates the
encoder mirrors). A context holds a shift index and two probability states,
pStateIdx0 (10 bits, fast) and pStateIdx1 (14 bits, slow). For a regular bin
with value ``bin`` and the lane's 9-bit ``range``::

    shift0   = (shift index >> 2) + 2
    shift1   = (shift index & 3) + 3 + shift0
    pState   = pStateIdx1 + 16 x pStateIdx0
    valMps   = pState >> 14
    rLPS     = ((range >> 5) x ((valMps ? 32767 - pState : pState) >> 9) >> 1) + 4
    range    = (bin == valMps) ? range - rLPS : rLPS
    while range < 256: range = range << 1, one renormalization shift
    pStateIdx0 += ((1023 x bin) >> shift0) - (pStateIdx0 >> shift0)
    pStateIdx1 += ((16383 x bin) >> shift1) - (pStateIdx1 >> shift1)

A bypass bin leaves the context and the range unchanged. Each init word
returns the range of the lanes in its mask to 510, and so does a core reset.

Bit counting
~~~~~~~~~~~~

The actual bits of an element, in unsigned Q10.6, are::

    actual = 64 x (renormalization shifts of its regular bins + its bypass bins)
             + L(R_first) - L(R_last)

R_first is the range before the element's first bin and R_last the range
after its last. L is a fixed table of 256 entries indexed by R[7:0], holding
L(R) = round(64 x log2(R / 256)) for R from 256 to 511, rounded half up. Its
entries run from 0 to 64. Because L never falls as R rises, the result is
never negative. It saturates at 0xFFFF.

L5 counts an element's bits bin by bin: each bin adds 64 x its shifts (64 for
a bypass bin) plus L of the range before it, less L of the range after it,
modulo 2^24. Over an element this sums to the formula above. An init word
between two elements changes the range without a bin, so an element's first
bin must take L of the range that it really starts from. The modulus allows
elements of up to 2^18 - 1 bits, far more than any syntax element.

Staging
~~~~~~~

Each lane stages at most one observation per group per CU:

- At each element end, the lane adds the slot's estimate and the element's
  actual bits into the staging entry of the slot's group, both 16-bit
  saturating, and marks the entry valid.
- At each CU end, the valid entries become observations with
  bucket = {group, block class of the CU-end slot}.
- The picture-end marker closes an open CU the same way, with the class of
  the lane's last bin.

A lane has three staging banks of 16 entries (33 bits each, with the CU's
class beside them) used in rotation. The active bank takes the element ends.
At a CU end it closes and joins the lane's queue of closed banks, and a free
bank becomes active. A lane can thus hold two closed CUs while it codes a
third. A closed bank drains one entry at a time into the merge queue and is
free once its last valid entry has been taken.

Merge and accumulate
~~~~~~~~~~~~~~~~~~~~

The merge queue takes the lanes' draining banks in round-robin order and
passes one observation a cycle to the accumulate unit. For an observation with
estimate e and actual a, the accumulate unit forms::

    square = (e x e) >> 6
    cross  = (e x a) >> 6

and adds them to the bucket's square sum S and cross sum X, both 32-bit and
saturating at 2^32 - 1. One 64-bit word of the sums macro holds one bucket,
the cross sum in bits 63:32 and the square sum in bits 31:0. Saturating sums
of non-negative terms do not depend on the order of the terms, so the merge
order between lanes has no effect on the result.

Refit
~~~~~

The refit runs over the buckets in ascending order. A bucket with S equal to
zero or below FLOOR is skipped and sends no scale. For every other bucket::

    if X >= 8 x S:  q = 8191
    else:           q0 = floor(1024 x X / S), r = 1024 x X - q0 x S    (q0 < 8192)
                    q  = q0 + 1 if 2r > S, or if 2r = S and q0 is odd
                    q  = q0 otherwise
    scale = min(max(q, CLAMP_LOW), CLAMP_HIGH)                          (12 bits)

Rounding is to nearest, ties to even. The rounded q is kept in 14 bits until
the clamp, because rounding can carry a 13-bit quotient to 8192. One
observation with estimate 4096 and actual 32767 into a cleared bucket gives
S = 262144 and X = 2097088, so 1024 X / S = 8191.75. That rounds to 8192,
which in 13 bits would wrap to 0 and leave as CLAMP_LOW. Kept in 14 bits it
clamps to CLAMP_HIGH (0xFFF at reset), the correct scale. The same holds one
bit lower: X = 8191 and S = 2048 give 4095.5, which rounds to 4096 and must
not wrap either.

The clamp takes the maximum first, so CLAMP_HIGH wins when CLAMP_LOW is set
above it. After its scale decision every bucket, skipped or not, decays::

    S = S - (S >> DECAY)
    X = X - (X >> DECAY)

DECAY = 0 therefore clears the sums after every refit. The refit uses the
FLOOR, DECAY and clamp values held when its pass starts, and register writes
after that apply to the next picture.

Pipeline
--------

Lanes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - L0
     - slot register at the west edge
   * - L1
     - read address registered into both context SRAMs of the lane; context
       index bit 8 picks the SRAM, bits 7 to 1 the word, bit 0 the half
   * - L2
     - SRAM read data (218 ps in the typical-only view, 240 ps with its 10%
       derate), forwarding from L3, L4 and L5 by word address, word register
   * - L3
     - half select, pState, valMps and the 6-bit LPS index; the updated
       context is computed from the bin alone and merged into the whole
       56-bit word, so a bin on either context of that word in the next cycle
       takes it straight back
   * - L4
     - range loop in one cycle (4 x 6 product, subtract, select, leading-zero
       count and shift); the whole updated word and its address are
       registered and the SRAM writes the word at the end of L4
   * - L5
     - bit counter
   * - L6
     - staging banks

Forwarding covers three words because a read sampled at the start of L2 sees
only writes completed one edge earlier, and the SRAM gives no defined result
for a read and a write of one word at the same edge. It matches on the word
address, not the context index, because a write of one context also rewrites
its sibling. The L3 loop is one variable shift, one add and a mux, and the L4
loop is the block's tightest single-cycle path.

Accumulate
~~~~~~~~~~

A1 forms the products in two-stage multipliers and reads the sums, A2 takes
the read data, A3 adds with saturation and A4 writes. By the same rule as the
lanes, A3 forwards from the three observations whose writes had not
completed an edge before its read: those in A3 and A4 and the one whose write
landed at the edge of its read.

Release 1.1 adds the SATURATION register (interface specification, section
Registers). Release 1.0 reads 0 at address 10. Each sum's A3 add gives its
carry, and the carry and ``a3_valid`` are registered at A4 as that sum's
saturation flag, in a register of its own beside the write data. The set
logic is therefore off the A3 path from the forwarding selects to the write
data, which is the block's critical path after the range loop. The flag sets
the SATURATION bit at the next edge, and a write of 1 to the bit in the same
cycle loses to it. Stale operands while ``a3_valid`` is low, the clear pass
and the refit's decay writes never reach the A3 adds with ``a3_valid`` high,
so they set nothing.

Refit and egress
~~~~~~~~~~~~~~~~

The refit issues one bucket a cycle into a restoring divider of 13 quotient
bits, followed by rounding and clamp, about 17 cycles of latency in all. The
decayed sums are written three cycles after each read, one cycle later than
the shortest schedule, because a register between the decay subtractor and
the macro keeps that path inside one cycle. A pass reads each bucket once, so
the extra cycle needs no forwarding. A bucket is issued only
when the egress FIFO has room for it and for every bucket still in the
divider, so the divider never has to stop. A pass therefore takes about 145
cycles. A sums clear pass of 128 cycles runs after every core reset.

Stall
-----

One block-wide stall freezes every lane register and every context SRAM read
and write enable, init writes included. Its causes are registered flags:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cause
     - Set while
   * - queue
     - a CU end or the marker would reach L6 in a lane with no free bank
   * - refit
     - from the cycle in which the marker will leave L6 at one of the next
       two edges until the refit pass is done: bucket 127's decayed sums
       written and the divider empty, whether or not any scale was sent
   * - egress
     - in the cycle after each cycle in which a scale waits at the port
       (``scale_valid`` high, ``scale_ready`` low); STALL_EGRESS counts
       these cycles

The stall acts two edges after its cause (cause flag, then the stall copies),
so both lane causes look ahead:

- A close (CU end or marker) in L4, L5 or L6 holds a bank. The queue cause is
  raised when the closed banks and the closes in flight together reach three,
  so a close that a raised stall can no longer stop still finds a bank, and
  two CU ends one cycle apart are both counted. Each lane reads its own stall
  copy to know whether the first of the next two edges moves, and takes the
  worst case for the second. Banks freed in that window are not credited, so
  the rule stalls a little more often than an exact one would.
- The refit cause is set when the marker will leave L6 at one of the next two
  edges, which the stall copy and its next value already decide. Setting it
  from the marker at L5 alone would deadlock when a queue or egress stall
  freezes the marker in L5 or L6 just as the refit stall starts. The marker
  always passes, and the vector behind it never does. STALL_REFIT therefore
  starts counting up to two cycles before the marker passes L6.

From release 2.2 the ingress takes a marker only when no other marker is in
L0 to L6 and no refit window is open. The transfer of a marker lowers
``bin_ready`` at the edge of the transfer, and it stays low while the marker
is in L0 to L6, after which the refit cause holds it until the pass is
done::

    marker_ahead   = (bin_accept & bin_picture_end) | marker at L0 | marker at L1 to L6
    bin_ready_next = clear_done & ~stall_next & ~init_valid & ~marker_ahead

The refit cause is set at least one edge before the marker leaves L6, so
there is no cycle between the two in which ``bin_ready`` can rise, and no
vector follows a marker into the lanes before its window ends.
Releases 1.0 to 2.1 lack the ``marker_ahead`` term. There the ingress keeps
taking vectors until the refit stall acts, about seven cycles after the
marker's transfer, so up to eight markers can enter L0 to L6 together.

The refit pass starts only when the marker has passed L6 in every lane and
every closed bank, the merge queue and the accumulate pipeline are empty. The
merge queue issues nothing while a pass runs. The draining banks, merge queue,
accumulate, refit and egress are not frozen by the stall, otherwise the refit
window could never close.

The stall is one register per lane band plus one at ingress, all loaded with
the same next value, so each enable net stays inside its band. Synthesis is
told to keep the copies. Each copy drives its band's clock gate, and the lane
registers of L1 to L6 run on the gated clock. A frozen L2 keeps its operand
because the SRAM holds its read data while its read enable is low, and the
macro model of the testbench does the same.

The init word goes from the ingress register to one copy register per lane,
loaded only when that lane's mask bit is set, and from there to both SRAMs of
the lane.

Init mode
---------

Init words and bin vectors are processed in the order they are accepted. The
block enters init mode at the edge where it sees ``init_valid`` high and
lowers ``bin_ready``. ``init_ready`` rises only when L0 to L5 and the ingress
registers hold no bin and the stall copies are low for the next cycle,
because an older vector's write-back to the context SRAM or the range would
otherwise overwrite the init. A word taken as a stall begins waits in the
ingress register until the stall ends. This happens when an init stream
follows a marker at once: one word is taken as the marker's refit stall
begins, and the rest of the stream follows the window. Init mode ends after a cycle with ``init_valid`` low. The producer rule
that makes this safe, and the outcome when it is broken, are in the interface
specification, section Context init.

Resets
------

Each reset pin is an asynchronous input. ``rmc_reset_sync`` takes both its
assertion and its release into the local clock through two flops, and every
flop of the block has a synchronous reset or none, because no ASAP7 scan flop
has an asynchronous one. A domain is in reset from the synchronized assertion.
There are three synchronizers:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Reset pin
     - Clock
     - Resets
   * - ``rst_n``
     - ``clk``
     - ingress, lanes, stall, merge, accumulate, refit, egress, core registers
       (SATURATION included)
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - port state, held request, ``cfg_ack``, ``cfg_rdata``, acknowledge
       synchronizer
   * - ``cfg_rst_n``
     - ``clk``
     - request synchronizer, core acknowledge and read-data registers

The handshake outputs of the core domain (``bin_ready``, ``init_ready`` and
``scale_valid``) must already be low in the first cycle in reset, otherwise
the edge at which the core clears would take one more vector or init word, or
hand out one more scale, that the reset then drops. They can only learn of the
reset from a synchronizer stage one edge ahead of the core reset, and a
synchronizer's first flop must feed its second flop alone. From release 2.3
the ``rst_n`` synchronizer therefore takes its second stage on the falling
edge of ``clk``:

- The first flop samples the pin on the rising edge, as before, and feeds only
  the falling-edge flop.
- The core reset is a rising-edge flop behind the falling-edge flop, so the
  core enters and leaves reset at the same edges as in release 2.2.
- The three handshake registers clear from the falling-edge flop, so they fall
  at the edge at which the core reset rises.

The first flop has half a ``clk`` cycle to settle instead of a whole one, and
so does the falling-edge flop. A reset pin changes at most a few times per
second, so the loss of resolution time is accepted there. The core reset and
the three registers sample the same flop, and they can disagree only when
that flop has not settled by the rising edge. Its paths to the three
registers are up to 50 ps longer than the one to the core reset, so a value
that settles inside that window reaches the core reset and not a ready, and
the port then takes one transfer at the edge at which the core clears, as in
release 2.2. The kit gives no metastability data, so no failure rate is
derived.

The half-cycle paths also make the block depend on the duty cycle of ``clk``
(integration notes, section Release 2.3). The ``cfg_rst_n`` synchronizers
keep two rising-edge flops. The register port has no ready: its ``cfg_clk``
side captures a request only outside reset, and a transfer in flight at
``cfg_rst_n`` is lost as the interface states.

The core side of the register handshake is reset by the ``clk`` copy of
``cfg_rst_n`` and not by ``rst_n``. A core reset then only stops a new request
from being taken, and a transfer taken before it completes with its data.

Minimum lengths
~~~~~~~~~~~~~~~

The first synchronizer flop may sample the pin while it changes, so the
domain enters and leaves reset two or three edges after the pin. A pulse of
n cycles therefore holds the domain in reset for at least n - 1 edges.

- ``rst_n``: the stall copies clear at the first edge in reset. The lane and
  ingress registers run on clocks gated by those copies, so they see the
  reset at the second edge. The core thus needs two edges in reset, a pulse
  of 3 ``clk`` cycles.
- ``cfg_rst_n``: the ``clk`` copy enters and leaves reset within 3 ``clk``
  edges (3.75 ns), much sooner than the ``cfg_clk`` side. If the core side
  left reset while the ``cfg_clk`` side still held the request of an
  interrupted transfer, the core would take that request a second time. The
  ``cfg_clk`` side must therefore have entered reset and cleared its request
  (at most 3 edges to enter and 1 to clear) before the pin rises, a pulse of
  4 ``cfg_clk`` cycles.

The specified minimum lengths are:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum low time
     - Need
   * - ``rst_n``
     - 16 ``clk`` and 3 ``cfg_clk`` cycles
     - 3 ``clk``
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - 4 ``cfg_clk``

For ``rst_n`` we specify more than the core needs. The 3 ``cfg_clk`` cycles
let a reset controller clocked by ``cfg_clk``, which cannot count ``clk``
edges, meet the 16 ``clk`` cycles: two ``cfg_clk`` periods are exactly
16 ``clk`` cycles at the nominal frequencies, and the third covers the drift
between the two asynchronous clocks. The testbench applies both resets at
these lengths.

Crossings
---------

- ``cfg_req`` is captured with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
  on ``cfg_clk``. The held request crosses to ``clk`` through ``rmc_sync``,
  and the acknowledge comes back the same way.
- The held address, write data and write flag are read in the core only
  after the synchronized request, and the read data on ``cfg_clk`` only after
  the synchronized acknowledge, so they are qualified crossings and are stable
  for the whole handshake.
- The three reset synchronizers above.

There is no other path between the two clocks.

Throughput
----------

Four lanes give 4 bins a cycle, 3.2 Gbins/s. The sums macro takes one
observation a cycle, so over all lanes the workload must average well under
one observation a cycle. The closed banks absorb the bursts of CUs that touch
many groups.

Budget per picture
~~~~~~~~~~~~~~~~~~

Worst case, with every bank full at the marker:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Cycles
   * - two closed banks in each of four lanes draining (2 x 16 x 4)
     - 128
   * - accumulate pipeline
     - 5
   * - refit pass and divider
     - 145
   * - egress
     - 2
   * - lanes draining before the next slice's init
     - 6
   * - init of 512 contexts, one word a cycle
     - 256
   * - total
     - about 540

At 10,000 vectors a picture this caps a lane at 10,000 / 10,540 = 0.949 bins
a cycle, which leaves about 5% for queue stalls against the 0.9 required.

Staging banks
~~~~~~~~~~~~~

We sized the staging banks with ``scripts/throughput_estimate.py``, a
cycle-level model of the lanes' banks (rotation, queue of closed banks,
reservation two edges ahead), the round-robin merge queue at one observation
a cycle, the refit window and the per-picture overheads above. It runs the
sustained workload (see Verification) with a fixed seed over two pictures, as
the testbench does, so one init stream falls inside the measured interval.
Contexts, bin values and bypass bins do not change its timing and are left
out. The burst case is CUs of 16 bins in 4 groups with their ends aligned in
all lanes, which loads the merge queue fully.

Its estimates:

.. list-table::
   :header-rows: 1
   :widths: 20 14 33 33

   * - Workload
     - Banks
     - Queue stalls per picture
     - lane_bins_per_cycle
   * - sustained
     - 1
     - 3,029
     - 0.750
   * - sustained
     - 2
     - 219
     - 0.951
   * - sustained
     - 3
     - 0
     - 0.971
   * - burst
     - 1
     - 9,360
     - 0.509
   * - burst
     - 2
     - 1,872
     - 0.821
   * - burst
     - 3
     - 0
     - 0.970

Two banks meet 0.9 on the sustained workload but lose about 3 cycles per CU
in the burst case, which is the max(0, 4G + 3 - N) of a single closed bank
(3 at N = 16, G = 4). Three banks remove the queue stalls in both cases, so
the lanes have three. The model's look-ahead is exact where the RTL counts
every close in L4 to L6, so the RTL can stall slightly more often than
estimated. These are estimates. The measured figure comes from the
testbench's sustained run.

Scale latency
~~~~~~~~~~~~~

From the marker's transfer to the last scale, one window takes at most the
lane pipeline (7 cycles), the drain of every observation staged or on its way
at the marker (216: three full banks of 16 in each lane and one entry for each
of up to six CU ends in L1 to L6, at one observation a cycle), the
accumulate (5), the pass (145) and the egress (2), about 375 cycles. From
release 2.2 that is the bound at any spacing of markers, since a marker is
taken only when no earlier window is open or pending (section Stall).

In releases 1.0 to 2.1 a marker taken while earlier markers are still in L0
to L6 waits for each of their windows, so eight marker vectors in a row put
about eight windows ahead of the last one, beyond the 1,200 cycles allowed.
When at least seven other vectors are transferred between two markers, the
earlier marker has passed L6 and its refit stall closes the ingress before
the later one is taken, so no marker waits for another's window.

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

The planned size is the measured one. With four lanes, the most that the
requirements allow, synthesis gives 35,454 cells, and scan, the clock tree,
repair and hold buffers bring the placed design to 43,256 cells without
fill (run 10). The starting estimate, before any synthesis, was about 11,500
flops and 18,000 other cells from synthesis and 40,000 to 50,000 placed
cells, about 8,300 um2. The nine fakeregfile_128x64 macros (8.36 x 33.6 um
each) add 9 x 280.9 = 2,528 um2.

- Core area at 53% utilization: (8,300 + 2,528) / 0.53 = 20,430 um2.
- Outline 3:2, taller than wide: W x 1.5 W = 20,430 gives W = 117 um and
  H = 175 um.
- Four lane bands stacked north to south, lane 0 at the north, each 175 / 4,
  about 43 um tall.

The sizes in this list were the starting point. The synthesized netlist at
RTL freeze (35,463 cells with clock gates) holds 6,107 um2 of standard
cells, well under the estimate, so the floorplan stage sizes the core from
that figure: (6,107 + 2,528) / 0.53 = 16,290 um2, snapped to rows and tracks
as 104.1 x 155.5 um (53.3%), and the bands are 38.9 um tall. The SRAM spine
then leaves about 5 um between SRAMs in a column. This outline was fixed at
RTL freeze and stands in the sign-off limits as a die area of at most
17,332 um2 (108.432 x 159.84 um).

The sign-off limits cap the synthesized netlist at 100,000 cells. That is a
ceiling, twice the starting estimate, because synthesis settings alone can
move a count by half, and not a planned size.

Placement
~~~~~~~~~

- A spine of context SRAMs at about 35% of the width (about 41 um from the
  west edge): two columns back to back, 16.7 um wide in all, one SRAM of each
  column in each band. Each SRAM is 33.6 um tall, which leaves about 5 um
  between SRAMs in a column (38.9 um bands) for wires that cross the spine.
  The starting outline's 43 um bands would have left about 10 um.
- The west column is R0 with its pins facing the coder, the east column MY
  with its pins facing the staging logic. All pins of each SRAM are on one
  edge, on M4.
- Coder logic (L0 to L4) between the west edge and the spine, staging (L5,
  L6) east of it.
- A shared strip along the east edge: the merge queue at mid height, the
  accumulate and the sums SRAM (R0, pins facing west) above it, refit and
  egress at the north edge next to the ``scale_`` pins. Its width is set from
  the shared units' measured area at RTL freeze.
- The register port and its synchronizers under the shared strip at the
  south edge.

Paths that cross the spine use M6 over the SRAMs and the gaps between them.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 45 15 25

   * - Edge
     - Pins
     - Count
     - Length per pin
   * - west
     - ``bin_`` in four groups at their lane bands, ``init_`` and the vector
       controls at the middle, ``clk`` and ``rst_n`` at the middle
     - 223
     - 0.78 um
   * - north
     - ``scale_``
     - 21
     - 5.6 um
   * - south
     - ``cfg_``, ``scan_``, ``cfg_clk``, ``cfg_rst_n``
     - 108
     - 1.08 um

Each lane's group holds its 36 slot pins and its ``bin_lane_valid`` bit. The
east edge has no signal pins.

Clocking
--------

- Insertion delay is at most 350 ps at SS and FF in both modes, on every
  sink, SRAM clock pins included. It is measured by the project's own script
  on the routed database. At 350 ps the tree has room for about six stages of
  58 ps at SS, wire included, which is why the tree is kept shallow.
- The tree runs on M5 to M7 with a non-default rule, in LVT or SLVT
  buffers, with one level of clock gates near its leaves. The stall copies sit
  near their gates because a gate's enable is checked at the gate, ahead of
  the leaves.
- The SRAM clock pins sit on a branch ahead of the flops that drive them, at
  least 50 ps early at FF (about 100 ps at SS, since the offset is buffer
  delay). The macros need 50 ps of hold on every input in their typical-only
  view, and without the offset every input would need two to five hold
  buffers (2,500 to 6,000 cells). The flop-to-SRAM write paths keep about
  870 ps at SS with the offset.
- ``cfg_clk`` has its own small tree from the south edge.

Power grid and IR drop
----------------------

The block is fed only from its M9 pins. The grid takes the current down to
the M1 and M2 rails of the rows and to the M4 supply stripes of the SRAMs.
Signal routing stays on M1 to M7.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 62

   * - Layer
     - Width um
     - Pitch um
     - Where
   * - M1, M2
     - 0.018
     - row
     - rails along every row
   * - M5
     - 0.12
     - 5.4
     - core
   * - M5
     - 0.12
     - 2.16
     - over each SRAM, across its M4 stripes
   * - M6
     - 0.288
     - 10.8
     - core, stopping at the SRAM halos
   * - M6
     - 0.288
     - 5.4
     - over each SRAM
   * - M7
     - 0.544
     - 5.4
     - core
   * - M8
     - 1.6
     - 5.4
     - core
   * - M9
     - 1.6
     - 10.8
     - core, the block pins (ten for each net, over the full height)

A pitch holds one VDD and one VSS strap. M6 to M7 vias use a cut pitch of
0.078 um and M8 to M9 vias one of 0.114 um, because the default via arrays
break the kit's cut spacing rules there.

Budget
~~~~~~

- Static drop is at most 2% per rail at the sign-off power corner, which is
  the typical one: 14 mV of 0.7 V on each of VDD and VSS. We design to 1.6%
  (11.2 mV) to keep room for later layout changes.
- The 2% is this block's own share, measured from its M9 pins taken as ideal
  sources. The chip adds its own drop above the block.
- Each SRAM is analyzed at its Liberty power from the workload run
  (4.44 mW) plus the required 4 mW, so at 8.44 mW or 12.1 mA at 0.7 V.
  The nine SRAMs take 75.9 of the 84.0 mW, and the logic's 8.1 mW comes from
  the run's activity. These figures are averaged over the whole workload
  run, most of which is the register readout of the sums after the traffic.
- A spine column of four SRAMs draws 48 mA on 8.36 um of width, which is why
  the grid is densest there.

Grid over the SRAMs
~~~~~~~~~~~~~~~~~~~

- Each SRAM has four M5 straps of each net across its M4 stripes and six M6
  straps of each net over it. With M7 at half the M6 pitch, both spine
  columns and the sums SRAM have at least one M7 pair over them.
- The current of an SRAM then runs at most 3.4 um sideways on M6 from an M7
  strap and at most 2.7 um along M5 from an M6 strap.
- The SRAM grid's M6 joins the core grid only through M7, since the core's
  M6 stops at the halos.

The routed layout of run 08 drops 1.02% on VDD (7.16 mV, at the sums SRAM)
and 1.10% on VSS (7.67 mV, at the lane 1 east-column SRAM). Standard cells
drop at most 3.0 mV.

Routing cost
~~~~~~~~~~~~

- The M7 straps take 1.18 um of every 5.4 um, about 22% of the M7 tracks.
  M7 is 18% used at global routing.
- Over an SRAM, the M6 straps take about 13% of its 525 M6 tracks, and the
  paths that cross the spine use about 36%. The pin channels in the halos
  have no M6 strap.

Vt mix
------

Cells are LVT by default. SLVT is used only where timing needs it, and at
most 28% of the cells are SLVT. The project's own script counts the mix on
the routed netlist.

900 MHz grade
-------------

Release 1.2 is release 1.1's function closed at 1.111 ns for encoder cores
that run at 900 MHz. It is a drop-in for 1.1: the same ports, signal and
supply pins, pin order, die and power grid, so the chip floorplan does not
change. The function, registers, latencies in cycles, reset lengths and
throughput per cycle are those of 1.1. Only the clock and what follows
from it differ:

=====================================  ============  ============
Item                                   1.0 and 1.1   1.2
=====================================  ============  ============
``clk`` period at SS                   1,250 ps      1,111 ps
Bin, init and core scan port budget    500 ps        445 ps
Scale port budget                      625 ps        556 ps
``cfg_clk`` to ``clk`` crossing bound  1,250 ps      1,111 ps
SRAM supply current basis              4 mW each     4.5 mW each
=====================================  ============  ============

The port budgets are 40% and 50% of the period, rounded up to the
picosecond, and the crossing bound is one destination period. The grade is
synthesized and laid out again on 1.1's core (104.112 x 155.52 um), which is
fixed rather than sized from the netlist. Setup repair may use SLVT data
cells on paths that miss, and after the routed repair every cell goes back
to LVT where the setup slack allows it. Flops, clock gates and the clock
tree stay LVT.

Low-power 900 MHz grade
-----------------------

Release 1.3 is release 1.2 with the clock of each SRAM port gated by that
port's enable. The interface, function, registers, latencies in cycles,
throughput, period, port budgets, die, pins and power grid are those of
1.2, so it is a drop-in for 1.2 and 1.1. Only the SRAM clocking, the power
in traffic and what the block's timing views say inside differ.

SRAM clocking
~~~~~~~~~~~~~

- The macro draws its clock pin energy on every rise and fall of ``rclk``
  and ``wclk`` whatever its enables (1.345 pJ an edge in its typical view,
  4.97 mW a macro at 1.111 ns with both pins running). Each SRAM wrapper
  therefore drives ``rclk`` from a clock gate enabled by the read enable and
  ``wclk`` from one enabled by the write enable. The two gates sit in a
  wrapper of their own beside the macro.
- The gate enables are the signals on ``ren_in`` and ``wen_in``, which stay
  driven as in 1.2. A port's clock thus rises only at an edge where its
  enable is high, which is exactly when the macro acts on that port. A read
  with a stopped clock holds its data as a read with a low enable does, so
  the function is that of 1.2 in every cycle. The stall, which freezes every
  SRAM enable in the following cycle, now also stops the macro's clocks.
- The gates' test enable is ``scan_en``, as for the register clock gates.
  During scan shift both gates of every macro pass the clock.
- Each gate takes the place of 1.2's branch buffer on the clock path, so the
  macro's clock pins still lead the flops that drive them by at least 50 ps
  at FF, and the SRAM pins stay within the 350 ps insertion bound at SS and
  FF in both modes. A gate's enable is checked at the gate's clock pin,
  ahead of the macro by the gate's delay.

SRAM contents after shift
~~~~~~~~~~~~~~~~~~~~~~~~~

During shift the scan chains carry arbitrary values through the registers
that drive the SRAM enables, addresses and data, and both SRAM clocks run.
The SRAM contents after a shift are therefore undefined, as in 1.2. A
picture after a test must start with the init burst, as after reset.

Power in traffic
~~~~~~~~~~~~~~~~

Power is taken over the traffic of the sustained workload, from 1,000 to
23,000 ns of the run, at TT, with 4.5 mW added for each SRAM: the SRAMs
(``macro_power_mw``) at most 64.0 mW and the block (``power_mw``) at most
80.0 mW. In that window each context macro's read and write enables are
high in about 43% of cycles and the sums macro's in about 52%.

Spare-cell base
---------------

Release 1.4 is release 1.3 laid out again with islands of spare cells, so
that a fault found after tape-out can be fixed by changing metal and vias
only. Function, ports, pins, die, power grid and every target are those of
1.3, so it is a drop-in for 1.3, 1.2 and 1.1.

- An island holds 13 spares and 2 ties, all LVT, 5.994 um of one row: two
  NAND2xp5, two NOR2xp33, two INVx1, one each of AOI21xp5, OAI21xp5, AO22x1,
  XOR2xp5 and BUFx2, two SDFHx1, a TIELOx1 and a TIEHIx1. The mix covers
  the fixes this design can need: register-port decode and status bits,
  stall and enable terms, and a compare or clamp term in the refit.
- 40 islands lie on a grid of 5 columns by 8 rows: two columns split the
  standard-cell area west of the spine's pin channel, three the area east
  of it, and the rows split the core into eight (two a lane band). Five more
  lie at the spine, one in each end strip and one in each channel between
  stacked SRAMs. Each island takes the free sites nearest its point after
  the scan stitch, outside the macro halos, which hold the pin escape
  channels. Every logic cell must lie within 25 um (Manhattan) of an island.
- Every spare input is tied low to the island's TIELO, TIEHI is free and
  outputs are open. The spare flops' clock pins are on ``clk`` through the
  tree, except one flop in each of the four islands nearest the register
  port, which is on ``cfg_clk``. No spare flop joins a scan chain.
- The spares are placed fixed when they are created and keep their places
  to the final layout. The combinational spares, the ties and the tie nets
  are dont_touch; the flops are not, since the tree builder must reach them.
- Instances are named ``spare_<row>_<column>_<cell><n>``, with grid rows from
  the south, columns from the west, ``spine`` as the column of the five
  spine islands, and a short cell name (``nand``, ``flop``, ``tielo``).

Stall counters restart on a read (release 1.5)
----------------------------------------------

Release 1.5 is release 1.4 with one function change, made on 1.4's routed
layout by changing metal and vias only: a transfer to STALL_QUEUE,
STALL_REFIT or STALL_EGRESS restarts that counter at the edge that takes it
(interface specification, section Registers, edge table). Every other
register, every port, the pins, the abstract and every target are those of
1.4.

- The restart of counter n is decoded in the core domain in the cycle that
  ends at the edge that takes the transfer::

      take       = request_core & ~ack_core & ~snapshot_request & ~core_reset
      restart[n] = take & (held_address == 4 + n)     n = 0 queue, 1 refit, 2 egress

  It has no write term: a read and a write restart alike. ``take`` already
  excludes a core reset and a waiting snapshot, and the held address is a
  qualified crossing, stable for the whole handshake (section Crossings).
  The restart reaches the counters in the same cycle and replaces the
  registered clear of 1.0 to 1.4, which acted one edge after the write.
- Counter n, at each edge::

      core_reset                   : count = 0
      restart[n]                   : count = {31'b0, cause[n]}
      cause[n] & count != 2^32 - 1 : count = count + 1
      otherwise                    : count holds

  Bit 0 loads the cause on a restart and bits 31 to 1 clear, so the cycle
  that ends at the restart edge is counted in the new interval, and the read
  returns the count held before that edge.
- In the layout, the three clear registers of 1.4 stay in place and on their
  scan chains, since each output also feeds the next flop's scan input; only
  the counters' loads move to the restart gates, built from spare cells, and
  the decode that fed the clear registers stays as unread logic. The ECO
  stage, its masks and its checks are described in the physical design notes
  of the release (integration notes, section Release 1.5).

Compact derivative (release 2.0)
--------------------------------

Release 2.0 is release 1.5's function on a smaller die, since the chip holds
eight calibrators and area given back here counts eight times. It is
synthesized afresh from rtl/ with the three RTL patches of 1.5 and laid out
anew, so it is not a drop-in. The abstract changes, while the ports,
registers, timing at the ports, pin sides and the order of the pins along
each edge are those of 1.5. Every target of 1.5 holds, and the die is at most
15,598 um2, 3:2 with long west and east edges, with its height over width
within 0.02 of 1.5.

The 53% starting utilization of the targets belongs to the outline of
releases 1.0 to 1.5, which keep it. Release 2.0 starts at the utilization
that its own outline gives, derived below, and the floorplan check holds it
to that figure. The sizes below are derived from 1.5's final layout and from
a synthesis of 2.0's sources that keeps the units' borders (run 34).

Outline
~~~~~~~

The core is stepped by 0.432 um in x (eight sites, nine M5 tracks) and by
2.16 um in y (eight rows, 45 M4 tracks), and so is the die. The largest die
on these steps within 15,598 um2 and within 0.02 of 1.5 in height over width
is 101.52 x 153.36 um (15,569 um2, 1.511). A die one step wider is
15,635 um2, and one step taller must be under 100.3 um wide, which puts it
at 1.55.

Run 34 measured what 1.5's 2.16 um margin carries. Its wires either cross
the margin straight from a pin into the core or jog along the edge, and a
margin needs room for the pin shape and for the widest layer of those jogs
(the most that cross one line, times the layer's pitch).

=====  ================  ===========================================  =============  ========
Edge   Pins              Jogs along the edge (most across one line)   Least needed   Margin
=====  ================  ===========================================  =============  ========
West   223 on M4, 84 nm  M3 (8), M5 (9), M7 (3)                       0.52 um        0.864 um
East   none              none                                         none           0.864 um
South  108 on M5, 84 nm  M4 (2), M6 (1)                               0.20 um        2.16 um
North  21 on M5, 84 nm   M4 (4), M2 (2)                               0.39 um        2.16 um
=====  ================  ===========================================  =============  ========

- West: 0.084 um of pin and nine M5 jogs at 0.048 um pitch need 0.516 um,
  which is two x steps.
- East: the edge has no pin, wire, supply shape or cell. It keeps the west
  figure.
- North and south: the pins, the jogs and the outermost rail's via stacks,
  which reach 0.023 um out of the core, need well under one y step, so the
  margin stays one step.
- No supply ring is needed, because the block is fed from its M9 pins over
  the core.

The core is therefore 101.52 - 2 x 0.864 = 99.792 um wide and 153.36 - 2 x
2.16 = 149.04 um tall (14,873.0 um2). The margins hold 696 um2 of the die,
against 1,082 um2 with 2.16 um on every edge.

Synthesis of 2.0's sources gives 35,934 cells and 6,138.9 um2 of standard
cells, and the nine SRAMs take 2,528.1 um2. By the measure of section Area
and outline, the starting utilization is (6,138.9 + 2,528.1) / 14,873.0 =
58.3%. The floorplan check holds 2.0 within one point of 58%.

Lane bands and spine
~~~~~~~~~~~~~~~~~~~~

The four lane bands are stacked north to south as before, lane 0 at the
north, each 149.04 / 4 = 37.26 um tall. Each lane's pin group stays at its
band.

The four SRAM pairs take 134.4 of the 149.04 um, which leaves 14.64 um for
the channels between them and the two end strips. A pair's place must lie on
the 2.16 um grid that keeps its M4 pins on M4 tracks, so the pitch is a
multiple of 2.16 um. The pairs are stacked from the south at 36.72 um (17
steps), the largest pitch at which four pairs fit, with the lowest pair
2.16 um above the core's south edge.

=====  ===================  =====================
Lane   Band (um from the    SRAM pair (um from
       core's south edge)   the core's south edge)
=====  ===================  =====================
0      111.78 to 149.04     112.32 to 145.92
1      74.52 to 111.78      75.60 to 109.20
2      37.26 to 74.52       38.88 to 72.48
3      0 to 37.26           2.16 to 35.76
=====  ===================  =====================

Stacked pairs are 3.12 um apart, and the end strips are 2.16 um at the south
and 3.12 um at the north. The kit's rows are 0.27 um high (site asap7sc7p5t)
and start at the core's south edge. Each pair's bottom lies on the 2.16 um
step, which is eight rows, but an SRAM is 33.6 um (124.44 rows) tall, so
every gap above a pair begins 0.12 um into a row.

With the 1.08 um (four-row) y halos of 1.x, the spaces left between the
halos and the core edges would be 1.08, 0.96, 0.96, 0.96 and 2.04 um from
the south, and each 0.96 um channel holds three whole rows. The tap stage
cuts away, across the spine, every space between two halos that is narrower
than 1.08 um, so those three channels would be lost whole. A sweep of the
halo on 2.0's outline kept a space of 1.080 um and removed one of 1.076 um
(run 41).

The halo in y is therefore 0.81 um (three rows). It leaves 3.12 - 1.62 =
1.50 um between stacked pairs, 0.42 um above that limit. That gives five
whole rows between stacked pairs, five at the south end (1.35 um) and eight
at the north end (2.31 um), for taps, spares and the buffers of nets that
cross the spine. Because every SRAM pin is on an x side, the smaller y halo
only brings cells closer to the SRAMs' ends. The floorplan stage logs the
rows that each spine gap keeps, and the spare stage stops on an island whose
point no row holds (run 41).

The spine's joint stays at 35% of the core width, 34.992 um from the core's
west edge on the x step. With two 8.36 um columns and a 3.456 um pin channel
on each outer side, the spine keeps out 23.632 um of width from 23.176 to
46.808 um. That leaves 23.176 um west of it (3,454 um2) and 52.984 um east of
it, where the sums SRAM also stands.

At synthesis the four coders (L0 to L4) take 912.9 um2 and the ingress
105.1 um2, 17% of the standard-cell area. The staging (L5 and L6 with the
banks, 3,582.4 um2) and the shared units take the rest. In 1.5's layout the
standard cells (7,816.8 um2 at sign-off, run 28) are 1.274 times its
synthesized netlist (6,135.1 um2). At the 72% density aim the coders and the ingress
therefore need 1,801 um2, or 12.1 um of width, which would put the joint at
24% of the core width. At 35% the west side also holds about 1,200 um2 of
staging cells at the aim. 1.5 shows the same with the joint at 35%, where
the placer put 1,633 of the 6,564 staging bank registers west of the spine
(run 34).

Run 36 took the layout with the joint at 24% to global route. The wires
were 2.5% shorter, but the staging banks moved away from their lanes'
SRAMs, hold repair more than doubled (3,507 cells against 1,497) and the
latest register clock rose by 41 ps at SS. The joint therefore stays at 35%.

Pin channels
~~~~~~~~~~~~

Each SRAM has its 210 signal pins on M4 at 0.144 um pitch on one edge, and
its halo on that side is kept free of cells for the escape. In 1.5's final
layout, 1,164 of the 1,826 connected pins leave M4 inside the 4.32 um
channel, 997 of them within 0.432 um of the SRAM edge, and 662 run on along
M4 past the channel. The vertical wires in a channel, of the pin nets and of
others, are at most 57 across one horizontal line (lane 1's west SRAM). At
the busiest line of any SRAM they need 40 M5 tracks and 23 M3 tracks.

- At full track use, 40 M5 wires at 0.048 um pitch need 1.92 um, so the
  least channel that carries the same escape is 2.16 um on the x step.
- We keep M5 at about 60% of its tracks at that line, which needs 3.2 um.
  The channel is therefore 3.456 um, with 72 M5 and 96 M3 tracks, 1.296 um
  over the least.
- Only 29 of 1.5's turns lie between 3.456 and 4.32 um from the edge.
- The width does not change a channel's M4 tracks. The pin nets use 202 to
  236 of the 700 along an SRAM.

Shared strip
~~~~~~~~~~~~

The merge queue, accumulate, refit with its divider and egress take
1,319.9 um2 at synthesis (65.5, 342.2, 750.8 and 161.4 um2). At 1.274 times
that and the 72% aim they need 2,336 um2, and the sums SRAM with its halo
keeps out 11.816 x 35.22 = 416 um2. Over the core height that is a strip of
18.5 um along the east edge, 18.576 um on the x step. The register port and
the reset synchronizers (126.2 um2, 223 um2 at the aim) sit under the strip
at the south edge, about 12 um tall. The flow does not fence the strip. In
1.5 every shared register but the ingress's, one of the stall unit's and one
reset synchronizer flop lies east of the spine (run 34).

Density
~~~~~~~

The keep-outs are the spine's span over the whole core height (23.632 x
149.04 = 3,522.1 um2) and the sums SRAM with its halo (416.2 um2), which
leave 10,934.7 um2 of the 14,873.0 um2 core. The aim is a standard-cell area
at the end of the flow, taps and fill excluded, of about 72% of that area.
1.5's cell area at sign-off (7,816.8 um2, run 28) would fill 71.5% of it.

On a 97.2 um core with 1.x's 2.16 um margins, 4.32 um channels and halos,
1.5's cells would fill 76.2% of the 10,253.6 um2 left. Reaching 72% from
there needs the cells given back plus 0.72 of each um2 of keep-out given back
to come to 7,816.8 - 0.72 x 10,253.6 = 434 um2, about 430 um2. The outline
above gives back 681.1 um2 of area to the cells, worth 490 um2:

===================================================  ==========
Given back to the cells                              um2
===================================================  ==========
West and east margins, 2 x 1.296 um over 149.04 um   386.3
Pin channels, 2 x 0.864 um over 149.04 um            257.5
Sums SRAM halo, 0.864 um in x and 0.27 um in y       37.3
Total                                                681.1
Worth in cells at 0.72                               490.4
===================================================  ==========

No cells therefore have to be given back for the aim. Should the new
synthesis or placement need more room, the largest classes that could give
some are the hold buffers of 1.5 (248.4 um2) and the BUFx16f roots of its
772 gated clock nets (247.6 um2, run 34).

Power grid
~~~~~~~~~~

The grid is 1.x's, with one addition. Where rows end at a macro halo, an M5
pair of the core grid must lie outside the halo within 1 um of the row end,
so that both rails of every row are fed from both sides. The grid stage
finds those halo sides from the placed macros and adds a pair 0.1 um
outside the halo where no core pair lies within that distance. On 2.0 the
rows end at three halo sides, two of which already have a core pair 0.96 um
away, and the east side of the east column gets a new pair (run 36).

Clock root and trunk
~~~~~~~~~~~~~~~~~~~~

The tree stage keeps 1.4's arrangement: the register trunk buffer one level
below the root, three SRAM gates on the root net and six on the trunk net,
as the lead search places them. The trunk goes to the legal site nearest
the register centroid whose two rails are fed from both sides across the
cell, and the root to the next such site beside it. Both are fixed before
the SRAM branches are hung and the tree is repaired.

Run 30's rule put the root at the fed site nearest the ``clk`` pin. On 2.0's
placement the root then drives 50 um to the trunk and about 100 um more to
the SRAM gates on its net, and the latest register clock at global route
came to 391.3 ps at SS and 269.2 ps at FF, against 352.8 and 224.5 ps with
the root beside the trunk, which leaves the least SRAM lead at FF 4.6 ps
over its 50 ps limit (run 36). The port's driver then carries the 52 um
from the pin.

1 GHz grade of the compact derivative (release 2.1)
---------------------------------------------------

Release 2.1 is release 2.0's function closed at 1.000 ns for encoder cores
that run at 1 GHz. It is a drop-in for 2.0. The die (101.52 x 153.36 um),
core, margins, rows, macro places, halos, power grid with its row-end
straps, signal and supply pins, pin order and abstract are those of 2.0, and
the grade's settings read them from 2.0's settings instead of deriving them
again. The RTL is 2.0's patched RTL, unchanged, since 2.1 has no RTL patch
of its own. It is synthesized afresh at 1.000 ns and laid out anew. The
function, registers, latencies in cycles, reset lengths and throughput per
cycle are those of 2.0, and the range-update loop stays a one-cycle loop.

Only the clock and what follows from it differ:

========================================  ==================  ==================
Item                                      2.0                 2.1
========================================  ==================  ==================
``clk`` period at SS                      1,111 ps            1,000 ps
Bin, init and core scan port budget       445 ps              400 ps
Scale port budget                         556 ps              500 ps
``cfg_clk`` to ``clk`` crossing bound     1,111 ps            1,000 ps
SRAM supply current basis                 4.5 mW each         5.0 mW each
Power window of the workload run          1,000 to 23,000 ns  899 to 20,684 ns
``power_mw`` at TT in the window          at most 80.0 mW     at most 88.9 mW
``macro_power_mw`` at TT in the window    at most 64.0 mW     at most 71.1 mW
========================================  ==================  ==================

Setup is timed at SS and hold at FF and SS, with 5% OCV and 40 ps and 8 ps
of uncertainty. The port budgets stay 40% and 50% of the period, and the
register port keeps 4 ns. ``cfg_clk`` and scan shift stay at 100 MHz. The
insertion bound of 350 ps at SS and FF in both modes does not move with the
period, because it balances the block with its neighbours. The SRAM clock
pins must still lead the flops that drive them by at least 50 ps at FF. The
SRAM basis is 4 mW at 800 MHz scaled to the access rate.

The power window holds the same cycles as 2.0's, where the testbench's
``clk`` runs at 1.112 ns. At 1.000 ns the traffic itself runs from 420.5 to
21,024.5 ns. The goals keep the energy per cycle of the low-power 900 MHz
goals, 80.0 and 64.0 mW times 1.111. The die must equal 2.0's, within the
15,598 um2 of section Compact derivative (release 2.0).

Starting utilization
~~~~~~~~~~~~~~~~~~~~

Synthesis of 2.0's sources at 1.000 ns gives 36,114 cells and 6,169.8 um2 of
standard cells, 31.0 um2 more than at 1.111 ns (run 39). By the measure of
section Area and outline, the starting utilization on 2.0's core is
(6,169.8 + 2,528.1) / 14,873.0 = 58.48%. The floorplan check holds 2.1
within one point of 58.5% (57.5 to 59.5%). It also holds 2.1 to 2.0's core
box, rows, halos and macro places, and its pin sides and order to 2.0's
committed abstract. The band is 2.1's own because a synthesis at 1.000 ns
can grow past 2.0's band of 58% within one point with nothing wrong in the
layout.

Clock places and SRAM gate split
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The root and register trunk buffers take 2.0's places, the root at (52.650,
76.815) um and the trunk at (52.650, 76.545) um, and are fixed before the
SRAM branches are hung. 2.0's rule from the register centroid put both
within 0.3 um of these places on 2.1's placement, and the two pairs timed
the same at global route to 0.1 ps (run 42). Fixed places do not move with
a later netlist.

On 2.1's placement the lead search would hang five SRAMs on the root net.
The grade names 2.0's split in its settings (``sram_clock_nets``) instead,
with lane 0's two SRAMs and lane 1's high SRAM on the root net and the other
six on the trunk net. With this split every macro leads its earliest flop
by 61.3 ps or more at FF at the tree stage. Against the search's split it
costs 4.7 ps of insertion at SS and about 140 hold buffers, and it keeps the
root-net macros to 2.0's three.

Note that the reads from the root-net macros are the SRAM paths with the
least hold at SS. Lane 1's high SRAM, which 1.5 hangs on the trunk net and
2.0 on the root net, launches its read 52.7 ps earlier at SS in 2.0, with
13.6 ps less clock pessimism removed, and the read delay of the typical-only
SRAM model does not grow at SS (run 40). The cause is structural and stays
in 2.1, so read hold at SS from the three root-net macros must be checked on
every layout. In run 42 the worst SRAM read keeps +25.9 ps at SS, on lane
0's low SRAM.

Vt
~~

Synthesis maps to LVT only. Setup repair at the tree stage and at global
route may take SLVT data cells on paths that fail. After the routed repair,
power recovery returns cells to LVT down to the flow's 10 ps setup margin.
Flops, clock gates and clock buffers stay LVT. At most 28% of the cells may
be SLVT, counted by the project's own check on the routed netlist. 2.0's
abstract already carries the SLVT implant obstruction, so SLVT cells do not
change the LEF.

In run 42 repair took 217 SLVT cells and recovery returned 208 of them, so
9 remain (0.02% of 42,910 cells).

Crossings at a moving phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 1.000 ns the ``cfg_clk`` period is exactly ten ``clk`` periods, and the
testbench's ``clk`` half period is whole in picoseconds. The sign-off
testbench therefore sees ``cfg_clk`` at one phase of ``clk`` only, while the
two clocks are asynchronous in the chip. The crossings are those of section
Crossings.

To cover the other phases, the register, reset and meeting cases also run on
the RTL with ``clk`` at 1.002 ns. Its half period is whole under the
testbench's 1 ps precision, and it does not divide 10 ns, so the ``cfg_clk``
phase steps back 20 ps on every ``cfg_clk`` cycle and takes 501 values. The
run refuses a period that gives fewer than 100 phases.

Marker admission (release 2.2)
------------------------------

Release 2.2 is release 2.1 with the marker admission of section Stall, made
as an ECO on 2.1's routed layout. It is a drop-in for 2.1. The die, pins,
pin order, abstract, registers, reset lengths and every target are those of
2.1, and ``bin_ready`` stays a plain register with no path from an input to
an output. The one change at the pins is the one given in the interface
specification, section Picture end and scales: after the transfer of a
marker vector, ``bin_ready`` stays low until that picture's refit pass has
ended, so every picture's last scale leaves within the bound of section
Scale latency at any spacing of markers.

- RTL. One term, ``marker_ahead``, in the ready logic of ``rmc_ingress``,
  from the marker's transfer and the marker bits of L0 to L6 that the
  ingress already keeps. It is a patch applied after the three RTL patches
  of 1.5, so rtl/ and the sources of 1.0 to 2.1 stay as released.
- Cost. Without the term the ingress takes up to seven more vectors behind
  a marker, which wait in L0 to L6 through the window. With it they wait at
  the producer, and after the window they need up to seven cycles to refill
  L0 to L6, so traffic that follows a marker directly loses up to seven
  cycles a picture. The sustained workload loses nothing, because an init
  stream follows every marker and waits for empty lanes in both releases
  (0.9706 bins per lane-cycle in run 46, as in 2.1).
- Layout. The term is four cells beside the ``bin_ready`` register, placed
  into fill, with the nets that they join routed again. Every cell of 2.1
  keeps its master and its place, no flop is added, so the scan chains and
  the clock tree are 2.1's, and every spare cell is left as it was.

Reset entry (release 2.3)
-------------------------

Release 2.3 is release 2.2 with the reset entry of section Resets, made as
an ECO on 2.2's routed layout. It is a drop-in for 2.2. The die, pins, pin
order, abstract, registers, reset lengths and every target are those of
2.2. ``bin_ready``, ``init_ready`` and ``scale_valid`` stay plain registers
with no path from an input to an output. The one change at the pins is the
one given in the interface specification, section Resets: the three outputs
are low from the edge at which the core enters reset.

- RTL. ``rmc_reset_sync`` takes a parameter for the falling-edge stage and an
  output from it, set for the ``rst_n`` synchronizer alone. ``rmc_ingress``
  and ``rmc_egress`` clear the three registers from that output as well as
  from the core reset. It is a patch applied after the marker admission
  patch, so rtl/ and the sources of 1.0 to 2.2 stay as released.
- Layout. Six cells placed into fill: the falling-edge flop (a scan flop on
  the clock leaf of the first flop) and a tie cell for its scan pins beside
  the first flop, an inverter into the second flop, and an AND gate in front
  of each of the three registers. Every cell of 2.2 keeps its master and its
  place. The new flop is the one new sink of the clock tree.
- Scan. In shift mode the first flop shifts its chain bit, and the new flop
  takes that bit on its data input, so it is placed in chain 7 as a lock-up
  stage between the first flop and the next flop of the chain. It adds no
  shift edge and no inversion, so the chain list and lengths are 2.2's, and
  the new flop is loaded and read through the chain.

Verification
------------

The specification and a bit-exact SystemVerilog reference model come first.
The self-checking testbench is written from the specification by another
author than the RTL. It compares every scale with the model and reads every
bucket's sums through the register port after the traffic of a run has
finished. Every run takes its stimulus from a seed and stays under 40 s in
all on RTL.

Sustained workload
~~~~~~~~~~~~~~~~~~

Every slot is full, ``bin_valid`` is offered whenever the stream has a vector
and ``scale_ready`` is held high. Each lane runs its own stream of CUs:

- A CU has E elements, E uniform in 2 to 8. Its block class is uniform in 0
  to 7.
- Each element has a group uniform in 0 to 15, a length L uniform in 1 to 12
  bins and an estimate uniform in 32 x L to 96 x L (Q10.6).
- Each bin has the context index 32 x group + uniform(0 to 31), is bypass
  with probability 1/8 and has the value 1 with probability 1/4.
- A picture is 10,000 vectors with the marker on its last vector, and 256
  init words for all lanes come before every picture. At the marker every
  lane's current element is ended.

The run has at least two pictures and reads the sums only after the last. It
prints::

    FIGURE lane_bins_per_cycle = bins accepted / (LANES x cycles from the first
                                 vector accepted to the last scale of the last picture)

which must be at least 0.9. The same run gives the activity for power. From
release 2.2 the run goes on with the marker bursts of section Runs after the
two pictures, whose figures and power window stay as they are, and its
``FIGURE marker_to_last_scale_max`` covers the bursts too.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - workload
     - sustained workload, throughput figure, power activity; from release
       2.2 then twelve marker-only vectors in a row after a 600-vector
       picture and seven more after a picture that ends with every staging
       bank full, each picture's last scale within 1,200 cycles, and no
       vector taken between a marker and its picture's last scale
   * - coder
     - directed coder cases: every shift index, states near 0 and the
       maxima, renormalization by 0 to 6, bypass runs, sibling contexts of
       one word at distances 1 to 4
   * - refit
     - directed refit cases: X / S just under 4 and 8, ties, the 13-bit
       rounding carry, S = 0, FLOOR edges, CLAMP_LOW above CLAMP_HIGH,
       DECAY 0 and 31
   * - marker
     - marker with CU ends in all lanes, empty pictures, all buckets under
       FLOOR, data only in buckets 0 to 60 followed at once by traffic,
       back-to-back markers, a marker followed by a one-bin CU
   * - random
     - random traffic with short CUs and gaps, two seeds
   * - backpressure
     - ``scale_ready`` held low over two pictures and toggled at random
   * - init
     - init words after a slice's last vector with gaps of 0 to 6 cycles,
       init streams with idle cycles, lane masks, repeated addresses; the
       driver asserts the producer rule
   * - registers
     - every address, reset values, unused bits, writes to read-only and
       unused addresses, stall counter clears, snapshots during traffic
   * - resets
     - each reset alone and both together, in mid-traffic, at the minimum
       lengths, from a random start state, in each cycle of a register
       transfer, and an access in the first cycle after each reset
   * - burst
     - one bucket at merge distances 1 to 4, back-to-back one-bin CUs, the
       short-CU burst case with its figure, and the merge order after one
       lane was granted alone, in all four rotations of the lanes
   * - saturation
     - release 1.1 only: each sum saturated in one bucket, a saturated
       bucket kept across a refit with DECAY 31, each bit cleared alone, a
       clear that meets a set of the same bit, and SATURATION read in the
       first cycle after ``rst_n`` and after ``cfg_rst_n`` alone

Checked elsewhere
~~~~~~~~~~~~~~~~~

The sign-off command runs the testbench on the RTL and the netlists, with
coverage and mutants, and checks equivalence, crossings, timing in both modes
at SS and FF, port budgets, the layout, the power grid and IR drop. The
project's own scripts cover the rest: a scan shift simulation through every
chain, a short four-state simulation in which no control output, SRAM clock
pin or SRAM enable, nor an enabled SRAM address or write data, is unknown
after reset, the insertion delay and SRAM branch offset, the Vt mix, and a
check in CI of the placed design against the floorplan and scan targets.
Where the SRAM clocks are gated (1.3, 1.4), a monitor in each macro counts
the gated ``rclk`` and ``wclk`` rising edges of the workload run on the RTL
and the routed netlist, and fails on an edge in a cycle whose port enable
and ``scan_en`` were both low. In 1.4 a census of the spares checks the
islands by cell, their places, ties, open outputs, clocks and chains, and
the 25 um radius, after detailed placement, after the tree and on the final
layout.
