# Project checks beside sign-off: SLVT share, utilization, clock trees, channels, flat timing
# across the partition boundary, scan shift and the four-state reset simulation
#
# The checks read what the flow has built and build nothing of it, so a missing input fails
# the check. Their own files go to build/checks.

PYTHON ?= python3
CHECK_PYTHON = $(PYTHON) -B
CHECKS_BUILD := build/checks
CHECK_LEVELS := l2_bank stronsay_l2
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECK_CELL_LEFS = $(addprefix $(CHECK_PLATFORM)/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)

# $(call check_libs,CORNER): LVT and SLVT cells and the SRAM, which has a typical view only
check_libs = $(foreach vt,LVT SLVT,$(foreach group,INVBUF AO OA SIMPLE SEQ,\
  $(wildcard $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*))) \
  $(CHECK_PLATFORM)/lib/NLDM/fakeram_256x64.lib

# partition views that the top's databases need
CHECK_VIEWS_l2_bank =
CHECK_VIEWS_stronsay_l2 = build/l2_bank/l2_bank_SS.lib
CHECK_ABSTRACTS_l2_bank =
CHECK_ABSTRACTS_stronsay_l2 = build/l2_bank/l2_bank.lef

# $(call check_latest,LEVEL,FILES): the last of FILES that exists, else the first named
check_latest = $(or $(lastword $(wildcard $(addprefix build/$(1)/,$(2)))),build/$(1)/$(firstword $(2)))

# $(call check_need,FILES): fail plainly on a missing input
check_need = for input in $(1); do test -f $$input || { echo "$@: missing input $$input"; exit 1; }; done

# $(call check_parasitics,DATABASE): estimates before routing, extraction after
check_parasitics = $(if $(filter %/place.odb %/cts.odb,$(1)),placement,extract)

.PHONY: checks xcheck check-util-l2_bank check-channels check-crossing check-clock-flat crossing-inputs
.PHONY: $(foreach level,$(CHECK_LEVELS),check-slvt-$(level) check-clock-$(level) check-scan-$(level))

checks: $(foreach level,$(CHECK_LEVELS),check-slvt-$(level) check-clock-$(level) check-scan-$(level)) \
  check-util-l2_bank check-channels check-crossing check-clock-flat xcheck

# SLVT share of the standard cells on the newest DEF of a level
SLVT_LIMIT = 28
$(addprefix check-slvt-,$(CHECK_LEVELS)): check-slvt-%:
	$(CHECK_PYTHON) checks/slvt_share.py --limit $(SLVT_LIMIT) $(addprefix --lef ,$(CHECK_CELL_LEFS) $(CHECK_ABSTRACTS_$*)) \
	  $(call check_latest,$*,placed.def final.def)

# utilization of the placed partition before the clock tree, sized for 66%
check-util-l2_bank:
	$(CHECK_PYTHON) checks/utilization.py $(addprefix --lef ,$(CHECK_CELL_LEFS)) --config flow/l2_bank/config.mk \
	  --target 66 --window 60 72 build/l2_bank/placed.def

# clock insertion delay and skew at a level, on its newest database with a tree
CHECK_CLOCKS_l2_bank = core_clk
CHECK_CLOCKS_stronsay_l2 = core_clk fabric_clk
CLOCK_STAGES ?= cts.odb route.odb final.odb
clock_database = $(call check_latest,$(1),$(CLOCK_STAGES))
$(addprefix check-clock-,$(CHECK_LEVELS)): check-clock-%:
	@$(call check_need,$(call clock_database,$*) $(CHECK_VIEWS_$*))
	@mkdir -p $(CHECKS_BUILD)/$*
	DATABASE=$(abspath $(call clock_database,$*)) SDC=$(abspath constraints/$*/func.sdc) \
	  LIBS="$(call check_libs,SS) $(abspath $(CHECK_VIEWS_$*))" PLATFORM_DIR=$(CHECK_PLATFORM) \
	  PARASITICS=$(call check_parasitics,$(call clock_database,$*)) \
	  REPORT=$(abspath $(CHECKS_BUILD)/$*/clock_tree.rpt) \
	  $(call pnr_script,checks/clock_tree.tcl,$(CHECKS_BUILD)/$*/clock_tree.log) \
	  || { grep -h "ERROR" $(CHECKS_BUILD)/$*/clock_tree.log; exit 1; }
	$(CHECK_PYTHON) checks/clock_report.py --name $* $(addprefix --clock ,$(CHECK_CLOCKS_$*)) \
	  $(CHECKS_BUILD)/$*/clock_tree.rpt

# channels of at most 8 um between the partition copies, and the orientation of each
CHECK_BANK_ORIENTATIONS = $(foreach bank,0 2 4 6,u_bank$(bank):MY) $(foreach bank,1 3 5 7,u_bank$(bank):R0)
check-channels:
	$(CHECK_PYTHON) checks/channels.py --lef $(CHECK_ABSTRACTS_stronsay_l2) --master l2_bank --max-channel 8 \
	  $(addprefix --orientation ,$(CHECK_BANK_ORIENTATIONS)) build/stronsay_l2/placed.def

# Flat timing across the partition boundary, one corner a session, on the final databases of
# both levels. CROSSING_STAGE=place runs it on the placed ones with estimated parasitics.
CROSSING_STAGE ?= final
CROSSING = $(CHECKS_BUILD)/crossing/$(CROSSING_STAGE)
CROSSING_UNTIMED = scan_en test_mode scan_in scan_out
CROSSING_CLOCKS = $(if $(filter place,$(CROSSING_STAGE)),ideal,propagated)

# $(call flat_inputs,LEVEL): netlist and parasitics of a level, written again when its database is newer
define flat_inputs
	@$(call check_need,build/$(1)/$(CROSSING_STAGE).odb $(CHECK_VIEWS_$(1)))
	test $(CROSSING)/$(1).spef -nt build/$(1)/$(CROSSING_STAGE).odb || \
	  DATABASE=$(abspath build/$(1)/$(CROSSING_STAGE).odb) PLATFORM_DIR=$(CHECK_PLATFORM) \
	  LIBS="$(call check_libs,SS) $(abspath $(CHECK_VIEWS_$(1)))" \
	  PARASITICS=$(call check_parasitics,build/$(1)/$(CROSSING_STAGE).odb) \
	  NETLIST=$(abspath $(CROSSING)/$(1).v) SPEF=$(abspath $(CROSSING)/$(1).spef) \
	  $(call pnr_script,checks/netlist_parasitics.tcl,$(CROSSING)/$(1).log) \
	  || { grep -h "ERROR" $(CROSSING)/$(1).log; rm -f $(CROSSING)/$(1).spef; exit 1; }
endef

# $(call flat_session,SCRIPT,CORNER,LOG,VARIABLES)
flat_session = TOP=stronsay_l2 PARTITION=l2_bank SDC=$(abspath constraints/stronsay_l2/func.sdc) \
  LIBS="$(call check_libs,$(2))" CORNER=$(2) \
  TOP_NETLIST=$(abspath $(CROSSING)/stronsay_l2.v) TOP_SPEF=$(abspath $(CROSSING)/stronsay_l2.spef) \
  PARTITION_NETLIST=$(abspath $(CROSSING)/l2_bank.v) PARTITION_SPEF=$(abspath $(CROSSING)/l2_bank.spef) \
  $(4) $(call pnr_script,$(1),$(3)) || { grep -h "ERROR" $(3); exit 1; }

crossing-inputs:
	@mkdir -p $(CROSSING)/SS $(CROSSING)/FF
	$(call flat_inputs,l2_bank)
	$(call flat_inputs,stronsay_l2)

check-crossing: crossing-inputs
	$(foreach corner,SS FF,$(call flat_session,checks/crossing.tcl,$(corner),$(CROSSING)/$(corner)/crossing.log,\
	  CLOCKS=$(CROSSING_CLOCKS) PATHS=$(abspath $(CROSSING)/$(corner)/paths.tsv) \
	  SUMMARY=$(abspath $(CROSSING)/$(corner)/summary.txt)) && ) true
	$(CHECK_PYTHON) checks/crossing_table.py --sdc constraints/l2_bank/func.sdc --untimed $(CROSSING_UNTIMED) \
	  --corner SS:$(CROSSING)/SS --corner FF:$(CROSSING)/FF \
	  --table $(CROSSING)/crossing.rpt --paths $(CROSSING)/crossing_paths.tsv

check-clock-flat: crossing-inputs
	$(call flat_session,checks/clock_tree.tcl,SS,$(CROSSING)/clock_tree.log,REPORT=$(abspath $(CROSSING)/clock_tree.rpt))
	$(CHECK_PYTHON) checks/clock_report.py --name flat $(addprefix --clock ,$(CHECK_CLOCKS_stronsay_l2)) \
	  $(CROSSING)/clock_tree.rpt

# Scan shift: a netlist simulation of every chain on the newest stitched database, with the
# kit's RVT models under the LVT and SLVT cells. The top runs with the partition's netlist in
# every copy. A netlist is written again only when its database is newer.
CHECK_MODELS = $(wildcard $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v) $(CHECK_PLATFORM)/verilog/stdcell/empty.v
CHECK_SIM_MODELS = sim/ICGx1_ASAP7_75t_L.v sim/fakeram_256x64.v
SCAN_SEED ?= 1
SCAN_STAGES ?= place.odb cts.odb route.odb final.odb
SCAN_NETLISTS_l2_bank = l2_bank
SCAN_NETLISTS_stronsay_l2 = stronsay_l2 l2_bank
scan_database = $(call check_latest,$(1),$(SCAN_STAGES))
scan_netlist = $(CHECKS_BUILD)/$(1)/scan/$(2)_$(basename $(notdir $(call scan_database,$(2)))).v
scan_netlists = $(foreach level,$(SCAN_NETLISTS_$(1)),$(call scan_netlist,$(1),$(level)))

$(addprefix check-scan-,$(CHECK_LEVELS)): check-scan-%:
	@mkdir -p $(CHECKS_BUILD)/$*/scan
	$(foreach level,$(SCAN_NETLISTS_$*),$(call check_need,$(call scan_database,$(level))) && \
	  { test $(call scan_netlist,$*,$(level)) -nt $(call scan_database,$(level)) || \
	  DATABASE=$(abspath $(call scan_database,$(level))) NETLIST=$(abspath $(call scan_netlist,$*,$(level))) \
	  $(call pnr_script,checks/netlist_parasitics.tcl,$(CHECKS_BUILD)/$*/scan/$(level).log) \
	  || { grep -h "ERROR" $(CHECKS_BUILD)/$*/scan/$(level).log; exit 1; } } && ) true
	$(CHECK_PYTHON) checks/cell_wrappers.py $(addprefix --kit-model ,$(CHECK_MODELS)) \
	  $(addprefix --model ,$(CHECK_SIM_MODELS)) --out $(CHECKS_BUILD)/$*/scan/cells.v $(call scan_netlists,$*)
	$(CHECK_PYTHON) checks/scan_chains.py $(addprefix --lef ,$(CHECK_CELL_LEFS) $(CHECK_ABSTRACTS_$*)) --top $* \
	  --glue $(CHECKS_BUILD)/$*/scan/scan_glue.sv $(call scan_netlists,$*)
	printf '%s\n' $(abspath $(CHECK_MODELS) $(CHECKS_BUILD)/$*/scan/cells.v $(CHECK_SIM_MODELS) \
	  $(call scan_netlists,$*) $(CHECKS_BUILD)/$*/scan/scan_glue.sv tests/scan/scan_shift_tb.sv) \
	  > $(CHECKS_BUILD)/$*/scan/scan.f
	$(call simulate,$(CHECKS_BUILD)/$*/scan/scan.f,scan_shift_tb,$(SCAN_SEED)) > $(CHECKS_BUILD)/$*/scan/sim.log 2>&1 \
	  || { grep -v "^ *Time:" $(CHECKS_BUILD)/$*/scan/sim.log | tail -12; exit 1; }
	@grep "SCAN PASS" $(CHECKS_BUILD)/$*/scan/sim.log

# four-state reset simulation of the RTL: a functional power-up with resets in traffic, then a power-up with
# the reset straight from the pins, in which every gated clock must be known
XCHECK_SEED ?= 1
xcheck:
	@mkdir -p $(CHECKS_BUILD)
	$(call simulate,tests/reset/l2_reset_xcheck.f,l2_reset_xcheck_tb,$(XCHECK_SEED)) > $(CHECKS_BUILD)/xcheck.log 2>&1 \
	  || { grep -v "^ *Time:" $(CHECKS_BUILD)/xcheck.log | tail -12; exit 1; }
	@grep "XCHECK PASS" $(CHECKS_BUILD)/xcheck.log
	$(call simulate,tests/reset/l2_reset_xcheck.f,l2_reset_xcheck_tb,$(XCHECK_SEED)) +test_mode_power_up \
	  > $(CHECKS_BUILD)/xcheck_test_mode.log 2>&1 \
	  || { grep -v "^ *Time:" $(CHECKS_BUILD)/xcheck_test_mode.log | tail -12; exit 1; }
	@grep "XCHECK PASS" $(CHECKS_BUILD)/xcheck_test_mode.log
