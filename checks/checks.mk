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
.PHONY: check-flat check-flat-fault crossing-report budget-table
.PHONY: $(foreach level,$(CHECK_LEVELS),check-slvt-$(level) check-clock-$(level) check-scan-$(level))

checks: $(foreach level,$(CHECK_LEVELS),check-slvt-$(level) check-clock-$(level) check-scan-$(level)) \
  check-util-l2_bank check-channels check-flat check-crossing check-clock-flat xcheck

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

# Flat timing of the whole hierarchy on the final databases of both levels: the top's netlist with the
# partition's in every copy, each level's extracted parasitics, both modes at SS and FF, one corner a
# session. CROSSING_STAGE=place runs it on the placed databases with estimated parasitics. A session is
# run again when its netlists, parasitics, constraints or scripts are newer than its summary. A flat session
# takes about 20 s and 1.5 GB on FLAT_THREADS threads; make -j2 runs two at a time.
CROSSING_STAGE ?= final
CROSSING = $(CHECKS_BUILD)/crossing/$(CROSSING_STAGE)
CROSSING_CLOCKS = $(if $(filter place,$(CROSSING_STAGE)),ideal,propagated)
FLAT_MODES = func shift
FLAT_CORNERS = SS FF
FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)/$(corner)))
FLAT_PARASITICS = $(CROSSING)/stronsay_l2.spef $(CROSSING)/l2_bank.spef
FLAT_RESULTS = $(foreach run,$(FLAT_RUNS),$(CROSSING)/$(run)/summary.txt $(CROSSING)/$(run)/partition.txt)
FLAT_THREADS ?= 4
$(FLAT_PARASITICS) $(FLAT_RESULTS): FLOW_THREADS = $(FLAT_THREADS)

# Pins without a path in a mode, as MODE:PIN[:CHECK]=REASON, where held is a constant of the mode's
# set_case_analysis and false a false path of the top's SDC. Pins that the top leaves open are found in the
# netlist; any other pin of a copy without a path fails.
CROSSING_UNTIMED = func:scan_en=held func:test_mode=held func:scan_in:setup=false func:scan_out=false \
  shift:scan_en=held shift:test_mode=held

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

$(FLAT_PARASITICS): $(CROSSING)/%.spef: FORCE
	@mkdir -p $(CROSSING)
	$(call flat_inputs,$*)

crossing-inputs: $(FLAT_PARASITICS)

# $(call flat_session,SCRIPT,MODE,CORNER,LOG,VARIABLES): the top's SDC of the mode unless VARIABLES name another
flat_session = TOP=stronsay_l2 PARTITION=l2_bank MODE=$(2) SDC=$(abspath constraints/stronsay_l2/$(2).sdc) \
  LIBS="$(call check_libs,$(3))" CORNER=$(3) \
  TOP_NETLIST=$(abspath $(CROSSING)/stronsay_l2.v) TOP_SPEF=$(abspath $(CROSSING)/stronsay_l2.spef) \
  PARTITION_NETLIST=$(abspath $(CROSSING)/l2_bank.v) PARTITION_SPEF=$(abspath $(CROSSING)/l2_bank.spef) \
  $(5) $(call pnr_script,$(1),$(4)) || { grep -h "ERROR" $(4); exit 1; }

# $(call flat_run,MODE,CORNER): the flat session, and the partition alone with its own constraints of the mode
define flat_run
$(CROSSING)/$(1)/$(2)/summary.txt: $(FLAT_PARASITICS) constraints/stronsay_l2/$(1).sdc checks/flat_design.tcl \
  checks/crossing.tcl
	@mkdir -p $$(@D)
	$$(call flat_session,checks/crossing.tcl,$(1),$(2),$$(@D)/crossing.log,CLOCKS=$$(CROSSING_CLOCKS) \
	  PATHS=$$(abspath $$(@D)/paths.tsv) COPIES=$$(abspath $$(@D)/copies.tsv) SUMMARY=$$(abspath $$@))

$(CROSSING)/$(1)/$(2)/partition.txt: $(CROSSING)/l2_bank.spef constraints/l2_bank/$(1).sdc checks/flat_partition.tcl
	@mkdir -p $$(@D)
	PARTITION=l2_bank MODE=$(1) CORNER=$(2) SDC=$$(abspath constraints/l2_bank/$(1).sdc) LIBS="$$(call check_libs,$(2))" \
	  PARTITION_NETLIST=$$(abspath $$(CROSSING)/l2_bank.v) PARTITION_SPEF=$$(abspath $$(CROSSING)/l2_bank.spef) \
	  PATHS=$$(abspath $$(@D)/partition_paths.tsv) SUMMARY=$$(abspath $$@) \
	  $$(call pnr_script,checks/flat_partition.tcl,$$(@D)/partition.log) || { grep -h "ERROR" $$(@D)/partition.log; exit 1; }
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,$(mode),$(corner)))))

# every mode and corner: slack, violating endpoints and the worst paths, the copies beside the partition alone
flat_options = $(foreach run,$(FLAT_RUNS),--run $(1)/$(run)) $(addprefix --orientation ,$(CHECK_BANK_ORIENTATIONS))
check-flat: $(FLAT_RESULTS)
	$(CHECK_PYTHON) checks/flat_summary.py $(call flat_options,$(CROSSING)) --table $(CROSSING)/flat.rpt

# every pin of every copy in both modes beside the partition's port budgets of the mode
crossing_options = $(call flat_options,$(1)) $(addprefix --untimed ,$(CROSSING_UNTIMED)) \
  $(foreach mode,$(FLAT_MODES),--partition-sdc $(mode):constraints/l2_bank/$(mode).sdc)
check-crossing: $(FLAT_RESULTS)
	$(CHECK_PYTHON) checks/crossing_table.py $(call crossing_options,$(CROSSING)) \
	  --table $(CROSSING)/crossing.rpt --paths $(CROSSING)/crossing_paths.tsv

# The integrator's report, committed: the summary and group tables, and every row. CROSSING_RUN names the
# layout that the runs read.
CROSSING_RUN ?= unnamed
CROSSING_REPORT = runs/crossing
crossing-report: $(FLAT_RESULTS)
	@mkdir -p $(CROSSING_REPORT)
	$(CHECK_PYTHON) checks/crossing_table.py $(call crossing_options,$(CROSSING)) \
	  --table $(CROSSING)/crossing.rpt --paths $(CROSSING)/crossing_paths.tsv \
	  --report $(CROSSING_REPORT)/crossing_report.txt --csv $(CROSSING_REPORT)/crossing_paths.csv \
	  --run-name $(CROSSING_RUN) --target crossing-report

# the specification's budget table, from the history of the partition's SDC and the committed report
budget-table: crossing-report
	$(CHECK_PYTHON) checks/budget_table.py $(foreach mode,$(FLAT_MODES),--partition-sdc $(mode):constraints/l2_bank/$(mode).sdc) \
	  --paths $(CROSSING_REPORT)/crossing_paths.csv --out doc/budgets.rst

# Both checks on copies of the results with one edit each: a negative slack or an output that arrives after
# its budget must fail them (exit 1), and a missing line must stop them (exit 2). This target passes only
# when each case does so.
FLAT_FAULT = $(CROSSING)/fault
# $(call fault_case,CASE,EDIT,CODE,CHECK)
define fault_case
	rm -rf $(FLAT_FAULT)/$(1)
	$(foreach run,$(FLAT_RUNS),mkdir -p $(FLAT_FAULT)/$(1)/$(run) && cp $(CROSSING)/$(run)/*.t* $(FLAT_FAULT)/$(1)/$(run)/ && ) true
	cd $(FLAT_FAULT)/$(1) && $(2)
	$(4) > $(FLAT_FAULT)/$(1)/check.log; status=$$?; grep -h -e "FAIL " -e "cannot run" $(FLAT_FAULT)/$(1)/check.log; \
	  test $$status -eq $(3) || { echo "$@: $(1) exited $$status, not $(3)"; exit 1; }
endef
check-flat-fault: $(FLAT_RESULTS)
	$(call fault_case,flat-negative,sed -i 's/^hold_wns_ps .*/hold_wns_ps -0.4/; s/^hold_violators .*/hold_violators 1/' \
	  shift/FF/summary.txt,1,$(CHECK_PYTHON) checks/flat_summary.py $(call flat_options,$(FLAT_FAULT)/flat-negative))
	$(call fault_case,flat-missing,sed -i '/^setup_violators /d' func/FF/summary.txt,2,\
	  $(CHECK_PYTHON) checks/flat_summary.py $(call flat_options,$(FLAT_FAULT)/flat-missing))
	$(call fault_case,crossing-negative,awk -F'\t' -v OFS='\t' '$$1 == "u_bank5" && $$2 == "req_valid" { $$5 = "-0.4" } 1' \
	  func/SS/paths.tsv > paths.tsv && mv paths.tsv func/SS/paths.tsv,1,\
	  $(CHECK_PYTHON) checks/crossing_table.py $(call crossing_options,$(FLAT_FAULT)/crossing-negative))
	$(call fault_case,crossing-budget,awk -F'\t' -v OFS='\t' '$$1 == "u_bank6" && $$2 == "rsp_data[62]" { $$6 = "700.0" } 1' \
	  func/SS/paths.tsv > paths.tsv && mv paths.tsv func/SS/paths.tsv,1,\
	  $(CHECK_PYTHON) checks/crossing_table.py $(call crossing_options,$(FLAT_FAULT)/crossing-budget))
	$(call fault_case,crossing-missing,sed -i '/^u_bank3\tscan_in\[2\]\t/d' shift/SS/paths.tsv,2,\
	  $(CHECK_PYTHON) checks/crossing_table.py $(call crossing_options,$(FLAT_FAULT)/crossing-missing))

check-clock-flat: crossing-inputs
	$(call flat_session,checks/clock_tree.tcl,func,SS,$(CROSSING)/clock_tree.log,REPORT=$(abspath $(CROSSING)/clock_tree.rpt))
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

# The flow gate, seen to fail on the partition's final layout with one net's wire taken away and with a router
# marker added to the last re-route's report, and the route check on a marker report that it can't read.
ROUTE_FAULT = $(CHECKS_BUILD)/route_fault
ROUTE_FAULT_BANK = build/l2_bank
.PHONY: check-route-gate-fault
check-route-gate-fault:
	@$(call check_need,$(addprefix $(ROUTE_FAULT_BANK)/,final.odb reports/eco_router_drc.rpt reports/final_summary.rpt))
	rm -rf $(ROUTE_FAULT)
	mkdir -p $(ROUTE_FAULT)
	DATABASE=$(abspath $(ROUTE_FAULT_BANK)/final.odb) OUT=$(abspath $(ROUTE_FAULT)/open.odb) \
	  $(call pnr_script,checks/route_fault.tcl,$(ROUTE_FAULT)/open_net.log)
	DATABASE=$(abspath $(ROUTE_FAULT)/open.odb) ROUTER_DRC=$(abspath $(ROUTE_FAULT_BANK)/reports/eco_router_drc.rpt) \
	  REPORT=$(abspath $(ROUTE_FAULT)/open_net.rpt) $(call pnr_script,flow/route_check.tcl,$(ROUTE_FAULT)/open_check.log)
	$(CHECK_PYTHON) scripts/flow_gate.py l2_bank $(ROUTE_FAULT_BANK)/reports/final_summary.rpt $(ROUTE_FAULT)/open_net.rpt \
	  > $(ROUTE_FAULT)/open_gate.log; test $$? -eq 1 || { echo "$@: the gate passed an open net"; exit 1; }
	@grep FAIL $(ROUTE_FAULT)/open_gate.log
	{ cat $(ROUTE_FAULT_BANK)/reports/eco_router_drc.rpt; printf 'violation type: Metal Spacing\n\tsrcs: net:a net:b\n\tbbox = (1.0000, 2.0000) - (1.0180, 2.0180) on Layer M2\n'; } \
	  > $(ROUTE_FAULT)/marker_drc.rpt
	DATABASE=$(abspath $(ROUTE_FAULT_BANK)/final.odb) ROUTER_DRC=$(abspath $(ROUTE_FAULT)/marker_drc.rpt) \
	  REPORT=$(abspath $(ROUTE_FAULT)/marker.rpt) $(call pnr_script,flow/route_check.tcl,$(ROUTE_FAULT)/marker_check.log)
	$(CHECK_PYTHON) scripts/flow_gate.py l2_bank $(ROUTE_FAULT_BANK)/reports/final_summary.rpt $(ROUTE_FAULT)/marker.rpt \
	  > $(ROUTE_FAULT)/marker_gate.log; test $$? -eq 1 || { echo "$@: the gate passed a router marker"; exit 1; }
	@grep FAIL $(ROUTE_FAULT)/marker_gate.log
	{ cat $(ROUTE_FAULT_BANK)/reports/eco_router_drc.rpt; echo 'total 3 markers'; } > $(ROUTE_FAULT)/unread_drc.rpt
	DATABASE=$(abspath $(ROUTE_FAULT_BANK)/final.odb) ROUTER_DRC=$(abspath $(ROUTE_FAULT)/unread_drc.rpt) \
	  REPORT=$(abspath $(ROUTE_FAULT)/unread.rpt) $(call pnr_script,flow/route_check.tcl,$(ROUTE_FAULT)/unread_check.log); \
	  test $$? -ne 0 || { echo "$@: the route check read a line it does not know"; exit 1; }
	@grep "cannot read" $(ROUTE_FAULT)/unread_check.log
