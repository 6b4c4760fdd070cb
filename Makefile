SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

BUILD := build/flow
export BUILD_DIR := $(BUILD)
# placement results depend on the thread count, so it is fixed
THREADS := 8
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

.PHONY: synth floorplan pdn place cts grt route eco final timing ci-flow FORCE

# A stamp holds the digest of a stage's source files and is rewritten only when
# their content changes, so a fresh checkout over an old build folder redoes
# only the stages whose sources differ.
STAMPS := $(BUILD)/stamps

define source_stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@sha1sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call source_stamp,synth,$(RTL) flow/synth.tcl $(COMMON)))
$(eval $(call source_stamp,floorplan,flow/floorplan.tcl $(SDC) $(COMMON)))
$(eval $(call source_stamp,pdn,flow/pdn.tcl $(COMMON)))
$(eval $(call source_stamp,place,flow/place.tcl $(SDC) $(COMMON)))
$(eval $(call source_stamp,image,flow/layout_image.py))
$(eval $(call source_stamp,timing,flow/timing.tcl $(SDC)))
$(eval $(call source_stamp,cts,flow/cts.tcl flow/clock_branches.tcl flow/clock_balance.tcl flow/rebuffer_chains.tcl $(SDC) $(COMMON)))
$(eval $(call source_stamp,grt,flow/grt.tcl $(SDC) $(COMMON)))
$(eval $(call source_stamp,route,flow/route.tcl $(COMMON)))
$(eval $(call source_stamp,eco,flow/eco.tcl flow/eco_extract.tcl flow/rebuffer_chains.tcl flow/scale_spef.py $(SDC) $(COMMON)))
$(eval $(call source_stamp,eco2,flow/eco.tcl flow/eco_extract.tcl flow/rebuffer_chains.tcl flow/scale_spef.py $(SDC) $(COMMON)))
$(eval $(call source_stamp,eco3,flow/eco.tcl flow/eco_extract.tcl flow/rebuffer_chains.tcl flow/scale_spef.py $(SDC) $(COMMON)))
$(eval $(call source_stamp,eco4,flow/eco.tcl flow/eco_extract.tcl flow/rebuffer_chains.tcl flow/scale_spef.py $(SDC) $(COMMON)))
$(eval $(call source_stamp,final,flow/final.tcl flow/scale_spef.py $(SDC) $(COMMON)))

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/placed.odb $(BUILD)/placed.png timing

$(BUILD)/synth.v: $(STAMPS)/synth.sha
	$(call stage,synth,yosys -c flow/synth.tcl)

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(STAMPS)/floorplan.sha
	$(call stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb $(STAMPS)/pdn.sha
	$(call stage,pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/placed.odb: $(BUILD)/pdn.odb $(STAMPS)/place.sha
	$(call stage,place,$(OPENROAD) flow/place.tcl)

cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/routed.odb
eco: $(BUILD)/eco4.odb
final: $(BUILD)/final.odb

$(BUILD)/cts.odb: $(BUILD)/placed.odb $(STAMPS)/cts.sha
	$(call stage,cts,$(OPENROAD) flow/cts.tcl)

$(BUILD)/grt.odb: $(BUILD)/cts.odb $(STAMPS)/grt.sha
	$(call stage,grt,$(OPENROAD) flow/grt.tcl)

$(BUILD)/routed.odb: $(BUILD)/grt.odb $(STAMPS)/route.sha
	$(call stage,route,$(OPENROAD) flow/route.tcl)

$(BUILD)/eco.odb: $(BUILD)/routed.odb $(STAMPS)/eco.sha
	$(call stage,eco,ECO_ROUND=1 $(OPENROAD) flow/eco.tcl)

# a second round repairs what the first round's routing moved
$(BUILD)/eco2.odb: $(BUILD)/eco.odb $(STAMPS)/eco2.sha
	$(call stage,eco2,ECO_ROUND=2 $(OPENROAD) flow/eco.tcl)

# a third repairs what the second round's routing moved, or copies eco2.odb
# when nothing is left
$(BUILD)/eco3.odb: $(BUILD)/eco2.odb $(STAMPS)/eco3.sha
	$(call stage,eco3,ECO_ROUND=3 $(OPENROAD) flow/eco.tcl)

# a fourth repairs what the third round's routing moved, or copies eco3.odb
$(BUILD)/eco4.odb: $(BUILD)/eco3.odb $(STAMPS)/eco4.sha
	$(call stage,eco4,ECO_ROUND=4 $(OPENROAD) flow/eco.tcl)

$(BUILD)/final.odb: $(BUILD)/eco4.odb $(STAMPS)/final.sha
	$(call stage,final,$(OPENROAD) flow/final.tcl)

LEFS = $(shell echo 'source $(COMMON); puts [concat $$tech_lef $$cell_lef $$pad_lefs [macro_lefs]]' | tclsh)

$(BUILD)/placed.png: $(BUILD)/placed.odb $(STAMPS)/image.sha
	$(call stage,image,klayout -zz -r flow/layout_image.py -rd def=$(BUILD)/placed.def -rd image=$@ -rd lefs="$(LEFS)")

# placed cells coloured by unit, with the SRAMs outlined and named
.PHONY: units
units: $(BUILD)/placed_units.png

$(BUILD)/placed_units.png: $(BUILD)/placed.odb scripts/unit_picture.py
	$(call stage,units,klayout -zz -r scripts/unit_picture.py -rd def=$(BUILD)/placed.def -rd image=$@ -rd lefs="$(LEFS)")

# timing of the placed design in every mode, with the constraint checks
timing: $(foreach mode,$(MODES),$(BUILD)/timing_placed_$(mode).summary)

$(BUILD)/timing_placed_%.summary: $(BUILD)/placed.odb $(STAMPS)/timing.sha
	$(call stage,timing_$*,MODE=$* STAGE=placed $(OPENROAD) flow/timing.tcl)

# CI: the flow through placement, then the gates on constraints, macros,
# supplies and the floorplan targets
ci-flow: $(BUILD)/placed.odb timing
	$(call stage,check_floorplan,openroad -no_init -exit scripts/check_floorplan.tcl)
	@cat $(BUILD)/check_floorplan.log | grep -E '^(ok|FAIL)'
	python3 tests/cases/tm2_wide_space_cases.py $(KIT_RULES)
	python3 scripts/tm2_wide_space.py --def $(BUILD)/placed.def --lefs "$(LEFS)" --map $(PLATFORM_DIR)/sg13g2.map --top kladno_chip --rules $(KIT_RULES)

# functional checks: specification lock, design description and testbench
SIGNOFF_CONFIG := signoff/kladno_chip.toml

.PHONY: bench verify early ci

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

verify:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/verify

early: $(BUILD)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.odb --out build/signoff/early

ci: verify ci-flow early

# GDS: stream-out with the kit's seal ring and metal and active fill
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DIE = $(shell echo 'source $(COMMON); puts [format "%.3f %.3f" $$die_width $$die_height]' | tclsh)
MACRO_GDS = $(shell echo 'source $(COMMON); puts [concat $$io_dir/gds/sg13g2_io.gds $$platform_dir/gds/bondpad_70x70.gds [lmap master $$sram_masters {sram_view $$master gds .gds}]]' | tclsh)

$(eval $(call source_stamp,sealring,$(COMMON)))
$(eval $(call source_stamp,gds,flow/gds.py $(COMMON)))

# the kit's DRC rule values: the global and window density limits of its
# density deck, and TM2.bR's space, width and run
KIT_RULES := $(KLAYOUT_TECH)/tech/drc/rule_decks/sg13g2_tech_default.json
DENSITY_RULES := $(KIT_RULES)

.PHONY: gds
gds: $(BUILD)/final.gds $(BUILD)/final.png

$(BUILD)/final.png: $(BUILD)/final.odb $(STAMPS)/image.sha
	$(call stage,final_image,klayout -zz -r flow/layout_image.py -rd def=$(BUILD)/final.def -rd image=$@ -rd lefs="$(LEFS)")

# The kit's seal ring cell lays its width along y, so it gets the die height as width.
$(BUILD)/sealring.gds: $(STAMPS)/sealring.sha
	$(call stage,sealring,PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/sealring.py -rd width=$(word 2,$(DIE)) -rd height=$(word 1,$(DIE)) -rd output=$(abspath $@))

$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/sealring.gds $(STAMPS)/gds.sha
	$(call stage,gds,klayout -zz -r flow/gds.py -rd def=$(BUILD)/final.def -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd lefs="$(LEFS)" -rd cells=$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds -rd macros="$(MACRO_GDS)" -rd seal=$(BUILD)/sealring.gds -rd rules=$(DENSITY_RULES) -rd out=$@)

# the project's own checks on the final layout and netlist
FINAL := $(BUILD)/final
.PHONY: checks signoff

checks: $(BUILD)/final.odb $(BUILD)/final.gds
	@failed=0; \
	python3 scripts/tm2_wide_space.py --gds $(BUILD)/final.gds --top kladno_chip --rules $(KIT_RULES) || failed=1; \
	python3 scripts/scan_shift.py $(FINAL).v $(BUILD)/scan_chains.txt || failed=1; \
	python3 scripts/reset_four_state.py netlist $(FINAL).v || failed=1; \
	python3 scripts/reset_four_state.py rtl $(RTL) || failed=1; \
	ODB=$(FINAL).odb SPEF=$(FINAL).spef openroad -no_init -threads 4 -exit scripts/clock_tree.tcl || failed=1; \
	ODB=$(FINAL).odb MAX_UTILIZATION=52 openroad -no_init -exit scripts/utilization.tcl || failed=1; \
	ODB=$(FINAL).odb openroad -no_init -exit scripts/gated_flops.tcl || failed=1; \
	python3 scripts/power_ratios.py --netlist $(FINAL).v --spef $(FINAL).spef --work build/power/final || failed=1; \
	python3 scripts/bist_fault.py --netlist $(FINAL).v --work build/bist/final $(BIST_FAULTS) --jobs 2 || failed=1; \
	exit $$failed

# the whole rebuild, the sign-off command and the project's checks
# The project's checks run beside the sign-off command, which records its
# figures in runs/signoff.csv for the record check.
SIGNOFF_JOBS := 8
signoff: $(BUILD)/final.odb $(BUILD)/final.gds
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --record --out build/signoff/full \
		> build/signoff_full.log 2>&1 & judged=$$!; \
	$(MAKE) checks > build/checks.log 2>&1 || failed=1; \
	wait $$judged || failed=1; \
	cat build/signoff_full.log build/checks.log; \
	exit $$failed


# hand-off views, power reports and pinout
# These take the build folder as it stands and never rebuild it, so the
# layout's files are not prerequisites. The Liberty models are written one
# corner per session, because with several corners loaded every model takes
# the slow corner's delays. Their constraints leave out the board's input
# transition and load, which would shift every arc (a setup arc by 0.6 ns).
VIEWS_DIR = $(BUILD)/views
POWER_DIR = $(BUILD)/power
SIGNOFF_OUT = build/signoff/full
VIEW_OPENROAD := openroad -no_init -threads 2 -exit
VIEW_TOP = $(VIEWS_DIR)/kladno_chip

.PHONY: views power pinout

views:
	@mkdir -p $(VIEWS_DIR)
	@for file in final.odb final.gds final.v final_pg.v; do \
		test -f $(BUILD)/$$file || { echo "FAIL no $(BUILD)/$$file"; exit 1; }; \
	done
	cp $(BUILD)/final.gds $(VIEW_TOP).gds
	cp $(BUILD)/final.v $(VIEW_TOP).v
	cp $(BUILD)/final_pg.v $(VIEW_TOP)_pg.v
	ODB=$(BUILD)/final.odb LEF=$(VIEW_TOP).lef $(VIEW_OPENROAD) scripts/views/abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1
	for mode in $(MODES); do tclsh scripts/views/resolve_sdc.tcl constraints/$$mode.sdc $(VIEW_TOP)_$$mode.sdc || exit 1; done
	tclsh scripts/views/resolve_sdc.tcl constraints/func.sdc $(VIEWS_DIR)/model_func.sdc -no_board
	for corner in slow typ fast; do \
		python3 scripts/views/signoff_spef.py --signoff $(SIGNOFF_OUT) --odb $(BUILD)/final.odb \
			--corner $$corner --out $(VIEW_TOP)_$$corner.spef || exit 1; \
		CORNER=$$corner NETLIST=$(VIEW_TOP).v SPEF=$(VIEW_TOP)_$$corner.spef SDC=$(VIEWS_DIR)/model_func.sdc \
			LIB=$(VIEW_TOP)_$$corner.lib $(VIEW_OPENROAD) scripts/views/timing_model.tcl \
			> $(VIEWS_DIR)/model_$$corner.log 2>&1 || exit 1; \
	done
	python3 scripts/views/check_views.py --views $(VIEWS_DIR) --log $(VIEWS_DIR)/readback.log | tee $(VIEWS_DIR)/readback.txt; \
		exit $${PIPESTATUS[0]}

# SPI setup, hold and valid times at the pins from the views, one corner per
# session as for the timing models
SPI_DIR = $(VIEWS_DIR)
VIEW_STA := sta -no_init -no_splash -threads 2 -exit

.PHONY: spi-timing
spi-timing:
	@mkdir -p $(SPI_DIR)
	@failed=0; \
	for corner in slow typ fast; do \
		rm -f $(SPI_DIR)/spi_timing_$$corner.txt; \
		CORNER=$$corner NETLIST=$(VIEW_TOP).v SPEF=$(VIEW_TOP)_$$corner.spef SDC=$(VIEW_TOP)_func.sdc \
			REPORT=$(SPI_DIR)/spi_timing_$$corner.txt $(VIEW_STA) scripts/views/spi_timing.tcl \
			> $(SPI_DIR)/spi_timing_$$corner.log 2>&1 || failed=1; \
		cat $(SPI_DIR)/spi_timing_$$corner.txt || { echo "FAIL no figures, see $(SPI_DIR)/spi_timing_$$corner.log"; failed=1; }; \
	done; \
	exit $$failed

# idle, partial and full-load power from the testbench's runs on the netlist
power:
	@mkdir -p $(POWER_DIR)
	@set -o pipefail; failed=0; \
	python3 scripts/power_ratios.py --netlist $(BUILD)/final.v --spef $(BUILD)/final.spef \
		--work $(POWER_DIR)/work --jobs 2 | tee $(POWER_DIR)/power_ratios.log || failed=1; \
	python3 scripts/views/power_summary.py --work $(POWER_DIR)/work --log $(POWER_DIR)/power_ratios.log \
		--out $(POWER_DIR) || failed=1; \
	exit $$failed

# the pinout document, from the layout database and the pad functions
pinout:
	python3 scripts/pinout.py --odb $(BUILD)/final.odb --out doc/pinout.rst

# memory BIST on the final netlist, clean and with a stuck cell in a buffer,
# an energy and the table SRAM
BIST_FAULTS := --fault u_core.u_buffer.u_buf_ram4 --fault u_core.u_energy.u_energy_ram1 \
	--fault u_core.u_scheduler.u_table_ram

.PHONY: bist-fault
bist-fault:
	python3 scripts/bist_fault.py --netlist $(BUILD)/final.v --work build/bist/final $(BIST_FAULTS) --jobs 2
