Tops on the APB slave that launches once per transfer: placement, trees and global routes (top-p10)
===================================================================================================

Both tops were synthesized from the RTL of commit ``b534e00`` (the APB slave's access state held while the master holds its access phase, and the two APB reset synchronizers with first stages of their own), placed on the tree-stage views of the slices of ``slice-r12`` and given their trees on the routed views, at 14 threads. The slices were not rebuilt: their final stage ran again because ``flow/final.tcl`` is newer in a fresh checkout, and wrote the same netlists (sha256 ``152924068ac7`` base, ``1e2373f547ef`` final, as the slice proofs recorded).

Each tree was judged at global route, where the routing stage prints its estimate before any repair. The stage leaves its repair out when that estimate misses setup by more than 10% of the period (``flow/route.tcl``).

.. list-table:: Trees and global-route estimates (setup at SS, hold at the worse of SS and FF, ps)
   :header-rows: 1

   * - Reading
     - Base top
     - Final top
   * - tree, chain level with the top (as in ``top-r10``)
     - 8 delay buffers on the slice columns; slices' registers 894.5, top's 920.3 (placement parasitics); budget mean 873.9
     - 8 delay buffers; slices' registers 901.7, top's 940.5; budget mean 897.6
   * - global route on that tree
     - -135.3 and -63.4, TNS -27,000.8; budget mean 981.2; worst ``bc_west_data[326]`` into ``u_slice4``
     - -116.8 and -15.2, TNS -10,720.8; budget mean 935.1
   * - tree, chain goal 110 ps later (``flow/rwe_top/clock.tcl``)
     - 13 delay buffers; slices' registers 972.0, top's 920.3
     - 14 delay buffers; slices' registers 994.7, top's 940.5
   * - global route on that tree
     - -143.5 and -44.7, TNS -46,675.1; budget mean 1003.3; the stage left its repair out
     - -85.8 and -38.7, TNS -6,551.8; repaired to +0.1 and -38.7, 0.0 and -41.0 after legalizing and the threshold swaps; routed in ``top-r11``

The routing runs of the first trees were stopped at global route, since the stage would have left its repair out on both. The first trees had left the slices' registers 26 ps (base) and 39 ps (final) ahead of the top's on placement parasitics, and at global route the top's register tree read 107 ps (base) and 38 ps (final) later than on placement parasitics, against 46 and 51 ps in ``top-r10``. The worst paths were the broadcast data from the top's registers into the slices, while every path from a slice into the top kept at least 207.7 ps of setup (base). A chain goal 50 ps later moved the base slices' registers only 31 ps (10 delay buffers against 8): the chain counts 20 ps for each delay buffer, while the BUFx2 cells of its column chains give about 15.5 ps each. A goal 110 ps later put them 51.7 ps (base) and 54.2 ps (final) after the top's.

The later slices mended the final top, whose estimate came within the repair's reach. They did not mend the base top. There the paths by class at global route were (``find_timing_paths`` over every failing endpoint, a probe on the stage's database; ``top-r10`` base for comparison):

.. code-block:: text

   class            top-r10 base                        top-p10 base, later slices
   port -> slice    10 endpoints, worst  -24.3          926 endpoints, TNS -35,808.7, worst  -86.5 (eg7_req_fields[79] into u_slice7)
   top -> slice    204 endpoints, worst  -69.9          240 endpoints, TNS -10,647.2, worst -143.5 (bc_west_data[291] into u_slice4)
   top -> top       41 endpoints, worst  -67.6           10 endpoints, worst  -53.1

- The egress inputs run from the port through two hold buffers that the tree stage inserted on placement parasitics (``HB4xp67``, 227 ps at SS together) into the slice; at global route the same path holds with 91.1 ps to spare at FF and misses setup by 86.5 ps. The tree stage's estimate places the slices' clock pins later and the top's registers earlier than the global routes do, so its hold repair over-delays the inputs into the slices; the routing stage's setup repair would remove such buffers, but it is left out above 100 ps.
- The worst broadcast path crosses 547 ps of buffered wire from the register to ``u_slice4``, whose Liberty view asks 143.5 ps of setup at ``bc_data[291]``.

The base top was therefore not routed on the present flow: its routing stage would go to detailed routing without repair. A second process of the stopped base route ran for 21 minutes of detailed routing beside the final top before it was found and stopped; it left only its log in the base top's folder. The base top's folder still holds the routed and final databases of ``top-r10`` (commit ``7dcda9c``).

Open: the base top needs a flow that brings its global-route estimate within the repair's reach, or a repair that runs at the top above that bar. The bar lives in ``flow/route.tcl``, which the slices' routing stage also reads, so changing it there restamps and reroutes both slices.
