Moberly-RMC interface
=====================

Moberly-RMC takes bin vectors and context-init words from the binarizer on
its west edge, sends one cost scale per bucket back to the search lanes on its
north edge, and has a register port on its south edge. Every ``bin_``,
``init_`` and ``scale_`` port is on ``clk`` (800 MHz) and is sampled at the
rising edge. The register port is on ``cfg_clk`` (100 MHz), which is
asynchronous to ``clk``. The lane count is the parameter ``LANES`` (4, or 3 if
the four-lane block does not fit), and the port widths below follow it.

What the block computes from the bins (bit counting, sums and the refit
arithmetic) is defined in the specification, section Function. This note
covers what is seen at the pins.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 10 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 10 ns
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``bin_valid``
     - in
     - 1
     - clk
     - a bin vector is offered
   * - ``bin_ready``
     - out
     - 1
     - clk
     - the block takes a bin vector
   * - ``bin_lane_valid``
     - in
     - LANES
     - clk
     - bit i set: slot i carries a bin
   * - ``bin_slot``
     - in
     - 36 x LANES
     - clk
     - slot i in bits 36i+35 to 36i
   * - ``bin_picture_end``
     - in
     - 1
     - clk
     - picture-end marker, after this vector's bins
   * - ``init_valid``
     - in
     - 1
     - clk
     - a context-init word is offered
   * - ``init_ready``
     - out
     - 1
     - clk
     - the block takes an init word
   * - ``init_word``
     - in
     - 64
     - clk
     - two contexts and their word address
   * - ``init_lane_mask``
     - in
     - LANES
     - clk
     - bit i set: the word is written in lane i
   * - ``scale_valid``
     - out
     - 1
     - clk
     - a scale is offered
   * - ``scale_ready``
     - in
     - 1
     - clk
     - the search lanes take the scale
   * - ``scale_bucket``
     - out
     - 7
     - clk
     - bucket, {group, block class}
   * - ``scale_value``
     - out
     - 12
     - clk
     - scale, unsigned Q2.10
   * - ``cfg_req``
     - in
     - 1
     - cfg_clk
     - request, four-phase
   * - ``cfg_ack``
     - out
     - 1
     - cfg_clk
     - acknowledge, four-phase
   * - ``cfg_write``
     - in
     - 1
     - cfg_clk
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 4
     - cfg_clk
     - register address
   * - ``cfg_wdata``
     - in
     - 32
     - cfg_clk
     - write data
   * - ``cfg_rdata``
     - out
     - 32
     - cfg_clk
     - read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     -
     - chains 0 to 15 on ``clk``, chain 16 on ``cfg_clk``

There is no combinational path from an input to an output. Every output,
``bin_ready`` and ``init_ready`` included, comes straight from a register.

Bin vectors
-----------

A vector is transferred at a rising edge of ``clk`` at which ``bin_valid`` and
``bin_ready`` are both high. Once ``bin_valid`` is raised, the producer holds
it and the whole payload (``bin_lane_valid``, ``bin_slot``,
``bin_picture_end``) unchanged until the transfer. ``bin_ready`` is a
register, so it never depends on ``bin_valid`` in the same cycle. It can be
low for any number of cycles: during a reset and the clear pass after it, in
init mode, while the block stalls (the specification, section Stall) and,
from release 2.2, after a marker vector (section Picture end and scales). A slot whose ``bin_lane_valid`` bit is low is
ignored, flags included. A vector with no lane valid is legal and carries only
its marker, if any.

.. list-table:: Slot format
   :header-rows: 1
   :widths: 15 12 73

   * - Bits
     - Field
     - Meaning
   * - 35:27
     - context
     - context index, 0 to 511
   * - 26
     - bin
     - bin value
   * - 25
     - bypass
     - bypass bin: context and bin value are ignored and the bin costs one bit
   * - 24:21
     - group
     - syntax-element group of the element
   * - 20:18
     - class
     - block class of the CU
   * - 17
     - element end
     - the last bin of a syntax element
   * - 16
     - CU end
     - the last bin of a CU
   * - 15:0
     - estimate
     - the search's estimate for the element, unsigned Q10.6

The group and the estimate are read only in a slot that ends an element, and
the class only in a slot that ends a CU (or, for the marker, in the lane's
last bin). Each lane is an independent stream of CUs, and the lanes need not
end their CUs in the same vector.

The producer keeps two stimulus rules:

- A slot that sets CU end also sets element end.
- At the marker, each lane's last bin (in the marker vector or before it)
  ends an element.

If a rule is broken, the bits of the unfinished element are not counted in
the observation of the CU that the CU end or the marker closes. The block does
not lock up, and what later observations contain is not specified.

Picture end and scales
----------------------

``bin_picture_end`` is read only in a transferred vector. It closes every
open CU after that vector's bins, with the class of each lane's last bin, and
starts the refit once every observation of the picture is in the sums. The
refit sends one scale per bucket whose square sum is at least FLOOR and not
zero, in ascending bucket order, and sends nothing for the other buckets. A
picture with no bins still runs the refit on the decayed sums.

The last scale of a picture leaves within 1,200 ``clk`` cycles of the
transfer of the marker vector, provided ``scale_ready`` stays high. Every
scale of one picture leaves before any scale of the next.

From release 2.2, the transfer of a marker vector at edge T lowers
``bin_ready`` after edge T. It stays low until that picture's refit pass has
ended, which is once its last scale has entered the egress queue, and while
a scale waits at the port. With ``scale_ready`` held high the pass ends at the
earliest at the edge that transfers the last scale, so the next vector is
transferred three edges after it at the earliest, and marker vectors may
follow each other at any spacing. After a wait at the port, ``bin_ready``
can rise while up to 19 scales of the picture are still queued.

Releases 1.0 to 2.1 keep ``bin_ready`` high after a marker until its refit
stall acts, about seven cycles later, so they take up to eight
marker vectors at consecutive edges. Each of those then waits for the refit
of every picture ahead of it, and its last scale can leave more than 1,200
cycles after its marker. With those releases the bound holds when at least
seven other vectors are transferred between two marker vectors.

A scale is transferred at a rising edge with ``scale_valid`` and
``scale_ready`` both high. ``scale_bucket`` and ``scale_value`` hold while
``scale_valid`` is high and ``scale_ready`` is low. ``scale_ready`` may be
held low for any time. While a scale waits, the block stalls its lanes: a
scale that waits in the cycle that ends at edge E holds ``bin_ready`` low
after edge E + 1, and bins are held, not lost.

Context init
------------

An init word is transferred at a rising edge with ``init_valid`` and
``init_ready`` both high. The producer holds ``init_valid``, ``init_word``
and ``init_lane_mask`` until the transfer.

.. list-table:: Init word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:56
     - word address: context index bits 8 to 1
   * - 55:28
     - odd context (index bit 0 set)
   * - 27:0
     - even context

.. list-table:: Context, 28 bits
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 27:24
     - shift index
     - adaptation rates of the two states
   * - 23:10
     - pStateIdx1
     - slow probability state
   * - 9:0
     - pStateIdx0
     - fast probability state

Each lane of the mask stores both contexts of the word and starts a slice:
its coder range returns to 510. A mask of zero is accepted and has no effect.
A lane in an init word's mask must have ended its last element, as it has at
slice start, since a slice holds whole CTUs. Otherwise the actual bits of
that open element are not specified, and the block does not lock up.
Contexts are undefined after power-up, so every context that a lane will use
is written before its first bin.

Init mode
~~~~~~~~~

When the block sees ``init_valid`` high at an edge it enters init mode.
``bin_ready`` goes low at that edge, and ``init_ready`` rises once every
vector already taken has left the coder. Init mode ends after a cycle in which
``init_valid`` is low, and ``bin_ready`` can rise after that. ``bin_ready``
and ``init_ready`` are never high in the same cycle, so words and vectors
have one order: the order of their transfers. A vector sees every init word
transferred before it and none transferred after it.

The init word carries no spare bit to mark the end of a stream, so the block
cannot tell a gap inside a stream from its end. The producer therefore keeps
this rule:

- A slice's init words are sent only after the previous slice's last vector
  has been transferred, and the slice's first vector is offered only after its
  last init word has been transferred.

Idle cycles inside an init stream are allowed under the rule. A producer that
offers a vector during such a gap breaks it: the block may leave init mode,
code that vector with the previous slice's contexts, and then let the
remaining init words overwrite adapted contexts and return the range to 510 in
mid-slice. The result is wrong scales for that picture. The block does not
hang or lock up, and the next complete init stream puts it right again.

Registers
---------

A transfer follows the four-phase handshake on ``cfg_clk``:

1. The master sets ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises
   ``cfg_req`` in the same cycle, and holds all four until ``cfg_ack`` is
   high.
2. The block raises ``cfg_ack``. After a read, ``cfg_rdata`` holds the value
   while ``cfg_ack`` is high. After a write it reads 0.
3. The master lowers ``cfg_req``.
4. The block lowers ``cfg_ack``. The next request may be raised after
   ``cfg_ack`` is seen low.

The request crosses into the core and back, so ``cfg_ack`` rises at the
fourth ``cfg_clk`` edge after the edge that first samples ``cfg_req`` high,
and falls at the third edge after the one that first samples it low. Two
transfers take longer: a write of SUM_INDEX is acknowledged only after its
snapshot has been taken (see below), and a request made during a core reset
waits for its release (section Resets).

All registers are in the core domain and are reset by ``rst_n``. Unused bits
read 0 and ignore writes. Addresses 11 to 15 read 0 and ignore writes, and
every address is acknowledged. SATURATION is new in release 1.1. In release
1.0 address 10 reads 0 and ignores writes like the unused addresses.

.. list-table::
   :header-rows: 1
   :widths: 7 17 10 8 8 50

   * - Addr
     - Name
     - Reset
     - Bits
     - Access
     - Meaning
   * - 0
     - FLOOR
     - 0x40
     - 32
     - RW
     - square-sum floor, Q26.6; a bucket below it is skipped
   * - 1
     - DECAY
     - 2
     - 5
     - RW
     - decay shift k applied after each refit; 0 clears the sums
   * - 2
     - CLAMP_LOW
     - 0x100
     - 12
     - RW
     - lower scale bound, Q2.10
   * - 3
     - CLAMP_HIGH
     - 0xFFF
     - 12
     - RW
     - upper scale bound, Q2.10; wins if below CLAMP_LOW
   * - 4
     - STALL_QUEUE
     - 0
     - 32
     - edge table
     - cycles with the queue stall cause set
   * - 5
     - STALL_REFIT
     - 0
     - 32
     - edge table
     - cycles with the refit stall cause set
   * - 6
     - STALL_EGRESS
     - 0
     - 32
     - edge table
     - cycles with the egress stall cause set
   * - 7
     - SUM_INDEX
     - 0
     - 7
     - RW
     - a write takes a snapshot of that bucket's two sums
   * - 8
     - SUM_SQUARE
     - 0
     - 32
     - RO
     - square sum of the snapshot
   * - 9
     - SUM_CROSS
     - 0
     - 32
     - RO
     - cross sum of the snapshot
   * - 10
     - SATURATION
     - 0
     - 2
     - W1C
     - bit 0: a square-sum add saturated; bit 1: a cross-sum add saturated

The stall counters count ``clk`` cycles with their cause set and saturate at
0xFFFFFFFF. What a read or a write does to a counter is given by the edge
table below, for releases 1.0 to 1.4 and from release 1.5; no access-type
label stands for it. Writes to SUM_SQUARE and SUM_CROSS are ignored.

The snapshot of a SUM_INDEX write is taken when the accumulate pipeline is
empty, no refit pass runs and the clear pass after a core reset has ended.
Both sums come from the same instant, between two whole observations and
never in the middle of a pass. The testbench compares the sums with its model
only after the traffic and the refit of a picture have finished.

A SATURATION bit is set by an add that the accumulate unit makes for an
observation whose true result is above 2^32 - 1, so that the stored sum
saturates at 0xFFFFFFFF. An add of a non-zero term to a sum that is already
0xFFFFFFFF sets the bit too, and a term of 0 never does. The clear pass after
a core reset and the decay writes of a refit never set a bit. Firmware that
finds a bit set should use a smaller DECAY, because a scale refitted from a
saturated bucket is biased. Writing 1 to a bit clears it and writing 0 leaves
it.

The core takes a register transfer at one ``clk`` edge, and a write changes
its register at that edge. For SATURATION the edges are:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Effect on SATURATION
   * - write of 1 to a bit, taken at edge T
     - the bit is cleared at edge T
   * - saturating add in the accumulate's add stage (A3 in the
       specification, section Accumulate) in the cycle that ends with edge F
     - the bit is set at edge F + 1

For STALL_QUEUE, STALL_REFIT and STALL_EGRESS the edges are below. The cause
of a counter is the stall cause of its name (specification, section Stall);
"the cause at edge E" is its value in the cycle that ends with edge E, and
"a transfer taken at edge T" is a read or write of that counter taken by the
core at edge T.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Event
     - Releases 1.0 to 1.4
     - From release 1.5
   * - cause set at edge E, no transfer of the counter at E (and, up to
       1.4, no clear at E)
     - the counter adds 1 at edge E, unless it holds 0xFFFFFFFF
     - the same
   * - read taken at edge T
     - returns the count held before edge T; the counter goes on counting
       (it adds the cause at T)
     - returns the count held before edge T; after edge T the counter holds
       1 if the cause at T is set, else 0
   * - write of any data taken at edge T
     - the counter adds the cause at T, and is cleared at edge T + 1: it
       holds 0 after T + 1, and the causes at T and T + 1 are lost
     - the counter restarts at edge T as after a read: it holds 1 if the
       cause at T is set, else 0; the write's data is ignored
   * - read or write of a saturated counter (0xFFFFFFFF) taken at edge T
     - a read returns 0xFFFFFFFF and the counter stays there; a write
       clears it at T + 1
     - a read returns 0xFFFFFFFF; after edge T the counter holds 1 if the
       cause at T is set, else 0
   * - core reset (``rst_n``)
     - every counter is 0 at the first edge in reset and while it lasts; no
       transfer is taken in reset
     - the same; a transfer waiting at the end of the reset is taken at an
       edge after it, and restarts the counter then
   * - register port reset (``cfg_rst_n``) after a counter read is taken at
       edge T and before the master sees ``cfg_ack``
     - the read's data is lost, and the count is still in the counter for
       the next read
     - the read's data is lost, and so is its count: the counter restarted
       at edge T, and a new read returns only what was counted after T

In release 1.5 the counts returned by successive reads of a counter
therefore add up to the number of cycles with its cause set, up to the edge
of the last read: none is lost and none is counted twice, as long as no
register port reset falls inside a read and no counter saturates. A sample
is one read; firmware does not write the counter to clear it. Up to 1.4 a
sample was a read followed by a clearing write, and every cycle with the
cause set from the read's edge to the edge after the write's was lost, about
49 to 59 ``clk`` cycles at 1.111 ns per sample and more with a slow master.


Resets
------

Both resets are asynchronous inputs, taken into each clock that they reset by
a synchronizer, so the block enters and leaves each reset two or three edges
after the pin. Their minimum lengths are derived in the specification,
section Resets. After power-up both are asserted. No port accepts a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Clears
     - Seen at the ports
   * - ``rst_n`` alone
     - lanes, staged observations, merge queue, accumulate, refit, scales
       waiting, all registers (FLOOR to SATURATION back to reset values); the
       sums are cleared by a pass of 128 cycles after the release; every
       lane's range returns to 510; context contents are undefined
     - ``bin_ready``, ``init_ready`` and ``scale_valid`` go low (below for
       the edge). The readies stay low until the clear pass has ended. The
       ready of the offered port (``bin_ready``, or ``init_ready`` with
       ``init_valid`` high) rises at the 133rd ``clk`` edge after ``rst_n``
       rises, or at the 134th when its synchronizer takes a third edge. The
       register port takes no new request until the release; a transfer
       taken before the reset completes with its data, and a register it
       wrote is then reset
   * - ``cfg_rst_n`` alone
     - the register port on both sides of the crossing: its state, request
       synchronizer, acknowledge and read data
     - ``cfg_ack`` goes low and no request is taken until the release. A
       transfer in flight is lost. The core ports, the registers (SATURATION
       included), the sums and the coding go on unaffected
   * - both
     - all of the above
     - as both rows; the register port takes requests after both releases

Take ``rst_n`` falling between ``clk`` edges N and N + 1, so that the core
enters reset at edge N + 2 and its registers clear at N + 3. From release 2.3
``bin_ready``, ``init_ready`` and ``scale_valid`` are low after edge N + 2.
A vector, init word or scale can be transferred at N + 2 or earlier, and it is
then cleared with everything else in flight. None is transferred at N + 3 or
later until the port's ready or ``scale_valid`` rises again, and an item held
on offer through the reset is taken at the first ready after the clear pass.
When the synchronizer takes a third edge, all of this happens one edge later.
In releases 1.0 to 2.2 the three outputs fall one edge later, after N + 3, so a
transfer at N + 3 is taken at the edge at which the core clears and is lost.
That breaks the rule above.

After ``rst_n`` the producer sends a complete init stream before the first
vector, because the contexts are undefined. ``init_valid`` and ``cfg_req``
may be held high through either reset and across its release, and
``bin_valid`` through ``cfg_rst_n``. ``bin_valid`` may be held high through
``rst_n`` only with a vector whose bins need no context (bypass bins, or the
marker alone), because it is taken at the first ``bin_ready`` after the
clear pass, before any init word.

A master treats a transfer that was in flight at ``cfg_rst_n`` as lost and
repeats it. A write may already have taken effect, and repeating it gives the
same state, with two exceptions. A stall counter then also loses the cycles
counted between the two clears. A SATURATION write must not be repeated as it
stands, because it would clear a bit set after the first attempt: the master
reads SATURATION again and writes 1 only to the bits that it read as 1 and
means to clear.

First cycle after each reset:

- After ``rst_n``, the first vector or init word is transferred in the first
  cycle in which its ready is high. A register request raised in the first
  ``cfg_clk`` cycle after the release is taken normally. A SUM_INDEX write
  raised then waits for the clear pass and reads zeros. A SATURATION read
  raised then returns 0.
- After ``cfg_rst_n``, a request held high across the release, or raised in
  the first cycle after it, is taken as a new transfer once the port has left
  reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - init words against bin vectors
     - one order, the order of transfer, because the readies are never high
       together; a vector sees every word transferred before it
   * - two init words to one word address
     - the later transfer wins
   * - bins on sibling contexts of one word (2j and 2j+1) at any distance
     - as if coded one at a time in transfer order; each bin sees its
       sibling's update
   * - bins on one context in consecutive vectors of a lane
     - as if coded one at a time in transfer order
   * - observations of one bucket from several lanes, in one cycle or close
       together
     - order free; the result is the same because the saturating sums of
       non-negative terms do not depend on order
   * - SUM_INDEX snapshot against the accumulate
     - the snapshot waits until the accumulate pipeline is empty; which
       observations of a running picture it contains is free
   * - SUM_INDEX snapshot against a refit pass or the clear pass
     - the snapshot waits for the pass to end and sees the decayed or
       cleared sums
   * - FLOOR, DECAY or clamp write against a refit
     - a refit uses the values held when its pass starts; a write
       acknowledged before the marker vector's transfer applies to that
       picture, a write whose ``cfg_req`` rises after the picture's first
       scale has appeared on the port (or after its pass has ended, when no
       scale is sent) applies to the next, and one in between is free
   * - stall counter read or write against a counted cycle
     - releases 1.0 to 1.4: a read leaves the count, which adds the cycle;
       a write's clear at edge T + 1 wins, and counting goes on from 0
       after it. From release 1.5 a read or write taken at edge T restarts
       the counter with the cause of the cycle that ends at T, which wins
       over the count: it holds 1 after T if that cause is set, else 0
       (edge table in section Registers)
   * - core reset against a register transfer
     - a transfer taken before the reset completes, and its write is then
       reset; a request raised during the reset is taken after it; a
       SUM_INDEX write not yet acknowledged is taken again after the reset
   * - register port reset against core traffic
     - independent; the core does not see it
   * - SATURATION read against a saturating add
     - a read taken at the edge at which the add sets a bit returns the bit
       as it was before (0); the next read shows it
   * - SATURATION clear against a set of the same bit
     - the set wins when the clear is taken at the set's edge F + 1, and
       also when the clear is taken at F or earlier, since the set follows
       it; a clear taken at F + 2 or later clears the bit
   * - SUM_INDEX snapshot against a set
     - the snapshot waits until the accumulate pipeline is empty, which is
       after the set of its last add, so a SATURATION read after the
       SUM_INDEX write's acknowledge shows every saturation of the adds that
       the snapshot's sums contain
