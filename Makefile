# Stronsay-L2: build of every level
#
# Each level's stages live in flow/LEVEL/stages.mk. The tools and their command lines are in
# tools/tools.mk.

FLOW_THREADS ?= 8
PYTHON ?= python3

.PHONY: all FORCE
all:

include tools/tools.mk
include $(sort $(wildcard flow/*/stages.mk))
include checks/checks.mk
include flow/stronsay_l2/views.mk
include checks/closure.mk
include checks/pin_order.mk
include formal/mutants/mutants.mk

all: $(PLACE_TARGETS)

FORCE:

# Murphi models of the sub-bank pipeline and the reservation messages, outside CI
.PHONY: model
model:
	$(MAKE) -C model model

# continuous integration, as .ci/run calls it
.PHONY: ci
ci:
	bash scripts/ci.sh

# the testbench on the RTL, two-state and four-state
.PHONY: bench bench-four-state
bench:
	tb/run.sh

bench-four-state:
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" tb/run.sh --four-state

# the README's small picture, made from the top's placed layout picture
doc/images/stronsay_l2_placed.png: build/stronsay_l2/placed.png
	mkdir -p $(dir $@)
	convert $< -resize 300x $@

# The top's power feed points, written from the final DEF's M9 straps and committed; the sign-off target
# checks that the committed file still matches the layout.
TOP_POWER_SOURCES := signoff/stronsay_l2.power.toml
.PHONY: power-sources check-power-sources
power-sources: build/stronsay_l2/final.def
	$(PYTHON) scripts/bump_sources.py $< $(TOP_POWER_SOURCES)

check-power-sources: build/stronsay_l2/final.def
	$(PYTHON) scripts/bump_sources.py $< build/stronsay_l2/power.toml
	cmp build/stronsay_l2/power.toml $(TOP_POWER_SOURCES)

# Every level from a clean checkout to GDS and its views, sign-off on each and the project's own checks. One whole
# sign-off runs at a time: the partition's runs beside the top's build (the top reads the partition's views, and its
# sign-off reads the partition's report), then the top's. Outside CI: it takes about four and a half hours on 15 cores
# at SIGNOFF_CORES = 8, most of it in the top's sign-off. SIGNOFF_FLAGS = --record writes each run's figures to
# runs/signoff.csv.
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-l2_bank-run signoff-stronsay_l2-build
signoff:
	$(MAKE) place-l2_bank final-l2_bank views-l2_bank eq-l2_bank check-l2_bank
	$(MAKE) -j 2 signoff-l2_bank-run signoff-stronsay_l2-build
	signoff run signoff/stronsay_l2.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) checks

signoff-l2_bank-run:
	signoff run signoff/l2_bank.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-stronsay_l2-build:
	$(MAKE) -j 1 place-stronsay_l2 final-stronsay_l2 views-stronsay_l2 eq-stronsay_l2 check-stronsay_l2 \
	  check-power-sources check-views-stronsay_l2 check-pin-order

# A level's whole sign-off at the release bars (nothing may stand open), after make signoff has built it; its
# reports go to a folder of their own, so the level's last ordinary run stays where the top's levels check reads it.
.PHONY: signoff-release-l2_bank signoff-release-stronsay_l2
signoff-release-l2_bank signoff-release-stronsay_l2: signoff-release-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --release --out build/signoff-release/$*

# the README's picture of the routed top, made from the top's final layout picture
doc/images/stronsay_l2_final.png: build/stronsay_l2/final.png
	mkdir -p $(dir $@)
	convert $< -resize 400x $@

# the README's picture of the routed partition
doc/images/l2_bank_final.png: build/l2_bank/final.png
	mkdir -p $(dir $@)
	convert $< -resize 300x $@
