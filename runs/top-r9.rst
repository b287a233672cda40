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
     - 12,133, 2,308, 1,700, 222, 62 and 27 markers after passes 0 to 5 (about 3 h 30 min); stopped in pass 6 when the session ended
     - 11,003, 2,244 and 1,589 markers after passes 0 to 2; stopped in pass 3 when the session ended
   * - flow extraction (final stage)
     - not reached
     - not reached

Against ``top-r8``'s base top (on the views of ``slice-r7``: -94.3 ps and -58.5 ps before repair, -45.3 ps and -29.5 ps after it), the base top's global-route estimate reads 11.8 ps and 14.7 ps better before repair and -9.0 ps and -13.0 ps after it. The final top's hold miss at the egress inputs stays where the design review puts it (finding 5): its repair added no buffer that the estimate could credit.

Neither detailed route ended within the session: the base top's passes after the third took 20, 14 and about 30 minutes for a few hundred markers, against nine passes in 2 h 12 min for ``top-r8``'s final top. No routed database, extraction, sign-off or flat timing came from this run, so the tops' sign-off figures remain those of ``top-r7`` and ``top-r6`` on older slices.
