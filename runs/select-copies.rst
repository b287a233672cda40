Select copies in synthesis
==========================

The egress pipeline registers its splice selects once for each byte group, and after ``slice-p3`` the replica's bank select was also split into one register for each record word. Each copy drives only its own part of the 512-bit datapath, so no select needs a buffer tree across the slice.

Run ``slice-p3`` showed that synthesis had merged every copy back into one register. The final netlist held 17 registers for ``shift0_s3`` where the RTL has 8 groups of 17, and the worst path of the final revision ran from the single bank select through five buffer levels::

   Startpoint: u_replica.read_bank$_DFFE_PP_
     2 place22347 .. place22332 (BUFx6f, BUFx6f, BUFx6f, BUFx6f, BUFx3)   354.8
   Endpoint: pb_data[20]$_DFF_P_                                      slack -40.4

The synthesis script was meant to mark the copies ``keep`` before ``opt_merge``, but it asked Yosys for a Tcl list of the registers, which ``select -list`` does not return, so nothing was marked. The script now gives the selection to ``setattr`` directly. In ``slice-p4`` the copies stand (136 registers for ``shift0_s3``, four bank selects), and timing is met in both revisions.

.. list-table::
   :header-rows: 1

   * - Run
     - Revision
     - Flops
     - Cells (synthesis)
     - WNS (ps)
     - TNS (ps)
     - Utilization, plan
     - Overflow
   * - slice-p3
     - base
     - 4,623
     - 24,355
     - -3.9
     - -4.7
     - 39.9%
     - 0
   * - slice-p3
     - final
     - 4,780
     - 26,032
     - -40.4
     - -40.4
     - 43.1%
     - 0
   * - slice-p4
     - base
     - 4,878
     - 24,600
     - 0.0
     - 0.0
     - 40.5%
     - 0
   * - slice-p4
     - final
     - 5,035
     - 26,292
     - 0.0
     - 0.0
     - 43.3%
     - 0

Placement still adds about 10,000 buffers in each revision. They sit on the data fan-out of the splice stages, not on the selects.
