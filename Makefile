# lielupe-sbe build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN ?= lielupe_sbe
DESIGN_JSON ?= design.json
BUILD ?= build/$(DESIGN)
THREADS ?= 4

# Kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IO_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist

export LIB_STDCELL_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export LIB_SLOW := $(LIB_STDCELL_SLOW) \
	$(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export LEF_FILES := $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(PLATFORM_DIR)/lef/sg13g2_io.lef \
	$(PLATFORM_DIR)/lef/bondpad_70x70.lef \
	$(SRAM_DIR)/lef/$(SRAM).lef
export PLATFORM_DIR SRAM BUILD THREADS

# Design files, named from the project root as the sign-off command reads them
json = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]) if sys.argv[2] == "files" else json.load(open(sys.argv[1]))[sys.argv[2]])' $(DESIGN_JSON) $(1))
export TOP := $(call json,top)
export RTL_FILES := $(call json,files)

# Synthesis settings
export DONT_USE := sg13g2_IOPad* sg13g2_mux2_2 sg13g2_lgcp_1 sg13g2_slgcp_1 \
	sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_antennanp
export ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_area.script
export ADDER_MAP := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
export LATCH_MAP := $(PLATFORM_DIR)/cells_latch.v
export ABC_PERIOD_PS := 7140

# Outline and bank column
# Release 1.x takes the core width frozen at its RTL freeze and centres the
# column. The derivative passes its own width, or "derive" for 53% of its
# netlist, and places the column by the units' cell area on each side.
CORE_WIDTH ?= 1836.96
COLUMN_PLACE ?= centre
export CORE_WIDTH COLUMN_PLACE

# Depth that the MBIST netlist run expects in the ID register
SORT_DEPTH ?= 32
export SORT_DEPTH

# Stage inputs
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
SETUP := flow/setup.tcl
SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl
FLOORPLAN_INPUTS := $(SETUP) flow/floorplan.tcl
PDN_INPUTS := $(SETUP) flow/pdn.tcl
GPLACE_INPUTS := $(SETUP) flow/gplace.tcl $(CONSTRAINTS)
SPARES_INPUTS := $(SETUP) flow/spares.tcl
SCAN_INPUTS := $(SETUP) flow/scan.tcl $(CONSTRAINTS)
PLACE_INPUTS := $(SETUP) flow/place.tcl $(CONSTRAINTS)
TIMING_INPUTS := $(SETUP) flow/report_timing.tcl $(CONSTRAINTS)
GROUTE_INPUTS := $(SETUP) flow/groute.tcl
PICTURE_INPUTS := scripts/layout_picture.tcl

# Content stamps: a stage reruns when the hash of its inputs, and of every
# stage before it, changes, whatever the files' dates are. Synthesis hashes
# the top, the sources and their list, not the bench part of the design
# description, so that a new test does not rebuild the layout.
digest = $(firstword $(shell (cat $(1); echo '$(2)') | sha256sum))
SYNTH_HASH := $(call digest,$(SYNTH_INPUTS),$(TOP) $(RTL_FILES) $(DONT_USE) $(ABC_PERIOD_PS))
FLOORPLAN_HASH := $(call digest,$(FLOORPLAN_INPUTS),$(SYNTH_HASH) $(THREADS) $(CORE_WIDTH) $(COLUMN_PLACE))
PDN_HASH := $(call digest,$(PDN_INPUTS),$(FLOORPLAN_HASH))
GPLACE_HASH := $(call digest,$(GPLACE_INPUTS),$(PDN_HASH))
GPLACE_TIMING_HASH := $(call digest,$(TIMING_INPUTS),$(GPLACE_HASH))
SPARES_HASH := $(call digest,$(SPARES_INPUTS),$(GPLACE_HASH))
SCAN_HASH := $(call digest,$(SCAN_INPUTS),$(SPARES_HASH))
PLACE_HASH := $(call digest,$(PLACE_INPUTS),$(SCAN_HASH))
PLACE_TIMING_HASH := $(call digest,$(TIMING_INPUTS),$(PLACE_HASH))
GROUTE_HASH := $(call digest,$(GROUTE_INPUTS),$(PLACE_HASH))
PICTURE_HASH := $(call digest,$(PICTURE_INPUTS),$(PLACE_HASH))

STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

define stamp_rule
$(STAMPS)/$(1).sha: FORCE $(3)
	@mkdir -p $(STAMPS) $(LOGS) $(REPORTS)
	@echo $(2) | cmp -s - $$@ || echo $(2) > $$@
endef
$(eval $(call stamp_rule,synth,$(SYNTH_HASH),$(SYNTH_INPUTS)))
$(eval $(call stamp_rule,floorplan,$(FLOORPLAN_HASH),$(FLOORPLAN_INPUTS)))
$(eval $(call stamp_rule,pdn,$(PDN_HASH),$(PDN_INPUTS)))
$(eval $(call stamp_rule,gplace,$(GPLACE_HASH),$(GPLACE_INPUTS)))
$(eval $(call stamp_rule,gplace_timing,$(GPLACE_TIMING_HASH),$(TIMING_INPUTS)))
$(eval $(call stamp_rule,spares,$(SPARES_HASH),$(SPARES_INPUTS)))
$(eval $(call stamp_rule,scan,$(SCAN_HASH),$(SCAN_INPUTS)))
$(eval $(call stamp_rule,place,$(PLACE_HASH),$(PLACE_INPUTS)))
$(eval $(call stamp_rule,place_timing,$(PLACE_TIMING_HASH),$(TIMING_INPUTS)))
$(eval $(call stamp_rule,groute,$(GROUTE_HASH),$(GROUTE_INPUTS)))
$(eval $(call stamp_rule,picture,$(PICTURE_HASH),$(PICTURE_INPUTS)))

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: all synth floorplan pdn gplace spares scan place groute picture check_floorplan check_floorplan_test scan_shift scan_shift_test ci clean FORCE
all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
gplace: $(BUILD)/4_gplace.odb $(REPORTS)/4_gplace_func.rpt $(REPORTS)/4_gplace_mbist.rpt
spares: $(BUILD)/4_spares.odb
scan: $(BUILD)/4_scan.odb
place: $(BUILD)/4_place.odb $(REPORTS)/4_place_func.rpt $(REPORTS)/4_place_mbist.rpt
groute: $(REPORTS)/5_groute.rpt
picture: $(REPORTS)/4_place.png

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	@echo "make: synthesis of $(TOP)"
	yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha $(BUILD)/1_synth.v
	@echo "make: floorplan"
	$(OPENROAD) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sha $(BUILD)/2_floorplan.odb
	@echo "make: power grid"
	$(OPENROAD) -log $(LOGS)/3_pdn.log flow/pdn.tcl

$(BUILD)/4_gplace.odb: $(STAMPS)/gplace.sha $(BUILD)/3_pdn.odb
	@echo "make: global placement"
	$(OPENROAD) -log $(LOGS)/4_gplace.log flow/gplace.tcl

$(REPORTS)/4_gplace_%.rpt: $(STAMPS)/gplace_timing.sha $(BUILD)/4_gplace.odb
	@echo "make: globally placed timing in $*"
	MODE=$* STAGE=4_gplace $(OPENROAD) -log $(LOGS)/4_gplace_$*.log flow/report_timing.tcl

# Spare cells, placed before the chains are stitched so that the spare
# flops join them
$(BUILD)/4_spares.odb: $(STAMPS)/spares.sha $(BUILD)/4_gplace.odb
	@echo "make: spare cells"
	$(OPENROAD) -log $(LOGS)/4_spares.log flow/spares.tcl

# Stitch the scan chains by location
$(BUILD)/4_scan.odb: $(STAMPS)/scan.sha $(BUILD)/4_spares.odb
	@echo "make: scan chain stitching"
	$(OPENROAD) -log $(LOGS)/4_scan.log flow/scan.tcl

$(BUILD)/4_place.odb: $(STAMPS)/place.sha $(BUILD)/4_scan.odb
	@echo "make: timing repair and detailed placement"
	$(OPENROAD) -log $(LOGS)/4_place.log flow/place.tcl

$(REPORTS)/4_place_%.rpt: $(STAMPS)/place_timing.sha $(BUILD)/4_place.odb
	@echo "make: placed timing in $*"
	MODE=$* STAGE=4_place $(OPENROAD) -log $(LOGS)/4_place_$*.log flow/report_timing.tcl

# Global route of the placed design, which fails on any overflow
$(REPORTS)/5_groute.rpt: $(STAMPS)/groute.sha $(BUILD)/4_place.odb
	@echo "make: global route check"
	DATABASE=$(BUILD)/4_place.odb $(OPENROAD) -log $(LOGS)/5_groute.log flow/groute.tcl

# Render the picture off screen, without a display
$(REPORTS)/4_place.png: $(STAMPS)/picture.sha $(BUILD)/4_place.odb
	@echo "make: layout picture"
	QT_QPA_PLATFORM=offscreen DATABASE=$(BUILD)/4_place.odb PICTURE=$@ \
		$(OPENROAD) -log $(LOGS)/layout_picture.log scripts/layout_picture.tcl

check_floorplan: $(BUILD)/4_place.odb
	DATABASE=$(BUILD)/4_place.odb $(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

# Run the check on a bad copy, which it must reject with the given lines
define check_rejects
	if DATABASE=$(BUILD)/$(1).odb ROUTED=$(4) $(OPENROAD) -log $(LOGS)/check_$(1).log \
		scripts/check_floorplan.tcl; then \
		echo "$@: the check passed $(2)"; exit 1; fi
	grep -qF "$(3)" $(LOGS)/check_$(1).log
	$(if $(5),grep -qF "$(5)" $(LOGS)/check_$(1).log)
	@echo "$@: the check fails on $(2), as it must"
endef

# The check must fail on a flipped bank in a narrowed channel, a cut scan
# chain, an output mux cut off test_mode, an output mux fed from inside its
# chain, a chained flop reset from another register, and the register
# block's spares removed
check_floorplan_test: $(BUILD)/4_place.odb
	DATABASE=$(BUILD)/4_place.odb BAD_DATABASE=$(BUILD)/flipped_bank.odb \
		$(OPENROAD) -log $(LOGS)/flipped_bank.log tests/cases/floorplan_flipped_bank.tcl
	$(call check_rejects,flipped_bank,a flipped bank,macro orientation FAIL,0,channels and gaps FAIL)
	DATABASE=$(BUILD)/4_place.odb CHAINS=$(REPORTS)/scan_chains.txt BAD_DATABASE=$(BUILD)/chain_cut.odb \
		$(OPENROAD) -log $(LOGS)/chain_cut.log tests/cases/scan_chain_cut.tcl
	$(call check_rejects,chain_cut,a cut scan chain,scan chains FAIL,0)
	DATABASE=$(BUILD)/4_place.odb CHAINS=$(REPORTS)/scan_chains.txt CHAIN=4 FAULT=test_mode \
		BAD_DATABASE=$(BUILD)/mux_select_cut.odb \
		$(OPENROAD) -log $(LOGS)/mux_select_cut.log tests/cases/scan_output_mux.tcl
	$(call check_rejects,mux_select_cut,an output mux without test_mode,the output mux of pad_tx_data_4 is not selected by test_mode,0)
	DATABASE=$(BUILD)/4_place.odb CHAINS=$(REPORTS)/scan_chains.txt CHAIN=6 FAULT=chain_end \
		BAD_DATABASE=$(BUILD)/mux_end_moved.odb \
		$(OPENROAD) -log $(LOGS)/mux_end_moved.log tests/cases/scan_output_mux.tcl
	$(call check_rejects,mux_end_moved,an output mux fed from inside its chain,0 chain ends reach the output mux of pad_tx_data_6,0)
	DATABASE=$(BUILD)/4_place.odb BAD_DATABASE=$(BUILD)/reset_from_register.odb \
		$(OPENROAD) -log $(LOGS)/reset_from_register.log tests/cases/scan_reset_from_register.tcl
	$(call check_rejects,reset_from_register,a chained flop reset from a register,but its reset follows,0)
	DATABASE=$(BUILD)/4_place.odb BAD_DATABASE=$(BUILD)/spares_removed.odb \
		$(OPENROAD) -log $(LOGS)/spares_removed.log tests/cases/spares_removed.tcl
	$(call check_rejects,spares_removed,the register block's spares removed,spares FAIL,0,spare groups stand within 100 um of the register block)

# Shift through every chain of the latest netlist
SCAN_SHIFT_DATABASE ?= $(firstword $(wildcard $(BUILD)/6_final.odb $(BUILD)/6_route.odb $(BUILD)/5_cts.odb) \
	$(BUILD)/4_place.odb)
SCAN_SHIFT := THREADS=$(THREADS) scripts/scan_shift/run.sh
scan_shift: $(SCAN_SHIFT_DATABASE)
	@mkdir -p $(BUILD)/scan_shift
	DATABASE=$< NETLIST=$(BUILD)/scan_shift/netlist.v \
		$(OPENROAD) -log $(LOGS)/scan_shift_netlist.log scripts/scan_shift/write_netlist.tcl
	$(SCAN_SHIFT) $(BUILD)/scan_shift/netlist.v $(REPORTS)/scan_chains.txt $(BUILD)/scan_shift \
		| tee $(LOGS)/scan_shift.log

# The simulation must fail on a chain length one cycle long and on a cut chain
scan_shift_test: scan_shift
	if $(SCAN_SHIFT) $(BUILD)/scan_shift/netlist.v $(REPORTS)/scan_chains.txt $(BUILD)/scan_shift 0:1 \
		> $(LOGS)/scan_shift_long.log; then \
		echo "scan_shift_test: the simulation passed a wrong chain length"; exit 1; fi
	grep -q "scan_shift: FAIL, 1 of 8 chains" $(LOGS)/scan_shift_long.log
	@mkdir -p $(BUILD)/scan_shift_cut
	DATABASE=$(SCAN_SHIFT_DATABASE) CHAINS=$(REPORTS)/scan_chains.txt BAD_DATABASE=$(BUILD)/chain_cut.odb \
		$(OPENROAD) -log $(LOGS)/chain_cut.log tests/cases/scan_chain_cut.tcl
	DATABASE=$(BUILD)/chain_cut.odb NETLIST=$(BUILD)/scan_shift_cut/netlist.v \
		$(OPENROAD) -log $(LOGS)/scan_shift_cut_netlist.log scripts/scan_shift/write_netlist.tcl
	if $(SCAN_SHIFT) $(BUILD)/scan_shift_cut/netlist.v $(REPORTS)/scan_chains.txt $(BUILD)/scan_shift_cut \
		> $(LOGS)/scan_shift_cut.log; then \
		echo "scan_shift_test: the simulation passed a cut chain"; exit 1; fi
	grep -q "scan_shift: FAIL, 1 of 8 chains" $(LOGS)/scan_shift_cut.log
	@echo "scan_shift_test: the simulation fails on a wrong length and on a cut chain, as it must"

# Run MBIST on every macro of the latest netlist
.PHONY: mbist_sim mbist_sim_test
MBIST_SIM_DATABASE ?= $(SCAN_SHIFT_DATABASE)
MBIST_SIM := THREADS=$(THREADS) scripts/mbist_sim/run.sh
mbist_sim: $(MBIST_SIM_DATABASE)
	@mkdir -p $(BUILD)/mbist_sim
	DATABASE=$< NETLIST=$(BUILD)/mbist_sim/netlist.v \
		$(OPENROAD) -log $(LOGS)/mbist_sim_netlist.log scripts/mbist_sim/write_netlist.tcl
	$(MBIST_SIM) $(BUILD)/mbist_sim/netlist.v $(BUILD)/mbist_sim | tee $(LOGS)/mbist_sim.log

# A stuck bit in bank 5 and one in the output FIFO must each be reported where
# they were put: macro, address, port and first failure record
MBIST_SIM_FAULTS := 5:0x9c:B:17:1:0x0000039c 8:0x03:A:0:0:0x00000203
mbist_sim_test: mbist_sim
	for case in $(MBIST_SIM_FAULTS); do \
		fault=$${case%:*}; record=$${case##*:}; macro=$${case%%:*}; \
		log=$(LOGS)/mbist_sim_fault_$$macro.log; \
		if $(MBIST_SIM) $(BUILD)/mbist_sim/netlist.v $(BUILD)/mbist_sim $$fault > $$log; then \
			echo "mbist_sim_test: the simulation passed a stuck bit in macro $$macro"; exit 1; fi; \
		grep -qx "mbist_sim: FAIL, 1 of 9 macros failed ($$macro), 0 other errors" $$log || { \
			echo "mbist_sim_test: the stuck bit in macro $$macro was not reported alone"; exit 1; }; \
		grep -qE ", MBIST_FAIL$$macro $$record$$" $$log || { \
			echo "mbist_sim_test: MBIST_FAIL$$macro does not read $$record"; exit 1; }; \
		echo "mbist_sim_test: fault $$fault reported as MBIST_FAIL$$macro $$record"; \
	done
	@echo "mbist_sim_test: the simulation fails on each stuck bit and reports it where it was put, as it must"

# Checks run on every landing, stopping at the first failure
ci:
	BUILD=$(BUILD) THREADS=$(THREADS) scripts/ci.sh

clean:
	rm -rf $(BUILD)

FORCE:

# Clock tree, routing and finishing

# Fast corner views, for hold repair and the reports once the tree is built
export LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# Layout views of the kit, and the KLayout scripts that add the seal ring and fill
KIT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(IO_DIR)/gds/sg13g2_io.gds \
	$(PLATFORM_DIR)/gds/bondpad_70x70.gds $(SRAM_DIR)/gds/$(SRAM).gds
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

# The SRAM's layout leaves these bit cells empty, as the kit ships it
EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# The router runs on more threads than the other stages. Its result can
# depend on the count, so the count is part of the stage's hash.
ROUTE_THREADS ?= 8
ROUTE_OPENROAD := openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)

CTS_INPUTS := $(SETUP) flow/cts.tcl flow/link_outputs.tcl flow/hold.tcl $(CONSTRAINTS)
ROUTE_INPUTS := $(SETUP) flow/route.tcl $(CONSTRAINTS)
FINISH_INPUTS := $(SETUP) flow/finish.tcl
TREE_TIMING_INPUTS := $(SETUP) flow/report_tree_timing.tcl $(CONSTRAINTS)
CTS_HASH := $(call digest,$(CTS_INPUTS),$(PLACE_HASH) $(LIB_FAST))
CTS_TIMING_HASH := $(call digest,$(TREE_TIMING_INPUTS),$(CTS_HASH))
ROUTE_HASH := $(call digest,$(ROUTE_INPUTS),$(CTS_HASH) $(ROUTE_THREADS))
ROUTE_TIMING_HASH := $(call digest,$(TREE_TIMING_INPUTS),$(ROUTE_HASH))
ECO_INPUTS := $(SETUP) flow/eco.sh flow/eco.tcl flow/antenna_resize.tcl flow/eco_groute.tcl flow/eco_hold.tcl flow/eco_summary.tcl \
	flow/report_tree_timing.tcl $(CONSTRAINTS)
ECO_HASH := $(call digest,$(ECO_INPUTS),$(ROUTE_HASH) $(ROUTE_THREADS))

ECO_TIMING_HASH := $(call digest,$(TREE_TIMING_INPUTS),$(ECO_HASH))
FINISH_HASH := $(call digest,$(FINISH_INPUTS),$(ECO_HASH))
GDS_HASH := $(call digest,$(FINISH_INPUTS) flow/fill.py,$(FINISH_HASH) $(KIT_GDS) $(EMPTY_CELLS))
$(eval $(call stamp_rule,cts,$(CTS_HASH),$(CTS_INPUTS)))
$(eval $(call stamp_rule,cts_timing,$(CTS_TIMING_HASH),$(TREE_TIMING_INPUTS)))
$(eval $(call stamp_rule,route,$(ROUTE_HASH),$(ROUTE_INPUTS)))
$(eval $(call stamp_rule,route_timing,$(ROUTE_TIMING_HASH),$(TREE_TIMING_INPUTS)))
$(eval $(call stamp_rule,eco,$(ECO_HASH),$(ECO_INPUTS)))
$(eval $(call stamp_rule,eco_timing,$(ECO_TIMING_HASH),$(TREE_TIMING_INPUTS)))
$(eval $(call stamp_rule,finish,$(FINISH_HASH),$(FINISH_INPUTS)))
$(eval $(call stamp_rule,gds,$(GDS_HASH),$(FINISH_INPUTS) flow/fill.py))

TREE_REPORTS := func_slow func_fast mbist_slow mbist_fast shift_slow shift_fast capture_slow capture_fast

.PHONY: cts route eco finish gds signoff
cts: $(BUILD)/5_cts.odb $(TREE_REPORTS:%=$(REPORTS)/5_cts_%.rpt)
route: $(BUILD)/6_route.odb $(REPORTS)/6_route_func_slow.rpt
ECO_REPORTS := $(foreach mode,func mbist shift capture,$(foreach corner,slow typ fast,$(mode)_$(corner)))
eco: $(BUILD)/6_eco.odb $(REPORTS)/6_eco_summary.rpt $(ECO_REPORTS:%=$(REPORTS)/6_eco_%.rpt)
.PHONY: eco_timing
eco_timing: $(ECO_REPORTS:%=$(REPORTS)/6_eco_%.rpt)
finish: $(BUILD)/6_final.gds
gds: finish

$(BUILD)/5_cts.odb: $(STAMPS)/cts.sha $(BUILD)/4_place.odb
	@echo "make: clock trees and timing repair"
	$(OPENROAD) -log $(LOGS)/5_cts.log flow/cts.tcl
	@echo "make: link output delay cells, one corner a session"
	CORNER=slow INPUT=5_cts_tree $(OPENROAD) -log $(LOGS)/5_link_outputs_slow.log flow/link_outputs.tcl
	CORNER=fast INPUT=5_cts_tree OUTPUT=5_link_outputs $(OPENROAD) -log $(LOGS)/5_link_outputs_fast.log flow/link_outputs.tcl
	@echo "make: hold repair in mbist, shift and capture"
	MODE=mbist INPUT=5_link_outputs OUTPUT=5_hold_mbist $(OPENROAD) -log $(LOGS)/5_hold_mbist.log flow/hold.tcl
	MODE=shift INPUT=5_hold_mbist OUTPUT=5_hold_shift $(OPENROAD) -log $(LOGS)/5_hold_shift.log flow/hold.tcl
	MODE=capture INPUT=5_hold_shift OUTPUT=5_cts $(OPENROAD) -log $(LOGS)/5_hold_capture.log flow/hold.tcl

# One mode and one corner a session, as sign-off times them
$(REPORTS)/5_cts_%.rpt: $(STAMPS)/cts_timing.sha $(BUILD)/5_cts.odb
	@echo "make: clock tree timing in $*"
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) STAGE=5_cts \
		$(OPENROAD) -log $(LOGS)/5_cts_$*.log flow/report_tree_timing.tcl

$(BUILD)/6_route.odb: $(STAMPS)/route.sha $(BUILD)/5_cts.odb
	@echo "make: global and detailed routing"
	THREADS=$(ROUTE_THREADS) $(ROUTE_OPENROAD) -log $(LOGS)/6_route.log flow/route.tcl

$(REPORTS)/6_route_%.rpt: $(STAMPS)/route_timing.sha $(BUILD)/6_route.odb
	@echo "make: routed timing in $*"
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) STAGE=6_route \
		$(OPENROAD) -log $(LOGS)/6_route_$*.log flow/report_tree_timing.tcl

# Repair the routed database in rounds, from the slow corner's extracted
# wires that the routed timing report writes, until a fresh extraction of
# every mode and corner meets the ECO's margins or three rounds are done.
# The stage also writes its timing reports and a summary. A missed target
# does not stop the build, a crash or an unreadable report does.
$(BUILD)/6_eco.odb $(REPORTS)/6_eco_summary.rpt &: $(STAMPS)/eco.sha $(BUILD)/6_route.odb $(REPORTS)/6_route_func_slow.rpt
	@echo "make: repair rounds on the routed database"
	ROUTE_THREADS=$(ROUTE_THREADS) flow/eco.sh 2>&1 | tee $(LOGS)/6_eco.log

$(REPORTS)/6_eco_%.rpt: $(STAMPS)/eco_timing.sha $(BUILD)/6_eco.odb
	@echo "make: repaired routed timing in $*"
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) STAGE=6_eco \
		$(OPENROAD) -log $(LOGS)/6_eco_$*.log flow/report_tree_timing.tcl

# The summary must fail on an unreadable figure, a missing figure and a
# missing report
.PHONY: eco_summary_test
ECO_SUMMARY_TEST := $(BUILD)/eco_summary_test
eco_summary_test: $(REPORTS)/6_eco_summary.rpt
	rm -rf $(ECO_SUMMARY_TEST)
	mkdir -p $(ECO_SUMMARY_TEST)
	cp $(ECO_REPORTS:%=$(REPORTS)/6_eco_%.rpt) $(REPORTS)/6_route_func_slow.rpt $(ECO_SUMMARY_TEST)
	sed -i 's/^figure: hold \(.*\) ns$$/figure: hold \1 ps/' $(ECO_SUMMARY_TEST)/6_eco_shift_fast.rpt
	if tclsh flow/eco_summary.tcl $(ECO_SUMMARY_TEST) 6_eco $(ECO_SUMMARY_TEST)/6_route_func_slow.rpt \
		> $(LOGS)/eco_summary_bad_line.log 2>&1; then \
		echo "eco_summary_test: the summary passed an unreadable figure"; exit 1; fi
	grep -q "eco_summary: FAIL, cannot read 'figure: hold .* ps'" $(LOGS)/eco_summary_bad_line.log
	cp $(REPORTS)/6_eco_shift_fast.rpt $(ECO_SUMMARY_TEST)
	sed -i '/^figure: fanout/d' $(ECO_SUMMARY_TEST)/6_eco_mbist_typ.rpt
	if tclsh flow/eco_summary.tcl $(ECO_SUMMARY_TEST) 6_eco $(ECO_SUMMARY_TEST)/6_route_func_slow.rpt \
		> $(LOGS)/eco_summary_no_figure.log 2>&1; then \
		echo "eco_summary_test: the summary passed a missing figure"; exit 1; fi
	grep -q "eco_summary: FAIL, no fanout figure" $(LOGS)/eco_summary_no_figure.log
	cp $(REPORTS)/6_eco_mbist_typ.rpt $(ECO_SUMMARY_TEST)
	rm $(ECO_SUMMARY_TEST)/6_eco_capture_slow.rpt
	if tclsh flow/eco_summary.tcl $(ECO_SUMMARY_TEST) 6_eco $(ECO_SUMMARY_TEST)/6_route_func_slow.rpt \
		> $(LOGS)/eco_summary_no_report.log 2>&1; then \
		echo "eco_summary_test: the summary passed a missing report"; exit 1; fi
	grep -q "eco_summary: FAIL, no report .*6_eco_capture_slow.rpt" $(LOGS)/eco_summary_no_report.log
	@echo "eco_summary_test: the summary fails on an unreadable figure, a missing figure and a missing report, as it must"

$(BUILD)/6_final.odb: $(STAMPS)/finish.sha $(BUILD)/6_eco.odb
	@echo "make: final database, DEF and netlist"
	$(OPENROAD) -log $(LOGS)/6_finish.log flow/finish.tcl

# KLayout reads the LEF files named in this copy of the kit's technology
# file relative to the DEF, so it is made in the build folder.
$(BUILD)/klayout.lyt: $(STAMPS)/gds.sha
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $@ --lef-files $(LEF_FILES) --reference-dir $(BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map

$(BUILD)/6_merged.gds: $(STAMPS)/gds.sha $(BUILD)/6_final.odb $(BUILD)/klayout.lyt
	@echo "make: stream the layout"
	GDS_ALLOW_EMPTY='$(EMPTY_CELLS)' klayout -zz -rd design_name=$(TOP) -rd in_def=$(BUILD)/6_final.def -rd in_files="$(KIT_GDS)" \
		-rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_merged.log 2>&1

# The kit's seal ring script lays its width along y, so it gets the die's
# height as width
$(BUILD)/6_sealed.gds: $(STAMPS)/gds.sha $(BUILD)/6_merged.gds
	@echo "make: seal ring"
	size=($$(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000}' $(BUILD)/6_final.def)); \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$${size[1]} -rd height=$${size[0]} \
		-rd input=$(BUILD)/6_merged.gds -rd output=$@ > $(LOGS)/6_sealed.log 2>&1

# Fill the metals inside the seal ring with the kit's script. Its Activ and
# GatPoly step runs for over half an hour on this die, so flow/fill.py fills
# those two layers in tiles instead. It also adds Metal2 and Metal4 tiles
# where the kit's fixed grid leaves room, since beside the SRAM column those
# layers stayed under the 25% window density.
$(BUILD)/6_metal_filled.gds: $(STAMPS)/gds.sha $(BUILD)/6_sealed.gds
	@echo "make: metal fill"
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$@ -rd no_activ \
		$(BUILD)/6_sealed.gds > $(LOGS)/6_fill.log 2>&1

$(BUILD)/6_final.gds: $(STAMPS)/gds.sha $(BUILD)/6_metal_filled.gds
	@echo "make: Activ, GatPoly, Metal2 and Metal4 fill"
	$(KIT_KLAYOUT) -r flow/fill.py -rd input=$(BUILD)/6_metal_filled.gds -rd output=$@ \
		> $(LOGS)/6_front_fill.log 2>&1
	@echo "make: $@ is ready for sign-off"

# Typical corner views, for the hand-off timing models
export LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# Hand-off views of the final database, one OpenROAD session for each
# corner, each mode and the abstract
.PHONY: views
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func mbist shift capture
VIEW_FILES := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).lef \
	$(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_%.lib) $(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_%.spef) \
	$(VIEW_MODES:%=$(VIEWS)/$(TOP)_%.sdc)
VIEWS_HASH := $(call digest,flow/views.tcl $(CONSTRAINTS),$(GDS_HASH) $(LIB_SLOW) $(LIB_TYP) $(LIB_FAST))
$(eval $(call stamp_rule,views,$(VIEWS_HASH),flow/views.tcl $(CONSTRAINTS)))
views: $(VIEW_FILES)

$(VIEWS)/$(TOP).gds: $(STAMPS)/views.sha $(BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $(BUILD)/6_final.gds $@

$(VIEWS)/$(TOP).v: $(STAMPS)/views.sha $(BUILD)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(BUILD)/6_final.v $@

$(VIEWS)/$(TOP).lef: $(STAMPS)/views.sha $(BUILD)/6_final.odb
	@echo "make: abstract of the chip"
	VIEW=layout $(OPENROAD) -log $(LOGS)/views_layout.log flow/views.tcl

$(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP)_%.spef: $(STAMPS)/views.sha $(BUILD)/6_final.odb
	@echo "make: parasitics and timing model at the $* corner"
	VIEW=$* $(OPENROAD) -log $(LOGS)/views_$*.log flow/views.tcl

$(VIEWS)/$(TOP)_%.sdc: $(STAMPS)/views.sha $(BUILD)/6_final.odb
	@echo "make: constraints of mode $*"
	VIEW=$* $(OPENROAD) -log $(LOGS)/views_$*.log flow/views.tcl

# Read the views back: the LEF against the GDS, and the netlist with its SPEF
# and the Liberty model against the sign-off run of the same database
.PHONY: views_check views_check_test
PYTHON_EXE ?= python3
VIEWS_CHECK_SIGNOFF ?= build/signoff/$(DESIGN)
VIEWS_CHECK_ARGS := --top $(TOP) --signoff $(VIEWS_CHECK_SIGNOFF) --layer-map $(PLATFORM_DIR)/sg13g2.map \
	--database $(BUILD)/6_final.odb
views_check: views
	$(PYTHON_EXE) scripts/views_check/check.py --views $(VIEWS) --work $(BUILD)/views_check $(VIEWS_CHECK_ARGS) \
		| tee $(REPORTS)/views_check.rpt

# The check must fail on a moved LEF pin, a port missing from the Liberty, a
# missing view and a bound deleted from the func view's SDC
views_check_test: views
	BUILD=$(BUILD) TOP=$(TOP) PYTHON_EXE=$(PYTHON_EXE) CHECK="$(VIEWS_CHECK_ARGS)" scripts/views_check/test.sh

# Digest of the final GDS with its dates masked, to compare the GDS of two builds
# The target does not rebuild the GDS, so that it digests the file that a build left.
.PHONY: gds_digest gds_digest_test
gds_digest:
	python3 scripts/gds_digest/gds_digest.py $(BUILD)/6_final.gds

gds_digest_test:
	PYTHON_EXE=$(PYTHON_EXE) scripts/gds_digest/test.sh $(BUILD)/gds_digest_test

# Digests of every cell's master, place and orientation in the final
# database, and of the final GDS, which identify the base of a metal-only
# change. Like gds_digest, the target reads what the build left.
.PHONY: base_digest
base_digest:
	@mkdir -p $(LOGS) $(REPORTS)
	DATABASE=$(BUILD)/6_final.odb CELLS=$(BUILD)/base_cells.txt \
		$(OPENROAD) -log $(LOGS)/base_digest.log scripts/base_digest/cells.tcl
	echo "base_digest: cells $$(sha256sum < $(BUILD)/base_cells.txt | cut -d ' ' -f 1)  $(BUILD)/6_final.odb" \
		| tee $(REPORTS)/base_digest.rpt
	python3 scripts/gds_digest/gds_digest.py $(BUILD)/6_final.gds | sed 's/^\([0-9a-f]\{64\}\) /base_digest: gds \1 /' \
		| tee -a $(REPORTS)/base_digest.rpt

# Antenna diodes and jumpers of the final database, by the nets they protect
.PHONY: antennas pad_list
antennas: $(BUILD)/6_final.odb
	DATABASE=$< $(OPENROAD) -log $(LOGS)/antennas.log scripts/antennas.tcl
	@grep "^antennas:" $(LOGS)/antennas.log > $(REPORTS)/antennas.rpt

# The count must fail on a diode that protects no gate
.PHONY: antennas_test
antennas_test: $(BUILD)/6_final.odb
	DATABASE=$< BAD_DATABASE=$(BUILD)/lone_diode.odb \
		$(OPENROAD) -log $(LOGS)/lone_diode.log tests/cases/antenna_diode_without_gate.tcl
	if DATABASE=$(BUILD)/lone_diode.odb $(OPENROAD) -log $(LOGS)/antennas_lone_diode.log scripts/antennas.tcl; then \
		echo "antennas_test: the count passed a diode without a gate"; exit 1; fi
	grep -q "antennas: FAIL, 1 diodes on nets without a gate" $(LOGS)/antennas_lone_diode.log
	@echo "antennas_test: the count fails on a diode without a gate, as it must"

# Pads of the final database by edge and order, with their cells and bond pads
pad_list: $(BUILD)/6_final.odb
	DATABASE=$< $(OPENROAD) -log $(LOGS)/pad_list.log scripts/pad_list.tcl
	@grep "^pad_list:" $(LOGS)/pad_list.log > $(REPORTS)/pad_list.rpt

# The stricter copy of the kit's antenna deck that the sign-off notes give for
# nets across a macro's edge, on the final GDS. It takes about half an hour
# or more, so it is not part of signoff; its markers are listed by rule.
.PHONY: strict_antenna strict_antenna_test
strict_antenna: $(BUILD)/6_final.gds
	PYTHON_EXE=$(PYTHON_EXE) scripts/strict_antenna/run.sh $< $(TOP) $(BUILD)/strict_antenna \
		| tee $(REPORTS)/strict_antenna.rpt

# The run must count markers on an inverter with a long input wire, find none
# on the bare inverter, and stop on a missing GDS
strict_antenna_test:
	PYTHON_EXE=$(PYTHON_EXE) scripts/strict_antenna/test.sh $(BUILD)/strict_antenna_test

# The TopMetal2 wide-line deck, which the sign-off configurations run as an
# own deck, must mark two 10 um lines 4 um apart and a 4 um line 3 um beside
# a 10 um line, mark nothing on a clean layout, and stop on a missing GDS
.PHONY: tm2_wide_space_test
tm2_wide_space_test:
	PYTHON_EXE=$(PYTHON_EXE) scripts/tm2_wide_space/test.sh $(BUILD)/tm2_wide_space_test

# Build the chip to its layout and views, and run its whole sign-off and
# own checks. It takes hours.
signoff: source $(BUILD)/6_final.gds eco views
	BUILD=$(BUILD) THREADS=$(THREADS) scripts/signoff.sh

# The floorplan and scan targets held on the final database, which must
# have its wires traced
.PHONY: check_floorplan_final check_floorplan_final_test
check_floorplan_final: $(BUILD)/6_final.odb
	DATABASE=$(BUILD)/6_final.odb ROUTED=1 $(OPENROAD) -log $(LOGS)/check_floorplan_final.log \
		scripts/check_floorplan.tcl

# The check must fail on a signal wire on TopMetal1 and on the register
# block's spares removed
check_floorplan_final_test: $(BUILD)/6_final.odb
	DATABASE=$(BUILD)/6_final.odb BAD_DATABASE=$(BUILD)/top_metal_wire.odb \
		$(OPENROAD) -log $(LOGS)/top_metal_wire.log tests/cases/signal_wire_top_metal.tcl
	$(call check_rejects,top_metal_wire,a signal wire on TopMetal1,signal layers FAIL,1,has a wire on TopMetal1 at)
	DATABASE=$(BUILD)/6_final.odb BAD_DATABASE=$(BUILD)/spares_removed_final.odb \
		$(OPENROAD) -log $(LOGS)/spares_removed_final.log tests/cases/spares_removed.tcl
	$(call check_rejects,spares_removed_final,the register block's spares removed,spares FAIL,1,spare groups stand within 100 um of the register block)

# Grid drop and current density at 1.25 times the workload's highest power,
# from the files of the sign-off ir check. The workload's power is computed at
# each corner on sign-off's parasitics with sign-off's activity, and the
# currents of the ir run, made at the typical corner, are scaled to the
# corner of highest power. The database is not rebuilt here, because it must
# be the one that sign-off analysed.
.PHONY: grid_check grid_check_test
GRID_CHECK_IR ?= build/signoff/$(DESIGN)/ir
GRID_CHECK_RUN ?= $(GRID_CHECK_IR)/..
GRID_CHECK_DATABASE ?= $(BUILD)/6_final.odb
GRID_POWER_CORNERS := slow typ fast
grid_check:
	@mkdir -p $(LOGS) $(REPORTS)
	for corner in $(GRID_POWER_CORNERS); do \
		CORNER=$$corner DATABASE=$(GRID_CHECK_DATABASE) SPEF=$$(ls $(GRID_CHECK_RUN)/parasitics/$${corner}_*.spef) \
			ACTIVITY=$(GRID_CHECK_RUN)/activity/activity.tcl \
			$(OPENROAD) -log $(LOGS)/workload_power_$$corner.log scripts/grid_check/workload_power.tcl; \
		grep "^workload_power:" $(LOGS)/workload_power_$$corner.log | tee $(REPORTS)/workload_power_$$corner.rpt; \
	done
	DATABASE=$(GRID_CHECK_DATABASE) SHAPES=$(BUILD)/grid_shapes.tsv \
		$(OPENROAD) -log $(LOGS)/grid_shapes.log scripts/grid_check/grid_shapes.tcl
	python3 scripts/grid_check/grid_check.py --shapes $(BUILD)/grid_shapes.tsv \
		--lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --ir $(GRID_CHECK_IR) \
		--power $(GRID_POWER_CORNERS:%=$(REPORTS)/workload_power_%.rpt) --power-base typ | tee $(REPORTS)/grid_check.rpt

grid_check_test:
	BUILD=$(BUILD) LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef scripts/grid_check/test.sh

# Core clock insertion and skew of the routed tree, slow corner, extracted
.PHONY: clock_tree clock_tree_test
CLOCK_TREE_SPEF ?= $(BUILD)/6_eco_func_slow.spef
clock_tree: $(BUILD)/6_final.odb $(REPORTS)/6_eco_func_slow.rpt
	DATABASE=$(BUILD)/6_final.odb SPEF=$(CLOCK_TREE_SPEF) \
		$(OPENROAD) -log $(LOGS)/clock_tree.log scripts/clock_tree/check.tcl
	@grep "clock_tree:" $(LOGS)/clock_tree.log > $(REPORTS)/clock_tree.rpt

# The core clock tree of the final database by cell and level, its leaf
# wires, its trunk and its earliest and latest clock pins
.PHONY: clock_structure
clock_structure: $(BUILD)/6_final.odb $(REPORTS)/6_eco_func_slow.rpt
	DATABASE=$(BUILD)/6_final.odb SPEF=$(CLOCK_TREE_SPEF) \
		$(OPENROAD) -log $(LOGS)/clock_structure.log scripts/clock_tree/structure.tcl
	@grep "clock_structure:" $(LOGS)/clock_structure.log > $(REPORTS)/clock_structure.rpt

# The check must fail on a register clocked through six extra delay cells
clock_tree_test: clock_tree
	DATABASE=$(BUILD)/6_final.odb BAD_DATABASE=$(BUILD)/late_branch.odb \
		$(OPENROAD) -log $(LOGS)/late_branch.log tests/cases/clock_tree_late_branch.tcl
	if DATABASE=$(BUILD)/late_branch.odb SPEF=$(CLOCK_TREE_SPEF) \
		$(OPENROAD) -log $(LOGS)/clock_tree_late_branch.log scripts/clock_tree/check.tcl; then \
		echo "clock_tree_test: the check passed a late branch"; exit 1; fi
	grep -q "clock_tree: skew FAIL" $(LOGS)/clock_tree_late_branch.log
	@echo "clock_tree_test: the check fails on a late branch, as it must"

# No control output unknown after reset, four-state, on the final netlist
.PHONY: xcheck xcheck_test
xcheck: $(BUILD)/6_final.odb
	NETLIST=$(BUILD)/6_final.v scripts/xcheck/xcheck.sh $(BUILD)/xcheck | tee $(LOGS)/xcheck.log

# The check must fail when reset is never asserted
xcheck_test: xcheck
	if NETLIST=$(BUILD)/6_final.v scripts/xcheck/xcheck.sh $(BUILD)/xcheck_no_reset +no_reset \
		> $(LOGS)/xcheck_no_reset.log; then \
		echo "xcheck_test: the check passed a chip that was never reset"; exit 1; fi
	grep -q "^xcheck: FAIL" $(LOGS)/xcheck_no_reset.log
	@echo "xcheck_test: the check fails without reset, as it must"

# Read-clock switch from every power-up state, on the RTL with the kit's cell
# models: no FIFO read clock pulse under 0.40 ns before the delayed core reset
# has acted
.PHONY: powerup powerup_test
powerup:
	@mkdir -p $(LOGS)
	scripts/powerup/run.sh rtl $(BUILD)/powerup > $(LOGS)/powerup.log 2>&1 || { tail -n 25 $(LOGS)/powerup.log; exit 1; }
	tail -n 2 $(LOGS)/powerup.log

# The bench must fail on a select that the delayed core reset drops at once
powerup_test: powerup
	rm -rf $(BUILD)/powerup_bad
	mkdir -p $(BUILD)/powerup_bad
	cp -r rtl $(BUILD)/powerup_bad/
	patch -p1 --no-backup-if-mismatch -s -d $(BUILD)/powerup_bad < scripts/powerup/select_reset.patch
	if scripts/powerup/run.sh $(BUILD)/powerup_bad/rtl $(BUILD)/powerup_bad > $(LOGS)/powerup_bad.log 2>&1; then \
		echo "powerup_test: the bench passed a select that the delayed reset drops at once"; exit 1; fi
	grep -q "^POWERUP FAIL$$" $(LOGS)/powerup_bad.log
	grep "starts pass" $(LOGS)/powerup_bad.log
	@echo "powerup_test: the bench fails on a select that the delayed reset drops at once, as it must"

# Bench copy
# The testbench, its vectors and the model stay as release 1.2 has them. The
# patches that later releases made to them are applied to a copy in the
# build folder, whose design description the sign-off configuration names.
BENCH_BUILD := build/lielupe_sbe
BENCH_SOURCE := $(BENCH_BUILD)/source
BENCH_PATCHES := eco/model.patch eco/tb.patch stopped_clock/tb.patch
COPY_SCRIPT := scripts/relocate_design.py
COPY_FILES := design.json $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*.hex))
BENCH_SOURCE_HASH := $(call digest,$(BENCH_PATCHES) $(COPY_SCRIPT) $(COPY_FILES),)

.PHONY: source
source: $(BENCH_SOURCE)/design.json

$(BENCH_BUILD)/source.sha: FORCE $(BENCH_PATCHES) $(COPY_SCRIPT)
	@mkdir -p $(BENCH_BUILD)
	@echo $(BENCH_SOURCE_HASH) | cmp -s - $@ || echo $(BENCH_SOURCE_HASH) > $@

$(BENCH_SOURCE)/design.json: $(BENCH_BUILD)/source.sha
	@echo "make: copy of the sources with the bench and model patches"
	rm -rf $(BENCH_SOURCE)
	mkdir -p $(BENCH_SOURCE)/tests
	cp -r rtl tb model $(BENCH_SOURCE)/
	cp -r tests/cases $(BENCH_SOURCE)/tests/
	cp design.json $(BENCH_SOURCE)/
	for patch in $(BENCH_PATCHES); do \
		echo "make: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch --forward -s -d $(BENCH_SOURCE) < $$patch; \
	done
	python3 $(COPY_SCRIPT) $(BENCH_SOURCE)

# The D = 64 derivative lielupe_sbe_d64
# Its sources are the bench copy with the derivative's own patches after
# it, and every run's vectors made again at D = 64 by the copy's model. Its
# flow is the chip's, with the settings below. The
# core width was derived by the floorplan with CORE_WIDTH=derive from the
# derivative's first synthesis, and is frozen here. The router runs on 6
# threads, so that the derivative can be built beside make signoff.
D64_BUILD := build/lielupe_sbe_d64
D64_SOURCE := $(D64_BUILD)/source
D64_PATCHES := eco/model.patch eco/tb.patch d64/rtl.patch d64/tb.patch stopped_clock/tb.patch
D64_SOURCE_HASH := $(call digest,$(D64_PATCHES) $(COPY_SCRIPT) $(COPY_FILES),64)
D64_SETTINGS := BUILD=$(D64_BUILD) DESIGN=lielupe_sbe_d64 DESIGN_JSON=$(D64_SOURCE)/design.json \
	CORE_WIDTH=1970.88 COLUMN_PLACE=balanced ROUTE_THREADS=6 SORT_DEPTH=64
D64_MAKE := $(MAKE) $(D64_SETTINGS)

.PHONY: d64_source d64_synth d64_place d64_settings signoff_d64
d64_source: $(D64_SOURCE)/design.json

$(D64_BUILD)/source.sha: FORCE $(D64_PATCHES) $(COPY_SCRIPT)
	@mkdir -p $(D64_BUILD)
	@echo $(D64_SOURCE_HASH) | cmp -s - $@ || echo $(D64_SOURCE_HASH) > $@

$(D64_SOURCE)/design.json: $(D64_BUILD)/source.sha
	@echo "make: patched copy of the sources for the D = 64 derivative"
	rm -rf $(D64_SOURCE)
	mkdir -p $(D64_SOURCE)/tests
	cp -r rtl tb model $(D64_SOURCE)/
	cp -r tests/cases $(D64_SOURCE)/tests/
	cp design.json $(D64_SOURCE)/
	for patch in $(D64_PATCHES); do \
		echo "make: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch --forward -s -d $(D64_SOURCE) < $$patch; \
	done
	@echo "make: vectors of every run at D = 64"
	rm -f $(D64_SOURCE)/tests/cases/*.hex
	python3 $(D64_SOURCE)/model/make_cases.py --depth 64 --out $(D64_SOURCE)/tests/cases
	python3 $(COPY_SCRIPT) $(D64_SOURCE)

# Print the settings for a make run on the derivative
d64_settings:
	@echo $(D64_SETTINGS)

d64_synth: $(D64_SOURCE)/design.json
	$(D64_MAKE) synth

d64_place: $(D64_SOURCE)/design.json
	$(D64_MAKE) gplace place

# Build the derivative to its layout and views, and run its whole sign-off
# and own checks. It takes hours, and can run beside make signoff.
signoff_d64: d64_source
	$(D64_MAKE) $(D64_BUILD)/6_final.gds eco views
	DESIGN=lielupe_sbe_d64 BUILD=$(D64_BUILD) THREADS=$(THREADS) MAKE_SETTINGS="$(D64_SETTINGS)" \
		scripts/signoff.sh
