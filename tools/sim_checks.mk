# scan shift and reset simulations, included after tools/sim.mk for its POPPY, POPPY_VERSION and
# SIM_MODELS
STA ?= sta
SCAN_SIM := $(BUILD)/scansim
SCAN_CORNERS := slow fast slow_derated fast_derated fast_split
SCAN_MTM_slow := max
SCAN_MTM_fast := min
SCAN_MTM_slow_derated := max
SCAN_MTM_fast_derated := min
SCAN_MTM_fast_split := min
SCAN_LINK_NETLIST ?= $(BUILD)/iqf_link/final.v
SCAN_LINK_SPEF ?= $(BUILD)/iqf_link/final.spef
SCAN_LINK_ORDER ?= $(BUILD)/iqf_link/chain_order.txt
SCAN_TOP_NETLIST ?= $(BUILD)/iqf_top/final.v
SCAN_TOP_SPEF ?= $(BUILD)/iqf_top/final.spef
SCAN_TOP_ORDER ?= $(BUILD)/iqf_top/chain_order.txt
SCAN_PARTITIONS := u_link0 u_link1 u_link2 u_link3

# A run passes on SCAN PASS with every delay of the SDF applied and no timing check violated.
# Notifiers are kept quiet and their report read instead, so that a violation is named.
define scan_verdict
	grep -qx 'exit 0' $(1) || { grep -m20 'ERROR\|FATAL\|error' $(1); exit 1; }
	tail -5 $(1) | grep -qx 'SCAN PASS' || { tail -20 $(1); exit 1; }
	grep -q '^scan order: .* reads checked, 0 wrong$$' $(1) || { tail -20 $(1); echo "$(1): flops not read"; exit 1; }
	grep '^\[sdf\]' $(1) | grep ' (0 not found, 0 CELLTYPE mismatch)' | grep ' IOPATH \([0-9]*\) (\1 applied)' \
	  | grep -q ', 0 unresolved).*; parse errors 0;' \
	  || { grep '^\[sdf\]\|warning' $(1) | cut -c1-400; echo "$(1): delays not fully applied"; exit 1; }
	grep -q '^\[tchk\] .*: 0 violation(s)' $(1) || { grep '^\[tchk\]' $(1); echo "$(1): timing checks violated or not run"; exit 1; }
endef

# $(1) case, $(2) top module, $(3) netlists, $(4) SPEF, $(5) partition SPEF, $(6) chain order,
# $(7) scan ports, $(8) testbench defines, $(9) set where the SPEF is known not to match the netlist
define scan_case
$(SCAN_SIM)/$(1)/inputs.stamp: $(6) FORCE
	$$(call stamp,$(3) $(4) $(5) $(6) scripts/scan_sdf.tcl scripts/scan_chains.py tb/scan_shift_tb.sv $(SIM_MODELS) \
	  flow/sdc/common.sdc $(wildcard flow/sdc/$(2)_*.sdc),$(POPPY_VERSION) $(8))

$(SCAN_SIM)/$(1)/chains.f: $(SCAN_SIM)/$(1)/inputs.stamp
	$(PYTHON) scripts/scan_chains.py --order $(6) --ports $(7) --out $$@ --flops $(SCAN_SIM)/$(1)/scan_flops.svh

# A corner with _derated takes the timer's early and late derates into its delays; one with _split takes
# the late derate on the clock network and the early one on the rest, found with the shift constraints.
$(SCAN_SIM)/$(1)/%.sdf: $(SCAN_SIM)/$(1)/inputs.stamp
	SDF_CORNER=$$(firstword $$(subst _, ,$$*)) \
	  SDF_DERATE=$$(if $$(findstring _derated,$$*),uniform,$$(if $$(findstring _split,$$*),split,0)) \
	  SDF_TOP=$(2) SDF_NETLISTS="$(3)" SDF_SPEF=$(4) SDF_PARTITION_SPEF=$(5) SDF_SDC=flow/sdc/$(2)_shift.sdc \
	  SDF_PARTITIONS="$(if $(5),$(SCAN_PARTITIONS))" SDF_OUT=$$@.part \
	  $(STA) -no_init -exit -threads $(THREADS) scripts/scan_sdf.tcl > $(SCAN_SIM)/$(1)/$$*.sdf.log 2>&1 \
	  || { tail -20 $(SCAN_SIM)/$(1)/$$*.sdf.log; exit 1; }
	grep -q '^(DELAYFILE' $$@.part || { tail -20 $(SCAN_SIM)/$(1)/$$*.sdf.log; exit 1; }
	$$(if $$(findstring _derated,$$*),grep -q '^derates early 0.95 late 1.05 on [1-9]' $(SCAN_SIM)/$(1)/$$*.sdf.log \
	  || { echo "$(SCAN_SIM)/$(1)/$$*.sdf: derates not applied"; exit 1; })
	$$(if $$(findstring _split,$$*),grep -q '^derates split: late 1.05 on the min .* of [1-9][0-9]* lines of [1-9][0-9]* clock instances' \
	  $(SCAN_SIM)/$(1)/$$*.sdf.log || { echo "$(SCAN_SIM)/$(1)/$$*.sdf: split derates not applied"; exit 1; })
	$(if $(9),,! grep -m5 '^Warning' $(SCAN_SIM)/$(1)/$$*.sdf.log || { echo "parasitics and netlist disagree"; exit 1; })
	mv $$@.part $$@

.PRECIOUS: $(SCAN_SIM)/$(1)/%.sdf

# the run always leaves its log, with the exit status as last line, for the verdicts to read
$(SCAN_SIM)/$(1)/%.log: $(SCAN_SIM)/$(1)/%.sdf $(SCAN_SIM)/$(1)/chains.f
	$(POPPY) sim tb/scan_shift_tb.sv $(3) $(addprefix -v ,$(SIM_MODELS)) +define+FUNCTIONAL $(8) \
	  +incdir+$(SCAN_SIM)/$(1) --timescale 1ns/1ps --top scan_shift_tb --threads $(THREADS) --cache $(SCAN_SIM)/cache \
	  -f $(SCAN_SIM)/$(1)/chains.f -sdf $$(SCAN_MTM_$$*):scan_shift_tb.dut=$$< -sdf_mtm $$(SCAN_MTM_$$*) \
	  +no_notifier -tchk_report $(SCAN_SIM)/$(1)/$$*.violations > $$@.part 2>&1; echo "exit $$$$?" >> $$@.part
	mv $$@.part $$@
endef

$(eval $(call scan_case,iqf_link,iqf_link,$(SCAN_LINK_NETLIST),$(SCAN_LINK_SPEF),,$(SCAN_LINK_ORDER),4,))
$(eval $(call scan_case,iqf_top,iqf_top,$(SCAN_LINK_NETLIST) $(SCAN_TOP_NETLIST),$(SCAN_TOP_SPEF),$(SCAN_LINK_SPEF),\
  $(SCAN_TOP_ORDER),20,+define+SCAN_TOP))

SCAN_RUNS := $(foreach level,iqf_link iqf_top,$(foreach corner,$(SCAN_CORNERS),$(SCAN_SIM)/$(level)/$(corner)))

$(SCAN_RUNS:=.pass): %.pass: %.log
	$(call scan_verdict,$<)
	echo "$*: $$(grep '^scan shift:' $<); $$(grep '^scan order:' $<)" > $@

$(BUILD)/%/scan_sim.pass: $(foreach corner,$(SCAN_CORNERS),$(SCAN_SIM)/%/$(corner).pass)
	cat $^ > $@

# Negative runs against the good order: a partition netlist with one flop left out of chain 2, one
# where chains 0 and 1 cross over; and against the good netlist an order with a flop moved from
# chain 0 to chain 1, and one with two flops of chain 1 exchanged.
SCAN_FAULTS := $(SCAN_SIM)/faults

$(SCAN_FAULTS)/bypass.v: $(SCAN_SIM)/iqf_link/inputs.stamp tests/cases/scan_faults.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/scan_faults.py bypass --chain 2 --order $(SCAN_LINK_ORDER) --netlist $(SCAN_LINK_NETLIST) --out $@

$(SCAN_FAULTS)/swap.v: $(SCAN_SIM)/iqf_link/inputs.stamp tests/cases/scan_faults.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/scan_faults.py swap --chain 0 --order $(SCAN_LINK_ORDER) --netlist $(SCAN_LINK_NETLIST) --out $@

$(SCAN_FAULTS)/lengths.txt: $(SCAN_SIM)/iqf_link/inputs.stamp tests/cases/scan_faults.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/scan_faults.py lengths --chain 0 --order $(SCAN_LINK_ORDER) --out $@

$(SCAN_FAULTS)/order.txt: $(SCAN_SIM)/iqf_link/inputs.stamp tests/cases/scan_faults.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/scan_faults.py order --chain 1 --position 100 --other 1200 --order $(SCAN_LINK_ORDER) --out $@

$(eval $(call scan_case,bypass,iqf_link,$(SCAN_FAULTS)/bypass.v,$(SCAN_LINK_SPEF),,$(SCAN_LINK_ORDER),4,,rewired))
$(eval $(call scan_case,swap,iqf_link,$(SCAN_FAULTS)/swap.v,$(SCAN_LINK_SPEF),,$(SCAN_LINK_ORDER),4,,rewired))
$(eval $(call scan_case,lengths,iqf_link,$(SCAN_LINK_NETLIST),$(SCAN_LINK_SPEF),,$(SCAN_FAULTS)/lengths.txt,4,))
$(eval $(call scan_case,order,iqf_link,$(SCAN_LINK_NETLIST),$(SCAN_LINK_SPEF),,$(SCAN_FAULTS)/order.txt,4,))

$(SCAN_SIM)/bypass/inputs.stamp: $(SCAN_FAULTS)/bypass.v
$(SCAN_SIM)/swap/inputs.stamp: $(SCAN_FAULTS)/swap.v

# The fault must show as mismatches at scan_out on the faulty chains alone, and as flops that do not
# hold their positions' bits on the chains given, from a run that otherwise went through.
define scan_fault_verdict
	grep -qx 'exit 1' $(1) || { tail -20 $(1); echo "$(1): the fault was not seen"; exit 1; }
	tail -5 $(1) | grep -qx 'SCAN FAIL' || { tail -20 $(1); exit 1; }
	grep '^\[sdf\]' $(1) | grep -q ' (0 not found, 0 CELLTYPE mismatch)' || { echo "$(1): delays not applied"; exit 1; }
	for port in $(2); do grep -q "^mismatch: scan_out\[$$port\] " $(1) || { echo "$(1): no mismatch on scan_out[$$port]"; exit 1; }; done
	test "$$(grep -c '^mismatch: ' $(1))" = $(words $(2)) || { grep '^mismatch: ' $(1); echo "$(1): mismatches beyond the fault's"; exit 1; }
	for port in $(3); do grep -q "^order: scan_out\[$$port\] " $(1) || { echo "$(1): no misplaced flop on scan_out[$$port]"; exit 1; }; done
	test "$$(grep -c '^order: ' $(1))" = $(words $(3)) || { grep '^order: ' $(1); echo "$(1): misplaced flops beyond the fault's"; exit 1; }
	! grep -v 'scan_out\[[0-9]*\] after edge\|ERROR: .*: flop .* at position [0-9]* of scan_out' $(1) | grep 'ERROR\|FATAL' \
	  || { echo "$(1): errors beside the fault's"; exit 1; }
endef

$(BUILD)/iqf_link/scan_sim_negative.pass: $(SCAN_SIM)/bypass/slow.log $(SCAN_SIM)/swap/slow.log $(SCAN_SIM)/lengths/slow.log \
  $(SCAN_SIM)/order/slow.log
	$(call scan_fault_verdict,$(SCAN_SIM)/bypass/slow.log,2,2)
	$(call scan_fault_verdict,$(SCAN_SIM)/swap/slow.log,0 1,0 1)
	$(call scan_fault_verdict,$(SCAN_SIM)/lengths/slow.log,0 1,1)
	$(call scan_fault_verdict,$(SCAN_SIM)/order/slow.log,,1)
	grep -qx 'order: scan_out\[1\] wrong at 2 flops' $(SCAN_SIM)/order/slow.log || { grep '^order: ' $(SCAN_SIM)/order/slow.log; exit 1; }
	! grep 'ERROR: .*: flop ' $(SCAN_SIM)/order/slow.log | grep -v ' at position \(100\|1200\) of scan_out\[1\] ' \
	  || { echo "$(SCAN_SIM)/order/slow.log: flops other than the exchanged two"; exit 1; }
	grep -h '^mismatch:\|^order:\|^scan shift:\|^scan order:' $^ > $@

.PHONY: scan-sim scan-sim-negative
scan-sim: $(BUILD)/iqf_link/scan_sim.pass $(BUILD)/iqf_top/scan_sim.pass
	@cat $^

scan-sim-negative: $(BUILD)/iqf_link/scan_sim_negative.pass $(BUILD)/iqf_link/chain_order_negative.pass
	@cat $^

# four-state reset runs: RTL and final netlists from unknown registers
RESET_LINK_FILES = $(call json_files,designs/iqf_link.json)

define reset_case
$(SCAN_SIM)/reset/$(1).stamp: FORCE
	$$(call stamp,$(2) tb/reset_x_tb.sv $(SIM_MODELS),$(POPPY_VERSION) $(3))

$(SCAN_SIM)/reset/$(1).log: $(SCAN_SIM)/reset/$(1).stamp
	$(POPPY) sim $(2) tb/reset_x_tb.sv $(addprefix -v ,$(SIM_MODELS)) +define+FUNCTIONAL -nospecify $(3) \
	  --timescale 1ns/1ps --top reset_x_tb --threads 2 --cache $(SCAN_SIM)/cache > $$@.part 2>&1; echo "exit $$$$?" >> $$@.part
	mv $$@.part $$@
endef

$(eval $(call reset_case,iqf_top_rtl,$(RTL_iqf_top),))
$(eval $(call reset_case,iqf_link_rtl,$(RESET_LINK_FILES),+define+RESET_LINK))
$(eval $(call reset_case,iqf_top_final,rtl/iqf_pkg.sv $(SCAN_LINK_NETLIST) $(SCAN_TOP_NETLIST),))
$(eval $(call reset_case,iqf_link_final,rtl/iqf_pkg.sv $(SCAN_LINK_NETLIST),+define+RESET_LINK))

define reset_verdict
	grep -qx 'exit 0' $(1) || { grep -m20 'ERROR\|FATAL\|error' $(1); exit 1; }
	tail -4 $(1) | grep -qx 'RESET PASS' || { tail -20 $(1); exit 1; }
endef

RESET_RUNS := $(foreach level,iqf_link iqf_top,$(SCAN_SIM)/reset/$(level)_rtl $(SCAN_SIM)/reset/$(level)_final)

$(RESET_RUNS:=.pass): %.pass: %.log
	$(call reset_verdict,$<)
	echo "$(notdir $*): $$(grep '^reset: .* samples' $<)" > $@

$(BUILD)/%/reset_sim.pass: $(SCAN_SIM)/reset/%_rtl.pass $(SCAN_SIM)/reset/%_final.pass
	cat $^ > $@

# negative run: the RTL with the reset of reg_err taken out
$(SCAN_SIM)/reset/fault/files.f: $(SCAN_SIM)/reset/iqf_top_rtl.stamp tests/cases/reset_faults.py
	$(PYTHON) tests/cases/reset_faults.py design.json $(@D)

$(SCAN_SIM)/reset/fault.log: $(SCAN_SIM)/reset/fault/files.f
	$(POPPY) sim -f $< tb/reset_x_tb.sv $(addprefix -v ,$(SIM_MODELS)) +define+FUNCTIONAL -nospecify \
	  --timescale 1ns/1ps --top reset_x_tb --threads 2 --cache $(SCAN_SIM)/cache > $@.part 2>&1; echo "exit $$?" >> $@.part
	mv $@.part $@

$(BUILD)/iqf_top/reset_sim_negative.pass: $(SCAN_SIM)/reset/fault.log
	grep -qx 'exit 1' $< || { tail -20 $<; echo "$<: the missing reset was not seen"; exit 1; }
	tail -4 $< | grep -qx 'RESET FAIL' || { tail -20 $<; exit 1; }
	grep -q 'ERROR: .*unknown after reset: reg_err$$' $< || { tail -20 $<; exit 1; }
	! grep 'ERROR: ' $< | grep -v 'unknown after reset: reg_err$$' || { echo "$<: other errors than the fault's"; exit 1; }
	grep '^reset: .* samples' $< > $@

.PHONY: reset-sim reset-sim-negative
reset-sim: $(BUILD)/iqf_link/reset_sim.pass $(BUILD)/iqf_top/reset_sim.pass
	@cat $^

reset-sim-negative: $(BUILD)/iqf_top/reset_sim_negative.pass
	@cat $^
