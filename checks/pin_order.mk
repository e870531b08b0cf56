# Pin order of the partition and the top, written from the final DEFs into doc/pin_order

PIN_ORDER_BUILD := build/pin-order
PIN_ORDER_BANK_DEF := build/l2_bank/final.def
pin_order = $(PYTHON) -B scripts/pin_order.py --bank-lef build/l2_bank/l2_bank.lef \
  --top-def build/stronsay_l2/final.def --out doc/pin_order

.PHONY: pin-order check-pin-order check-pin-order-fault

pin-order:
	$(pin_order) --bank-def $(PIN_ORDER_BANK_DEF)

check-pin-order:
	$(pin_order) --bank-def $(PIN_ORDER_BANK_DEF) --check

# The check must fail on a copy of the partition's DEF with one pin moved up by 1 nm, the
# manufacturing grid, naming that pin in both columns, and must refuse a copy cut off inside PINS.
PIN_ORDER_FAULT := $(PIN_ORDER_BUILD)/fault
PIN_ORDER_FAULT_PIN := req_word[5]

check-pin-order-fault:
	@mkdir -p $(PIN_ORDER_FAULT)
	awk -v pin='$(PIN_ORDER_FAULT_PIN)' '/^PINS / {inside = 1} /^END PINS/ {inside = 0} \
	  inside && $$1 == "-" {hit = ($$2 == pin)} \
	  inside && hit && $$1 == "+" && $$2 == "FIXED" {$$5 += 1; hit = 0; moved = 1} \
	  {print} END {exit !moved}' $(PIN_ORDER_BANK_DEF) > $(PIN_ORDER_FAULT)/moved.def
	$(pin_order) --bank-def $(PIN_ORDER_FAULT)/moved.def --check > $(PIN_ORDER_FAULT)/moved.log; status=$$?; \
	  test $$status -eq 1 || { echo "$@: exit $$status on the moved pin, 1 expected"; exit 1; }
	grep -F "west column) $(PIN_ORDER_FAULT_PIN): centre" $(PIN_ORDER_FAULT)/moved.log
	grep -F "east column) $(PIN_ORDER_FAULT_PIN): centre" $(PIN_ORDER_FAULT)/moved.log
	awk '/^END PINS/ {exit} {print}' $(PIN_ORDER_BANK_DEF) > $(PIN_ORDER_FAULT)/cut.def
	$(pin_order) --bank-def $(PIN_ORDER_FAULT)/cut.def --check > $(PIN_ORDER_FAULT)/cut.log; status=$$?; \
	  test $$status -eq 2 || { echo "$@: exit $$status on the cut DEF, 2 expected"; exit 1; }
	grep "cannot run" $(PIN_ORDER_FAULT)/cut.log
	@echo "$@: the check failed on both faults"
