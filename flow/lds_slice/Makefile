# Bank slice flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT  := $(abspath $(FLOW_DIR)/../..)
COMMON   := $(PROJECT)/flow/common
# Stepping: A0 builds the slice from its RTL; B0 is the ECO on A0's routed database, in a folder of its own
STEPPING ?= A0
A0_BUILD := $(PROJECT)/build/lds_slice
ifeq ($(STEPPING),B0)
BUILD    ?= $(PROJECT)/build/lds_slice_b0
FINAL_INPUT := 6_5_eco.odb
else
BUILD    ?= $(A0_BUILD)
FINAL_INPUT := 6_3_fill.odb
endif

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Eight threads on cores of their own
CPUS    ?= 7-14
THREADS ?= 8

export FLOW_DIR PROJECT COMMON BUILD PLATFORM_DIR THREADS STEPPING A0_BUILD FINAL_INPUT

ORFS_RESULTS := $(BUILD)/orfs/results/asap7/lds_slice/base
ORFS_REPORTS := $(BUILD)/orfs/reports/asap7/lds_slice/base
DESIGN_JSON  := $(PROJECT)/designs/lds_slice.json
RTL_FILES    := $(addprefix $(PROJECT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                  $(DESIGN_JSON))) $(wildcard $(PROJECT)/rtl/*.vh) $(DESIGN_JSON)
SDC_FILES    := $(PROJECT)/constraints/lds_slice_func.sdc $(PROJECT)/constraints/lds_slice_shift.sdc
COMMON_TCL   := $(wildcard $(COMMON)/*.tcl)

# The platform sets DONT_USE_CELLS itself, so the whole list goes on the command line.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Run a script in its own session, with its log and its time
openroad = taskset -c $(CPUS) /usr/bin/time -f 'time: $(1) %e s, %M kB' \
    openroad -threads $(THREADS) -no_init -exit $(2) 2>&1 | tee $(BUILD)/logs/$(1).log

.PHONY: all synth floorplan pdn place scan cts grt route eco final gds views abstract images record clean
all: views gds

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
scan: $(BUILD)/4_1_scan.odb
cts: $(BUILD)/5_cts.odb
grt: $(BUILD)/6_1_grt.odb
route: $(BUILD)/6_3_fill.odb
eco: $(BUILD)/6_5_eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
views: $(BUILD)/lds_slice.lef
abstract: views

$(BUILD)/logs:
	mkdir -p $(BUILD)/logs $(BUILD)/reports

$(BUILD)/1_synth.v: $(RTL_FILES) $(FLOW_DIR)/config.mk $(PROJECT)/constraints/lds_slice_func.sdc | $(BUILD)/logs
	rm -rf $(BUILD)/orfs
	taskset -c $(CPUS) /usr/bin/time -f 'time: 1_synth %e s, %M kB' \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk FLOW_HOME=$(FLOW_HOME) \
	  WORK_HOME=$(BUILD)/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' synth \
	  2>&1 | tee $(BUILD)/logs/1_synth.log
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/reports/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pins.tcl $(COMMON_TCL) $(SDC_FILES)
	$(call openroad,2_floorplan,$(FLOW_DIR)/floorplan.tcl)

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(FLOW_DIR)/pdn.tcl $(COMMON_TCL)
	$(call openroad,3_pdn,$(FLOW_DIR)/pdn.tcl)

# Placement, then the scan shift constraints on the placed design
$(BUILD)/4_place.odb: $(BUILD)/3_pdn.odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/shift_check.tcl \
                      $(COMMON_TCL) $(SDC_FILES)
	$(call openroad,4_place,$(FLOW_DIR)/place.tcl)
	$(call openroad,4_place_shift,$(FLOW_DIR)/shift_check.tcl) || { rm -f $@; exit 1; }

$(BUILD)/4_1_scan.odb: $(BUILD)/4_place.odb $(FLOW_DIR)/scan_stitch.tcl $(COMMON_TCL) $(SDC_FILES)
	$(call openroad,4_1_scan,$(FLOW_DIR)/scan_stitch.tcl)

$(BUILD)/5_cts.odb: $(BUILD)/4_1_scan.odb $(FLOW_DIR)/cts.tcl $(COMMON_TCL) $(SDC_FILES)
	$(call openroad,5_cts,$(FLOW_DIR)/cts.tcl)

$(BUILD)/6_1_grt.odb: $(BUILD)/5_cts.odb $(FLOW_DIR)/grt.tcl $(COMMON_TCL) $(SDC_FILES)
	$(call openroad,6_1_grt,$(FLOW_DIR)/grt.tcl)

$(BUILD)/6_2_route.odb: $(BUILD)/6_1_grt.odb $(FLOW_DIR)/route.tcl $(COMMON_TCL)
	$(call openroad,6_2_route,$(FLOW_DIR)/route.tcl)

$(BUILD)/6_3_fill.odb: $(BUILD)/6_2_route.odb $(FLOW_DIR)/fill.tcl $(COMMON_TCL)
	$(call openroad,6_3_fill,$(FLOW_DIR)/fill.tcl)

# B0: hold and transition ECO on A0's routed database, with the B0 constraints
$(BUILD)/6_4_eco.odb: $(A0_BUILD)/6_3_fill.odb $(FLOW_DIR)/eco.tcl $(COMMON_TCL) $(SDC_FILES) | $(BUILD)/logs
	@test "$(STEPPING)" = B0 || { echo "the ECO is the B0 stepping: run it with STEPPING=B0"; exit 1; }
	$(call openroad,6_4_eco,$(FLOW_DIR)/eco.tcl)

# B0: Vt swaps of the drivers still over the transition limit, on the ECO's routes
$(BUILD)/6_5_eco.odb: $(BUILD)/6_4_eco.odb $(FLOW_DIR)/eco_vt.tcl $(FLOW_DIR)/eco_vt_apply.tcl $(COMMON_TCL) $(SDC_FILES)
	$(call openroad,6_5_eco,$(FLOW_DIR)/eco_vt.tcl)
	$(call openroad,6_5_eco_apply,$(FLOW_DIR)/eco_vt_apply.tcl)

# The final database, DEF, netlist and SPEF, then shift timing on them
$(BUILD)/final.odb: $(BUILD)/$(FINAL_INPUT) $(FLOW_DIR)/final.tcl $(FLOW_DIR)/final_shift.tcl $(COMMON_TCL) $(SDC_FILES)
	$(call openroad,7_final,$(FLOW_DIR)/final.tcl) || { rm -f $@; exit 1; }
	$(call openroad,7_final_shift,$(FLOW_DIR)/final_shift.tcl) || { rm -f $@; exit 1; }

# Stream out by KLayout with the platform's layer map, as the stock flow does
# The technology's LEF paths are written relative to the DEF's folder, or the GDS loses its vias.
# fakeram7_256x32 has no layout in the kit and stays a black box.
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
GDS_FILES := $(foreach vt,L R SL SRAM,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KLAYOUT_LEFS) --reference-dir $(BUILD)

$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/klayout.lyt
	cd $(BUILD) && GDS_ALLOW_EMPTY='fakeram7_256x32' taskset -c $(CPUS) /usr/bin/time -f 'time: 8_gds %e s, %M kB' \
	  klayout -zz -rd design_name=lds_slice -rd in_def=final.def -rd in_files='$(GDS_FILES)' \
	  -rd seal_file= -rd out_file=final.gds -rd tech_file=klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/8_gds.log
	! grep -q ERROR $(BUILD)/logs/8_gds.log || { rm -f $@; exit 1; }

# Views from the routed slice, one session a corner, so that each view has its own corner's delays
$(BUILD)/lds_slice.lef: $(BUILD)/final.odb $(FLOW_DIR)/abstract.tcl $(COMMON_TCL) $(SDC_FILES)
	CORNER=fast $(call openroad,9_views_fast,$(FLOW_DIR)/abstract.tcl)
	CORNER=typical $(call openroad,9_views_typical,$(FLOW_DIR)/abstract.tcl)
	CORNER=slow $(call openroad,9_views_slow,$(FLOW_DIR)/abstract.tcl)

# Pictures of the placed and the routed slice
images: $(BUILD)/4_place.odb $(BUILD)/final.odb $(FLOW_DIR)/images.tcl
	IMAGE=placed IMAGE_ODB=4_place.odb QT_QPA_PLATFORM=offscreen $(call openroad,images_placed,$(FLOW_DIR)/images.tcl)
	IMAGE=routed IMAGE_ODB=final.odb QT_QPA_PLATFORM=offscreen $(call openroad,images_routed,$(FLOW_DIR)/images.tcl)

# Report excerpts for the run record, with the sign-off verdicts where those runs exist
SIGNOFF_RUNS ?= $(PROJECT)/build/signoff/slice_full2 $(PROJECT)/build/signoff/slice_decks2
record: images
	python3 $(FLOW_DIR)/record.py $(BUILD) $(PROJECT)/runs/lds_slice $(wildcard $(SIGNOFF_RUNS))

clean:
	rm -rf $(BUILD)/orfs $(BUILD)/logs $(BUILD)/reports $(BUILD)/*.odb $(BUILD)/*.v $(BUILD)/*.lef $(BUILD)/*.lib \
	  $(BUILD)/*.def $(BUILD)/*.spef $(BUILD)/*.gds $(BUILD)/*.lyt
