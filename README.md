# Vaasa-LDS

Vaasa-LDS is the 64 KB local data share that the two shader cores of a
work-group processor share. It is built in ASAP7 for 1.1 GHz (909 ps) as two
levels: the bank slice `lds_slice`, hardened once and placed eight times, and
the top `lds`, which holds the two front ends, the far crossbars and the mode
control. Each core sends beats of 6 lanes (`LANES`). In split mode a core sees
its own 32 KB half, and in paired mode both cores share all 64 KB across the
seam. The data sit in 64 `fakeram7_256x32` SRAMs, eight to a slice.

![Routed bank slice](runs/lds_slice/lds_slice_routed.png)

The design is not signed off. The slice is routed to GDS and signed off
(SIGNOFF PASS, run `slice_full2`). The top is placed but misses timing by
680 ps and its global route overflows (see Status).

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
| `make place` | Top through placement on the placed slice's views |
| `make check-floorplan` | Floorplan, scan and layer targets on the placed databases |
| `make scan-shift`, `make scan-shift-fault` | Shift simulation through every chain of the stitched slice, and its four planted faults |
| `make cell-mix` | SLVT share and hold-buffer area of the routed slice, and the planted fault |
| `make flat-timing` | Flat timing of the top with each slice's netlist and SPEF, every mode and corner |
| `make signoff` | Both levels from a clean build, `signoff run` on each, and the own checks |

## Targets and results

Figures come from the runs named beside them. A run named by a folder is a
`signoff run` of that commit; the flow runs are recorded under `runs/`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Clock, slice, setup at SS with OCV | 909 ps, slack 0 | +31.6 ps | slice sign-off `slice_full2` (SIGNOFF PASS), layout of 6e51fdb |
| Hold at FF, slice, both modes | 0 with 5 ps uncertainty | +12.4 ps | `slice_full2` |
| Clock, top, setup at SS | placed WNS no worse than -45 ps | -679.9 ps (TNS -423,487 ps over 1,797 endpoints) | top placement run 7, ae21901 with the flow of 2a9a62f |
| Hold at FF, top (placed, ideal clocks) | 0 | met (+2.7 ps) | top placement run 7 |
| Static drop, slice share | 1% per rail | 0.59% (4.14 mV) | `slice_full2` |
| Near / far latency | 9 / 11 cycles | 9 / 9 | testbench `workload` at 6 lanes, e9fe132 |
| Wave32 rate (`wave_cycles / wave_beats`) | at most 1.0 | 6 / 6 = 1.0 | testbench `workload`, e9fe132 |
| Placed cells, whole block | nearest 178,000 over the `LANES` choices | about 193,200 at 6 lanes (234,100 at 8) | `runs/lanes.md` |
| Slice cells (logic, sign-off count) | 40,000 | 11,716 | `slice_full2` |
| Slice utilization at the floorplan | 53% | 52.8% (flow), 53.7% (floorplan check) | slice floorplan and `make check-floorplan` |
| Channels between slices | at most 12 um | 11.952 um | `make check-floorplan`, run 7 |
| Keep-out | 30 x 30 um, all layers, on the seam | 30.078 x 30.240 um, all layers, on the seam | `make check-floorplan`, run 7 |
| Outline | about twice as wide as tall | 522.666 x 196.560 um, 2.66 | top floorplan, ae21901 |
| Edges, layers, orientations, SRAM pairs, strips, slice chains | as specified | 30 of 30 checks pass; the top's chains are not stitched yet | `make check-floorplan`, run 7 |
| SLVT share | at most 28% of cells per level | slice 18.68%; top not routed (4.5% placed) | `make cell-mix`, routed slice |
| Hold buffers | under 8% of cell area per level | slice 7.38%; top has no hold repair yet | `make cell-mix`, routed slice |
| DRC and LVS, slice | no class beyond a stock block's | pass, 0 router markers | `slice_full2` |
| Scan shift, slice | every chain shifts as traced | 2 chains of 936 flops pass | `make scan-shift` |
| Coverage | 90% of lines and branches | 100% of 703 lines and 155 branches | `--only coverage` on `signoff/lds.toml`, e9fe132 |
| Testbench mutants, slice | 85% overall, 70% control | 100% and 90% | `slice_full2` |
| Testbench mutants, top | 85% overall, 70% control | 29 of 30 (96.7%) and 16 of 20 (80%) | `--only mutants`, testbench of e9fe132 |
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
- The slice from synthesis to GDS and views, signed off: `signoff run
  signoff/lds_slice.toml --record` at e9fe132 gave SIGNOFF PASS with 27 checks
  passed, and its figures stand in `runs/signoff.csv`
  (`runs/lds_slice/README.md`).
- Own checks: floorplan and scan targets, SLVT share and hold-buffer area,
  scan shift simulation, four-state reset check, and flat timing across the
  levels, each seen to fail on a planted fault.

Open (each miss stands in `signoff/pending`):

- The top's placement misses setup by 679.9 ps, on the pass select inside each
  front end (30 levels, about half of them fanout and wire buffers), and its
  global route overflows (218,894 in total, M6 at 59% of its resource). The
  runs and their causes are in `runs/lds/README.md`. The top has no clock tree,
  routing or GDS, so its sign-off checks after placement stand open.
- Flat timing runs, but on a top without a clock tree it judges nothing of the
  design, and the clock between the top and the slices is not judged.
- The top's scan chains are not stitched, so its scan shift is not simulated.
- RTL freeze is not declared.

## Figures and commits

The slice figures come from the layout built at 6e51fdb (slice RTL unchanged
since) and the sign-off run `slice_full2` of it at e9fe132. The top's figures come from
placement run 7 (RTL of ae21901, flow of 2a9a62f). The testbench figures come
from `signoff run signoff/lds.toml --only lock,design,bench` at e9fe132.
