# Tool paths and command lines; the flow's makefiles use only the variables below

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# synthesis: gatesyn runs tools/synth.tcl, which takes its inputs from the environment
# (SYNTH_TOP, SYNTH_RTL, SYNTH_LIBS, SYNTH_LEFS, SYNTH_DONT_USE, SYNTH_SDC, SYNTH_SDC_DIR,
# SYNTH_EFFORT, SYNTH_THREADS, SYNTH_OUT)
GATESYN ?= gatesyn
SYNTHESIS = $(GATESYN) $(TOOLS_DIR)/synth.tcl
SYNTHESIS_VERSION = $(GATESYN) --version
# $(call synthesis_summary,LOG): cells, registers and slack of a run
synthesis_summary = grep -h "FLOW-040" $(1)
SYNTH_EFFORT ?= medium
SYNTH_SDC_DIR = /opt/signoff
SYNTH_DONT_USE = DFFHQx4* SDF* *x1p*_ASAP7* *xp*_ASAP7* DFFL* DHL* DLL* DFFASR*

# place and route: OpenROAD-flow-scripts in FLOW_HOME on laypnr, from gatesyn's netlist
LAYPNR ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow
PNR_VERSION = $(LAYPNR) -version
# $(call pnr_flow,CONFIG,WORK,NETLIST,TARGETS,VARIABLES)
pnr_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) \
  OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(abspath $(3)) \
  NUM_CORES=$(FLOW_THREADS) $(5) $(4)
# $(call pnr_script,SCRIPT,LOG): one session of the place-and-route tool on a script
pnr_script = $(LAYPNR) -threads $(FLOW_THREADS) -exit $(1) > $(2) 2>&1

# pictures: OpenROAD's own GUI, off screen, reading DEF
OPENROAD_GUI ?= openroad
picture_script = QT_QPA_PLATFORM=offscreen $(OPENROAD_GUI) -no_splash -no_init -exit $(1) > $(2) 2>&1

# simulation: Poppy, four-state; Verilator for the runs that sign-off repeats
POPPY ?= poppy
VERILATOR ?= verilator
# $(call simulate,FILELIST,TOP,SEED)
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3)
# $(call simulate_random_start,FILELIST,TOP,SEED,DUT)
simulate_random_start = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --two-state=random:$(3) --two-state-module $(4)
lint = $(VERILATOR) --lint-only -Wall -f $(1) --top-module $(2)

# equivalence: a reference written by gatesyn, proved against a netlist by eqcheck
EQCHECK ?= eqcheck
comma := ,
space := $(eval) $(eval)
# $(call equivalence_reference,TOP,OUT,FILES,LIBS,REMOVED_OUTPUTS)
equivalence_reference = $(GATESYN) ref --top $(1) $(addprefix --lib ,$(4)) \
  $(addprefix --remove-port ,$(5)) --findings $(2).findings -o $(2) $(3)
# $(call netlist_without_outputs,NETLIST,COPY,OUTPUTS): the outputs become inner wires
netlist_without_outputs = perl -0pe 's/^(module\s+\w+\s*\()(.*?)(\);)/$$1 . join(",", \
  grep { !m{^\s*(?:$(subst $(space),|,$(strip $(3))))\s*$$} } split(m{,}, $$2)) . $$3/sme; \
  s/^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)($(subst $(space),|,$(strip $(3))))\s*;/$$1wire$$2$$3;/mg' $(1) > $(2)
# $(call equivalence_job,JOB,TOP,LIBS,CLOCKS,CONSTANTS,HINTS,REGISTERS), CONSTANTS as PORT=VALUE,
# REGISTERS paired or free. Both compare from the first frame. Paired registers go one to one by
# name, and a register may hold its partner's complement; free registers may relate in any way
# that the checker proves. The control rule is off: it takes the scan multiplexer ahead of every
# flop, whose select is held, for a data pin that may pulse.
equivalence_job = { \
  echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(3),'$(lib)')))]"; \
  $(if $(filter free,$(7)),echo "mode: strict"; echo "registers: free";,echo "registers: paired"; echo "polarity: either";) \
  echo "controls: plain"; \
  echo "control_rule: off"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(space),$(comma)$(space),$(strip $(foreach clock,$(4),'$(clock)')))]"; \
  echo "constants: {$(subst =,:$(space),$(subst $(space),$(comma)$(space),$(strip $(5))))}"; \
  echo "hints: ['$(6)']"; \
  echo "budget_wall_s: 1800"; \
  echo "threads: $(FLOW_THREADS)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"; \
  } > $(1)
# $(call equivalence_check,JOB): run in the job's folder, with its inputs one folder below and no
# symbolic link on the way; only exit 0 is a proof
equivalence_check = $(EQCHECK) --config $(1)
EQUIVALENCE_VERSION = $(EQCHECK) --version
SIMULATOR_VERSION = $(POPPY) --version

# the testbench's four-state runs: the command up to the plusargs
FOUR_STATE_SIM = $(call simulate,tb/files.f,stronsay_l2_tb,1)
