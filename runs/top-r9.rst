Both tops rebuilt on the slices of slice-s2 (top-r9)
=====================================================

Both tops were built from synthesis at commit ``b671b39`` on 7 threads each, side by side, on the views of the slices' final databases of ``slice-s2`` (the threshold swaps on ``slice-r11`` and ``slice-r11b``) and on their clock-tree stages' views for placement. No top flow file changed since ``top-r7`` and ``top-r8``; the slices under them now carry the per-word record reduction and the current grid.

.. list-table:: Flow figures (setup at SS, hold at the worse of SS and FF, ps)
   :header-rows: 1

   * - Reading
     - Base top
     - Final top
   * - global route, before repair
     - -82.5 and -43.8 (``quarter_init_done[2]``, from ``u_slice2``)
     - -82.0 and -27.3 (``eg3_req_valid`` into ``u_slice3``)
   * - after repair, legalization and threshold swaps
     - -9.0 and -13.0
     - +0.1 and -27.3 (the hold repair stopped with RSZ-0064)
   * - detailed route
     - 12,133, 2,308, 1,700, 222, 62, 27 and 0 markers after passes 0 to 6 (3 h 38 min)
     - 11,003, 2,244, 1,589, 211, 50, 13, 9, 9 and 0 markers after passes 0 to 8 (4 h 29 min, routed again from the tree stage)
   * - flow extraction (final stage)
     - not read
     - -55.0 and -37.2
   * - sign-off (``top-base-r9``, SS setup, FF hold)
     - -46.5 and -30.7
     - -55.0 and -38.1 (``top-final-r9``)

Against ``top-r8``'s base top (on the views of ``slice-r7``: -94.3 ps and -58.5 ps before repair, -45.3 ps and -29.5 ps after it), the base top's global-route estimate reads 11.8 ps and 14.7 ps better before repair and -9.0 ps and -13.0 ps after it. The final top's hold miss at the egress inputs stays where the design review puts it (finding 5): its repair added no buffer that the estimate could credit.

The base top's detailed route ended its seventh pass with no marker and saved its unfilled database just before the session ended, so the stage's tail (fill, supply connection, placement and antenna checks) was run in the next session from that database with the same commands, and the final stage and GDS followed at commit ``5c8a2f7``. The final top's route was started again from its tree stage in that session, at the same commit's flow, and ended with no marker after 16,144 s of the stage; its final stage and GDS followed.

Base top sign-off
-----------------

Sign-off of the routed base top (``top-base-r9``: every check but the bench, coverage, mutants, gate-level simulation, the RTL check and DRC, which were left out to save time) gave SIGNOFF FAIL with 18 checks passed, routing, LVS, IR, equivalence and crossings among them. DRC, run on its own afterwards (``top-base-r9-drc``, 8,808 s at four jobs), passed on the 532 of 2,656 windows that the deck samples:

.. list-table::
   :header-rows: 1

   * - Check
     - ``top-r7`` (older slices)
     - ``top-r9``
   * - setup at SS
     - -85 ps, broadcast data into ``u_slice3``
     - -46.5 ps, 63 endpoints (``ready`` into the APB command clock gate); broadcast into the slices -35.9 ps
   * - hold at FF
     - -37 ps, egress inputs into ``u_slice2``
     - -30.7 ps, 25 endpoints (``u_slice4/gt_valid`` into a gather register clocked 140 ps after the top's mean)
   * - clock slew at TT
     - 111.4 ps, 47 pins
     - 215.4 ps, 52 pins (``slice_rst_n[3]``)
   * - port skew
     - passed
     - 111.2 ps at SS, 5 of 22 port registers (the slices' reset registers)
   * - slew at SS
     - 74 pins
     - 675 pins, worst 0.248 ns
   * - IR drop
     - 1.89% (VDD), 1.83% (VSS)
     - 1.89% (VDD, inside ``u_slice1``), 1.83% (VSS, inside ``u_slice4``); the slices' 64.71 mW each make 517.7 of the 522.6 mW

The egress inputs still miss hold, by less than before (-18.8 ps at ``eg3_req_valid`` into ``u_slice3``, against -37 ps). Two items failed outside the pending rows and now have rows of their own: the port skew of the slices' reset registers, which sit on the leaves with the slowest clock edges, and the locked outline goal. The goal asks for 259,003 to 259,004 um2, that is 826.96 x 313.2 um, while the outline frozen with the RTL is 826.956 x 313.2 um (259,002.6 um2): the plan rounds the width to 826.96 um. The outline stays as frozen and the row says that the limit misstates it.

Flat timing of the base level (``make VARIANT=base flat-timing`` on these databases) read:

.. code-block:: text

   session    setup WNS  setup TNS failing hold WNS   hold TNS failing  top mean slice mean top offset
   func-ss        -89.3    -7536.7     261    -93.6    -1979.5      72     816.7      811.2      138.0
   func-ff            -          -       -   -102.6    -9917.5     544     526.6      542.0      107.3

The worst setup path is broadcast data into the word-3 capture registers of ``u_slice4`` (``bc_west_data[386]``), and the worst hold paths are the base slice's own scan links into ``bc_data_q[491]`` in every copy (-103 ps at FF in the slice alone). 88 top registers lie more than 50 ps from the slices' mean at SS, the latest being ``bc_east_valid`` at +138 ps.

Final top sign-off
------------------

The final top's sign-off (``top-final-r9``: the layout and timing checks, without DRC, LVS and the function checks) read -55.0 ps of setup at SS (``bc_west_data[359]`` into ``u_slice0``, against -157 ps in ``top-r6``), -38.1 ps of hold at FF and -1.2 ps at TT (``eg3_req_valid`` into ``u_slice3``), 572 slew pins at SS, and 115.0 ps of clock slew at TT (77 pins). IR drop read 1.90% (VDD) and 1.84% (VSS), within the 2%, so the final top's 3.47% on VSS of ``top-r6`` is gone and its pending row is removed. Routing passed; the levels check fails, since the final slice's own sign-off does not pass, and now has a pending row. Flat timing of the final level was not run.

