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
  $(addprefix $(TOP_FLOW)/,pre_cts.tcl cts.tcl report_stage.tcl failing_paths.tcl)
TOP_GRT_INPUTS = $(TOP_BUILD)/cts.odb $(TOP_SDC) $(TOP_SETTINGS) $(TOP_BANK_LIB) $(TOP_BANK_FAST_LIB) \
  $(addprefix $(TOP_FLOW)/,track_plan.tcl global_route_summary.tcl failing_paths.tcl)
TOP_ROUTE_INPUTS = $(TOP_BUILD)/grt.odb $(TOP_SDC) $(TOP_SETTINGS) $(addprefix $(TOP_FLOW)/,report_stage.tcl failing_paths.tcl)
TOP_ECO_INPUTS = $(TOP_BUILD)/route.odb $(TOP_SDC) $(TOP_SETTINGS) \
  $(addprefix $(TOP_FLOW)/,eco.tcl eco_steps.tcl report_stage.tcl failing_paths.tcl)
TOP_TOUCHUP_LISTS = $(addprefix $(TOP_BUILD)/reports/eco_func_,SS_hold_near.tsv FF_hold_near.tsv)
TOP_TOUCHUP_INPUTS = $(TOP_BUILD)/eco.odb $(TOP_TOUCHUP_LISTS) $(TOP_SDC) $(TOP_SETTINGS) \
  $(addprefix $(TOP_FLOW)/,touchup.tcl eco_steps.tcl report_stage.tcl failing_paths.tcl)
TOP_BANK_GDS := build/l2_bank/final.gds
TOP_FINAL_INPUTS = $(TOP_BUILD)/touchup.odb $(TOP_SDC) $(TOP_SETTINGS) $(TOP_BANK_GDS) $(TOP_FLOW)/final_rc.tcl
TOP_EQ_INPUTS = $(TOP_BUILD)/final.v $(TOP_RTL) $(TOP_SYNTH_LIBS) $(TOP_BUILD)/synth.v $(TOOLS_DIR)/tools.mk

.PHONY: synth-$(TOP) floorplan-$(TOP) place-$(TOP) cts-$(TOP) grt-$(TOP) route-$(TOP) eco-$(TOP) touchup-$(TOP) final-$(TOP) \
  eq-$(TOP) picture-$(TOP) check-$(TOP) clean-$(TOP)

PLACE_TARGETS += place-$(TOP)

synth-$(TOP): $(TOP_BUILD)/synth.v
floorplan-$(TOP): $(TOP_BUILD)/floorplan.odb
place-$(TOP): $(TOP_BUILD)/place.odb
cts-$(TOP): $(TOP_BUILD)/cts.odb
grt-$(TOP): $(TOP_BUILD)/grt.odb
route-$(TOP): $(TOP_BUILD)/route.odb
eco-$(TOP): $(TOP_BUILD)/eco.odb
touchup-$(TOP): $(TOP_BUILD)/touchup.odb
final-$(TOP): $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.png $(TOP_BUILD)/reports/route_check.rpt
eq-$(TOP): $(TOP_BUILD)/eq/equivalent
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
$(TOP_STAMPS)/grt: FORCE $(TOP_BUILD)/cts.odb
	$(call content_stamp,$@,$(TOP_GRT_INPUTS),$(TOP_LATE_SETTINGS) $(shell $(PNR_VERSION)))
$(TOP_STAMPS)/route: FORCE $(TOP_BUILD)/grt.odb
	$(call content_stamp,$@,$(TOP_ROUTE_INPUTS),$(TOP_LATE_SETTINGS) $(shell $(PNR_VERSION)))
$(TOP_STAMPS)/eco: FORCE $(TOP_BUILD)/route.odb
	$(call content_stamp,$@,$(TOP_ECO_INPUTS),$(TOP_LATE_SETTINGS) $(shell $(PNR_VERSION)))
$(TOP_STAMPS)/eq: FORCE $(TOP_BUILD)/final.odb
	$(call content_stamp,$@,$(TOP_EQ_INPUTS),$(shell $(EQUIVALENCE_VERSION)) $(shell $(SYNTHESIS_VERSION)))
$(TOP_STAMPS)/touchup: FORCE $(TOP_BUILD)/eco.odb
	$(call content_stamp,$@,$(TOP_TOUCHUP_INPUTS),$(TOP_LATE_SETTINGS) $(shell $(PNR_VERSION)))
$(TOP_STAMPS)/final: FORCE $(TOP_BUILD)/touchup.odb $(TOP_BANK_GDS)
	$(call content_stamp,$@,$(TOP_FINAL_INPUTS),$(TOP_LATE_SETTINGS) $(shell $(PNR_VERSION)))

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

# global routing, with the flow's repair on the routes' parasitics; overflow and slack are read here,
# before the detailed router starts
$(TOP_BUILD)/grt.odb: $(TOP_STAMPS)/grt
	$(call top_stage_from,$(TOP_BUILD)/cts,4_cts)
	rm -f $(TOP_RESULTS)/5_*
	$(call pnr_flow,$(TOP_CONFIG),$(TOP_ORFS),$(TOP_BUILD)/synth.v,do-5_1_grt,$(TOP_LATE_SETTINGS))
	cp $(TOP_RESULTS)/5_1_grt.odb $@
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_BUILD)/grt.sdc
	@mkdir -p $(TOP_BUILD)/reports
	cp $(TOP_ORFS)/reports/asap7/$(TOP)/base/5_1_grt_summary.rpt $(TOP_ORFS)/reports/asap7/$(TOP)/base/5_1_grt_failing.tsv \
	  $(TOP_BUILD)/reports/
	@grep -h -A12 "Final congestion report" $(TOP_ORFS)/logs/asap7/$(TOP)/base/5_1_grt.log | tail -13 \
	  > $(TOP_BUILD)/reports/grt_overflow.rpt
	@cat $(TOP_BUILD)/reports/5_1_grt_summary.rpt $(TOP_BUILD)/reports/grt_overflow.rpt

# detailed routing and fill
$(TOP_BUILD)/route.odb: $(TOP_STAMPS)/route
	$(call top_stage_from,$(TOP_BUILD)/grt,5_1_grt)
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.*
	$(call pnr_flow,$(TOP_CONFIG),$(TOP_ORFS),$(TOP_BUILD)/synth.v,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,\
	  $(TOP_LATE_SETTINGS))
	cp $(TOP_RESULTS)/5_route.odb $@
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_BUILD)/route.sdc
	cp $(TOP_ORFS)/reports/asap7/$(TOP)/base/5_route_drc.rpt $(TOP_BUILD)/reports/route_router_drc.rpt
	$(call top_stage_report,route,extracted)

# the last setup and hold misses on extracted wires, as a database of its own; the ECO's and the touch-up's
# re-routes write the router's markers to one file
TOP_ROUTER_DRC = $(TOP_ORFS)/reports/asap7/$(TOP)/base/5_eco_drc.rpt
$(TOP_BUILD)/eco.odb: $(TOP_STAMPS)/eco
	$(call top_stage_from,$(TOP_BUILD)/route,5_route)
	rm -f $(TOP_RESULTS)/5_eco.odb $(TOP_ROUTER_DRC)
	$(call pnr_flow,$(TOP_CONFIG),$(TOP_ORFS),$(TOP_BUILD)/synth.v,run,$(TOP_LATE_SETTINGS) \
	  RUN_SCRIPT=$(abspath $(TOP_FLOW)/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco) \
	  > $(TOP_BUILD)/eco.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/eco.log; exit 1; }
	@cat $(TOP_ORFS)/reports/asap7/$(TOP)/base/eco_slack.rpt
	$(call last_router_drc,$(TOP_ROUTER_DRC),$(TOP_BUILD)/reports/route_router_drc.rpt,$(TOP_BUILD)/reports/eco_router_drc.rpt)
	cp $(TOP_RESULTS)/5_eco.odb $@
	cp $(TOP_BUILD)/route.sdc $(TOP_BUILD)/eco.sdc
	$(call top_stage_report,eco,extracted)

# hold ends that the ECO's single-corner reports list within 3 ps, padded (flow/stronsay_l2/touchup.tcl)
$(TOP_BUILD)/touchup.odb: $(TOP_STAMPS)/touchup
	$(call top_stage_from,$(TOP_BUILD)/eco,5_route)
	rm -f $(TOP_RESULTS)/5_touchup.odb $(TOP_ROUTER_DRC)
	$(call pnr_flow,$(TOP_CONFIG),$(TOP_ORFS),$(TOP_BUILD)/synth.v,run,$(TOP_LATE_SETTINGS) \
	  RUN_SCRIPT=$(abspath $(TOP_FLOW)/touchup.tcl) RUN_LOG_NAME_STEM=5_5_touchup \
	  TOUCHUP_LISTS="$(abspath $(TOP_TOUCHUP_LISTS))") \
	  > $(TOP_BUILD)/touchup.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/touchup.log; exit 1; }
	@grep -h "FLW-09[67]" $(TOP_BUILD)/touchup.log
	$(call last_router_drc,$(TOP_ROUTER_DRC),$(TOP_BUILD)/reports/eco_router_drc.rpt,$(TOP_BUILD)/reports/touchup_router_drc.rpt)
	cp $(TOP_RESULTS)/5_touchup.odb $@
	cp $(TOP_BUILD)/eco.sdc $(TOP_BUILD)/touchup.sdc
	$(call top_stage_report,touchup,extracted)

$(TOP_BUILD)/eco.sdc $(TOP_TOUCHUP_LISTS): $(TOP_BUILD)/eco.odb

# final database, DEF, netlist and GDS with the partition's layout merged in
$(TOP_BUILD)/final.odb: $(TOP_STAMPS)/final
	$(call top_stage_from,$(TOP_BUILD)/touchup,5_route)
	rm -f $(TOP_RESULTS)/6_*
	$(call pnr_flow,$(TOP_CONFIG),$(TOP_ORFS),$(TOP_BUILD)/synth.v,do-finish do-gds,$(TOP_LATE_SETTINGS) \
	  ADDITIONAL_GDS=$(abspath $(TOP_BANK_GDS)))
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final.def
	cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final.v
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds
	cp $(TOP_RESULTS)/6_final.odb $@

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb
$(TOP_BUILD)/reports/touchup_router_drc.rpt: $(TOP_BUILD)/touchup.odb

# router violations after the last re-route and open nets on the final database, for the flow gate
$(TOP_BUILD)/reports/route_check.rpt: $(TOP_BUILD)/final.odb $(TOP_BUILD)/reports/touchup_router_drc.rpt flow/route_check.tcl
	DATABASE=$(abspath $<) ROUTER_DRC=$(abspath $(word 2,$^)) REPORT=$(abspath $@) \
	  $(call pnr_script,flow/route_check.tcl,$(TOP_BUILD)/route_check.log) || { tail -3 $(TOP_BUILD)/route_check.log; exit 1; }
	@cat $@

# equivalence of the final netlist with the RTL in functional mode, the partitions compared at their pins:
# scan_en and test_mode held at 0, and the scan outputs off both sides. The checker is given the libraries by their
# real paths, since it runs in its own folder and refuses a path through a symbolic link.
# Registers are left free, not paired by name as in the partition's proof. Synthesis gave the front slot gates of
# some response stations an enable that differs from the RTL's in register states whose effect never reaches a port
# or a partition pin; a pairing by name fails at those gates and at every register that rests on them.
TOP_EQ := $(TOP_BUILD)/eq
$(TOP_EQ)/equivalent: $(TOP_STAMPS)/eq
	rm -rf $(TOP_EQ)
	mkdir -p $(TOP_EQ)/in
	$(call equivalence_reference,$(TOP),$(TOP_EQ)/in/ref.v,$(TOP_RTL),$(TOP_SYNTH_LIBS),scan_out) \
	  > $(TOP_EQ)/reference.log 2>&1 || { tail -5 $(TOP_EQ)/reference.log; exit 1; }
	$(call netlist_without_outputs,$(TOP_BUILD)/final.v,$(TOP_EQ)/in/net.v,scan_out)
	cp -r $(TOP_BUILD)/synth/stages $(TOP_EQ)/in/stages
	$(call equivalence_job,$(TOP_EQ)/job.yaml,$(TOP),$(realpath $(TOP_SYNTH_LIBS)),core_clk fabric_clk,scan_en=0 test_mode=0,in/stages,free)
	cd "$$(realpath $(TOP_EQ))" && $(call equivalence_check,job.yaml) > check.log 2>&1 \
	  || { tail -3 check.log; exit 1; }
	@tail -1 $(TOP_EQ)/check.log
	touch $@

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.def $(TOP_FLOW)/final_picture.tcl
	DEF=$(abspath $<) IMAGE=$(abspath $@) LEFS="$(TOP_SYNTH_LEFS)" \
	  $(call picture_script,$(TOP_FLOW)/final_picture.tcl,$(TOP_BUILD)/final_picture.log)

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.def $(TOP_FLOW)/picture.tcl
	DEF=$(abspath $<) IMAGE=$(abspath $@) LEFS="$(TOP_SYNTH_LEFS)" \
	  $(call picture_script,$(TOP_FLOW)/picture.tcl,$(TOP_BUILD)/picture.log)

# floorplan and scan targets on the placed design
check-$(TOP): $(TOP_BUILD)/placed.def
	$(PYTHON) flow/check_floorplan.py $(TOP_FLOW)/floorplan_targets.toml

clean-$(TOP):
	rm -rf $(TOP_BUILD)
