# Springhare-RWE

Springhare-RWE is the encapsulation-template rewrite engine of a router ASIC, built in ASAP7 at 1.0 GHz. It serves eight 800G egress pipes: a pipe sends a 9-bit template ID, a 16-byte block of adjacency fields and a packet length, and seven core cycles later receives a 64-byte header built from the stored template with the fields spliced in. Templates are stored once however many adjacencies use them, found by a CRC-32 content hash, and managed by software through an APB slave.

The engine is eight hardened rewrite slices (`rwe_slice`, each with eight 256x128 replica SRAMs, a 128x64 bucket SRAM and a 64x28 reference SRAM) around a shared top (`rwe_top`). Two revisions come from one source tree: `base`, and `final`, which adds outer IPv4 total-length and checksum fill in the same outlines and pins.

![Routed base slice, run slice-r5](runs/images/rwe_slice-base-route.png)

## Targets

Figures come from the runs named beside them (records in `runs/`): `slice-r5`, `top-c2` and `top-r3` from the flow of commit `64be7b5`, `top-p7` from commit `8779e60`. Placement and clock-tree timing is at SS with OCV and uncertainty on placement parasitics; routed slice timing is sign-off's, on extracted parasitics. Both slice revisions are routed with the 0.45 um pins, streamed to GDS and through full sign-off runs (SIGNOFF FAIL, every failure in `signoff/pending`). The top of both revisions has its clock tree and global route; its detailed route passes pin access and was stopped in its second round. Nothing is signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, routed slice, sign-off | 1.0 GHz, hold at SS and FF | base: setup -63 ps (12 endpoints), hold met at SS, -8 ps at FF; final: setup -55 ps (23 endpoints), hold -11 ps (SS) and -16 ps (FF) | slice-r5 |
| Core clock, top after its clock tree | 1.0 GHz | base: setup -4.8 ps, hold -67.7 ps at the egress inputs into the slices; final: -11.2 ps and -47.3 ps (placement parasitics); global route estimate base -103.7 ps and -74.9 ps | top-c2, top-r3 |
| Port register skew, routed slice | at most 50 ps from the mean | base 55 ps (9 of 1,380 registers over), final met | slice-r5 |
| Clock slew at clock pins, routed slice | at most 60 ps at TT | base 69 ps (19 pins over), final 122 ps (47 pins over) | slice-r5 |
| Slice insertion delay, routed | recorded | mean register arrival 292.1 ps (SS) and 190.0 ps (FF) in the base slice, 312.2 ps (SS) in the final, from the timing views | slice-r5 |
| Header rate, sustained | 100% | 100% | bench, both revisions |
| Latency, request to header | at most 7 cycles | 7 | bench, both revisions |
| Cycles lost per port operation | at most 1.0 | 1.0 | bench, both revisions |
| Slice utilization, plan reading | 47% final, about 44% base | 45.4% final, 43.0% base (routed) | slice-r5, `make check-routed` |
| Plain channels between slices | at most 12 um | 4.212 um | top-p7 |
| Scan chains | at most 400 flops each | slice 20 chains of at most 244 (base) and 252 (final); top 11 of 334 to 335 and one of 86 | slice-r5, top-p7 |
| Slice routing layers, M6 reserved | M1 to M6, a third of M6 | M2 to M6, 731 of 2,109 M6 tracks reserved (34.7%) | slice-r5 |
| Top routing and power layers | signals to M7, power on M8 and M9 | M2 to M7 for signals, M7 to M9 straps | top-p7 |
| SLVT share | at most 32% at each level | slice 1.5% (base) and 1.8% (final), routed | slice-r5 |
| Top registers at the slices' register arrival | within 50 ps (plan) | branch means 728.4 to 750.3 ps against 748.4 ps at SS in the base, placement parasitics; flat timing not run yet | top-c2 |
| Static IR drop | at most 3% per rail, 1% inside the slice | slice 1.49% (VDD), 1.35% (VSS) from its feed points; top not run | slice-r5 |
| Coverage | 90% of lines and branches | 98.4% and 95.1% or more at both levels and revisions | coverage |
| Sign-off | SIGNOFF PASS at both levels | both slice revisions: SIGNOFF FAIL on routing, DRC and LVS shorts at the pin bands, with slack, clocks, electrical and IR open; top: `--early` only | slice-r5, CI |

## Status

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the integration notes, the reference model, the RTL of both revisions at full size, frozen at commit `663ebe7` (`doc/plan.rst`, RTL freeze), the testbench with its three goals met at both levels and both revisions, the mutant bars at both levels, coverage in CI, constraints for both modes, placement of both levels on the designed floorplan within the timing goal, scan chains stitched by placement with a shift simulation that now also runs on routed netlists, a four-state reset simulation in Icarus, the slice's supply feed points for IR, a balanced slice clock tree on placement parasitics with each SRAM on its own driver, and both slice revisions routed to GDS in the same outline and pins.

Open:

- The top is not routed in detail. On the slice of `slice-r5` its tree (`top-c2`) reads -4.8 ps setup and -67.7 ps hold on the base, where hold repair stopped short of its margin at the egress inputs that run from a top port straight into a slice pin, and global routing at 15% ends without overflow on both revisions (`top-r3`). Its detailed router now reaches every slice pin (no DRT-0073) and ended its first round with about 14,000 markers after 23 minutes; it was stopped in the second round, as the whole route would not have ended within the session. The top's GDS, full sign-off run, IR and the flat timing run (`make flat-timing`, written and tested on a two-copy top) are not done.
- The routed slices miss timing by a little: setup -63 ps (base) and -55 ps (final) on read-select paths across the memory rows, hold -8 to -16 ps, 491 and 620 pins over the slew limit at the inner-edge inputs, clock slew 69 and 122 ps against 60, and port skew 55 ps on the base (`signoff/pending`). There is no repair after routing: a repair on global-route parasitics and the ECO stage (`flow/eco.tcl`) both stall in the incremental global route (`runs/slice-clock-tree.rst`), so the ECO stays out of the chain (`make FINAL_SOURCE=6_1_eco final` takes it in). The worst setup path starts at a `read_bank` register clocked 60 ps after the branch means, behind eleven delay buffers that the tree builder puts ahead of the register tree (`runs/slice-first-signoff.rst`).
- Detailed routing of the slice ends after ten rounds with 67 markers, all in the pin bands: north M5 pins and south M3 pins beside the grid's VSS shapes at the edges, and M6 wires against the band obstructions. Three of them are shorts to VSS, which sign-off's LVS also reports, and sign-off's DRC finds 19 markers at the north band. The pins must keep clear of the grid's edge shapes.
- The slice's IR drop of 1.49% against 1%.
- The top's registers and the slices reach the same arrival through separate paths of about 750 ps each, so sign-off's 5% derates apply to most of it on every path between the levels (`runs/top-clock-tree.rst`).

Known weaknesses:

- Global-route timing estimates of the same slice database differed between sessions (-657 ps and -357 ps of setup for `slice-c8a`), so the tree trials in `runs/slice-clock-tree.rst` compare only within one session.
- The flow reads the constraints once the tree is built but before the timer has updated, so the reference pin that `at_mean_arrival` picks in the flow can lie off the mean (206 ps read for 335 ps on the slice). The views and sign-off read it after an update.
- The stage reports of routed blocks count fill cells in their utilization line; `make check-routed` reads the plan's figure without them.
- The bench checks request slots only in the mixed windows of the `workload` case, and the `staging` case relies on the duration of a command at a `pclk` period of 2.5 ns to land its staging writes during it.
- The sequencer turns any unexpected status from a slice into code 9 (bucket full), which would hide a slice fault from software.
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
    make LEVEL=rwe_slice VARIANT=final congestion | views | check-flow | check-routed | scan-shift
    make LEVEL=rwe_slice feed-points           # the slice's IR sources for sign-off
    make LEVEL=rwe_top VARIANT=base final      # builds the slice and its views first
    make VARIANT=base flat-timing              # both levels flat, func and shift, SS and FF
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
