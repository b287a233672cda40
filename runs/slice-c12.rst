Leaf clusters of 20 um with the capture registers in their channels (slice-c12)
===============================================================================

This trial kept the placement of ``slice-c11`` (its broadcast capture registers moved into their pair channels after global placement, 192 of 512) and built the tree with the tree builder's leaf clusters held to 20 um in diameter, as the earlier trial ``slice-c10`` had on ``slice-r10``'s placement, without the splits at the memories. It ran in a scratch folder at 7 threads, through the tree stage and the routing stage's global route and estimate.

.. list-table:: Base slice, flow figures (setup at SS, hold at the worse corner, ps)
   :header-rows: 1

   * - Reading
     - ``slice-r11b``
     - ``slice-c11``
     - ``slice-c12``
   * - tree: balance goal
     - 405.3
     - 438.5
     - 397.7
   * - tree stage: hold buffers inserted
     - 390
     - 687
     - 477
   * - tree stage: setup and hold
     - -80.2 and +4.0
     - -68.3 and +4.2
     - -1.3 and +5.0
   * - global route: extra rounds, time, wire
     - 12, 280 s, 505,292 um
     - 39, 1,619 s, 525,013 um
     - 7, 108 s, 492,888 um
   * - global route: setup and hold before repair
     - -197.9 and -115.0
     - -559.7 and -99.3
     - -106.5 and -9.4
   * - global route: slew violations
     - not read
     - 1,329
     - 757

The hold miss of the routed base slice, which sat on a leaf across the east replica, is gone from the estimate (-9.4 ps, at ``bc_data[272]``). The worst setup path is now ``u_replica.g_select[2].read_bank`` into ``pb_data[19]`` (-106.5 ps), within the routing stage's 150 ps gate, so that stage's repair would run on this block. The routing stage's repair, the detailed route and sign-off were not run.

Both changes are taken into the flow: the capture registers' move as the slice's own step after global placement (``flow/rwe_slice/place.tcl``) and the cluster diameter as a slice clock setting (``clock_cluster_diameter``). They change the placement and tree stages of both slice revisions, whose routed databases of ``slice-s2`` were built without them; the final revision has not been through them yet.
