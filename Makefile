DESIGN = benguela_sga
BUILD = build/$(DESIGN)
THREADS ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/$(DESIGN).toml

include tools/tools.mk

# kit
PDK_ROOT ?= /opt/pdk
CELL_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

CELL_LIB = $(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_CELL_LIB = $(CELL_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF = $(CELL_DIR)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF = $(CELL_DIR)/lef/sky130_fd_sc_hd.lef
MACRO_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)

# the SRAM Liberty sets a 0.04 ns limit on address and mask pins that no cell
# meets, so the flow reads a copy without it and the SDC sets the design's limit
MACRO_LIBS = $(foreach sram,$(SRAMS),$(BUILD)/lib/$(sram)_TT_1p8V_25C.lib)

$(BUILD)/lib/%.lib: $(SRAM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# design
RTL_FILES = $(sort $(wildcard rtl/*.sv))
SDC_FILE = constraints/func.sdc
SHIFT_SDC_FILE = constraints/shift.sdc

export DESIGN THREADS CELL_LIB FAST_CELL_LIB TECH_LEF CELL_LEF MACRO_LEFS MACRO_LIBS
export RTL_FILES SDC_FILE SHIFT_SDC_FILE

# content stamps
# a stage's stamp holds the hashes of its inputs and settings, and is rewritten
# only when they change, so that a stage reruns on new content and not on dates
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# synthesis
SYNTH_DIR = $(BUILD)/synth
SYNTH_CORE_MARGIN ?= 1.5
export SYNTH_CORE_MARGIN
NETLIST = $(SYNTH_DIR)/$(DESIGN).v
export NETLIST

$(SYNTH_DIR)/inputs.sha256: $(RTL_FILES) $(SDC_FILE) $(MACRO_LIBS) tools/synth.tcl FORCE
	$(call write_stamp,$(RTL_FILES) $(SDC_FILE) $(MACRO_LIBS) $(CELL_LIB) tools/synth.tcl,$(SYNTH) $(THREADS) $(SYNTH_CORE_MARGIN) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/cells.txt $(SYNTH_DIR)/slack.txt

# layout stages
# each stage runs flow/STAGE.tcl on the database of the stage before and
# leaves STAGE/$(DESIGN).odb and STAGE/$(DESIGN).def; the floorplan starts
# from the netlist
STAGES = floorplan pdn scan_swap place
floorplan_INPUT = $(NETLIST)
pdn_INPUT = $(BUILD)/floorplan/$(DESIGN).odb
scan_swap_INPUT = $(BUILD)/pdn/$(DESIGN).odb
place_INPUT = $(BUILD)/scan_swap/$(DESIGN).odb

define layout_stage
$(BUILD)/$(1)/inputs.sha256: $$($(1)_INPUT) $$(wildcard flow/$(1).tcl) FORCE
	$$(call write_stamp,$$($(1)_INPUT) flow/$(1).tcl $$(wildcard flow/*.py) $$(wildcard flow/common*.tcl) $(SDC_FILE) $(SHIFT_SDC_FILE),$$(PNR))

$(BUILD)/$(1)/$(DESIGN).def: $(BUILD)/$(1)/inputs.sha256
	STAGE_INPUT=$$($(1)_INPUT) RESULTS_DIR=$(BUILD)/$(1) $$(call pnr_run,flow/$(1).tcl,$(BUILD)/$(1)/$(1).log) > /dev/null \
	  || { tail -n 20 $(BUILD)/$(1)/$(1).log; exit 1; }
	test -s $(BUILD)/$(1)/$(DESIGN).odb

$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/$(DESIGN).def

.PHONY: $(1)
$(1): $(BUILD)/$(1)/$(DESIGN).def
endef

$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

# targets
.PHONY: synth eqcheck early bench check model ci clean

synth: $(NETLIST)

# equivalence of the last netlist with the RTL; later stages set EQ_NETLIST
EQ_DIR = $(BUILD)/equivalence
EQ_NETLIST ?= $(NETLIST)
EQ_STAGES = $(SYNTH_DIR)/stages

eqcheck: $(EQ_NETLIST)
	$(equivalence_check)

early: $(BUILD)/place/$(DESIGN).def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< --out build/signoff/$(DESIGN).early

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/$(DESIGN).bench

check: $(BUILD)/place/$(DESIGN).def
	$(PYTHON) scripts/check_floorplan.py $<

model:
	scripts/run_models.sh

ci:
	$(MAKE) bench
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check
	$(MAKE) eqcheck

clean:
	rm -rf $(BUILD) build/signoff/$(DESIGN).early build/signoff/$(DESIGN).bench
