GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# synthesis
# tools/synth.tcl takes its inputs from the environment that the Makefile exports
SYNTH = $(GATESYN) tools/synth.tcl

# place and route
# $(call pnr_run,SCRIPT,LOG) runs one stage script and exits
PNR = $(LAYPNR) -exit -no_splash -threads $(THREADS)
pnr_run = $(PNR) -log $(2) $(1)

# clock tree
# the tree builder spends skew on timing unless -max_skew bounds it; the local
# trees under the taps of flow/cts.tcl keep within 0.1 ns. The buffer list
# leaves out the weaker cells: with the spare cells placed, the builder gave a
# 500-register bank tap an inv_6 root stage of fanout one and a 17-way level
# below it, 0.14 ns later than before, and the routed trees reached 4.069 ns.
# It holds inverters alone, since a buffer stage takes about twice an inverter's
# time at the slow corner: the builder gave the burst histogram's bins 39
# clkbuf_16 leaves, and their tree ended 0.18 ns after the run histogram's,
# built from inverters over the same 1,024 bins.
CTS_ARGS ?= -max_skew 0.1 -sink_clustering_size 40 -buf_list {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__inv_16 sky130_fd_sc_hd__inv_12}
export CTS_ARGS

# simulation
SIM = $(POPPY) sim

# constraint warnings
# flow-check fails on these lines of the stage logs: an SDC warning of
# synthesis, and a query or exception of the timer that matches nothing
FLOW_CONSTRAINT_WARNINGS = 'Warning:\s\[SDC-[0-9]+\]' '\[(WARNING|ERROR)\sSTA-[0-9]+\].*(not\sfound|does\snothing|matches\snothing)'

# equivalence
# eqcheck refuses inputs in its working folder and paths through links, so the
# job runs in the real folder with its inputs one level below.
# scan_out is taken off both sides, since the flow rewires it after synthesis,
# and the netlist's copy is edited as one text because its header breaks lines.
# The clock tree's copies of a clock gate are joined back to the gate, once
# each is seen to take the gate's clock, enable and test enable through
# buffers alone: with the seven copies of the queue gates in, eqcheck found no
# relation between the registers in 1,800 s, and without them it proved the
# netlist in 15 s.
EQ_REMOVED_PORT = scan_out
EQ_RTL_FILES ?= $(RTL_FILES)
EQ_CLOCKS = clk_core hclk
EQ_CONSTANTS = scan_en test_mode

empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = [$(subst $(space),$(comma) ,$(strip $(foreach item,$(1),'$(item)')))]
yaml_zeros = {$(subst :,: ,$(subst $(space),$(comma) ,$(strip $(foreach item,$(1),$(item):0))))}

define equivalence_check
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp $(CELL_LIB) $(MACRO_LIBS) $(EQ_DIR)/in/
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	$(GATESYN) ref --top $(DESIGN) --lib $(CELL_LIB) $(foreach lib,$(MACRO_LIBS),--lib $(lib)) \
	  --remove-port $(EQ_REMOVED_PORT) \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(EQ_RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }
	sed -E -z -e 's/\n( *)output (\[[0-9]+:[0-9]+\] )?$(EQ_REMOVED_PORT);/\n\1wire \2$(EQ_REMOVED_PORT);/' \
	  -e 's/,\s*$(EQ_REMOVED_PORT)\s*\)/)/' -e 's/([(,]\s*)$(EQ_REMOVED_PORT)\s*,\s*/\1/' \
	  $(EQ_NETLIST) > $(EQ_DIR)/in/netlist.v
	$(PYTHON) scripts/merge_gate_copies.py $(EQ_DIR)/in/netlist.v $(EQ_DIR)/in/merged.v
	mv $(EQ_DIR)/in/merged.v $(EQ_DIR)/in/netlist.v
	sed -e "s|@TOP@|$(DESIGN)|g" \
	  -e "s|@LIBS@|$(call yaml_list,$(addprefix in/,$(notdir $(CELL_LIB) $(MACRO_LIBS))))|" \
	  -e "s|@CLOCKS@|$(call yaml_list,$(EQ_CLOCKS))|" \
	  -e "s|@CONSTANTS@|$(call yaml_zeros,$(EQ_CONSTANTS))|" \
	  -e "s|@THREADS@|$(THREADS)|" \
	  tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -n 5 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: FAIL (exit $$status)"; exit 1; fi
	@echo "equivalence: PASS"
endef

# placement with a virtual clock tree, an option of the place-and-route tool
GLOBAL_PLACEMENT_ARGS = -virtual_cts
export GLOBAL_PLACEMENT_ARGS
