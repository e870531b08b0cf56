# Murphi models: make model

BUILD ?= $(abspath ../build/model)
THREADS ?= 4
TIME_LIMIT ?= 300
export THREADS TIME_LIMIT

.PHONY: model model-pipe model-messages

model: model-pipe model-messages

# each fault constant must make its model fail
model-pipe:
	./check.sh l2_subbank_pipe $(BUILD)
	./check.sh l2_subbank_pipe $(BUILD) DROP_SECOND_FORWARD

model-messages:
	./check.sh l2_messages $(BUILD)
	./check.sh l2_messages $(BUILD) DROP_ON_ARRIVAL
	./check.sh l2_messages $(BUILD) SC_SENDS_NO_DROP
	./check.sh l2_messages $(BUILD) LR_KEEPS_OTHER_SUBBANK
	./check.sh l2_messages $(BUILD) REJECTED_LR_DROPS
