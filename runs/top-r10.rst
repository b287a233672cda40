Both tops routed on the mended APB slave and the slices of slice-r12 (top-r10)
===============================================================================

Both tops were taken from their tree stage (``top-p9``, commit ``7dcda9c``: synthesis with the mended APB slave, placement on the tree-stage views of ``slice-r12``, the tree on its routed views) through the routing stage, the final stage and GDS, at 7 threads each, side by side. No flow file changed since ``top-r9``; the RTL, the slices under the tops and their views did.

.. list-table:: Flow figures (setup at SS, hold at the worse of SS and FF, ps)
   :header-rows: 1

   * - Reading
     - Base top
     - Final top
   * - global route, before repair
     - -69.9 and -23.0 (hold: ``eg3_req_valid`` into ``u_slice3``)
     - -78.0 and -12.0
   * - slew and capacitance repair
     - 308 buffers in 175 nets, -79.2 and -23.0
     - -105.8 and -12.0
   * - setup and hold repair
     - -12.9 and -24.3 (170 hold buffers, RSZ-0064 at ``u_slice3/eg_req_valid``)
     - -8.3 and -5.7 (158 hold buffers)
   * - legalized, then threshold swaps
     - -34.3 after legalizing, -12.9 after the swaps
     - -39.4 after legalizing, -7.9 after the swaps
   * - detailed route
     - 10,949, 2,032, 1,424, 98, 4, 4 and 0 markers after passes 0 to 6 (14,500 s into the stage)
     - 10,696, 2,049, 1,598, 127, 5, 3, 3 and 0 markers after passes 0 to 7 (14,776 s)
   * - flow extraction (final stage)
     - -44.7 and -31.2
     - -41.1 and -7.2
   * - ``make check-routed``
     - all flow checks passed; SLVT 3.7% (1,227 of 33,569 cells)
     - all flow checks passed; SLVT 4.0% (1,346 of 33,252 cells)

Against ``top-r9`` (old RTL, slices of ``slice-s2``), the routed setup is about the same (-44.7 against -46.5 ps base in the flow's extraction; -41.1 against -55.0 ps final), and the final top's hold miss at the egress inputs fell from -37.2 to -7.2 ps. The routing stage's global-route estimates fell by 30 ps of setup through detailed routing, against 35 to 55 ps in ``top-r9``.

Own checks on the routed tops
-----------------------------

- Scan shift (``make scan-shift`` on ``6_final``): all 12 chains of each top shift, and the test fails on a broken chain, in both revisions.
- Hand-off views (``make handoff``) of both tops: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of both modes. ``make reserved-bands`` passes on both tops' hand-off abstracts (all 50 bands open from x = 0 to 826.956 um, 741 M6 shapes read) and fails on a copy with a band closed.
- Flat timing (``make VARIANT=V flat-timing``), both levels flat with each copy's parasitics:

.. code-block:: text

   base   session  setup WNS  setup TNS failing hold WNS  hold TNS failing  top mean slice mean top offset spread
          func-ss      -88.9   -10970.4     379     -7.7      -7.7       1     877.8      860.6       82.8   26.1
          func-ff          -          -       -    -42.7   -1828.4     420     573.7      578.2       35.3   58.7
   final  func-ss      -84.9   -16289.7     576      6.2       0.0       0     835.6      812.9       88.6   28.3
          func-ff          -          -       -    -15.0    -415.0      91     545.9      548.3       38.9   49.7

  The worst setup paths are broadcast data into the word-3 capture registers of ``u_slice4`` (``bc_west_data[342]`` base, ``bc_west_data[380]`` final), and the worst hold paths ``eg7_req_valid`` into ``u_slice7/req_valid`` at FF. 55 (base) and 32 (final) top registers lie more than 50 ps from the slices' mean at SS, the latest ``bc_east_data`` registers at +83 and +89 ps, and at FF the slice copies' means spread 58.7 ps in the base (over the 50 ps of the plan). ``top-r9``'s base read -89.3 ps of setup and -102.6 ps of hold at FF.
- Scan-input and scan-output proofs of the tops: the pairing of the slice's netlist with its views (``make slice-views``), which ``make`` runs ahead of them, fails on the slices' TT view: ``scan_en`` reads 4.9304 fF in the view against 4.9316 fF rebuilt from the netlist, the parasitics and the TT cell views (0.0012 fF, over the check's 0.00075 fF), while the SS and FF views pass (within 0.00024 fF). The cause is not found. The top proofs read only the SS view, so they were run by hand with the make target's commands; their results are below.

Sign-off
--------
Sign-off ran twice for each top. The first run of each (every check) was stopped by the kernel when the machine ran out of memory, while both were preparing their DRC windows beside the flat timing runs; before that it had passed lock, size, design, equivalence, structure, bench, placement, coverage, gate-level simulation, RTL, mutants and power at both tops, and failed crossings. The second runs (``top-base-r10``, ``top-final-r10``) left out DRC and those function checks; the final top's was started at three jobs once the base top's (six jobs) had passed its first timing sessions, to stay within memory. DRC has not run on these tops.

.. list-table::
   :header-rows: 1

   * - Check
     - ``top-r9`` base (old RTL, slices of ``slice-s2``)
     - ``top-base-r10``
     - ``top-final-r10``
   * - setup at SS
     - -46.5 ps, 63 endpoints
     - -44.7 ps, 87 endpoints (``bc_east_data[42]`` into ``u_slice3``)
     - -41.1 ps, 130 endpoints (``bc_east_data[42]`` into ``u_slice7``)
   * - hold
     - -30.7 ps at FF, 25 endpoints
     - -32.3 ps at FF, 92 endpoints (``eg7_req_valid`` into ``u_slice7``); -10.1 ps at TT and -7.7 ps at SS (``bc_east_valid`` to the scan input of ``center_gt_count[56]``)
     - -7.2 ps at FF, 12 endpoints (``bc_west_data[292]`` to the scan input of ``bc_east_data[42]``); SS and TT pass
   * - clock slew at TT
     - 215.4 ps, 52 pins
     - 90.7 ps, 43 of 3,788 pins (``bc_west_data[144]``)
     - 73.7 ps, 27 of 3,788 pins (``slice_rst_n[3]``)
   * - port skew
     - 111.2 ps at SS, 5 of 22 registers
     - passes (29.2 ps); its pending row is removed
     - passes (18.6 ps)
   * - slew at SS
     - 675 pins, worst 0.248 ns
     - 543 pins, worst 0.295 ns (``place40535/A``)
     - 543 pins, worst 0.274 ns (``place40731/A``)
   * - crossings
     - passed
     - fails: one first stage feeds ``apb_rst_n`` and ``apb_sync_rst_n`` (DR-28)
     - fails, the same
   * - IR drop
     - 1.89% (VDD)
     - 1.89%, passes
     - 1.91%, passes
   * - routing, LVS, grid, macros, parasitics, corners, SDC, exceptions, constrained
     - pass
     - pass
     - pass

Both second runs read SIGNOFF FAIL: the base top on crossings, clocks (only because its port-skew row no longer failed; the row is removed) and goals, the final top on crossings and goals. The goals check erred, since the bench and size figures it judges were measured only in the first runs. The levels check stays open on the slices' own sign-off; it also notes that ``rtl/top/rwe_reset_ctrl.sv`` changed since the slices' sign-off, as the mend of DR-28 was in the tree when it ran. Summary lines of all four runs are in ``runs/reports/top-r10-base-signoff.txt`` and ``top-r10-final-signoff.txt``, flat timing in ``top-r10-base-flat.txt`` and ``top-r10-final-flat.txt``, and the layout pictures in ``runs/images/rwe_top-base-route.png`` and ``rwe_top-final-route.png``.

The crossings failure is a fault of the RTL of ``7dcda9c``: ``rwe_reset_ctrl`` gave ``apb_sync_rst_n`` a first stage on ``presetn`` equal to the first stage of the APB reset synchronizer, and synthesis merged them. Commit ``a7cce6e`` writes both synchronizers out, each first stage kept. On that RTL the top was synthesized and floorplanned in a scratch folder, and sign-off's crossings check passed 6 of 6 items on its floorplan database; the bench passed in both revisions and the four-state reset simulation passed. The tops have not been placed or routed with it.
