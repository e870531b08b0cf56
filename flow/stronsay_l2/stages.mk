# stronsay_l2 stages: synthesis, floorplan, placement, clock tree, routing, ECO and final of the top level
#
# The top takes the partition from its abstract and SS timing view under build/l2_bank. Stages
# keep their databases under build/stronsay_l2 and are redone when the content of an input
# changes, by the content stamps that the partition's stages.mk defines.

TOP := stronsay_l2
TOP_BUILD := build/$(TOP)
TOP_FLOW := flow/$(TOP)
TOP_CONFIG := $(TOP_FLOW)/config.mk
TOP_ORFS := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/asap7/$(TOP)/base
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_SDC := constraints/$(TOP)/func.sdc

# partition views
TOP_BANK_LEF := build/l2_bank/l2_bank.lef
TOP_BANK_LIB := build/l2_bank/l2_bank_SS.lib

# synthesis inputs: the bank is a cell of its timing view, so its own module stays out. The
# strips, the hub and the register block keep their module in every cell name, which the
# placement regions go by.
TOP_KEEP_MODULES = l2_port_req l2_port_rsp l2_hub l2_regs
TOP_RTL = rtl/l2_pkg.sv $(filter-out rtl/l2_pkg.sv rtl/l2_bank.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SYNTH_LIBS = $(foreach vt,LVT SLVT,$(foreach group,INVBUF AO OA SIMPLE SEQ,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*))) $(TOP_BANK_LIB)
TOP_SYNTH_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef) $(TOP_BANK_LEF)

# inputs of each stage besides the database before it
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl
TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/synth.v $(TOP_SDC) $(TOP_CONFIG) $(TOP_BANK_LEF) $(TOP_BANK_LIB) \
  $(addprefix $(TOP_FLOW)/,outline.tcl floorplan.tcl pins.tcl bus_layers.tcl track_plan.tcl pdn.tcl) flow/l2_bank/scan_swap.tcl
TOP_PLACE_INPUTS = $(TOP_BUILD)/floorplan.odb $(TOP_SDC) $(TOP_CONFIG) \
  $(addprefix $(TOP_FLOW)/,regions.tcl release_regions.tcl track_plan.tcl report_place.tcl congestion_map.tcl) \
  flow/l2_bank/scan_stitch.tcl flow/write_def.tcl

TOP_PNR_SETTINGS = CORNER=WC BANK_LEF=$(abspath $(TOP_BANK_LEF)) BANK_LIB=$(abspath $(TOP_BANK_LIB))

# From the clock tree on, repair and reports take the slow and the fast corner.
TOP_BANK_FAST_LIB := build/l2_bank/l2_bank_FF.lib
TOP_LATE_SETTINGS = $(TOP_PNR_SETTINGS) BANK_FAST_LIB=$(abspath $(TOP_BANK_FAST_LIB)) CORNERS="slow fast"
TOP_SETTINGS = $(TOP_CONFIG) $(TOOLS_DIR)/pnr_options.mk
TOP_FAST_LIBS = $(subst _SS_,_FF_,$(filter-out $(TOP_BANK_LIB),$(TOP_SYNTH_LIBS))) $(TOP_BANK_FAST_LIB)
TOP_CTS_INPUTS = $(TOP_BUILD)/place.odb $(TOP_SDC) $(TOP_SETTINGS) $(TOP_BANK_LIB) $(TOP_BANK_FAST_LIB) \
  $(addprefix $(TOP_FLOW)/,pre_cts.tcl cts.tcl report_stage.tcl)

.PHONY: synth-$(TOP) floorplan-$(TOP) place-$(TOP) cts-$(TOP) picture-$(TOP) check-$(TOP) clean-$(TOP)

PLACE_TARGETS += place-$(TOP)

synth-$(TOP): $(TOP_BUILD)/synth.v
floorplan-$(TOP): $(TOP_BUILD)/floorplan.odb
place-$(TOP): $(TOP_BUILD)/place.odb
cts-$(TOP): $(TOP_BUILD)/cts.odb
picture-$(TOP): $(TOP_BUILD)/placed.png

# stamps
$(TOP_STAMPS)/synth: FORCE $(TOP_BANK_LIB)
	$(call content_stamp,$@,$(TOP_SYNTH_INPUTS) $(TOP_SYNTH_LIBS) $(TOP_SYNTH_LEFS),\
	  $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(TOP_KEEP_MODULES) $(shell $(SYNTHESIS_VERSION)))
$(TOP_STAMPS)/floorplan: FORCE $(TOP_BUILD)/synth.v $(TOP_BANK_LEF) $(TOP_BANK_LIB)
	$(call content_stamp,$@,$(TOP_FLOORPLAN_INPUTS),$(TOP_PNR_SETTINGS) $(shell $(PNR_VERSION)))
$(TOP_STAMPS)/place: FORCE $(TOP_BUILD)/floorplan.odb
	$(call content_stamp,$@,$(TOP_PLACE_INPUTS),$(TOP_PNR_SETTINGS) $(shell $(PNR_VERSION)))
$(TOP_STAMPS)/cts: FORCE $(TOP_BUILD)/place.odb
	$(call content_stamp,$@,$(TOP_CTS_INPUTS),$(TOP_LATE_SETTINGS) $(shell $(PNR_VERSION)))

# synthesis of the spine, port strips and register block around the eight partitions
$(TOP_BUILD)/synth.v: $(TOP_STAMPS)/synth
	@mkdir -p $(TOP_BUILD)/synth
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(abspath $(TOP_BUILD)/synth) SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_RTL="$(TOP_RTL)" SYNTH_LIBS="$(TOP_SYNTH_LIBS)" SYNTH_LEFS="$(TOP_SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	SYNTH_KEEP_MODULES="$(TOP_KEEP_MODULES)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTHESIS) > $(TOP_BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/synth/synth.log; exit 1; }
	cp $(TOP_BUILD)/synth/$(TOP).v $@
	@grep -h "FLOW-040" $(TOP_BUILD)/synth/synth.log

# floorplan: outline from the partition, banks, pins, track plan, scan swap, taps, power grid
$(TOP_BUILD)/floorplan.odb: $(TOP_STAMPS)/floorplan
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call pnr_flow,$(TOP_CONFIG),$(TOP_ORFS),$(TOP_BUILD)/synth.v,do-1_synth do-floorplan,$(TOP_PNR_SETTINGS))
	cp $(TOP_RESULTS)/2_floorplan.odb $@
	cp $(TOP_RESULTS)/2_floorplan.sdc $(TOP_BUILD)/floorplan.sdc

# placement: first placement, scan stitch, global and detailed placement, timing repair
$(TOP_BUILD)/place.odb: $(TOP_STAMPS)/place
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/floorplan.odb $(TOP_RESULTS)/2_floorplan.odb
	cp $(TOP_BUILD)/floorplan.sdc $(TOP_RESULTS)/2_floorplan.sdc
	$(call pnr_flow,$(TOP_CONFIG),$(TOP_ORFS),$(TOP_BUILD)/synth.v,do-place do-3_6_place_repair_timing,$(TOP_PNR_SETTINGS))
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $@
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_BUILD)/place.sdc
	DATABASE=$(abspath $@) DEF=$(abspath $(TOP_BUILD)/placed.def) \
	  $(call pnr_script,flow/write_def.tcl,$(TOP_BUILD)/placed_def.log)
	DATABASE=$(abspath $@) REPORTS=$(abspath $(TOP_BUILD)/reports) TOP_SDC=$(abspath $(TOP_SDC)) \
	  LIBS="$(TOP_SYNTH_LIBS)" CONGESTION_IMAGE=$(abspath $(TOP_BUILD)/placed_congestion.png) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	  $(call pnr_script,$(TOP_FLOW)/report_place.tcl,$(TOP_BUILD)/report_place.log)
	@grep -A11 "Final congestion report" $(TOP_BUILD)/report_place.log > $(TOP_BUILD)/reports/place_overflow.rpt
	@cat $(TOP_BUILD)/reports/place_summary.rpt $(TOP_BUILD)/reports/place_overflow.rpt

$(TOP_BUILD)/placed.def: $(TOP_BUILD)/place.odb

# $(call top_stage_from,DATABASE,STEM): put a kept database where the flow expects it
define top_stage_from
	@mkdir -p $(TOP_RESULTS)
	cp $(1).odb $(TOP_RESULTS)/$(2).odb
	cp $(1).sdc $(TOP_RESULTS)/$(2).sdc
endef

# $(call top_stage_report,STAGE,PARASITICS): functional timing, clock and cells at SS and FF, a session each
define top_stage_report
	@mkdir -p $(TOP_BUILD)/reports
	DATABASE=$(abspath $(TOP_BUILD)/$(1).odb) STAGE=$(1) PARASITICS=$(2) REPORTS=$(abspath $(TOP_BUILD)/reports) \
	  MODE_SDC=$(abspath $(TOP_SDC)) CORNER=SS LIBS="$(TOP_SYNTH_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(call pnr_script,$(TOP_FLOW)/report_stage.tcl,$(TOP_BUILD)/reports/$(1)_SS.log)
	DATABASE=$(abspath $(TOP_BUILD)/$(1).odb) STAGE=$(1) PARASITICS=$(2) REPORTS=$(abspath $(TOP_BUILD)/reports) \
	  MODE_SDC=$(abspath $(TOP_SDC)) CORNER=FF LIBS="$(TOP_FAST_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(call pnr_script,$(TOP_FLOW)/report_stage.tcl,$(TOP_BUILD)/reports/$(1)_FF.log)
	@cat $(TOP_BUILD)/reports/$(1)_func_SS.rpt $(TOP_BUILD)/reports/$(1)_func_FF.rpt
endef

# clock tree: trunk down the spine from the mid-north pin, balanced to the partitions' insertion delay, then
# constraints against the tree and timing repair at both corners
$(TOP_BUILD)/cts.odb: $(TOP_STAMPS)/cts
	$(call top_stage_from,$(TOP_BUILD)/place,3_place)
	rm -f $(TOP_RESULTS)/4_*
	$(call pnr_flow,$(TOP_CONFIG),$(TOP_ORFS),$(TOP_BUILD)/synth.v,do-cts,$(TOP_LATE_SETTINGS))
	cp $(TOP_RESULTS)/4_cts.odb $@
	cp $(TOP_RESULTS)/4_cts.sdc $(TOP_BUILD)/cts.sdc
	$(call top_stage_report,cts,placement)

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.def $(TOP_FLOW)/picture.tcl
	DEF=$(abspath $<) IMAGE=$(abspath $@) LEFS="$(TOP_SYNTH_LEFS)" \
	  $(call picture_script,$(TOP_FLOW)/picture.tcl,$(TOP_BUILD)/picture.log)

# floorplan and scan targets on the placed design
check-$(TOP): $(TOP_BUILD)/placed.def
	$(PYTHON) flow/check_floorplan.py $(TOP_FLOW)/floorplan_targets.toml

clean-$(TOP):
	rm -rf $(TOP_BUILD)
