# Springhare-RWE

Springhare-RWE is the encapsulation-template rewrite engine of a router ASIC, built in ASAP7 at 1.0 GHz. It serves eight 800G egress pipes: a pipe sends a 9-bit template ID, a 16-byte block of adjacency fields and a packet length, and seven core cycles later receives a 64-byte header built from the stored template with the fields spliced in. Templates are stored once however many adjacencies use them, found by a CRC-32 content hash, and managed by software through an APB slave.

The engine is eight hardened rewrite slices (`rwe_slice`, each with eight 256x128 replica SRAMs, a 128x64 bucket SRAM and a 64x28 reference SRAM) around a shared top (`rwe_top`). Two revisions come from one source tree: `base`, and `final`, which adds outer IPv4 total-length and checksum fill in the same outlines and pins.

![Routed base slice, run slice-r2](runs/images/rwe_slice-base-route.png)

## Targets

Figures come from the runs named beside them (records in `runs/`): `slice-r2`, `top-c1` and `top-r2` from the flow of commit `8779e60`, `slice-p8` and `slice-c7` from commit `97678ba`. Placement and clock-tree timing is at SS with OCV and uncertainty on placement parasitics; routed timing is sign-off's, on extracted parasitics. Both slice revisions are routed, streamed to GDS and through full sign-off runs (SIGNOFF OPEN, every failure in `signoff/pending`). The top has its clock tree and global route; its detailed route is blocked at the slice pins. Nothing is signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, routed slice, sign-off | 1.0 GHz, hold at SS and FF | base: setup -247 ps, hold -117 ps (SS) and -124 ps (FF); final: setup -732 ps, hold -198 ps and -209 ps | slice-r2 |
| Core clock, top after its clock tree | 1.0 GHz | setup 0.0 ps, hold +5.0 ps (placement parasitics) | top-c1 |
| Port register skew, routed slice | at most 50 ps from the mean | base 138 ps, final 208 ps, at the broadcast capture registers | slice-r2 |
| Clock slew at clock pins, routed slice | at most 60 ps at TT | base 176 ps, final 582 ps | slice-r2 |
| Slice insertion delay and skew, routed | recorded | mean register arrival 329 ps (SS), 250 ps (TT), 208 ps (FF) in the base slice, skew 161 ps; final 353 ps (SS), skew 249 ps | slice-r2 |
| Header rate, sustained | 100% | 100% | bench, both revisions |
| Latency, request to header | at most 7 cycles | 7 | bench, both revisions |
| Cycles lost per port operation | at most 1.0 | 1.0 | bench, both revisions |
| Slice utilization, plan reading | 47% final, about 44% base | 45.4% final, 42.6% base (routed) | slice-r2, `make check-routed` |
| Plain channels between slices | at most 12 um | 4.212 um | top-p7 |
| Scan chains | at most 400 flops each | slice 20 chains of at most 244 (base) and 252 (final); top 11 of 334 to 335 and one of 86 | slice-r2, top-p7 |
| Slice routing layers, M6 reserved | M1 to M6, a third of M6 | M2 to M6, 725 of 2,109 M6 tracks reserved | slice-r2 |
| Top routing and power layers | signals to M7, power on M8 and M9 | M2 to M7 for signals, M7 to M9 straps | top-p7 |
| SLVT share | at most 32% at each level | slice 1.6% (base) and 1.7% (final), routed | slice-r2 |
| Top registers at the slices' register arrival | within 50 ps (plan) | about 720 to 737 ps against 750 ps at SS, placement parasitics; flat timing not run yet | top-c1 |
| Static IR drop | at most 3% per rail, 1% inside the slice | slice 1.49% (VDD), 1.35% (VSS) from its feed points; top not run | slice-r2 |
| Coverage | 90% of lines and branches | 98.4% and 95.1% or more at both levels and revisions | coverage |
| Sign-off | SIGNOFF PASS at both levels | both slice revisions: full runs with slack, clocks, electrical and IR open (final also routing); top: `--early` only | slice-r2, CI |

## Status

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the integration notes, the reference model, the RTL of both revisions at full size, frozen at commit `663ebe7` (`doc/plan.rst`, RTL freeze), the testbench with its three goals met at both levels and both revisions, the mutant bars at both levels, coverage in CI, constraints for both modes, placement of both levels on the designed floorplan within the timing goal, scan chains stitched by placement with a shift simulation that now also runs on routed netlists, a four-state reset simulation in Icarus, the slice's supply feed points for IR, a balanced slice clock tree on placement parasitics with each SRAM on its own driver, and both slice revisions routed to GDS in the same outline and pins.

Open:

- The routed slices miss timing. The broadcast capture branch's clock, whose level-1 net carries 64 fF on one buffer, comes 96 ps later extracted than estimated, so port skew, hold at the inner-edge inputs and setup from those registers fail (`runs/slice-clock-tree.rst`, each failure in `signoff/pending`). The final revision is worse: hold buffers that legalization moved up to 60 um break slew and capacitance, and two M3 spacing markers remain at the inner edge.
- The ECO stage (`flow/eco.tcl`) repaired the routed base slice to +0.95 ps setup and -11.7 ps hold, but its incremental global route had not ended after 20 minutes on 3,130 nets, so it is left out of the chain to the final database (`make FINAL_SOURCE=6_1_eco final` takes it in).
- The slice's IR drop of 1.49% against 1%.
- The top is not routed. Its global route ends without overflow at a 15% reserve, but the detailed router found no access point on the slice pins (DRT-0073): they were 0.24 um long with the slice's M2 and M4 metal right beside them. The slice floorplan now makes its pins 0.45 um long and keeps a band of that depth free of the neighbouring layers, and the router's pin access on a top built on such a slice gets past every slice pin (`runs/top-clock-tree.rst`, runs `slice-p8` and `slice-c7`). The slice runs `slice-r2` came from the floorplan before that change; neither level has been routed with it yet. The top's GDS, full sign-off run and IR, the flat timing run (`make flat-timing`, written and tested on a two-copy top), and the final revision's top routing are not done.
- The top's registers and the slices reach the same arrival through separate paths of about 750 ps each, so sign-off's 5% derates apply to most of it on every path between the levels (`runs/top-clock-tree.rst`).

Known weaknesses:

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
