Capture registers held in their channels and clock nets split at the replicas (slice-c11)
=========================================================================================

The base slice's worst hold path (-103 ps at FF, the scan link from ``u_shard.pending[2]`` into ``bc_data_q[491]``) is captured on the broadcast leaf ``clkbuf_leaf_9_bc_clk``. In ``slice-r11b`` that leaf drives 24 registers: 16 of word 3's capture registers in its pair channel (x = 151 to 153 um), and ``bc_data_q[491]`` and seven ``bc_sig_q`` registers east of the east replica (x = 175 to 189 um). Its net crosses the replica, and reads 94 ps of delay and 121 ps of slew at FF in sign-off.

The trial changed two things, in a scratch tree and build folder, from the base slice's synthesis onwards (floorplan, grid, placement and tree at 7 threads, then the routing stage's global route and estimate):

- after global placement, each broadcast capture register outside its word's pair channel (the rows between the two replicas' halos, from the inner edge to the replicas' top halo) was moved to the nearest point inside it: 192 of 512;
- after the tree was built, each clock net whose loads lie on both sides of a memory got a buffer for the loads on each far side: 22 nets, 31 buffers.

A first form held the registers with placement regions (``INCLUSIVE``) over the channels; its legalization ran for over 25 minutes and was stopped.

.. list-table:: Base slice, flow figures (setup at SS, hold at the worse corner, ps)
   :header-rows: 1

   * - Reading
     - ``slice-r11b``
     - ``slice-c11``
   * - tree: balance goal
     - 405.3
     - 438.5
   * - tree: delay buffers for branches and leaves
     - 28 and 128 (258 leaf groups)
     - 64 and 191 (429 leaf groups)
   * - tree stage: hold buffers inserted
     - 390
     - 687
   * - tree stage: setup and hold
     - -80.2 and +4.0
     - -68.3 and +4.2
   * - global route: extra rounds, time, wire
     - 12, 280 s, 505,292 um
     - 39, 1,619 s, 525,013 um
   * - global route: setup and hold before repair
     - -197.9 and -115.0
     - -559.7 and -99.3
   * - global route: slew and capacitance violations
     - not read
     - 1,329 and 3

Each split buffer made its leaf later, so the balancing raised its goal by 33 ps and added 99 delay buffers; the hold repair then added 297 buffers more. The global route needed three times the extra rounds, and setup fell to -559.7 ps on the probe-select path from ``bc_bucket_q[1]`` to ``pb_data[1]``, which fans out to all four word channels. Hold improved by 15.7 ps only. The earlier trial ``slice-c10``, which held the leaf clusters to 20 um in diameter, read -165.3 ps and -89.1 ps on its global route, better on both. The two changes were made together, so their shares are not separated. The splits were not taken into the flow. The move of the capture registers was kept for the next trial (``slice-c12``), which built the tree on the same placement with the leaf clusters held to 20 um in diameter.
