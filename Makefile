BUILD := build
PYTHON ?= python3
THREADS ?= 4
SIGNOFF_JOBS ?= 8
CHECK_JOBS ?= 3
export PDK_ROOT ?= /opt/pdk

LEVELS := iqf_link iqf_top

json_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

RTL_iqf_top := $(call json_files,design.json)
RTL_iqf_link := $(call json_files,designs/iqf_link.json)

# constraints that synthesis and layout read
SDC_iqf_link := flow/sdc/iqf_link_func.sdc
SDC_iqf_top := flow/sdc/iqf_top_func.sdc
LAYOUT_SDC_iqf_link := flow/sdc/iqf_link_layout.sdc
LAYOUT_SDC_iqf_top := flow/sdc/iqf_top_layout.sdc

CLOCKS_iqf_link := clk
CLOCKS_iqf_top := clk_core clk_reg clk_test
RESETS_iqf_link := rst_n
RESETS_iqf_top := rst_core_n rst_reg_n
BLACKBOX_iqf_top := iqf_link

SYNTH_NETLIST_iqf_link := $(BUILD)/iqf_link/synth.v
SYNTH_NETLIST_iqf_top := $(BUILD)/iqf_top/synth.v

.PHONY: all synth place equiv early check ci signoff clean FORCE
.DELETE_ON_ERROR:

all: synth

FORCE:

# A stage depends on a stamp of its inputs' contents, which is rewritten only when they change,
# so that dates alone never redo a stage: $(call stamp,FILES,WORDS)
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

include tools/synth.mk
include mk/bench.mk
include tools/sim.mk
include tools/sim_checks.mk
include mk/partition_extract.mk
ifneq ($(wildcard tools/layout.mk),)
include tools/layout.mk
include tools/ci.mk
else
place check ci-flow:
	@echo "the layout rules, tools/layout.mk, are missing"; exit 1
endif

include mk/layout_checks.mk
include mk/ir_maps.mk
include mk/pictures.mk
include mk/antenna.mk
include mk/scan_order.mk
include mk/scan_sdf.mk

synth: $(SYNTH_NETLIST_iqf_link) $(SYNTH_NETLIST_iqf_top)

# constraints and taps of both levels before routing; the top's paths into the partition are
# judged once the partition's timing views exist at every corner
SIGNOFF := signoff
SIGNOFF_RUN := $(SIGNOFF) run -D build=$(BUILD)
PLACED_DEF_iqf_link ?= $(BUILD)/iqf_link/place.def
EARLY_iqf_link := $(PLACED_DEF_iqf_link)
EARLY_iqf_top ?= $(SYNTH_NETLIST_iqf_top)
EARLY_VIEWS_iqf_top = $(wildcard $(BUILD)/iqf_link/iqf_link_*.lib)

define early_rules
$(BUILD)/$(1)/early.stamp: $(EARLY_$(1)) FORCE
	$$(call stamp,$(EARLY_$(1)) $(EARLY_VIEWS_$(1)) signoff/$(1).toml signoff/$(1).limits.toml flow/sdc/common.sdc $(wildcard flow/sdc/$(1)_*.sdc) $(RTL_$(1)),early)

$(BUILD)/$(1)/early.pass: $(BUILD)/$(1)/early.stamp | $(BENCH)/design.json
	$(SIGNOFF_RUN) signoff/$(1).toml --early $(EARLY_$(1)) > $(BUILD)/$(1)/early.log 2>&1 || { tail -40 $(BUILD)/$(1)/early.log; exit 1; }
	tail -1 $(BUILD)/$(1)/early.log | grep -q 'SIGNOFF PARTIAL' || { tail -40 $(BUILD)/$(1)/early.log; exit 1; }
	tail -1 $(BUILD)/$(1)/early.log > $$@
endef
$(foreach level,$(LEVELS),$(eval $(call early_rules,$(level))))

early: $(BUILD)/iqf_link/early.pass $(BUILD)/iqf_top/early.pass

# Whole sign-off from a clean checkout: both levels to GDS, the partition's run first, since the top's
# levels check reads it, then the shift workload's power and drop at each level, the drop maps, the
# project's own checks and the hand-off. The runs go one after the other, since each one with
# RECORD=--record renews its row of runs/signoff.csv.
SIGNOFF_OUT := $(BUILD)/signoff
RECORD ?=

.PHONY: signoff signoff-iqf_link signoff-iqf_top signoff-shift project-checks
signoff: route bench-copy
	$(MAKE) signoff-iqf_link
	$(MAKE) signoff-iqf_top
	$(MAKE) signoff-shift
	$(MAKE) ir-maps
	$(MAKE) -k -j $(CHECK_JOBS) project-checks sim
	$(MAKE) handoff

signoff-iqf_link signoff-iqf_top: signoff-%: | $(BENCH)/design.json
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF_RUN) signoff/$*.toml $(RECORD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$* > $(SIGNOFF_OUT)/$*.log 2>&1 || true
	tail -1 $(SIGNOFF_OUT)/$*.log
	tail -1 $(SIGNOFF_OUT)/$*.log | grep -q '^SIGNOFF PASS'

# The shift workload's power, grid and drop, as a second configuration of each level. The top counts each
# partition at the figure written in its shift configuration, which must be the partition's own run's.
signoff-shift: | $(BENCH)/design.json
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF_RUN) signoff/iqf_link_shift.toml --only power,ir,grid -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/iqf_link_shift > $(SIGNOFF_OUT)/iqf_link_shift.log 2>&1 || true
	$(PYTHON) scripts/shift_macro_power.py $(SIGNOFF_OUT)/iqf_link_shift/report.json signoff/iqf_top_shift.toml
	$(SIGNOFF_RUN) signoff/iqf_top_shift.toml --only power,ir,grid -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/iqf_top_shift > $(SIGNOFF_OUT)/iqf_top_shift.log 2>&1 || true
	grep -h -E '^(PASS|FAIL|ERROR) +(power|ir|grid)' $(SIGNOFF_OUT)/iqf_link_shift.log $(SIGNOFF_OUT)/iqf_top_shift.log
	! grep -q -E '^(FAIL|ERROR)' $(SIGNOFF_OUT)/iqf_link_shift.log $(SIGNOFF_OUT)/iqf_top_shift.log
	test $$(grep -c -E '^PASS +(power|ir|grid)' $(SIGNOFF_OUT)/iqf_link_shift.log $(SIGNOFF_OUT)/iqf_top_shift.log | awk -F: '{n += $$2} END {print n}') -eq 6

project-checks: layout-targets layout-targets-negative ir-maps-negative scan-sim scan-sim-negative reset-sim reset-sim-negative \
  flat-timing flat-timing-negative clock-tree-check clock-tree-check-negative stagger-check stagger-check-negative \
  flat-hierarchy flat-hierarchy-negative antenna-strict rtd-formal partition-latency partition-latency-negative

# continuous integration
CI := $(BUILD)/ci

# the benches, their mutants and coverage; items on the pending lists leave the verdict open, not failed
CI_CHECKS := lock,design,bench,mutants,coverage

$(CI)/%.bench: $(BENCH)/design.json FORCE
	@mkdir -p $(CI)
	$(SIGNOFF_RUN) signoff/$*.toml --only $(CI_CHECKS) --out $(CI)/$* > $(CI)/$*.log 2>&1 || { tail -40 $(CI)/$*.log; exit 1; }
	tail -1 $(CI)/$*.log > $@

ci:
	$(MAKE) -k -j4 $(CI)/iqf_link.bench $(CI)/iqf_top.bench ci-flow ci-top sim rtd-formal
	@cat $(CI)/iqf_link.bench $(CI)/iqf_top.bench

.PHONY: ci-flow ci-top
ifneq ($(wildcard tools/layout.mk),)
ci-flow: $(BUILD)/iqf_link/placed_check.pass $(BUILD)/iqf_link/placed_check_negative.pass equiv-placed \
  $(BUILD)/iqf_link/early.pass $(BUILD)/iqf_link/check.pass check-negative-iqf_link
endif
ci-top: $(BUILD)/iqf_top/early.pass

include mk/timing_checks.mk
include mk/handoff.mk
include tools/handoff.mk

clean:
	rm -rf $(BUILD)/iqf_link $(BUILD)/iqf_top $(BUILD)/sweep $(BUILD)/bench $(BUILD)/formal $(CI)
