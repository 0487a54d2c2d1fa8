First synthesis and SUM_ENGINES
===============================

We synthesized the whole block at the slow corner (941 ps, LVT flops, RVT,
LVT and SLVT logic) at each value of ``SUM_ENGINES`` to pick the one that
comes nearest the planned 50,000 cells. The RTL was the first complete set
of units, still uncommitted at the time, so these figures can't be rebuilt
exactly from the repository. Later synthesis of the committed RTL at 2
engines gave 58,160 cells, within the 2,000-cell drift seen between
snapshots.

.. list-table::
   :header-rows: 1

   * - SUM_ENGINES
     - All cells
     - Logic cells
     - Registers
     - Area (um2, macros included)
     - Slack, synthesis estimate
     - SLVT share
   * - 2
     - 60,080
     - 59,757
     - 11,022
     - 20,636.0
     - +21 ps
     - 19.0%
   * - 3
     - 60,255
     - 59,973
     - 11,270
     - 20,741.2
     - +1 ps
     - 15.2%
   * - 4
     - 64,218
     - 64,007
     - 11,534
     - 21,274.2
     - +5 ps
     - 16.4%

Every value lands above 50,000, because the block holds about 11,000
registers: the 1,120 passthrough flops, the input and slice registers, the
write staging (three half-rows in each segment column), read staging, the
output and skid registers, and five pipeline stages of carry-save pairs and
remainders for two slices. Two and three engines differ by under 200 cells,
since sharing the segment trees saves adders but adds the split in S2. We
set ``SUM_ENGINES`` to 2, the nearest to 50,000 and the one with most
setup margin in the estimate. The plan's size section derives the count
that follows from the registers, about 65,500 placed cells.
