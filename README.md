# Springhare-RWE

Springhare-RWE is the encapsulation-template rewrite engine of a router ASIC, built in ASAP7 at 1.0 GHz. It serves eight 800G egress pipes: a pipe sends a 9-bit template ID, a 16-byte block of adjacency fields and a packet length, and seven core cycles later receives a 64-byte header built from the stored template with the fields spliced in. Templates are stored once however many adjacencies use them, found by a CRC-32 content hash, and managed by software through an APB slave.

The engine is eight hardened rewrite slices (`rwe_slice`, each with eight 256x128 replica SRAMs, a 128x64 bucket SRAM and a 64x28 reference SRAM) around a shared top (`rwe_top`). Two revisions come from one source tree: `base`, and `final`, which adds outer IPv4 total-length and checksum fill in the same outlines and pins.

![Routed base slice, run slice-r9](runs/images/rwe_slice-base-route.png)

![Routed base top, run top-r7](runs/images/rwe_top-base-route.png)

## Targets

Figures come from the runs named beside them (records in `runs/`). The base slice was rebuilt from commit `7d38b5f` on this machine (`slice-r9`): every stage reads the port budgets after its own parasitics, and the small memories have a denser M5 grid. Its routed database is the final one, since the ECO stage did not reach a routed result (`slice-e2`, `slice-e3`). The commits after it change the top's RTL (code 14) and the shared package, the ECO stage and the Makefile, so `make` rebuilds the slice at this commit, and no run yet comes from it. The base top was built from commit `e5eedd1` (`top-r7`) on the views of `slice-r7`. At commit `3fdddef` the routing stage leaves its repair on the global routes out where the estimate before it misses setup by more than 200 ps, and keeps it otherwise: the base slice was routed again with it (`slice-r8`), and its routed database and DEF are identical to those of `slice-r7`. The final slice was routed again at this commit (`slice-r8`, no repair, since its estimate reads -531.7 ps), and its routed result repeats that of `slice-r6` (commit `d2a414c`) figure for figure. The final top was rebuilt to GDS at this commit (`top-r8`, no router marker); its flow-extraction timing is from that run, and its sign-off figures are still those of `top-r6` (commit `d2a414c`), since `top-r8` has had no sign-off run. The base top's routing stage was run again at this commit (`top-r8`) and matched `top-r7` at every figure through two detailed-routing rounds before it was stopped. Placement and clock-tree timing is at SS with OCV and uncertainty on placement parasitics; routed slice timing is sign-off's, on extracted parasitics; routed top timing is the flow's own extraction, sign-off's where named, and `make flat-timing`. Nothing is signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, routed slice, sign-off | 1.0 GHz, hold at SS and FF | base: setup -44 ps (9 endpoints, `read_bank` to `pb_data`), hold +0.2 ps; final: setup -511 ps (107 endpoints), hold -111 ps (SS) and -106 ps (FF) | slice-r9 (base), slice-r8 (final) |
| Core clock, routed top | 1.0 GHz | sign-off, base: setup -85 ps (254 endpoints), hold -37 ps at FF (478 endpoints) and -14 ps at TT; flow extraction, final: -123.3 ps and -10.0 ps (`top-r8`); sign-off, final: setup -157 ps (455 endpoints), hold -36 ps at FF (`top-r6`) | top-r7 (base), top-r8 and top-r6 (final) |
| Core clock, flat across both levels | 1.0 GHz | base: setup -139.6 ps (651 endpoints), hold +11.3 ps (SS) and -32.6 ps (FF); final: -510.1 ps, hold -110.5 ps and -107.5 ps | top-r7 (base), top-r6 (final), `make flat-timing` |
| Port register skew, routed slice | at most 50 ps from the mean | base 56.2 ps (1 of 1,378 registers over), final 194 ps (221 over) | slice-r9, slice-r8 |
| Clock slew at clock pins, routed slice | at most 60 ps at TT | base 67.8 ps (9 pins over), final 280 ps (82 pins over) | slice-r9, slice-r8 |
| Slice insertion delay, routed | recorded | mean register arrival 304.2 ps (SS) and 199.3 ps (FF) in the base slice, 319.3 ps and 211.0 ps in the final, from the timing views | slice-r7, slice-r8 |
| Top registers at the slices' register arrival | within 50 ps (plan) | flat, base: top mean 844.5 ps against the slices' 850.8 ps at SS, 547.6 against 568.8 ps at FF; 40 top registers over 50 ps at SS (worst +71.8 ps at `bc_east_data[153]`), 6 at FF, and the slice copies spread 64.6 ps at FF | top-r7, `make flat-timing` |
| Header rate, sustained | 100% | 100% | bench, both revisions |
| Latency, request to header | at most 7 cycles | 7 | bench, both revisions |
| Cycles lost per port operation | at most 1.0 | 1.0 | bench, both revisions |
| Slice utilization, plan reading | 47% final, about 44% base | 46.6% final, 43.7% base (routed) | slice-r7, slice-r8, `make check-routed` |
| Plain channels between slices | at most 12 um | 4.212 um | top-p7 |
| Scan chains | at most 400 flops each | slice 20 chains of at most 244 (base) and 252 (final); top 11 of 334 to 335 and one of 86 | slice-r8 (final), top-p7 |
| Slice routing layers, M6 reserved | M1 to M6, a third of M6 | M2 to M6, 731 of 2,109 M6 tracks reserved (34.7%) | slice-r8 (final) |
| Top routing and power layers | signals to M7, power on M8 and M9 | M2 to M7 for signals, M7 to M9 straps | top-p7 |
| SLVT share | at most 32% at each level | slice 1.7% (base) and 1.6% (final), top 3.4% (base), routed | slice-r7, slice-r8, top-r7 |
| Static IR drop | at most 3% per rail; the top holds 2%, the slice 1% | slice, base: VDD within 1%, VSS 1.30% (9.07 mV at the reference SRAM), from its feed points (`slice-r9`); final: 1.49% (VDD) and 1.35% (VSS) (`slice-r8`); top: base 1.89% (VDD) and 1.83% (VSS), at the slices' supply terminals; final 0.46% and 3.47% (VSS, at one clock buffer in the centre of the spine) | slice-r9, slice-r8, top-r7, top-r6 |
| Coverage | 90% of lines and branches | 98.4% and 95.1% or more at both levels and revisions | coverage |
| Routing | no marker | 0 at both levels and revisions; the top's global route needed extra rounds to remove overflow | slice-r7, top-r7, slice-r6, top-r6 |
| Sign-off | SIGNOFF PASS at both levels | base slice (`slice-r9`): SIGNOFF OPEN, 23 checks passed (DRC, LVS, routing and the function checks among them); slack, clocks, electrical and IR (VSS) open; base top, full run with DRC: DRC, LVS, routing and IR pass; slack, electrical, clock slew and levels open; final revision: see `slice-r6` and `top-r6` (DRC and levels not read at the top) | slice-r9, top-r7, slice-r6, top-r6 |

## Status

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the integration notes, the reference model, the RTL of both revisions at full size, frozen at commit `663ebe7` (`doc/plan.rst`, RTL freeze), the testbench with its three goals met at both levels and both revisions, the mutant bars at both levels, coverage in CI, constraints for both modes, placement of both levels on the designed floorplan within the timing goal, scan chains stitched by placement with a shift simulation that also runs on routed netlists, a four-state reset simulation in Icarus, a formal proof at both levels that the scan inputs reach only scan pins in functional mode and that each scan output copies only its chain's last flop in either mode, a check that the slice views the top reads match the slice netlist proven, the slice's supply feed points for IR, both slice revisions routed with no marker and clean DRC and LVS, the base slice and top routed again with repair on the global routes (`slice-r7`, `top-r7`, no marker), both levels of both revisions routed to GDS in the same outlines and pins (the final revision in `slice-r6` and `top-r6`), and the final slice rebuilt to GDS by this commit's flow (`slice-r8`).

Open:

- The final top at this commit (`top-r8`): routed with no marker and streamed to GDS. The repair on the global routes took the estimate from -147.4 to -121.1 ps of setup and from -20.1 to -1.4 ps of hold, and the flow's extraction reads -123.3 ps of setup (TNS -3,971.3 ps) and -10.0 ps of hold, against -156.8 and -36.1 ps in `top-r6`. Its sign-off run and flat timing are not yet run.
- The final slice (`slice-r8`, the same result as `slice-r6`): -511 ps setup at SS (107 endpoints) and -111 ps hold, port skew 194 ps, clock slew 280 ps, 1,388 pins over the slew limit and 5 over the capacitance limit. Its nets between the word-3 channel and the ninth column, below the small memories, cross the east replica, where only M5 and M6 are open: 472 such nets, 94 of them routed over three times their half-perimeter, against 289 and none in the base. The worst path's launching clock net is one of them. The routing stage's repair cannot mend these detours, so it is left out there. The remedy lies in the placement (`runs/route-repair.rst`).
- The base top (`top-r7`), whose full sign-off run read every check, the deck (DRC) included: SIGNOFF FAIL. DRC, LVS, routing and IR (1.89% and 1.83%, within 2%) pass. Open: setup -85 ps at SS (254 endpoints, broadcast data into the slices), hold -37 ps at FF (478 endpoints, egress inputs wired straight into the slices and scan links into the east broadcast stage), 74 pins over the slew limit (worst 0.211 ns), clock slew 111 ps at TT (47 pins), and the level check, which fails while the base slice does. The IR drop rose from 0.40% in `top-r6` to 1.89%, at the slices' own supply terminals, for a reason not yet found (`runs/route-repair.rst`).
- The base slice (`slice-r9`): setup -44 ps at SS (9 endpoints, `read_bank` to `pb_data`), hold +0.2 ps, port skew 56.2 ps (`slot_probe`), clock slew 67.8 ps at TT (9 pins), 428 pins over the slew limit (worst 0.504 ns at an inner-edge input buffer) and 1.30% of IR drop on VSS. VDD now passes. Legalizing the routing stage's repair took the global-route estimate from +2.5 to -48.6 ps, as in `slice-r7`, and no repair runs after routing (`runs/closure.rst`).
- The top's hold repair on the global routes inserted 1 buffer for 625 endpoints (RSZ-0064). Its worst endpoints, the egress inputs wired straight into the slices, hold 45 to 70 ps of setup slack at SS, less than a hold buffer would cost there. Their window is set by the input budgets and by the slices' egress registers, which arrive about 60 ps after the top's reference register at FF.
- The final top (`top-r6`): setup -157 ps, hold -36 ps at FF, 165 pins over the slew limit, clock slew 131 ps, and 3.47% of IR drop on VSS on the spine rail at y = 141.48 um, which reached the straps through only two via stacks. The core straps now stop 0.54 um from the slices, and that rail has 92 via stacks in the base top's grid. `top-r8` is built with that grid, and its IR drop is not yet read.
- The ECO stage (`flow/eco.tcl`) has no routed result. On `slice-r7` (`slice-e2`) it repaired to +12.2 ps of setup and +5.0 ps of hold before legalizing, but the detailed route of the touched nets among the kept wires broke 2,966 nets. On `slice-r9` (`slice-e3`) its setup repair stopped at the first move with GRT-0703. `FINAL_SOURCE` therefore stays at the routed database.
- Flat timing (`make flat-timing`) fails on both revisions: base (`top-r7`) setup -139.6 ps in paths between the levels, hold -32.6 ps at FF, 40 top registers more than 50 ps from the slices' mean at SS, and the slice copies' means spread 64.6 ps at FF, from the column balance chains of the spine; final (`top-r6`) setup -510 ps inside the final slice and hold -110.5 ps.
- The slice's IR drop on VSS, 1.30% against 1% (`slice-r9`): the small memories' M5 grid meets only one VSS M6 strap over the reference SRAM (11 M5-M6 cuts against 22 on VDD), since the other lies just below the memory's edge. The final slice has not been rebuilt with the new grid.
- The final slice's crossings over the east replica: an RTL change that reduces each record word's probe select and compare in its own channel was tried to global route (trial `slice-g9`): 212 nets cross the east replica against 424, none over three times its half-perimeter, and the estimate before repair reads -139.9 ps against -538.7 ps. Legalizing the routing stage's repair then stopped with DPL-0036, and the top's synthesis gave each slice instance a stray parameter from the new generate loop, which OpenSTA could not read. The change is not in the repository yet.
- The base top has not been rebuilt on the views of `slice-r9`, and the top's IR rise from 0.40% to 1.89% is still unexplained.
- The sequencer's code 14 (slice fault), a change to the top's RTL after the freeze: the bench passes at both revisions with the same figures, but no top run in `runs/` contains it, so it goes through the physical flow in the next full run.
- The scan-port multicycles in `func` rest on the tester, which samples `scan_out` only while shifting; the netlist side is proven (`doc/constraints.rst`, Exceptions). The slice-to-view pairing compares pins and input capacitances, not timing arcs.

Known weaknesses:

- The routing stage's repair is gated at 200 ps of setup, a fifth of the period, set between the two blocks it was first tried on: the base top (-94.3 ps, gained) and the final slice (-531.7 ps, gained nothing and overflowed the global route). The final slice with per-word reduction (-139.9 ps, `slice-g9`) took the repair, and its legalization then failed.
- Sign-off's deck runs on a sample of windows: on the base top it checked 532 of the die's 2,656 windows (`--seed` draws others), so a clean DRC there covers that sample only.
- The base top's IR drop of 1.89% (VDD) lies close to the top's 2%, and its rise from 0.40% in `top-r6` is not explained yet.
- Global-route timing estimates of the same slice database differed between sessions (-657 ps and -357 ps of setup for `slice-c8a`), so the tree trials in `runs/slice-clock-tree.rst` compare only within one session.
- Rows now stop 1.08 um from the slice's pin edges, which cost 213 um2 of rows; the final revision's plan reading is 46.6% against its 47% goal.
- The stage reports of routed blocks count fill cells in their utilization line; `make check-routed` reads the plan's figure without them. Its line "timing setup clean" is OpenSTA's `check_setup` on the constraints, not slack.
- The bench checks request slots only in the mixed windows of the `workload` case. At the specified `pclk` of 10 ns, the `staging` case lands its accesses during a command only by cutting the `CMD` write with an APB reset. The plain sequence, with the `CMD` write completed first, meets the command only at the 2.5 ns of `staging_fast`.
- The `fault` test (`make fault-sim`) forces a slice's status for an insert and a release and checks code 14 (slice fault); no test forces a wrong answer to a template write. The test runs outside the sign-off bench, so sign-off's coverage of the base top still lists the three code-14 branches as missed (lines 97.3%, branches 95.8%), and the mutant check has not been run on them.
- Five mutants survive that no port sequence reaches: records past their header length, which no insert stores, and clock inversions on registers whose inputs do not change in that cycle.
- The scan shift simulation has no delays, so it checks connections, inversion and length but not shift timing. Its rule against ending a chain on a crossing's first stage sees crossings through buffers and inverters only. The top's `pclk` chain holds 86 flops against 335 on `clk`.
- The four-state reset simulation checks the top's control outputs with all data inputs low, and only the ports, not the slices' internal controls.
- Flat timing in shift mode sets the clock gates' test enable to 0 where the constraints hold it at 1, because OpenSTA passes no clock edge through a gate whose enable is held high; its shift-mode hold figures also include functional data paths.

## Use

The test command, which CI runs:

    make ci

It checks the locked limits, runs the model and unit tests, runs `signoff run --only lock,design,bench,mutants,coverage` for both levels and both revisions, places the base slice and holds it to the floorplan, scan and SLVT targets (`flow/check.tcl`, which must also fail on a faulty copy), shifts through its scan chains (`tests/scan/run.sh`, which must also fail on a cut chain), and runs `signoff run --early` on the placed slice and on the top's netlist. It took 16 minutes on the development machine.

Flow stages, each saved in `build/LEVEL-VARIANT/` and rerun when the content of its inputs changes:

    make LEVEL=rwe_slice VARIANT=final synth | floorplan | pdn | place | cts | route | eco | final
    make LEVEL=rwe_slice VARIANT=final congestion | views | check-flow | check-routed | scan-shift | route-image
    make LEVEL=rwe_slice feed-points           # the slice's IR sources for sign-off
    make LEVEL=rwe_top VARIANT=base final      # builds the slice and its views first
    make VARIANT=base flat-timing              # both levels flat, func and shift, SS and FF
    make LEVEL=rwe_top clock-corners           # both levels' clock arrivals, one corner per session
    make LEVEL=rwe_top SCAN_STAGE=6_final scan-inputs   # proof for the scan-input multicycles, either level
    make LEVEL=rwe_top SCAN_STAGE=6_final scan-outputs  # proof that each scan output copies its chain's last flop
    make VARIANT=base slice-views              # the slice views that the top reads against the netlist proven
    make LEVEL=rwe_slice VARIANT=base handoff  # the views that the chip reads, in build/LEVEL-VARIANT/handoff/
    make outline-pins                          # both revisions share outlines and pins
    make fault-sim                             # the forced slice-fault test (part of make unit)
    make signoff                               # every level and revision to GDS, sign-off and own checks

The top places on views written from the slice's clock-tree stage (`views_cts/`) and builds its tree, routes and signs off on those of the routed slice (`views/`), which also record the slice's mean register arrival. `make handoff` writes the views that the chip reads into `build/LEVEL-VARIANT/handoff/` from the routed database, and `make outline-pins` checks that both revisions share outlines and pins (`doc/integration.rst`). `build/` is a link to a folder outside the checkout on the development machine; a fresh checkout creates it as a folder.

## Tools

The machine's installed tools are used in place: `signoff`, the project's sign-off command (only its SIGNOFF PASS counts as signed off); OpenROAD with its ASAP7 platform; OpenSTA (`sta`) for flat timing; Yosys with `read_slang`; Verilator; Icarus Verilog; KLayout with its Python module; Python 3. `.ci/run` installs the Debian packages that the scripts use.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | `common` (package, revision flag, clock gate and synchronizer wrappers), `mem` (SRAM wrappers), `slice`, `top` |
| `tb/`, `tests/` | top-level testbench and SRAM models, generated case files, shard unit test |
| `model/` | reference model, case generator and model tests |
| `constraints/` | SDC by level, mode and interface |
| `flow/` | synthesis, scan swap, floorplan, power grid, placement, views and checks, with a setup, floorplan and targets file per level |
| `signoff/` | sign-off configurations and the specification's limits |
| `designs/` | design descriptions for sign-off, written by `designs/generate.py` |
| `doc/` | plan, interface, constraints, design review |
| `runs/` | run table, run records and layout pictures |
