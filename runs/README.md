# Runs

Each row is a run that decided something. The records beside this file give
the cause, the fix and report excerpts, and the folders hold the layout
pictures.

| Run | Commit | Result | Record |
|---|---|---|---|
| First synthesis of both levels, LANES study at 4 to 10 lanes | 48ffd6b, 11f3028 | slice 14,615 cells, top 51,407 cells (logic 50,953 without buffers and ties) at 8 lanes; LANES stays 8 | [lanes.md](lanes.md) |
| Slice to GDS, `make -C flow/lds_slice all`, and its sign-off | f84e90f | routed, 0 DRC markers; setup -22.7 ps, hold +2.2 ps, drop 1.07% | [lds_slice/README.md](lds_slice/README.md) |
| Top floorplan and placement, `make -C flow/lds place` | a801a15 | floorplan and grid pass the floorplan check; placement does not converge, WNS -1513.7 ps at global placement | [lds/README.md](lds/README.md) |
| Top placement with repair buffers kept off the slices | e833941 | legal in 900 s; setup -4025 ps (register to register -990.5 ps), hold met, global routing overflows (M6 108%) | [lds/README.md](lds/README.md) |
| Slice second run: finer SRAM grid, wider margins | 9be10f2 | global route +7.3 / +13.6 ps; detailed route stopped unfinished | [lds_slice/README.md](lds_slice/README.md) |
| Front-end timing in RTL, estimate before placement | 49f0f8c | worst register-to-register slack -434 -> -120 ps, 52,938 cells (size check pass) | commit message |
| LANES by placed count, both levels at 8 and 6 lanes | e219876, 248ec9e | 234,100 cells at 8 lanes, 193,200 at 6; LANES set to 6 | [lanes.md](lanes.md) |
| Slice at 6 lanes to GDS, `make -C flow/lds_slice all`, and its sign-off | 6e51fdb (layout), e9fe132 (sign-off) | setup +31.6 ps, hold +12.4 ps, drop 0.59%; SIGNOFF PASS, figures recorded | [lds_slice/README.md](lds_slice/README.md) |
| Top placements at 6 lanes, runs 1 to 7 | 248ec9e to 2a9a62f | -1081.4 -> -679.9 ps; front ends packed into their strips; overflow 218,894 | [lds/README.md](lds/README.md) |
| Top back end on run 7's placement: scan stitching, shift simulation, clock tree, hold repair, global route | ea32920, 330c1d9 | 32 of 32 chains shift; tree 632 ps mean, slices balanced within 43 ps; 11,877 hold buffers (7.7%); global route stopped at pin access on half B | [lds/README.md](lds/README.md) |
| Top routing estimate, cause and cure, runs c1 to c7 | fc1e682 | overflow 218,894 -> 7,900 (M6 halved over the slices' M5 obstruction; corridor 11.88 um) | [lds/README.md](lds/README.md) |
| Slice with every pin on M3, and its sign-off `slice_m3` | fc1e682, bb91c27 (layout), 526747c (sign-off) | routed after one mending round; +13.9 / +13.9 ps, drop 0.63%; SIGNOFF FAIL on 5 pins' slew (151.5 ps) | [lds_slice/README.md](lds_slice/README.md) |
| Front-end pass loop in RTL, top placements P1 and P2 on the new floorplan | b8ede6a | -842.9 ps (previous RTL) -> -801.1 ps; die 526.176 x 199.800 um | [lds/README.md](lds/README.md) |
| Top placement P3 on the routed slice's views, with setup repair at placement; its scan stitching, clock tree and hold repair | b8ede6a (RTL), 407efc5 and f25e820 (flow) | -812.4 -> -59.9 ps placed; -290.1 ps after the tree, clock-gate enables worst; 13,287 hold buffers (7.99%) | [lds/README.md](lds/README.md) |
| Slice rebuilt from an empty build folder, and its sign-off `lds_slice_rec` | 682fdb9 | SIGNOFF PASS; setup +10.5 ps, hold +11.9 ps, drop 0.63%; figures recorded | [lds_slice/README.md](lds_slice/README.md) |
| Top run P6 from an empty build folder: placement, scan, tree with a buffer per slice clock pin, global and detailed routing (two passes), fill, final and GDS, and its sign-off `lds_p6` | 682fdb9 (flow), 9d0a602 (RTL) | -74.7 ps placed, -411.0 ps and hold -126.0 ps extracted; overflow 487; 16,091 markers; 32 of 32 chains shift on the routed netlist | [lds/README.md](lds/README.md) |
| Top run P7 at the current RTL: drain flags registered, slice chains in the RTL, slice centre feeds; and P8, P7's placement with another front end | 3483386, e4ed174 (P7); P8 with a front-end change that was not committed | P7: -197.2 ps placed, -345.1 ps after the tree, overflow 933 (M7 530 at the corridor crossing); P8: -189.4 ps placed, not taken | [lds/README.md](lds/README.md) |
| Slice B0 stepping, `make slice-b0`, and its partial sign-off `lds_slice_b0` | 5ad1539 | 455 cells added, 22 resized (2.87%), largest move 0.810 um; 0 DRC markers; 20 checks pass: setup +8.7 ps, hold +3.5 ps (10 ps uncertainty), worst slew 106.6 ps, equal to A0's netlist, [frozen] unchanged | [lds_slice/README.md](lds_slice/README.md) |
| Top run P9 from an empty build folder through the global route: bank and row ahead of the input register, its load without `rst_n`, pass bank registers per bank | 139bcdc (RTL), 2414104 (flow and grid) | -13.5 ps placed (target -45 ps met), -135.5 ps after the tree and hold repair, -156.7 ps and hold -108.0 ps on the global route; overflow 1,258 (M7 697) at half B's west column; 32 of 32 chains shift | [lds/README.md](lds/README.md) |
| Top placement P10: P9's netlist with each column's return merge in its own corridor, and both placements' routing estimates | 9da3deb | estimate's overflow 12,895 -> 9,218 (M7 682 -> 214); placed -95.8 ps against P9's -13.5 ps on the front ends' own paths | [lds/README.md](lds/README.md) |
| Slice B0 sign-off, `signoff run signoff/lds_slice_b0.toml --record` (`lds_slice_b0_rec`) | 5ad1539 (layout), 139bcdc (sign-off) | SIGNOFF PASS, 28 checks; power 45.02 mW, drop 0.634% / 0.468%; figures recorded | [lds_slice/README.md](lds_slice/README.md) |
| P10's scan stitching and clock tree, stopped in hold repair | 9da3deb | -158.3 ps before repair, -26.9 ps after 5,560 s of setup repair | [lds/README.md](lds/README.md) |
| Hold repair after the tree in one pass and with the functional paths first, both from P9's tree | 7bca1bd | setup -169.0 ps (one pass) and -147.0 ps (functional first) from -145.4 ps; hold +9.6 ps in both | [lds/README.md](lds/README.md) |
| Top placement P11 with one-hot banks in the front end, its scan stitching, shift simulation and tree, and three trial trees | 906b61e (RTL), 9da3deb and 7bca1bd (flow) | -45.1 ps placed; 32 of 32 chains shift; -208.9 ps after the tree before repair, setup repair stalled at -110.3 ps, -163.7 ps after hold repair (hold +7.2 / +3.1 ps, hold cells 7.2% of area, SLVT 7.6%) | [lds/README.md](lds/README.md) |
| Top placement P12: P11 with the old beat's pending banks met by the closed vectors in the pass select, not committed | 1d13653 with that change | -288.2 ps placed against P11's -45.1 ps: the row parity bits' fanout and a long OR chain; dropped | [lds/README.md](lds/README.md) |
| Top run P13 from an empty build folder: the old beat register off its clock gate | 71e7585 | -17.3 ps placed (target -45 ps met), TNS -1,135.0 ps over 200 endpoints; after the tree -138.5 ps, setup repair -13.0 ps, after hold repair -101.7 ps at the address ports, hold +10.4 / -13.4 ps, hold cells 6.6% of area, SLVT 7.5% | [lds/README.md](lds/README.md) |
| Slice rebuilt on a new machine from an empty build folder, its B0 stepping, and its sign-off `lds_slice_s12` | cc329c2 | SIGNOFF PASS, 28 checks; setup +15.6 ps, hold +12.5 ps, power 44.98 mW, drop 0.634%; B0 2.91% of cells changed, its sign-off `lds_slice_b0_s12` SIGNOFF PASS, 29 checks, setup +1.1 ps, hold +4.9 ps | [lds_slice/README.md](lds_slice/README.md) |
| Slice rebuilt on another new machine, its B0 stepping, and both sign-off runs recorded (`lds_slice_s13`, `lds_slice_b0_s13`) | 1900b44 (layout), e4eed69 (records) | SIGNOFF PASS, 27 checks: setup +17.4 ps, hold +14.1 ps, 44.97 mW, drop 0.632%; B0 460 added and 24 resized (2.90%), SIGNOFF PASS, 28 checks: setup +3.5 ps, hold +5.2 ps | [lds_slice/README.md](lds_slice/README.md) |
| Top run P14 from an empty build folder: hold repair at the registers' pins, then the resizer | 71e7585 (RTL), e4eed69 (flow) | -50.0 ps placed; tree -191.1 ps, setup repair -46.4 ps, after hold repair -116.1 ps (port paths into the front ends' late-clocked input registers), hold +10.1 / +5.8 ps, hold cells 7.9%; global route overflow 318, -149.0 ps, hold -94.0 / -83.8 ps; routed (two passes, 16,859 markers, 12,665 in the front ends' strips), filled and streamed: -174.6 ps, hold -114.2 ps extracted; SLVT 7.54%, hold cells 7.88%; sign-off `lds_p14` (recorded) SIGNOFF FAIL, 20 passed: setup -222.2 ps, hold -114.2 ps, drop 2.336%, 1,219 shorts; 32 of 32 chains shift; B0 stopped by its allowance | [lds/README.md](lds/README.md) |
| Top run P15: P14's placement with the tree balanced at its leaves | 9d28b33 | 1,950 leaf buffers; tree stage -61.1 ps (P14 -116.1 ps), hold +4.8 / +6.1 ps, hold cells 6.6%; global route -240.4 ps (P14 -149.0 ps), overflow 372: the routed clock nets undo the balance, left off | [lds/README.md](lds/README.md) |
| Top placement P16: front-end strips sized at 50% | 71e7585 (RTL), fa583e9 with `STRIP_UTIL=0.50` | strips 55.5% / 55.8% after placement (P14 66%), -24.1 ps placed (P14 -50.0 ps), die 545.184 x 199.800 um; the flow's default since; its tree stage ended at -206.0 ps (`rst_n` into the far crossbars' gate enables), hold met, not routed | [lds/README.md](lds/README.md) |
| Top placement P17: far clock gates moved to their registers; its tree stage plain and balanced (P17b); P17b's global route with clock-driver sizing, three ways | 71e7585 (RTL), 1df9c38 and ef485e5 (flow) | -16.2 ps placed (P16 -24.1 ps); tree stage -132.0 ps (P17) and -105.8 ps (P17b), hold met; global route overflow 145, -135.3 ps, hold -74.7 / -69.8 ps, slices 699.9 to 798.9 ps against a mean of 700.2 ps; with the drivers sized on the routes -139.4 ps, hold -77.7 / -80.1 ps, half A's slices 78 ps late; sizing inside an incremental route rerouted the clock nets and lost 100 ps of clock; not routed in detail | [lds/README.md](lds/README.md) |
| Top: P17b's detailed route (stopped at fill on 142 overlaps), tree with a transition margin (P18), clocks on M2 to M7, tree buffered every 60 um (P19), and run P17c, P17b's tree routed to GDS, with its sign-off `lds_p17c` | 71e7585 (RTL), 2deb9cb to 3cf3583 (flow) | P17c: overflow 145, 892 markers after five passes (P14 16,859 after two), extracted -166.4 ps, hold -121.7 / -94.7 ps, 6,762 electrical violations; sign-off `lds_p17c` SIGNOFF OPEN, 22 checks passed, routing 893 violations (P14 16,378), DRC 139, LVS 135 shorts (P14 1,234 and 1,219); P18, P19 and the M2-M7 trial read -186.1 to -300.7 ps on their global routes, the routed clock 70 to 140 ps later than the tree stage's estimate and uneven between the halves | [lds/README.md](lds/README.md) |
| Top run P20 from an empty build folder at the RTL of caf8854 (power-up mode fix), strips held at the frozen 43.578 um, tree at the 30% transition margin, routed to GDS, and its sign-off `lds_p20` | caf8854 (RTL), 49fce3b (flow) | -11.9 ps placed; tree stage -87.8 ps, hold -2.8 / -13.4 ps; global route overflow 727, -181.1 ps, hold -41.0 / -48.6 ps, half B's slices 24 to 71 ps late; 3,928 markers after five passes; extracted -241.9 ps, hold -60.7 / -65.5 ps, 1,914 electrical violations (P17c 6,762); sign-off SIGNOFF OPEN, 22 checks passed, routing 3,934, DRC 639, LVS 269 shorts, drop 2.970%; 32 of 32 chains shift; SLVT 7.64%, hold cells 7.01% | [lds/README.md](lds/README.md) |
| Top run P21: far crossbars moved into the spine at placement, hold repair on the global route's own SPEF and a second global route, routed to GDS, and its sign-off `lds_p21` | caf8854 (RTL), e4d1a60 (flow) | tree stage -68.0 ps (P20 -87.8 ps), hold +2.3 / -5.9 ps; first global route overflow 497, -161.5 ps, hold -83.4 / -111.8 ps; after the hold repair and second route overflow 579, -263.3 ps, hold +7.6 / -4.0 ps; 3,854 markers after five passes; sign-off SIGNOFF OPEN, 22 checks passed: setup -283.3 ps, hold -6.7 ps at FF (P20 -65.5 ps), 1,954 pins over the transition limit, routing 3,856, DRC 608, LVS 316 shorts, drop 2.798%; 32 of 32 chains shift; SLVT 7.43%, hold cells 7.75% | [lds/README.md](lds/README.md) |
| Slice with SRAM clocks driven by BUFx12f and a BUFx8 at its `clk` pin, rebuilt on a new machine, and its A0 and B0 sign-off `lds_slice_s16`, `lds_slice_b0_s16` | d07892c | worst clock-path slew 44.8 ps at SS against the SDC's 60 ps (84.8 ps before); SIGNOFF PASS both: setup +10.4 / +9.5 ps, hold +12.5 / +4.9 ps; no M1-M3 gap under 18 nm | [lds_slice/README.md](lds_slice/README.md) |
| Top run P22: P21's flow on that slice, from an empty build folder, with the own metal spacing and clock-path slew checks | caf8854 (RTL), e4d1a60 (flow), d07892c (slice) | final -225.4 ps, hold -30.5 / -77.8 ps; overflow 667; 3,462 markers; 62 gaps under 18 nm on M1-M3, each on a router marker; 2,685 clock pins over 60 ps; no sign-off run | [lds/README.md](lds/README.md) |
| Slice rebuilt on a fourth machine (`lds_slice_s14`, SIGNOFF PASS, +13.8 / +13.6 ps) and its B0 with Vt swaps for setup (`lds_slice_b0_s14`) | 255d2e0 (layout), 3be7195 (ECO) | B0: -15.8 ps after the ECO's re-route, +3.8 ps after three SLVT swaps, hold +5.1 ps; SIGNOFF FAIL on 5 pins of one net at up to 112.0 ps against 110 ps; a 20% repair margin broke the allowance (845 cells) | [lds_slice/README.md](lds_slice/README.md) |
