# Reports for timing closure of the top: hold buffers by class and the clock tree by level, on the final
# database, one corner a session. They read what the flow and check-crossing have built and build nothing of it.

CLOSURE := build/closure
CLOSURE_DATABASE ?= build/stronsay_l2/final.odb
CLOSURE_LOGS = $(addprefix $(TOP_ORFS)/logs/asap7/$(TOP)/base/,4_1_cts.log 5_4_eco.log 5_5_touchup.log)
CLOSURE_CORNERS = SS FF
CLOSURE_CLOCK_CORNERS = SS TT FF
CLOSURE_FLAT = $(CHECKS_BUILD)/crossing/final
CLOSURE_FLAT_INPUTS = $(addprefix $(CLOSURE_FLAT)/,stronsay_l2.v stronsay_l2.spef l2_bank.v l2_bank.spef)

# $(call closure_top,SCRIPT,CORNER,FOLDER): a session of the place-and-route tool on the final database
closure_top = mkdir -p $(3) && DATABASE=$(abspath $(CLOSURE_DATABASE)) SDC=$(abspath constraints/stronsay_l2/func.sdc) \
  LIBS="$(call check_libs,$(2)) $(abspath build/l2_bank/l2_bank_$(2).lib)" PLATFORM_DIR=$(CHECK_PLATFORM) \
  CORNER=$(2) PARTITION=l2_bank OUT=$(abspath $(3)) \
  $(call pnr_script,$(1),$(3)/session.log) || { grep -h "ERROR" $(3)/session.log; exit 1; }

# $(call closure_flat,CORNER,FOLDER): a flat session, the partition's netlist and parasitics in every copy
closure_flat = mkdir -p $(2) && TOP=stronsay_l2 PARTITION=l2_bank SDC=$(abspath constraints/stronsay_l2/func.sdc) \
  LIBS="$(call check_libs,$(1))" CORNER=$(1) CLOCKS=propagated OUT=$(abspath $(2)) \
  TOP_NETLIST=$(abspath $(CLOSURE_FLAT)/stronsay_l2.v) TOP_SPEF=$(abspath $(CLOSURE_FLAT)/stronsay_l2.spef) \
  PARTITION_NETLIST=$(abspath $(CLOSURE_FLAT)/l2_bank.v) PARTITION_SPEF=$(abspath $(CLOSURE_FLAT)/l2_bank.spef) \
  $(call pnr_script,checks/clock_levels.tcl,$(2)/session.log) || { grep -h "ERROR" $(2)/session.log; exit 1; }

.PHONY: report-hold-buffers report-clock-levels

report-hold-buffers:
	@$(call check_need,$(CLOSURE_DATABASE) $(CLOSURE_LOGS) $(foreach corner,$(CLOSURE_CORNERS),build/l2_bank/l2_bank_$(corner).lib))
	$(foreach corner,$(CLOSURE_CORNERS),$(call closure_top,checks/hold_buffers.tcl,$(corner),$(CLOSURE)/hold/$(corner)) && ) true
	$(CHECK_PYTHON) checks/hold_buffers.py $(foreach corner,$(CLOSURE_CORNERS),--corner $(corner):$(CLOSURE)/hold/$(corner)) \
	  $(addprefix --log ,$(CLOSURE_LOGS)) --report $(CLOSURE)/hold_buffers.rpt

report-clock-levels:
	@$(call check_need,$(CLOSURE_DATABASE) $(CLOSURE_FLAT_INPUTS) $(foreach corner,$(CLOSURE_CLOCK_CORNERS),build/l2_bank/l2_bank_$(corner).lib))
	$(foreach corner,$(CLOSURE_CLOCK_CORNERS),$(call closure_top,checks/clock_levels.tcl,$(corner),$(CLOSURE)/clock/top_$(corner)) && \
	  $(call closure_flat,$(corner),$(CLOSURE)/clock/flat_$(corner)) && ) true
	$(CHECK_PYTHON) checks/clock_levels.py $(foreach corner,$(CLOSURE_CLOCK_CORNERS),--top $(corner):$(CLOSURE)/clock/top_$(corner) \
	  --flat $(corner):$(CLOSURE)/clock/flat_$(corner)) --report $(CLOSURE)/clock_levels.rpt
