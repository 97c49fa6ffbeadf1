# Vaasa-LDS

Vaasa-LDS is the 64 KB local data share that the two shader cores of a
work-group processor share. It is built in ASAP7 for 1.1 GHz (909 ps) as two
levels: the bank slice `lds_slice`, hardened once and placed eight times, and
the top `lds`, which holds the two front ends, the far crossbars and the mode
control. Each core sends beats of 6 lanes (`LANES`). In split mode a core sees
its own 32 KB half, and in paired mode both cores share all 64 KB across the
seam. The data sit in 64 `fakeram7_256x32` SRAMs, eight to a slice.

![Routed bank slice](runs/lds_slice/lds_slice_routed.png)

The design is not signed off. The slice and its B0 stepping are signed off
(SIGNOFF PASS): rebuilt from an empty build folder on this machine by the
committed flow at d07892c, whose SRAM and port clock buffers keep every
clock pin of the slice within the SDC's 60 ps clock-path limit (worst
44.8 ps at SS by `scripts/clock_slew.tcl`; before, 19 pins up to 84.8 ps,
which neither the flow's report nor sign-off showed), its sign-off run
`lds_slice_s16` passed with setup +10.4 ps and hold +12.5 ps. Its B0
stepping, the hold and transition ECO on that routed database (`make
slice-b0`: 454 cells added and 19 resized or Vt-swapped, 2.84%, no cell
moved over 0.65 um), passed as `lds_slice_b0_s16` with setup +9.5 ps, hold
+4.9 ps at B0's 10 ps uncertainty and no pin over B0's 110 ps. Both runs'
figures stand in `runs/signoff.csv`.

The RTL was frozen at 71e7585 and changed once since, at caf8854, to mend
the mode after power-up: released before `clk` runs, `reg_rst_n` could
leave the block in paired mode (LDS interface, Resets). The top is not
closed. Its last signed-off layout is run P21, the top at that RTL on the
flow of e4d1a60, on the slice before d07892c; run P22 is the same top flow
on the slice of record (`lds_slice_s16`) and is what `make` now builds, but
it has no sign-off run yet (below, Known issues, and `runs/lds/README.md`).
In P21 the far crossbars' cells that global placement left in the
front ends' strips are moved into the spine, and the global route's stage
repairs hold on its own routes' parasitics and routes again. P21's tree
stage ended at -68.0 ps (P20 -87.8 ps), its second global route at
-263.3 ps with hold +7.6 / -4.0 ps and 579 of overflow, and five detailed
passes left 3,854 markers. Its sign-off run `lds_p21` (`--record`) gave
SIGNOFF OPEN with 22 checks passed: setup -283.3 ps at SS, hold -6.7 ps at
FF (P20: -65.5 ps), 1,954 pins over the transition limit, drop 2.798% on
VSS, port-register skew 84.9 ps, 3,856 routing violations, 316 shorts in
LVS and 608 deck errors are open in `signoff/pending`. The worst setup paths
are the west front end's input register behind nine hold buffers that the
resizer's part of the new hold repair put on `a_req_valid`; a trial with a
setup margin for the resizer kept setup at -152.7 ps but left hold at
-63.9 ps at FF. The routed clock keeps the top open: the slices are clocked
50 to 69 ps after the top registers on P21's routes (balanced within 3 ps at
the tree stage), clock nets take routes two to four times their
half-perimeters, and some leaf nets lie on M2 to M4 although the clock is
given M5 to M7 (`runs/lds/README.md`, P18, P19 and P21). The top's B0
stepping cannot yet run within its allowance (below). The figures below name
the runs that made them.

## Documents

| Document | Contents |
|---|---|
| `doc/lds.rst` | Specification with floorplan, clocking, power and budgets |
| `doc/interface.rst` | Ports, registers, address map, outcomes of colliding requests, latency, resets |
| `doc/microarchitecture.rst` | Units, bank pipeline, refusal and claim, write buffer, front end |
| `doc/integration.rst` | Notes for chip integration |
| `doc/design_review.rst` | Review findings with their fixes and the tests that cover them |
| `model/README.rst` | Murphi models of the refusal protocol and the bank pipeline |
| `runs/README.md` | Runs that decided something, with layout pictures and report excerpts |

## Tools

The checks need the machine's `signoff` command, which is the project's
sign-off, together with OpenROAD-flow-scripts and its ASAP7 platform
(`/opt/orfs/flow`), OpenROAD, Yosys, OpenSTA, Verilator, Icarus Verilog and
KLayout (with its Python module in `python3`, for the metal spacing check).
`make model` needs rumur (Debian package `rumur`) and gcc.

## Test command

    .ci/run

It installs the Debian packages it uses and runs `make ci`, which runs these
steps side by side on fixed cores and prints a summary line:

- the testbench on both levels (`signoff run --only lock,design,bench`), the
  top's coverage and the mutation runs of both levels,
- the four-state reset check (`scripts/xcheck.sh`, and its planted fault) and
  the directed bank testbench (`scripts/bank_tb.sh`),
- the slice flow through placement and scan stitching, and `signoff run
  --early` on the placed slice and on the synthesized top,
- the top's floorplan and power grid on the placed slice's views, and
  `scripts/check_floorplan.tcl` on both levels (and its planted fault),
- the SLVT share and hold-buffer check (`scripts/cell_mix.tcl`, and its
  planted fault) and the scan shift simulation (`scripts/scan_shift.sh`) on
  the stitched slice,
- the metal spacing check (`scripts/metal_space.sh`) on the test layouts
  of `tests/cases/metal_space_cases.py`: a 14 nm gap on each of M1, M2 and
  M3 found at its place, and the same shapes at 18 nm passing.

## Make targets

| Target | What it does |
|---|---|
| `make ci` | The landing checks above |
| `make bench`, `make mutants` | Testbench and mutation runs on both levels |
| `make xcheck` | Four-state reset check and directed bank testbench |
| `make model` | Murphi models, each under five minutes (outside CI) |
| `scripts/lockstep.sh REV` | Lockstep simulation of the top against the RTL of an earlier revision, every output compared in every cycle; `--fault` plants a fault that it must find (outside CI) |
| `make slice` | Slice to GDS, with its LEF, Liberty per corner, netlist and SPEF |
| `make slice-b0`, `make b0-allowance` | The slice's B0 stepping: `make -C flow/lds_slice eco final gds views STEPPING=B0` on A0's routed slice into `build/lds_slice_b0`, then the allowance check (3% of cells changed, no A0 cell moved over 2 um) and its planted fault |
| `make top-b0` | The top's B0 stepping: `make -C flow/lds eco final gds STEPPING=B0` on A0's routed top and the slices' B0 views, into `build/lds_b0`, then the allowance check; `signoff run signoff/lds_b0.toml` signs it off with B0's limits |
| `make place` | Top through placement on the placed slice's views |
| `make -C flow/lds gds SLICE_VIEWS=$PWD/build/lds_slice` | Top through placement (the far crossbars' cells moved into the spine, `XBAR_IN_SPINE`), scan stitching, clock tree (its last repair at a 30% transition margin, `TREE_SLEW_MARGIN`), global route with hold repair on its own routes' SPEF and a second route (`GRT_HOLD_REROUTE`; `GRT_RESUME=1` takes the repair up from the first route's database and SPEF), detailed routing, fill, final views and GDS; the defaults (`GRT_ALLOW_CONGESTION=1 ROUTE_ALLOW_MARKERS=1 ROUTE_ITERATIONS=4 GRT_ITERATIONS=12 CLOCK_LAYERS=M5-M7`) let the run go on with its overflow and markers for sign-off to count; `CLOCK_SLEW_LIMIT` (clock-driver sizing on the global route, off), `GRT_REPAIR_ROUNDS` (hold repair at the pins on the global route, off), `CTS_BUF_DISTANCE` and `CLOCK_BALANCE_PERCENTILE` set the clock and repair steps |
| `make check-floorplan` | Floorplan, scan and layer targets on the placed databases |
| `make scan-shift`, `make scan-shift-fault` | Shift simulation through every chain of the stitched slice, and its four planted faults |
| `make scan-shift-top` | Shift simulation through the top's 32 chains, the slices' chains included |
| `make cell-mix` | SLVT share and hold-buffer area of the routed slice, and the planted fault |
| `make flat-timing` | Flat timing of the routed top with its own and each slice's netlist and SPEF, every mode and corner |
| `make metal-space` | Gaps under the kit's 18 nm on M1, M2 and M3 in the slice's, the B0 slice's and the top's GDS, measured with the euclidean metric whatever the lengths of the facing edges (`scripts/metal_space.drc`), and the check on its test layouts |
| `make clock-slew` | Slew of every pin and port on the clock nets at SS on the routed SPEF against the SDC's `set_max_transition -clock_path` (60 ps), which `report_check_types` does not report, on both slices and the top in both modes, and the check on a slice whose SRAM clock buffers are swapped back to BUFx4 |
| `make signoff` | Both levels from a clean build, both B0 steppings, `signoff run` on each, and the own checks |

## Targets and results

Figures come from the runs named beside them. A run named by a folder is a
`signoff run` of that commit; the flow runs are recorded under `runs/`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Clock, slice, setup at SS with OCV | 909 ps, slack 0 | +10.4 ps with the SRAM and port clock buffers of d07892c; +6.3 ps on the first build of that flow; +13.8, +17.4 and +10.5 ps on earlier builds without them | `lds_slice_s16` (SIGNOFF PASS, recorded); `lds_slice_s15`; `lds_slice_s14`, `lds_slice_s13`, `lds_slice_rec` |
| Hold at FF, slice, both modes | 0 with 5 ps uncertainty | +12.5 ps; +13.1, +13.6, +14.1 and +11.9 ps on the earlier builds | `lds_slice_s16`; `lds_slice_s15`, `lds_slice_s14`, `lds_slice_s13`, `lds_slice_rec` |
| Setup at SS, slice, B0 | 909 ps, slack 0 | +9.5 ps, no setup swap needed; +3.8 ps after three Vt swaps for setup (-15.8 ps before them), +3.5, +1.1 and +8.7 ps on earlier builds | `lds_slice_b0_s16` (SIGNOFF PASS, recorded); `lds_slice_b0_s14`, `lds_slice_b0_s13`, `lds_slice_b0_s12`, `lds_slice_b0_rec` |
| Hold at FF, slice, B0 | 0 with 10 ps uncertainty | +4.9 ps; +5.1 ps on the earlier build | `lds_slice_b0_s16`; `lds_slice_b0_s14` |
| Transition, slice, B0 | 110 ps | no pin over (one driver swapped to SLVT by the ECO's Vt stage); the earlier build missed it with 5 pins of one net at 110.8 to 112.0 ps at SS | `lds_slice_b0_s16`; `lds_slice_b0_s14` |
| Static drop, slice share, B0 | 1% per rail | 0.69% VDD, 0.71% VSS | `lds_slice_b0_s16` |
| B0 changes, slice | at most 3% of cells added, resized or Vt-swapped, no cell moved over 2 um | 454 added, 19 resized or swapped (2.84%), largest move 0.648 um; [frozen] unchanged | `make b0-allowance`; `lds_slice_b0_s16` |
| Clock, top, setup at SS | placed WNS no worse than -45 ps; 909 ps, slack 0, routed | P21 (caf8854, far crossbars in the spine, flow e4d1a60, eight threads): -80.7 ps placed (TNS -5,965.6 ps over 386 endpoints, target missed), -68.0 ps after the tree's repairs, -161.5 ps on the first global route, -263.3 ps after the hold repair and second route, -255.7 ps extracted, -283.3 ps at SS in sign-off (`a_req_valid` into `u_fe_a/in_mask[0]`, 2,005 endpoints, `lds_p21`); P20 (caf8854, empty build folder, eight threads): -11.9 ps placed (TNS -362.0 ps over 108 endpoints, target met), -87.8 ps after the tree's repairs, -181.1 ps on the global route, -241.9 ps extracted and at SS in sign-off (`u_xbar_ab/far_hit[5]` into `u_slice_b0`, 1,379 endpoints, `lds_p20`); P17c (71e7585): -166.4 ps in sign-off (`lds_p17c`); P14 (71e7585, empty build folder, eight threads): -50.0 ps placed (TNS -17,466.3 ps over 743 endpoints, the old beat register's `old_pending` into `old_bank`; -24.1 ps with the strips sized at 50%, placement P16, target met), -191.1 ps after the tree, -46.4 ps after setup repair, -116.1 ps after hold repair (`b_req_valid` into `u_fe_b/in_row`), -149.0 ps on the global route, -174.6 ps on its extracted routes in the flow's final stage after a detailed route capped at two passes, -222.2 ps at SS in sign-off (`b_req_valid` into `u_fe_b/in_row[28]`, 1,851 endpoints, `lds_p14`); P15 (P14's placement, tree balanced at its leaves, 9d28b33): -176.1 ps after the tree, -61.1 ps after setup and hold repair (`u_fe_b/old_pending[0]` into `old_bank`); P13 (71e7585, the old beat register off its gate, eight threads): -17.3 ps placed (TNS -1,135.0 ps over 200 endpoints, target met), -138.5 ps after the tree before repair, -13.0 ps after setup repair, -101.7 ps after hold repair (`b_req_addr[36]` into `u_fe_b/in_diff_word`); P11 (906b61e, one-hot banks in the front end, four threads): -45.1 ps placed (TNS -10,706.8 ps over 494 endpoints, `u_fe_b/stall_n[0]` into the old beat register through its load select), -208.9 ps after the tree before repair (`u_xbar_ab/far_hit[0]` into `u_slice_b0`, launched 100 ps after the slice's clock), setup repair stalled at -110.3 ps on `u_fe_b/old_onehot`; P10 (139bcdc, return merges in their corridors, 9da3deb): -95.8 ps placed (TNS -9,221.0 ps over 324 endpoints); P9 (139bcdc, flow 2414104): -13.5 ps placed (TNS -741.9 ps over 121 endpoints), -59.1 ps after the tree's setup repair and -135.5 ps after its hold repair, -156.7 ps on the global route (`u_fe_b/in_bank` into `old_pending`, behind a hold cell on the register's output); P7 (3483386): -197.2 ps placed (TNS -125,468.5 ps over 1,555 endpoints), -345.1 ps after the tree, -390.5 ps on the global routes, -399.2 ps in sign-off on its extracted routes (`rst_n` into `u_fe_b`'s input register, `lds_p7`); P8 (front end placing lanes before the input register): -189.4 ps placed; P6: -74.7 ps placed (TNS -32,887.5 ps over 1,079 endpoints), -201.4 ps after the tree and hold repair, -391.2 ps on the global routes, -411.0 ps extracted after detailed routing (`u_slice_b1/idle` into `u_fe_a/ready_q`, 478 um; then the far crossbars' `far_hit` across the spine, -341.3 ps); earlier: -59.9 ps after the placement's setup repair (TNS -5,321.9 ps over 363 endpoints); -125.0 ps on P4 (RTL 506c5ce, `rst_n` port to port, since mended by a reset branch of its own, not yet placed); -92.3 ps with the registered clock-gate enables (9d0a602, old beat's fields at -81.5 ps); after the tree -290.1 ps (P3) and -301.0 ps (P4), at clock-gate enables | runs P14, P15, P13, P11, P10, P9, P7, P8 and P6 (RTL 9d0a602, flow 682fdb9); top placement P3, b8ede6a, and P4, 004a780 (`runs/lds/README.md`); placement of the 9d0a602 RTL on the flow of 67538a9 |
| Hold at FF, top | 0 | P21: +2.3 / -5.9 ps after the tree, -83.4 / -111.8 ps on the first global route, +7.6 / -4.0 ps after the hold repair on its SPEF and the second route, -6.7 ps at FF in sign-off (26 endpoints, `lds_p21`); P20: -2.8 / -13.4 ps after the tree, -41.0 / -48.6 ps on the global route, -60.7 ps at SS and -65.5 ps at FF in sign-off (1,706 endpoints, `lds_p20`); P17c: -121.7 / -94.7 ps (`lds_p17c`); P14: +10.1 ps (slow) and +5.8 ps (fast) after the tree's hold repair (13,509 delay cells at the registers' pins, then the resizer), -94.0 / -83.8 ps on the global route, -120.6 / -114.2 ps extracted in the flow's final stage, -114.2 ps at FF in sign-off (`u_fe_b/in_data` into the beat buffer, 1,759 endpoints, `lds_p14`); P15: +4.8 / +6.1 ps after the tree; P13: +10.4 ps (slow) and -13.4 ps (fast) after the tree's hold repair, `repair_design` and legalization (two beat buffer words of `u_fe_a`); on P9's tree, hold repair with the functional paths first: +9.6 ps, setup -147.0 ps against -169.0 ps in one pass; P9: +5.0 ps after the tree's hold repair, -108.0 ps on the global route (a beat buffer word clocked 216.7 ps after its launch, through its slot's gate); P7: +1.8 ps after the tree's hold repair, -78.8 ps on the global routes, -102.8 ps in sign-off at FF (`lds_p7`); P6: -36.2 ps after the tree's hold repair (scan links into SI), -122.4 ps on the global routes, -126.0 ps extracted (a scan link whose capture clock passes two long-wire buffers on a tree net); earlier: +2.7 ps placed (ideal clocks); after the tree and hold repair -34.7 ps (P3, BUFx2), -7.5 ps (P4) and +3.3 ps (P5b, delay cells); -262.2 ps on P3's global route, a balancing buffer's clock net at 205.7 ps; -120.3 ps on P4's with clock nets on M5 to M7 | runs P14, P15 and P13; runs P9, P7 and P6; top placements P3, P4 and P5 |
| Static drop, slice share | 1% per rail | 0.79% VDD, 0.71% VSS (0.63% before the SRAM and port clock buffers of d07892c, `lds_slice_rec`) | `lds_slice_s16` |
| Static drop, top share | 2% per rail | P21: 2.539% VDD, 2.798% VSS; P20: 2.874% VDD, 2.970% VSS (west strip and half A's corridor); P17c: 2.645% and 2.688%; P14: 1.988% VDD, 2.336% VSS, in the corridor east of the spine; P7: 2.005% and 2.069%; P6: 5.84% and 4.87% at the slices | `lds_p21`, `lds_p20`, `lds_p17c`, `lds_p14`, `lds_p7`, `lds_p6` |
| Transition, slice | 150 ps | no pin over the limit (151.5 ps on 5 pins in `slice_m3`, before the 25% margin) | `lds_slice_rec` |
| Clock-path transition, slice (the SDC's limit) | 60 ps at SS, both modes | worst 44.8 ps (A0) and 44.4 ps (B0), on a gated tree buffer's input; SRAM clock buffers' outputs at most 34.1 ps, `clk` port 12.3 ps. Before d07892c 19 pins were over, worst 84.8 ps at the SRAM clock buffers, and neither the flow's electrical report nor sign-off showed them | `scripts/clock_slew.tcl` on the final databases of `lds_slice_s16` and `lds_slice_b0_s16` (`make clock-slew`) |
| Metal spacing, slice (the kit's 18 nm on M1 to M3, edges of any length) | no gap under 18 nm | none in the A0 or the B0 GDS | `scripts/metal_space.sh` on the GDS of `lds_slice_s16` and `lds_slice_b0_s16` (`make metal-space`) |
| Near / far latency | 9 / 11 cycles | 9 / 9 | testbench `workload` at 6 lanes, e9fe132 |
| Wave32 rate (`wave_cycles / wave_beats`) | at most 1.0 | 6 / 6 = 1.0 | testbench `workload`, e9fe132 |
| Placed cells, whole block | nearest 178,000 over the `LANES` choices | about 193,200 at 6 lanes (234,100 at 8) | `runs/lanes.md` |
| Slice cells (logic, sign-off count) | 40,000 | 11,716 | `slice_full2` |
| Slice utilization at the floorplan | 53% | 52.8% (flow), 53.7% (floorplan check) | slice floorplan and `make check-floorplan` |
| Channels between slices | at most 12 um | 11.988 um between columns, corridor 11.880 um | top floorplan P2 |
| Keep-out | 30 x 30 um, all layers, on the seam | 30.024 x 30.240 um, all layers, on the seam | top floorplan P2 |
| Outline | about twice as wide as tall | 545.184 x 199.800 um, 2.73 (front-end strips 43.578 um wide, sized at 50%); P14 routed at 530.982 x 199.800 um (strips at 60%) | placement P16 and run P14 at 71e7585 |
| Edges, layers, orientations, SRAM pairs, strips, slice chains | as specified | 30 of 30 checks pass on the corridor of 11.88 um (runs c2 and c6); the top's chains are stitched at `make -C flow/lds scan` | `make check-floorplan`; CI on the placed slice's views |
| Global route, top | no overflow before detailed routing | P21: 497 on the first route, 579 on the second (M7 259, M6 206); P20: 727 (M7 336, M6 258, M4 55) after 12 overflow iterations, at the inner columns' bus edges, heavier in half B; P17c: 145; P14: 318 (M6 193, M7 81, M5 16) after 12 overflow iterations, in the corridor at the inner columns' bus edges; P9: 1,258 (M7 697, M6 264, M5 163) after 12 overflow iterations, at the mouth of half B's west column as on P7, with the centre pairs cut over the corridor; P6: 487 (M7 210, M6 205, M5 53) after 12 overflow iterations in 46 minutes, at the mouths of half B's bus edges; P7: 933 (M7 530), with the centre pair in the corridor; P3: 612 | run P20, runs P14, P9, P6, P7 and P3's global route (`runs/lds/README.md`) |
| SLVT share | at most 28% of cells per level | slice 18.77%; top 7.43% routed (P21, 7,309 of 98,415 cells); 7.64% on P20 (7,315 of 95,697 cells); 7.54% on P14; 6.50% on P6 | `scripts/cell_mix.tcl` on the final databases of `lds_slice_rec`, P20, P14 and P6 |
| Hold buffers | under 8% of cell area per level | slice 7.44%; top 7.75% routed (P21: 15,662 hold cells, 1,071.0 um2, hold missed by 6.7 ps at FF); 7.01% on P20 (13,945 hold cells, 955.5 um2, hold missed by 65.5 ps at FF on the routes); 7.88% on P14 (13,966 hold cells, 1,009.1 um2, with hold missed by 114.2 ps at the fast corner on the routes: no repair after the tree); 6.6% on P15's tree; 6.48% on P6 | `scripts/cell_mix.tcl` on the final databases of `lds_slice_rec`, P20, P14 and P6; P15's tree stage |
| DRC and LVS, slice | no class beyond a stock block's | pass, 0 router markers | `lds_slice_rec` |
| DRC and LVS, top | no class beyond a stock block's | P21: 608 deck errors in 12 of 15 rules, 3,856 routing violations, 316 shorts in LVS, after five detailed passes; P20: 639 deck errors in 13 of 16 rules, 3,934 routing violations, 269 shorts in LVS, after five detailed passes (P17c: 139, 893 and 135); P14: 1,234 deck errors in 16 of 19 rules, 16,378 routing violations, 1,219 shorts in LVS, after a detailed route capped at two passes | `lds_p20`, `lds_p17c`; `lds_p14` |
| Transition, top | 150 ps | P21: 1,954 pins over at SS, worst 1,022 ps on `u_fe_a`'s beat buffer data gates; P20: 1,914 pins over at SS, worst 962.4 ps on `u_fe_a`'s beat buffer data gates (tree repaired at a 30% margin, no repair after it); P17c: 6,762; P14: 7,744 pins over at SS, worst 494 ps on `u_fe_a`'s beat buffer data gates (no repair after the tree) | `lds_p20`, `lds_p17c`; `lds_p14` |
| Port-register skew, top | 45.5 ps | P21: 84.9 ps at SS (139 of 1,577 port registers over); P20: 101.6 ps at SS (16 of 1,576 port registers over); P17c: 102.4 ps (300 over); P14: 128.2 ps at SS (202 of 1,577 port registers over) | `lds_p20`, `lds_p17c`; `lds_p14` |
| Scan shift, slice | every chain shifts as traced | 2 chains of 936 flops pass | `make scan-shift` |
| Scan shift, top | every chain shifts as traced | 32 of 32 chains pass on P21's stitched top (412 s) and on P20's (16 slice chains of 936 flops, 15 `clk` chains, one `reg_clk` chain of 18) | `scripts/scan_shift.sh lds` on the stitched tops of P21 and P20 (RTL caf8854); P6's and P5's earlier |
| Coverage | 90% of lines and branches | 100% of lines and branches | `--only coverage,mutants` at 267dbd9; 839 lines and 199 branches at 71e7585 (`mutants_lds_s12`) |
| Testbench mutants, slice | 85% overall, 70% control | 100% and 90% | `slice_full2` |
| Testbench mutants, top | 85% overall, 70% control | 29 of 30 (96.7%, one proved equivalent) and 19 of 20 (95%); survivor 28 (a bank's busy stuck at 0) only lets ready rise up to two cycles sooner after a mode change, never before the interface allows, and 99 adds an SRAM read whose word nothing uses, so neither changes what the specification defines; 24 (an old lane's one-hot bank stuck in the odd SRAMs' closed lookup) is killed by the offsets run's timed atomic beats of 7b20f24; 17 (the new `rst_n` synchronizer stuck at 0) is killed by the power-up run's resets in turn (afabbb6) | `--only lock,design,bench,mutants` at afabbb6; `mutants_lds_s12` at 71e7585 |
| Murphi models | no error, each under 5 minutes | pass (661,402 / 188,096 / 71,798 states) | `make model`, c307525 |
| Four-state reset check | no unknown control output | pass in both orders of the resets, also with `reg_rst_n` released before `clk` runs | `scripts/xcheck.sh` in CI |

## Status

Closed:

- Specification, interface, microarchitecture and review table, with the four
  cases of the second review settled (findings 11 to 14).
- RTL at full size (8 slices, 64 SRAMs), with `LANES` = 6, the value nearest
  178,000 placed cells (`runs/lanes.md`). The testbench, the reference model,
  the directed bank testbench and the Murphi models.
- Constraints for both levels and modes, with a bound on each synchronizer.
- The slice from synthesis to GDS and views, signed off with every pin on M3:
  `signoff run signoff/lds_slice.toml --record` of the layout routed with a
  25% transition margin, rebuilt from an empty build folder, gave SIGNOFF
  PASS with 27 checks passed (`lds_slice_rec` at 682fdb9,
  `runs/lds_slice/README.md`), and its figures stand in `runs/signoff.csv`.
- The top's back end is scripted: scan stitching by location (15 `clk` chains,
  chain 31 for `reg_clk`, 16 slice chains through their own ports), a clock
  tree balanced against the slices' insertion delay, hold repair with the
  kit's delay cells, global and detailed routing, fill, final views and GDS
  (`make -C flow/lds gds`).
- The top's scan chains shift in simulation, all 32 (`scripts/scan_shift.sh
  lds`, on P6's stitched top and on its routed netlist).
- The top's placement ends with setup repair. The front end's release and
  switch no longer wait for the refusal bits or the head select (506c5ce), and
  every front-end clock-gate enable comes from a register set a cycle ahead
  (9d0a602), each checked by a lockstep run against the previous front end,
  the testbench and the four-state check.
- Checks on the mode change against the write-backs owed on one SRAM
  (ebf3a4d) and on claim ties under a full write buffer (8bec8a8, mutant 108,
  seen failing on the mutant applied by hand).
- The mode control reads the drain flags a cycle late and waits until the
  request has differed from the applied mode for two cycles (849991c), which
  removes the single-cycle wire from each slice's `idle` to both front ends'
  `ready`; the testbench, the four-state check and the mutation run pass.
- Equivalence with the synthesized netlist and the comparison with the RTL
  pass on P7's routed top (`lds_p7_equiv`, with `scan_en` held at 0): the RTL
  carries the slices' chains to their own port pairs since 3483386, which
  the stitching keeps.
- The slice's B0 stepping: the hold and transition ECO on A0's routed slice,
  scripted (`make slice-b0`), with 455 cells added and 22 resized (2.87% of
  16,638), no A0 cell moved over 0.81 um, 0 DRC markers, setup +9.7 ps, hold
  +3.5 ps with the 10 ps uncertainty and no pin over 110 ps in the flow's own
  timing. Signed off: `signoff run signoff/lds_slice_b0.toml --record` gave
  SIGNOFF PASS with 28 checks (`lds_slice_b0_rec`): setup +8.7 ps at SS, hold
  +3.5 ps at FF with 10 ps uncertainty, no pin over 110 ps (worst 106.6 ps),
  the netlist proved equal to A0's, the [frozen] table unchanged (ports, clock
  tree, logic, pins, pin order, outline), DRC and LVS pass, power 45.02 mW,
  drop 0.634% and 0.468%, gate simulation 24 of 24.
- The top routed from an empty build folder, with fill, final views and GDS:
  run P6 (RTL 9d0a602), on which gate simulation (24 runs), power, structure,
  crossings, placement, grid and macros pass in `lds_p6` and all 32 scan
  chains shift in simulation on the routed netlist; and run P7 at the current
  RTL, on which power passes in `lds_p7`.
- The front end holds each lane's bank one-hot beside its input and old beat
  registers (906b61e), with a SAT miter in Yosys proving the new pass select
  equal to the old one where the one-hot banks are read (and failing on three
  planted faults), a lockstep run of the new front end against the old one
  (600,000 cycles, no mismatch), the testbench, coverage and the four-state
  check. The offsets run times lone atomic beats beside a two-SRAM bank pair
  (7b20f24), which kills mutant 24.
- Hold repair after the tree repairs the functional paths before the scan
  links (7bca1bd).
- The old beat register is clocked without a gate (71e7585), checked by a
  lockstep run against the gated version (`scripts/lockstep.sh bb3c0f6`,
  three seeds of 500,000 cycles, no output differing, and a planted fault
  found), the testbench, coverage, the mutation run and the four-state check.
- The slice rebuilt on this machine from an empty build folder, and its A0
  and B0 sign-off runs recorded: `lds_slice_s13` and `lds_slice_b0_s13`, both
  SIGNOFF PASS (`runs/lds_slice/README.md`).
- Hold repair after the tree starts at the registers' own D and SI pins
  (e4eed69): a delay cell on each failing pin whose own setup allows it, in
  90 s on P14, then the resizer for the rest (P13's repair took 4,113 s).
- RTL freeze, declared at 71e7585: from this commit on, an RTL change needs
  a reason from a report, a review or a failing test. The top's remaining
  misses after the tree come from the tree's skew and the placement of the
  old beat register's paths, not from the RTL. Outlines: the slice's die is
  98.496 x 93.960 um (52.8% utilization at the floorplan), the top's
  545.184 x 199.800 um, with the front-end strips sized at 50% (placement
  P16; the cells fill them to 56%).
- The mode after power-up is split in either order of the resets (caf8854):
  after a register reset the register domain goes on loading the requested
  mode from the applied mode until `rst_n` has been seen high, so a
  `reg_rst_n` released before `clk` runs no longer takes the applied-mode
  flop's power-up value as the request. The testbench's `power_up` run
  (267dbd9, afabbb6) fails on 255d2e0 and passes here, the four-state check
  covers that order, a lockstep run against 255d2e0 (two seeds of 200,000
  cycles) found no output differing, and the mutation run catches the new
  synchronizer's stuck output. The top was laid out again at this RTL (run
  P20).
- The top's outline stays at the one fixed at RTL freeze, 545.184 x
  199.800 um, with the strips held at 43.578 um (`STRIP_WIDTH`, 49fce3b),
  and the documents give it, the slice placements and the keep-out once.
- Own checks: floorplan and scan targets, SLVT share and hold-buffer area,
  scan shift simulation, four-state reset check, and flat timing across the
  levels, each seen to fail on a planted fault.

Open (each miss stands in `signoff/pending`):

- The top misses timing. Run P20 reads setup -241.9 ps and hold -65.5 ps
  (FF) in sign-off, with half B's slices clocked 20 to 82 ps after the top
  registers' mean at the slow corner on its routes; run P17c read -166.4 ps
  and -121.7 ps (SS), with half A's slices 97 to 126 ps late. The tree stage now repairs transitions at a 30%
  margin (P18), and a tree buffered every 60 um (P19) did not keep the
  routed clock in line either (global routes at -186.1 to -253.4 ps).
  P14 (71e7585) placed at -50.0 ps, 5 ps short of
  the -45 ps target that P13 met at the same RTL and scripts on the machine
  before (-17.3 ps): placement does not repeat across machines. With the
  strips sized at 50% (placement P16, now the flow's default) the same
  netlist places at -24.1 ps, but P16's tree stage ended at -206.0 ps on
  `rst_n`'s 640 to 660 um paths to the far crossbars' clock-gate enables
  (P14: -116.1 ps), and P16 was not routed. Placement P17 moves those gates
  to their registers (they lay 264 um away) and places at -16.2 ps; its
  tree stage ends at -132.0 ps, and at -105.8 ps with the leaves balanced
  (P17b), hold met in both, the worst paths again the core ports into the
  front ends' input registers, where hold repair costs about 50 ps of setup.
  On P17b's global route the clock arrives 76 ps later on average than the
  tree stage estimated and the slices part by 99 ps; sizing the clock
  drivers on the route (ef485e5) gives setup -139.4 ps and hold -77.7 /
  -80.1 ps before the repair round, and the slices of half A stay 78 to
  79 ps late, which the flow cannot yet mend without rerouting clock nets
  (`runs/lds/README.md`, run P17). After P14's
  tree, hold repair took setup from -46.4 to -116.1 ps on the core ports'
  paths into the front ends' input registers: their budgets count from the
  registers' mean clock arrival, and the tree clocks those registers about
  100 ps after it at the fast corner, so the delay for hold costs 2.5 times
  as much at the slow corner. Balancing the tree's leaves (P15) removes that
  loss at the tree stage (-61.1 ps, the old beat register's own path), but
  on the global route P15 read -240.4 ps (`u_xbar_ab/far_hit` into half B's
  slices) against P14's -149.0 ps, with the slices' clock pins up to 70 ps
  apart on the routed clock nets, so the balancing is left off
  (`CLOCK_BALANCE_PERCENTILE=0`). P14 routed reads -174.6 ps and hold
  -114.2 ps extracted.
- The top has no clean route. P14's global route ended with 318 of
  overflow (P9: 1,258; P6: 487), at the mouths of the inner columns' bus
  edges in the corridor, where half B's far return combine runs
  (`runs/lds/lds_grt_congestion.png`). P14's detailed route, capped at two
  passes, left 16,859 markers: 12,665 of them in the front ends' strips (west
  6,601, east 6,064), where the cells fill 66% of the rows, and 8,493 on M2.
  The flow now sizes them at 50% (placement P16: 55.5% and 55.8% after
  placement); P17c's global route of that floorplan ends with 145 of
  overflow (M6 87, M7 35), and its five detailed passes left 892 markers
  (297 shorts, 295 end-of-line keep-outs; 156 in the west strip, 184 in the
  east). P20's, with the tree at a 30% transition margin, ends with 727
  (M7 336, M6 258), at the same places but heavier in half B, and its five
  passes left 3,928 markers, 2,433 of them on M6 and M7 and 600 on V6.
  The outline is 2.73 times as wide as tall.
- The top's static drop reads 2.539% on VDD and 2.798% on VSS on P21
  (`lds_p21`), 2.874% and 2.970% on P20 (`lds_p20`; P17c: 2.645% and 2.688%), and
  read 1.988% on VDD and 2.336% on VSS on P14
  (`lds_p14`; P7: 2.005% and 2.069%) against 2%, down from 5.84% and 4.87% on P6: the slices are fed
  at their column centres and M9 runs every 16.2 um. The worst cells now sit
  in the corridor between the slice rows, where the rails reach the M5 straps
  every 10.8 um; an M8 pair along the corridor changed nothing in sign-off's
  drop script on P7's final database.
- The slice's B0 limits restate the locked slice limits with B0's hold
  uncertainty and transition limit, since included limits cannot override one
  another, so its sign-off run includes no locked limits file.
- The top's B0 stepping (`make top-b0`, signed off by
  `signoff/lds_b0.toml`) cannot yet run to its end. The ECO now repairs on
  A0's extracted routes outside any incremental route and routes every net
  again (2deb9cb); on P14's routed top it found 6,900 slew violations
  against B0's 110 ps, added 10,652 buffers and resized 2,569 cells, and hold
  repair stopped at its 2% cap (RSZ-0060) with 4,556 endpoints failing,
  against an allowance of 2,615 cells. A0 must end with hold met and
  transitions within 110 ps on its routes first: the tree stage now repairs
  transitions at a 30% margin (placement P18), and the global route's stage
  now repairs hold on its own routes' SPEF and routes again (run P21), but
  P21 still ends with setup missed by 283.3 ps, hold by 6.7 ps at 26
  endpoints and 1,954 pins over 150 ps, so
  `make top-b0` was not run on it. `signoff/lds_b0.toml` has not been run.
- Two mutant survivors of the top's draw at 71e7585 (28 and 99) change
  nothing the specification defines, but the tool's proof does not settle
  them.
- The slice's layout varies between builds of the same flow, on different
  machines and on one machine at the same thread count: the slice built
  twice here at d07892c ended at +8.7 and +11.9 ps in the flow's final
  timing (`lds_slice_s15`, `lds_slice_s16`). Its B0 setup margin was
  +8.7 ps (`lds_slice_b0_rec`), +1.1 ps (`lds_slice_b0_s12`), +3.5 ps
  (`lds_slice_b0_s13`), +3.8 ps after three setup swaps (`lds_slice_b0_s14`,
  SIGNOFF FAIL: 5 pins of one net, lengthened by the ECO's re-route of every
  net, up to 2.0 ps over 110 ps) and +9.5 ps (`lds_slice_b0_s16`, SIGNOFF
  PASS). A build may again miss B0's transition limit by a few pins; a
  wider repair margin in the ECO (20%) added 845 cells on `lds_slice_b0_s14`,
  over the allowance of 499. The cause of the variation was not traced.
- The claim-tie check bounds the near core's wait at 24 cycles where the RTL
  gives 12; by the mutant's trace a tie that legitimately favoured the far core
  would give about 23, a case the traffic never produced, so the bound has
  little margin.

## Known issues

Misses of the kit's rules or of the project's own limits that the sign-off
command here does not show, each under the name it is known by. They are
measured by the project's own checks (`make metal-space`, `make
clock-slew`), each seen to fail on a bad input.

- `lds: M1.S.1`, `lds: M2.S.1`, `lds: M3.S.1` (two edges of one layer closer
  than the kit's 18 nm). `scripts/metal_space.sh` on run P22's GDS finds 62
  gaps: 2 on M1, 12 on M2 and 48 on M3, 48 of them in the corridor between
  the slice rows (y 93.96 to 105.84 um) and 14 in the east front end's strip
  (x over 501.57 um), for example M1 at (530.811, 164.260) and (528.759,
  165.339), M2 at (356.535, 94.113) and M3 at (324.538, 103.950) um. Sign-off's
  DRC check runs its deck on a draw of windows (on the slice, 36 of 100)
  and does not report these gaps; `scripts/metal_space.sh` reads the whole
  die and counts a gap whatever the lengths of the edges that face it.
  Every one of the 62 lies on a marker that
  the detailed router left (59 metal spacing, 3 shorts, of its 3,462): they
  are part of the unfinished route in the congested corridor and strip
  (`lds:routing` and `top_route_overflow` in `signoff/pending`), not a
  difference between the router's rules and the kit's. Run P21's GDS, on
  which the same places were reported, was not kept on this machine. The
  slice's GDS, A0 and B0, has no such gap.
- `lds: clock-path slew` (the SDC's 60 ps at SS, both modes).
  `scripts/clock_slew.tcl` on run P22's extracted routes finds 2,685 of
  19,707 clock pins over, worst 495.0 ps at the inputs of the `clk_regs`
  tree's leaf buffers (`clkbuf_leaf_35_clk_regs/A`); the flow does not yet
  repair the clock nets on the routes (`lds:clocks` and `clock_top_slice` in
  `signoff/pending` carry sign-off's own clock figures of P21).

Closed here: `lds_slice:electrical:slew/func/SS` and
`lds_slice:electrical:slew/shift/SS` (19 pins of the slice's clock network
over the SDC's 60 ps, worst 84.8 ps at the SRAM clock buffers). The slice
flow now drives each SRAM clock pin through a BUFx12f and the `clk` port
through a BUFx8 (d07892c); on `lds_slice_s16` and `lds_slice_b0_s16` the
worst clock pin reads 44.8 and 44.4 ps in both modes.

## Figures and commits

The slice figures come from the layout that `make -C flow/lds_slice all`
builds from an empty build folder at 682fdb9 (slice RTL unchanged since
6e51fdb, M3 pins, 25% transition margin) and its sign-off run
`lds_slice_rec`, whose figures stand in `runs/signoff.csv`; `slice_s6b`'s
figures, of the same flow taken up at bb91c27's clock tree, are given beside
them. The slice's B0 figures come from `make slice-b0` at 5ad1539 on that
layout (seven threads) and its sign-off run `lds_slice_b0_rec`, started on
the tree of 139bcdc. The routed top's
sign-off figures come from run P6: the top built from an empty build folder at
682fdb9 (RTL 9d0a602) on the slice's views, eight threads on fixed cores, with
the commands in `runs/lds/README.md`, and its sign-off run `lds_p6`, started
at 9ceab40; the own checks (`scripts/cell_mix.tcl`, `scripts/scan_shift.sh`,
`scripts/flat_timing.sh`) ran on the same databases. Run P7 is the top at
3483386 with the placement fix of e4ed174 and the grid of 3483386 (its centre
pairs still cross the corridor, which 2414104 changed), built the same way;
P8 is P7's placement stage with another front end, at four threads. Run P9
is the top at 139bcdc (flow and grid of 2414104) from an empty build folder
through the global route, eight threads, with the commands in
`runs/lds/README.md`; P10 is P9's netlist placed with the flow of 9da3deb
and both placements' routing estimates come from `make -C flow/lds
congestion`; P10's tree ran on eight threads with the flow of 9da3deb and was
stopped in hold repair. P11 is the top at 906b61e from an empty build folder,
placed and stitched on four threads and taken to the tree on eight, with the
flow of 9da3deb up to placement and of 7bca1bd after it; all 32 of its scan
chains shift in simulation on its stitched database. The hold repair figures
on P9's tree and the three trial trees on P11's placement come from
sessions of their own, recorded in `runs/lds/README.md`. P13 is the top at
71e7585 from an empty build folder on a new machine, eight threads on cores
0 to 7, placed and taken through the tree with the flow of 7bca1bd (the cap
on setup repair iterations came after it), on the slice rebuilt there
(`lds_slice_s12`). P14 is the top at 71e7585 from an empty build folder on
another new machine, eight threads on cores 0 to 7, with the flow of
55a6e99 through the tree's setup repair and of e4eed69 from there (its hold
steps taken up again from the saved setup repair with `TREE_RESUME=1`),
routed to GDS with the commands in `runs/lds/README.md`, on the slice
rebuilt there (`lds_slice_s13`); its sign-off run is `lds_p14`, and
`scripts/cell_mix.tcl` ran on its final database. P15 is P14's stitched
database taken through the tree stage of 9d28b33 with
`CLOCK_BALANCE_PERCENTILE=0.97` and through the global route, seven threads
on cores 8 to 14. P16 is P14's netlist placed with `STRIP_UTIL=0.50` on
cores 0 to 7, eight threads. P17 is P16's netlist placed and taken
through the tree stage with the flow of 1df9c38 from P16's floorplan and
grid, eight threads on cores 0 to 7; P17b is P17's stitched database taken
through the tree stage with `CLOCK_BALANCE_PERCENTILE=0.97`, seven threads
on cores 8 to 14, and through the global route with the flow of ef485e5,
eight threads on cores 0 to 7. P17c is P17b's tree taken through the global
and detailed routes with the flow of b99949b and through fill, final and GDS
with that of 3cf3583, eight threads on cores 0 to 7, on the slice of
`lds_slice_s13`; its sign-off run is `lds_p17c`, on cores 0 to 13 with
`-j 12`. P18 is P17b's saved setup repair taken through the tree's hold
steps with `TREE_SLEW_MARGIN=30` (four threads, cores 8 to 11) and through
the global route twice (seven threads, cores 8 to 14); P19 is P17's
stitched database through the tree stage with `CTS_BUF_DISTANCE=60` and the
global route, seven threads on cores 8 to 14. P20 is the top at caf8854
from an empty build folder on a fourth machine: synthesis at caf8854 (eight
threads, cores 8 to 14), then `make -C flow/lds gds` with the flow of
49fce3b, eight threads on cores 0 to 7, on the slice rebuilt there at
255d2e0 (`lds_slice_s14`); its sign-off run is `lds_p20` at ded4f43, on cores 0 to 13 with `-j 12`, and
`scripts/cell_mix.tcl` and `scripts/scan_shift.sh lds` ran on its
databases. The slice's B0 figures of this machine come from `make
slice-b0` at 3be7195 (eight threads, cores 8 to 14) and `lds_slice_b0_s14`.
Run P21, the top's last signed-off layout, is P20's synthesis, floorplan and
grid placed and routed again by the flow of e4d1a60 (eight threads on cores
0 to 7, its global route's repair taken up from its first route with
`GRT_RESUME=1`); its sign-off run is `lds_p21` at e4d1a60, on cores 0 to 13
with `-j 12`, and `scripts/cell_mix.tcl` and `scripts/scan_shift.sh lds`
ran on its databases. On a fifth machine with an empty build folder, the
slice was built at d07892c (`make slice`, cores 0 to 7, eight threads) and
signed off as `lds_slice_s15`, then rebuilt from its floorplan by `make -C
flow/lds_slice record` (cores 8 to 14, eight threads) into the slice of
record, signed off as `lds_slice_s16`, and its B0 stepping as
`lds_slice_b0_s16` (`make slice-b0`, cores 8 to 14). Run P22 is the top at
caf8854 from an empty build folder on that machine, `make -C flow/lds gds`
with the top flow of e4d1a60 (unchanged since), eight threads on cores 0
to 7. Its stages through the global route read the views of the first slice
build and its detailed route, final stage and GDS those of `lds_slice_s16`;
the LEF abstract of `lds_slice_s16` equals the one written from the first build's B0 stepping, whose pins and outline are frozen to that build's, and the timing views differ by the rebuild. Its
own checks (`scripts/metal_space.sh`, `scripts/clock_slew.tcl`) ran on its
GDS and final database; no sign-off run was made of it.
Earlier figures come from placements P3 (RTL b8ede6a), P4 (RTL 506c5ce, flow 004a780)
and P5 (RTL 9d0a602, flow 22bc2dc), recorded in the same file. The testbench
figures come from `signoff run signoff/lds.toml --only lock,design,bench` at
e9fe132, and the same run at 849991c, 3483386, 139bcdc, 7b20f24 and 71e7585
gave the same figures; the top's mutant and coverage figures come from
`--only coverage,mutants` at 71e7585 (`mutants_lds_s12`), and `.ci/run` on a
clean clone with an empty HOME passed all 18 steps at ef485e5, at 4719963,
at b99949b, at f13fc5b, at ded4f43, at 6374161 and at 3fabd67 (about 8 minutes on an idle machine), and all 19 steps (the metal spacing check's test layouts added) at 1e1ebd2 (19 minutes, beside a top run); the commits after 1e1ebd2 change only documents and run records.