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
