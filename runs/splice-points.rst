Splice points and cell counts
=============================

The slice was synthesized with both values of ``SPLICE_POINTS`` that the descriptor can hold, in both revisions, with the flow's synthesis script (Yosys, SS libraries, flops mapped to DFFHQN before the scan swap). The planned size is about 26,000 cells for each slice.

.. list-table::
   :header-rows: 1

   * - ``SPLICE_POINTS``
     - Base cells
     - Base area
     - Final cells
     - Final area
   * - 1
     - 17,574
     - 2,618 um2
     - 19,300
     - 2,882 um2
   * - 2
     - 24,355
     - 3,628 um2
     - 26,032
     - 3,887 um2

Two splice points come nearest the planned size, so ``SPLICE_POINTS`` stays at 2. The final revision adds 6.9% of cells to the base, against about 8% in the plan. Since synthesis keeps the per-group select copies (select-copies record), the counts with two splice points are 24,600 (base) and 26,292 (final).

The top was synthesized with the slices as black boxes: 10,649 cells and 1,703 um2 (top-p4), of which 3,769 are scan-ready flops and 17 are flops with an asynchronous reset in the synchronizers. The plan's estimate of 12,000 cells is kept, and this count is reported beside it.

Placement adds buffers at both levels. The final slice placed with 34,084 standard cells (taps excluded, ``slice-p5``), about 30% more area than synthesis gave, most of it in buffer trees on the splice fan-out (see the slice outline record). The top placed with 31,033 standard cells (``top-p4``), of which about 5,800 are the buffers at the egress ports that the feed-through needs.
