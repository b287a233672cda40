Top clock tree
==============

Run ``top-c1`` built the base top's ``clk`` tree on the placement of ``top-p7``, with the views of the routed base slice (``slice-r2``). The slices' mean register arrival, read from the slice's own routed database and written beside its views, is 295.7 ps at SS.

The flow sets the eight slice clock pins aside, lets the tree builder clock the top's 3,769 registers and 62 clock gates in SLVT buffers, and balances its branches and leaves with delay chains as in the slice (197 delay buffers, goal 611.6 ps at SS). A spine of twelve ``BUFx12f`` repeaters, 80 um apart, then runs east from the ``clk`` pin at the height of the slices' clock pins, with one ``BUFx8`` for each column's two slices, and delay chains ahead of the early columns. The tree builder stopped on a second call made for the slice pins alone (CTS-0065), which is why the spine is built by the flow.

.. code-block:: text

   clock: spine of 12 repeaters and 4 column drivers
   cts: blocks' pins at 465.5 ps, their registers at 761.2 ps, the top's at 611.6 ps, 7 delay buffers
   memory u_slice0/clk    448.2 ps
   memory u_slice6/clk    458.8 ps
   branch u_broadcast_west.u_stage_gate.u_icg  registers 565  mean 726.7  min 719.3  max 736.2 ps

The common chain of seven delay buffers ahead of the register tree brings the top's registers to about 720 to 737 ps at SS, against the slices' 750 ps (pin arrival plus their mean register arrival), on placement parasitics. Setup and hold after the stage's two repair rounds read 0.0 and +5.0 ps.

The top's registers and the slices are thus clocked through separate paths of about 750 ps each from the ``clk`` pin, so the 5% derates of sign-off apply to most of that latency on every path between the levels. The flat timing run and the top's sign-off run show what that costs; a spine that also feeds the top's registers from the column taps would share more of the path.
