First synthesis and the slice outline
=====================================

Run ``synth-1`` synthesized the full-size slice at commit ``fa6e4b2`` with the
slice flow (``make slice-synth``: Yosys through slang, clock gates before flop
mapping, LVT cells, ABC speed script at 941 ps). The top's own logic was
synthesized alone with the slices as black boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Cell area (um2)
     - Estimate in the plan
   * - ``pwt_slice``, first synthesis
     - 31,694
     - 6,440
     - 4,215
     - 20,000 cells
   * - ``pwt_slice``, after the RTL fixes of ``slice-place-1``
     - 27,962
     - 6,440
     - 3,889
     - 20,000 cells
   * - ``pwt_top``, own logic
     - 18,272
     - 5,837
     - not recorded
     - 12,000 cells

Both levels stay inside the cell counts of their limits (40,000 for the slice,
24,000 for the top), with room for the 1.5 times that synthesis may hold.

Tag count
---------

``TAGS`` stays at 128, although 64 tags would come nearer the 20,000-cell
estimate. With 64 tags the tolerated round trip scales to 499 cycles and the
way turnover to 512 cycles, so the block's own share of the tag occupancy
would have to be 13 cycles. This design takes 12 cycles from the second intake
beat to the first ``tx_*`` beat and 5 from the acknowledge to the busy-map
clear (bench ``test=workload``), 17 in all. A 64-tag slice would therefore miss
one line every two cycles. The extra cells are mostly flops that the function
needs: 128 tags of state, a four-line staging queue of 2,560 bits and a
16-entry snoop queue.

Slice outline
-------------

At the planned 72 um x 165 um the first synthesis would have started at 67%
utilization (71% with the scan flops), against the 54% start that the
specification sets. The outline was sized from this run to 83.16 um x 187.65
um, which keeps the planned aspect and starts at 54.1%. The die of the top
grows with it (see ``top-place-1``).
