# sta sessions of one mode and corner each; a flat session through every partition input takes up to
# 20 minutes alone, so the limit leaves room for the other checks beside it
FLAT := $(BUILD)/flatsta
FLAT_STA ?= sta
FLAT_TIMEOUT ?= 3600
FLAT_CORNERS := slow typ fast
FLAT_TIMING_SESSIONS := func_slow func_fast capture_slow capture_fast shift_slow shift_fast
FLAT_DEPENDS := $(FLAT)/iqf_top.extract $(FLAT)/iqf_link.extract scripts/flat_design.tcl scripts/flat_clocks.tcl \
  flow/sdc/common.sdc $(wildcard flow/sdc/iqf_top_*.sdc) /opt/signoff/sdc.tcl

CLOCK_MAX_INSERTION := 5.1
CLOCK_MAX_SKEW := 0.8
STAGGER_MIN_STEP := 3.0

.PHONY: flat-timing clock-tree-check stagger-check flat-timing-negative clock-tree-check-negative stagger-check-negative \
  flat-hierarchy flat-hierarchy-negative

# Each level's netlist and its parasitics at every corner, from the sign-off extraction of its final layout.
# The layout is read as it stands and is never rebuilt from here.
$(FLAT)/%.layout.stamp: FORCE
	$(call stamp,$(BUILD)/$*/final.def signoff/$*.toml,extract)

.PRECIOUS: $(FLAT)/%.layout.stamp

$(FLAT)/%.extract: $(FLAT)/%.layout.stamp | $(BENCH)/design.json
	@mkdir -p $(FLAT)
	$(SIGNOFF_RUN) signoff/$*.toml --only parasitics -j $(THREADS) --out $(FLAT)/$* > $(FLAT)/$*.extract.log 2>&1 \
	  || { tail -20 $(FLAT)/$*.extract.log; exit 1; }
	tail -1 $(FLAT)/$*.extract.log | grep -q 'SIGNOFF PARTIAL' || { tail -20 $(FLAT)/$*.extract.log; exit 1; }
	tail -1 $(FLAT)/$*.extract.log > $@

FLAT_INPUTS = FLAT_TOP_NETLIST=$(FLAT)/iqf_top/layout/final.v FLAT_LINK_NETLIST=$(FLAT)/iqf_link/layout/final.v \
  FLAT_TOP_RC=$(FLAT)/iqf_top/parasitics FLAT_LINK_RC=$(FLAT)/iqf_link/parasitics

# $(call flat_session,SCRIPT,MODE,CORNER,LOG,SETTINGS) prints the session's summary line, with its exit status
# where that is not 0
flat_session = FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_THREADS=$(THREADS) $(FLAT_INPUTS) $(5) \
  timeout $(FLAT_TIMEOUT) $(FLAT_STA) -no_splash -exit scripts/$(1).tcl > $(4) 2>&1; status=$$?; \
  line=$$(grep -E '^(flat|flat timing|flat hierarchy|clock tree|stagger) [a-z]+ [a-z]+: ' $(4) | tail -1); \
  echo "$${line:-$(1) $(2) $(3): FAIL: no summary in $(4)}$$(test $$status -eq 0 || echo " (exit $$status)")"

# A session's verdict is kept like its inputs' results. One that ended without a summary (a crash or a
# time-out) is not kept, so that the next run repeats it.
define flat_result
	@mkdir -p $(@D)
	@$(call flat_session,$(1),$(2),$(3),$(basename $@).log,$(4)) > $@.new; cat $@.new
	@! grep -q ': FAIL: no summary' $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@
endef

# every session's line into the pass file, which is written only where all of them passed
define flat_verdict
	@awk '!/: PASS/ || /\(exit [0-9]+\)$$/ { print "failed: " $$0; failed++ } END { exit failed > 0 }' $(1) \
	  || { echo "$@ not written"; exit 1; }
	@cat $(1) > $@
	@cat $@
endef

# $(call flat_negative,CASE,SCRIPT,MODE,CORNER,SETTINGS,MESSAGE) runs a session on a bad input, which must fail
# with the message
define flat_negative
	@mkdir -p $(FLAT)/cases
	@line=$$($(call flat_session,$(2),$(3),$(4),$(FLAT)/cases/$(1).log,$(5))); \
	echo "$$line" | grep -q '(exit [1-9][0-9]*)$$' && ! echo "$$line" | grep -q ': PASS' \
	  || { echo "$(1) passed: $$line"; exit 1; }; \
	echo "$$line" | grep -E -q '$(6)' || { echo "$(1) failed without its message: $$line"; exit 1; }; \
	echo "$(1): $$line" | tee -a $@.new
endef

# flat timing, every mode at the slow and fast corners
$(FLAT)/timing/%.result: scripts/flat_timing.tcl $(FLAT_DEPENDS)
	$(call flat_result,flat_timing,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))

$(BUILD)/iqf_top/flat_timing.pass: $(foreach session,$(FLAT_TIMING_SESSIONS),$(FLAT)/timing/$(session).result)
	$(call flat_verdict,$^)

flat-timing: $(BUILD)/iqf_top/flat_timing.pass

# Flat timing against the top's own, which reads the partition's routed views: at every endpoint of the top
# and through every input of each partition, the views may not be more optimistic than the margin. The
# views are read as they stand and are never rebuilt from here. A path into a partition under a bound that
# ignores clock latency (the resets' assertion bound in capture and shift) has no counterpart in a view,
# whose arcs take the partition's clock insertion in: such paths are listed, not compared, and flat timing
# bounds them.
HIERARCHY_VIEWS ?= $(BUILD)/iqf_link/routed
HIERARCHY_MARGIN := 0.02
HIERARCHY_SESSIONS := func_slow func_typ func_fast capture_slow capture_fast shift_slow shift_fast
HIERARCHY_SETTINGS = FLAT_SLACKS=$(FLAT)/hierarchy/flat/$*.table FLAT_LINK_VIEWS=$(HIERARCHY_VIEWS) FLAT_MAX_OPTIMISM=$(HIERARCHY_MARGIN)

$(FLAT)/hierarchy/views.stamp: FORCE
	$(call stamp,$(foreach corner,$(FLAT_CORNERS),$(HIERARCHY_VIEWS)/iqf_link_$(corner).lib),views)

.PRECIOUS: $(FLAT)/hierarchy/views.stamp $(FLAT)/hierarchy/flat/%.result $(FLAT)/hierarchy/views/%.result

$(FLAT)/hierarchy/flat/%.result: scripts/flat_hierarchy.tcl $(FLAT_DEPENDS)
	$(call flat_result,flat_hierarchy,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),FLAT_SLACKS=$(FLAT)/hierarchy/flat/$*.table)

$(FLAT)/hierarchy/views/%.result: $(FLAT)/hierarchy/flat/%.result $(FLAT)/hierarchy/views.stamp
	$(call flat_result,flat_hierarchy,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(HIERARCHY_SETTINGS))

$(BUILD)/iqf_top/flat_hierarchy.pass: $(foreach session,$(HIERARCHY_SESSIONS),$(FLAT)/hierarchy/views/$(session).result)
	$(call flat_verdict,$^)

flat-hierarchy: $(BUILD)/iqf_top/flat_hierarchy.pass

# core clock's insertion delay and skew over both levels, in func
$(FLAT)/clock_tree/%.result: scripts/clock_tree.tcl $(FLAT_DEPENDS)
	$(call flat_result,clock_tree,func,$*,FLAT_MAX_INSERTION=$(CLOCK_MAX_INSERTION) FLAT_MAX_SKEW=$(CLOCK_MAX_SKEW))

$(BUILD)/iqf_top/clock_tree.pass: $(foreach corner,$(FLAT_CORNERS),$(FLAT)/clock_tree/$(corner).result)
	$(call flat_verdict,$^)

clock-tree-check: $(BUILD)/iqf_top/clock_tree.pass

# rising edges of clk_test, group after group, in shift
$(FLAT)/stagger/%.result: scripts/stagger.tcl $(FLAT_DEPENDS)
	$(call flat_result,stagger,shift,$*,FLAT_MIN_STEP=$(STAGGER_MIN_STEP))

$(BUILD)/iqf_top/stagger.pass: $(foreach corner,$(FLAT_CORNERS),$(FLAT)/stagger/$(corner).result)
	$(call flat_verdict,$^)

stagger-check: $(BUILD)/iqf_top/stagger.pass

# bad inputs: a missing parasitics file, a net that the netlist lacks, a margin above the slack
$(BUILD)/iqf_top/flat_timing_negative.pass: scripts/flat_timing.tcl tests/cases/spef_rename_net.py $(FLAT_DEPENDS)
	@rm -f $@.new
	@mkdir -p $(FLAT)/cases/renamed
	$(call flat_negative,missing_parasitics,flat_timing,func,slow,FLAT_LINK_RC=$(FLAT)/cases/missing,missing input: .*/slow_1p08V_125C.spef)
	@$(PYTHON) tests/cases/spef_rename_net.py $(FLAT)/iqf_link/parasitics/slow_1p08V_125C.spef $(FLAT)/cases/renamed/slow_1p08V_125C.spef
	$(call flat_negative,renamed_net,flat_timing,func,slow,FLAT_LINK_RC=$(FLAT)/cases/renamed,parasitics of u_link0: [0-9]+ warning or error lines)
	$(call flat_negative,slack_margin,flat_timing,func,slow,FLAT_MIN_SLACK=2.0,FAIL \(margin 2.0 ns\))
	@mv $@.new $@

flat-timing-negative: $(BUILD)/iqf_top/flat_timing_negative.pass

# bad inputs: the placed partition's views, a flat table that lacks an entry, and one without the path-delay flags
HIERARCHY_TABLE := $(FLAT)/hierarchy/flat/func_slow.table

$(BUILD)/iqf_top/flat_hierarchy_negative.pass: scripts/flat_hierarchy.tcl $(FLAT)/hierarchy/flat/func_slow.result
	@rm -f $@.new
	@mkdir -p $(FLAT)/cases
	$(call flat_negative,placed_views,flat_hierarchy,func,slow,FLAT_SLACKS=$(HIERARCHY_TABLE) FLAT_LINK_VIEWS=$(BUILD)/iqf_link FLAT_MAX_OPTIMISM=$(HIERARCHY_MARGIN),FAIL \(margin [0-9.]+ ns\): [0-9]+ compared. [1-9][0-9]* optimistic)
	@head -n -1 $(HIERARCHY_TABLE) > $(FLAT)/cases/short.table
	$(call flat_negative,short_table,flat_hierarchy,func,slow,FLAT_SLACKS=$(FLAT)/cases/short.table FLAT_LINK_VIEWS=$(HIERARCHY_VIEWS) FLAT_MAX_OPTIMISM=$(HIERARCHY_MARGIN),FAIL \(margin [0-9.]+ ns\): .* 1 unmatched)
	@cut -d ' ' -f 1-3 $(HIERARCHY_TABLE) > $(FLAT)/cases/unflagged.table
	$(call flat_negative,unflagged_table,flat_hierarchy,func,slow,FLAT_SLACKS=$(FLAT)/cases/unflagged.table FLAT_LINK_VIEWS=$(HIERARCHY_VIEWS) FLAT_MAX_OPTIMISM=$(HIERARCHY_MARGIN),FAIL: unread line in )
	@mv $@.new $@

flat-hierarchy-negative: $(BUILD)/iqf_top/flat_hierarchy_negative.pass

# bad input: limits under the measured figures
$(BUILD)/iqf_top/clock_tree_negative.pass: scripts/clock_tree.tcl $(FLAT_DEPENDS)
	@rm -f $@.new
	$(call flat_negative,tight_limits,clock_tree,func,slow,FLAT_MAX_INSERTION=2.0 FLAT_MAX_SKEW=0.3,insertion [0-9.]+ ns over 2.000.*skew [0-9.]+ ns over 0.300)
	@mv $@.new $@

clock-tree-check-negative: $(BUILD)/iqf_top/clock_tree_negative.pass

# bad input: the first step's delay cells bypassed, at the slow corner, where every step passes
$(BUILD)/iqf_top/stagger_negative.pass: scripts/stagger.tcl tests/cases/stagger_bypass.py $(FLAT_DEPENDS)
	@rm -f $@.new
	@mkdir -p $(FLAT)/cases
	@$(PYTHON) tests/cases/stagger_bypass.py $(FLAT)/iqf_top/layout/final.v $(FLAT)/cases/bypassed_step.v 0 15
	$(call flat_negative,bypassed_step,stagger,shift,slow,FLAT_TOP_NETLIST=$(FLAT)/cases/bypassed_step.v FLAT_MIN_STEP=$(STAGGER_MIN_STEP),step to u_link1 -?[0-9.]+ ns under 3.0)
	@mv $@.new $@

stagger-check-negative: $(BUILD)/iqf_top/stagger_negative.pass
