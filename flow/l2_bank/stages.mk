# l2_bank stages: synthesis, floorplan, placement, clock tree, routing, final
#
# Each stage keeps its database under build/l2_bank and a stamp of the content of its inputs
# under build/l2_bank/stamps. A stamp is rewritten only when that content changes, so a stage
# is redone only when an input's content does, and a stage whose output comes out the same
# stops the stages after it from running again.

BANK := l2_bank
BANK_BUILD := build/$(BANK)
BANK_FLOW := flow/$(BANK)
BANK_CONFIG := $(BANK_FLOW)/config.mk
BANK_SETTINGS := $(BANK_CONFIG) $(TOOLS_DIR)/pnr_options.mk
BANK_ORFS := $(BANK_BUILD)/orfs
BANK_RESULTS := $(BANK_ORFS)/results/asap7/$(BANK)/base
BANK_STAMPS := $(BANK_BUILD)/stamps
BANK_SDC := constraints/$(BANK)/func.sdc

ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
ASAP7_LEF := $(ASAP7)/lef

# synthesis inputs: LVT and SLVT at SS, the SRAM's Liberty last
BANK_RTL = $(addprefix rtl/,l2_pkg.sv l2_clock_gate.sv l2_sram.sv l2_resv_table.sv l2_amo_alu.sv \
  l2_subbank.sv l2_bank_queue.sv l2_bank_rsp_queue.sv l2_bank.sv)
BANK_SYNTH_LIBS = $(foreach vt,LVT SLVT,$(foreach group,INVBUF AO OA SIMPLE SEQ,\
  $(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*))) $(ASAP7_LIB)/fakeram_256x64.lib
# the same at the typical and the fast corner, for the final reports and the timing views
bank_libs = $(foreach vt,LVT SLVT,$(foreach group,INVBUF AO OA SIMPLE SEQ,\
  $(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*))) $(ASAP7_LIB)/fakeram_256x64.lib
BANK_TYPICAL_LIBS = $(call bank_libs,TT)
BANK_FAST_LIBS = $(call bank_libs,FF)
BANK_SYNTH_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_LEF)/fakeram_256x64.lef

# inputs of each stage besides the database before it
BANK_SYNTH_INPUTS = $(BANK_RTL) $(BANK_SDC) $(TOOLS_DIR)/synth.tcl
BANK_FLOORPLAN_INPUTS = $(BANK_BUILD)/synth.v $(BANK_SDC) $(BANK_SETTINGS) \
  $(addprefix $(BANK_FLOW)/,pins.tcl floorplan.tcl scan_swap.tcl pdn.tcl)
BANK_PLACE_INPUTS = $(BANK_BUILD)/floorplan.odb $(BANK_SDC) $(BANK_SETTINGS) $(BANK_FLOW)/scan_stitch.tcl
BANK_CTS_INPUTS = $(BANK_BUILD)/place.odb $(BANK_SDC) $(BANK_SETTINGS) $(addprefix $(BANK_FLOW)/,pre_cts.tcl cts.tcl)
BANK_ROUTE_INPUTS = $(BANK_BUILD)/cts.odb $(BANK_SDC) $(BANK_SETTINGS)
BANK_ECO_INPUTS = $(BANK_BUILD)/route.odb $(BANK_SDC) $(BANK_SETTINGS) $(BANK_FLOW)/eco.tcl
BANK_FINAL_INPUTS = $(BANK_BUILD)/eco.odb $(BANK_SDC) $(BANK_SETTINGS)
BANK_VIEW_INPUTS = $(BANK_BUILD)/final.odb $(BANK_SDC) $(addprefix $(BANK_FLOW)/,abstract.tcl abstract.py) \
  $(BANK_SYNTH_LIBS) $(BANK_TYPICAL_LIBS) $(BANK_FAST_LIBS)
BANK_EQ_INPUTS = $(BANK_BUILD)/final.v $(BANK_RTL) $(BANK_SYNTH_LIBS) $(BANK_BUILD)/synth.v $(TOOLS_DIR)/tools.mk

BANK_VIEWS = $(BANK_BUILD)/$(BANK).lef $(foreach corner,SS TT FF,$(BANK_BUILD)/$(BANK)_$(corner).lib)

# The clock tree and the stages after it repair at the slow and the fast corner.
BANK_LATE_SETTINGS = CORNERS="slow fast"

# $(call content_stamp,STAMP,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

# $(call last_router_drc,STAGE_MARKERS,EARLIER,RECORD): the router's markers after the last re-route up to a stage,
# which are the stage's own when it routed again and the earlier record's otherwise
define last_router_drc
	if [ -f $(1) ]; then cp $(1) $(3); else cp $(2) $(3); fi
endef

# $(call bank_stage_from,DATABASE,STEM): put a kept database where the flow expects it
define bank_stage_from
	@mkdir -p $(BANK_RESULTS)
	cp $(1).odb $(BANK_RESULTS)/$(2).odb
	cp $(1).sdc $(BANK_RESULTS)/$(2).sdc
endef

.PHONY: synth-$(BANK) floorplan-$(BANK) place-$(BANK) cts-$(BANK) route-$(BANK) eco-$(BANK) final-$(BANK) \
  views-$(BANK) eq-$(BANK) picture-$(BANK) check-$(BANK) clean-$(BANK)

PLACE_TARGETS += place-$(BANK)

synth-$(BANK): $(BANK_BUILD)/synth.v
floorplan-$(BANK): $(BANK_BUILD)/floorplan.odb
place-$(BANK): $(BANK_BUILD)/place.odb $(BANK_BUILD)/placed.def $(BANK_BUILD)/reports/place_summary.rpt
cts-$(BANK): $(BANK_BUILD)/cts.odb
route-$(BANK): $(BANK_BUILD)/route.odb
eco-$(BANK): $(BANK_BUILD)/eco.odb
final-$(BANK): $(BANK_BUILD)/final.odb $(BANK_BUILD)/final.png $(BANK_BUILD)/reports/final_summary.rpt \
  $(BANK_BUILD)/reports/route_check.rpt
views-$(BANK): $(BANK_VIEWS)
eq-$(BANK): $(BANK_BUILD)/eq/equivalent
picture-$(BANK): $(BANK_BUILD)/placed.png

# stamps
$(BANK_STAMPS)/synth: FORCE
	$(call content_stamp,$@,$(BANK_SYNTH_INPUTS) $(BANK_SYNTH_LIBS) $(BANK_SYNTH_LEFS),\
	  $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(shell $(SYNTHESIS_VERSION)))
$(BANK_STAMPS)/floorplan: $(BANK_BUILD)/synth.v FORCE
	$(call content_stamp,$@,$(BANK_FLOORPLAN_INPUTS),$(shell $(PNR_VERSION)))
$(BANK_STAMPS)/place: $(BANK_BUILD)/floorplan.odb FORCE
	$(call content_stamp,$@,$(BANK_PLACE_INPUTS),$(shell $(PNR_VERSION)))
$(BANK_STAMPS)/cts: $(BANK_BUILD)/place.odb FORCE
	$(call content_stamp,$@,$(BANK_CTS_INPUTS),$(BANK_LATE_SETTINGS) $(shell $(PNR_VERSION)))
$(BANK_STAMPS)/route: $(BANK_BUILD)/cts.odb FORCE
	$(call content_stamp,$@,$(BANK_ROUTE_INPUTS),$(BANK_LATE_SETTINGS) $(shell $(PNR_VERSION)))
$(BANK_STAMPS)/eco: $(BANK_BUILD)/route.odb FORCE
	$(call content_stamp,$@,$(BANK_ECO_INPUTS),$(BANK_LATE_SETTINGS) $(shell $(PNR_VERSION)))
$(BANK_STAMPS)/final: $(BANK_BUILD)/eco.odb FORCE
	$(call content_stamp,$@,$(BANK_FINAL_INPUTS),$(BANK_LATE_SETTINGS) $(shell $(PNR_VERSION)))
$(BANK_STAMPS)/views: $(BANK_BUILD)/final.odb FORCE
	$(call content_stamp,$@,$(BANK_VIEW_INPUTS),$(shell $(PNR_VERSION)))
$(BANK_STAMPS)/eq: $(BANK_BUILD)/final.odb FORCE
	$(call content_stamp,$@,$(BANK_EQ_INPUTS),$(shell $(EQUIVALENCE_VERSION)) $(shell $(SYNTHESIS_VERSION)))

# synthesis
$(BANK_BUILD)/synth.v: $(BANK_STAMPS)/synth
	@mkdir -p $(BANK_BUILD)/synth
	SYNTH_TOP=$(BANK) SYNTH_OUT=$(abspath $(BANK_BUILD)/synth) SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_RTL="$(BANK_RTL)" SYNTH_LIBS="$(BANK_SYNTH_LIBS)" SYNTH_LEFS="$(BANK_SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC=$(BANK_SDC) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTHESIS) > $(BANK_BUILD)/synth/synth.log 2>&1 || { tail -20 $(BANK_BUILD)/synth/synth.log; exit 1; }
	cp $(BANK_BUILD)/synth/$(BANK).v $@
	@$(call synthesis_summary,$(BANK_BUILD)/synth/synth.log)

# floorplan: outline, pins, scan swap, SRAM rows, taps, power grid
$(BANK_BUILD)/floorplan.odb: $(BANK_STAMPS)/floorplan
	$(call pnr_flow,$(BANK_CONFIG),$(BANK_ORFS),$(BANK_BUILD)/synth.v,do-yosys do-1_synth do-floorplan)
	cp $(BANK_RESULTS)/2_floorplan.odb $@
	cp $(BANK_RESULTS)/2_floorplan.sdc $(BANK_BUILD)/floorplan.sdc

# placement: first placement, scan stitch, global and detailed placement
$(BANK_BUILD)/place.odb: $(BANK_STAMPS)/place
	$(call bank_stage_from,$(BANK_BUILD)/floorplan,2_floorplan)
	$(call pnr_flow,$(BANK_CONFIG),$(BANK_ORFS),$(BANK_BUILD)/synth.v,do-place)
	cp $(BANK_RESULTS)/3_place.odb $@
	cp $(BANK_RESULTS)/3_place.sdc $(BANK_BUILD)/place.sdc

$(BANK_BUILD)/placed.def: $(BANK_BUILD)/place.odb flow/write_def.tcl
	DATABASE=$(abspath $<) DEF=$(abspath $@) $(call pnr_script,flow/write_def.tcl,$(BANK_BUILD)/placed_def.log)

# placed timing at SS in functional mode, cells, utilization and congestion
$(BANK_BUILD)/reports/place_summary.rpt: $(BANK_BUILD)/place.odb $(BANK_FLOW)/report_place.tcl $(BANK_SDC)
	DATABASE=$(abspath $<) REPORTS=$(abspath $(@D)) BANK_SDC=$(abspath $(BANK_SDC)) \
	  LIBS="$(BANK_SYNTH_LIBS)" PLATFORM_DIR=$(ASAP7) SIGNAL_LAYERS=M2-M5 CLOCK_LAYERS=M4-M5 \
	  $(call pnr_script,$(BANK_FLOW)/report_place.tcl,$(BANK_BUILD)/report_place.log)
	@cat $@

# clock tree, routing, ECO and final stages, at the slow and fast corners
$(BANK_BUILD)/cts.odb: $(BANK_STAMPS)/cts
	$(call bank_stage_from,$(BANK_BUILD)/place,3_place)
	$(call pnr_flow,$(BANK_CONFIG),$(BANK_ORFS),$(BANK_BUILD)/synth.v,do-cts,$(BANK_LATE_SETTINGS))
	cp $(BANK_RESULTS)/4_cts.odb $@
	cp $(BANK_RESULTS)/4_cts.sdc $(BANK_BUILD)/cts.sdc

$(BANK_BUILD)/route.odb: $(BANK_STAMPS)/route
	$(call bank_stage_from,$(BANK_BUILD)/cts,4_cts)
	$(call pnr_flow,$(BANK_CONFIG),$(BANK_ORFS),$(BANK_BUILD)/synth.v,do-route,$(BANK_LATE_SETTINGS))
	cp $(BANK_RESULTS)/5_route.odb $@
	cp $(BANK_RESULTS)/5_route.sdc $(BANK_BUILD)/route.sdc
	@mkdir -p $(BANK_BUILD)/reports
	cp $(BANK_ORFS)/reports/asap7/$(BANK)/base/5_route_drc.rpt $(BANK_BUILD)/reports/route_router_drc.rpt

# the last setup and hold misses on extracted wires, as a database of its own
$(BANK_BUILD)/eco.odb: $(BANK_STAMPS)/eco
	$(call bank_stage_from,$(BANK_BUILD)/route,5_route)
	rm -f $(BANK_RESULTS)/5_eco.odb $(BANK_ORFS)/reports/asap7/$(BANK)/base/5_eco_drc.rpt
	$(call pnr_flow,$(BANK_CONFIG),$(BANK_ORFS),$(BANK_BUILD)/synth.v,run,$(BANK_LATE_SETTINGS) \
	  RUN_SCRIPT=$(abspath $(BANK_FLOW)/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco) > $(BANK_BUILD)/eco.log 2>&1 \
	  || { tail -20 $(BANK_BUILD)/eco.log; exit 1; }
	@cat $(BANK_ORFS)/reports/asap7/$(BANK)/base/eco_slack.rpt
	$(call last_router_drc,$(BANK_ORFS)/reports/asap7/$(BANK)/base/5_eco_drc.rpt,$(BANK_BUILD)/reports/route_router_drc.rpt,\
	  $(BANK_BUILD)/reports/eco_router_drc.rpt)
	cp $(BANK_RESULTS)/5_eco.odb $@
	cp $(BANK_BUILD)/route.sdc $(BANK_BUILD)/eco.sdc

# final database, DEF, netlist and GDS, the kit's cells merged in; the SRAM macro has no layout
# in the kit and stays an empty cell
$(BANK_BUILD)/final.odb: $(BANK_STAMPS)/final
	$(call bank_stage_from,$(BANK_BUILD)/eco,5_route)
	rm -f $(BANK_RESULTS)/6_*
	$(call pnr_flow,$(BANK_CONFIG),$(BANK_ORFS),$(BANK_BUILD)/synth.v,do-finish do-gds,$(BANK_LATE_SETTINGS))
	cp $(BANK_RESULTS)/6_final.def $(BANK_BUILD)/final.def
	cp $(BANK_RESULTS)/6_final.v $(BANK_BUILD)/final.v
	cp $(BANK_RESULTS)/6_final.gds $(BANK_BUILD)/final.gds
	cp $(BANK_RESULTS)/6_final.odb $@

$(BANK_BUILD)/final.def $(BANK_BUILD)/final.v $(BANK_BUILD)/final.gds: $(BANK_BUILD)/final.odb
$(BANK_BUILD)/reports/eco_router_drc.rpt: $(BANK_BUILD)/eco.odb

# router violations after the last re-route and open nets on the final database, for the flow gate
$(BANK_BUILD)/reports/route_check.rpt: $(BANK_BUILD)/final.odb $(BANK_BUILD)/reports/eco_router_drc.rpt flow/route_check.tcl
	DATABASE=$(abspath $<) ROUTER_DRC=$(abspath $(word 2,$^)) REPORT=$(abspath $@) \
	  $(call pnr_script,flow/route_check.tcl,$(BANK_BUILD)/route_check.log) || { tail -3 $(BANK_BUILD)/route_check.log; exit 1; }
	@cat $@

# final timing in functional mode at SS and FF, and in shift mode at FF, each in a session of its own
BANK_SHIFT_SDC := constraints/$(BANK)/shift.sdc
bank_final_report = DATABASE=$(abspath $(BANK_BUILD)/final.odb) REPORTS=$(abspath $(BANK_BUILD)/reports) \
  MODE_SDC=$(abspath $(1)) CORNER=$(2) LIBS="$(3)" PLATFORM_DIR=$(ASAP7) \
  $(call pnr_script,$(BANK_FLOW)/report_final.tcl,$(BANK_BUILD)/reports/final_$(2)_$(notdir $(1)).log)

$(BANK_BUILD)/reports/final_summary.rpt: $(BANK_BUILD)/final.odb $(BANK_FLOW)/report_final.tcl $(BANK_SDC) $(BANK_SHIFT_SDC)
	@mkdir -p $(@D)
	$(call bank_final_report,$(BANK_SDC),SS,$(BANK_SYNTH_LIBS))
	$(call bank_final_report,$(BANK_SDC),FF,$(BANK_FAST_LIBS))
	$(call bank_final_report,$(BANK_SHIFT_SDC),FF,$(BANK_FAST_LIBS))
	cat $(@D)/final_func_SS.rpt $(@D)/final_func_FF.rpt $(@D)/final_shift_FF.rpt > $@
	@cat $@

# abstract and timing views of the routed partition, for the top, one corner in each session;
# the views' SDC has no driving cell, which the timing model would count into every arc
bank_view = DATABASE=$(abspath $(BANK_BUILD)/final.odb) VIEW_SDC=$(abspath $(BANK_BUILD)/view.sdc) \
  CORNER=$(1) LIBS="$(2)" LIB=$(abspath $(BANK_BUILD)/$(BANK)_$(1).lib) SPEF=$(abspath $(BANK_BUILD)/views/$(1).spef) \
  PLATFORM_DIR=$(ASAP7) $(3) $(call pnr_script,$(BANK_FLOW)/abstract.tcl,$(BANK_BUILD)/views/$(1).log)

$(BANK_VIEWS) &: $(BANK_STAMPS)/views
	@mkdir -p $(BANK_BUILD)/views
	sed '/set_driving_cell/d' $(BANK_SDC) > $(BANK_BUILD)/view.sdc
	$(call bank_view,SS,$(BANK_SYNTH_LIBS),LEF=$(abspath $(BANK_BUILD)/views/blocked.lef))
	$(call bank_view,TT,$(BANK_TYPICAL_LIBS))
	$(call bank_view,FF,$(BANK_FAST_LIBS))
	$(PYTHON) $(BANK_FLOW)/abstract.py $(BANK_BUILD)/views/blocked.lef $(BANK_BUILD)/$(BANK).lef

# equivalence of the final netlist with the RTL in functional mode: scan_en and test_mode held
# at 0, and the scan outputs off both sides. The checker refuses a path through a symbolic link.
BANK_EQ := $(BANK_BUILD)/eq
$(BANK_EQ)/equivalent: $(BANK_STAMPS)/eq
	rm -rf $(BANK_EQ)
	mkdir -p $(BANK_EQ)/in
	$(call equivalence_reference,$(BANK),$(BANK_EQ)/in/ref.v,$(BANK_RTL),$(BANK_SYNTH_LIBS),scan_out) \
	  > $(BANK_EQ)/reference.log 2>&1 || { tail -5 $(BANK_EQ)/reference.log; exit 1; }
	$(call netlist_without_outputs,$(BANK_BUILD)/final.v,$(BANK_EQ)/in/net.v,scan_out)
	cp -r $(BANK_BUILD)/synth/stages $(BANK_EQ)/in/stages
	$(call equivalence_job,$(BANK_EQ)/job.yaml,$(BANK),$(BANK_SYNTH_LIBS),core_clk,scan_en=0 test_mode=0,in/stages,paired)
	cd "$$(realpath $(BANK_EQ))" && $(call equivalence_check,job.yaml) > check.log 2>&1 \
	  || { tail -3 check.log; exit 1; }
	@tail -1 $(BANK_EQ)/check.log
	touch $@

$(BANK_BUILD)/placed.png: $(BANK_BUILD)/placed.def flow/picture.tcl
	DEF=$(abspath $<) IMAGE=$(abspath $@) LEFS="$(BANK_SYNTH_LEFS)" $(call picture_script,flow/picture.tcl,$(BANK_BUILD)/picture.log)

$(BANK_BUILD)/final.png: $(BANK_BUILD)/final.odb flow/picture.tcl
	DEF=$(abspath $(BANK_BUILD)/final.def) IMAGE=$(abspath $@) LEFS="$(BANK_SYNTH_LEFS)" \
	  $(call picture_script,flow/picture.tcl,$(BANK_BUILD)/final_picture.log)

# floorplan and scan targets on the placed and the final design, and pins open in the abstract
check-$(BANK): $(BANK_BUILD)/placed.def $(BANK_BUILD)/final.def $(BANK_BUILD)/$(BANK).lef
	$(PYTHON) flow/check_floorplan.py $(BANK_FLOW)/floorplan_targets.toml
	$(PYTHON) flow/check_floorplan.py $(BANK_FLOW)/floorplan_targets.toml --def $(BANK_BUILD)/final.def
	$(PYTHON) $(BANK_FLOW)/abstract.py --check $(BANK_BUILD)/$(BANK).lef

clean-$(BANK):
	rm -rf $(BANK_BUILD)
