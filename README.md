# Springhare-RWE

Springhare-RWE is the encapsulation-template rewrite engine of a router ASIC, built in ASAP7 at 1.0 GHz. It serves eight 800G egress pipes: a pipe sends a 9-bit template ID, a 16-byte block of adjacency fields and a packet length, and seven core cycles later receives a 64-byte header built from the stored template with the fields spliced in. Templates are stored once however many adjacencies use them, found by a CRC-32 content hash, and managed by software through an APB slave.

The engine is eight hardened rewrite slices (`rwe_slice`, each with eight 256x128 replica SRAMs, a 128x64 bucket SRAM and a 64x28 reference SRAM) around a shared top (`rwe_top`). Two revisions come from one source tree: `base`, and `final`, which adds outer IPv4 total-length and checksum fill in the same outlines and pins.

![Routed final slice, run slice-r12](runs/images/rwe_slice-final-route.png)

## Targets

Nothing is signed off. Both slices were built from synthesis in run `slice-r12` (record `runs/slice-r12.rst`): placement and tree with the flow of commit `bee9ae9`, routing with the 10% repair gate of commit `dafc842`, and the threshold swaps with the unit fix of commit `71657f6`. Both tops were built on them from the RTL of commit `b534e00`: placement and trees in `top-p10` (record `runs/top-p10.rst`), the final top's routing in `top-r11` (flow of commit `850fa65`, record `runs/top-r11.rst`), and the base top's routing and both tops' threshold swaps and final stages in `top-r12` (flow of commit `5418617`, record `runs/top-r12.rst`). These are the frozen design, which `make` rebuilds. The tops that this revision delivers are those of the ECO `top-e13` (record `runs/top-e13.rst`, commit `0585e13`): the frozen tops' final databases with the APB slave's mend of `eco/apb_response.patch` (design review DR-30 and DR-31), 33 cells added and 10 removed in each, every other cell where it was placed, and all wires as routed but those of the 372 (final) and 381 (base) nets that the ECO touched or that run beside its new cells. The figures come from the sign-off runs `slice-base-r13`, `slice-final-r12b`, `ecotop-base-r13` and `ecotop-final-r13` (every check but DRC) with their DRC runs, on extracted parasitics. Flat timing was not run again on the tops after the ECO; its figures are the frozen tops' (`top-r12`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, routed slice, sign-off | 1.0 GHz, hold at SS and FF | base: setup -3.4 ps at SS (1 endpoint, `rst_n` to a clock gate's enable), hold -14.0 ps at FF (29 endpoints, `req_tid` into a replica SRAM's address); final: setup passes at SS, hold -16.6 ps at FF (13 endpoints, scan inputs into broadcast capture registers), TT passes. Setup at SS and hold at FF on memory paths are estimates on the SRAMs' typical view with a 10% derate (`doc/constraints.rst`) | slice-r12 (sign-off slice-base-r12, slice-final-r12) |
| Core clock, routed top | 1.0 GHz | final: setup passes at SS (+5.5 ps); hold -39.2 ps at FF (108 endpoints), -24.5 ps at TT and -12.0 ps at SS (egress `req_valid` inputs into the slices); base: setup -15.5 ps at SS (4 endpoints, egress `req_valid` into `u_slice7`), hold -29.6 ps at FF (272 endpoints, slice outputs into the top's gather registers, and egress `req_valid` inputs), -13.3 ps at TT and -8.2 ps at SS (scan links) | top-e13 (sign-off ecotop-final-r13, ecotop-base-r13) |
| Core clock, flat across both levels | 1.0 GHz | final: setup -86.4 ps at SS (952 endpoints, egress `req_fields` inputs into the slices' request registers), hold -20.8 ps at FF (50 endpoints, egress `req_valid` inputs) and -7.2 ps at SS (a scan link); base: setup -60.5 ps at SS (313 endpoints, broadcast data into the slices' capture registers), hold -46.2 ps at FF (558 endpoints, slice outputs into the top's gather registers) and -8.2 ps at SS | top-r12, before the ECO; `flow/flat_report.py` (the script of `make flat-timing`, two sessions at a time) |
| Port register skew, routed slice | at most 50 ps from the mean | base passes; final 65.5 ps at SS (7 of 1,384 registers over, broadcast capture registers; it passed in `slice-s2`) | slice-r12 |
| Clock slew at clock pins, routed slice | at most 60 ps at TT | base 147.9 ps (34 of 4,878 pins over); final 105.3 ps (24 of 5,035 pins over) | slice-r12 |
| Slice insertion delay, routed | recorded | mean register arrival 312.7 ps (SS), 243.8 ps (TT) and 206.9 ps (FF) in the base slice, 317.5 ps (SS), 247.4 ps (TT) and 209.8 ps (FF) in the final, from the timing views | slice-r12 |
| Top registers at the slices' register arrival | within 50 ps (plan) | final: 1,609 top registers more than 50 ps from the slices' mean at SS, the top's mean 50.5 ps ahead of the slices' (the chain's lag), worst -85.8 ps; slice copies' means spread 44.5 ps at FF; base: 12 over 50 ps at SS (latest +61.3 ps), the top's mean 4.4 ps ahead of the slices', spread 51.8 ps at FF | top-r12, flat timing |
| Header rate, sustained | 100% | 100% | bench, both revisions |
| Latency, request to header | at most 7 cycles | 7 | bench, both revisions |
| Cycles lost per port operation | at most 1.0 | 1.0 | bench, both revisions |
| Slice utilization, plan reading | 47% final, about 44% base | 46.2% final, 43.7% base (routed) | slice-r12, `make check-routed` |
| Plain channels between slices | at most 12 um | 4.212 um | top-p7 |
| Scan chains | at most 400 flops each | slice 20 chains of at most 244 (base) and 252 (final); top, routed: 12 chains of at most 315 (3,776 flops) in both revisions, all shift before and after the ECO | slice-r12, top-r12, top-e13 (`make eco-checks`) |
| Slice routing layers, M6 reserved | M1 to M6, a third of M6 | M2 to M6, 731 of 2,109 M6 tracks reserved (34.7%), every band open in both abstracts (`make reserved-bands`) | slice-r12 |
| Top routing and power layers | signals to M7, power on M8 and M9 | M2 to M7 for signals, M7 to M9 straps | top-p7 |
| SLVT share | at most 32% at each level | slice 3.5% (base) and 2.3% (final), routed; top after the ECO 13.9% (base, 4,867 of 34,916 cells) and 6.2% (final, 2,164 of 35,105), routed and swapped | slice-r12, top-e13 |
| Static IR drop | at most 3% per rail; the top holds 2%, the slice 1% | slice: base 0.89% (VDD) and 0.81% (VSS); final 0.89% (VDD) and 0.81% (VSS); top after the ECO, each with every slice's power from its own run: final 1.91% (VDD) and 1.85% (VSS), base 1.89% (VDD) and 1.83% (VSS) | slice-r12, slice-base-r13, top-e13 |
| Coverage | 90% of lines and branches | passes at both levels and revisions | slice-r12 sign-off, CI |
| Routing | no marker | 0 on both slices and both tops, before and after the ECO; sign-off's routing check passes | slice-r12, top-r11, top-r12, top-e13 |
| Sign-off | SIGNOFF PASS at both levels | base slice (`slice-base-r13`, on the slice GDS that the base top streams): SIGNOFF OPEN, 25 checks passed; slack, clock slew and slew open under their rows. Final slice (`slice-final-r12b`): SIGNOFF OPEN, 26 checks passed; slack, port skew, clock slew, slew and capacitance open under their rows. Tops after the ECO (`ecotop-final-r13`, `ecotop-base-r13`, every check but DRC): SIGNOFF PARTIAL, 25 checks passed each, the frozen check and the ECO's targets among them; slack, clock slew, slew and the level check open under their rows. DRC of the final top passes on the 532 windows that the deck samples (ecotop-final-r13-drc, 8,457 s at 6 jobs); DRC of the base top passes on the 532 windows that the deck samples (ecotop-base-r13-drc, 7,056 s at 8 jobs) | slice-r12, slice-base-r13, top-e13 |

## Signed off and open

No level is signed off. Each open check stands in `signoff/pending` with its figure and cause.

- The base slice (`slice-r12`): setup -3.4 ps at SS (one endpoint, after 521 threshold swaps took it from -116.6 ps), hold -14.0 ps at FF (29 endpoints), clock slew 147.9 ps at TT (34 pins) and 988 pins over the slew limit at SS (worst 0.537 ns at an inner-edge input buffer). Routing, DRC (on 56 of 280 windows), LVS, IR (0.89%), port skew, capacitance and the function checks pass. Its sign-off run read SIGNOFF FAIL on clocks and electrical only because the pending rows of port skew and capacitance no longer failed; those rows are removed. Run again as `slice-base-r13` on the slice GDS that the base top's final stage streamed again in `top-r12`, it reads the same figures and SIGNOFF OPEN (25 checks passed). Its global-route estimate missed setup by -106.5 ps. With the routing stage's repair, legalizing the repaired cells moved cells up to 70 um out of the full pair channels and the estimate read -590.4 ps after a 50-minute incremental global route, so the stage now leaves its repair out beyond 10% of the period and the base slice goes to detailed routing unrepaired.
- The final slice (`slice-r12`, sign-off run again as `slice-final-r12b` on the GDS that the top streams, with the same figures): hold -16.6 ps at FF (13 endpoints), port skew 65.5 ps at SS (7 of 1,384 port registers, broadcast capture registers on leaves 65 ps after the mean, where `slice-s2` passed), clock slew 105.3 ps at TT (24 pins), 768 pins over the slew limit at SS (worst 0.552 ns at an inner-edge input buffer) and 2 over the capacitance limit (25.4 fF against 23.0 fF at hold buffers). Setup passes after 90 threshold swaps (+9.5 ps in the flow's extraction). Routing, DRC (on 56 of 280 windows), LVS, IR (0.89%) and the function checks pass. Its sign-off run read SIGNOFF FAIL on clocks because the port skew miss had no pending row; the row is added.
- Both slices' slew and hold misses sit at the broadcast inputs, whose input and hold buffers drive routed wire into the pair channels. The ECO stage, which is to repair them on the routed block, is not on the path: routing only its touched nets stopped on pins without access points (`slice-e9`, `slice-e10`), routing its repaired block again in full lost hold (`slice-e11`), and routing it on the routing stage's guides lost setup through the repair's hold buffers (`slice-e12`); a second round that sizes hold buffers on the routed wire is not written yet.
- The SRAMs have a typical view only. The kit's own cells slow by 1.47 to 1.57 from TT to SS, so a memory built from them would read in about 0.34 ns at SS against the 0.24 ns that the constraints time with their 10% derate (`doc/constraints.rst`). The slices' setup at SS and hold at FF on memory paths are estimates on that model, and the derate that the kit implies is not met.
- The tops after the ECO (`top-e13`, record `runs/top-e13.rst`): the frozen routed tops of `top-r12` with the APB slave's mend (design review DR-30 and DR-31). `flow/feco_cones.py` found three registers whose next state changed (`port_ready`, `port_error`, `command_open`) among 3,789, and 345 cones that synthesis had only mapped differently; the ECO stage added their 33 cone cells within 26 um of the west edge, removed the 10 gates of the old cones, and routed the 65 (final) and 64 (base) touched nets and the 307 and 317 nets beside the new cells around the held wires of all others, with no marker. Sign-off's frozen check passes on both (no start cell moved or resized, the clock tree, pins and outline unchanged, 34 cells added, 11 removed, 270 and 276 nets routed again, within the ECO's own targets), as do equivalence to the patched netlist, the RTL check on the patched RTL, the bench with the new cases, coverage, mutants and gate-level simulation. The tops' timing, slew and clock slew are the frozen tops' to within the nets that the ECO routed again.
- The final top after the ECO (`ecotop-final-r13`, every check but DRC): setup passes at SS (+5.5 ps); hold -39.2 ps at FF (108 endpoints, the egress `req_valid` inputs into the slices), -24.5 ps at TT and -12.0 ps at SS; 593 slew pins at SS (worst 0.265 ns); clock slew 94.5 ps at TT (58 pins); IR 1.91% (VDD) and 1.85% (VSS) with each slice's power from its own run `slice-final-r12b`, whose verdict (OPEN) leaves the level check open. SIGNOFF PARTIAL with 25 checks passed and slack (hold), clocks, electrical and levels open under their rows. DRC passes on the 532 windows that the deck samples (ecotop-final-r13-drc, 8,457 s at 6 jobs). The balance chain sets the slices' registers about 50 ps after the top's (`flow/rwe_top/clock.tcl`), and the egress inputs' hold budgets count from the top's registers, so those inputs lose as much hold as the slices' clocks moved; the routing stage's hold repair stopped at its setup margin, and no hold repair runs after detailed routing at the top. Flat timing of the frozen final top reads -86.4 ps of setup at SS (egress `req_fields` inputs into the slices' request registers), -20.8 ps of hold at FF and -7.2 ps at SS (a scan link).
- The base top after the ECO (`ecotop-base-r13`, every check but DRC): setup -15.5 ps at SS (4 endpoints, `eg7_req_valid` into `u_slice7`), hold -29.6 ps at FF (272 endpoints, slice outputs such as `u_slice4/gt_tid[7]` into the top's `quarter_gt_tid` registers, and egress `req_valid` inputs), -13.3 ps at TT (21) and -8.2 ps at SS (4, scan links such as `bc_east_valid` to the scan input of `bc_east_tid[6]`); 787 slew pins at SS, worst 0.694 ns at the scan enable of the clock gate `clone_1_u_apb_core.u_held_gate.u_icg`; clock slew 140.3 ps at TT (23 pins). IR reads 1.89% (VDD) and 1.83% (VSS) with each slice's power: the base slice's own run `slice-base-r13` now judges the slice GDS that the top streams, and its verdict (OPEN) leaves the level check open. SIGNOFF PARTIAL with 25 checks passed and slack, clocks, electrical and levels open under their rows. DRC passes on the 532 windows that the deck samples (ecotop-base-r13-drc, 7,056 s at 8 jobs). The frozen base top's global-route estimate missed setup by 143.5 ps (`top-p10`), beyond the routing stage's 10% repair bar, so it was routed with no repair of setup, hold or slew, and the threshold swaps on the routed database took setup from -133.8 to -15.3 ps in the flow's extraction (3,724 cells to SLVT). Flat timing of the frozen base top reads -60.5 ps of setup at SS (broadcast data into the slices' capture registers), -46.2 ps of hold at FF (558 endpoints) and -8.2 ps at SS; the top's registers lie 4.4 ps ahead of the slices' mean at SS (12 registers beyond 50 ps), since its register tree grew on routed wire by about as much as the chain's lag.
- The frozen tops (`top-r12`, sign-off `top-final-r12` and `top-base-r12`, every check but DRC) read the same timing, slew and clock slew; their records stand in `runs/top-r12.rst`. The frozen final top's DRC passed on its 532 sampled windows (`top-final-r12-drc`); the frozen base top's DRC run did not finish, and the base top's DRC result is that of the top after the ECO.
- The outline and pin check passes on both revisions at both levels (`make outline-pins`: the slices' abstracts and DEFs alike in size and 1,370 pins, the tops' DEFs alike in die area and 5,967 pins) and fails on a slice abstract with one pin moved (`make outline-pins-fault`).
- The hand-off abstracts of both levels leave the reserved M6 bands open (`flow/bands.tcl`): `make reserved-bands` passes on the slices' hand-off and view abstracts (25 bands) and on both tops' hand-off abstracts (50 bands from x = 0 to 826.956 um), and fails on a copy with a band closed.
- The top's scan-input and scan-output proofs pass on both routed and swapped tops of `top-r12`, and fail on their faulty copies; the scan shift simulation shifts all 12 chains of both and fails on a broken chain. `make slice-views`, which `make scan-inputs` runs first, passes on all three corners of both slices' views: the pairing accepts an input capacitance between the sums of the rise and fall figures of its loads, since the views take the rise figure for `scan_en` and the larger one for every other input.
- The sequencer's code 14 (slice fault) is in the RTL, passes the bench at both levels, and is in both routed tops of `top-r12`.
- A full `make signoff` from a clean checkout has not been run, and it cannot meet the six-hour bound: the slices' routing stages took 2.1 hours (base) and 2.5 hours (final) in `slice-r12` at 7 threads, and the tops' 2.5 hours (final, `top-r11`) and 3.4 hours (base, `top-r12`) at 14 threads. Release 1.0 is not made, since closure has not ended.

Known weaknesses:

- The frozen design's RTL (`rtl/`) still holds the APB slave faults of design review DR-30 and DR-31, since the ECO leaves it as it is; the mend lives in `eco/apb_response.patch`. Synthesis of `rtl/` alone gives the faulty slave, and the frozen configuration `signoff/rwe_top.toml` judges the frozen tops; only `make eco-tree` and the ECO configuration give the mended design.
- The ECO's search for changed registers simulates each cone pair on 8,192 random values: a cone that differs on fewer values would be kept unchanged. Sign-off's equivalence check of the result against the patched netlist, which passes on both tops, is the proof.
- The ECO routes its nets around the other nets' wires held as routing obstructions, which the router treats as blockages rather than as wires of given nets; sign-off's routing check (0 violations, 0 shorts, 0 opens) and DRC are what judge the result. Flat timing, the scan-input and scan-output proofs and the outline and pin check were not run again on the tops after the ECO; sign-off's frozen check finds their ports, pins and outline unchanged against the frozen tops, which pass the outline and pin check. `make eco-checks` (flow targets and the scan shift of all 12 chains, with its broken-chain case) passes on both, and `make eco-handoff` wrote their hand-off views, whose abstracts leave all 50 reserved bands open.
- The routing stage's repair is gated at 100 ps of setup, 10% of the period, set between the blocks where it gained (-34.4 ps final slice, -94.3 ps base top of `top-r8`, -69.9 ps and -78.0 ps for the tops of `top-r10`, -85.8 ps final top of `top-r11`) and those where it lost (-106.5 ps and -197.9 ps base slice, -531.7 ps final slice of `slice-r7`). Beyond the bar the stage leaves out slew and hold repair as well as setup: the base top of `top-r12` went to detailed routing unrepaired, and its slew (789 pins, 0.703 ns at a clock gate's scan enable) and hold at FF are the result.
- The top's balance chain sets the slices' registers about 50 ps after the top's on placement parasitics (`flow/rwe_top/clock.tcl`, `runs/top-p10.rst`). On the routed final top the top's registers stay 50.5 ps ahead of the slices' mean at SS (1,609 of them by more than 50 ps, against the plan's 50 ps), and the egress inputs' hold at FF lost about as much; on the routed base top the top's register tree grew on routed wire by about as much as the lag, and its registers lie 4.4 ps ahead. The same chain thus gives the two revisions different alignments; whether it stays is open.
- The threshold swaps act on setup alone: they took a hold buffer of the final slice to SLVT on its worst hold path, and two clock gates of the final top to SLVT. They guard hold only at the swapped cell's output, on the top's view of the slices: flat timing of the swapped final top reads a scan link at -7.2 ps of hold at SS that the top's sign-off reads too.
- The GDS stream carries its writing time in its header, so a stream written again from the same database differs from the file that a slice's sign-off judged, and the top's level check and its IR then cannot link that slice's run. The top's final stage makes the slice's stream again whenever the slice's final database is newer than it: the final top's stream of `top-r11` and the base top's of `top-r12` did so, and each slice was signed off again on the file that its top streams (`slice-final-r12b`, `slice-base-r13`).
- Sign-off's deck runs on a sample of windows (56 of the final slice's 280 windows, 532 of a top's 2,656), so a clean DRC covers that sample only.
- Global-route timing estimates of the same slice database differed between sessions (-657 ps and -357 ps of setup for `slice-c8a`), so the tree trials in `runs/slice-clock-tree.rst` compare only within one session.
- The stage reports of routed blocks count fill cells in their utilization line; `make check-routed` reads the plan's figure without them. Its line "timing setup clean" is OpenSTA's `check_setup` on the constraints, not slack.
- At the specified `pclk` of 10 ns, the `staging` case lands its accesses during a command only by cutting the `CMD` write with an APB reset; the plain sequence meets the command only at the 2.5 ns of `staging_fast`.
- The `fault` test (`make fault-sim`) forces a slice's status for an insert and a release and checks code 14; it runs outside the sign-off bench, so sign-off's coverage of the base top lists the three code-14 branches as missed, and no mutant check has run on them.
- The slice's mutant check leaves four survivors, each shown unreachable from the ports in `tests/mutants/survivors.rst`, two of them by a script of their own. Two of those reasons rest on records with a zero tail past the header length, which holds for every ID written since power-up; an ID never written, or an insert before software first writes byte 60 of the staging buffer, can hold power-up contents.
- The scan shift simulation has no delays, so it checks connections, inversion and length but not shift timing. The top's `pclk` chain holds 91 flops against 335 on `clk` (placed, `top-p9`).
- The four-state reset simulation (`make reset-sim`, and `make reset-sim-eco` on the ECO's patched sources) drives the egress inputs low and checks only the ports, not the slices' internal controls. Its release figures (`eg<k>_req_ready` first high at the fourth `clk` edge after `rst_n` rises, an access with its setup edge at the third `pclk` edge failing and one at the fourth served) are those of synchronizers that take a release at the first edge after it, which a simulation without delays always does; it cannot show a synchronizer's metastability or a release taken an edge late. A fault in the power-up synchronizer (`u_power_sync`) alone changes none of the test's other figures; the test drives for it an APB reset that no `pclk` edge sees within a core reset with a command open, after which `STATUS.abandoned` must read clear.
- The APB slave's reset argument (design review DR-25) takes the APB inputs as timed to `pclk`, as the constraints state. A master whose `apb_psel` falls asynchronously with `presetn` at a setup edge puts the reset's assertion on `launch` through that port, which no register of the slave excludes.
- The APB crossing has a window that no synchronizer can close: an access that the core has answered when `rst_n` falls within the last `pclk` cycle before `apb_pready` rises completes OKAY, and after such a `STATUS` write `core_reset` reads set again. The interface states it. The race that an APB reset near a setup edge could start is ruled out by argument (design review DR-25), since a simulation without delays cannot show it.
- `rtl/common/rwe_sync.sv` is no longer instantiated since the APB slave's mend. It stays until the slices are next synthesized, because removing it changes their synthesis inputs; the comment "(the synchronizers)" in `flow/scan_stitch.tcl` stays loose for the same reason.
- The placement and tree of `slice-c12` were chosen on the base slice; on the final slice they cost port skew (65.5 ps) and some hold and slew against `slice-s2`.
- Flat timing in shift mode sets the clock gates' test enable to 0 where the constraints hold it at 1, because OpenSTA passes no clock edge through a gate whose enable is held high.

## Use

The test command, which CI runs:

    make ci

It checks the locked limits, runs the model and unit tests (the four-state reset simulation with its fault cases among them), applies the ECO's patches to a copy of the sources (`make eco-tree`) and runs the reset simulation on them, runs `signoff run --only lock,design,bench,mutants,coverage` for both levels and both revisions and for both tops after the ECO, places the base slice and holds it to the floorplan, scan and SLVT targets (`flow/check.tcl`, which must also fail on a faulty copy), shifts through its scan chains (`tests/scan/run.sh`, which must also fail on a cut chain), and runs `signoff run --early` on the placed slice and on the top's netlist.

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
    make reset-sim                             # four-state reset simulation and its fault cases (part of make unit)
    make reset-sim-eco                         # the same on the ECO's patched sources, after make eco-tree
    make eco-tree                              # the ECO's patched sources, in build/eco/tree
    make LEVEL=rwe_top VARIANT=base eco-final  # the ECO on the frozen routed top, in build/rwe_top_eco-base/
    make LEVEL=rwe_top VARIANT=base eco-checks # flow targets and scan shift on the top after the ECO
    make LEVEL=rwe_top VARIANT=base eco-handoff  # hand-off views and band check of the top after the ECO
    make signoff                               # every level and revision to GDS, the ECO, sign-off and own checks

The slices' place, tree, routing and swap stages run at 7 threads and the tops' at 14 (`THREADS_rwe_slice`, `THREADS_rwe_top` in the Makefile); the stamps record the count, and results repeat only at it.

The ECO keeps the frozen design's RTL, bench and flow as they are, so that `make` rebuilds its databases. Its RTL and test changes are patches in `eco/`, applied in name order to the copy in `build/eco/tree`, where the frozen flow synthesizes the patched top. `flow/feco_cones.py` finds the registers whose next-state function changed (by random simulation of each cone of the two netlists), and `flow/feco.tcl`, `flow/feco_route.py`, `flow/feco_splice.py` and `flow/feco_fill.tcl` copy those cones into the frozen top's final database, route the touched nets around held wires, and fill the rows. `signoff/rwe_top_eco.toml` judges the result with the same limits, a `[frozen]` table and the ECO's own targets. The ECO's databases are rebuilt by `make` at commit `a39dc60` from the frozen tops of `top-r12`.

`make signoff` also writes the hand-off views of each level and revision and runs the band check on them, and the outline and pin check, each with its fault case, and fails if any of them fails. `FINAL_SOURCE` names the stage that becomes `6_final` (`6_route`, `6_1_eco` or `6_2_swap`; both levels take `6_2_swap`, the threshold swaps on the routed database), and `SWAP_SOURCE` the input of the threshold swaps. The top places on views written from the slice's clock-tree stage (`views_cts/`) and builds its tree, routes and signs off on those of the routed slice (`views/`). `build/` is a link to a folder outside the checkout on the development machine; a fresh checkout creates it as a folder.

## Tools

The machine's installed tools are used in place: `signoff`, the project's sign-off command (only its SIGNOFF PASS counts as signed off); OpenROAD with its ASAP7 platform; OpenSTA (`sta`) for flat timing; Yosys with `read_slang`; Verilator; Icarus Verilog; KLayout with its Python module; Python 3. `.ci/run` installs the Debian packages that the scripts use.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | `common` (package, revision flag, clock gate and synchronizer wrappers), `mem` (SRAM wrappers), `slice`, `top` |
| `tb/`, `tests/` | top-level testbench and SRAM models, generated case files, unit, scan, reset, formal and flat-timing tests |
| `model/` | reference model, case generator and model tests |
| `constraints/` | SDC by level, mode and interface |
| `flow/` | synthesis, scan swap, floorplan, power grid, placement, tree, routing, timing ECO, threshold swaps, functional ECO, views and checks, with a setup, floorplan and targets file per level |
| `signoff/` | sign-off configurations, the specification's limits and the pending items |
| `designs/` | design descriptions for sign-off, written by `designs/generate.py` |
| `eco/` | patches of the ECO on the frozen design (RTL, bench and cases) |
| `doc/` | plan, interface, constraints, integration guide, design review |
| `runs/` | run table, run records, report excerpts and layout pictures |
