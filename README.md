# Springhare-RWE

Springhare-RWE is the encapsulation-template rewrite engine of a router ASIC, built in ASAP7 at 1.0 GHz. It serves eight 800G egress pipes: a pipe sends a 9-bit template ID, a 16-byte block of adjacency fields and a packet length, and seven core cycles later receives a 64-byte header built from the stored template with the fields spliced in. Templates are stored once however many adjacencies use them, found by a CRC-32 content hash, and managed by software through an APB slave.

The engine is eight hardened rewrite slices (`rwe_slice`, each with eight 256x128 replica SRAMs, a 128x64 bucket SRAM and a 64x28 reference SRAM) around a shared top (`rwe_top`). Two revisions come from one source tree: `base`, and `final`, which adds outer IPv4 total-length and checksum fill in the same outlines and pins.

![Routed final slice, run slice-s2](runs/images/rwe_slice-final-route.png)

## Targets

Nothing is signed off. The slice figures come from `slice-s2`: the routed databases of `slice-r11` (final) and `slice-r11b` (base), built from synthesis on this machine, through the threshold-swap stage, which changes no wire (records `runs/slice-r11.rst` and `runs/slice-e9.rst`). The final slice was routed with the flow of commit `77ff83f` and the base slice's routing stage with that of commit `d87f683`, which leaves the stage's repair out where the global-route estimate misses setup by more than 15% of the period; the final slice's repair runs under both, so the current flow rebuilds the same databases. The swaps ran at commit `36d0a0f`, and the slices' final database is theirs (`FINAL_SOURCE = 6_2_swap`). The ECO stage is not on the path: routing its touched nets stops on pins without access points (`slice-e9`, `slice-e10`), routing its repaired block again in full lost hold on the final slice and did not route the base slice (`slice-e11`), and routing it on the routing stage's guides lost setup on the final slice (`slice-e12`). The base top was routed on these slices in `top-r9` (commit `b671b39`, its final stage at `5c8a2f7`) and signed off without the function checks (`top-base-r9`, DRC in `top-base-r9-drc`); the final top was routed on them too and its layout and timing checks were run (`top-final-r9`). Routed slice timing is sign-off's, on extracted parasitics; routed top timing is the flow's own extraction, or sign-off's where named. Since commit `bee9ae9` the slices' placement and tree stages move stray broadcast capture registers into their channels and hold leaf clusters to 20 um (`slice-c12`), so `make` now builds slices that differ from those of `slice-s2` and has not yet been run through routing with them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, routed slice, sign-off | 1.0 GHz, hold at SS and FF | base: setup -12.3 ps at SS (3 endpoints, `rst_n` to a clock gate's enable), hold -103.2 ps at FF (140 endpoints, scan links into the word-3 capture registers); final: setup +11.3 ps, hold -10.4 ps at FF (11 endpoints, broadcast inputs into their capture registers), TT and SS pass | slice-s2 (sign-off runs slice-base-r11s, slice-final-r11s) |
| Core clock, routed top | 1.0 GHz | sign-off, base: setup -46.5 ps (63 endpoints, the APB command decode into its clock gate), hold -30.7 ps at FF (25 endpoints, gather and egress inputs), TT and SS pass; sign-off, final: setup -55.0 ps (broadcast data into the slices), hold -38.1 ps at FF and -1.2 ps at TT (egress inputs into the slices) | top-r9 |
| Core clock, flat across both levels | 1.0 GHz | base: setup -89.3 ps (261 endpoints, broadcast data into word-3 capture registers), hold -93.6 ps (SS) and -102.6 ps (FF, the base slice's own scan links); final: -510.1 ps, hold -110.5 ps and -107.5 ps, on older slices | top-r9 (base), top-r6 (final), `make flat-timing` |
| Port register skew, routed slice | at most 50 ps from the mean | base 121.8 ps (193 of 1,380 registers over); final within 50 ps | slice-s2 |
| Clock slew at clock pins, routed slice | at most 60 ps at TT | base 142.1 ps (49 of 4,878 pins over); final 81.2 ps (25 of 5,035 pins over) | slice-s2 |
| Slice insertion delay, routed | recorded | mean register arrival 328.4 ps (SS), 256.4 ps (TT) and 217.7 ps (FF) in the base slice, 323.9 ps (SS), 252.6 ps (TT) and 214.5 ps (FF) in the final, from the timing views | slice-s2 |
| Top registers at the slices' register arrival | within 50 ps (plan) | flat, base: top mean 816.7 ps against the slices' 811.2 ps at SS, 526.6 against 542.0 ps at FF; 88 top registers over 50 ps at SS (worst +138.0 ps at `bc_east_valid`), 86 at FF | top-r9, `make flat-timing` |
| Header rate, sustained | 100% | 100% | bench, both revisions |
| Latency, request to header | at most 7 cycles | 7 | bench, both revisions |
| Cycles lost per port operation | at most 1.0 | 1.0 | bench, both revisions |
| Slice utilization, plan reading | 47% final, about 44% base | 45.9% final, 43.6% base (routed) | slice-s2, `make check-routed` |
| Plain channels between slices | at most 12 um | 4.212 um | top-p7 |
| Scan chains | at most 400 flops each | slice 20 chains of at most 244 (base) and 252 (final); top 12 chains of at most 315 (base) | slice-r11, slice-r11b, top-r9 |
| Slice routing layers, M6 reserved | M1 to M6, a third of M6 | M2 to M6, 731 of 2,109 M6 tracks reserved (34.7%) | slice-r11 |
| Top routing and power layers | signals to M7, power on M8 and M9 | M2 to M7 for signals, M7 to M9 straps | top-p7 |
| SLVT share | at most 32% at each level | slice 4.6% (base) and 1.7% (final), top 3.3% (base), routed | slice-s2, top-r9 |
| Static IR drop | at most 3% per rail; the top holds 2%, the slice 1% | slice, final: 0.89% (VDD) and 0.81% (VSS); base: 0.89% (VDD) and 0.81% (VSS); top: base 1.89% (VDD) and 1.83% (VSS), both at points inside slice copies, final 1.90% (VDD) and 1.84% (VSS) | slice-s2, top-r9 |
| Coverage | 90% of lines and branches | passes at both levels and revisions | CI on commit `7d17abb` |
| Routing | no marker | 0 on both slices and both tops (detailed router) | slice-s2, top-r9 |
| Sign-off | SIGNOFF PASS at both levels | final slice: SIGNOFF FAIL, 24 checks passed, setup, routing, DRC, LVS and IR among them; its one failure outside the pending rows was the setup row, which no longer fails and is removed; hold, clock slew and electrical open; base slice: SIGNOFF OPEN, 24 checks passed, routing, DRC, LVS, IR and the function checks among them; slack, clocks and electrical open; base top (`top-base-r9`, the function checks left out, DRC in a run of its own): SIGNOFF FAIL, 18 checks passed, LVS, routing, IR, equivalence and crossings among them, and DRC passed on its sampled windows; its failures outside the pending rows were the port skew of the slices' reset registers and the locked outline goal, which now have rows; slack, electrical, clock slew and levels open | slice-s2, top-r9 |

## Signed off and open

No level is signed off. Each open check stands in `signoff/pending` with its figure and cause.

- The final slice (`slice-s2`): hold -10.4 ps at FF (11 endpoints, broadcast inputs captured on a broadcast-clock leaf 59 ps after the input budget's reference register), clock slew 81.2 ps at TT (25 pins), 554 pins over the slew limit at SS (worst 0.533 ns at an inner-edge input buffer) and 2 over the capacitance limit. Setup (+11.3 ps), routing, DRC, LVS, IR, port skew and the function checks pass. These misses need repair on the routed block, which the ECO stage is for.
- The base slice (`slice-s2`): setup -12.3 ps at SS (3 endpoints, after 1,015 threshold swaps took it from -215.9 ps) and hold -103.2 ps at FF (140 endpoints), port skew 121.8 ps, clock slew 142.1 ps at TT, 1,123 pins over the slew limit (worst 0.560 ns at an inner-edge input buffer) and 3 over the capacitance limit. Routing, DRC, LVS, IR (0.89%) and the function checks pass. Its global-route estimate misses by -197.9 ps before any repair. With the repair on the global routes its incremental global route took 48 minutes and read -1,565.8 ps (`slice-r11a`), so the repair waits for the ECO stage. The cause lies in the placement: word-3 nets and clock nets across the east replica (338 crossing nets, 31 detoured, in `slice-r10`), and pair channels 67 to 77% full before repair. With the capture registers kept in their channels and leaf clusters held to 20 um, its global-route estimate read -106.5 ps of setup and -9.4 ps of hold before repair (`slice-c12`, record `runs/slice-c12.rst`); that flow has not been routed yet.
- The ECO stage has no result on the path. Routing only its touched nets around the kept wires stopped in the detailed route's third pass with DRT-1231 (a pin without access point) in each of four runs (`slice-e8` to `slice-e10`). Since commit `b671b39` it removes every signal wire after the repair and routes the block again (`slice-e11`): the final slice then routed with no marker and gained setup (-25.0 ps against -49.5 ps; +13.4 ps after the swap stage) and slew (436 violations against 560), but lost hold (-52.3 ps against -16.2 ps) on broadcast-clock leaves whose upsized drivers were routed anew along the pair channels, so it is not taken. The base slice's repaired placement did not route globally (total overflow 277 after 50 minutes). Since commit `3ffb2ec` the stage routes the touched nets globally around the kept wires and then routes every net in detail on its guide, with the upsized clock drivers held in place (`slice-e12`): the final slice routed with no marker and the fewest slew violations (373), but read -115.3 ps of setup through the repair's hold buffers at the broadcast inputs and -29.0 ps of hold, and +2.7 ps and -27.0 ps after the swap stage, so it is not taken either. Records `runs/slice-e9.rst`, `runs/slice-e11.rst` and `runs/slice-e12.rst`.
- The base top was routed on the slices of `slice-s2` (`top-r9`, record `runs/top-r9.rst`). Its sign-off reads setup -46.5 ps at SS (the APB command decode into its clock gate; broadcast into the slices -35.9 ps), hold -30.7 ps at FF (gather registers clocked 140 ps after the top's mean, and the egress inputs at -18.8 ps), clock slew 215.4 ps at TT, port skew 111.2 ps on the slices' reset registers, and 675 pins over the slew limit. Flat timing reads -89.3 ps of setup on broadcast data into the slices' word-3 capture registers, and the base slice's own hold miss in every copy. IR drop is 1.89%, at points inside slice copies, as in `top-r7`. The locked outline goal reads the top's width as 826.96 um, while the outline frozen with the RTL is 826.956 um wide; that row stays pending as a misstated limit. The final top, routed on the same slices, reads -55.0 ps of setup on broadcast data into the slices, -38.1 ps of hold at FF on the egress inputs, 572 slew pins, 115.0 ps of clock slew at TT, and 1.90% and 1.84% of IR drop (`top-final-r9`, without DRC, LVS and the function checks; its flat timing was not run). The level checks need a passing slice.
- The clock trees are built and repaired on placement estimates; trees built for the routed wire, with no clock net across a replica, are not in the flow yet.
- The sequencer's code 14 (slice fault) is in the RTL and passes the bench at both levels, but has not been through the top's physical flow.
- `make signoff` from a clean checkout has not been timed against the six-hour bound, and release 1.0 is not made, since closure has not ended.

Known weaknesses:

- The routing stage's repair is gated at 150 ps of setup, 15% of the period, set between the blocks where it gained (-34.4 ps final slice, -94.3 ps base top) and those where it lost (-197.9 ps base slice, -531.7 ps final slice of `slice-r7`).
- The routing stage's threshold swaps act on setup alone, and took a hold buffer of the final slice to SLVT on its worst hold path.
- Sign-off's deck runs on a sample of windows (56 of the final slice's 280 windows, 532 of the base top's 2,656), so a clean DRC covers that sample only.
- Global-route timing estimates of the same slice database differed between sessions (-657 ps and -357 ps of setup for `slice-c8a`), so the tree trials in `runs/slice-clock-tree.rst` compare only within one session.
- The stage reports of routed blocks count fill cells in their utilization line; `make check-routed` reads the plan's figure without them. Its line "timing setup clean" is OpenSTA's `check_setup` on the constraints, not slack.
- At the specified `pclk` of 10 ns, the `staging` case lands its accesses during a command only by cutting the `CMD` write with an APB reset; the plain sequence meets the command only at the 2.5 ns of `staging_fast`.
- The `fault` test (`make fault-sim`) forces a slice's status for an insert and a release and checks code 14; it runs outside the sign-off bench, so sign-off's coverage of the base top lists the three code-14 branches as missed, and no mutant check has run on them.
- The slice's mutant check leaves four survivors, each shown unreachable from the ports in `tests/mutants/survivors.rst`, two of them by a script of their own. Two of those reasons rest on records with a zero tail past the header length, which holds for every ID written since power-up; an ID never written, or an insert before software first writes byte 60 of the staging buffer, can hold power-up contents.
- The scan shift simulation has no delays, so it checks connections, inversion and length but not shift timing. The top's `pclk` chain holds 86 flops against 335 on `clk`.
- The four-state reset simulation checks the top's control outputs with all data inputs low, and only the ports, not the slices' internal controls.
- Flat timing in shift mode sets the clock gates' test enable to 0 where the constraints hold it at 1, because OpenSTA passes no clock edge through a gate whose enable is held high.

## Use

The test command, which CI runs:

    make ci

It checks the locked limits, runs the model and unit tests, runs `signoff run --only lock,design,bench,mutants,coverage` for both levels and both revisions, places the base slice and holds it to the floorplan, scan and SLVT targets (`flow/check.tcl`, which must also fail on a faulty copy), shifts through its scan chains (`tests/scan/run.sh`, which must also fail on a cut chain), and runs `signoff run --early` on the placed slice and on the top's netlist.

Flow stages, each saved in `build/LEVEL-VARIANT/` and rerun when the content of its inputs changes:

    make LEVEL=rwe_slice VARIANT=final synth | floorplan | pdn | place | cts | route | eco | swap | final
    make LEVEL=rwe_slice VARIANT=final congestion | crossings | views | check-flow | check-routed | scan-shift | route-image
    make LEVEL=rwe_slice feed-points           # the slice's IR sources for sign-off
    make LEVEL=rwe_top VARIANT=base final      # builds the slice and its views first
    make VARIANT=base flat-timing              # both levels flat, func and shift, SS and FF
    make LEVEL=rwe_top clock-corners           # both levels' clock arrivals, one corner per session
    make LEVEL=rwe_top SCAN_STAGE=6_final scan-inputs   # proof for the scan-input multicycles, either level
    make LEVEL=rwe_top SCAN_STAGE=6_final scan-outputs  # proof that each scan output copies its chain's last flop
    make VARIANT=base slice-views              # the slice views that the top reads against the netlist proven
    make LEVEL=rwe_slice VARIANT=base handoff  # the views that the chip reads, in build/LEVEL-VARIANT/handoff/
    make LEVEL=rwe_top VARIANT=base reserved-bands   # the hand-off abstract leaves every reserved M6 band open
    make outline-pins                          # both revisions share outlines and pins
    make fault-sim                             # the forced slice-fault test (part of make unit)
    make signoff                               # every level and revision to GDS, sign-off and own checks

`make signoff` also writes the hand-off views of each level and revision and runs the band check on them, and the outline and pin check, each with its fault case, and fails if any of them fails. `FINAL_SOURCE` names the stage that becomes `6_final` (`6_route`, `6_1_eco` or `6_2_swap`; the slices take `6_2_swap` and the top `6_route`), and `SWAP_SOURCE` the input of the threshold swaps. The top places on views written from the slice's clock-tree stage (`views_cts/`) and builds its tree, routes and signs off on those of the routed slice (`views/`). `build/` is a link to a folder outside the checkout on the development machine; a fresh checkout creates it as a folder.

## Tools

The machine's installed tools are used in place: `signoff`, the project's sign-off command (only its SIGNOFF PASS counts as signed off); OpenROAD with its ASAP7 platform; OpenSTA (`sta`) for flat timing; Yosys with `read_slang`; Verilator; Icarus Verilog; KLayout with its Python module; Python 3. `.ci/run` installs the Debian packages that the scripts use.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | `common` (package, revision flag, clock gate and synchronizer wrappers), `mem` (SRAM wrappers), `slice`, `top` |
| `tb/`, `tests/` | top-level testbench and SRAM models, generated case files, unit, scan, reset, formal and flat-timing tests |
| `model/` | reference model, case generator and model tests |
| `constraints/` | SDC by level, mode and interface |
| `flow/` | synthesis, scan swap, floorplan, power grid, placement, tree, routing, ECO, threshold swaps, views and checks, with a setup, floorplan and targets file per level |
| `signoff/` | sign-off configurations, the specification's limits and the pending items |
| `designs/` | design descriptions for sign-off, written by `designs/generate.py` |
| `doc/` | plan, interface, constraints, integration guide, design review |
| `runs/` | run table, run records, report excerpts and layout pictures |
