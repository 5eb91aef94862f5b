# ============================================================================
# simulate.mk
# Scan shift and four-state reset simulations
# ============================================================================

SIM_EXE     ?= poppy
SIM_THREADS ?= 4
SIM_SEED    ?= 1
SIM_TIMEOUT ?= 300

SCAN_DIR     := $(CURDIR)/build/scan
RESET_DIR    := $(SCAN_DIR)/reset
CELL_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_SRAM     := $(SCAN_DIR)/kit/$(SRAM).v

# Functional cell models without delays, and the SRAM model
SIM_CELLS := -DFUNCTIONAL -DUNIT_DELAY= $(CELL_VERILOG)/primitives.v \
	$(CELL_VERILOG)/sky130_fd_sc_hd.v $(SIM_SRAM)

# $(call simulate,FILES,TOP,LOG,PLUSARGS): one run in four states, every
# register starting at X
simulate = timeout -k 10 $(SIM_TIMEOUT) $(SIM_EXE) sim -f $(1) --top $(2) --seed $(SIM_SEED) \
	--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(4) > $(3) 2>&1

# $(call timed,COMMAND,FILE): run COMMAND, leave its status in FILE.status
# and its wall time in FILE.seconds
timed = start=$$(date +%s%N); $(1); echo $$? > $(2).status; \
	echo $$(( ($$(date +%s%N) - start) / 1000000 )) | awk '{ printf "%.1f\n", $$1 / 1000 }' > $(2).seconds

.PHONY: scan-shift reset-sim

# ----------------------------------------------------------------------------
# Run copy of the SRAM model
# ----------------------------------------------------------------------------
# The model prints every access unless VERBOSE is 0
$(SIM_SRAM): $(SRAM_DIR)/verilog/$(SRAM).v
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@.new
	grep -q 'parameter VERBOSE = 0 ;' $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# Scan shift through every chain of the final netlists
# ----------------------------------------------------------------------------
SCAN_LANE_NETLIST ?= $(FLOW_DIR)/ras_lane/results/6_final.v
SCAN_LANE_CHAINS  ?= $(FLOW_DIR)/ras_lane/results/scan_chains.txt
SCAN_TOP_NETLIST  ?= $(FLOW_DIR)/ras/results/6_final.v
SCAN_TOP_CHAINS   ?= $(FLOW_DIR)/ras/results/scan_chains.txt

scan_inputs_ras_lane := --lane-netlist $(SCAN_LANE_NETLIST) --lane-chains $(SCAN_LANE_CHAINS)
scan_inputs_ras      := $(scan_inputs_ras_lane) --top-netlist $(SCAN_TOP_NETLIST) \
	--top-chains $(SCAN_TOP_CHAINS) --lanes $(LANES)
scan_files_ras_lane  := $(SCAN_LANE_NETLIST)
scan_files_ras       := -DSCAN_TOP -DSCAN_LANES=$(LANES) $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST)

# $(call scan_level,LEVEL): stimulus, simulation and check of one level,
# whose verdict is the last line of LEVEL/result.txt
scan_level = rm -rf $(SCAN_DIR)/$(1) && mkdir -p $(SCAN_DIR)/$(1) && \
	python3 scripts/scan_chains.py prepare --level $(1) $(scan_inputs_$(1)) \
		--seed $(SIM_SEED) --out $(SCAN_DIR)/$(1) && \
	printf '%s\n' $(SIM_CELLS) $(scan_files_$(1)) $(CURDIR)/tb/scan_tb.sv > $(SCAN_DIR)/$(1)/files.f && \
	{ $(call timed,$(call simulate,$(SCAN_DIR)/$(1)/files.f,scan_tb,$(SCAN_DIR)/$(1)/sim.log,\
		+stimulus=$(SCAN_DIR)/$(1)/stimulus.mem +trace=$(SCAN_DIR)/$(1)/trace.txt \
		+cycles=$$(cat $(SCAN_DIR)/$(1)/cycles)),$(SCAN_DIR)/$(1)/sim); } && \
	python3 scripts/scan_chains.py check --out $(SCAN_DIR)/$(1) --log $(SCAN_DIR)/$(1)/sim.log \
		--status $$(cat $(SCAN_DIR)/$(1)/sim.status) --seconds $$(cat $(SCAN_DIR)/$(1)/sim.seconds)

.PHONY: scan-shift-ras_lane scan-shift-ras

# Both levels run, whatever the first gives
scan-shift: $(SIM_SRAM)
	@($(call scan_level,ras_lane)); ($(call scan_level,ras)); \
	python3 scripts/scan_chains.py summary --out $(SCAN_DIR) ras_lane ras

scan-shift-ras_lane scan-shift-ras: scan-shift-%: $(SIM_SRAM)
	@$(call scan_level,$*)

# ----------------------------------------------------------------------------
# Four-state reset simulation of the RTL and the final netlists
# ----------------------------------------------------------------------------
RESET_RTL_DIR      ?= $(CURDIR)/rtl
RESET_LANE_NETLIST ?= $(SCAN_LANE_NETLIST)
RESET_TOP_NETLIST  ?= $(SCAN_TOP_NETLIST)
RESET_CYCLES_idle  ?= 400
RESET_CYCLES_busy  ?= 3000

reset_rtl = $(patsubst $(CURDIR)/rtl/%,$(RESET_RTL_DIR)/%,$(1))

reset_files_ras_lane_rtl     := -DRESET_LANE $(call reset_rtl,$(LANE_RTL))
reset_files_ras_lane_netlist := -DRESET_LANE -DRESET_NETLIST $(RESET_LANE_NETLIST)
reset_files_ras_rtl          := -DRESET_LANES=$(LANES) $(call reset_rtl,$(TOP_RTL))
reset_files_ras_netlist      := -DRESET_LANES=$(LANES) -DRESET_NETLIST $(RESET_LANE_NETLIST) $(RESET_TOP_NETLIST)

RESET_RUNS := $(foreach level,ras_lane ras,$(foreach view,rtl netlist,\
	$(foreach traffic,idle busy,$(level)-$(view)-$(traffic))))

# $(call reset_run,LEVEL,VIEW,TRAFFIC): one run in LEVEL-VIEW-TRAFFIC/
reset_run = mkdir -p $(RESET_DIR)/$(1)-$(2)-$(3) && \
	printf '%s\n' $(SIM_CELLS) $(reset_files_$(1)_$(2)) $(CURDIR)/tb/reset_tb.sv \
		> $(RESET_DIR)/$(1)-$(2)-$(3)/files.f && \
	{ $(call timed,$(call simulate,$(RESET_DIR)/$(1)-$(2)-$(3)/files.f,reset_tb,\
		$(RESET_DIR)/$(1)-$(2)-$(3)/sim.log,+traffic=$(3) +cycles=$(RESET_CYCLES_$(3))),\
		$(RESET_DIR)/$(1)-$(2)-$(3)/sim); } && \
	echo "$(1) $(2) $(3): exit $$(cat $(RESET_DIR)/$(1)-$(2)-$(3)/sim.status)," \
		"$$(cat $(RESET_DIR)/$(1)-$(2)-$(3)/sim.seconds) s"

# Every run is made, whatever the one before gave; the report judges them
reset-sim: $(SIM_SRAM)
	@rm -rf $(RESET_DIR) && mkdir -p $(RESET_DIR)
	@$(foreach level,ras_lane ras,$(foreach view,rtl netlist,$(foreach traffic,idle busy,\
		($(call reset_run,$(level),$(view),$(traffic))); ))) \
	python3 scripts/reset_report.py --dir $(RESET_DIR) $(RESET_RUNS)
