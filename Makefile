SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

BUILD := build/flow
export BUILD_DIR := $(BUILD)
THREADS ?= 4
OPENROAD := openroad -no_init -threads $(THREADS) -exit
MODES := func bist shift

RTL := $(wildcard rtl/*.v)
SDC := $(wildcard constraints/*.sdc)
COMMON := flow/common.tcl

# run a stage, keep its log, and note its wall time
define stage
	@mkdir -p $(BUILD)
	@start=$$(date +%s); \
	if ! $(2) > $(BUILD)/$(1).log 2>&1; then tail -30 $(BUILD)/$(1).log; echo "$(1) failed, see $(BUILD)/$(1).log"; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/runtimes.txt
endef

.PHONY: synth floorplan pdn place timing ci-flow

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/placed.odb $(BUILD)/placed.png timing

$(BUILD)/synth.v: $(RTL) flow/synth.tcl $(COMMON)
	$(call stage,synth,yosys -c flow/synth.tcl)

$(BUILD)/floorplan.odb: $(BUILD)/synth.v flow/floorplan.tcl $(SDC) $(COMMON)
	$(call stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb flow/pdn.tcl $(COMMON)
	$(call stage,pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/placed.odb: $(BUILD)/pdn.odb flow/place.tcl $(SDC) $(COMMON)
	$(call stage,place,$(OPENROAD) flow/place.tcl)

LEFS = $(shell echo 'source $(COMMON); puts [concat $$tech_lef $$cell_lef $$pad_lefs [macro_lefs]]' | tclsh)

$(BUILD)/placed.png: $(BUILD)/placed.odb flow/layout_image.py
	$(call stage,image,klayout -zz -r flow/layout_image.py -rd def=$(BUILD)/placed.def -rd image=$@ -rd lefs="$(LEFS)")

# timing of the placed design in every mode, with the constraint checks
timing: $(foreach mode,$(MODES),$(BUILD)/timing_placed_$(mode).summary)

$(BUILD)/timing_placed_%.summary: $(BUILD)/placed.odb flow/timing.tcl $(SDC)
	$(call stage,timing_$*,MODE=$* STAGE=placed $(OPENROAD) flow/timing.tcl)

# CI: the flow through placement, then the gates on constraints, macros,
# supplies and the floorplan targets
ci-flow: $(BUILD)/placed.odb timing
	$(call stage,check_floorplan,openroad -no_init -exit scripts/check_floorplan.tcl)
	@cat $(BUILD)/check_floorplan.log | grep -E '^(ok|FAIL)'

# functional checks: specification lock, design description and testbench
SIGNOFF_CONFIG := signoff/kladno_chip.toml

.PHONY: bench early ci

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

early: $(BUILD)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.odb

ci: bench ci-flow early
