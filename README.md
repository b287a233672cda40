# Springhare-RWE

Springhare-RWE is the encapsulation-template rewrite engine of a router ASIC, built in ASAP7 at 1.0 GHz. It serves eight 800G egress pipes: a pipe sends a 9-bit template ID, a 16-byte block of adjacency fields and a packet length, and seven core cycles later receives a 64-byte header built from the stored template with the fields spliced in. Templates are stored once however many adjacencies use them, found by a CRC-32 content hash, and managed by software through an APB slave.

The engine is eight hardened rewrite slices (`rwe_slice`, each with eight 256x128 replica SRAMs, a 128x64 bucket SRAM and a 64x28 reference SRAM) around a shared top (`rwe_top`). Two revisions come from one source tree: `base`, and `final`, which adds outer IPv4 total-length and checksum fill in the same outlines and pins.

![Placed top level of the base revision, run top-p6](runs/images/rwe_top-base-place.png)

## Targets

Figures come from commit `b39809c` and the runs named beside them (records in `runs/`). Placement timing is at SS with OCV and uncertainty and ideal clocks. The base slice is routed, streamed to GDS and through a full sign-off run with open failures; nothing is signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, placed | 1.0 GHz | slice WNS 0.0 ps in both revisions; top WNS 0.0 ps (base) | slice-p5, slice-p6, top-p6 |
| Core clock, routed base slice, extracted | 1.0 GHz, hold at SS and FF | setup -231 ps, hold -163 ps (SS) and -116 ps (FF), port skew 82 ps | slice-r1 |
| Header rate, sustained | 100% | 100% | bench, both revisions |
| Latency, request to header | at most 7 cycles | 7 | bench, both revisions |
| Cycles lost per port operation | at most 1.0 | 1.0 | bench, both revisions |
| Slice utilization, plan reading | 47% final, about 44% base | 43.3% final, 40.7% base (placed) | slice-p5, slice-p6 |
| Plain channels between slices | at most 12 um | 4.212 um | top-p6 |
| Scan chains | at most 400 flops each | slice 20 chains of 243 to 244 (base); top 11 of 334 to 335 and one of 86 | slice-p6, top-p6 |
| Slice routing layers, M6 reserved | M1 to M6, a third of M6 | M2 to M6, 725 of 2,109 M6 tracks reserved | slice-p5 |
| Top routing and power layers | signals to M7, power on M8 and M9 | M2 to M7 for signals, M7 to M9 straps | top-p6 |
| SLVT share | at most 32% at each level | 0% (RVT only) | slice-p6, top-p6 |
| Static IR drop | at most 3% per rail, 1% inside the slice | slice 1.49% (VDD), 1.35% (VSS) from its feed points; top not run | slice-r1 |
| Coverage | 90% of lines and branches | 98.4% and 95.1% or more at both levels and revisions | coverage |
| Sign-off | SIGNOFF PASS at both levels | base slice: full run, 24 checks pass, slack, clocks, electrical and ir open; top: `--early` only | slice-r1, CI |

## Status

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the integration notes, the reference model, the RTL of both revisions at full size, the testbench with its three goals met at both levels and both revisions, the mutant bars at both levels, constraints for both modes, placement of both levels on the designed floorplan within the timing goal, scan chains stitched by placement with a shift simulation (`make scan-shift`), a four-state reset simulation in Icarus (`make reset-sim`, in CI), and the slice's supply feed points for IR.

Open: the slice clock tree, which leaves the gated branches 300 to 400 ps behind the free-running registers and SRAMs, so hold is far off and hold repair cannot place its buffers (`runs/slice-clock-tree.rst`), and with it the slice's setup, hold, clock and slew failures in its first full sign-off run, and its IR drop of 1.49% against 1% (`runs/slice-first-signoff.rst`, each in `signoff/pending`); the final revision and the top through clock tree, routing, GDS and sign-off; flat timing; IR drop; RTL freeze. The base revision's slice utilization reads under the specification's figure of about 44% (`runs/slice-outline.rst`). The top has 10,649 cells after synthesis against the plan's estimate of 12,000, and the slice 24,600 (base) and 26,292 (final) against about 26,000.

Known weaknesses:

- The bench checks request slots only in the mixed windows of the `workload` case, and the `staging` case relies on the duration of a command at a `pclk` period of 2.5 ns to land its staging writes during it.
- The sequencer turns any unexpected status from a slice into code 9 (bucket full), which would hide a slice fault from software.
- Five mutants survive that no port sequence reaches: records past their header length, which no insert stores, and clock inversions on registers whose inputs do not change in that cycle.
- The scan shift simulation has no delays, so it checks connections, inversion and length but not shift timing, and it reads the placed netlist, not the routed one. Its rule against ending a chain on a crossing's first stage sees crossings through buffers and inverters only. The top's `pclk` chain holds 86 flops against 335 on `clk`.
- The four-state reset simulation checks the top's control outputs with all data inputs low, and only the ports, not the slices' internal controls.

## Use

The test command, which CI runs:

    make ci

It checks the locked limits, runs the model and unit tests, runs `signoff run --only lock,design,bench,mutants` for both levels and both revisions, places the base slice and holds it to the floorplan and scan targets (`flow/check.tcl`, which must also fail on a faulty copy), shifts through its scan chains (`tests/scan/run.sh`, which must also fail on a cut chain), and runs `signoff run --early` on the placed slice and on the top's netlist. It took 16 minutes on the development machine.

Flow stages, each saved in `build/LEVEL-VARIANT/` and rerun when the content of its inputs changes:

    make LEVEL=rwe_slice VARIANT=final synth | floorplan | pdn | place | cts | route | final
    make LEVEL=rwe_slice VARIANT=final congestion | views | check-flow | scan-shift
    make LEVEL=rwe_slice feed-points           # the slice's IR sources for sign-off
    make LEVEL=rwe_top VARIANT=base place      # builds the slice views first

`build/` is a link to a folder outside the checkout on the development machine; a fresh checkout creates it as a folder.

## Tools

The machine's installed tools are used in place: `signoff`, the project's sign-off command (only its SIGNOFF PASS counts as signed off); OpenROAD with its ASAP7 platform; Yosys with `read_slang`; Verilator; KLayout with its Python module; Python 3. `.ci/run` installs the Debian packages that the scripts use.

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
