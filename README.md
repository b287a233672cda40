# Springhare-RWE

Springhare-RWE is the encapsulation-template rewrite engine of a router ASIC, built in ASAP7 at 1.0 GHz. It serves eight 800G egress pipes: a pipe sends a 9-bit template ID, a 16-byte block of adjacency fields and a packet length, and seven core cycles later receives a 64-byte header built from the stored template with the fields spliced in. Templates are stored once however many adjacencies use them, found by a CRC-32 content hash, and managed by software through an APB slave.

The engine is eight hardened rewrite slices (`rwe_slice`, each with eight 256x128 replica SRAMs, a 128x64 bucket SRAM and a 64x28 reference SRAM) around a shared top (`rwe_top`). Two revisions come from one source tree: `base`, and `final`, which adds outer IPv4 total-length and checksum fill in the same outlines and pins.

![Routed base slice, run slice-r6](runs/images/rwe_slice-base-route.png)

![Routed base top, run top-r6](runs/images/rwe_top-base-route.png)

## Targets

Figures come from the runs named beside them (records in `runs/`). Every level and revision was built again from commit `d2a414c` on a new machine: the slices came out as in `slice-r6`, with the same router counts and extracted timing, so their figures and sign-off runs stand; the tops are run `top-r6`; `top-p7` is from commit `8779e60`. Placement and clock-tree timing is at SS with OCV and uncertainty on placement parasitics; routed slice timing is sign-off's, on extracted parasitics; routed top timing is the flow's own extraction, sign-off's where named, and `make flat-timing`. Both levels of both revisions are routed with no router marker and streamed to GDS in the same outlines and pins. Full sign-off runs: both slices (base SIGNOFF FAIL only on four pending rows that no longer failed and were then removed, final SIGNOFF FAIL on port skew and capacitance, since listed); the tops' runs read every check but the deck (DRC) and the level check, which had not ended when the session's time ran out (see Status). Nothing is signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, routed slice, sign-off | 1.0 GHz, hold at SS and FF | base: setup -38 ps (20 endpoints), hold -0.4 ps at FF; final: setup -511 ps (107 endpoints), hold -111 ps (SS) and -106 ps (FF) | slice-r6 |
| Core clock, routed top | 1.0 GHz | flow extraction: base setup -134.4 ps, hold -50.7 ps; final -156.8 ps and -36.1 ps; sign-off, final: setup -157 ps (455 endpoints), hold -36 ps at FF | top-r6 |
| Core clock, flat across both levels | 1.0 GHz | base: setup -156.7 ps (668 endpoints), hold -32.1 ps (SS) and -50.7 ps (FF); final: -510.1 ps, hold -110.5 ps and -107.5 ps | top-r6, `make flat-timing` |
| Port register skew, routed slice | at most 50 ps from the mean | base 54 ps (1 of 1,378 registers over), final 194 ps (221 over) | slice-r6 |
| Clock slew at clock pins, routed slice | at most 60 ps at TT | base 71 ps (9 pins over), final 280 ps (82 pins over) | slice-r6 |
| Slice insertion delay, routed | recorded | mean register arrival 304.1 ps (SS) and 199.3 ps (FF) in the base slice, 319.3 ps and 211.0 ps in the final, from the timing views | slice-r6 |
| Top registers at the slices' register arrival | within 50 ps (plan) | flat, base: top mean 833.6 ps against the slices' 845.1 ps at SS, 537.8 against 563.1 ps at FF; 3 top registers over 50 ps at SS, and the slice copies spread 54.7 ps at FF | top-r6, `make flat-timing` |
| Header rate, sustained | 100% | 100% | bench, both revisions |
| Latency, request to header | at most 7 cycles | 7 | bench, both revisions |
| Cycles lost per port operation | at most 1.0 | 1.0 | bench, both revisions |
| Slice utilization, plan reading | 47% final, about 44% base | 46.6% final, 43.5% base (routed) | slice-r6, `make check-routed` |
| Plain channels between slices | at most 12 um | 4.212 um | top-p7 |
| Scan chains | at most 400 flops each | slice 20 chains of at most 244 (base) and 252 (final); top 11 of 334 to 335 and one of 86 | slice-r6, top-p7 |
| Slice routing layers, M6 reserved | M1 to M6, a third of M6 | M2 to M6, 731 of 2,109 M6 tracks reserved (34.7%) | slice-r6 |
| Top routing and power layers | signals to M7, power on M8 and M9 | M2 to M7 for signals, M7 to M9 straps | top-p7 |
| SLVT share | at most 32% at each level | slice 1.7% (base) and 1.6% (final), routed | slice-r6 |
| Static IR drop | at most 3% per rail; the top holds 2%, the slice 1% | slice 1.49% (VDD), 1.35% (VSS) from its feed points, local to the reference SRAM; top: base 0.40% (VDD) and 0.34% (VSS), final 0.46% and 3.47% (VSS, at one clock buffer in the centre of the spine) | slice-r6, top-r6 |
| Coverage | 90% of lines and branches | 98.4% and 95.1% or more at both levels and revisions | coverage |
| Routing | no marker | 0 at both levels and revisions; the top's global route needed extra rounds to remove overflow | slice-r6, top-r6 |
| Sign-off | SIGNOFF PASS at both levels | slices: DRC, LVS and routing pass on both; slack, clocks, electrical and IR open; tops: LVS and routing pass on both, IR on the base; slack, electrical, clock slew and the final's IR open; DRC and levels not read | slice-r6, top-r6 |

## Status

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the integration notes, the reference model, the RTL of both revisions at full size, frozen at commit `663ebe7` (`doc/plan.rst`, RTL freeze), the testbench with its three goals met at both levels and both revisions, the mutant bars at both levels, coverage in CI, constraints for both modes, placement of both levels on the designed floorplan within the timing goal, scan chains stitched by placement with a shift simulation that also runs on routed netlists, a four-state reset simulation in Icarus, the slice's supply feed points for IR, both slice revisions routed with no marker and clean DRC and LVS, and both levels of both revisions routed to GDS in the same outlines and pins.

Open:

- The tops' sign-off (run `top-r6`): the deck (DRC) of the top had not ended when the session's time ran out. It checks the top's GDS in 532 windows, about one a minute on each core, so it needs about 40 minutes on 14 cores, and was stopped with the runs at 116 of 532 windows (final). The level check (`levels`) had not reported either; it cannot pass while the slices do not.
- The base top: setup -134 ps at SS (260 endpoints, a centre register into the enable of the broadcast stage's clock gate) and hold -51 ps at FF (636 endpoints, scan shift paths between the broadcast registers), 166 pins over the slew limit and one over its capacitance limit (the APB side's enable nets), clock slew 118 ps at TT (50 pins). LVS, routing and IR (0.40% and 0.34%) pass.
- The final top: setup -157 ps at SS (455 endpoints, broadcast data into the slices, whose final view asks for up to 383 ps of setup at `bc_data`) and hold -36 ps at FF (97 endpoints), 165 pins over the slew limit (worst 0.90 ns at an APB clock gate's enable), clock slew 131 ps at TT (48 pins), and 3.47% of IR drop on VSS at one clock buffer in the centre of the spine (VDD 0.46%, the base's VSS 0.34%), on an M1 VSS rail (y = 141.48 um) that reaches the straps through only two via stacks over 490 um in both revisions, and reads over 10 mV along that length once the final top's register-tree buffers sit on it. LVS and routing pass.
- The top's timing got worse with the spread placement of `top-r6` (base -134 ps against -101 ps in `top-r5`) while its routing got clean: the global router needed extra rounds, the register tree's leaves routed up to 185 ps late, and the centre's control registers lie further from the clock gates they enable (`runs/top-first-signoff.rst`).
- The final slice's routed timing: -511 ps setup and -111 ps hold, with port skew 194 ps and clock slew 280 ps. Clock and data nets across the memory rows were buffered on placement parasitics and route far slower; the read_bank registers sit behind the tree builder's delay chain (`runs/slice-first-signoff.rst`, third pass).
- The base slice misses by a little: setup -38 ps, hold -0.4 ps, port skew 54 ps, clock slew 71 ps, 425 pins over the slew limit. There is no repair after routing in the chain: the ECO stage (`flow/eco.tcl`) now times on the extracted parasitics, repairs and routes again in full; on the base slice it read +10.0 ps setup after repair and -16.0 ps at global route, but its detailed route has not yet ended in a session (`runs/top-first-signoff.rst`, run `slice-e1`), so `FINAL_SOURCE` stays at the routed database.
- Flat timing fails on both revisions: setup -157 ps (base) in paths between the levels and -510 ps (final) inside the final slice, hold -51 ps at FF (base), and the slice copies' means spread 54.7 ps at FF, from the column balance chains of the spine.
- The slice's IR drop of 1.49% against 1%: 10.4 mV at the reference SRAM, which the grid feeds only from the M7 strap crossings; a denser memory grid over the two small SRAMs is the planned remedy.
- The multicycle paths on the top's scan ports in `func` (`constraints/rwe_top.func.sdc`) rest on the argument in `doc/constraints.rst`; no formal proof or testbench assertion covers them yet.

Known weaknesses:

- Global-route timing estimates of the same slice database differed between sessions (-657 ps and -357 ps of setup for `slice-c8a`), so the tree trials in `runs/slice-clock-tree.rst` compare only within one session.
- The flow reads the constraints once the tree is built but before the timer has updated, so the reference pin that `at_mean_arrival` picks in the flow can lie off the mean (206 ps read for 335 ps on the slice). The views and sign-off read it after an update.
- Rows now stop 1.08 um from the slice's pin edges, which cost 213 um2 of rows; the final revision's plan reading is 46.6% against its 47% goal.
- The stage reports of routed blocks count fill cells in their utilization line; `make check-routed` reads the plan's figure without them. Its line "timing setup clean" is OpenSTA's `check_setup` on the constraints, not slack.
- The bench checks request slots only in the mixed windows of the `workload` case, and the `staging` case relies on the duration of a command at a `pclk` period of 2.5 ns to land its staging writes during it.
- The sequencer turns any unexpected status from a slice into code 9 (bucket full), which would hide a slice fault from software.
- Five mutants survive that no port sequence reaches: records past their header length, which no insert stores, and clock inversions on registers whose inputs do not change in that cycle.
- The scan shift simulation has no delays, so it checks connections, inversion and length but not shift timing. Its rule against ending a chain on a crossing's first stage sees crossings through buffers and inverters only. The top's `pclk` chain holds 86 flops against 335 on `clk`.
- The routed tops of `top-r6` were built with the constraints of commit `d2a414c`; commit `484b7e1` changed only how the scan sort finds a chain's source register, which gives the same chains in the flow. `make` at this commit builds the top again from its floorplan: the tree stages of that rebuild read the same figures, and its routing was not run to the end.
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
    make signoff                               # every level and revision to GDS, sign-off and own checks

The top places on views written from the slice's clock-tree stage (`views_cts/`) and builds its tree, routes and signs off on those of the routed slice (`views/`), which also record the slice's mean register arrival. `build/` is a link to a folder outside the checkout on the development machine; a fresh checkout creates it as a folder.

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
