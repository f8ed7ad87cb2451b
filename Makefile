DESIGN = benguela_sga
BUILD = build/$(DESIGN)
THREADS ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_RUN = $(SIGNOFF) run -j $(THREADS)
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

# The kit's technology LEF gives met3 and met4 no minimum hole area, so the router left a met3 ring
# around a hole of 0.145 um2 that the kit's deck reads as a fault (rule m3.7, 0.2 um2). The layout
# reads a copy with the rule on both layers (m3.7 and m4.7).
LAYOUT_TECH_LEF = $(BUILD)/lib/$(notdir $(TECH_LEF))

$(LAYOUT_TECH_LEF): $(TECH_LEF)
	@mkdir -p $(@D)
	awk '/^LAYER /{layer=$$2} {print} layer ~ /^met[34]$$/ && /^ *AREA /{print "  MINENCLOSEDAREA 0.2 ;"; added++} \
	  END{if (added != 2) exit 1}' $< > $@.new
	mv $@.new $@

# design
RTL_FILES = $(sort $(wildcard rtl/*.sv))
SDC_FILE = constraints/func.sdc
SHIFT_SDC_FILE = constraints/shift.sdc

export DESIGN THREADS CELL_LIB FAST_CELL_LIB TECH_LEF LAYOUT_TECH_LEF CELL_LEF MACRO_LEFS MACRO_LIBS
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
# from the netlist, and the ECO stage repairs what is left on the routed
# layout with extracted parasitics
STAGES = floorplan pdn scan_swap place cts route eco final
floorplan_INPUT = $(NETLIST)
pdn_INPUT = $(BUILD)/floorplan/$(DESIGN).odb
scan_swap_INPUT = $(BUILD)/pdn/$(DESIGN).odb
place_INPUT = $(BUILD)/scan_swap/$(DESIGN).odb
cts_INPUT = $(BUILD)/place/$(DESIGN).odb
route_INPUT = $(BUILD)/cts/$(DESIGN).odb
eco_INPUT = $(BUILD)/route/$(DESIGN).odb
final_INPUT = $(BUILD)/eco/$(DESIGN).odb
floorplan_FILES = $(LAYOUT_TECH_LEF)
place_FILES = flow/spares.tcl flow/pins.tcl flow/scan_stitch.tcl
cts_FILES = flow/timing.tcl
route_FILES = flow/timing.tcl scripts/antenna_scan.tcl
eco_FILES = flow/timing.tcl scripts/antenna_scan.tcl
final_FILES = flow/timing.tcl
cts_SETTINGS = $(CTS_ARGS)

# antenna scan
# the route stage runs OpenROAD on its layout to find the antenna faults by
# the rules of the flow scripts' sky130hd platform LEFs, which sign-off reads
OPENROAD ?= openroad
SCAN_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(MACRO_LEF_COPIES)
export OPENROAD SCAN_LEFS

# the final stage extracts each corner with the kit's rules
RC_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
export RC_RULES_DIR

define layout_stage
$(BUILD)/$(1)/inputs.sha256: $$($(1)_INPUT) $$(wildcard flow/$(1).tcl) $$($(1)_FILES) FORCE
	$$(call write_stamp,$$($(1)_INPUT) flow/$(1).tcl flow/settings.tcl $$($(1)_FILES) $$(filter-out flow/gds.py,$$(wildcard flow/*.py)) $$(wildcard flow/common*.tcl) $(SDC_FILE) $(SHIFT_SDC_FILE),$$(strip $$(PNR) $$($(1)_SETTINGS)))

$(BUILD)/$(1)/$(DESIGN).def: $(BUILD)/$(1)/inputs.sha256
	STAGE_INPUT=$$($(1)_INPUT) RESULTS_DIR=$(BUILD)/$(1) $$(call pnr_run,flow/$(1).tcl,$(BUILD)/$(1)/$(1).log) > /dev/null \
	  || { tail -n 20 $(BUILD)/$(1)/$(1).log; exit 1; }
	test -s $(BUILD)/$(1)/$(DESIGN).odb

$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/$(DESIGN).def

.PHONY: $(1)
$(1): $(BUILD)/$(1)/$(DESIGN).def
endef

$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

# metal-only revisions
# A metal revision of the layout above leaves the RTL and scripts as they are, so that the stages
# above rebuild its base, and base-check holds the base to the released DEF and netlist. Its RTL and
# bench changes are patches in eco/$(REV), applied to a copy of the sources, and eco/$(REV)/patch.py
# holds its signals and gates. Its stages synthesize the new RTL, map the change onto the base's
# spare cells, rewire the base database, route the changed nets alone, and extract the patched
# layout. With REV unset the released layout is the base itself.
REV ?=

# the base's route stage writes its spare room report, and its final stage its netlist and parasitics
$(BUILD)/route/reports/spare_room.rpt: $(BUILD)/route/$(DESIGN).def ;
$(BUILD)/final/$(DESIGN).v $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(BUILD)/final/$(DESIGN).$(corner).spef): $(BUILD)/final/$(DESIGN).def ;

# $(call eco_layout,DIR,PLAN[,SETTINGS]) builds a metal-only change of the base in DIR from a plan of spare cells:
# the base database rewired, where every net whose pins change loses its wires (edit); those nets routed
# in a scratch session that holds every other net as special wiring, and spliced into the rewired layout
# (route); and the patched layout checked, with its netlist and parasitics (final)
define eco_layout
$(1)/edit/inputs.sha256: $(2) $(BUILD)/final/$(DESIGN).def flow/eco_edit.tcl FORCE
	$$(call write_stamp,$(2) $(BUILD)/final/$(DESIGN).odb flow/eco_edit.tcl flow/settings.tcl flow/timing.tcl,$(PNR))

$(1)/edit/$(DESIGN).def: $(1)/edit/inputs.sha256
	STAGE_INPUT=$(BUILD)/final/$(DESIGN).odb RESULTS_DIR=$(1)/edit ECO_PLAN=$(2) \
	  $$(call pnr_run,flow/eco_edit.tcl,$(1)/edit/edit.log) > /dev/null \
	  || { tail -n 20 $(1)/edit/edit.log; exit 1; }

$(1)/route/inputs.sha256: $(1)/edit/$(DESIGN).def flow/eco_route.tcl scripts/eco_hold.py FORCE
	$$(call write_stamp,$(1)/edit/$(DESIGN).def $(1)/edit/touched_nets.txt flow/eco_route.tcl flow/settings.tcl scripts/eco_hold.py $(MACRO_LEF_COPIES),$(PNR))

$(1)/route/$(DESIGN).def: $(1)/route/inputs.sha256
	$(PYTHON) scripts/eco_hold.py hold $(1)/edit/$(DESIGN).def $(1)/route/scratch.def \
	  --nets $(1)/edit/touched_nets.txt --tech-lef $(TECH_LEF)
	ECO_SCRATCH_DEF=$(1)/route/scratch.def RESULTS_DIR=$(1)/route $(3) \
	  $$(call pnr_run,flow/eco_route.tcl,$(1)/route/route.log) > /dev/null \
	  || { tail -n 20 $(1)/route/route.log; exit 1; }
	$(PYTHON) scripts/eco_hold.py splice $(1)/edit/$(DESIGN).def $$@ \
	  --routed $(1)/route/scratch_routed.def --nets $(1)/edit/touched_nets.txt $(if $(3),--keep-unrouted)
	rm -f $(1)/route/scratch.def

$(1)/final/inputs.sha256: $(1)/route/$(DESIGN).def flow/eco_import.tcl flow/eco_final.tcl FORCE
	$$(call write_stamp,$(1)/route/$(DESIGN).def flow/eco_import.tcl flow/eco_final.tcl flow/settings.tcl flow/timing.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) $(MACRO_LEF_COPIES),$(PNR))

$(1)/final/$(DESIGN).def: $(1)/final/inputs.sha256
	ECO_PATCHED_DEF=$(1)/route/$(DESIGN).def RESULTS_DIR=$(1)/final \
	  $$(call pnr_run,flow/eco_import.tcl,$(1)/final/import.log) > /dev/null \
	  || { tail -n 20 $(1)/final/import.log; exit 1; }
	RESULTS_DIR=$(1)/final $(3) $$(call pnr_run,flow/eco_final.tcl,$(1)/final/final.log) > /dev/null \
	  || { tail -n 20 $(1)/final/final.log; exit 1; }
	rm -f $(1)/final/patched.odb
	cat $(1)/final/reports/checks.txt

$(1)/final/$(DESIGN).odb $(1)/final/$(DESIGN).v: $(1)/final/$(DESIGN).def
endef

ifneq ($(REV),)
REV_DIR = $(BUILD)/$(REV)
REV_SRC = $(REV_DIR)/src
REV_PATCHES = $(sort $(wildcard eco/$(REV)/*.patch))
REV_BASE_FILES = $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/models/*.v tests/cases/* tests/*.py model/*.py)) design.json
REV_RTL_FILES = $(addprefix $(REV_SRC)/,$(RTL_FILES))
REV_SYNTH_DIR = $(REV_DIR)/synth
REV_NETLIST = $(REV_SYNTH_DIR)/$(DESIGN).v
BASE_SHA256 = eco/$(REV)/base.sha256

.PHONY: rev-src base-check rev-map rev-edit rev-route rev-final masks rev-clock-estimate

$(REV_SRC)/inputs.sha256: $(REV_BASE_FILES) $(REV_PATCHES) scripts/rev_design.py FORCE
	$(call write_stamp,$(REV_BASE_FILES) $(REV_PATCHES) scripts/rev_design.py,$(REV_SRC))

$(REV_SRC)/design.json: $(REV_SRC)/inputs.sha256
	rm -rf $(REV_SRC)/rtl $(REV_SRC)/tb $(REV_SRC)/tests $(REV_SRC)/model $(REV_SRC)/design.base.json
	mkdir -p $(REV_SRC)/tests
	cp -r rtl tb model $(REV_SRC)/
	cp -r tests/cases $(wildcard tests/*.py) $(REV_SRC)/tests/
	cp design.json $(REV_SRC)/design.base.json
	for patch in $(REV_PATCHES); do patch -d $(REV_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) scripts/rev_design.py $(REV_SRC)/design.base.json $(REV_SRC) > $@

$(REV_RTL_FILES): $(REV_SRC)/design.json

rev-src: $(REV_SRC)/design.json

# the base must be the released layout, byte for byte
base-check: $(BUILD)/final/$(DESIGN).def
	cd $(BUILD)/final && sha256sum -c $(CURDIR)/$(BASE_SHA256)

# synthesis of the new RTL, for the mapping and as sign-off's synthesized netlist
$(REV_SYNTH_DIR)/inputs.sha256: $(REV_SRC)/design.json $(SDC_FILE) $(MACRO_LIBS) tools/synth.tcl FORCE
	$(call write_stamp,$(REV_RTL_FILES) $(SDC_FILE) $(MACRO_LIBS) $(CELL_LIB) tools/synth.tcl,$(SYNTH) $(THREADS) $(SYNTH_CORE_MARGIN) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))

$(REV_NETLIST): $(REV_SYNTH_DIR)/inputs.sha256
	rm -rf $(REV_SYNTH_DIR)/stages
	SYNTH_DIR=$(REV_SYNTH_DIR) RTL_FILES="$(REV_RTL_FILES)" $(SYNTH) > $(REV_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(REV_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(REV_SYNTH_DIR)/cells.txt $(REV_SYNTH_DIR)/slack.txt

# the change, mapped onto spare cells
REV_MAP_DIR = $(REV_DIR)/map
REV_MAP_INPUTS = $(NETLIST) $(BUILD)/final/$(DESIGN).v $(BUILD)/final/$(DESIGN).def $(REV_NETLIST) $(BUILD)/route/reports/spare_room.rpt \
  eco/$(REV)/patch.py scripts/eco_map.py scripts/netlist_sim.py

$(REV_MAP_DIR)/inputs.sha256: $(REV_MAP_INPUTS) FORCE
	$(call write_stamp,$(REV_MAP_INPUTS),$(CELL_LIB) $(MACRO_LIBS))

$(REV_MAP_DIR)/plan.tcl: $(REV_MAP_DIR)/inputs.sha256
	$(PYTHON) scripts/eco_map.py $(addprefix --lib ,$(CELL_LIB) $(MACRO_LIBS)) --base-synth $(NETLIST) \
	  --base $(BUILD)/final/$(DESIGN).v --base-def $(BUILD)/final/$(DESIGN).def --new $(REV_NETLIST) \
	  --patch eco/$(REV)/patch.py --spare-room $(BUILD)/route/reports/spare_room.rpt \
	  --plan $(REV_MAP_DIR)/plan.json --report $(REV_MAP_DIR)/map.rpt

rev-map: $(REV_MAP_DIR)/plan.tcl


$(eval $(call eco_layout,$(REV_DIR),$(REV_MAP_DIR)/plan.tcl))
REV_EDIT_DIR = $(REV_DIR)/edit
REV_FINAL_DIR = $(REV_DIR)/final
rev-edit: $(REV_EDIT_DIR)/$(DESIGN).def
rev-route: $(REV_DIR)/route/$(DESIGN).def
rev-final: $(REV_FINAL_DIR)/$(DESIGN).def

# the revision's layout and sources, for the hand-off, the reports, the checks and the simulations below
LAYOUT = $(REV_FINAL_DIR)
SIM_SOURCES = $(REV_SRC)
EQ_RTL_FILES = $(REV_RTL_FILES)
EQ_STAGES = $(REV_SYNTH_DIR)/stages
EQ_REFERENCE_NETLIST = $(REV_NETLIST)
DESIGN_FILE = $(REV_SRC)/design.json
REV_LOGS = $(REV_SYNTH_DIR)/synth.log $(REV_EDIT_DIR)/edit.log $(REV_FINAL_DIR)/final.log
else
LAYOUT = $(BUILD)/final
SIM_SOURCES = .
EQ_RTL_FILES = $(RTL_FILES)
EQ_STAGES = $(SYNTH_DIR)/stages
EQ_REFERENCE_NETLIST = $(NETLIST)
DESIGN_FILE = design.json
REV_LOGS =
endif

.PHONY: trial trial-group spare-access

# trials of a metal fix at spare groups, measured and never released
# make trial picks its groups from the base by the global route usage under each group and the metal
# over its pins, far apart so that they lie in different queue areas (TRIAL_GROUPS names others). Each
# trial wires one spare cell of every kind in its group to nearby base nets, chained into a spare flop,
# routes the fix with every other net held, and must end with no router violation and pass the frozen
# check against the base; the masks that it changes are listed.
TRIAL_PICK = 3
SPARE_ACCESS = $(BUILD)/final/spare_access.rpt
TRIAL_PICKED = $(BUILD)/final/trial_groups.txt
TRIAL_CONFIG = signoff/$(DESIGN)_trial.toml

$(SPARE_ACCESS): $(BUILD)/final/$(DESIGN).def $(BUILD)/route/reports/spare_room.rpt scripts/spare_access.py scripts/eco_hold.py
	$(PYTHON) scripts/spare_access.py $< --cell-lef $(CELL_LEF) --tech-lef $(TECH_LEF) --room $(BUILD)/route/reports/spare_room.rpt \
	  --report $@ --pick $(TRIAL_PICK) --picked $(TRIAL_PICKED)

$(TRIAL_PICKED): $(SPARE_ACCESS) ;

spare-access: $(SPARE_ACCESS)

# one trial alone: make trial-group TRIAL_GROUP=gNNN, the first group picked by default
TRIAL_GROUP ?= $(firstword $(file < $(TRIAL_PICKED)))
TRIAL_DIR = $(BUILD)/trial_$(TRIAL_GROUP)
$(TRIAL_DIR)/plan.tcl: $(BUILD)/final/$(DESIGN).def scripts/eco_trial.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_trial.py $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).v --group $(TRIAL_GROUP) \
	  $(addprefix --lib ,$(CELL_LIB) $(MACRO_LIBS)) --plan $(TRIAL_DIR)/plan.json

$(eval $(call eco_layout,$(TRIAL_DIR),$(TRIAL_DIR)/plan.tcl,ECO_KEEP_VIOLATIONS=1))

trial-group: $(TRIAL_DIR)/final/$(DESIGN).def
	@test -n "$(TRIAL_GROUP)" || { echo "trial-group: no TRIAL_GROUP and no group picked yet (make spare-access)"; exit 1; }
	$(KLAYOUT) -zz -r flow/gds.py -rd design=$(DESIGN) -rd def=$< -rd tech=$(LAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF_COPIES)" -rd gds="$(LAYOUT_GDS)" -rd out=$(TRIAL_DIR)/final/$(DESIGN).gds \
	  > $(TRIAL_DIR)/final/gds.log 2>&1 || { tail -n 20 $(TRIAL_DIR)/final/gds.log; exit 1; }
	$(PICTURE_PYTHON) scripts/mask_diff.py $(BUILD)/final/$(DESIGN).def $< --base-gds $(BASE_GDS) \
	  --patched-gds $(TRIAL_DIR)/final/$(DESIGN).gds --tech-lef $(TECH_LEF) --frozen met5,via4 \
	  --nets $(TRIAL_DIR)/edit/touched_nets.txt --report $(TRIAL_DIR)/masks.rpt
	$(SIGNOFF_RUN) $(TRIAL_CONFIG) --only frozen -D layout=trial_$(TRIAL_GROUP) --out $(SIGNOFF_DIR)/$(DESIGN).trial_$(TRIAL_GROUP)
	@cat $(TRIAL_DIR)/route/reports/route.txt $(TRIAL_DIR)/final/reports/checks.txt
	@grep -qx 'router violations: 0' $(TRIAL_DIR)/final/reports/checks.txt && grep -qx 'wiring faults: 0' $(TRIAL_DIR)/final/reports/checks.txt \
	  || { echo "trial $(TRIAL_GROUP): the fix is left with violations or open nets"; exit 1; }

trial: $(TRIAL_PICKED)
	@failed=""; for group in $(or $(TRIAL_GROUPS),$$(cat $(TRIAL_PICKED))); do \
	  $(MAKE) --no-print-directory trial-group TRIAL_GROUP=$$group || failed="$$failed $$group"; \
	done; test -z "$$failed" || { echo "trial: failed at$$failed"; exit 1; }

export MACRO_LEF_COPIES

# the simulations of the released layout
include tools/sim.mk

# GDS
# the cells and the SRAMs come from the kit, and the SRAM LEF copies of the
# floorplan stage, with their antenna gate areas, are the ones the layout was made with
KLAYOUT ?= klayout
FLOW_HOME ?= /opt/orfs/flow
LAYOUT_TECH = $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
MACRO_LEF_COPIES = $(foreach sram,$(SRAMS),$(BUILD)/floorplan/$(sram).lef)
LAYOUT_GDS = $(CELL_DIR)/gds/sky130_fd_sc_hd.gds $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
GDS = $(LAYOUT)/$(DESIGN).gds

$(GDS): $(LAYOUT)/$(DESIGN).def flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd design=$(DESIGN) -rd def=$< -rd tech=$(LAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF_COPIES)" -rd gds="$(LAYOUT_GDS)" -rd out=$@ \
	  > $(LAYOUT)/gds.log 2>&1 || { tail -n 20 $(LAYOUT)/gds.log; exit 1; }
	tail -n 1 $(LAYOUT)/gds.log

# the base's GDS, for the comparison of masks
BASE_GDS = $(BUILD)/final/$(DESIGN).gds
trial-group: $(BASE_GDS)
ifneq ($(REV),)
$(BASE_GDS): $(BUILD)/final/$(DESIGN).def flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd design=$(DESIGN) -rd def=$< -rd tech=$(LAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF_COPIES)" -rd gds="$(LAYOUT_GDS)" -rd out=$@ \
	  > $(BUILD)/final/gds.log 2>&1 || { tail -n 20 $(BUILD)/final/gds.log; exit 1; }

endif

ifneq ($(REV),)
# masks that the revision changes, by layer; met5 and via4 must stay as they are
MASK_REPORT = $(REV_DIR)/masks.rpt
$(MASK_REPORT): $(BUILD)/final/$(DESIGN).def $(LAYOUT)/$(DESIGN).def $(BASE_GDS) $(GDS) scripts/mask_diff.py
	$(PICTURE_PYTHON) scripts/mask_diff.py $(BUILD)/final/$(DESIGN).def $(LAYOUT)/$(DESIGN).def \
	  --base-gds $(BASE_GDS) --patched-gds $(GDS) --tech-lef $(TECH_LEF) --frozen met5,via4 \
	  --nets $(REV_EDIT_DIR)/touched_nets.txt --report $@.new > /dev/null \
	  || { cat $@.new; exit 1; }
	mv $@.new $@
	tail -n 4 $@

masks: $(MASK_REPORT)

# the base's estimate of the clock of each spare flop that the revision uses, from its nearest leaf,
# for comparison with the arrival that the spare clock report of the patched layout measures
REV_CLOCK_ESTIMATE = $(REV_DIR)/spare_clock_estimate.rpt
$(REV_CLOCK_ESTIMATE): $(BUILD)/final/$(DESIGN).def $(REV_MAP_DIR)/plan.tcl scripts/spare_clocks.tcl $(SDC_FILE)
	SPARE_MODE=func SPARE_CORNER=ss_100C_1v60 SPARE_SDC=$(SDC_FILE) \
	  SPARE_LIBS="$(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACRO_LIBS)" \
	  SPARE_ODB=$(BUILD)/final/$(DESIGN).odb SPARE_SPEF=$(BUILD)/final/$(DESIGN).ss_100C_1v60.spef \
	  SPARE_DETAIL="$$($(PYTHON) -c "import json; print(' '.join(g['instance'] for g in json.load(open('$(REV_MAP_DIR)/plan.json'))['gates'] if g['register']))")" \
	  SPARE_REPORT=$@.new $(call pnr_run,scripts/spare_clocks.tcl,$(REV_DIR)/spare_clock_estimate.log) > /dev/null \
	  || { cat $@.new 2>/dev/null || tail -n 20 $(REV_DIR)/spare_clock_estimate.log; exit 1; }
	mv $@.new $@
	tail -n 1 $@

rev-clock-estimate: $(REV_CLOCK_ESTIMATE)
endif

# picture of the routed layout, metal 1 to 5, for the documents
picture: $(GDS) scripts/layout_picture.py
	$(KLAYOUT) -zz -r scripts/layout_picture.py -rd gds=$(GDS) -rd out=doc/layout.png

# placement and congestion pictures of the tree stage, for the run records; the
# global router runs again in a session of its own, and the drawing needs a
# Python with the klayout module
IMAGE_DIR ?= $(BUILD)/pictures
IMAGE_NAME ?= $(DESIGN)
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

stage-pictures: $(BUILD)/cts/$(DESIGN).def scripts/stage_pictures.tcl scripts/stage_pictures.py
	@mkdir -p $(IMAGE_DIR)
	STAGE_INPUT=$(BUILD)/cts/$(DESIGN).odb IMAGE_DIR=$(IMAGE_DIR) IMAGE_NAME=$(IMAGE_NAME) \
	  $(call pnr_run,scripts/stage_pictures.tcl,$(IMAGE_DIR)/$(IMAGE_NAME).log) > /dev/null \
	  || { tail -n 20 $(IMAGE_DIR)/$(IMAGE_NAME).log; exit 1; }
	STAGE_INPUT=$(BUILD)/cts/$(DESIGN).odb IMAGE_DIR=$(IMAGE_DIR) IMAGE_NAME=$(IMAGE_NAME) $(PICTURE_PYTHON) scripts/stage_pictures.py

# sign-off's parasitics
# Every report and view after the final stage reads the layout's parasitics as sign-off extracts them,
# in OpenROAD with the platform LEFs and the kit's rules for each corner. The place-and-route tool's
# own extraction of the final stage reads about 4% more capacitance, and is kept only for the clock
# correlation table.
PARASITICS_DIR = $(LAYOUT)/parasitics
rc_spef = $(PARASITICS_DIR)/$(DESIGN).$(1).spef
RC_RULE_ss_100C_1v60 = max
RC_RULE_tt_025C_1v80 = nom
RC_RULE_ff_n40C_1v95 = min

define parasitics
$(call rc_spef,$(1)): $(LAYOUT)/$(DESIGN).def scripts/extract.tcl
	@mkdir -p $$(@D)
	EXTRACT_LEFS="$(SCAN_LEFS)" EXTRACT_DEF=$(LAYOUT)/$(DESIGN).def EXTRACT_SPEF=$$@.new \
	  EXTRACT_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.$(RC_RULE_$(1)).calibre \
	  $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit scripts/extract.tcl > $(PARASITICS_DIR)/$(1).log 2>&1 \
	  || { tail -n 20 $(PARASITICS_DIR)/$(1).log; exit 1; }
	mv $$@.new $$@
endef

$(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(eval $(call parasitics,$(corner))))

.PHONY: parasitics
parasitics: $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(call rc_spef,$(corner)))

# hand-off views
# each corner's timing view is written in a session of its own, from the
# functional SDC without its driving cells, which would count the slow
# library's port buffer into every arc
VIEW_DIR = $(BUILD)/views
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_SDC = $(VIEW_DIR)/func_views.sdc
VIEWS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib) $(VIEW_DIR)/$(DESIGN).lef

$(VIEW_SDC): $(SDC_FILE)
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' $< > $@

define timing_view
$(VIEW_DIR)/$(DESIGN)_$(1).lib: $(LAYOUT)/$(DESIGN).def $(call rc_spef,$(1)) $(VIEW_SDC) flow/views.tcl
	STAGE_INPUT=$(LAYOUT)/$(DESIGN).odb RESULTS_DIR=$(VIEW_DIR) VIEW_CORNER=$(1) \
	  VIEW_CELL_LIB=$(CELL_DIR)/lib/sky130_fd_sc_hd__$(1).lib VIEW_SPEF=$(call rc_spef,$(1)) \
	  VIEW_SDC=$(VIEW_SDC) $(2) $$(call pnr_run,flow/views.tcl,$(VIEW_DIR)/$(1).log) > /dev/null \
	  || { tail -n 20 $(VIEW_DIR)/$(1).log; exit 1; }
endef

$(eval $(call timing_view,ss_100C_1v60))
$(eval $(call timing_view,tt_025C_1v80,VIEW_LEF=$(VIEW_DIR)/$(DESIGN).lef))
$(eval $(call timing_view,ff_n40C_1v95))
$(VIEW_DIR)/$(DESIGN).lef: $(VIEW_DIR)/$(DESIGN)_tt_025C_1v80.lib

# clock report
# insertion, skew and crossing skew of the final layout, for each mode at the
# slow and fast corners; a report is kept only when it passes
CLOCK_DIR = $(BUILD)/clocks
CLOCK_CORNERS = ss_100C_1v60 ff_n40C_1v95
CLOCK_REPORTS = $(foreach mode,func shift,$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/$(mode).$(corner).rpt))

define clock_report
$(CLOCK_DIR)/$(1).$(2).rpt: $(LAYOUT)/$(DESIGN).def $(call rc_spef,$(2)) scripts/clock_report.tcl constraints/$(1).sdc signoff/pending
	@mkdir -p $$(@D)
	CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_SDC=constraints/$(1).sdc $(3) \
	  CLOCK_LIBS="$(CELL_DIR)/lib/sky130_fd_sc_hd__$(2).lib $(MACRO_LIBS)" \
	  CLOCK_ODB=$(LAYOUT)/$(DESIGN).odb CLOCK_SPEF=$(call rc_spef,$(2)) \
	  CLOCK_REPORT=$$@.new $$(call pnr_run,scripts/clock_report.tcl,$(CLOCK_DIR)/$(1).$(2).log) > /dev/null \
	  || { cat $$@.new 2>/dev/null || tail -n 20 $(CLOCK_DIR)/$(1).$(2).log; exit 1; }
	mv $$@.new $$@

# the same figures on the final stage's own parasitics, for the correlation table only
$(CLOCK_DIR)/flow_rc/$(1).$(2).rpt: $(LAYOUT)/$(DESIGN).def scripts/clock_report.tcl constraints/$(1).sdc
	@mkdir -p $$(@D)
	CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_SDC=constraints/$(1).sdc $(3) CLOCK_LIMITS=off \
	  CLOCK_LIBS="$(CELL_DIR)/lib/sky130_fd_sc_hd__$(2).lib $(MACRO_LIBS)" \
	  CLOCK_ODB=$(LAYOUT)/$(DESIGN).odb CLOCK_SPEF=$(LAYOUT)/$(DESIGN).$(2).spef \
	  CLOCK_REPORT=$$@.new $$(call pnr_run,scripts/clock_report.tcl,$(CLOCK_DIR)/flow_rc/$(1).$(2).log) > /dev/null \
	  || { cat $$@.new 2>/dev/null || tail -n 20 $(CLOCK_DIR)/flow_rc/$(1).$(2).log; exit 1; }
	mv $$@.new $$@
endef

$(foreach mode,func shift,$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_report,$(mode),$(corner)))))

# typical-corner clock report, which holds the clock pins to the project's slew limit
CLOCK_PIN_SLEW_LIMIT = 0.130
$(eval $(call clock_report,func,tt_025C_1v80,CLOCK_PIN_SLEW_LIMIT=$(CLOCK_PIN_SLEW_LIMIT)))

HANDOFF_CLOCK_REPORTS = $(CLOCK_DIR)/func.ss_100C_1v60.rpt $(CLOCK_DIR)/func.tt_025C_1v80.rpt \
  $(CLOCK_DIR)/func.ff_n40C_1v95.rpt $(CLOCK_DIR)/shift.ss_100C_1v60.rpt $(CLOCK_DIR)/shift.ff_n40C_1v95.rpt

# the same figures at the tree stage on the placement estimate, to judge a tree before routing
CLOCK_ESTIMATES = $(foreach mode,func shift,$(CLOCK_DIR)/estimate/$(mode).ss_100C_1v60.rpt)
$(CLOCK_DIR)/estimate/%.ss_100C_1v60.rpt: $(BUILD)/cts/$(DESIGN).def scripts/clock_report.tcl constraints/%.sdc
	@mkdir -p $(@D)
	CLOCK_MODE=$* CLOCK_CORNER=ss_100C_1v60 CLOCK_SDC=constraints/$*.sdc CLOCK_LIMITS=off \
	  CLOCK_LIBS="$(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACRO_LIBS)" \
	  CLOCK_ODB=$(BUILD)/cts/$(DESIGN).odb CLOCK_SPEF=estimate \
	  CLOCK_REPORT=$@.new $(call pnr_run,scripts/clock_report.tcl,$(@D)/$*.log) > /dev/null \
	  || { cat $@.new 2>/dev/null || tail -n 20 $(@D)/$*.log; exit 1; }
	mv $@.new $@

.PHONY: clock-estimate
clock-estimate: $(CLOCK_ESTIMATES)

# correlation of the two extractions, tree by tree, for the integration notes
CLOCK_CORRELATION_REPORTS = $(HANDOFF_CLOCK_REPORTS)
CLOCK_CORRELATION = $(CLOCK_DIR)/correlation.rst
$(CLOCK_CORRELATION): $(CLOCK_CORRELATION_REPORTS) $(foreach report,$(CLOCK_CORRELATION_REPORTS),$(CLOCK_DIR)/flow_rc/$(notdir $(report))) scripts/clock_correlation.py
	$(PYTHON) scripts/clock_correlation.py $(foreach report,$(CLOCK_CORRELATION_REPORTS),--pair $(report):$(CLOCK_DIR)/flow_rc/$(notdir $(report))) \
	  --source "the clock reports of commit $(HANDOFF_COMMIT)" --out $@.new
	mv $@.new $@

.PHONY: clock-correlation
clock-correlation: $(CLOCK_CORRELATION)

# the final stage writes the parasitics of each corner
ifneq ($(REV),)
$(foreach corner,$(VIEW_CORNERS),$(LAYOUT)/$(DESIGN).$(corner).spef): $(LAYOUT)/$(DESIGN).def ;
endif

# standalone constraints
# Each mode's SDC is written again from a session timed at one corner, with the port budgets
# resolved to numbers from that corner's clock arrivals, so that it needs no sign-off helper.
HANDOFF_DIR = $(BUILD)/handoff
# the commit whose layout the build folder holds, named in the generated includes
HANDOFF_COMMIT ?= $(shell git describe --always --dirty)
HANDOFF_SDCS = $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN).$(mode).$(corner).sdc))

define handoff_sdc
$(HANDOFF_DIR)/$(DESIGN).$(1).$(2).sdc: $(LAYOUT)/$(DESIGN).def $(call rc_spef,$(2)) constraints/$(1).sdc flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	STAGE_INPUT=$(LAYOUT)/$(DESIGN).odb HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_MODE_SDC=constraints/$(1).sdc \
	  HANDOFF_CELL_LIB=$(CELL_DIR)/lib/sky130_fd_sc_hd__$(2).lib HANDOFF_SPEF=$(call rc_spef,$(2)) \
	  HANDOFF_SDC=$$@.new $$(call pnr_run,flow/handoff_sdc.tcl,$(HANDOFF_DIR)/logs/$(1).$(2).sdc.log) > /dev/null \
	  || { tail -n 20 $(HANDOFF_DIR)/logs/$(1).$(2).sdc.log; exit 1; }
	mv $$@.new $$@
endef

$(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

# netlists for the chip's timing and LVS, without fill cells
HANDOFF_NETLIST = $(HANDOFF_DIR)/$(DESIGN).v
HANDOFF_SUPPLY_NETLIST = $(HANDOFF_DIR)/$(DESIGN).supply.v

$(HANDOFF_NETLIST): $(LAYOUT)/$(DESIGN).def flow/handoff_netlist.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	STAGE_INPUT=$(LAYOUT)/$(DESIGN).odb HANDOFF_NETLIST=$@ HANDOFF_SUPPLY_NETLIST=$(HANDOFF_SUPPLY_NETLIST) \
	  $(call pnr_run,flow/handoff_netlist.tcl,$(HANDOFF_DIR)/logs/netlist.log) > /dev/null \
	  || { tail -n 20 $(HANDOFF_DIR)/logs/netlist.log; exit 1; }
	test -s $(HANDOFF_SUPPLY_NETLIST)

$(HANDOFF_SUPPLY_NETLIST): $(HANDOFF_NETLIST)

# Liberty check
# Each corner's view is timed as one cell in a wrapper and compared, port by port, with the routed
# netlist and that corner's SPEF, both under the standalone func SDC. The sign-off SDC is timed on
# the layout as well, to show what resolving the budgets changed. The tolerance is half the hold
# uncertainty (0.05 ns) that every check of the block keeps, so a view error within it leaves the
# chip at least half of that margin. VIEW_CHECK_LIB_<corner> names another view for a trial.
VIEW_CHECK_DIR = $(BUILD)/view_check
VIEW_CHECK_TOLERANCE = 0.025
$(foreach corner,$(VIEW_CORNERS),$(eval VIEW_CHECK_LIB_$(corner) ?= $(VIEW_DIR)/$(DESIGN)_$(corner).lib))

VIEW_CHECK_PAIRS = $(foreach corner,$(VIEW_CORNERS),$(corner):$(VIEW_CHECK_LIB_$(corner)))

.PHONY: view-check handoff-doc

view-check: $(VIEWS) $(HANDOFF_NETLIST) $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN).func.$(corner).sdc)
	rm -rf $(VIEW_CHECK_DIR)
	for pair in $(VIEW_CHECK_PAIRS); do \
	  corner=$${pair%%:*}; \
	  mkdir -p $(VIEW_CHECK_DIR)/$$corner; \
	  for side in signed flat view; do \
	    sdc=$(HANDOFF_DIR)/$(DESIGN).func.$$corner.sdc; \
	    if [ $$side = signed ]; then sdc=$(SDC_FILE); fi; \
	    CHECK_SIDE=$$side CHECK_SDC=$$sdc CHECK_VIEW=$${pair#*:} CHECK_OUT=$(VIEW_CHECK_DIR)/$$corner/$$side.txt \
	      CHECK_CELL_LIB=$(CELL_DIR)/lib/sky130_fd_sc_hd__$$corner.lib CHECK_SPEF=$(PARASITICS_DIR)/$(DESIGN).$$corner.spef \
	      CHECK_ODB=$(LAYOUT)/$(DESIGN).odb CHECK_NETLIST=$(HANDOFF_NETLIST) \
	      $(call pnr_run,scripts/view_check.tcl,$(VIEW_CHECK_DIR)/$$corner/$$side.log) > /dev/null \
	      || { tail -n 5 $(VIEW_CHECK_DIR)/$$corner/$$side.log; exit 1; }; \
	  done; \
	done
	$(PYTHON) scripts/view_check.py $(VIEW_CHECK_DIR) $(addprefix --corner ,$(VIEW_CORNERS)) \
	  --tolerance $(VIEW_CHECK_TOLERANCE) --report $(VIEW_CHECK_DIR)/report.txt --rst $(VIEW_CHECK_DIR)/view_check.rst \
	  --source "the layout of commit $(HANDOFF_COMMIT)"

# hand-off folder
# every file is copied from where its stage wrote it, so that the folder holds one consistent set
HANDOFF_COPIES = $(LAYOUT)/$(DESIGN).odb $(LAYOUT)/$(DESIGN).def $(GDS) $(VIEWS) \
  $(foreach corner,$(VIEW_CORNERS),$(call rc_spef,$(corner)))
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/,$(notdir $(HANDOFF_COPIES))) $(HANDOFF_NETLIST) $(HANDOFF_SUPPLY_NETLIST) \
  $(HANDOFF_SDCS) $(HANDOFF_DIR)/$(DESIGN).clocks.rpt $(HANDOFF_SPARES) $(HANDOFF_DIR)/$(DESIGN).spare_clocks.rpt

$(foreach file,$(HANDOFF_COPIES),$(eval $(HANDOFF_DIR)/$(notdir $(file)): $(file) ; @mkdir -p $$(@D) && cp $$< $$@))

$(HANDOFF_DIR)/$(DESIGN).clocks.rpt: $(HANDOFF_CLOCK_REPORTS)
	@mkdir -p $(@D)
	cat $^ > $@

# spare cells of the final layout for metal-only fixes, with their counts by region; the script fails
# where a logic cell has no complete group within reach or a spare is missing, resized or tied anew
HANDOFF_SPARES = $(HANDOFF_DIR)/$(DESIGN).spares.csv $(HANDOFF_DIR)/$(DESIGN).spares.txt

$(HANDOFF_DIR)/$(DESIGN).spares.csv: $(LAYOUT)/$(DESIGN).def scripts/spare_table.py flow/settings.tcl $(if $(REV),$(REV_MAP_DIR)/plan.tcl)
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_table.py $< $(if $(REV),--used $(REV_MAP_DIR)/plan.json) --table $@.new --summary $(HANDOFF_DIR)/$(DESIGN).spares.txt
	mv $@.new $@

$(HANDOFF_DIR)/$(DESIGN).spares.txt: $(HANDOFF_DIR)/$(DESIGN).spares.csv

# clock and reset of a spare register: the nearest ungated leaf net of each clock whose registers lie
# within reach of the spare, with that leaf's arrivals against the tree's and the insertion limit,
# and the nearest reset pin of each domain; func at the slow and fast corners
SPARE_CLOCK_CORNERS = ss_100C_1v60 ff_n40C_1v95
SPARE_CLOCK_REPORTS = $(foreach corner,$(SPARE_CLOCK_CORNERS),$(CLOCK_DIR)/spares.func.$(corner).rpt)

define spare_clock_report
$(CLOCK_DIR)/spares.func.$(1).rpt: $(LAYOUT)/$(DESIGN).def $(call rc_spef,$(1)) scripts/spare_clocks.tcl $(SDC_FILE)
	@mkdir -p $$(@D)
	SPARE_MODE=func SPARE_CORNER=$(1) SPARE_SDC=$(SDC_FILE) \
	  SPARE_LIBS="$(CELL_DIR)/lib/sky130_fd_sc_hd__$(1).lib $(MACRO_LIBS)" \
	  SPARE_ODB=$(LAYOUT)/$(DESIGN).odb SPARE_SPEF=$(call rc_spef,$(1)) \
	  SPARE_REPORT=$$@.new $$(call pnr_run,scripts/spare_clocks.tcl,$(CLOCK_DIR)/spares.func.$(1).log) > /dev/null \
	  || { cat $$@.new 2>/dev/null || tail -n 20 $(CLOCK_DIR)/spares.func.$(1).log; exit 1; }
	mv $$@.new $$@
endef

$(foreach corner,$(SPARE_CLOCK_CORNERS),$(eval $(call spare_clock_report,$(corner))))

$(HANDOFF_DIR)/$(DESIGN).spare_clocks.rpt: $(SPARE_CLOCK_REPORTS)
	@mkdir -p $(@D)
	cat $^ > $@

# generated includes of the integration notes, from the hand-off files of this build
handoff-doc: $(VIEW_DIR)/$(DESIGN).lef $(HANDOFF_CLOCK_REPORTS) $(CLOCK_CORRELATION) $(HANDOFF_SDCS) view-check $(if $(REV),$(MASK_REPORT))
	$(PYTHON) scripts/lef_pins.py $(VIEW_DIR)/$(DESIGN).lef --design $(DESIGN) --out doc/handoff/pins.rst \
	  --source "the abstract LEF of commit $(HANDOFF_COMMIT)"
	$(PYTHON) scripts/clock_figures.py $(addprefix --report ,$(HANDOFF_CLOCK_REPORTS)) $(addprefix --sdc ,$(HANDOFF_SDCS)) \
	  --out doc/handoff/clocks.rst --source "the clock reports and standalone SDC of commit $(HANDOFF_COMMIT)"
	cp $(VIEW_CHECK_DIR)/view_check.rst doc/handoff/view_check.rst
	cp $(CLOCK_CORRELATION) doc/handoff/clock_correlation.rst
	$(if $(REV),$(PYTHON) scripts/revision_record.py --plan $(REV_MAP_DIR)/plan.json --edit $(REV_EDIT_DIR)/reports/edit.rpt \
	  --masks $(MASK_REPORT) --source "the plan and the edit and mask reports of commit $(HANDOFF_COMMIT)" --out doc/handoff/$(REV).rst)

# targets
.PHONY: synth eqcheck early bench check flow-check model ci signoff clean gds views clock-report handoff picture stage-pictures

synth: $(NETLIST)

gds: $(GDS)

views: $(VIEWS)

clock-report: $(CLOCK_REPORTS) $(CLOCK_DIR)/func.tt_025C_1v80.rpt
	cat $^ > $(CLOCK_DIR)/skew.rpt

handoff: $(HANDOFF_FILES) clock-report view-check
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES)) > SHA256SUMS
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR)"

# sign-off runs and checks
# signoff writes beside the build folder, so that a trial build keeps its own runs
SIGNOFF_DIR = $(patsubst %/,%,$(dir $(BUILD)))/signoff

# equivalence of the routed netlist with the RTL
FINAL_NETLIST = $(LAYOUT)/$(DESIGN).v
EQ_DIR = $(BUILD)/equivalence
EQ_NETLIST ?= $(FINAL_NETLIST)

$(FINAL_NETLIST): $(LAYOUT)/$(DESIGN).def

eqcheck: $(EQ_NETLIST) $(EQ_REFERENCE_NETLIST)
	$(equivalence_check)

# the flow's own checks on the final database, its reports and the stage logs
FLOW_LOGS = $(SYNTH_DIR)/synth.log $(foreach stage,$(STAGES),$(BUILD)/$(stage)/$(stage).log) $(REV_LOGS)

flow-check: $(LAYOUT)/$(DESIGN).def
	$(PYTHON) scripts/check_flow.py --build $(BUILD) --final $(LAYOUT) --design $(DESIGN) --config $(SIGNOFF_CONFIG) \
	  $(addprefix --log ,$(FLOW_LOGS)) $(addprefix --warning ,$(FLOW_CONSTRAINT_WARNINGS))

early: $(BUILD)/place/$(DESIGN).def
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --early $< --out $(SIGNOFF_DIR)/$(DESIGN).early

bench: $(DESIGN_FILE)
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/$(DESIGN).bench

# faster grade
# design_111.json differs from design.json only in the core period (9.0 ns).
# Its configuration is generated from the block's own, so that both grades are
# judged with one bench, one set of limits and one layout.
GRADE = 111
GRADE_DESIGN = design_$(GRADE).json
GRADE_DIR = $(patsubst %/,%,$(dir $(BUILD)))/grade
GRADE_CONFIG = $(GRADE_DIR)/$(DESIGN)_$(GRADE).toml
grade_config = sed 's|^design = "design.json"$$|design = "$(GRADE_DESIGN)"|' $(1) > $(2) && grep -qx 'design = "$(GRADE_DESIGN)"' $(2)

# the grade's design file must equal the block's in all but the core clock
grade_design_check = import json, sys; block, grade = (json.load(open(name)) for name in sys.argv[1:]); \
  block["clocks"][0].update(period_ns=9.0, target_ns=9.0); \
  sys.exit(0 if block == grade else sys.argv[2] + " differs from " + sys.argv[1] + " beyond the core period")

$(GRADE_CONFIG): $(SIGNOFF_CONFIG) $(GRADE_DESIGN) $(DESIGN_FILE)
	$(PYTHON) -c '$(grade_design_check)' $(DESIGN_FILE) $(GRADE_DESIGN)
	@mkdir -p $(@D)
	$(call grade_config,$<,$@)

.PHONY: grade-bench grade-gatesim grade-copies
grade-bench: $(GRADE_CONFIG)
	$(SIGNOFF_RUN) $(GRADE_CONFIG) --only design,bench,coverage,mutants --out $(SIGNOFF_DIR)/grade_bench

grade-gatesim: $(GRADE_CONFIG)
	$(SIGNOFF_RUN) $(GRADE_CONFIG) --only gatesim --out $(SIGNOFF_DIR)/grade_gatesim

# Each copy of the checkout takes one patch, a faulty RTL or a bench with a
# bound left at its value for a 10 ns core clock, and the bench must fail it at
# the grade's period with the line given. A copy that passes, or that fails
# without that line (a build error or a crash), fails the target.
GRADE_COPIES = grade_copy_available_early grade_copy_available_late grade_copy_throughput_1p9 \
  grade_copy_sweep_10ns grade_copy_reset_10ns grade_copy_hresetn_short \
  seed2_mutant_09 seed2_mutant_20 mode_change_divider_reset jump_inside_gap_old_engine
grade_copy_available_early_LINE = STATUS answered OKAY to a transfer taken at the second hclk edge
grade_copy_available_late_LINE = statistics not available [0-9.]+ ns after rst_n rose
grade_copy_throughput_1p9_LINE = throughput_mps [0-9.]+ below
grade_copy_sweep_10ns_LINE = ready high [0-9.]+ ns after rst_n rose, before the sweep can end
grade_copy_reset_10ns_LINE = rst_n low for [0-9.]+ ns, below
grade_copy_hresetn_short_LINE = hresetn low for [0-9.]+ ns, below
seed2_mutant_09_LINE = ready high at core edge [0-9]+ after rst_n rose, loaded before edge
seed2_mutant_20_LINE = entry opened by lane [01] after [0-9]+ fillers
mode_change_divider_reset_LINE = ready rose [0-9.]+ ns after rst_n, against
jump_inside_gap_old_engine_LINE = FLOW_COUNT\[[0-9]+\] reads 0x001000fe, the rules give 0x001000fd
GRADE_COPY_DIR = $(GRADE_DIR)/copies

$(addprefix grade-copy-,$(GRADE_COPIES)): grade-copy-%: tests/cases/%.patch $(GRADE_DESIGN)
	rm -rf $(GRADE_COPY_DIR)/$* $(SIGNOFF_DIR)/copies/$*
	mkdir -p $(GRADE_COPY_DIR)/$*/build $(SIGNOFF_DIR)/copies
	git ls-files -z | xargs -0 tar cf - | tar xf - -C $(GRADE_COPY_DIR)/$*
	patch -s -p1 -d $(GRADE_COPY_DIR)/$* < $<
	$(call grade_config,$(SIGNOFF_CONFIG),$(GRADE_COPY_DIR)/$*/build/grade.toml)
	(cd $(GRADE_COPY_DIR)/$* && $(SIGNOFF_RUN) build/grade.toml --only design,bench \
	  --out $(abspath $(SIGNOFF_DIR))/copies/$*) > $(GRADE_COPY_DIR)/$*.log 2>&1; \
	  status=$$?; tail -n 1 $(GRADE_COPY_DIR)/$*.log; \
	  grep -Eh '^BENCH FAIL .*$($*_LINE)' $(SIGNOFF_DIR)/copies/$*/bench/run.*.log > $(GRADE_COPY_DIR)/$*.caught; \
	  if [ $$status -ne 1 ] || [ ! -s $(GRADE_COPY_DIR)/$*.caught ]; then \
	    echo "$*: the bench did not fail this copy as expected (exit $$status)"; exit 1; \
	  fi; \
	  echo "$*: $$(head -n 1 $(GRADE_COPY_DIR)/$*.caught)"

grade-copies: $(addprefix grade-copy-,$(GRADE_COPIES))
	@echo "grade-copies: $(words $(GRADE_COPIES)) copies failed as expected"

check: $(BUILD)/place/$(DESIGN).def
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/pdn/$(DESIGN).def
	$(PYTHON) scripts/check_floorplan.py $<
	$(PYTHON) scripts/spare_table.py $<

model:
	scripts/run_models.sh

ci:
	$(MAKE) bench
	$(MAKE) final
	$(MAKE) flow-check
	$(MAKE) eqcheck
	$(MAKE) early
	$(MAKE) check
	$(MAKE) scan-sim
	$(MAKE) four-state

# full sign-off
# Every stage is rebuilt where its inputs changed, then the sign-off command
# and the project's own checks run. Their failures are all shown before the
# target fails, so the command's verdict is kept in a file of its own while
# the checks run.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
signoff: handoff
	@test "$(BUILD)" = build/$(DESIGN) || { echo "$(SIGNOFF_CONFIG) judges build/$(DESIGN), not $(BUILD)"; exit 1; }
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_DIR)/$(DESIGN).failed
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(DESIGN) || touch $(SIGNOFF_DIR)/$(DESIGN).failed
	$(MAKE) -k flow-check scan-sim four-state
	@test ! -e $(SIGNOFF_DIR)/$(DESIGN).failed || { echo "signoff: the sign-off command failed"; exit 1; }

# mutant proofs
# Survivors 107 and 109 change only the words of a free queue entry, and
# survivor 91 loads the push words of bank 3 while no push goes there. Each
# is proved equal to the original at the ports from reset, and two visible
# mutations must fail the same comparisons. The age check proves for the
# original queue that its oldest entry is valid, which the queue comparisons
# assume. The concurrent assertions are taken out of the copies because the
# formal front end does not read them. An undecided proof or a time-out
# fails.
SBY ?= sby
MUTANT_DIR = $(BUILD)/mutant_proofs
QUEUE_MUTANTS = 107 109 visible
PUSH_MUTANTS = 91 push_visible
MUTANT_PATCHES = $(foreach name,$(QUEUE_MUTANTS) $(PUSH_MUTANTS),tests/cases/queue_mutant_$(name).patch)
MUTANT_SOURCES = formal/queue_mutants.sby formal/queue_age_check.sv formal/queue_mutant_miter.sv formal/push_copy_miter.sv formal/sga_clock_gate_formal.sv
MUTANT_STRIP = /^  [a-z_]*: assert property (/,/^  );/d
MUTANT_CAUGHT = visible push_visible

.PHONY: mutant-proofs
mutant-proofs: rtl/sga_coalesce_queue.sv rtl/sga_ingress.sv $(MUTANT_SOURCES) $(MUTANT_PATCHES)
	rm -rf $(MUTANT_DIR)
	mkdir -p $(MUTANT_DIR)
	cp $(MUTANT_SOURCES) $(MUTANT_DIR)
	sed '$(MUTANT_STRIP)' rtl/sga_coalesce_queue.sv > $(MUTANT_DIR)/sga_coalesce_queue_original.sv
	sed 's/^module sga_coalesce_queue #/module sga_coalesce_queue_mutant #/' $(MUTANT_DIR)/sga_coalesce_queue_original.sv > $(MUTANT_DIR)/sga_coalesce_queue_copy.sv
	sed '$(MUTANT_STRIP)' rtl/sga_ingress.sv > $(MUTANT_DIR)/sga_ingress_original.sv
	for name in $(QUEUE_MUTANTS); do \
	  patch -s -o - rtl/sga_coalesce_queue.sv tests/cases/queue_mutant_$$name.patch > $(MUTANT_DIR)/patched_$$name.sv || exit 1; \
	  sed '$(MUTANT_STRIP)' $(MUTANT_DIR)/patched_$$name.sv > $(MUTANT_DIR)/sga_coalesce_queue_$$name.sv; \
	done
	for name in $(PUSH_MUTANTS); do \
	  patch -s -o - rtl/sga_ingress.sv tests/cases/queue_mutant_$$name.patch > $(MUTANT_DIR)/patched_$$name.sv || exit 1; \
	  sed '$(MUTANT_STRIP)' $(MUTANT_DIR)/patched_$$name.sv > $(MUTANT_DIR)/sga_ingress_$$name.sv; \
	done
	cd $(MUTANT_DIR) && tasks="$$($(SBY) --dumptasks queue_mutants.sby)" && test -n "$$tasks" && for task in $$tasks; do \
	  case " $(MUTANT_CAUGHT) " in *" $$task "*) continue ;; esac; \
	  $(SBY) -f queue_mutants.sby $$task > $$task.log 2>&1 || { tail -n 8 $$task.log; echo "mutant-proofs: $$task did not pass"; exit 1; }; \
	  grep -h 'summary: Elapsed clock time' queue_mutants_$$task/logfile.txt; \
	done
	cd $(MUTANT_DIR) && for task in $(MUTANT_CAUGHT); do \
	  $(SBY) -f queue_mutants.sby $$task > $$task.log 2>&1; \
	  test $$? -eq 2 || { tail -n 8 $$task.log; echo "mutant-proofs: $$task was not caught"; exit 1; }; \
	  grep -h 'failed assertion' queue_mutants_$$task/logfile.txt; \
	done

# Survivors 10, 22, 28 and 30 of the second draw change no port under the
# specification's inputs: the head sweeps always end before the counter sweep
# that gates ready (10), a free queue entry's count is loaded when the entry
# is created (22), the slave sees its own hreadyout low as the bus ready in
# the cycle after an address phase (28), and the statistics unit takes a
# clear only from the address bits that the slave decodes (30). Each patch is
# applied to a copy of its module and proved equal to the original at the
# ports of its unit, and the order of the sweeps is proved on the whole
# block. Four comparisons must fail: survivor 26, which raises the request a
# cycle late, survivor 28 without the AHB-Lite ready rule, a slave that no
# longer clears a flow word, and a counter sweep of 64 cycles.
SEED2_DIR = $(BUILD)/seed2_proofs
SEED2_SOURCES = formal/seed2_mutants.sby formal/queue_mutant_miter.sv formal/slave_mutant_miter.sv \
  formal/sweep_order_check.sv formal/sga_clock_gate_formal.sv
SEED2_PATCHED = sga_coalesce_queue:22 sga_ahb_slave:26 sga_ahb_slave:28 sga_ahb_slave:30 sga_ahb_slave:30_visible
SEED2_CAUGHT = m30_visible m26 m28_free_bus m10_short_sweep

.PHONY: seed2-proofs
seed2-proofs: $(RTL_FILES) $(SEED2_SOURCES) $(foreach name,22 26 28 30 30_visible,tests/cases/seed2_mutant_$(name).patch)
	rm -rf $(SEED2_DIR)
	mkdir -p $(SEED2_DIR)
	cp $(SEED2_SOURCES) $(SEED2_DIR)
	for file in $(filter-out rtl/sga_clock_gate.sv,$(RTL_FILES)); do \
	  sed '$(MUTANT_STRIP)' $$file > $(SEED2_DIR)/$$(basename $$file .sv)_original.sv; \
	done
	sed 's/stat_available <= &sweep_address;/stat_available <= \&sweep_address[5:0];/' $(SEED2_DIR)/sga_stats_original.sv > $(SEED2_DIR)/sga_stats_short.sv
	! cmp -s $(SEED2_DIR)/sga_stats_original.sv $(SEED2_DIR)/sga_stats_short.sv
	for pair in $(SEED2_PATCHED); do \
	  module=$${pair%:*}; name=$${pair#*:}; \
	  patch -s -o - rtl/$$module.sv tests/cases/seed2_mutant_$$name.patch > $(SEED2_DIR)/patched_$$name.sv || exit 1; \
	  sed -e '$(MUTANT_STRIP)' -e "s/^module $$module #/module $${module}_mutant #/" $(SEED2_DIR)/patched_$$name.sv > $(SEED2_DIR)/$${module}_$$name.sv; \
	done
	cd $(SEED2_DIR) && tasks="$$($(SBY) --dumptasks seed2_mutants.sby)" && test -n "$$tasks" && for task in $$tasks; do \
	  case " $(SEED2_CAUGHT) " in *" $$task "*) continue ;; esac; \
	  $(SBY) -f seed2_mutants.sby $$task > $$task.log 2>&1 || { tail -n 8 $$task.log; echo "seed2-proofs: $$task did not pass"; exit 1; }; \
	  grep -h 'summary: Elapsed clock time' seed2_mutants_$$task/logfile.txt; \
	done
	cd $(SEED2_DIR) && for task in $(SEED2_CAUGHT); do \
	  $(SBY) -f seed2_mutants.sby $$task > $$task.log 2>&1; \
	  test $$? -eq 2 || { tail -n 8 $$task.log; echo "seed2-proofs: $$task was not caught"; exit 1; }; \
	  grep -h 'failed assertion' seed2_mutants_$$task/logfile.txt; \
	done
	@echo "seed2-proofs: PASS"

# Survivors 22 and 95 of the third draw change no port. Survivor 22 sets a
# bit in the start word of a queue entry that is neither valid nor the lowest
# or highest free one, and a free entry's words are loaded when it is
# created. Survivor 95 widens the statistics unit's control page, whose
# decode is read only in a register access, and the slave passes no address
# of the wider page. The second copy of the statistics unit must differ from
# the first once its control page also takes the histogram page (the visible
# variant). Survivor 4 loses bit 30 of one histogram bin, which no bench run
# reaches (2^30 events): the unit check starts every bin at any value and
# compares the read data with the bin rules, and it must pass on the
# original histogram and fail on the copy whose run histogram takes the
# mutation. Survivor 106 holds the bank domain in reset for two more bank
# edges after rst_n rises with the dividers bypassed. The release check
# proves, on the mutant and on the original, that the head sweeps still end
# before the counter sweep that gates ready and the available level, and
# that until then no descriptor, event or register access reaches the banks,
# so every bank register with a reset stands at the same value when the
# level rises. Two copies must fail it: one whose bank domain stays in reset,
# and the mutant with a counter sweep of 16 cycles.
SEED3_DIR = $(BUILD)/seed3_proofs
SEED3_SOURCES = formal/seed3_mutants.sby formal/queue_mutant_miter.sv formal/stats_decode_check.sv \
  formal/histogram_bin_check.sv formal/bank_release_check.sv formal/sga_clock_gate_formal.sv
SEED3_PATCHED = sga_coalesce_queue:22 sga_stats:95 sga_stats:95_visible sga_histogram:04
SEED3_CAUGHT = m95_visible m04_unit m106_stuck m106_short_sweep

.PHONY: seed3-proofs
seed3-proofs: $(RTL_FILES) $(SEED3_SOURCES) $(foreach name,04 22 95 95_visible 106 106_stuck,tests/cases/seed3_mutant_$(name).patch)
	rm -rf $(SEED3_DIR)
	mkdir -p $(SEED3_DIR)
	cp $(SEED3_SOURCES) $(SEED3_DIR)
	for file in $(filter-out rtl/sga_clock_gate.sv,$(RTL_FILES)); do \
	  sed '$(MUTANT_STRIP)' $$file > $(SEED3_DIR)/$$(basename $$file .sv)_original.sv; \
	done
	for pair in $(SEED3_PATCHED); do \
	  module=$${pair%:*}; name=$${pair#*:}; \
	  mkdir -p $(SEED3_DIR)/patched_$$name && cp -r rtl $(SEED3_DIR)/patched_$$name/; \
	  patch -s -p1 -d $(SEED3_DIR)/patched_$$name < tests/cases/seed3_mutant_$$name.patch || exit 1; \
	  sed -e '$(MUTANT_STRIP)' -e "s/^module $$module #/module $${module}_mutant #/" $(SEED3_DIR)/patched_$$name/rtl/$$module.sv > $(SEED3_DIR)/$${module}_$$name.sv; \
	done
	sed -i -e 's/^module sga_histogram_mutant #/module sga_histogram #/' -e "s/BIN22_STUCK = 1'b0/BIN22_STUCK = 1'b1/" $(SEED3_DIR)/sga_histogram_04.sv
	grep -q "BIN22_STUCK = 1'b1" $(SEED3_DIR)/sga_histogram_04.sv
	sed 's/stat_available <= &sweep_address;/stat_available <= \&sweep_address[3:0];/' $(SEED3_DIR)/sga_stats_original.sv > $(SEED3_DIR)/sga_stats_short.sv
	! cmp -s $(SEED3_DIR)/sga_stats_original.sv $(SEED3_DIR)/sga_stats_short.sv
	for name in 106 106_stuck; do \
	  mkdir -p $(SEED3_DIR)/patched_$$name && cp -r rtl $(SEED3_DIR)/patched_$$name/; \
	  patch -s -p1 -d $(SEED3_DIR)/patched_$$name < tests/cases/seed3_mutant_$$name.patch || exit 1; \
	  for module in benguela_sga sga_reset_sync; do \
	    sed '$(MUTANT_STRIP)' $(SEED3_DIR)/patched_$$name/rtl/$$module.sv > $(SEED3_DIR)/$${module}_$$name.sv; \
	  done; \
	done
	cd $(SEED3_DIR) && tasks="$$($(SBY) --dumptasks seed3_mutants.sby)" && test -n "$$tasks" && for task in $$tasks; do \
	  case " $(SEED3_CAUGHT) " in *" $$task "*) continue ;; esac; \
	  $(SBY) -f seed3_mutants.sby $$task > $$task.log 2>&1 || { tail -n 8 $$task.log; echo "seed3-proofs: $$task did not pass"; exit 1; }; \
	  grep -h 'summary: Elapsed clock time' seed3_mutants_$$task/logfile.txt; \
	done
	cd $(SEED3_DIR) && for task in $(SEED3_CAUGHT); do \
	  $(SBY) -f seed3_mutants.sby $$task > $$task.log 2>&1; \
	  test $$? -eq 2 || { tail -n 8 $$task.log; echo "seed3-proofs: $$task was not caught"; exit 1; }; \
	  grep -h 'failed assertion' seed3_mutants_$$task/logfile.txt; \
	done
	@echo "seed3-proofs: PASS"

clean:
	rm -rf $(BUILD) $(SIGNOFF_DIR)/$(DESIGN).early $(SIGNOFF_DIR)/$(DESIGN).bench
