Moberly-RMC design review
=========================

The architecture was reviewed before design work by readers who had only the
requirements and the plan. They worked concrete cases through it step by step
and recomputed its budgets, and each finding below comes with the case that
fails. Every fix is in the specification. The last column names the
testbench run, sign-off check or project script that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The marker arrives in the vector that ends CUs in several lanes. The
       refit read bucket 0 while those observations were still draining into
       the accumulate, so early buckets missed them and the sums had two
       readers.
     - serious
     - The pass starts only when the marker has passed L6 in every lane and
       the closed banks, merge queue and accumulate pipeline are empty.
     - marker
   * - 2
     - An empty picture, or one whose buckets are all under FLOOR, sends no
       scale. A refit window that ended on the last scale never closed and
       the block locked up. With data only in low buckets the window closed
       while buckets 61 to 127 were still being read and decayed.
     - serious
     - The refit cause ends when the pass is done (bucket 127 written,
       divider empty). The merge queue issues nothing during the pass.
     - marker
   * - 3
     - Observations to one bucket three apart in merge order. The third read
       was sampled at the edge of the first write, and the accumulate
       forwarded only from A3 and A4, so the first observation was lost.
     - serious
     - Three forwarding sources in the accumulate, by the same rule as the
       lanes.
     - burst
   * - 4
     - Context 2j, then three bins later context 2j+1 of the same word. The
       read met the half-masked write of 2j at one edge, the forward matched
       only the context, and the odd half came back undefined.
     - serious
     - Forward on the word address, carry the whole 56-bit word and write
       whole words.
     - coder
   * - 5
     - CUs of 16 bins in 4 groups with ends aligned in all lanes. One closed
       bank gave 2 to 3 stall cycles a CU, 0.82 to 0.87 bins a cycle. A coded
       CU followed by skip CUs gave about 0.55.
     - serious
     - Three staging banks per lane, sized from the cycle-level estimate of
       the stated workload.
     - workload, burst, throughput estimate
   * - 6
     - A CU end at L4 saw an empty draining bank one cycle before an older CU
       end swapped into it, escaped the registered stall, found no bank at L6
       and merged into the next CU under the wrong class. Two markers one
       vector apart gave one refit for two pictures.
     - serious
     - Banks are reserved from L4 on, counting reservations in flight. The
       refit cause is set from the marker at L5.
     - burst, marker
   * - 7
     - A slice's last vector is accepted after an idle gap and sits in L0
       while L1 to L5 are empty. An init word taken the next cycle reset the
       range to 510 and was then overwritten by the old vector's write-back.
     - serious
     - ``init_ready`` needs L0 to L5 and the ingress registers empty.
     - init
   * - 8
     - A register read is acknowledged in the core, then ``rst_n`` clears the
       acknowledge and read data while the acknowledge is still in the
       ``cfg_clk`` synchronizer. ``cfg_ack`` rose during the core reset with
       zero data, and a write could be acknowledged and lost.
     - serious
     - The core side of the handshake is reset only by a ``clk`` copy of
       ``cfg_rst_n``. A core reset only stops new requests from being taken.
     - resets
   * - 9
     - ``rst_n`` asserted 20 ps before an edge reached about 9,500
       synchronous-reset inputs unsynchronized, so ``scale_valid`` could rise
       with a mixed bucket and the readies could go metastable.
     - serious
     - Reset assertion is synchronized as well as release.
     - sign-off crossings, resets
   * - 10
     - The SRAM branch was planned 40 ps early. That offset is buffer delay,
       about 20 ps at FF, while the macros' 50 ps hold does not scale, which
       leaves about -20 ps at every one of some 1,250 macro inputs.
     - serious
     - The branch is at least 50 ps early at FF (about 100 ps at SS), with
       write setup checked at SS.
     - sign-off hold at FF, insertion and offset script, hold-buffer count
       in the run record
   * - 11
     - ``bin_ready`` depended on ``init_valid``, a path from a 500 ps input to
       an output. About 620 ps were left for the producer, and any output
       budget above that failed.
     - serious
     - Both readies come from registers, through a registered init mode.
     - sign-off port budgets
   * - 12
     - X = 8191 and S = 2048 give 4095.5, which rounds to 4096. A 12-bit
       rounder wrapped to 0 and the clamp gave CLAMP_LOW instead of 0xFFF.
     - minor
     - The quotient is kept to 13 bits through rounding.
     - refit
   * - 13
     - A sums read right after reset returned contents that the clear pass
       had not reached yet.
     - minor
     - The snapshot waits for the clear pass to end.
     - resets, registers
   * - 14
     - Long egress backpressure with back-to-back markers. A second pass
       could push 128 scales into 127 free FIFO places.
     - minor
     - A bucket is issued only with FIFO room for it and for the divider's
       contents.
     - backpressure
   * - 15
     - Reading all sums after every picture in the sustained run took about
       12,000 cycles a picture and would have pulled the figure to about
       0.45.
     - minor
     - The sustained run reads the sums after its last picture. A SUM_INDEX
       write takes a consistent snapshot of both sums.
     - workload, registers
   * - 16
     - The throughput budget left out the context init at each picture and
       the drain ahead of the marker. They cost about 540 cycles a picture,
       a ceiling of 0.949 instead of 0.979.
     - minor
     - The budget counts both.
     - specification throughput budget, workload
   * - 17
     - With the fix of 12, one observation with estimate 4096 and actual
       32767 into a cleared bucket gives 1024 X / S = 8191.75, which rounds
       to 8192. A 13-bit quotient wrapped to 0 and left as CLAMP_LOW instead
       of 0xFFF.
     - minor
     - The rounded quotient is kept in 14 bits up to the clamp.
     - refit
   * - 18
     - An idle cycle inside an init stream ends init mode, and the init word
       has no spare bit to mark the end of a stream. A vector offered in the
       gap was coded with the previous slice's contexts, and the remaining
       words then overwrote adapted contexts and reset the range in
       mid-slice.
     - serious
     - A producer rule in the interface specification: a slice's first
       vector follows its last init word. The block gives wrong scales, and
       no lock-up, when the rule is broken.
     - init (idle cycles in streams, driver assertion of the rule)

Saturation register (release 1.1)
---------------------------------

The saturation register was added as an ECO on the routed release 1.0. Its
plan was reviewed in the same way, by a reader with the requirements, the
ECO plan and the released design's documents and RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The 1.0 final database has fill in every empty site. With every 1.0
       cell locked the new cells could not be legalized, and making room by
       moving cells broke the frozen placement.
     - serious
     - The ECO takes out only the fill under each new cell, places the cell
       there, and fills the gaps again. A first frozen-only run showed how
       the check counts fill before the goals were bounded.
     - sign-off frozen and goals (cells_moved = 0); run 16
   * - E2
     - A second configuration that includes the 1.0 limits file under
       another name passes the lock check without the check holding its
       limits.
     - serious
     - The ECO's configuration includes a limits file of its own, kept
       locked with the same content.
     - sign-off lock of the ECO configuration, in CI
   * - E3
     - Two new flops on one clk chain give 716 against 713 flops, over the
       one-flop spread. A flop near the register port could join the
       cfg_clk chain, which the shift simulation rejects.
     - minor
     - Each new flop joins a different one of the shortest clk chains, and
       none the cfg_clk chain.
     - floorplan and scan check and scan shift on the ECO's layout
   * - E4
     - A SATURATION clear lost to ``cfg_rst_n`` and repeated as the
       interface advised clears an event set between the two attempts.
     - minor
     - The Resets section names SATURATION as an exception: the master reads
       it again and clears only the bits it read.
     - saturation (``cfg_rst_n`` during a SATURATION write)
   * - E5
     - The A3 adder also runs on stale operands while ``a3_valid`` is low. A
       bucket decayed to 0xFFFFFFFE met a stale square of 1000 during the
       refit read, and a set taken from the adder alone fired.
     - minor
     - The set is ``a3_valid`` and the carry, registered at A4.
     - saturation (a saturated bucket across a refit with DECAY 31);
       mutants
   * - E6
     - A clear one cycle before a set and a clear in the same cycle both
       leave the bit set, and without stated latencies the testbench could
       not place the meeting, so a mutant in which the clear wins survived.
     - minor
     - The interface gives the edges from a write's take to its clear and
       from the add to the set. The testbench places the meeting from them
       and asserts both internal events at that edge.
     - saturation; mutants
   * - E7
     - The existing timing repair leaves resized cells free for
       legalization, so resizing a 1.0 cell could move it.
     - minor
     - In the ECO's repair every 1.0 cell is marked do-not-touch, so it is
       neither resized nor moved. Only patch cells and new buffers change.
     - sign-off frozen placement; goal cells_moved = 0
   * - E8
     - A test with large estimates and a small DECAY cannot saturate. A
       small DECAY decays more, and 64 observations at estimate 0xFFFF
       (67,106,816 each) stay under 2^32 - 1.
     - minor
     - About 65 observations in one bucket within a picture, large actuals
       for the cross sum, and DECAY 31 across a refit.
     - saturation
   * - E9
     - The ECO plan took the 1.0 RTL as locked before it was.
     - minor
     - The 1.0 RTL is in the lock.
     - sign-off lock

900 MHz grade (release 1.2)
---------------------------

The grade closes release 1.1's function at 1.111 ns as a drop-in for 1.1.
Its plan was reviewed by a reader who had the requirements, the plan and
the released documents, and who worked the cases below through it. G1 to
G9 were named in the plan as hazards to check; G10 to G12 were found by the
review.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The floorplan sizes the core from the synthesized cell area at 53%.
       The grade's netlist has 12.5 um2 more cell area than 1.0's, and a
       few um2 can move the core by one step (0.432 um in x, 2.16 um in
       y), which moves every pin and breaks the drop-in.
     - serious
     - The grade's settings fix the core at 104.112 x 155.52 um. The
       floorplan check holds a fixed core exactly and still reports the
       utilization (53.41%).
     - floorplan check; sign-off frozen outline and goal die_area_um2;
       runs 20, 21
   * - G2
     - The sign-off frozen check compares signal pins only. A grid or pin
       script change could move an M9 supply stripe unnoticed.
     - serious
     - An own check compares the grade's LEF with the committed 1.1 LEF:
       size, signal and supply pins, shapes, layers and obstructions. It
       failed on a copy with one pin moved by 0.192 um.
     - ``make check-lef``; run 21
   * - G3
     - A setting added to a shared script for the grade changes the 1.0
       and 1.1 layouts. The record and rebuilt checks allow 2% and 1%,
       and 1.1's frozen start is the rebuilt 1.0, so the drift would pass.
     - serious
     - The grade's settings sit in their own file and join a stage only
       when named. An own check compares the SHA-256 of the rebuilt 1.0
       and 1.1 netlists, DEFs and SPEFs with runs 15 and 18. It failed on
       a layout rebuilt with the global route adjustment at 0.26.
     - ``make check-digests``; runs 21, 22
   * - G4
     - A grade that reads build/eco1 signs off whatever 1.1's last build
       left there, and a change for the grade would reach the 1.1 sign-off.
     - minor
     - The grade copies and patches its own sources into build/grade900,
       and its design description and files name only that folder. Only
       the frozen start names 1.1's final DEF.
     - CI grade lane (lock, design, bench); run 21
   * - G5
     - 1.1's layout at 1.111 ns misses by 90.5 ps in the flow's timing
       (about 83 ps at sign-off), and the repair's 10 ps margin makes the
       gap 93 to 100 ps. Widening the lanes or the A3 add was the fallback.
     - serious
     - A profile by path class came first. Synthesis at 1.111 ns restructures
       the deep paths, and setup repair may use SLVT on paths that miss.
       No RTL change was needed.
     - runs 19, 20, 21
   * - G6
     - A scale output has 1,111 - 556 - 40 = 515 ps from the mean clock
       arrival at the port registers to the pin, for clock to output, the
       port buffer and the wire, against 585 ps in 1.1.
     - minor
     - None needed. The port registers sit at the north edge and the
       least output slack at SS is above 200 ps.
     - sign-off slack and port skew; run 21
   * - G7
     - A bound of 1,250 ps left in the constraints or in a script that
       reads them times the grade at 1.0's period. The first grade
       synthesis read no clock, because synthesis could not read the
       shared SDC from the grade's folder, and only warned.
     - serious
     - One period figure in each mode folder sets the clock, the port
       budgets and the crossing bounds. The scripts take the grade's
       folder, the view comparison reads the period from the SDC, the
       bench script reads it from the design description, and synthesis
       fails when it reads no constraint.
     - sign-off sdc and record (period_ns 1.111); run 20
   * - G8
     - At 1.111 ns cfg_clk is no whole number of clk periods. With 1 ps
       resolution the testbench's clk runs at 1.112 ns, the cfg_clk phase
       moves 8 ps a cfg_clk cycle and meets a clk edge every 139 cycles.
       The saturation run places a clear against a set by a count of clk
       edges that is one short on about 4% of reference edges, which would
       move the meeting by an edge.
     - serious
     - The testbench is locked and is not changed. The clear-against-set
       monitor runs again at 1.111 ns (both bits met at offset 41) and
       failed on a copy in which the clear wins. Gate-level runs of the
       sign-off bench pass at the grade's period.
     - ``make grade900-check-meeting``; sign-off bench and gatesim; run 21
   * - G9
     - Without a marker goal, a grade that stretches the refit could pass
       with a marker to last scale over 1,200 cycles.
     - minor
     - The grade's locked limits hold the goal
       ``bench_marker_to_last_scale_max`` of 1,200, and the testbench fails
       a run over it too.
     - sign-off goals; run 21
   * - G10
     - One SLVT cell puts the SLVT implant into the abstract's
       obstructions, so any grade that keeps SLVT fails the drop-in LEF.
       The first complete layout kept one inverter and failed it.
     - serious
     - After the flavor recovery, each cell left SLVT goes back to LVT if
       setup keeps its margin. The grade keeps none. A grade that must keep
       SLVT will change the abstract, and the chip team must be told.
     - ``make check-lef``; check-vt; run 20
   * - G11
     - The grade's port budgets are 40% and 50% of the period (445 and
       556 ps). A neighbour still closed to the 800 MHz part's 500 and
       625 ps would overrun the cycle.
     - minor
     - The budgets are those of the grade's limits, for neighbours of the
       same grade. With 500 and 625 ps the grade's least port slack would
       still be +59.9 ps (``scale_ready``), and the integration notes give
       both.
     - run 21 profile
   * - G12
     - 40% of 1,111 ps is 444.4 ps. An SDC with 444 ps would fail the
       sign-off's budget check.
     - minor
     - The SDC rounds each budget up to the picosecond (445 and 556 ps).
     - sign-off sdc

Low-power 900 MHz grade (release 1.3)
-------------------------------------

The grade gates each SRAM port's clock with that port's enable in release
1.2. Its plan was reviewed by one reader who had the requirements, the plan,
the released design and the SRAM's Liberty and LEF. The reader traced reads
with a stopped clock, a read and a write of one word at one edge on the two
gated clocks, init writes to all eight context macros, the refit pass, reset
entry and exit and the stall freeze, and found them as in 1.2, since each
gate's enable is the signal on ``ren_in`` or ``wen_in``. L1 to L6 are the
cases that the review raised.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - 1.2's SRAM lead at FF (63.3 ps) is mostly the register trunk
       buffer's delay, and each branch buffer already hangs near the root.
       An ICGx2 after the branch buffer, or even in its place on the root
       net, leaves under 50 ps of lead.
     - serious
     - The gates take the branch buffers' place as strong cells
       (ICGx8DC, one pin each), moved up the clock path until the later pin
       leads by 60 ps at FF at the tree stage. ICGx5, with the buffer's
       input capacitance, left one macro at 59.8 ps even on the root net;
       a stronger root and trunk buffer (BUFx24) did not lower the
       insertion and kept three SLVT cells (run 24).
     - own clock check on the routed layout (lead 63.9 ps at FF, insertion
       331.8 ps at SS); sign-off slack and clocks; runs 24, 25
   * - L2
     - The plan dropped 1.2's return of SLVT cells to LVT. One SLVT cell
       puts SLVT implant obstructions into the LEF and breaks the drop-in.
     - serious
     - 1.2's flavour recovery and per-cell return to LVT stay. The grade
       keeps no SLVT cell, and its LEF is byte for byte 1.1's.
     - ``make check-lef``; check-vt; run 24
   * - L3
     - Sign-off averaged 1.2's power over the whole workload run, most of
       which is the register readout of the sums, so a goal on that figure
       would not measure the sustained workload.
     - serious
     - The locked limits take power from 1,000 to 23,000 ns of the
       workload run, inside the traffic, with ``macro_power_mw`` at most
       64.0 and ``power_mw`` at most 80.0. 1.2 was measured in the same
       window first (99.2 mW, 85.3 mW in the SRAMs).
     - sign-off power and goals; runs 23, 25
   * - L4
     - A gate's enable is checked at the gate's clock pin, about 150 to
       185 ps ahead of the registers at SS, so an enable path has less time
       than a path to ``ren_in``.
     - minor
     - Budget re-derived per gate (ICGx8DC asks 103 ps of setup at SS).
       The 18 gate enables keep at least +290 ps at SS on the routed
       layout, so no early enable register was needed. The layout flow,
       which leaves ``scan_en`` free, also times ``scan_en`` to the gates'
       test enables (up to -77 ps before the tree stage's repair); at
       sign-off ``scan_en`` is held low in the functional mode.
     - sign-off slack (gating checks) at SS; runs 24, 25
   * - L5
     - The testbench is locked, so an early enable could not be shown equal
       to the old one by the bench. The clock tree script stops with "is
       not on clk" once the macro clock pins sit on gate outputs.
     - minor
     - An RTL assertion would stand for an early enable; none was needed.
       The clock tree script finds gated macro pins when the grade names a
       gate (``sram_clock_gate``), and the 1.0 to 1.2 layouts rebuild with
       their release digests.
     - ``make check-digests``; equivalence of the 1.3 netlists
   * - L6
     - The groups per CU are about 4.3, not 4.4.
     - minor
     - Corrected in the plan.
     - none needed

Spare-cell base (release 1.4)
-----------------------------

Release 1.4 lays release 1.3 out again with 45 islands of spare cells. Its
plan was reviewed by one reader who had the requirements, the plan, the
released design with its flow scripts, and the notes of the sign-off tool.
The reader traced the layout flow with the new stage, the checks that read
the spares and the island grid on 1.3's core. The power cost, the effect of
the new sinks on insertion and hold, and the equivalence of unread spare
flops were left to the runs (runs 27 and 28). S1 to S4 are the cases that
the review raised.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The configuration included 1.3's limits file, but sign-off's lock
       check wants the locked limits file of the configuration's own name,
       so every early run and whole sign-off of 1.4 would fail it. Reusing
       1.3's configuration name would share its output folder, recorded
       rows and pending keys.
     - serious
     - signoff/moberly_rmc_900lp_spares.limits.toml holds 1.3's limits,
       window and goals unchanged under the new name, and the
       configuration is ``moberly_rmc_900lp_spares``.
     - sign-off lock in CI (the spares lane) and in runs 28 and 29
   * - S2
     - The 5 by 8 grid covers the coder and east regions, but rows also run
       across the spine: above the lane 0 SRAMs, below lane 3 and in the
       three channels between stacked SRAMs, which hold taps, buffers and
       logic of the nets that cross the spine. Cells there lie up to about
       28 um from the nearest grid island, so a 25 um rule fails on an
       ordinary layout.
     - serious
     - Five more islands at the spine's joint, one in each end strip and
       one in each channel (45 islands). The radius rule counts logic
       cells, with taps, end caps and fill aside.
     - census after detailed placement, after the tree and on the final
       database (worst 15.63 um); run 27
   * - S3
     - The island table holds 13 spares and 2 ties, 15 cells, not 14 and 2.
       A census written to the text would fail every island.
     - minor
     - 13 spares and 15 cells an island, 675 cells and 72.8 um2 in 45
       islands. The census takes its counts from the settings' table.
     - census (45 islands of 15 cells); run 27
   * - S4
     - Detailed placement read the scan stitch's database by name, and its
       make rule depended on it, so a spare stage between them would never
       be read. A dont_touch instance cannot be connected, so supplies must
       be joined before dont_touch is set.
     - minor
     - Detailed placement's input is a setting whose default is the scan
       stitch's database, with a stage rule that only the spare-cell base
       reaches. The spare stage joins the supplies, then sets dont_touch.
     - ``make check-digests`` of 1.0 to 1.3; census after detailed
       placement; runs 27 and 29

Metal-only ECO on the spare-cell base (release 1.5)
---------------------------------------------------

Release 1.5 makes the stall counters restart on a read or a write, as a
metal-only ECO of release 1.4's routed layout with its spare cells. Its plan
was reviewed by one reader who had the requirements, the plan and the notes
of the sign-off tool, and who worked firmware samples, resets in the middle
of a transfer, saturation, the scan chains, the restart path's stages, the
spare count and the frozen check's semantics through it. The restart path's
timing was estimated by stage count and left to the run (run 31: +164.7 ps
at SS, same cycle). E1 to E9 are the cases that the review raised.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The frozen layers were listed as M1 to M4 and V1 to V3, but the
       frozen check compares what it names: the first spare input moved off
       its tie adds M2 wire and V1 vias and fails, while a change on M5 to
       M9 passes unseen.
     - serious
     - ``layers`` names the held layers, M5 to M9 and V4 to V9, with
       ``base_layers`` kept.
     - sign-off frozen check on the 1.5 layout (16 items, runs 31 and 32)
   * - E2
     - Each clear register's output also feeds the next flop's scan input
       (SDFHx1 has QN only and every core flop is on a chain), so handing
       that net to the restart gate breaks the chain in shift mode.
     - serious
     - Only the clear register's counter loads move to the restart gate's
       net. The register keeps its place and its scan path.
     - scan shift through the 17 chains on the ECO's netlist
       (``eco2-checks``) and on the edited placed database in CI
       (``eco2-scan-placed``)
   * - E3
     - A register port reset after a counter read is taken and before
       ``cfg_ack`` is seen loses the count, which up to 1.4 could be read
       again, so "none is lost" gives the wrong expected value.
     - minor
     - The interface's edge table states the loss, and the test expects it.
     - the stall_edges cases of the registers run: a reset at each
       cfg_clk cycle of a read
   * - E4
     - The label RC contradicts a write that restarts and a read that
       leaves 1, so a bench written from the label fails a correct design.
     - minor
     - No access-type label; the edge table defines the access.
     - the stall_edges and stall_sums cases of the registers run, written
       from the table
   * - E5
     - The loss per sample of 1.4's read and clearing write recomputes to
       52 to 63 ns, 49 to 59 cycles at 1.111 ns, not 60 to 90.
     - minor
     - Figure corrected in the plan and the interface.
     - none needed
   * - E6
     - Sign-off draws its mutants over the whole design, so few or none
       land in the changed lines.
     - minor
     - Four fault entries for the patch: the restart one edge late, bit 0
       cleared instead of loaded, the write term kept and the wrong counter
       decoded.
     - sign-off faults check (run 32)
   * - E7
     - Saturation takes 2^32 - 1 cycles (4.8 s of ``clk``), beyond any
       bench run, and a write can no longer preload a value.
     - minor
     - The bench deposits a value near saturation into the counter by name,
       on the RTL runs only, and says so in its log.
     - ``make eco2-check-saturated`` (stall_edges with the deposit)
   * - E8
     - Ties are dont_touch and not spares, so connecting a TIEHI stops with
       ODB-0369 and the census fails its loaded output.
     - minor
     - dont_touch is cleared only on the used spares and ties, which are
       listed. The ECO uses no tie in the end: a connected TIEHI counted
       as an added cell in the frozen check's figures, so bit 0's next
       state is formed without a constant.
     - census with the used-spare list (``eco2-census``, CI); frozen check
       (cells added 0)
   * - E9
     - Rerouting a tapped net whole under an M4 limit removes its 1.4
       shapes on M5 to M7.
     - minor
     - The edit taps only nets whose 1.4 wiring is on M1 to M4, checks each
       changed net by query and stops otherwise; every held net is spliced
       back word for word.
     - ``eco2-checks-broken``; frozen check (E1); GDS layer comparison
       (M2, V1, V2, M3, V3, M4 differ)

Compact derivative (release 2.0)
--------------------------------

Release 2.0 lays release 1.5's function out anew on a die 10% smaller. Its
plan was reviewed by one reader who had the requirements, the plan and the
released design's documents, run records and flow scripts, and who
recomputed the outline, keep-outs, spine gaps, pins, IR and clock budgets
of the smaller die. Congestion, closure at the new density, the escape
width of the pin channels and the insertion delay were left to the runs
(runs 34 and 36). C1 to C7 are the cases that the review raised.

Four fixes differ from the plan as reviewed, because a run measured them:
the west and east margins are 0.864 um (run 34), the y halo is 0.81 um, the
clock root stands beside the trunk rather than at the ``clk`` pin, and the
spine's joint stays at 35% of the core width after a trial at 24%, which
shortened the wires by 2.5% but more than doubled the hold repair (run 36).

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The floorplan check held every configuration to 53% within one
       point, by the specification's measure. 1.3's netlist fills 53.50% of
       the 16,191.5 um2 core (run 24), so it gives about 59.8% on any core
       under a 15,598 um2 die. The plan's check of 2.0 left utilization
       out, so the CI lane would either fail on every landing or drop the
       figure unsaid.
     - serious
     - The 53% belongs to the outline of 1.0 to 1.5, which keep it. The
       specification derives 2.0's own starting utilization from its
       outline (58.3%), and the floorplan check holds 2.0 within one point
       of 58% with utilization among its items.
     - scripts/check_floorplan.tcl with ``FLOORPLAN_TARGETS=compact``
       (58.27% on run 36's layout), CI lane compact_floorplan
   * - C2
     - The plan's 97.66 x 148.65 um core is off the 0.432 and 2.16 um
       steps. On the steps a 146.88 um core puts the SRAMs at 4.32 to
       148.08 um with 0.96 um channels and no north end strip, and the
       spare stage stops with "found 4 gaps in the spine's stack,
       expected 5".
     - serious
     - Die 101.52 x 153.36 um with the pairs stacked from the south at
       36.72 um. The plan's 97.2 um core became 99.792 um, since run 34
       found that 0.864 um margins west and east carry the pins' wires.
       With 1.08 um y halos the tap stage cut away the three-row channels,
       so the y halo is 0.81 um and each channel keeps five rows (run 36).
       The spare stage and the census count the spine's gaps from the
       placed macros.
     - CI lane compact_census; census on the final layout (5 of 5 spine
       gaps hold an island); runs 34, 36
   * - C3
     - The plan kept the SRAM gates on the root net. In 1.4 only three
       are; six load the register trunk net, and that load gives the
       62.3 ps lead. Run 27's trunk without it gave 51.49 ps and stopped
       the tree stage at its 60 ps aim, and run 30's rule would add about
       3 ps of root wire in the registers' favour.
     - serious
     - 1.4's split (three on the root net, six on the trunk net) stays.
       The clock places were timed on a 2.0 placement first. Run 30's
       rule, with the root at the pin, made the latest register clock
       38.5 ps later at SS than a root beside the trunk, which the flow
       now takes. No second trunk buffer was tried.
     - run 36 (three places timed); the project's clock check on 2.0
       (lead 66.8 ps at FF, insertion 338.8 ps at SS, both modes);
       sign-off clocks, run 37
   * - C4
     - Releases 1.2 to 1.5 got their pin order from the frozen pin order,
       which a new layout lacks, and the floorplan check tested only sides
       and lane bands, so ``init_word[0]`` and ``init_word[63]`` swapped
       would pass.
     - minor
     - The floorplan check compares the order along each edge with 1.5's
       committed abstract, which sign-off holds equal to 1.5's final
       layout. 1.5's final DEF can be named instead.
     - floorplan check, CI lane compact_floorplan; ``make
       compact-check-floorplan-broken`` fails on the swapped pair ("pin 86
       from the south end is init_word[63] where the reference has
       init_word[0]")
   * - C5
     - The digest check covered the netlists, DEFs and SPEFs only, so a
       change to the GDS stream that altered the geometry of 1.0 to 1.5
       would pass unseen.
     - minor
     - The old and new streams of 1.0 to 1.5 were compared layer by layer
       (none of 41 layers differ) and record by record. They differed only
       in their dates, which the stream now leaves out, so it is
       repeatable. The release digests hold the six GDS.
     - run 35; ``make check-digests`` (30 files)
   * - C6
     - The plan put the give-back at about 400 um2 of cells. A um2 of
       keep-out given back holds only 0.72 um2 of cells, hold buffers
       could give 130 to 180 um2 at most, and the logic current per unit
       of cell area rises 15%, not 11%.
     - minor
     - The specification states about 430 um2 of cells plus 0.72 of each
       um2 of keep-out, and run 34 measured the margins and pin channels
       first. The outline gives back 681.1 um2 to the cells, worth 490 um2,
       so no cells had to go. The density at the end is 71.1%.
     - specification, section Compact derivative (release 2.0); runs 34,
       36
   * - C7
     - 10% under 17,332 um2 is 15,598.8 um2, not 15,600.
     - minor
     - The locked goal is 15,598 um2.
     - sign-off goal ``die_area_um2`` (15,569 um2, run 37)

Review of the 1 GHz grade (release 2.1)
---------------------------------------

Release 2.1 closes release 2.0's function at 1.000 ns as a drop-in for 2.0.
Its plan was reviewed by one reader who had the requirements, the plan,
2.0's limits and the released design's documents, run records, constraints
and flow settings, and who recomputed the power window and goals, the port
budgets, the IR estimate and the timing budget. F1 to F5 are the cases that
the review raised.

The rest of the plan stood. The power estimate was about 67.8 mW for the
SRAMs and 83 mW in all, with about 0.2 mW of SLVT leakage at TT even at the
28% share, and sign-off measured 67.69 and 82.84 mW (run 43). The port
budgets of 400 and 500 ps stood, and so did the IR estimate of about 0.9%
(0.80% on VDD and 0.88% on VSS in run 43). The review did not compute the
memory and time of a 2.1 sign-off, the CI time with another lane, the
equivalence time or implant DRC with many SLVT cells, and left them to the
runs. Run 43 took 31 minutes with a peak of 16.7 GB, and the whole CI with
the 2.1 lane passed in 567 s. Only nine SLVT cells remain, so implant DRC
with many SLVT cells was not exercised, and no run record gives the
equivalence time.

One fix goes beyond the plan as reviewed. The plan kept 2.0's split of three
SRAM clock gates on the root net and six on the trunk net, but on 2.1's
placement the lead search put five on the root net. The grade now names
2.0's split in its settings, which keeps the root-net reads, the class with
the least hold at SS in 2.0 (run 40), to 2.0's three macros (run 42).

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The planned CI lane ran the flow to detailed placement with
       equivalence, the early sign-off, the floorplan check and the census,
       but no testbench at 1.000 ns. A 2.1 RTL patch with a next-cycle term
       off by one cycle, such as an enable registered a cycle early, would
       be proven equal to its own synthesis, pass every step and first fail
       in ``make signoff``. No lane ran coverage, mutants or the restart
       faults on 2.1's copy.
     - serious
     - The lane runs sign-off's lock, design and bench checks of
       ``moberly_rmc_1000lp_compact`` with the testbench at 1.000 ns.
       Coverage, mutants and the four faults on 2.1's own copy join the
       lane once 2.1 has an RTL patch of its own. It has none, and its RTL
       is 1.5's, whose coverage and mutants run in the 1.5 lane.
     - CI step fast_function (whole CI 39 steps in 567 s at 4d6d77c);
       coverage, mutants and faults on 2.1's copy in sign-off run 43 (4 of
       4 faults caught). The first layout's sign-off failed its faults
       check while they were planted in 2.0's copy.
   * - F2
     - The budget started from 2.0's +63.6 ps before power recovery, which
       counts the SLVT cells that repair had chosen as already spent. 2.0's
       final LVT layout reads +9.9 ps on the flow's extraction, so about
       -101 ps at 1.000 ns, and with the flow's 10 ps margin 111 ps (11% of
       the period) must be found, more than the 7 to 8% that 1.2 closed.
     - minor
     - The plan gives both figures, takes the 11% from the LVT layout as the
       task and decides any RTL change from a profile by path class. 2.0's
       layout read -101.1 ps in LVT and -47.4 ps with repair's SLVT cells,
       and 2.1's synthesis placed on 2.0's floorplan met every class on
       ideal clocks (+37.2 ps), so the RTL was not changed.
     - profiles of 2.0's layout at 1.000 ns and of 2.1's placement by class
       (run 39) and of 2.1's final layout (run 42); sign-off setup +17.1 ps
       (run 43)
   * - F3
     - The floorplan check held utilization to 58% within one point (2.0:
       58.27%). A synthesis at 1.000 ns with about 108 um2 more cell area
       would fail CI on every landing with nothing wrong in the layout.
     - minor
     - 2.1 is held to 2.0's die, core, margins, rows, halos, macro places,
       pin sides, pin order and layers, and to a starting utilization of
       its own, derived in the specification from its synthesis (58.48%,
       held within one point of 58.5%).
     - floorplan check with 2.1's targets, CI step fast_floorplan and
       ``make fast-checks`` on the routed DEF (run 42)
   * - F4
     - The testbench runs the 900 MHz grades at 1.112 ns, so their window of
       1,000 to 23,000 ns is cycles 899 to 20,684. The plan's 900 to
       20,700 ns ended 16 cycles late.
     - minor
     - The locked window is 899 to 20,684 ns.
     - sign-off power check and goals (82.84 and 67.69 mW, run 43)
   * - F5
     - 2.0's rule puts the root and trunk at the fed site nearest the
       register centroid of the placement, so a new synthesis moves them,
       while the plan said they stay. 2.0 had only 11.2 ps of insertion to
       the cap, and run 36 measured 352.8 ps at SS at global route for a
       root beside the trunk.
     - minor
     - The rule's places on 2.1's placement and 2.0's fixed places were both
       timed at global route for lead and insertion. They lie within
       0.3 um of each other and timed the same to 0.1 ps, and the grade
       fixes 2.0's places before the tree.
     - run 42 (four variants at global route); the project's clock check on
       the routed layout at SS and FF in both modes (insertion 335.1 ps at
       SS, lead 61.8 ps at FF)

Review of the marker admission (release 2.2)
--------------------------------------------

Release 2.2 closes the vector port from a marker's transfer until the
marker's refit window ends. The change was reviewed by one reader who had
the requirements, the specification and interface texts of the change and
2.2's RTL, and who worked the rule through with simulations of the RTL of
their own. The review came after the RTL patch was written, since the
change is one term of the ready logic. M1 to M6 are the cases that it
raised, all minor.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The interface said that the pass ends at the earliest at the edge of
       the picture's last scale. The pass ends once the last scale is in the
       egress queue. With 16 scales held by ``scale_ready`` low until edge
       555, the pass ended at 501, the next vector was taken at 558 and the
       last scale left at 571.
     - minor
     - The interface gives the pass end by the egress queue, says that
       ``bin_ready`` can rise with up to 19 scales queued after a wait at
       the port, and keeps the three edges for ``scale_ready`` held high.
     - workload run's admission check, with ``scale_ready`` high (3 edges,
       run 46)
   * - M2
     - The specification said that the vectors behind a marker lose
       nothing by waiting at the producer. After the window they need up to
       seven cycles to refill L0 to L6: a marker after 32 one-bin CUs sent
       its last scale at 687 against 680 in 2.1.
     - minor
     - The cost is stated as up to seven cycles a picture for traffic that
       follows a marker directly. The sustained workload loses nothing
       because an init stream follows every marker.
     - workload run (0.9706 in 2.1 and 2.2, run 46)
   * - M3
     - The latency bound summed to 351 cycles, but four full CUs a lane, five
       one-bin CUs and then the marker gave 357. The sum left out the
       one-entry banks of CU ends in L1 to L6.
     - minor
     - The drain counts three full banks and up to six CU ends a lane, 216
       observations, so the bound is about 375 cycles.
     - workload run, full-bank case (320 cycles, run 46); goal at most
       1,200
   * - M4
     - The specification said that a marker lowers ``bin_ready`` at the next
       edge. It is low from the edge of the transfer, as the interface says.
     - minor
     - Wording mended.
     - workload run's admission check
   * - M5
     - The documents cited run 46 before its record was in runs/.
     - minor
     - The record and its row were added.
     - runs/46_marker_admission.rst
   * - M6
     - In every release, ``bin_ready`` and ``init_ready`` can still be high
       in the first cycle of a core reset, so a vector or init word
       transferred at the first edge in reset is taken and then cleared. A
       marker taken so at edge 576 ran no refit. The requirements say that
       no port accepts a transfer while the logic behind it is in reset.
       The testbench does not check the first edges after the reset pin.
     - minor
     - None in 2.2, which changes only the marker admission. Listed as a
       known limit of 1.0 to 2.2. Release 2.3 clears the readies one edge
       before the domain enters reset (review R1 to R6 below).
     - resets run of 2.3 (run 48)

The rest stood. A monitor on ``bin_ready`` never saw it high with a marker
in L0 to L6 or a window open, over directed cases and about 4,000 random
markers with random ``scale_ready`` and queue stalls, and it fired on 2.1
as expected. A marker frozen in L5 or L6 by a queue or egress stall always
left L6 with its refit cause set, with no deadlock. A marker on a vector
with bins and CU ends closed one CU a lane. An init stream right after a
marker took one word as the refit stall began and the rest after the
window, and all 256 words landed. 2.1 and 2.2 gave the same scale streams
on random traffic with regular bins. No input reaches an output through
logic. The review did not look at the ECO layout, gate-level or four-state
simulation, the project's bench patch, the register port reset, or register
traffic during a window, and its latency search was a sweep.

Review of the reset entry (release 2.3)
---------------------------------------

Release 2.3 clears ``bin_ready``, ``init_ready`` and ``scale_valid`` from a
falling-edge stage of the ``rst_n`` synchronizer, one edge ahead of the core
reset. One reader with the requirements, the specification and interface
texts, the RTL patch, the ECO script and the first ECO layout worked resets
at six phases of ``clk`` through the RTL and the routed netlist, timed the
half-cycle paths on the layout and ran the three planted faults through the
bench. R1 to R6 are the cases that it raised.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The first ECO layout was signed off with 2.2's bench, which stops
       offering at the reset pin and checks nothing until five edges after
       it. The three planted faults of 2.3 (each output clearing with the
       core reset, or from the second stage) passed all twelve runs, so
       sign-off's faults check would fail on every one.
     - serious
     - A bench patch of its own: the resets run drops ``rst_n`` at four
       phases with a vector, an init word or a scale stream on offer, and
       fails on any transfer from the third edge after the pin until the
       ready rises after the clear pass.
     - resets run (fails 15 times on 2.2's RTL); sign-off faults check
       (run 48)
   * - R2
     - The falling-edge flop had its scan pins tied low and was on no chain,
       a functional flop outside full scan. The floorplan and scan check
       counted only rising-edge scan flops and passed.
     - serious
     - The first flop's scan path now leaves from the falling-edge flop,
       which takes the chain bit on its data input, so it is a lock-up stage
       of chain 7 with no shift edge added. The check counts every scan flop
       and follows lock-up stages, and fails when the stage is off the
       chain.
     - floorplan and scan check (1 of 1 lock-up stages; fails with 0 of 1
       on a DEF with the stage's output taken off the chain); shift
       simulation through every chain (run 48)
   * - R3
     - The specification said that the core reset and the three registers
       cannot disagree. A falling-edge flop that settles late can reach the
       core reset (+200 ps of setup at SS) and miss ``scale_valid``
       (+150 ps), and a transfer is then taken at the edge at which the
       core clears.
     - minor
     - The specification states the window and that no failure rate is
       derived, since the kit gives no metastability data. Listed as a
       known limit.
     - none (metastability is not simulated)
   * - R4
     - The half-cycle paths take their time from one phase of ``clk``.
       ``scale_valid`` needs a low phase of about 350 ps at SS, and the
       first flop to the falling-edge flop a high phase of about 165 ps.
       The SDC gives ``clk`` a 50% waveform and no document states a duty
       cycle.
     - minor
     - The integration notes give the least low and high phases of ``clk``
       at the pin for 2.3.
     - the flow's timing of the 2.3 layout (run 48)
   * - R5
     - The core side of the register port takes a request at the edge at
       which the ``clk`` copy of ``cfg_rst_n`` clears it, because its
       ``take`` term has no ``cfg_rst_n`` term: a FLOOR write was written
       with ``cfg_rst_n`` falling in the cycle of the request. The
       specification gave "the register port captures a request only
       outside reset" as the reason to keep its synchronizers.
     - minor
     - The reason is mended. The outcome is within the interface's rule for
       ``cfg_rst_n`` (a transfer in flight is lost and a write may already
       have taken effect), so the RTL is not changed. Listed as a known
       limit of every release.
     - none
   * - R6
     - The project's clock check read the rising-edge arrival at every
       sink, so the falling-edge flop was measured at its inactive edge
       (310.3 against 314.0 ps at SS). Nothing was missed, as the latest
       sink is at 335.1 ps.
     - minor
     - The check takes each sink's active edge, less that edge's time at
       the clock source.
     - clock check on the 2.3 layout (335.1 and 204.4 ps, run 48)

The rest stood. In the RTL and the routed netlist, at every phase, the core
entered reset at the second edge after the pin, all three outputs were low
after it, the last transfer was at that edge and a held vector or init word
was taken when its ready rose at the 133rd edge after the release. The
release edges, the minimum reset lengths and the register port's behaviour
around a core reset are 2.2's. The egress pops no entry that survives the
reset, and no register that the register port can read sees an
inconsistent value. Hold on the half-cycle paths is at least +480 ps.
Sign-off's crossings and frozen checks passed, and the abstract equals
2.2's. The review did not derive a failure rate, run ATPG, time shift mode
or run the whole sign-off.
