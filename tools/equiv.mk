# ============================================================================
# equiv.mk
# Equivalence of each level's last netlist with its RTL
# ============================================================================

EQUIV_EXE     ?= eqcheck
EQUIV_DIR     := $(CURDIR)/build/equiv
EQUIV_TOOLS   := $(CURDIR)/tools/equiv
EQUIV_THREADS ?= 4

# 540 s a job, and the process is killed a minute after that
EQUIV_WALL    ?= 540
EQUIV_KILL    := $(shell echo $$(( $(EQUIV_WALL) + 60 )))

# Last stage of the flow, whose database is proved as the flow left it.
# The scan outputs are left out of both sides: the RTL ties them low.
EQUIV_STAGE   ?= 6_final

.PHONY: equiv equiv-ras_lane equiv-ras equiv-tone equiv-ras_lane_tone equiv-ras_tone

equiv: equiv-ras_lane equiv-ras

# The ECO's levels against the patched RTL
equiv-tone: equiv-ras_lane_tone equiv-ras_tone

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
SRAM_FUNCTION := $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib

equiv_ref_ras_lane      := --remove-port scan_out --top ras_lane --lib $(SLOW_LIB) --lib $(SRAM_FUNCTION)
equiv_liberty_ras_lane  := $(SLOW_LIB) $(SRAM_FUNCTION)
equiv_jobs_ras_lane     := ras_lane_func ras_lane_test
equiv_findings_ras_lane := file module wire memory x

equiv_ref_ras      := --remove-port scan_out --top ras -G LANES=$(LANES) --blackbox ras_lane --lib $(SLOW_LIB)
equiv_liberty_ras  := $(SLOW_LIB)
equiv_jobs_ras     := ras
equiv_findings_ras := file module wire memory box

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# Each proof names its level, RTL and folder. The ECO's levels stand in
# level folders of their own and are proved against the patched copy.
EQUIV_TONE_SOURCE ?= $(CURDIR)/build/eco/tone
EQUIV_TONE_DIR    := $(CURDIR)/build/check_tone/equiv

equiv_tone_rtl = $(addprefix $(CURDIR)/,$(shell python3 -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(EQUIV_TONE_SOURCE)/designs/$(1).json))

equiv_level_ras_lane      := ras_lane
equiv_rtl_ras_lane         = $(LANE_RTL)
equiv_dir_ras_lane        := $(EQUIV_DIR)/ras_lane
equiv_level_ras           := ras
equiv_rtl_ras              = $(TOP_RTL)
equiv_dir_ras             := $(EQUIV_DIR)/ras
equiv_level_ras_lane_tone := ras_lane
equiv_rtl_ras_lane_tone    = $(call equiv_tone_rtl,ras_lane)
equiv_dir_ras_lane_tone   := $(EQUIV_TONE_DIR)/ras_lane_tone
equiv_level_ras_tone      := ras
equiv_rtl_ras_tone         = $(call equiv_tone_rtl,ras)
equiv_dir_ras_tone        := $(EQUIV_TONE_DIR)/ras_tone

# Scan flip-flops of the kit and their data pin, open until the chains are
# stitched
EQUIV_SCAN_CELLS := sky130_fd_sc_hd__s(e)?df\w+
EQUIV_SCAN_DATA  := SCD

# ----------------------------------------------------------------------------
# Proof of one level
# ----------------------------------------------------------------------------
# $(call equiv_input,LEVEL): the stage's database, or EQUIV_NETLIST_LEVEL
# where that is given
equiv_input = $(or $(EQUIV_NETLIST_$(1)),$(FLOW_DIR)/$(1)/results/$(EQUIV_STAGE).odb)

# $(call equiv_netlist,PROOF): in/layout.v from the input
equiv_netlist = $(if $(EQUIV_NETLIST_$(1)),cp $(EQUIV_NETLIST_$(1)) $(equiv_dir_$(1))/in/layout.v,\
	STAGE_ODB=$(call equiv_input,$(1)) STAGE_NETLIST=$(equiv_dir_$(1))/in/layout.v \
	$(call pnr_script,$(CURDIR)/flow/scripts/write_netlist.tcl,$(equiv_dir_$(1))/out/write_netlist.log,$(EQUIV_THREADS)))

# $(call equiv_level,PROOF,LEVEL,FOLDER)
define equiv_level
equiv-$(1): $$(call equiv_input,$(1))
	@rm -rf $(3)
	@mkdir -p $(3)/in $(3)/out

	$(SYNTH_EXE) ref $$(equiv_ref_$(2)) $$(equiv_rtl_$(1)) --findings $(3)/in/ref.findings \
		-o $(3)/in/ref.v > $(3)/out/ref.log 2>&1
	@# The store's latches are never read on the edge that opens them (their
	@# bank is written only when free and read only when full), so the
	@# reference's warning on them is expected.
	@awk -v kinds="$$(equiv_findings_$(2))" 'BEGIN { split(kinds, list, " "); for (k in list) known[list[k]] = 1 } \
		$$$$0 == "warning the output scan_out is left out" { next } \
		$$$$0 ~ /^warning .*\/rtl\/ras_store_word\.sv:[0-9]+: held is a latch that may open at the edge/ { next } \
		$$$$1 == "latch" && $$$$2 ~ /^u_store\.g_way\[[0-3]\]\.g_entry\[[0-9]+\]\.u_word\.held$$$$/ { next } \
		!($$$$1 in known) { print FILENAME ": unexpected finding: " $$$$0; bad = 1 } END { exit bad }' \
		$(3)/in/ref.findings

	$$(call equiv_netlist,$(1))
	python3 $(EQUIV_TOOLS)/tie_scan_data.py --cells '$(EQUIV_SCAN_CELLS)' --pin $(EQUIV_SCAN_DATA) \
		--remove-port scan_out \
		$(3)/in/layout.v $(3)/in/net.v

	@cd $(3) && for job in $$(equiv_jobs_$(2)); do \
		sed -e "s|@LIBERTY@|$$(foreach lib,$$(equiv_liberty_$(2)),'$$(lib)',)|; s|,]|]|" \
		    -e "s|@THREADS@|$(EQUIV_THREADS)|; s|@WALL@|$(EQUIV_WALL)|" \
		    $(EQUIV_TOOLS)/$$$$job.yaml > $$$$job.yaml || exit 1; \
	done
	@cd "$$$$(readlink -f $(3))" && status=0 && for job in $$(equiv_jobs_$(2)); do \
		echo "$(1): $$$$job"; \
		timeout -k 10 $(EQUIV_KILL) $(EQUIV_EXE) --config $$$$job.yaml > out/$$$$job.stdout 2>&1; \
		code=$$$$?; tail -n 1 out/$$$$job.stdout; \
		python3 $(EQUIV_TOOLS)/check_report.py $$$$job out/$$$$job.json >> summary.txt 2>&1 || status=1; \
		[ $$$$code -eq 0 ] || { echo "$$$$job: exit $$$$code" >> summary.txt; status=1; }; \
	done; cat summary.txt; exit $$$$status
endef

$(foreach proof,ras_lane ras ras_lane_tone ras_tone,\
	$(eval $(call equiv_level,$(proof),$(equiv_level_$(proof)),$(equiv_dir_$(proof)))))
