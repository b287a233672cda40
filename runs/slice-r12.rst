Both slices rebuilt from synthesis with the leaf clusters of slice-c12 (slice-r12)
==================================================================================

The machine's build folder was empty, so both slice revisions were built again from synthesis, at 7 threads, with the flow of commit ``bee9ae9`` for placement and the tree (capture registers moved into their pair channels, leaf clusters of 20 um) and the routing, swap and view stages of this run's commits. The base slice's placement and tree reproduced ``slice-c12`` to the picosecond (global-route estimate -106.5 ps of setup and -9.4 ps of hold before repair).

Base slice, routing stage with the repair
-----------------------------------------

The first attempt ran the routing stage's repair, since -106.5 ps lay inside the 150 ps gate of the time. It was stopped after the threshold swaps.

.. list-table:: Base slice, routing stage, first attempt (setup at SS, hold at the worse corner, ps)
   :header-rows: 1

   * - Step
     - Setup
     - Hold
     - Time into the stage
   * - global-route estimate before repair
     - -106.5
     - -9.4
     - 169 s
   * - slew and capacitance repaired
     - -114.5
     - -22.9
     - 930 s
   * - setup repaired
     - +1.8
     - -22.9
     - 956 s
   * - hold repaired
     - +1.8
     - -3.8
     - 1,268 s
   * - legalized, incremental global route
     - -590.4
     - -5.3
     - 4,452 s
   * - threshold swaps in place
     - -368.4
     - -5.3
     - 4,655 s

The repair met setup and nearly met hold on the global routes, but the pair channels have no room for its cells. Legalizing moved cells by up to 70.1 um (19,917.8 um in all, HPWL +5%), and the incremental global route of the changed nets then took 50 minutes, single-threaded, and read -590.4 ps, as the 48-minute route of ``slice-r11a`` had read -1,565.8 ps. The final slice, whose estimate read -26.6 ps, went through the same steps in 4 minutes to +0.8 ps. The routing stage's gate is now 10% of the period (commit ``dafc842``), so the base slice goes to detailed routing on its unrepaired estimate and the final slice keeps its repair. A stop of the base run also stopped the final slice's detailed route, and both routing stages were run again from the tree.
