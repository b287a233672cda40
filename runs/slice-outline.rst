Slice outline and channel congestion
====================================

Runs ``slice-p1`` to ``slice-p3`` placed both revisions of the slice on the designed floorplan, with scan flops, clock gates, OCV and uncertainty in, at SS with ideal clocks. They set the slice outline, which both revisions keep.

First placement
---------------

``slice-p1`` used an outline of 197.1 x 120.96 um, sized from the synthesized area of the final revision (4,092 um2 after the scan swap) at 47%. Placement repair added about 10,000 buffers, and the final revision came out at 57.7% on the plan's reading::

   [INFO RSZ-0034] Found 3003 slew violations.
   [INFO RSZ-0035] Found 164 fanout violations.
   [INFO RSZ-0038] Inserted 10838 buffers in 2891 nets.
   report: utilization_plan 57.7 % utilization_signoff 71.6 %

Tracing each buffer back to the cell that drives its tree showed where they go: 919 on the template registers of the egress pipeline, 816 on the header bytes in place in the splice stages, about 900 on the splice selects, 700 on the aligned fields and 630 on the broadcast data. These are the fan-outs of the direct byte selects, which the plan chose over a logarithmic shifter, so they are part of the design and not a flow setting. The synthesized area is therefore no measure of the placed slice.

Outline from the placed area
----------------------------

The outline is now derived from the placed area of the final revision (5,129 um2, taps excluded) with 6% added for the clock tree and hold repair, at 47%. The SRAM row and width stay, and the height grows to 134.46 um. In ``slice-p2`` both revisions met the timing goal, but global routing of the final revision left overflow along the inner edge under the bucket SRAM::

   M3   461285   233816   50.69%   0 / 3 / 67
   M4   350118   139564   39.86%   6 / 0 / 112
   M5   456575   103825   22.74%   0 / 3 / 89
   Total                  38.21%  11 / 6 / 345

Every one of the 217 congested cells lay between x = 187 um and the east edge, below y = 19 um. The 165 inner-edge pins that are not broadcast data (broadcast controls, gather, probe, configuration, clock, reset and scan) sit together at the bucket SRAM, which then stood 2.16 um from the edge. Their nets had to run under the SRAM and up the 5.4 um east channel beside the SRAMs' own 201 nets. The pair channels, which DR-10 was about, had no overflow.

In ``slice-p3`` the bucket and reference SRAMs sit at the top of the ninth column, so the shard logic is placed below them, beside those pins. The rows in the column are the same, and the height comes out at 135.0 um after rounding. Global routing then had no overflow in either revision.

.. list-table::
   :header-rows: 1

   * - Run
     - Revision
     - Outline
     - WNS (ps)
     - TNS (ps)
     - Utilization, plan / sign-off
     - Overflow
   * - slice-p1
     - base
     - 197.1 x 120.96
     - -22.4
     - -57.8
     - 56.1% / 71.0%
     - not routed
   * - slice-p1
     - final
     - 197.1 x 120.96
     - 0.0
     - 0.0
     - 57.7% / 71.6%
     - not routed
   * - slice-p2
     - base
     - 197.1 x 134.46
     - -7.0
     - -12.7
     - 40.3% / 62.6%
     - not routed
   * - slice-p2
     - final
     - 197.1 x 134.46
     - -2.2
     - -2.2
     - 43.1% / 63.8%
     - 345
   * - slice-p3
     - base
     - 197.1 x 135.0
     - -3.9
     - -4.7
     - 39.9% / 62.3%
     - 0
   * - slice-p3
     - final
     - 197.1 x 135.0
     - -40.4
     - -40.4
     - 43.1% / 63.7%
     - 0

The final revision now holds 5,011.5 um2 of standard cells over 11,635.9 um2 of rows. The plan's 47% leaves 460 um2 for the clock tree and hold buffers, which the routed run must confirm. The base revision reads 39.9%, under the specification's figure of about 44%. Its placed area is 8% below the final revision's, as the plan expects, but the outline also holds the final revision's allowance for the clock tree and hold repair. The base figure after routing is the one to compare.

The worst path of the final revision in ``slice-p3`` starts at the replica's bank select register, which drives the 512-bit bank mux through a buffer tree of five levels (275 ps), and ends at the probe data register now placed at the south-east corner. The bank select is the next RTL change: one copy for each record word, each driving only its own word's mux.

What was not checked: hold, clock tree and detailed routing, which come with the first full pass.
