# Vaasa-LDS

Vaasa-LDS is the 64 KB local data share that the two shader cores of a
work-group processor share. It is built in ASAP7 for 1.1 GHz (909 ps) as two
levels: the bank slice `lds_slice`, hardened once and placed eight times, and
the top `lds`, which holds the two front ends, the far crossbars and the mode
control. Each core sends beats of 6 lanes (`LANES`). In split mode a core sees
its own 32 KB half, and in paired mode both cores share all 64 KB across the
seam. The data sit in 64 `fakeram7_256x32` SRAMs, eight to a slice.

![Routed bank slice](runs/lds_slice/lds_slice_routed.png)

The design is not signed off. The slice was routed to GDS and signed off
(SIGNOFF PASS, run `slice_full2`) before its pins moved to M3; the slice with
M3 pins is routed to GDS and fails its sign-off on 5 pins' slew, by 1.5 ps.
The top is placed with setup repair at -59.9 ps (placement P3) and runs
through scan stitching, its clock tree and hold repair, where its clock gates'
enables miss setup by 290 ps; it has no routed database.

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
(`/opt/orfs/flow`), OpenROAD, Yosys, OpenSTA, Verilator and Icarus Verilog.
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
  the stitched slice.

## Make targets

| Target | What it does |
|---|---|
| `make ci` | The landing checks above |
| `make bench`, `make mutants` | Testbench and mutation runs on both levels |
| `make xcheck` | Four-state reset check and directed bank testbench |
| `make model` | Murphi models, each under five minutes (outside CI) |
| `make slice` | Slice to GDS, with its LEF, Liberty per corner, netlist and SPEF |
| `make -C flow/lds_slice eco`, `make -C flow/lds eco` | Transition and hold ECO on the routed database (`6_4_eco.odb`), not yet read by the final stage |
| `make place` | Top through placement on the placed slice's views |
| `make -C flow/lds gds SLICE_VIEWS=$PWD/build/lds_slice` | Top through scan stitching, clock tree, global and detailed routing, fill, final views and GDS |
| `make check-floorplan` | Floorplan, scan and layer targets on the placed databases |
| `make scan-shift`, `make scan-shift-fault` | Shift simulation through every chain of the stitched slice, and its four planted faults |
| `make scan-shift-top` | Shift simulation through the top's 32 chains, the slices' chains included |
| `make cell-mix` | SLVT share and hold-buffer area of the routed slice, and the planted fault |
| `make flat-timing` | Flat timing of the top with each slice's netlist and SPEF, every mode and corner |
| `make signoff` | Both levels from a clean build, `signoff run` on each, and the own checks |

## Targets and results

Figures come from the runs named beside them. A run named by a folder is a
`signoff run` of that commit; the flow runs are recorded under `runs/`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Clock, slice, setup at SS with OCV | 909 ps, slack 0 | +13.9 ps (M3 pins); +31.6 ps on the earlier layout | `slice_m3` (SIGNOFF FAIL, electrical) at 526747c; `slice_full2` (SIGNOFF PASS), layout of 6e51fdb |
| Hold at FF, slice, both modes | 0 with 5 ps uncertainty | +13.9 ps (M3 pins); +12.4 ps earlier | `slice_m3`; `slice_full2` |
| Clock, top, setup at SS | placed WNS no worse than -45 ps | -59.9 ps after the placement's setup repair (TNS -5,321.9 ps over 363 endpoints), -812.4 ps before it; -55.3 ps with the front-end RTL of 506c5ce; -290.1 ps after the clock tree and hold repair (clock-gate enables) | top placement P3, b8ede6a (`runs/lds/README.md`); placement of 506c5ce on the same flow |
| Hold at FF, top | 0 | +2.7 ps placed (ideal clocks); -34.7 ps after the tree and hold repair | top placement P3 |
| Static drop, slice share | 1% per rail | 0.63% (4.43 mV) (M3 pins); 0.59% earlier | `slice_m3`; `slice_full2` |
| Transition, slice | 150 ps | 151.5 ps on 5 pins (M3 pins) | `slice_m3` |
| Near / far latency | 9 / 11 cycles | 9 / 9 | testbench `workload` at 6 lanes, e9fe132 |
| Wave32 rate (`wave_cycles / wave_beats`) | at most 1.0 | 6 / 6 = 1.0 | testbench `workload`, e9fe132 |
| Placed cells, whole block | nearest 178,000 over the `LANES` choices | about 193,200 at 6 lanes (234,100 at 8) | `runs/lanes.md` |
| Slice cells (logic, sign-off count) | 40,000 | 11,716 | `slice_full2` |
| Slice utilization at the floorplan | 53% | 52.8% (flow), 53.7% (floorplan check) | slice floorplan and `make check-floorplan` |
| Channels between slices | at most 12 um | 11.988 um between columns, corridor 11.880 um | top floorplan P2 |
| Keep-out | 30 x 30 um, all layers, on the seam | 30.024 x 30.240 um, all layers, on the seam | top floorplan P2 |
| Outline | about twice as wide as tall | 526.176 x 199.800 um, 2.63 | top floorplan P2, b8ede6a |
| Edges, layers, orientations, SRAM pairs, strips, slice chains | as specified | 30 of 30 checks pass on the corridor of 11.88 um (runs c2 and c6); the top's chains are stitched at `make -C flow/lds scan` | `make check-floorplan`; CI on the placed slice's views |
| Global route, top | no overflow before detailed routing | 7,900 (M6 5,304), from 218,894 | routing estimate c7 (`runs/lds/README.md`) |
| SLVT share | at most 28% of cells per level | slice 18.68%; top 6.8% after its tree (not routed) | `make cell-mix`, routed slice of 6e51fdb; top tree on P3 |
| Hold buffers | under 8% of cell area per level | slice 7.38%; top 7.99% after its tree (13,287 buffers), hold left at -34.7 ps | `make cell-mix`, routed slice of 6e51fdb; top tree on P3 |
| DRC and LVS, slice | no class beyond a stock block's | pass, 0 router markers | `slice_full2` |
| Scan shift, slice | every chain shifts as traced | 2 chains of 936 flops pass | `make scan-shift` |
| Scan shift, top | every chain shifts as traced | 32 of 32 chains pass (16 slice chains of 936 flops, 15 of 734 or 735, one `reg_clk` chain of 13) | `scripts/scan_shift.sh lds` on run 7's stitched top |
| Coverage | 90% of lines and branches | 100% of 811 lines and 189 branches | `--only coverage` in CI on a clean clone of 0504c22 |
| Testbench mutants, slice | 85% overall, 70% control | 100% and 90% | `slice_full2` |
| Testbench mutants, top | 85% overall, 70% control | 29 of 30 (96.7%) and 19 of 20 (95%); survivors 30 and 99 (the same fault as 98 of the earlier draw) change nothing the specification defines and are not settled by the tool; 27 of the earlier draw is killed by a new check | `--only mutants` in CI on a clean clone of 0504c22; ebf3a4d for mutant 27 |
| Murphi models | no error, each under 5 minutes | pass (661,402 / 188,096 / 71,798 states) | `make model`, c307525 |
| Four-state reset check | no unknown control output | pass | `scripts/xcheck.sh` in CI |

## Status

Closed:

- Specification, interface, microarchitecture and review table, with the four
  cases of the second review settled (findings 11 to 14).
- RTL at full size (8 slices, 64 SRAMs), with `LANES` = 6, the value nearest
  178,000 placed cells (`runs/lanes.md`). The testbench, the reference model,
  the directed bank testbench and the Murphi models.
- Constraints for both levels and modes, with a bound on each synchronizer.
- The slice from synthesis to GDS and views, signed off on its earlier
  layout (M3 and M5 pins, 6e51fdb): `signoff run signoff/lds_slice.toml
  --record` at e9fe132 gave SIGNOFF PASS with 27 checks passed
  (`runs/lds_slice/README.md`). `runs/signoff.csv` now holds the figures of
  the slice with M3 pins.
- The top's back end is scripted: scan stitching by location (15 `clk` chains,
  chain 31 for `reg_clk`, 16 slice chains through their own ports), a clock
  tree balanced against the slices' insertion delay, hold repair, global and
  detailed routing, fill, final views and GDS (`make -C flow/lds gds`).
- The top's scan chains shift in simulation, all 32 (`scripts/scan_shift.sh
  lds` on run 7's stitched top).
- The top's placement ends with setup repair, which took P3 from -812.4 to
  -59.9 ps. The front end's release and switch no longer wait for the
  refusal bits or the head select (506c5ce), checked by a lockstep run
  against the previous front end, the testbench and the four-state check.
- A check on the mode change against the write-backs owed on one SRAM
  (ebf3a4d), which kills the top's mutant 27.
- Own checks: floorplan and scan targets, SLVT share and hold-buffer area,
  scan shift simulation, four-state reset check, and flat timing across the
  levels, each seen to fail on a planted fault.

Open (each miss stands in `signoff/pending`):

- The slice with every pin on M3 (fc1e682), which the top's pin access needs,
  is routed to GDS and views (layout of bb91c27 with the mending round of its
  route). Its sign-off (`slice_m3`, at 526747c) fails only `electrical`: 5 pins
  at 151.5 ps of slew against 150 ps. Setup +13.9 ps, hold +13.9 ps, drop
  0.63%, DRC, LVS and gate simulation pass. The transition and hold ECO stage
  (f25e820, `make -C flow/lds_slice eco`) routes the whole slice again after
  its repair, because the detailed router does not reroute only the changed
  nets of a database read from disk. Its first run mended the 5 pins but left
  a 38-load net at 163.9 ps after the new route. The second, at a 25% margin
  (83 cells new or resized), left 2 markers near (32.6, 88.6) um, a short on M2
  and a spacing to VSS on M3 at `near_data[129]`, through 24 iterations and a
  mending round, because no cell is named at them to move. The final stage
  does not read the ECO's database yet, and `build/lds_slice` still holds the
  layout of bb91c27.
- The top misses setup by 59.9 ps after placement (P3, RTL b8ede6a), against
  -45 ps, on the `rst_n` to ready and return-valid paths (port to port, 272 ps
  between the budgets) and the front ends' pick paths; the front-end RTL of
  506c5ce takes its two worst internal groups off (-55.3 ps). After the clock
  tree the worst endpoints are clock gates' enables, at up to -309.4 ps before
  repair, because a gate's clock pin is about 220 ps ahead of the flops it
  gates: the enables need registering or the gates splitting. A trial that
  registered most enables (not merged) left the old beat's gates at -71.1 ps
  and put `rst_n` on a larger tree (`runs/lds/README.md`).
- The top has not been routed. Its first global route on the routed slice's
  views (P3, 30 overflow iterations allowed) took 9 minutes of pin access and
  had reached extra iteration 18 after about 85 minutes, when it was stopped;
  it prints no overflow figure per iteration. The estimate of run c7
  overflows by 7,900. Its outline is 2.63 times as wide as tall.
- Flat timing, the top/slice clock comparison on a routed top, and the top's
  sign-off wait for a routed top.
- Two mutant survivors of the top's draw at 0504c22 (30 and 99) change nothing
  the specification defines, but the tool's proof does not settle them; 108 of
  the earlier draw (claim to far while both cores are refused) has no test.
- RTL freeze is not declared.

## Figures and commits

The slice figures come from the layout with M3 pins (built at bb91c27, slice
RTL unchanged since 6e51fdb) and its sign-off run `slice_m3` at 526747c, whose
figures stand in `runs/signoff.csv`; the earlier layout's figures (6e51fdb,
`slice_full2` at e9fe132) are given beside them. The top's figures come from
placement P3 (RTL b8ede6a, flow of 407efc5 for the placement and of f25e820
after it, eight threads) on the routed slice's views, recorded in
`runs/lds/README.md`; the figure for 506c5ce comes from a placement of that
RTL on the same flow. The testbench figures come from `signoff run
signoff/lds.toml --only lock,design,bench` at e9fe132, and the same run at
b8ede6a and at 506c5ce (run `bench_506c5ce`, with the test of ebf3a4d) gave
the same figures; the top's mutant and coverage figures from CI on a clean
clone of 0504c22.
