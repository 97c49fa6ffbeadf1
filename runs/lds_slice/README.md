# Bank slice run record

The slice at 6 lanes was built from synthesis to GDS and views by the slice flow
(`make -C flow/lds_slice all`), synthesis to scan stitching on four threads and
the clock tree onwards on eight. Two whole sign-off runs
(`signoff run signoff/lds_slice.toml`) were made of that layout: `slice_full` at
6e51fdb and `slice_full2` at e9fe132 with `--record`, which gave SIGNOFF PASS
and wrote the slice's figures to `runs/signoff.csv`. The slice RTL did not
change between them. The text files beside this one come from
`flow/lds_slice/record.py` over the stage logs and `slice_full2`, and the
pictures from `make -C flow/lds_slice images`.

| Stage | Time | Setup, slow | Hold, fast | Cells | Area |
|---|---|---|---|---|---|
| Placement (ideal clocks) | 387 s | +51.0 ps | | | 4,907 um2, 55% |
| Scan stitch | 109 s | | | 2 chains of 936 flops | |
| Clock tree and repair | 206 s | +18.5 ps | +14.3 ps | 16,331 | 5,032 um2, 57% |
| Global route and repair | 459 s | +33.1 ps | +15.0 ps | 16,523 | 5,046 um2, 57% |
| Detailed route | 1,415 s | | | 0 markers after 4 passes | |
| Final, extracted | 161 s | +31.6 ps | +12.4 ps | 16,523 | 5,046 um2, 57% |

Global routing had no overflow on M2 to M5 (M3 at 43.9%). The outline is
98.496 x 93.960 um with 52.8% utilization at the floorplan.

## Every pin on M3 (fc1e682 and bb91c27)

The top mirrors half B's slices about y, and no position of a mirrored slice
puts both its M3 and its M5 pins on the top's tracks, so the top's pin access
stopped on half B (DRT-0073). The slice was built again with all 952 pins on
M3, two tracks apart, and with the M5 obstruction of its abstract kept to a
1 um band along the bus edge. The run used eight threads.

| Stage | Time | Setup, slow | Hold, fast | Area |
|---|---|---|---|---|
| Placement | 257 s | | | 4,910 um2, 56% |
| Clock tree, repaired | 182 s | +4.5 ps | +14.2 ps | 5,035 um2 |
| Global route, repaired | 522 s | +18.4 ps | +15.1 ps | 5,050 um2 |
| Detailed route, 24 rounds | 2,993 s | | | |
| Mending round (ROUTE_RESUME=1) | 2,868 s | | | |
| Final, extracted | 161 s | +14.5 ps | +13.9 ps | |

Detailed routing left five markers, all at one net (`net2153`) where it meets
the pin of flop `near_ret_data[48]` beside an SRAM's M4 supply shape (M4
spacing to VDD, M2 end-of-line keep-out). Rerouting that net alone left them
in place twice (413 s a round). The route stage now stops after 24 rounds and
mends such markers by moving the named cell two microns west with its nets
rerouted globally. One such round, taken up from the failed route's database,
ended with no marker, and the slice went on to fill, final views and GDS.

`signoff run signoff/lds_slice.toml --record` of this layout at 526747c (run
`slice_m3`) gave SIGNOFF FAIL with 25 checks passed and two failed. `electrical`
found 5 pins at 151.5 ps of slew at the slow corner against 150 ps in both
modes (worst `_20952_/A2`), which the global-route repair's 10 ps margin did
not keep through detailed routing. `routing` failed only on a pending row that
no longer had a miss under it, which is removed. Setup slack is +13.9 ps, hold
+13.9 ps, drop 0.63% (4.43 mV), mutants 100% and 90%, DRC, LVS, gate
simulation (24 runs) and equivalence pass. Its 17 figures stand in
`runs/signoff.csv`.

## Transition margin of 25% (cbac7b4, run slice_s6)

The layout of bb91c27 was taken up again from its clock tree (`5_cts.odb`, slice
RTL and flow unchanged up to that stage) with the global-route repair's
transition and capacitance margin raised from 10% to 25%, on four threads.

| Stage | Time | Setup, slow | Hold, fast | Area |
|---|---|---|---|---|
| Global route, 3 repair rounds | 663 s | +19.4 ps | +15.0 ps | 5,056 um2, 57% |
| Detailed route | 2,727 s | | | 0 markers, no mending round |
| Final, extracted | 198 s | +13.0 ps | +13.7 ps | 0 electrical violations |

The abstract is the same as bb91c27's, byte for byte, so the top's floorplan and
pin access stand. The wider margin cost the SRAM write paths some setup: the
repair ended at +19.4 ps against its 30 ps target, and detailed routing took
6.4 ps more.

`signoff run signoff/lds_slice.toml --record` of this layout (run `slice_s6b`,
started at b419383; the front end's RTL changed in the working tree during the
run, the slice's did not) gave SIGNOFF PASS with 27 checks passed: setup
+13.1 ps, hold +13.7 ps, no pin over the transition limit, drop 0.63%
(4.43 mV), DRC (12,231 markers in 12 rules that stock blocks break too, on 36
of 100 windows, not judged), LVS, equivalence, gate simulation (24 runs),
mutants 100% and 90% (survivors 97 and 104 in the write buffer's age bit, as
before). Its 17 figures stand in `runs/signoff.csv`. The pictures are of this
layout.

A `make -C flow/lds_slice record` after a change to the shared flow scripts
rebuilt the slice's stages from the floorplan through global routing before it
was stopped. The signed-off files (final database, GDS, netlist, SPEF and views)
were not touched, and the earlier stages' databases were restored from the
copies they were taken from; the global-route database and the logs of this
run's global and detailed routing were lost, so the figures above for those two
stages come from the run's output as it was read at the time.

## Rebuild from a clean build (run lds_slice_rec)

The slice was built again from an empty build folder with the committed flow
(`make -C flow/lds_slice all CPUS=0-7 THREADS=8`, 2,600 s of stage time in
all, detailed routing 1,506 s), so that the top's routed run reads views of a
layout that the repository makes. The layout is not byte for byte the one of
`slice_s6b`, which was taken up at an earlier clock tree on four threads, but it
comes from the same RTL and flow.

| Stage | Setup, slow | Hold, fast |
|---|---|---|
| Clock tree, repaired | +4.5 ps | +14.2 ps |
| Global route, 3 repair rounds | +11.2 ps | +15.0 ps |
| Detailed route | 0 markers after its passes | |
| Final, extracted | +11.2 ps | +11.9 ps |

`signoff run signoff/lds_slice.toml --record` of this layout (run
`lds_slice_rec`, at 682fdb9) gave SIGNOFF PASS with 27 checks passed: setup
+10.5 ps, hold +11.9 ps, no electrical violation, DRC and LVS pass (12,230
markers in 12 rules that stock blocks break too, on 36 of 100 windows, not
judged), equivalence, gate simulation (24 runs), mutants, coverage and drop.
Its 17 figures replace `slice_s6b`'s in `runs/signoff.csv`, and the text files
and the routed picture beside this record are of this layout
(`make -C flow/lds_slice record`). `scripts/cell_mix.tcl` on its final
database: SLVT 18.77% of 16,630 cells, hold buffers 7.44% of cell area (2,230
buffers, 163.0 um2).

## Rebuild on a new machine (run lds_slice_s12)

On a new machine with an empty build folder, `make slice` (cores 7 to 14,
eight threads) built the slice to GDS and views in about 55 minutes at the
current RTL (the slice's RTL is that of `lds_slice_rec`; its flow and SDC
have since gained the B0 stepping), and
`signoff run signoff/lds_slice.toml -j 6 --out build/signoff/lds_slice_s12`
(no `--record`) gave SIGNOFF PASS with 28 checks passed: setup +15.6 ps at SS,
hold +12.5 ps at FF, power 44.98 mW, drop 0.634%, 0 DRC and router markers,
gate simulation 24 of 24, coverage 100% of lines and branches, mutants 100%
(control 90%). The layout differs in detail from `lds_slice_rec`'s (16,665
placed cells against 16,630), so `runs/signoff.csv` keeps that run's
figures. `make slice-b0` on this layout added 461 cells and resized 25
(2.91%, at most 500), largest move of an A0 cell 0.810 um, and the allowance
check and its planted fault passed. `signoff run signoff/lds_slice_b0.toml
-j 2 --out build/signoff/lds_slice_b0_s12` of that B0 layout gave SIGNOFF
PASS with 29 checks passed: setup +1.1 ps at SS (8.7 ps on the earlier
layout), hold +4.9 ps at FF with B0's 10 ps uncertainty, electrical and
[frozen] pass, power 45.02 mW, drop 0.634%, 0 DRC markers.

## Rebuild on another new machine, recorded (runs lds_slice_s13 and lds_slice_b0_s13)

The machine was replaced again, and the build folder was empty. `make slice`
(cores 7 to 14, eight threads) built the slice to GDS and views in 25
minutes at 1900b44 (synthesis 62 s, placement 82 s, tree 58 s, global route
251 s, detailed route 780 s, final 54 s, views 41 s), and `make slice-b0`
added 460 cells and resized 24 (2.90%, at most 500), largest move of an A0
cell 0.810 um, with the allowance check and its planted fault passing. The
layout again differs in detail from the earlier builds (B0: 460 and 24
against 461 and 25 on `lds_slice_s12`), so these two sign-off runs were
made with `--record`, and their figures now stand in `runs/signoff.csv`:

| Run | Command | Verdict | Setup, SS | Hold, FF | Power | Drop |
|---|---|---|---|---|---|---|
| `lds_slice_s13` | `signoff run signoff/lds_slice.toml -j 4 --record --out build/signoff/lds_slice_s13` (cores 8 to 11) | SIGNOFF PASS, 27 checks passed | +17.4 ps | +14.1 ps | 44.97 mW | 0.632% |
| `lds_slice_b0_s13` | `signoff run signoff/lds_slice_b0.toml -j 3 --record --out build/signoff/lds_slice_b0_s13` (cores 12 to 14) | SIGNOFF PASS, 28 checks passed | +3.5 ps | +5.2 ps (B0's 10 ps uncertainty) | 45.02 mW | 0.633% |

Both: 0 DRC violations, LVS 7 of 7, clock slew 20.9 ps (A0) and 20.1 ps
(B0), mutants 100% (control 90%), coverage pass.

## Rebuild on a fourth machine, with Vt swaps for setup in B0 (runs lds_slice_s14 and lds_slice_b0_s14)

The build folder was empty again. `make -C flow/lds_slice all` (cores 0 to
7, eight threads) built the slice to GDS and views in 24 minutes at 255d2e0;
the slice's RTL and flow are unchanged since 1900b44. `make slice-b0` (cores
8 to 14, eight threads) then added 450 cells and resized 23 (allowance
check: 2.86% of at most 499, largest move of an A0 cell 0.810 um), but on
this build the re-route of every net cost setup:

```
timing: A0 routed, B0 constraints, setup slow 15.5, fast 153.1
timing: B0, extracted, setup slow -15.8, fast 151.3
eco: 28 pins over the transition limit before
eco: 3 drivers to swap to SLVT
```

Its first sign-off run read setup -15.8 ps at SS (`far_bank_q[9]` through
eleven LVT and RVT cells into an SRAM's `wd_in[29]`, 2 of 4,100 endpoints)
and 5 pins of one net 0.8 to 2.0 ps over 110 ps. The Vt stage of the ECO
(`eco_vt.tcl`, 3be7195) now also gives the failing paths' own combinational
cells their SLVT twins, worst path first, each tried on the timer and undone
if it lowers hold, until setup has 3 ps. Three buffers took setup to +3.8 ps,
hold unchanged:

```
eco: setup -15.8 ps, hold 5.1 ps before the setup swaps
eco: load_slew7991 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL for setup
eco: wire7990 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL for setup
eco: place5095 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL for setup
eco: setup pass 1, setup 3.8 ps, hold 5.1 ps, 3 cells for setup
eco: 5 pins over the transition limit after
```

The five pins are sinks of one net (`net4788`, 22 sinks, driven by
`place4789`, already swapped to `BUFx6f_ASAP7_75t_SL`), whose wire the
re-route lengthened: the ECO's repair on the global routes, at a 15%
margin, did not see it. A trial at a 20% margin (in a folder of its own)
added 845 cells and stopped at the allowance of 499, so the margin stays at
15% and the miss stands in `signoff/pending`.

| Run | Command | Verdict | Setup, SS | Hold, FF | Power | Drop |
|---|---|---|---|---|---|---|
| `lds_slice_s14` | `signoff run signoff/lds_slice.toml -j 4 --record --out build/signoff/lds_slice_s14` (cores 8 to 11) | SIGNOFF PASS, 27 checks passed | +13.8 ps | +13.6 ps | 44.98 mW | 0.632% |
| `lds_slice_b0_s14` | `signoff run signoff/lds_slice_b0.toml -j 4 --record --out build/signoff/lds_slice_b0_s14` (cores 8 to 11), on the layout with the setup swaps | SIGNOFF FAIL, 27 checks passed, electrical failed (5 pins, worst 112.0 ps against 110 ps) | +3.8 ps | +5.1 ps (B0's 10 ps uncertainty) | 45.02 mW | 0.633% |

Both runs' figures now stand in `runs/signoff.csv`. B0's clock slew is
19.3 ps and its port skew 23.5 ps; 0 DRC violations and mutants pass in
both.

## Clock pins within the SDC's clock-path limit (runs lds_slice_s15, lds_slice_s16 and lds_slice_b0_s16)

The SDC limits clock paths to 60 ps (`set_max_transition -clock_path 60`).
On the layouts before d07892c, 19 pins of the slice's clock network broke
that limit at SS in both modes (worst 84.8 ps at an SRAM's clock buffer),
which neither the flow's `report_check_types` nor sign-off's electrical
check reported. The new check below found 18 of them:

- the BUFx4 at the end of each SRAM's clock chain, driving the SRAM's 25 fF
  clock pin, and that pin: 84 to 85 ps (8 + 8 pins, on the routed slice with
  its SRAM buffers swapped back to BUFx4);
- the inputs of the tree's two root buffers, 35 um from the `clk` pin, on
  the net that the SDC's BUFx2 drives from the port: 71.9 and 70.8 ps (on
  the first build with the new SRAM buffers, before the port buffer).

The nineteenth was not identified; the check then read pins only, and now
reads the clock nets' ports too.

The flow now hangs each SRAM on BUFx2, BUFx2 and BUFx12f (the second BUFx2
gives back the delay that the stronger last buffer takes away), and puts a
BUFx8 beside the `clk` pin (`buffer_clock_port`), which drives the root
buffers. `scripts/clock_slew.tcl`, a check of every pin and port on the
clock nets at SS on the routed SPEF against the SDC's limit, measures this;
`scripts/clock_slew_fault.sh` swaps the SRAM clock buffers back to BUFx4 on
the routed slice and must see it fail (16 pins, worst 85.4 ps).

The machine was new, with an empty build folder. `make slice` (cores 0 to
7, eight threads) built the slice at d07892c's flow; its first build with
the new buffers (`lds_slice_s15`: SIGNOFF PASS, setup +6.3 ps, hold
+13.1 ps) was then rebuilt from the floorplan by `make -C flow/lds_slice
record` (its `images` target depends on the stage databases), at the same
flow and thread count, and came out different: final setup +11.9 ps against
+8.7 ps in the flow. That second build is the slice of record, `lds_slice_s16`:

| Run | Command | Verdict | Setup, SS | Hold, FF | Power | Drop |
|---|---|---|---|---|---|---|
| `lds_slice_s16` | `signoff run signoff/lds_slice.toml -j 7 --record --out build/signoff/lds_slice_s16` (cores 8 to 14) | SIGNOFF PASS, 27 checks passed | +10.4 ps | +12.5 ps | 45.03 mW | 0.79% VDD, 0.71% VSS |
| `lds_slice_b0_s16` | `signoff run signoff/lds_slice_b0.toml -j 7 --record --out build/signoff/lds_slice_b0_s16` (cores 8 to 14) | SIGNOFF PASS, 28 checks passed | +9.5 ps | +4.9 ps (B0's 10 ps uncertainty) | 45.08 mW | 0.69% VDD, 0.71% VSS |

Own checks on these layouts:

```
clock_slew: clkbuf_4_2_0_near_ret_gate.gclk/A 44.8 ps        (A0, func and shift; B0 44.4 ps)
PASS clock_slew: worst 44.8 ps, limit 60 ps
SRAM clock buffers' outputs at most 34.1 ps, SRAM clock pins 26.4 ps, clk port 12.3 ps,
root buffers' inputs 27.4 and 22.1 ps
PASS metal_space: no gap under 18 nm on M1 to M3               (A0 and B0 GDS)
```

`make slice-b0` on the first build gave `lds_slice_b0_s15` (recorded, then
replaced in `runs/signoff.csv`): SIGNOFF OPEN, 10 pins up to 114.5 ps over
B0's 110 ps. `make slice-b0` on `lds_slice_s16` added 454 cells and resized 19 (2.84%,
at most 498), largest move of an A0 cell 0.648 um; its Vt stage swapped one
driver to SLVT for transitions and none for setup, and the flow's final
timing read setup +9.5 ps, hold +4.9 ps and no pin over 110 ps. Its first
sign-off run was stopped once its electrical check had failed, only because
the pending row of the B0 transition miss (5 pins of one net on
`lds_slice_b0_s14`) had nothing left to fail under; the row was removed and
the run repeated under the same name. Both levels' figures in
`runs/signoff.csv` are now those of `lds_slice_s16` and `lds_slice_b0_s16`.

## B0 stepping (runs lds_slice_b0 and lds_slice_b0_rec)

B0 raises the hold uncertainty to 10 ps and tightens the data transition limit
to 110 ps, with A0's clock tree, macros, pins, grid and RTL frozen, at most 3%
of the cells added, resized or Vt-swapped and no A0 cell moved over 2 um. The
SDCs take `STEPPING=B0`, and `make slice-b0` runs the ECO on A0's routed
database (`lds_slice_rec`'s layout) into `build/lds_slice_b0`: `eco.tcl`
(`6_4_eco.odb`), `eco_vt.tcl` (`6_5_eco.odb`), then the final stage, GDS and
views. Three threads for the first trial, seven for the run below.

| Stage | Setup, slow | Hold, fast | Pins over 110 ps |
|---|---|---|---|
| A0's extracted routes, B0 constraints | +11.2 ps | +6.9 ps | 312 violations |
| A0's global routes, B0 constraints | +14.8 ps | +9.5 ps | 113 violations |
| Repair (15% transition margin, 6 ps hold margin) | | | 440 buffers in 225 nets, 21 resized, 15 hold buffers |
| Detailed route of every net, 2,454 s | +9.7 ps | +3.5 ps | 2 pins (111.4 and 111.0 ps) |
| SLVT twin for their driver (`_13734_`, OR4x1) | +9.7 ps | +3.5 ps | 0 |

`scripts/eco_allowance.tcl` on A0's and B0's final databases (`make
b0-allowance`): 455 cells added and 22 resized of 16,638 (2.87%, at most 499),
none removed, the largest move of an A0 cell 0.810 um; its copy with one cell
moved 3 um fails.

A first trial repaired on A0's extracted routes. The nets that the repair
made had no parasitics there (`EST-0027 no estimated parasitics. Using wire
load models.`), and after the re-route hold read -1.1 ps and 36 pins reached
148 ps. The repair now times every net on a global route of A0, as A0's own
global-route stage does. Routing only the touched nets did not work: the
detailed router took every net with guides and routed them again around their
own old wires, and stood at 577,482 violations at 80% of its first iteration,
so the stage clears every signal net and routes it again on the incremental
route's guides (0 markers). The legalizer placed new cells around A0's, then
let A0's cells make room for the 21 resized ones along their rows.

The first build of this layout wrote the ECO's database after extracting it,
which drops the router's patches: `lds_slice_b0`'s LVS then found `29 wires,
vias or pins of the database are missing from the GDS`, and the B0 DEF held
962 patches against A0's 30,109. The ECO now writes its database before the
extraction and the Vt swap is applied in a session that does not extract
(5ad1539); rebuilt, the same figures came out and the DEF holds 30,445
patches.

`signoff run signoff/lds_slice_b0.toml --only lock,frozen,equiv,rtl,structure,crossings,placement,macros,grid,routing,lvs,drc,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions`
(run `lds_slice_b0`, at 5ad1539): all 20 pass, SIGNOFF PARTIAL.

| Check | Result |
|---|---|
| Setup, func at SS | +8.7 ps (`far_hit[3]` to the far input gate's enable) |
| Hold, func and shift at FF | +3.5 ps with 10 ps uncertainty |
| Transition | 0 pins over 110 ps, worst 106.6 ps at SS |
| Equivalence | 1,872 registers, 399 outputs and 344 macro inputs proved equal to A0's final netlist |
| Frozen | ports, clock tree, logic, pins, pin order and outline unchanged; 455 cells added, 22 resized, 9 moved, 11,695 nets rerouted |
| DRC, LVS, routing | pass; 12,382 markers in rules that stock blocks break too |
| Clocks | skew 42.6 ps, port skew 22.6 ps, clock slew 19.1 ps |

`--only gatesim,size` (run `lds_slice_b0_sim`): gate simulation passes, 24
of 24 runs on A0's and B0's netlists.

The whole configuration, `signoff run signoff/lds_slice_b0.toml --record`
(run `lds_slice_b0_rec`, on the same layout, with the tree of 139bcdc for the
testbench, whose slice RTL is A0's): SIGNOFF PASS, 28 checks passed, and the
figures stand in `runs/signoff.csv` under `lds_slice_b0`. A run without
`--record` just before (`lds_slice_b0_full`) passed the same 28 checks and
failed only the record check, for want of those rows.

| Check | Result |
|---|---|
| Power | 45.02 mW at TT on the workload (100% of 60,374 pins annotated) |
| Static drop | 0.634% on VDD (4.44 mV), 0.468% on VSS (3.28 mV), limit 1% |
| Setup, hold, transition, clocks | as above: +8.7 ps, +3.5 ps, worst 106.6 ps, port skew 22.6 ps |
| Testbench, coverage, mutants | 15 of 15 runs; lines and branches 100%; mutants 100% and 90% |
| Gate simulation | 24 of 24 |

The slice's B0 limits restate the locked slice limits with the 10 ps hold
uncertainty and the 110 ps transition limit, because included limits cannot
override one another; the run notes that this configuration includes no
locked limits file.

![B0 slice, routed](lds_slice_b0_routed.png)

## Sign-off

| Check | Result |
|---|---|
| Setup, func at SS | +31.6 ps (SRAM write data, 14 levels) |
| Hold, func and shift at FF | +12.4 ps |
| Static drop | 0.59% (4.14 mV), limit 1% |
| DRC | 0 violations; 12,421 markers in 13 rules that stock blocks break too, on 36 of 100 windows |
| LVS, equivalence, structure, crossings | pass |
| Coverage | pass (lines 100%) |
| Mutants | pass (overall 100%, control 90%; survivors 97 and 104 in the write buffer's age bit) |
| Gate simulation | fail in `slice_full` (below); 24 of 24 in `slice_full2` |
| Verdict | `slice_full2`: SIGNOFF PASS, 27 checks passed, figures recorded |

Own checks on the same database: SLVT 18.68% of cells and hold buffers 7.38%
of cell area (`scripts/cell_mix.tcl`), both chains shift as traced
(`scripts/scan_shift.sh`, on the stitched database).

The gate simulation failed every run from both random starts, on the
testbench's first cycles: core B's return data were not 0 while its valid was
low, in the second cycle of the power-up reset. The front end now registers
its reset, so its return register is cleared one cycle later than before, and
the interface allows a dropped beat there in the first two cycles of a reset.
The testbench counted the power-up reset's first cycles as later ones, because
it took `rst_n` as low before time 0. It now takes it as high.

## Earlier runs

| Run | Commit | LANES | Setup / hold | Drop | Result |
|---|---|---|---|---|---|
| slice_full | f84e90f | 8 | -22.7 / +2.2 ps | 1.07% | routed, setup and drop missed |
| second run | 9be10f2 | 8 | +7.3 / +13.6 ps at global route | | detailed route stopped unfinished |
| third run | 0af7425 | 8 | +9.7 / +11.5 ps at global route | | stopped by the flow's own gate (hold under 12 ps) before detailed routing |
| this run | 6e51fdb | 6 | +31.6 / +12.4 ps | 0.59% | routed, SIGNOFF PASS (`slice_full2`) |

The 6-lane slice has a quarter fewer lane registers and SRAM write paths, and
its setup margin at global route (+33.1 ps) survived detailed routing with 1.5 ps
lost.
