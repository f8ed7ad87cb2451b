# simulation of the RTL and the routed netlist
# The kit's cell models are read where they are installed, with zero delay.
# Netlists start from X and run without specify blocks.
SIM_DIR = build/sims
SIM_CELL_MODELS = $(CELL_DIR)/verilog/primitives.v $(CELL_DIR)/verilog/sky130_fd_sc_hd.v
SIM_MACRO_MODELS = $(sort $(wildcard tb/models/*.v))
SIM_NETLIST = $(LAYOUT)/$(DESIGN).v
# the sources of the released layout, which the Makefile may take from a patched copy
SIM_SOURCES ?= .
SIM_RTL_FILES = $(addprefix $(SIM_SOURCES)/,$(RTL_FILES))
FOUR_STATE_SIM = $(POPPY) sim --threads $(THREADS) --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
  $(addprefix -v ,$(SIM_CELL_MODELS)) $(SIM_MACRO_MODELS)
NETLIST_SIM = $(FOUR_STATE_SIM) -nospecify

# $(call sim_pass,COMMAND,LOG,LINE) runs a simulation that must exit 0 and print LINE
sim_pass = $(1) > $(2) 2>&1 && grep -q '^$(3)' $(2) \
  || { grep -v warning $(2) | tail -n 20; echo "$(2): FAIL"; exit 1; }

# $(call sim_fail,COMMAND,LOG,PATTERN) runs a simulation of a faulty copy that
# must exit 1 and print PATTERN; a crash or a missing file is no such failure
sim_fail = $(1) > $(2) 2>&1; status=$$?; \
  if [ $$status -ne 1 ] || ! grep -Eq "$(3)" $(2); then \
    grep -v warning $(2) | tail -n 20; echo "$(2): the faulty copy was not caught (exit $$status)"; exit 1; \
  fi

.PHONY: scan-sim four-state

# scan shift
# The chain lengths are traced in a copy of the routed netlist and checked
# against the stitch log. The shift run must then see every pattern after
# exactly that many clocks, and must fail on four faulty copies.
SCAN_SIM_DIR = $(SIM_DIR)/scan
SCAN_STITCH_LOG = $(BUILD)/place/place.log
SCAN_FAULTS = swap cross invert cut
SCAN_SHIFT = $(NETLIST_SIM) $(SIM_SOURCES)/tb/scan_shift_tb.sv --top scan_shift_tb -f $(SCAN_SIM_DIR)/chains.f

scan-sim: $(SIM_NETLIST)
	rm -rf $(SCAN_SIM_DIR)
	mkdir -p $(SCAN_SIM_DIR)
	cp $(SIM_NETLIST) $(SCAN_SIM_DIR)/netlist.v
	cp $(SCAN_STITCH_LOG) $(SCAN_SIM_DIR)/stitch.log
	sha256sum $(SCAN_SIM_DIR)/netlist.v
	$(PYTHON) scripts/scan_chains.py $(SCAN_SIM_DIR)/netlist.v --log $(SCAN_SIM_DIR)/stitch.log \
	  --plusargs $(SCAN_SIM_DIR)/chains.f
	$(call sim_pass,$(SCAN_SHIFT) $(SCAN_SIM_DIR)/netlist.v,$(SCAN_SIM_DIR)/shift.log,scan shift: PASS)
	grep -E '^ *(chain|[0-9]+ )|shift clocks|^scan shift' $(SCAN_SIM_DIR)/shift.log
	$(PYTHON) scripts/scan_faults.py $(SCAN_SIM_DIR)/netlist.v $(SCAN_SIM_DIR)/faults
	@for fault in $(SCAN_FAULTS); do \
	  if $(PYTHON) scripts/scan_chains.py $(SCAN_SIM_DIR)/faults/$$fault.v --log $(SCAN_SIM_DIR)/stitch.log \
	      > $(SCAN_SIM_DIR)/faults/$$fault.trace 2>&1; then \
	    echo "$$fault: the chain trace passed a faulty copy"; exit 1; \
	  fi; \
	  pattern="^ *($$(sed 's/ /|/g' $(SCAN_SIM_DIR)/faults/$$fault.chains)) .*FAIL"; \
	  $(call sim_fail,$(SCAN_SHIFT) $(SCAN_SIM_DIR)/faults/$$fault.v,$(SCAN_SIM_DIR)/faults/$$fault.log,$$pattern); \
	  echo "$$fault: caught on chains $$(cat $(SCAN_SIM_DIR)/faults/$$fault.chains)"; \
	done
	@echo "scan-sim: PASS"

# four-state reset
# The RTL and the routed netlist run each reset order at the core period
# given, with both resets at their minimum lengths. A copy of the slave whose
# hreadyout has lost its reset must fail.
FOUR_STATE_DIR = $(SIM_DIR)/four_state
FOUR_STATE_ORDERS = together core_first fabric_first
FOUR_STATE_PERIOD_NS ?= 10.0
FOUR_STATE_HCLK_NS = 25.0
RST_N_MIN_CYCLES = 4
HRESETN_MIN_CYCLES = 10
FOUR_STATE_ARGS = +period_ns=$(FOUR_STATE_PERIOD_NS) +hclk_ns=$(FOUR_STATE_HCLK_NS) \
  +rst_n_cycles=$(RST_N_MIN_CYCLES) +hresetn_cycles=$(HRESETN_MIN_CYCLES)
FOUR_STATE_BENCH = $(SIM_SOURCES)/tb/four_state_tb.sv --top four_state_tb $(FOUR_STATE_ARGS)
FOUR_STATE_FAULT_FILE = $(SIM_SOURCES)/rtl/sga_ahb_slave.sv

four-state: $(SIM_NETLIST)
	rm -rf $(FOUR_STATE_DIR)
	mkdir -p $(FOUR_STATE_DIR)/fault
	cp $(SIM_NETLIST) $(FOUR_STATE_DIR)/netlist.v
	sha256sum $(FOUR_STATE_DIR)/netlist.v
	@for order in $(FOUR_STATE_ORDERS); do \
	  $(call sim_pass,$(FOUR_STATE_SIM) $(SIM_RTL_FILES) $(FOUR_STATE_BENCH) +order=$$order,$(FOUR_STATE_DIR)/rtl.$$order.log,four-state: PASS); \
	  $(call sim_pass,$(NETLIST_SIM) $(FOUR_STATE_DIR)/netlist.v $(FOUR_STATE_BENCH) +order=$$order,$(FOUR_STATE_DIR)/netlist.$$order.log,four-state: PASS); \
	  for view in rtl netlist; do echo "$$view, $$order: $$(grep ' samples, ' $(FOUR_STATE_DIR)/$$view.$$order.log)"; done; \
	done
	sed "0,/^      hreadyout <= 1'b1;$$/{//d}" $(FOUR_STATE_FAULT_FILE) > $(FOUR_STATE_DIR)/fault/$(notdir $(FOUR_STATE_FAULT_FILE))
	@if cmp -s $(FOUR_STATE_FAULT_FILE) $(FOUR_STATE_DIR)/fault/$(notdir $(FOUR_STATE_FAULT_FILE)); then \
	  echo "four-state: the reset of hreadyout was not found in $(FOUR_STATE_FAULT_FILE)"; exit 1; \
	fi
	@$(call sim_fail,$(FOUR_STATE_SIM) $(filter-out $(FOUR_STATE_FAULT_FILE),$(SIM_RTL_FILES)) \
	  $(FOUR_STATE_DIR)/fault/$(notdir $(FOUR_STATE_FAULT_FILE)) $(FOUR_STATE_BENCH),$(FOUR_STATE_DIR)/fault.log,hreadyout is x after reset); \
	echo "fault caught: $$(grep -m1 'is x after reset' $(FOUR_STATE_DIR)/fault.log)"
	@echo "four-state: PASS"

# the targets above leave the choice of the default goal to the Makefile
.DEFAULT_GOAL :=
