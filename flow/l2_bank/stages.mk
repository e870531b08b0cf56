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
BANK_SYNTH_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_LEF)/fakeram_256x64.lef

# inputs of each stage besides the database before it
BANK_SYNTH_INPUTS = $(BANK_RTL) $(BANK_SDC) $(TOOLS_DIR)/synth.tcl
BANK_FLOORPLAN_INPUTS = $(BANK_BUILD)/synth.v $(BANK_SDC) $(BANK_CONFIG) \
  $(addprefix $(BANK_FLOW)/,pins.tcl floorplan.tcl scan_swap.tcl pdn.tcl)
BANK_PLACE_INPUTS = $(BANK_BUILD)/floorplan.odb $(BANK_SDC) $(BANK_CONFIG) $(BANK_FLOW)/scan_stitch.tcl
BANK_CTS_INPUTS = $(BANK_BUILD)/place.odb $(BANK_SDC) $(BANK_CONFIG) $(addprefix $(BANK_FLOW)/,pre_cts.tcl cts.tcl)
BANK_ROUTE_INPUTS = $(BANK_BUILD)/cts.odb $(BANK_SDC) $(BANK_CONFIG)
BANK_FINAL_INPUTS = $(BANK_BUILD)/route.odb $(BANK_SDC) $(BANK_CONFIG)
BANK_VIEW_INPUTS = $(BANK_BUILD)/place.odb $(BANK_SDC) $(BANK_FLOW)/abstract.tcl

# The clock tree and the stages after it repair at the slow and the fast corner.
BANK_LATE_SETTINGS = CORNERS="slow fast"

# $(call content_stamp,STAMP,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

# $(call bank_stage_from,DATABASE,STEM): put a kept database where the flow expects it
define bank_stage_from
	@mkdir -p $(BANK_RESULTS)
	cp $(1).odb $(BANK_RESULTS)/$(2).odb
	cp $(1).sdc $(BANK_RESULTS)/$(2).sdc
endef

.PHONY: synth-$(BANK) floorplan-$(BANK) place-$(BANK) cts-$(BANK) route-$(BANK) final-$(BANK) \
  views-$(BANK) picture-$(BANK) check-$(BANK) clean-$(BANK)

PLACE_TARGETS += place-$(BANK)

synth-$(BANK): $(BANK_BUILD)/synth.v
floorplan-$(BANK): $(BANK_BUILD)/floorplan.odb
place-$(BANK): $(BANK_BUILD)/place.odb $(BANK_BUILD)/placed.def $(BANK_BUILD)/reports/place_summary.rpt
cts-$(BANK): $(BANK_BUILD)/cts.odb
route-$(BANK): $(BANK_BUILD)/route.odb
final-$(BANK): $(BANK_BUILD)/final.odb
views-$(BANK): $(BANK_BUILD)/$(BANK).lef $(BANK_BUILD)/$(BANK)_SS.lib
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
$(BANK_STAMPS)/final: $(BANK_BUILD)/route.odb FORCE
	$(call content_stamp,$@,$(BANK_FINAL_INPUTS),$(BANK_LATE_SETTINGS) $(shell $(PNR_VERSION)))
$(BANK_STAMPS)/views: $(BANK_BUILD)/place.odb FORCE
	$(call content_stamp,$@,$(BANK_VIEW_INPUTS),$(shell $(PNR_VERSION)))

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

# clock tree, routing and final stages, at the slow and fast corners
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

$(BANK_BUILD)/final.odb: $(BANK_STAMPS)/final
	$(call bank_stage_from,$(BANK_BUILD)/route,5_route)
	$(call pnr_flow,$(BANK_CONFIG),$(BANK_ORFS),$(BANK_BUILD)/synth.v,do-finish,$(BANK_LATE_SETTINGS))
	cp $(BANK_RESULTS)/6_final.odb $@
	cp $(BANK_RESULTS)/6_final.gds $(BANK_BUILD)/final.gds
	DATABASE=$(abspath $@) DEF=$(abspath $(BANK_BUILD)/final.def) $(call pnr_script,flow/write_def.tcl,$(BANK_BUILD)/final_def.log)

# abstract and SS timing view of the placed partition, for the top; the view's SDC has no
# driving cell, which the timing model would count into every arc
$(BANK_BUILD)/$(BANK).lef $(BANK_BUILD)/$(BANK)_SS.lib &: $(BANK_STAMPS)/views
	sed '/set_driving_cell/d' $(BANK_SDC) > $(BANK_BUILD)/view.sdc
	DATABASE=$(abspath $(BANK_BUILD)/place.odb) VIEW_SDC=$(abspath $(BANK_BUILD)/view.sdc) \
	  LIBS="$(BANK_SYNTH_LIBS)" LEF=$(abspath $(BANK_BUILD)/$(BANK).lef) LIB=$(abspath $(BANK_BUILD)/$(BANK)_SS.lib) \
	  PLATFORM_DIR=$(ASAP7) $(call pnr_script,$(BANK_FLOW)/abstract.tcl,$(BANK_BUILD)/views.log)

$(BANK_BUILD)/placed.png: $(BANK_BUILD)/placed.def flow/picture.tcl
	DEF=$(abspath $<) IMAGE=$(abspath $@) LEFS="$(BANK_SYNTH_LEFS)" $(call picture_script,flow/picture.tcl,$(BANK_BUILD)/picture.log)

# floorplan and scan targets on the placed design
check-$(BANK): $(BANK_BUILD)/placed.def
	$(PYTHON) flow/check_floorplan.py $(BANK_FLOW)/floorplan_targets.toml

clean-$(BANK):
	rm -rf $(BANK_BUILD)
