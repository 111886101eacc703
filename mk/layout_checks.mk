# layout targets of the routed levels: utilization, channels, hold buffers, TM2.bR and clock-path slew
OPENROAD ?= openroad
LAYOUT_PYTHON ?= $(PYTHON_EXE)
TARGETS_NEGATIVE := $(BUILD)/layoutchk

# the top is derived with its partitions at the outline of the partition's own target
layout_targets_env = TARGETS_LEVEL=$(1) TARGETS_LAYOUT=$(BUILD)/$(1)/final.def TARGETS_SPEF=$(BUILD)/$(1)/final.spef \
  TARGETS_PARTITION_FIGURES=$(BUILD)/iqf_link/layout_targets.log LAYOUT_PARTITION=$(BUILD)/iqf_link
layout_targets_run = $(call layout_targets_env,$(1)) $(2) $(OPENROAD) -exit -no_init scripts/layout_targets.tcl
TARGETS_AFTER_iqf_top := $(BUILD)/iqf_link/layout_targets.log

# the partition draws no TopMetal2
TM2_OPTIONS_iqf_top := --expect-shapes

# The log is kept whatever the checks find, because the top takes the partition's outline from it.
# The pass file is the verdict.
define layout_targets_rules
$(BUILD)/$(1)/layout_targets.log: $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.spef $(BUILD)/$(1)/final.gds \
  scripts/layout_targets.tcl scripts/tm2_spacing.py $(TARGETS_AFTER_$(1))
	-$(call layout_targets_run,$(1)) > $$@ 2>&1
	-$(LAYOUT_PYTHON) scripts/tm2_spacing.py $(TM2_OPTIONS_$(1)) $(BUILD)/$(1)/final.gds >> $$@ 2>&1

$(BUILD)/$(1)/layout_targets.pass: $(BUILD)/$(1)/layout_targets.log
	@grep -E '^(FAIL|NOT LIMITED|figure|Error)' $$< || true
	@! grep -q -E '^FAIL' $$<
	@grep -q '^layout_targets: $(1) passed' $$< && grep -q '^PASS: TM2.bR' $$< || { tail -20 $$<; exit 1; }
	grep -E '^(PASS|NOT LIMITED|figure)' $$< > $$@
endef
$(foreach level,$(LEVELS),$(eval $(call layout_targets_rules,$(level))))

.PHONY: layout-targets layout-targets-negative
layout-targets:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k $(foreach level,$(LEVELS),$(BUILD)/$(level)/layout_targets.pass)

# each bad input must fail its own check with its own message: $(call negative_case,LEVEL,NAME,SETTINGS,MESSAGE)
define negative_case
	@if $(call layout_targets_run,$(1),$(3)) > $(TARGETS_NEGATIVE)/$(1)_$(2).log 2>&1; then \
	  echo "layout-targets-negative: $(1) $(2) passed the check"; exit 1; fi
	@grep -E -q '$(4)' $(TARGETS_NEGATIVE)/$(1)_$(2).log \
	  || { echo "layout-targets-negative: $(1) $(2) failed without its message"; tail -5 $(TARGETS_NEGATIVE)/$(1)_$(2).log; exit 1; }
	@echo "$(1) $(2): $$(grep -E -m1 '$(4)' $(TARGETS_NEGATIVE)/$(1)_$(2).log)" | tee -a $@.new
endef

# a macro moved 6 um off its neighbour
WIDE_CHANNEL_iqf_link := u_tx_bank1.u_macro 6 0
WIDE_CHANNEL_iqf_top := u_link3 0 -6

$(TARGETS_NEGATIVE)/%_negative.pass: $(BUILD)/%/layout_targets.log tests/cases/layout_faults.py \
  tests/cases/clock_slew_limit.sdc
	@mkdir -p $(TARGETS_NEGATIVE)
	@rm -f $@.new
	$(PYTHON) tests/cases/layout_faults.py half_rows $(BUILD)/$*/final.def $(TARGETS_NEGATIVE)/$*_half_rows.def
	$(call negative_case,$*,half_rows,TARGETS_LAYOUT=$(TARGETS_NEGATIVE)/$*_half_rows.def,^FAIL: utilization (9[0-9]|[0-9]{3})\.)
	$(PYTHON) tests/cases/layout_faults.py wide_channel $(BUILD)/$*/final.def $(TARGETS_NEGATIVE)/$*_wide_channel.def $(WIDE_CHANNEL_$*)
	$(call negative_case,$*,wide_channel,TARGETS_LAYOUT=$(TARGETS_NEGATIVE)/$*_wide_channel.def,^FAIL: channel .* 2[6-9]\.[0-9]+ um)
	$(call negative_case,$*,over_target,TARGETS_UTILIZATION=0.40,^FAIL: utilization [0-9.]+% .* at most 40%)
	$(call negative_case,$*,hold_limit,TARGETS_MAX_HOLD_SHARE=0.005,^FAIL: hold buffers)
	$(call negative_case,$*,clock_slew,TARGETS_SDC="$(wildcard flow/sdc/common.sdc flow/sdc/$*_*.sdc) tests/cases/clock_slew_limit.sdc",^FAIL: clock-path slew)
	@rm -f $(TARGETS_NEGATIVE)/$*_half_rows.def $(TARGETS_NEGATIVE)/$*_wide_channel.def
	mv $@.new $@

# TopMetal2 is drawn at the top alone
$(TARGETS_NEGATIVE)/iqf_top_tm2.pass: $(BUILD)/iqf_top/final.gds scripts/tm2_spacing.py tests/cases/tm2_faults.py
	@mkdir -p $(TARGETS_NEGATIVE)
	$(LAYOUT_PYTHON) tests/cases/tm2_faults.py $< $(TARGETS_NEGATIVE)/iqf_top_tm2.gds
	@if $(LAYOUT_PYTHON) scripts/tm2_spacing.py --expect-shapes $(TARGETS_NEGATIVE)/iqf_top_tm2.gds > $(TARGETS_NEGATIVE)/iqf_top_tm2.log 2>&1; then \
	  echo "layout-targets-negative: iqf_top tm2 passed the check"; exit 1; fi
	@grep -q '^FAIL: TM2.bR iqf_top: [0-9]* edge pairs' $(TARGETS_NEGATIVE)/iqf_top_tm2.log \
	  || { echo "layout-targets-negative: iqf_top tm2 failed without its message"; tail -5 $(TARGETS_NEGATIVE)/iqf_top_tm2.log; exit 1; }
	@rm -f $(TARGETS_NEGATIVE)/iqf_top_tm2.gds
	grep '^FAIL' $(TARGETS_NEGATIVE)/iqf_top_tm2.log | sed 's/^/iqf_top tm2: /' > $@

layout-targets-negative: $(foreach level,$(LEVELS),$(TARGETS_NEGATIVE)/$(level)_negative.pass) $(TARGETS_NEGATIVE)/iqf_top_tm2.pass
	@cat $^

# The top's table of partition latencies (flow/iqf_top/settings_backend.tcl) against the routed
# partition at each corner, and the check seen to fail on the table shifted by 0.05 ns.
PARTITION_LATENCY := $(BUILD)/iqf_link/partition_latency.log

$(PARTITION_LATENCY): $(BUILD)/iqf_link/final.v $(BUILD)/iqf_link/final.spef scripts/partition_latency.tcl \
  flow/sdc/iqf_link_layout.sdc flow/sdc/common.sdc flow/sdc/iqf_link_core_ports.sdc
	rm -f $@.new
	for corner in slow fast; do \
	  LATENCY_CORNER=$$corner LATENCY_DIR=$(BUILD)/iqf_link $(STA) -no_init -exit scripts/partition_latency.tcl >> $@.new 2>&1 \
	  || { tail -5 $@.new; exit 1; }; done
	mv $@.new $@

.PHONY: partition-latency partition-latency-negative
partition-latency: $(PARTITION_LATENCY)
	$(PYTHON) scripts/partition_latency_check.py $< flow/iqf_top/settings_backend.tcl

partition-latency-negative: $(PARTITION_LATENCY)
	! $(PYTHON) scripts/partition_latency_check.py --shift 0.05 $< flow/iqf_top/settings_backend.tcl
