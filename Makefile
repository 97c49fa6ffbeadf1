# Vaasa-LDS build and checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

SIGNOFF ?= signoff
OPENROAD_CHECK = openroad -no_init -exit

.PHONY: help ci bench mutants xcheck model place slice slice-b0 b0-allowance top check-floorplan signoff clean \
        ci-slice-place ci-slice-early ci-top-views ci-top-synth ci-top-early ci-bench ci-slice-mutants ci-top-mutants ci-bank-tb \
        ci-xcheck ci-xcheck-fault ci-top-pdn ci-check-floorplan ci-check-floorplan-fault \
        ci-coverage ci-cell-mix ci-cell-mix-fault ci-scan-shift ci-metal-space-fault metal-space metal-space-fault clock-slew clock-slew-fault scan-shift scan-shift-fault scan-shift-top cell-mix flat-timing

help:
	@echo "make ci               checks of every landing (.ci/run calls this)"
	@echo "make bench            testbench on the RTL, both levels"
	@echo "make mutants          mutation runs of the testbench, both levels"
	@echo "make xcheck           four-state reset check and the directed bank testbench, in Icarus"
	@echo "make model            Murphi models of the refusal protocol and the bank pipeline"
	@echo "make slice            the slice to GDS and its abstract and timing views"
	@echo "make slice-b0         the slice's B0 ECO on its routed database, to GDS and views, and its allowance"
	@echo "make place            the top through placement on the slice's views"
	@echo "make check-floorplan  floorplan, scan and layer targets on the placed databases"
	@echo "make scan-shift       shift simulation through every chain of the stitched slice"
	@echo "make cell-mix         SLVT share and hold-buffer area of the routed slice"
	@echo "make flat-timing      flat timing of the top with the slices' netlists and SPEF"
	@echo "make metal-space      M1 to M3 gaps under 18 nm in every GDS, and the check on bad and good inputs"
	@echo "make clock-slew       clock-path slew against the SDC's limit on every routed level, and the check on a bad input"
	@echo "make signoff          every level from a clean build to GDS, then signoff and the own checks"

# Testbench, mutants and the four-state check
bench:
	$(SIGNOFF) run signoff/lds_slice.toml --only lock,design,bench --out build/signoff/bench_lds_slice
	$(SIGNOFF) run signoff/lds.toml --only lock,design,bench --out build/signoff/bench_lds

mutants:
	$(SIGNOFF) run signoff/lds_slice.toml --only mutants --out build/signoff/mutants_lds_slice
	$(SIGNOFF) run signoff/lds.toml --only mutants --out build/signoff/mutants_lds

xcheck:
	bash scripts/xcheck.sh
	bash scripts/bank_tb.sh

model:
	$(MAKE) -C model

# Flows
slice:
	$(MAKE) -C flow/lds_slice all

place:
	$(MAKE) -C flow/lds place

check-floorplan:
	CHECK_STAGE=placed $(OPENROAD_CHECK) scripts/check_floorplan.tcl

# Scan shift through every chain, the Vt share and hold-buffer area, and both checks on bad inputs
scan-shift:
	bash scripts/scan_shift.sh lds_slice build/lds_slice/4_1_scan.odb

scan-shift-fault:
	bash scripts/scan_shift_fault.sh lds_slice build/lds_slice/4_1_scan.odb

# The top's chains, through the slices' netlists
scan-shift-top:
	bash scripts/scan_shift.sh lds build/lds/4_1_scan.odb build/lds_slice/final.v

cell-mix:
	CELL_MIX_DB=build/lds_slice/final.odb $(OPENROAD_CHECK) scripts/cell_mix.tcl
	CELL_MIX_DB=build/lds_slice/final.odb bash scripts/cell_mix_fault.sh

# Gaps under the kit's 18 nm on M1 to M3 in each level's GDS, measured whatever the lengths of the edges
metal-space:
	status=0; \
	for level in lds_slice lds_slice_b0 lds; do \
	  top=$${level%_b0}; \
	  bash scripts/metal_space.sh build/$$level/final.gds $$top build/metal_space/$$level 8 || status=1; \
	done; \
	bash scripts/metal_space_fault.sh || status=1; \
	exit $$status

metal-space-fault:
	bash scripts/metal_space_fault.sh

# Clock-path slew at the slow corner against the SDC's limit, on each routed level
SRAM_LIB := /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
clock-slew:
	status=0; \
	for level in lds_slice lds_slice_b0; do \
	  stepping=$$([ $$level = lds_slice_b0 ] && echo B0 || echo A0); \
	  for mode in func shift; do \
	    echo "clock_slew: $$level, $$mode"; \
	    STEPPING=$$stepping CLOCK_SLEW_DB=build/$$level/final.odb CLOCK_SLEW_SPEF=build/$$level/final_slow.spef \
	      CLOCK_SLEW_SDC=constraints/lds_slice_$$mode.sdc CLOCK_SLEW_LIBS=$(SRAM_LIB) \
	      $(OPENROAD_CHECK) scripts/clock_slew.tcl | grep -E '^(clock_slew|PASS|FAIL)' || status=1; \
	  done; \
	done; \
	for mode in func shift; do \
	  echo "clock_slew: lds, $$mode"; \
	  CLOCK_SLEW_DB=build/lds/final.odb CLOCK_SLEW_SPEF=build/lds/final_slow.spef CLOCK_SLEW_SDC=constraints/lds_$$mode.sdc \
	    CLOCK_SLEW_LIBS="$(SRAM_LIB) build/lds_slice/lds_slice_slow.lib" \
	    $(OPENROAD_CHECK) scripts/clock_slew.tcl | grep -E '^(clock_slew|PASS|FAIL)' || status=1; \
	done; \
	bash scripts/clock_slew_fault.sh build/lds_slice/final.odb build/lds_slice/final_slow.spef || status=1; \
	exit $$status

clock-slew-fault:
	bash scripts/clock_slew_fault.sh build/lds_slice/final.odb build/lds_slice/final_slow.spef

# Flat timing of the top with each slice's netlist and SPEF, every mode and corner
flat-timing:
	FLAT_TOP_SPEF=build/lds/final_@corner.spef bash scripts/flat_timing.sh

# B0 stepping of the slice: the ECO on A0's routed slice, its final views and GDS, and its allowance
slice-b0:
	$(MAKE) -C flow/lds_slice eco final gds views STEPPING=B0
	$(MAKE) b0-allowance

b0-allowance:
	ECO_START=build/lds_slice/final.odb ECO_FINAL=build/lds_slice_b0/final.odb $(OPENROAD_CHECK) scripts/eco_allowance.tcl
	ECO_START=build/lds_slice/final.odb bash scripts/eco_allowance_fault.sh

# B0 stepping of the top: the ECO on A0's routed top, on the slices' B0 views and GDS, and its allowance
top-b0:
	$(MAKE) -C flow/lds eco final gds STEPPING=B0
	ECO_START=build/lds/final.odb ECO_FINAL=build/lds_b0/final.odb $(OPENROAD_CHECK) scripts/eco_allowance.tcl

# Full rebuild and sign-off, slice first
signoff:
	$(MAKE) -C flow/lds_slice clean
	$(MAKE) -C flow/lds_slice clean STEPPING=B0
	$(MAKE) -C flow/lds clean
	$(MAKE) -C flow/lds_slice all
	$(SIGNOFF) run signoff/lds_slice.toml --out build/signoff/lds_slice
	$(MAKE) slice-b0
	$(SIGNOFF) run signoff/lds_slice_b0.toml --out build/signoff/lds_slice_b0
	$(MAKE) -C flow/lds all SLICE_VIEWS=$(CURDIR)/build/lds_slice
	$(SIGNOFF) run signoff/lds.toml --out build/signoff/lds
	$(MAKE) top-b0
	$(SIGNOFF) run signoff/lds_b0.toml --out build/signoff/lds_b0
	bash scripts/xcheck.sh
	$(MAKE) check-floorplan
	$(MAKE) scan-shift scan-shift-top cell-mix flat-timing metal-space clock-slew

# CI steps: the slice on cores 0-7, the top's synthesis on 8-11, the benches on 12-14.
# Thread counts are fixed, so that placement repeats exactly.
ci:
	bash scripts/ci.sh

ci-slice-place:
	$(MAKE) -C flow/lds_slice scan CPUS=0-7 THREADS=8

ci-slice-early:
	taskset -c 0-7 $(SIGNOFF) run signoff/lds_slice.toml -j 8 --early build/lds_slice/4_place.odb --out build/signoff/early_lds_slice

ci-top-views:
	$(MAKE) -C flow/lds views CPUS=0-7 THREADS=8

ci-top-synth:
	$(MAKE) -C flow/lds synth CPUS=8-11 THREADS=4

ci-top-early:
	taskset -c 8-11 $(SIGNOFF) run signoff/lds.toml -j 4 --early build/lds/1_synth.v --out build/signoff/early_lds

ci-bench:
	taskset -c 12-14 $(SIGNOFF) run signoff/lds_slice.toml -j 3 --only lock,design,bench --out build/signoff/bench_lds_slice
	taskset -c 12-14 $(SIGNOFF) run signoff/lds.toml -j 3 --only lock,design,bench --out build/signoff/bench_lds

ci-coverage:
	taskset -c 12-14 $(SIGNOFF) run signoff/lds.toml -j 3 --only coverage --out build/signoff/coverage_lds

ci-slice-mutants:
	taskset -c 12-14 $(SIGNOFF) run signoff/lds_slice.toml -j 3 --only mutants --out build/signoff/mutants_lds_slice

ci-top-mutants:
	taskset -c 8-11 $(SIGNOFF) run signoff/lds.toml -j 4 --only mutants --out build/signoff/mutants_lds

ci-metal-space-fault:
	taskset -c 12-14 bash scripts/metal_space_fault.sh

ci-bank-tb:
	taskset -c 12-14 bash scripts/bank_tb.sh

ci-xcheck:
	taskset -c 12-14 bash scripts/xcheck.sh

ci-xcheck-fault:
	taskset -c 12-14 bash scripts/xcheck.sh --fault

ci-top-pdn:
	$(MAKE) -C flow/lds pdn CPUS=0-7 THREADS=8

ci-check-floorplan:
	CHECK_STAGE=floorplan taskset -c 0-7 $(OPENROAD_CHECK) scripts/check_floorplan.tcl

ci-check-floorplan-fault:
	CHECK_STAGE=floorplan taskset -c 0-7 bash scripts/check_floorplan_fault.sh

ci-cell-mix:
	CELL_MIX_DB=build/lds_slice/4_1_scan.odb taskset -c 0-7 $(OPENROAD_CHECK) scripts/cell_mix.tcl

ci-cell-mix-fault:
	CELL_MIX_DB=build/lds_slice/4_1_scan.odb taskset -c 0-7 bash scripts/cell_mix_fault.sh

ci-scan-shift:
	CPUS=0-7 bash scripts/scan_shift.sh lds_slice build/lds_slice/4_1_scan.odb

clean:
	rm -rf build/lds_slice build/lds_slice_b0 build/lds build/signoff build/ci build/xcheck build/xcheck_fault build/top_views \
	  build/scan_shift build/scan_shift_fault build/cell_mix_fault build/metal_space build/metal_space_fault build/clock_slew_fault build/flat_timing build/flat_timing_fault build/eco_allowance_fault
