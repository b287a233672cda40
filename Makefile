# Springhare-RWE build

LEVEL ?= rwe_slice
VARIANT ?= base
# Threads of the place, tree, routing, ECO and swap stages, which their
# stamps record, so a level always runs at its own count: the slices at 7,
# two side by side, and the tops at 14. THREADS on the command line sets all.
THREADS_rwe_slice ?= 7
THREADS_rwe_top ?= 14
THREADS := $(THREADS_$(LEVEL))
CLOCK_PERIOD_PS ?= 1000
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
# Inputs of the threshold swaps and of the final database (see eco and final)
SWAP_SOURCE ?= 6_route
FINAL_SOURCE_rwe_slice := 6_2_swap
FINAL_SOURCE_rwe_top := 6_2_swap
FINAL_SOURCE ?= $(FINAL_SOURCE_$(LEVEL))

BUILD_DIR := build/$(LEVEL)-$(VARIANT)
FLOW_SDC := constraints/$(LEVEL).func.sdc

export LEVEL VARIANT THREADS CLOCK_PERIOD_PS FLOW_HOME BUILD_DIR FLOW_SDC

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

OPENROAD := openroad -exit -no_init
PROGRESS := { grep --line-buffered -E '^[a-z ]+:|^FAIL|ERROR' || true; }

.PHONY: eco-tree eco-synth eco-route eco-final eco-checks eco-handoff route-image help signoff clock-corners check-routed synth floorplan pdn place cts route eco swap final views congestion feed-points scan-shift reset-sim reset-sim-eco fault-sim ci-flow check-flow check-flow-fault early clean-flow ci unit ci-early-top \
  crossings flat-timing flat-timing-fault scan-inputs scan-outputs slice-views handoff outline-pins outline-pins-fault \
  reserved-bands reserved-bands-fault

help:
	@echo "make [LEVEL=rwe_slice] [VARIANT=base|final] synth|floorplan|pdn|place"
	@echo "make ci-flow       slice through placement, with the flow checks"
	@echo "make early         signoff --early on the placed slice, or the top's netlist"
	@echo "make ci            the continuous integration checks"
	@echo "build folder: $(BUILD_DIR)"

# Views of hardened blocks that a level reads
# The top places on the views of the slice's clock-tree stage, and builds
# its own tree, routes and signs off on those of the routed slice.
SLICE_VIEWS_FILES := rwe_slice.lef rwe_slice_ss.lib rwe_slice_ff.lib rwe_slice_ss.clock
BLOCK_PLACE_VIEWS_rwe_top := $(addprefix build/rwe_slice-$(VARIANT)/views_cts/,rwe_slice.lef rwe_slice_ss.lib rwe_slice_ff.lib)
BLOCK_VIEWS_rwe_top := $(addprefix build/rwe_slice-$(VARIANT)/views/,$(SLICE_VIEWS_FILES))
EXTRA_LEFS_rwe_top := build/rwe_slice-$(VARIANT)/views/rwe_slice.lef

# Files for the GDS stream
# Cells of both thresholds: RVT for logic, SLVT for the clock tree and repair
CELL_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
CELL_GDS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
KLAYOUT_LEFS_rwe_slice := $(CELL_LEFS) \
  $(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x128.lef fakeram7_128x64.lef fakeram7_64x28.lef)
KLAYOUT_LEFS_rwe_top := $(CELL_LEFS) $(EXTRA_LEFS_rwe_top)
KLAYOUT_LEFS := $(KLAYOUT_LEFS_$(LEVEL))
KLAYOUT_GDS_rwe_slice := $(CELL_GDS)
KLAYOUT_GDS_rwe_top := $(CELL_GDS) build/rwe_slice-$(VARIANT)/6_final.gds
KLAYOUT_GDS := $(KLAYOUT_GDS_$(LEVEL))
GDS_ALLOW_EMPTY := fakeram.*

# Layout picture sizes, near each level's aspect
IMAGE_SIZE_rwe_slice := 1200x840
IMAGE_SIZE_rwe_top := 1400x560

# Stage inputs
RTL_DIRS_rwe_slice := common mem slice
RTL_DIRS_rwe_top := common mem slice top
RTL_FILES := $(sort $(wildcard $(patsubst %,rtl/%/*.sv,$(RTL_DIRS_$(LEVEL)))))
SETUP_FILES := flow/$(LEVEL)/setup.tcl $(sort $(filter-out flow/lib/clock.tcl,$(wildcard flow/lib/*.tcl)))
SDC_FILES := $(FLOW_SDC) $(sort $(wildcard constraints/$(LEVEL).*.sdc /opt/signoff/sdc.tcl))
SYNTH_INPUTS := flow/synth.tcl flow/lib/platform.tcl flow/$(LEVEL)/setup.tcl $(RTL_FILES)
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/scan_swap.tcl flow/$(LEVEL)/floorplan.tcl $(SETUP_FILES) $(SDC_FILES)
PDN_INPUTS := flow/pdn.tcl $(SETUP_FILES) $(SDC_FILES)
PLACE_INPUTS := flow/place.tcl $(wildcard flow/$(LEVEL)/place.tcl) flow/scan_stitch.tcl flow/$(LEVEL)/targets.tcl flow/layout_image.py \
  $(SETUP_FILES) $(SDC_FILES)
CTS_INPUTS := flow/cts.tcl flow/lib/clock.tcl flow/$(LEVEL)/clock.tcl $(SETUP_FILES) $(SDC_FILES)
ROUTE_INPUTS := flow/route.tcl flow/repair.tcl flow/$(LEVEL)/clock.tcl $(SETUP_FILES) $(SDC_FILES)
ECO_INPUTS := flow/eco.tcl flow/extract.tcl flow/repair.tcl flow/$(LEVEL)/clock.tcl $(SETUP_FILES) $(SDC_FILES)
SWAP_INPUTS := flow/swap.tcl flow/extract.tcl flow/repair.tcl flow/$(LEVEL)/clock.tcl $(SETUP_FILES) $(SDC_FILES)

# Content stamps
# A stage reruns when the hash of its inputs and settings changes. File dates
# are not enough, because the checkout is laid down afresh while build/ stays.
stamp = $(shell mkdir -p $(BUILD_DIR) && \
  hash=$$( { cat $(2) 2>&1; echo '$(3)'; } | sha256sum | cut -c1-64 ) && \
  if [ "$$(cat $(BUILD_DIR)/$(1).stamp 2>/dev/null)" != "$$hash" ]; then \
    echo $$hash > $(BUILD_DIR)/$(1).stamp; fi)

ifneq ($(filter-out help clean-flow handoff outline-pins outline-pins-fault reserved-bands reserved-bands-fault,$(or $(MAKECMDGOALS),help)),)
STAMPS := $(call stamp,synth,$(SYNTH_INPUTS),$(VARIANT) $(CLOCK_PERIOD_PS) $(FLOW_HOME))
STAMPS += $(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(FLOW_HOME))
STAMPS += $(call stamp,pdn,$(PDN_INPUTS),$(FLOW_HOME))
STAMPS += $(call stamp,place,$(PLACE_INPUTS),$(THREADS) $(FLOW_HOME))
STAMPS += $(call stamp,cts,$(CTS_INPUTS),$(THREADS) $(FLOW_HOME))
STAMPS += $(call stamp,route,$(ROUTE_INPUTS),$(THREADS) $(FLOW_HOME))
STAMPS += $(call stamp,eco,$(ECO_INPUTS),$(THREADS) $(FLOW_HOME))
STAMPS += $(call stamp,swap,$(SWAP_INPUTS),$(SWAP_SOURCE) $(THREADS) $(FLOW_HOME))
endif

# Synthesis
synth: $(BUILD_DIR)/1_synth.v
$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.stamp
	@echo "synth: $(LEVEL) $(VARIANT)"
	yosys -q -l $(BUILD_DIR)/1_synth.log -c flow/synth.tcl
	@grep -E "cells$$|Chip area" $(BUILD_DIR)/synth_stat.rpt

# Floorplan with scan flops, memories, pins and taps
floorplan: $(BUILD_DIR)/2_floorplan.odb
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/floorplan.stamp $(BLOCK_PLACE_VIEWS_$(LEVEL))
	BLOCK_VIEW_DIR=views_cts $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/2_floorplan.log | $(PROGRESS)

# Power grid
pdn: $(BUILD_DIR)/3_pdn.odb
$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/pdn.stamp
	BLOCK_VIEW_DIR=views_cts $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD_DIR)/3_pdn.log | $(PROGRESS)

# Hardened block views, built in the block's own folder
# The block's own make decides whether they are out of date.
# It runs at the block's own thread count, which its stamps record.
BLOCK_THREADS ?= 7
$(addprefix build/rwe_slice-%/views/,$(SLICE_VIEWS_FILES)): FORCE
	$(MAKE) LEVEL=rwe_slice VARIANT=$* THREADS=$(BLOCK_THREADS) views
$(addprefix build/rwe_slice-%/views_cts/,$(SLICE_VIEWS_FILES)): FORCE
	$(MAKE) LEVEL=rwe_slice VARIANT=$* THREADS=$(BLOCK_THREADS) VIEW_STAGE=5_cts VIEW_DIR=views_cts views

# The slice's GDS, which the top's stream takes in
BLOCK_GDS_rwe_top := build/rwe_slice-$(VARIANT)/6_final.gds
build/rwe_slice-%/6_final.gds: FORCE
	$(MAKE) LEVEL=rwe_slice VARIANT=$* THREADS=$(BLOCK_THREADS) final

FORCE:

# Global and detailed placement, with a layout picture
place: $(BUILD_DIR)/4_place.odb
$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/3_pdn.odb $(BUILD_DIR)/place.stamp
	BLOCK_VIEW_DIR=views_cts $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD_DIR)/4_place.log | $(PROGRESS)
	klayout -zz -rd layout_def=$(BUILD_DIR)/4_place.def -rd png=$(BUILD_DIR)/4_place.png \
	  -rd extra_lefs=$(EXTRA_LEFS_$(LEVEL)) -rd size=$(IMAGE_SIZE_$(LEVEL)) -r flow/layout_image.py

# Clock tree with timing repair
cts: $(BUILD_DIR)/5_cts.odb
$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/4_place.odb $(BUILD_DIR)/cts.stamp $(BLOCK_VIEWS_$(LEVEL))
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD_DIR)/5_cts.log | $(PROGRESS)

# Global and detailed routing, fill and antennas
route: $(BUILD_DIR)/6_route.odb
$(BUILD_DIR)/6_route.odb: $(BUILD_DIR)/5_cts.odb $(BUILD_DIR)/route.stamp
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD_DIR)/6_route.log | $(PROGRESS)

# Timing ECO on the routed database: repair, then route again
# It times on the extracted parasitics, upsizes slow clock drivers, repairs,
# legalizes the new and resized cells, routes the touched nets globally,
# and routes every net in detail on its guide, since routing only the
# touched nets around the kept wires stopped on pins without access points
# (DRT-1231, slice-e8 to slice-e10) (flow/eco.tcl, runs/slice-e12.rst).
# Threshold swaps recover setup without touching a wire (flow/swap.tcl);
# SWAP_SOURCE names their input, and FINAL_SOURCE the stage that becomes
# 6_final. The slices take the swaps on the routed database: their sign-off
# runs slice-final-r11s and slice-base-r11s passed routing, DRC and LVS on
# it, and the final slice's setup with it (runs/slice-e9.rst). The top takes
# them too: on the routed final top of top-r11 they took setup at SS from
# -51.8 to +5.0 ps in the flow's extraction (841 cells, runs/top-r12.rst).
eco: $(BUILD_DIR)/6_1_eco.odb
$(BUILD_DIR)/6_1_eco.odb: $(BUILD_DIR)/6_route.odb $(BUILD_DIR)/eco.stamp
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/6_1_eco.log | $(PROGRESS)
swap: $(BUILD_DIR)/6_2_swap.odb
$(BUILD_DIR)/6_2_swap.odb: $(BUILD_DIR)/$(SWAP_SOURCE).odb $(BUILD_DIR)/swap.stamp
	SWAP_SOURCE=$(SWAP_SOURCE) $(OPENROAD) flow/swap.tcl 2>&1 | tee $(BUILD_DIR)/6_2_swap.log | $(PROGRESS)

# Final database and GDS, streamed by KLayout with the platform's layer map
# The SRAMs have abstract views only, so their cells stay empty in the GDS.
final: $(BUILD_DIR)/6_final.gds
$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/$(FINAL_SOURCE).odb flow/final.tcl
	FINAL_SOURCE=$(FINAL_SOURCE) $(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD_DIR)/6_final.log | $(PROGRESS)
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(BLOCK_GDS_$(LEVEL))
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(BUILD_DIR)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD_DIR)/klayout.lyt --lef-files $(BUILD_DIR)/klayout_tech.lef $(KLAYOUT_LEFS) \
	  --reference-dir $(BUILD_DIR) --map-files
	klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(BUILD_DIR)/6_final.def \
	  -rd in_files="$(KLAYOUT_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD_DIR)/6_gds.log | grep -E "ERROR|Writing" || true
	test -s $@

# Functional ECO of the routed tops
# The frozen design (the RTL, flow and routed tops above) stays as it is, so
# that make rebuilds its databases. The ECO's RTL and test changes are the
# patches in eco/, applied in order to a copy of the sources in
# build/eco/tree, where the frozen flow synthesizes the patched top. The
# ECO script then gives the frozen top's final database the register cones
# that changed (flow/feco_cones.py, flow/feco.tcl), and the final stage and
# stream run on the result in build/rwe_top_eco-VARIANT. Sign-off judges it
# with signoff/rwe_top_eco.toml.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREE := build/eco/tree
ECO_SOURCES := Makefile flow rtl tb tests model designs constraints
ECO_DIR := build/rwe_top_eco-$(VARIANT)
FROZEN_TOP := build/rwe_top-$(VARIANT)
ECO_LEFS := $(CELL_LEFS) build/rwe_slice-$(VARIANT)/views/rwe_slice.lef
ECO_LIBS := $(wildcard $(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(addsuffix _RVT_SS_nldm_2*.lib*,AO INVBUF OA SIMPLE SEQ)))

eco-tree:
	mkdir -p $(ECO_TREE)
	cd $(ECO_TREE) && rm -rf $(ECO_SOURCES)
	cp -a $(ECO_SOURCES) $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_TREE) -p1 --batch --forward --reject-file=- < $$patch || exit 1; \
	done

$(ECO_TREE)/build/rwe_top-%/1_synth.v: FORCE
	$(MAKE) eco-tree
	$(MAKE) -C $(ECO_TREE) LEVEL=rwe_top VARIANT=$* synth

eco-synth: $(ECO_TREE)/build/rwe_top-$(VARIANT)/1_synth.v

$(ECO_DIR)/feco_edits.tcl: $(ECO_TREE)/build/rwe_top-$(VARIANT)/1_synth.v $(FROZEN_TOP)/1_synth.v flow/feco_cones.py
	mkdir -p $(ECO_DIR)
	$(PYTHON_EXE) flow/feco_cones.py --frozen $(FROZEN_TOP)/1_synth.v \
	  --patched $(ECO_TREE)/build/rwe_top-$(VARIANT)/1_synth.v \
	  $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_LIBS)) --block rwe_slice --output $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco-route: $(ECO_DIR)/6_1_feco.odb
$(ECO_DIR)/6_1_feco.odb: $(ECO_DIR)/feco_edits.tcl $(FROZEN_TOP)/6_final.odb flow/feco.tcl \
  flow/feco_route.py flow/feco_splice.py flow/feco_fill.tcl
	rm -f $(addprefix $(ECO_DIR)/6_1_feco_,placed.odb touched.txt released.txt wires.json vias.json routed.odb)
	cp $(FROZEN_TOP)/scan_chains.txt $(ECO_DIR)/scan_chains.txt
	BUILD_DIR=$(ECO_DIR) FECO_SOURCE=$(FROZEN_TOP)/6_final.odb FECO_EDITS=$(ECO_DIR)/feco_edits.tcl \
	  $(OPENROAD) flow/feco.tcl 2>&1 | tee $(ECO_DIR)/6_1_feco.log | $(PROGRESS)
	BUILD_DIR=$(ECO_DIR) openroad -python -exit flow/feco_route.py 2>&1 | tee $(ECO_DIR)/6_1_feco_route.log \
	  | $(PROGRESS)
	BUILD_DIR=$(ECO_DIR) openroad -python -exit flow/feco_splice.py 2>&1 | tee $(ECO_DIR)/6_1_feco_splice.log \
	  | $(PROGRESS)
	BUILD_DIR=$(ECO_DIR) $(OPENROAD) flow/feco_fill.tcl 2>&1 | tee $(ECO_DIR)/6_1_feco_fill.log | $(PROGRESS)

eco-final: $(ECO_DIR)/6_final.gds
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_1_feco.odb flow/final.tcl
	BUILD_DIR=$(ECO_DIR) FINAL_SOURCE=6_1_feco $(OPENROAD) flow/final.tcl 2>&1 | tee $(ECO_DIR)/6_final.log | $(PROGRESS)
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb $(BLOCK_GDS_rwe_top)
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(ECO_DIR)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_DIR)/klayout.lyt --lef-files $(ECO_DIR)/klayout_tech.lef $(KLAYOUT_LEFS_rwe_top) \
	  --reference-dir $(ECO_DIR) --map-files
	klayout -zz -rd design_name=rwe_top -rd in_def=$(ECO_DIR)/6_final.def \
	  -rd in_files="$(KLAYOUT_GDS_rwe_top)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map="" -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_DIR)/6_gds.log | grep -E "ERROR|Writing" || true
	test -s $@

# Own checks on the top after the ECO: flow targets, scan shift and its
# broken-chain case (the chains are the frozen top's)
eco-checks: $(ECO_DIR)/6_final.odb
	BUILD_DIR=$(ECO_DIR) LEVEL=rwe_top CHECK_STAGE=6_final $(OPENROAD) flow/check.tcl 2>&1 \
	  | tee $(ECO_DIR)/check_routed.log | $(PROGRESS)
	SCAN_STAGE=6_final tests/scan/run.sh --level rwe_top --variant $(VARIANT) --build $(ECO_DIR)
	! SCAN_STAGE=6_final tests/scan/run.sh --level rwe_top --variant $(VARIANT) --build $(ECO_DIR) \
	  --break-chain $(SCAN_BREAK_CHAIN_rwe_top) > $(ECO_DIR)/scan_shift_break.log 2>&1
	grep -q "FAILED, scan_out\[$(SCAN_BREAK_CHAIN_rwe_top)\]" $(ECO_DIR)/scan_shift_break.log
	@echo "scan: the shift test fails on a broken chain, as it must"

# Hand-off views of the top after the ECO, in build/rwe_top_eco-VARIANT/handoff/,
# and the band check on its abstract
eco-handoff:
	$(MAKE) LEVEL=rwe_top VARIANT=$(VARIANT) BUILD_DIR=$(ECO_DIR) handoff reserved-bands

# Layout picture of the routed block (make LEVEL=rwe_top VARIANT=base route-image)
route-image: $(BUILD_DIR)/6_final.png
$(BUILD_DIR)/6_final.png: $(BUILD_DIR)/6_final.odb flow/layout_image.py
	klayout -zz -rd layout_def=$(BUILD_DIR)/6_final.def -rd png=$@ \
	  -rd extra_lefs=$(EXTRA_LEFS_$(LEVEL)) -rd size=$(IMAGE_SIZE_$(LEVEL)) -r flow/layout_image.py

# Slice supply feed points for sign-off's IR run, where the top's M7 straps
# cross the slice's M6 straps
# (make LEVEL=rwe_slice feed-points; both revisions share the grid)
feed-points: $(BUILD_DIR)/3_pdn.odb flow/feed_points.tcl flow/rwe_top/setup.tcl
	$(OPENROAD) flow/feed_points.tcl 2>&1 | $(PROGRESS)

# Abstract and timing views of a hardened block, one session for each corner
VIEW_STAGE ?= 6_final
VIEW_DIR ?= views
views: $(BUILD_DIR)/$(VIEW_DIR)/$(LEVEL).lef $(BUILD_DIR)/$(VIEW_DIR)/$(LEVEL)_ff.lib $(BUILD_DIR)/$(VIEW_DIR)/$(LEVEL)_tt.lib
$(BUILD_DIR)/$(VIEW_DIR)/$(LEVEL).lef $(BUILD_DIR)/$(VIEW_DIR)/$(LEVEL)_ss.lib $(BUILD_DIR)/$(VIEW_DIR)/$(LEVEL)_ss.clock: \
  $(BUILD_DIR)/$(VIEW_STAGE).odb flow/abstract.tcl flow/bands.tcl
	VIEW_STAGE=$(VIEW_STAGE) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=ss $(OPENROAD) flow/abstract.tcl 2>&1 \
	  | tee $(BUILD_DIR)/$(VIEW_DIR)_ss.log | $(PROGRESS)
$(BUILD_DIR)/$(VIEW_DIR)/$(LEVEL)_ff.lib: $(BUILD_DIR)/$(VIEW_STAGE).odb flow/abstract.tcl
	VIEW_STAGE=$(VIEW_STAGE) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=ff $(OPENROAD) flow/abstract.tcl 2>&1 \
	  | tee $(BUILD_DIR)/$(VIEW_DIR)_ff.log | $(PROGRESS)
# The typical view serves sign-off's typical corner at the top; the top's
# flow times at SS and FF only, so its stages do not read it.
$(BUILD_DIR)/$(VIEW_DIR)/$(LEVEL)_tt.lib: $(BUILD_DIR)/$(VIEW_STAGE).odb flow/abstract.tcl
	VIEW_STAGE=$(VIEW_STAGE) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=tt $(OPENROAD) flow/abstract.tcl 2>&1 \
	  | tee $(BUILD_DIR)/$(VIEW_DIR)_tt.log | $(PROGRESS)

# Hand-off of the routed level to the chip, in build/LEVEL-VARIANT/handoff/
#   LEVEL.gds                    stream, a copy of 6_final.gds
#   LEVEL.lef                    abstract, with a window at every edge pin
#   LEVEL_ss.lib, _tt.lib, _ff.lib   timing views, one session for each corner
#   LEVEL_ss.clock, ...          mean register arrival of each clock
#   LEVEL.v                      netlist, a copy of 6_final.v
#   LEVEL.spef                   parasitics, a copy of 6_final.spef
#   LEVEL.func.sdc, .shift.sdc   constraints by mode, without drivers or flow switches
# The kit has one set of extraction rules, so the one SPEF serves every corner.
# The files read the final database by its absolute path, which no rule
# builds: a missing database stops the target instead of rebuilding layout.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_SOURCE := $(abspath $(BUILD_DIR))/6_final
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/$(LEVEL),.gds .lef .v .spef \
  $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=.%.sdc))
handoff: $(HANDOFF_FILES)
	@for file in $^; do test -s $$file || { echo "handoff: FAIL $$file is empty"; exit 1; }; done
	@ls -l $^ | awk '{print "handoff: " $$5 " " $$NF}'

$(HANDOFF_DIR)/$(LEVEL).%: $(HANDOFF_SOURCE).%
	mkdir -p $(@D)
	cp $< $@

# The abstract comes from the slow corner's session
$(HANDOFF_DIR)/$(LEVEL).lef: $(HANDOFF_DIR)/$(LEVEL)_ss.lib
	test -s $@

$(HANDOFF_DIR)/$(LEVEL)_%.lib: $(HANDOFF_SOURCE).odb $(HANDOFF_SOURCE).spef flow/handoff.tcl flow/bands.tcl
	mkdir -p $(@D)
	HANDOFF_VIEW=timing HANDOFF_CORNER=$* $(OPENROAD) flow/handoff.tcl 2>&1 \
	  | tee $(HANDOFF_DIR)/timing_$*.log | $(PROGRESS)
	test -s $@

$(HANDOFF_DIR)/$(LEVEL).%.sdc: $(HANDOFF_SOURCE).odb $(HANDOFF_SOURCE).spef flow/handoff.tcl \
  constraints/$(LEVEL).%.sdc
	mkdir -p $(@D)
	HANDOFF_VIEW=constraints HANDOFF_MODE=$* $(OPENROAD) flow/handoff.tcl 2>&1 \
	  | tee $(HANDOFF_DIR)/constraints_$*.log | $(PROGRESS)
	test -s $@

# Reserved M6 bands, which the hand-off abstract must leave open
# The slice's abstract for the top is checked with its hand-off abstract.
BAND_LEFS_rwe_slice := $(HANDOFF_DIR)/$(LEVEL).lef $(BUILD_DIR)/views/$(LEVEL).lef
BAND_LEFS_rwe_top := $(HANDOFF_DIR)/$(LEVEL).lef
reserved-bands:
	@for lef in $(BAND_LEFS_$(LEVEL)); do \
	  $(PYTHON_EXE) flow/reserved_bands.py --level $(LEVEL) $$lef || exit 1; \
	done

# The check must also fail on a copy of the hand-off abstract with one M6
# obstruction laid across the lowest band
BAND_FAULT_DIR := build/bands-fault-$(LEVEL)-$(VARIANT)
BAND_FAULT_RECT_rwe_slice := 0 0 10 3
BAND_FAULT_RECT_rwe_top := 0 6 10 9
reserved-bands-fault:
	mkdir -p $(BAND_FAULT_DIR)
	awk '/^[[:space:]]*OBS/ {print; print "    LAYER M6 ;"; print "      RECT $(BAND_FAULT_RECT_$(LEVEL)) ;"; next} 1' \
	  $(HANDOFF_DIR)/$(LEVEL).lef > $(BAND_FAULT_DIR)/$(LEVEL).lef
	! $(PYTHON_EXE) flow/reserved_bands.py --level $(LEVEL) $(BAND_FAULT_DIR)/$(LEVEL).lef \
	  > $(BAND_FAULT_DIR)/bands.log 2>&1
	grep -q "bands: FAIL band .* closed by the obstruction RECT $(BAND_FAULT_RECT_$(LEVEL))" $(BAND_FAULT_DIR)/bands.log
	@echo "bands: the check fails on an abstract with a band closed, as it must"

# Outlines and pins, which both revisions must share
outline-pins:
	$(PYTHON_EXE) flow/outline_pins.py

# The check must also fail on a copy of the final slice's abstract with one
# pin moved by one M3 track
OUTLINE_FAULT_PIN := bc_valid
outline-pins-fault:
	mkdir -p build/outline-fault
	awk '/^  PIN $(OUTLINE_FAULT_PIN)$$/ {pin = 1} pin && $$1 == "RECT" {$$2 += 0.036; $$4 += 0.036; pin = 0} 1' \
	  build/rwe_slice-final/views/rwe_slice.lef > build/outline-fault/rwe_slice.lef
	! $(PYTHON_EXE) flow/outline_pins.py --slice-lef build/rwe_slice-base/views/rwe_slice.lef \
	  build/outline-fault/rwe_slice.lef > build/outline-fault/outline.log 2>&1
	grep -q "outline: FAIL slice LEF: pin $(OUTLINE_FAULT_PIN): " build/outline-fault/outline.log
	@echo "outline: the check fails on a slice with one pin moved, as it must"

# Flat timing of the routed top over every slice copy, in one sta session
# for each mode and corner, four at a time
FLAT_DIR := build/flat-$(VARIANT)
FLAT_TIMEOUT ?= 1800
flat-timing:
	$(PYTHON_EXE) flow/flat_report.py --variant $(VARIANT) --out $(FLAT_DIR) --timeout $(FLAT_TIMEOUT)

# The flat timing must also fail on one copy without parasitics and on a
# late clock into one copy
FLAT_FAULT_COPY := u_slice5
FLAT_FAULT_SDC := tests/flat/late_slice5.sdc
flat-timing-fault:
	mkdir -p $(FLAT_DIR)
	! $(PYTHON_EXE) flow/flat_report.py --variant $(VARIANT) --sessions func-ss --out $(FLAT_DIR)/fault_spef \
	  --timeout $(FLAT_TIMEOUT) --skip-spef $(FLAT_FAULT_COPY) > $(FLAT_DIR)/fault_spef.log 2>&1
	grep -q "flat: func-ss: FAIL [0-9]* drivers without parasitics (.*$(FLAT_FAULT_COPY) " $(FLAT_DIR)/fault_spef.log
	! $(PYTHON_EXE) flow/flat_report.py --variant $(VARIANT) --sessions func-ss --out $(FLAT_DIR)/fault_clock \
	  --timeout $(FLAT_TIMEOUT) --extra-sdc $(FLAT_FAULT_SDC) > $(FLAT_DIR)/fault_clock.log 2>&1
	grep -q "flat: func-ss: FAIL slice means spread .* $(FLAT_FAULT_COPY) latest" $(FLAT_DIR)/fault_clock.log
	@echo "flat: the flat timing fails without a copy's parasitics and on a late copy clock, as it must"

# Clock arrivals of the top's registers and the slices, one session for
# each corner, on a stage of the top that is already built (a report, not
# a check)
CLOCK_STAGE ?= 5_1_cts_tree
clock-corners:
	test -s $(BUILD_DIR)/$(CLOCK_STAGE).odb
	for corner in ss ff; do \
	  CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$$corner $(OPENROAD) flow/clock_corners.tcl 2>&1 \
	    | grep -E '^clock corners:|^FAIL|ERROR' || exit 1; \
	done

# Global-route congestion of the placed block
congestion: $(BUILD_DIR)/4_place.odb
	$(OPENROAD) flow/congestion.tcl 2>&1 | tee $(BUILD_DIR)/4_congestion.log | $(PROGRESS)

# Nets across the slice's east replica, and where the word-3 capture
# registers sit, from the routed database's global-route guides
crossings: $(BUILD_DIR)/6_route.odb
	$(OPENROAD) flow/crossings.tcl 2>&1 | tee $(BUILD_DIR)/6_crossings.log | $(PROGRESS)

# Flow checks for CI
check-flow: $(BUILD_DIR)/4_place.odb
	$(OPENROAD) flow/check.tcl 2>&1 | tee $(BUILD_DIR)/check.log | $(PROGRESS)

# The same checks on the routed block
check-routed: $(BUILD_DIR)/6_final.odb
	CHECK_STAGE=6_final $(OPENROAD) flow/check.tcl 2>&1 | tee $(BUILD_DIR)/check_routed.log | $(PROGRESS)

# Scan shift simulation of the placed level
# It must also fail when one chain is cut short.
SCAN_BREAK_CHAIN_rwe_slice := 3
SCAN_BREAK_CHAIN_rwe_top := 171
SCAN_STAGE ?= 4_place
scan-shift: $(BUILD_DIR)/$(SCAN_STAGE).odb
	SCAN_STAGE=$(SCAN_STAGE) tests/scan/run.sh
	! SCAN_STAGE=$(SCAN_STAGE) tests/scan/run.sh --break-chain $(SCAN_BREAK_CHAIN_$(LEVEL)) > $(BUILD_DIR)/scan_shift_break.log 2>&1
	grep -q "FAILED, scan_out\[$(SCAN_BREAK_CHAIN_$(LEVEL))\]" $(BUILD_DIR)/scan_shift_break.log
	@echo "scan: the shift test fails on a broken chain, as it must"

# Proof for the multicycles on the scan inputs in func: with scan_en low they
# reach no register, clock gate or output of the level, no slice pin but
# scan_in at the top and no SRAM pin in the slice. It must also fail on a
# copy with one register's D pin moved to a scan input.
SCAN_LEVEL_NAME_rwe_slice := slice
SCAN_LEVEL_NAME_rwe_top := top
SLICE_DIR := build/rwe_slice-$(VARIANT)
SCAN_SLICE_VIEW_rwe_top := --slice-view $(SLICE_DIR)/views/rwe_slice_ss.lib
SCAN_PAIRING_rwe_top := slice-views
scan-inputs: $(BUILD_DIR)/$(SCAN_STAGE).odb $(SCAN_PAIRING_$(LEVEL))
	tests/formal/scan_inputs.sh --level $(LEVEL) $(BUILD_DIR)/$(SCAN_STAGE).v $(SCAN_SLICE_VIEW_$(LEVEL)) \
	  --work $(BUILD_DIR)/scan_inputs
	! tests/formal/scan_inputs.sh --level $(LEVEL) $(BUILD_DIR)/$(SCAN_STAGE).v $(SCAN_SLICE_VIEW_$(LEVEL)) \
	  --fault register --work $(BUILD_DIR)/scan_inputs_fault > $(BUILD_DIR)/scan_inputs_fault.log 2>&1
	grep -q "scan inputs: FAIL: with scan_en low a core scan input changes the $(SCAN_LEVEL_NAME_$(LEVEL))" \
	  $(BUILD_DIR)/scan_inputs_fault.log
	@echo "scan inputs: the proof fails on a faulty copy, as it must"

# Proof for the multicycles on the scan outputs in func: with scan_en held
# for func or for shift each scan output equals the last flop of its chain,
# or at the top the scan_out pin of the slice that its scan_in bit enters. It
# must also fail on a copy whose scan_out[0] buffer is an AND gate with a
# functional net.
scan-outputs: $(BUILD_DIR)/$(SCAN_STAGE).odb $(SCAN_PAIRING_$(LEVEL))
	tests/formal/scan_outputs.sh --level $(LEVEL) $(BUILD_DIR)/$(SCAN_STAGE).v $(SCAN_SLICE_VIEW_$(LEVEL)) \
	  --work $(BUILD_DIR)/scan_outputs
	! tests/formal/scan_outputs.sh --level $(LEVEL) $(BUILD_DIR)/$(SCAN_STAGE).v $(SCAN_SLICE_VIEW_$(LEVEL)) \
	  --fault output --work $(BUILD_DIR)/scan_outputs_fault > $(BUILD_DIR)/scan_outputs_fault.log 2>&1
	grep -q "scan outputs: FAIL: with scan_en held for func a scan output is not a copy of its chain's last flop" \
	  $(BUILD_DIR)/scan_outputs_fault.log
	@echo "scan outputs: the proof fails on a faulty copy, as it must"

# Pairing of the slice netlist that the slice proofs ran on with the views
# that the top's proofs read (make VARIANT=base slice-views, after the
# slice's scan-inputs and scan-outputs). It must also fail on the other
# revision's views, whose pins are the same.
SLICE_OTHER_VARIANT := $(if $(filter base,$(VARIANT)),final,base)
SLICE_PROVEN := --proven $(SLICE_DIR)/scan_inputs/proven.sha256 --proven $(SLICE_DIR)/scan_outputs/proven.sha256
slice-views:
	python3 tests/formal/slice_views.py $(SLICE_DIR)/$(SCAN_STAGE).v --views $(SLICE_DIR)/views $(SLICE_PROVEN)
	! python3 tests/formal/slice_views.py $(SLICE_DIR)/$(SCAN_STAGE).v \
	  --views build/rwe_slice-$(SLICE_OTHER_VARIANT)/views $(SLICE_PROVEN) > $(SLICE_DIR)/slice_views_fault.log 2>&1
	grep -q "slice views: FAIL: .* input capacitances differ from the netlist and its parasitics" \
	  $(SLICE_DIR)/slice_views_fault.log
	@echo "slice views: the pairing fails on the $(SLICE_OTHER_VARIANT) views, as it must"

# The flow checks must also fail on a faulty copy of the placed block
check-flow-fault: $(BUILD_DIR)/4_place.odb
	$(OPENROAD) flow/check_fault.tcl 2>&1 | tee $(BUILD_DIR)/check_fault.log | $(PROGRESS)
	! CHECK_STAGE=4_place_fault $(OPENROAD) flow/check.tcl > $(BUILD_DIR)/check_fault_result.log 2>&1
	grep -q "check: FAIL .*memory keep-outs" $(BUILD_DIR)/check_fault_result.log
	grep -q "check: FAIL .*faces" $(BUILD_DIR)/check_fault_result.log
	grep -q "check: FAIL .*SLVT share" $(BUILD_DIR)/check_fault_result.log
	@echo "check: the flow checks fail on the faulty copy, as they must"

ci-flow:
	$(MAKE) LEVEL=rwe_slice VARIANT=base check-flow check-flow-fault scan-shift early

# Constraint and tap checks by sign-off, on the placed block where there is
# one and on the synthesized netlist of a level that is not placed yet
EARLY_INPUT_rwe_slice := $(BUILD_DIR)/4_place.odb
EARLY_INPUT_rwe_top := $(BUILD_DIR)/1_synth.v
early: $(EARLY_INPUT_$(LEVEL))
	signoff run signoff/$(LEVEL).toml -D variant=$(VARIANT) --early $< \
	  --out build/signoff/early-$(LEVEL)-$(VARIANT)

# Model and unit tests
# The shard test must also fail when told to expect a wrong saturation value.
unit:
	python3 model/test_model.py
	tests/shard/run.sh
	! tests/shard/run.sh --expect 1048574 > build/shard_expect_wrong.log 2>&1
	@echo "unit: the shard test fails on a wrong expected value, as it must"
	$(MAKE) reset-sim
	$(MAKE) fault-sim

# Four-state reset simulation in Icarus
# It must also fail when a ready register is forced unknown, and when a reset
# synchronizer's first stage is not cleared by its reset: in the module, where
# each of its three checks fails, and in each instance alone, where the check
# of that instance fails.
reset-sim:
	tests/reset/run.sh --variant base
	tests/reset/run.sh --variant final
	! tests/reset/run.sh --variant base --fault > build/reset_fault.log 2>&1
	grep -q "unknown control output" build/reset_fault.log
	@echo "reset: the reset test fails on an unknown ready, as it must"
	! tests/reset/run.sh --variant base --sync-fault all > build/reset_sync_all.log 2>&1
	grep -q "ERROR power-up: pipe 0 eg_req_ready first high at clk edge 3" build/reset_sync_all.log
	grep -q "ERROR core reset 1: access with setup edge at pclk edge 3 after rst_n rose completed OKAY" build/reset_sync_all.log
	grep -q "ERROR short APB reset within core reset 3: STATUS 000003d2" build/reset_sync_all.log
	! tests/reset/run.sh --variant base --sync-fault core > build/reset_sync_core.log 2>&1
	grep -q "ERROR core reset 1: pipe 0 eg_req_ready first high at clk edge 3" build/reset_sync_core.log
	! tests/reset/run.sh --variant base --sync-fault core_pclk > build/reset_sync_core_pclk.log 2>&1
	grep -q "ERROR core reset 1: access with setup edge at pclk edge 3 after rst_n rose completed OKAY" \
	  build/reset_sync_core_pclk.log
	! tests/reset/run.sh --variant base --sync-fault power > build/reset_sync_power.log 2>&1
	grep -q "ERROR short APB reset within core reset 3: STATUS 000003d2" build/reset_sync_power.log
	@echo "reset: the reset test fails on each reset synchronizer fault, as it must"

# The same simulation on the ECO's patched sources (make eco-tree first; this
# target does not copy the tree again, since other checks may be reading it)
reset-sim-eco:
	test -x $(ECO_TREE)/tests/reset/run.sh || { echo "reset: FAIL, no ECO tree; run make eco-tree"; exit 1; }
	$(ECO_TREE)/tests/reset/run.sh --variant base
	$(ECO_TREE)/tests/reset/run.sh --variant final

# Forced slice status test, outside the sign-off bench
# It must also fail when the release is answered with status 6 (free ID),
# which a release can return.
fault-sim:
	mkdir -p build
	tests/fault/run.sh --variant base
	tests/fault/run.sh --variant final
	! tests/fault/run.sh --variant base --force-status 6 > build/fault_legal.log 2>&1
	grep -q "ERROR base/fault line [0-9]* cycle [0-9]*: R 044: data expected 000000e2 got 000000c2" build/fault_legal.log
	@echo "fault: the fault test fails on a legal answer, as it must"

# Function and coverage checks of one level and variant, as in function-rwe_slice-base
SIGNOFF_JOBS ?= 2
function-%:
	signoff run signoff/$(word 1,$(subst -, ,$*)).toml -D variant=$(word 2,$(subst -, ,$*)) \
	  -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/function-$*

# Function and coverage checks of the top after the ECO, on the patched
# sources in build/eco/tree (make eco-tree first)
function-rwe_top_eco-%:
	signoff run signoff/rwe_top_eco.toml -D variant=$* \
	  -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/function-rwe_top_eco-$*

# Continuous integration
CI_JOBS := unit function-rwe_slice-base function-rwe_slice-final function-rwe_top-base \
  function-rwe_top-final function-rwe_top_eco-base function-rwe_top_eco-final ci-flow ci-early-top \
  reset-sim-eco
ci:
	signoff lock
	mkdir -p build
	$(MAKE) eco-tree
	$(MAKE) -j$(words $(CI_JOBS)) $(CI_JOBS)
	@echo "ci: all checks passed"

ci-early-top:
	$(MAKE) LEVEL=rwe_top VARIANT=base early

# Every level and revision from the sources to GDS, then the sign-off
# command and the project's own checks on the routed databases. Each check
# runs even when one before it fails; the target fails at the end if any did.
SIGNOFF_VARIANTS ?= base final
signoff:
	mkdir -p build
	failed=0; \
	for variant in $(SIGNOFF_VARIANTS); do \
	  $(MAKE) LEVEL=rwe_slice VARIANT=$$variant final views && \
	  $(MAKE) LEVEL=rwe_top VARIANT=$$variant final || exit 1; \
	  $(MAKE) LEVEL=rwe_slice VARIANT=$$variant SCAN_STAGE=6_final check-routed scan-shift scan-inputs scan-outputs || failed=1; \
	  $(MAKE) LEVEL=rwe_top VARIANT=$$variant SCAN_STAGE=6_final check-routed scan-shift scan-inputs scan-outputs || failed=1; \
	  $(MAKE) LEVEL=rwe_slice VARIANT=$$variant handoff reserved-bands reserved-bands-fault || failed=1; \
	  $(MAKE) LEVEL=rwe_top VARIANT=$$variant handoff reserved-bands reserved-bands-fault || failed=1; \
	  $(MAKE) VARIANT=$$variant flat-timing || failed=1; \
	  signoff run signoff/rwe_slice.toml -D variant=$$variant --out build/signoff/rwe_slice-$$variant || failed=1; \
	  signoff run signoff/rwe_top.toml -D variant=$$variant --out build/signoff/rwe_top-$$variant || failed=1; \
	  $(MAKE) LEVEL=rwe_top VARIANT=$$variant eco-final || exit 1; \
	  $(MAKE) LEVEL=rwe_top VARIANT=$$variant eco-checks eco-handoff || failed=1; \
	  signoff run signoff/rwe_top_eco.toml -D variant=$$variant --out build/signoff/rwe_top_eco-$$variant || failed=1; \
	done; \
	$(MAKE) outline-pins outline-pins-fault || failed=1; \
	$(MAKE) reset-sim || failed=1; \
	$(MAKE) eco-tree && $(MAKE) reset-sim-eco || failed=1; \
	if [ $$failed -ne 0 ]; then echo "signoff: FAIL, see the lines above"; exit 1; fi
	@echo "signoff: every level and revision built and checked"

clean-flow:
	rm -rf $(BUILD_DIR)
