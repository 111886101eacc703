# each level's scan chains in shift order, from the layout's chain list checked against the final netlist
ORDER_CHAINS_iqf_link ?= $(BUILD)/iqf_link/scan_chains.txt
ORDER_NETLIST_iqf_link ?= $(BUILD)/iqf_link/final.v
ORDER_CHAINS_iqf_top ?= $(BUILD)/iqf_top/scan_chains.txt
ORDER_NETLIST_iqf_top ?= $(BUILD)/iqf_top/final.v
ORDER_SETTINGS_iqf_top := flow/iqf_top/settings.tcl

# stamps keep the layout's rules out, so that an order file never starts a layout stage
$(BUILD)/iqf_link/chain_order.stamp: FORCE
	$(call stamp,$(ORDER_CHAINS_iqf_link) $(ORDER_NETLIST_iqf_link) scripts/chain_order.py,order)

$(BUILD)/iqf_link/chain_order.txt: $(BUILD)/iqf_link/chain_order.stamp
	$(PYTHON) scripts/chain_order.py --module iqf_link --chains $(ORDER_CHAINS_iqf_link) \
	  --netlist $(ORDER_NETLIST_iqf_link) --clock $(CLOCKS_iqf_link) --out $@.part
	mv $@.part $@

$(BUILD)/iqf_top/chain_order.stamp: $(BUILD)/iqf_link/chain_order.txt FORCE
	$(call stamp,$(ORDER_CHAINS_iqf_top) $(ORDER_NETLIST_iqf_top) $< $(ORDER_SETTINGS_iqf_top) scripts/chain_order.py,order)

$(BUILD)/iqf_top/chain_order.txt: $(BUILD)/iqf_top/chain_order.stamp
	$(PYTHON) scripts/chain_order.py --module iqf_top --chains $(ORDER_CHAINS_iqf_top) \
	  --netlist $(ORDER_NETLIST_iqf_top) --partition-order $(BUILD)/iqf_link/chain_order.txt \
	  --settings $(ORDER_SETTINGS_iqf_top) --out $@.part
	mv $@.part $@

# negative run: the partition's netlist with the scan inputs of two chains crossed at one position
ORDER_FAULTS := $(BUILD)/scansim/order_faults

$(ORDER_FAULTS)/crossed.v: $(BUILD)/iqf_link/chain_order.txt tests/cases/scan_faults.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/scan_faults.py swap --chain 0 --order $< --netlist $(ORDER_NETLIST_iqf_link) --out $@

$(BUILD)/iqf_link/chain_order_negative.pass: $(ORDER_FAULTS)/crossed.v scripts/chain_order.py
	! $(PYTHON) scripts/chain_order.py --module iqf_link --chains $(ORDER_CHAINS_iqf_link) --netlist $< \
	  --clock $(CLOCKS_iqf_link) --out $(ORDER_FAULTS)/crossed_order.txt > $(ORDER_FAULTS)/crossed.log 2>&1
	cat $(ORDER_FAULTS)/crossed.log
	grep -q '^chain order: chain 0 position [0-9]*: .* lists .*, .* wires ' $(ORDER_FAULTS)/crossed.log
	cp $(ORDER_FAULTS)/crossed.log $@

.PHONY: chain-order chain-order-negative
chain-order: $(BUILD)/iqf_link/chain_order.txt $(BUILD)/iqf_top/chain_order.txt
	@grep -h '^chain ' $^

chain-order-negative: $(BUILD)/iqf_link/chain_order_negative.pass
	@cat $^
