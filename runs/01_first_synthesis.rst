Run 01: first synthesis and lane count
======================================

The first synthesis of the complete RTL (four lanes, commit a914e5b) at SS
in LVT gave 49,701 cells, 11,496 of them registers, and 9,649 um2 of cell
area. The synthesis estimate met 1.25 ns with 6 ps to spare, the latest path
running from a lane's L5 range register to its L6 actual-bits register.

That is well over the specification's estimate of about 29,500 cells from
synthesis, and placement of that netlist held 52,159 standard cells before
the clock tree and hold repair. The staging banks were the cause: 5,900 of a
lane's 9,026 cells were the load-enable multiplexers of the 48 staging
entries and their two 48-to-1 drain reads.

We did not drop to three lanes. The requirements accept three only if trial
synthesis runs over, and the enables that made the size are exactly what
clock gating removes. With register enables turned into clock gates of at
least eight bits (ICGx2_ASAP7_75t_L), and none behind the lanes' own stall
gates so that the tree keeps one level of gates, the same RTL gave:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Registers
     - Clock gates
     - Area um2
     - Estimated slack ps
   * - enables as multiplexers
     - 49,701
     - 11,496
     - 5
     - 9,649
     - 6
   * - enables as clock gates, one level
     - 35,463
     - 11,496
     - 772
     - 8,583
     - 9
   * - enables as clock gates, stacked behind stall gates
     - 34,554
     - 11,496
     - 839
     - 8,512
     - 33

We kept the one-level version: stacking saves another 900 cells but puts two
gates in series under the lanes' stall gates, which costs tree depth against
the 350 ps insertion limit. LANES stays at 4. Placement then held 38,404
cells on rows at 60.4% utilization of a 104.1 x 155.5 um core, with a worst
setup slack of +101 ps at SS with ideal clocks.

Not checked in this run: anything after placement, and the equivalence of
the stacked-gate variant, which was not kept.
