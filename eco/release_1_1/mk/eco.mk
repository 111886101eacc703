# Release 1.1: the RTD valid change as an ECO on release 1.0's routed top. The RTL, model and bench stay
# those of 1.0; the change is eco/*.patch, applied to a copy in the build folder, with a design description
# that names the copy. The ECO's build folder stands beside the release's and holds the ECO'd top,
# with the partition, its views and its sign-off run linked from the release.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_TOP := $(ECO)/iqf_top
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_EXTRA_TESTS := rtd_sync
ECO_SOURCES := $(sort $(RTL_iqf_top) $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["bench"]["files"]))'))

$(ECO)/src.stamp: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES) design.json scripts/eco_design.py,patched)

$(ECO)/design.json: $(ECO)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar cf - $(ECO_SOURCES) | tar xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s -N --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py design.json $(ECO_SRC) > $@.new
	mv $@.new $@

# the release's partition and its sign-off run, as the ECO's configuration finds them
$(ECO)/links.stamp:
	mkdir -p $(ECO)/signoff
	ln -sfn ../iqf_link $(ECO)/iqf_link
	ln -sfn ../../signoff/iqf_link $(ECO)/signoff/iqf_link
	touch $@

.PHONY: eco-source
eco-source: $(ECO)/design.json $(ECO)/links.stamp

# sign-off of the ECO'd top, its partition's whole run being the release's, and of its shift workload
ECO_SIGNOFF_RUN := $(SIGNOFF) run -D build=$(ECO) -D release=$(BUILD)
ECO_SIGNOFF := $(ECO)/signoff

.PHONY: signoff-eco signoff-eco-shift eco-checks

# the patched bench, its mutants and coverage, as the release's are in continuous integration
$(CI)/iqf_top_eco.bench: $(ECO)/design.json $(ECO)/links.stamp FORCE
	@mkdir -p $(CI)
	$(ECO_SIGNOFF_RUN) signoff/iqf_top_eco.toml --only $(CI_CHECKS) --out $(CI)/iqf_top_eco > $(CI)/iqf_top_eco.log 2>&1 || { tail -40 $(CI)/iqf_top_eco.log; exit 1; }
	tail -1 $(CI)/iqf_top_eco.log > $@
signoff-eco: $(ECO)/links.stamp
	$(ECO_SIGNOFF_RUN) signoff/iqf_top_eco.toml $(RECORD) -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF)/iqf_top > $(ECO_SIGNOFF)/iqf_top.log 2>&1 || true
	tail -1 $(ECO_SIGNOFF)/iqf_top.log
	tail -1 $(ECO_SIGNOFF)/iqf_top.log | grep -q '^SIGNOFF PASS'

signoff-eco-shift: $(ECO)/links.stamp
	$(ECO_SIGNOFF_RUN) signoff/iqf_top_eco_shift.toml --only power,ir,grid -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF)/iqf_top_shift > $(ECO_SIGNOFF)/iqf_top_shift.log 2>&1 || true
	grep -h -E '^(PASS|FAIL|ERROR) +(power|ir|grid)' $(ECO_SIGNOFF)/iqf_top_shift.log
	! grep -q -E '^(FAIL|ERROR)' $(ECO_SIGNOFF)/iqf_top_shift.log
	test $$(grep -c -E '^PASS +(power|ir|grid)' $(ECO_SIGNOFF)/iqf_top_shift.log) -eq 3

# Flat sessions over the ECO'd top and the release's partition, whose extraction they share with the
# release's sessions. Each session's settings name the ECO's netlist and parasitics in place of the top's.
ECO_FLAT := $(ECO)/flatsta
ECO_FLAT_SETTINGS := FLAT_TOP_NETLIST=$(ECO_FLAT)/iqf_top/layout/final.v FLAT_TOP_RC=$(ECO_FLAT)/iqf_top/parasitics
ECO_FLAT_DEPENDS := $(ECO_FLAT)/iqf_top.extract $(FLAT)/iqf_link.extract scripts/flat_design.tcl scripts/flat_clocks.tcl \
  flow/sdc/common.sdc $(wildcard flow/sdc/iqf_top_*.sdc) /opt/signoff/sdc.tcl

$(ECO_FLAT)/iqf_top.layout.stamp: FORCE
	$(call stamp,$(ECO_TOP)/final.def signoff/iqf_top_eco.toml signoff/iqf_top_common.toml,extract)

$(ECO_FLAT)/iqf_top.extract: $(ECO_FLAT)/iqf_top.layout.stamp $(ECO)/links.stamp
	$(ECO_SIGNOFF_RUN) signoff/iqf_top_eco.toml --only parasitics -j $(THREADS) --out $(ECO_FLAT)/iqf_top > $(ECO_FLAT)/iqf_top.extract.log 2>&1 \
	  || { tail -20 $(ECO_FLAT)/iqf_top.extract.log; exit 1; }
	tail -1 $(ECO_FLAT)/iqf_top.extract.log | grep -q 'SIGNOFF PARTIAL' || { tail -20 $(ECO_FLAT)/iqf_top.extract.log; exit 1; }
	tail -1 $(ECO_FLAT)/iqf_top.extract.log > $@

.PRECIOUS: $(ECO_FLAT)/hierarchy/flat/%.result

$(ECO_FLAT)/timing/%.result: scripts/flat_timing.tcl $(ECO_FLAT_DEPENDS)
	$(call flat_result,flat_timing,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(ECO_FLAT_SETTINGS))

$(ECO_FLAT)/hierarchy/flat/%.result: scripts/flat_hierarchy.tcl $(ECO_FLAT_DEPENDS)
	$(call flat_result,flat_hierarchy,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(ECO_FLAT_SETTINGS) FLAT_SLACKS=$(ECO_FLAT)/hierarchy/flat/$*.table)

$(ECO_FLAT)/hierarchy/views/%.result: $(ECO_FLAT)/hierarchy/flat/%.result $(FLAT)/hierarchy/views.stamp
	$(call flat_result,flat_hierarchy,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(ECO_FLAT_SETTINGS) \
	  FLAT_SLACKS=$(ECO_FLAT)/hierarchy/flat/$*.table FLAT_LINK_VIEWS=$(HIERARCHY_VIEWS) FLAT_MAX_OPTIMISM=$(HIERARCHY_MARGIN))

$(ECO_FLAT)/clock_tree/%.result: scripts/clock_tree.tcl $(ECO_FLAT_DEPENDS)
	$(call flat_result,clock_tree,func,$*,$(ECO_FLAT_SETTINGS) FLAT_MAX_INSERTION=$(CLOCK_MAX_INSERTION) FLAT_MAX_SKEW=$(CLOCK_MAX_SKEW))

$(ECO_FLAT)/stagger/%.result: scripts/stagger.tcl $(ECO_FLAT_DEPENDS)
	$(call flat_result,stagger,shift,$*,$(ECO_FLAT_SETTINGS) FLAT_MIN_STEP=$(STAGGER_MIN_STEP))

$(ECO_TOP)/flat_timing.pass: $(foreach session,$(FLAT_TIMING_SESSIONS),$(ECO_FLAT)/timing/$(session).result)
	$(call flat_verdict,$^)

$(ECO_TOP)/flat_hierarchy.pass: $(foreach session,$(HIERARCHY_SESSIONS),$(ECO_FLAT)/hierarchy/views/$(session).result)
	$(call flat_verdict,$^)

$(ECO_TOP)/clock_tree.pass: $(foreach corner,$(FLAT_CORNERS),$(ECO_FLAT)/clock_tree/$(corner).result)
	$(call flat_verdict,$^)

$(ECO_TOP)/stagger.pass: $(foreach corner,$(FLAT_CORNERS),$(ECO_FLAT)/stagger/$(corner).result)
	$(call flat_verdict,$^)

# layout targets, against the release partition's figures
$(ECO_TOP)/layout_targets.log: $(ECO_TOP)/final.def $(ECO_TOP)/final.spef $(ECO_TOP)/final.gds \
  scripts/layout_targets.tcl scripts/tm2_spacing.py $(BUILD)/iqf_link/layout_targets.log
	-TARGETS_LEVEL=iqf_top TARGETS_LAYOUT=$(ECO_TOP)/final.def TARGETS_SPEF=$(ECO_TOP)/final.spef \
	  TARGETS_PARTITION_FIGURES=$(BUILD)/iqf_link/layout_targets.log LAYOUT_BUILD=$(ECO_TOP) LAYOUT_PARTITION=$(BUILD)/iqf_link \
	  $(OPENROAD) -exit -no_init scripts/layout_targets.tcl > $@ 2>&1
	-$(LAYOUT_PYTHON) scripts/tm2_spacing.py $(TM2_OPTIONS_iqf_top) $(ECO_TOP)/final.gds >> $@ 2>&1

$(ECO_TOP)/layout_targets.pass: $(ECO_TOP)/layout_targets.log
	@grep -E '^(FAIL|NOT LIMITED|figure|Error)' $< || true
	@! grep -q -E '^FAIL' $<
	@grep -q '^layout_targets: iqf_top passed' $< && grep -q '^PASS: TM2.bR' $< || { tail -20 $<; exit 1; }
	grep -E '^(PASS|NOT LIMITED|figure)' $< > $@

# The ECO adds no flop, so the layout's chain list is the release's. The order read from the ECO's
# netlist must equal the release's order file.
$(ECO_TOP)/chain_order.stamp: $(BUILD)/iqf_link/chain_order.txt FORCE
	$(call stamp,$(ORDER_CHAINS_iqf_top) $(ECO_TOP)/final.v $< $(ORDER_SETTINGS_iqf_top) scripts/chain_order.py,order)

$(ECO_TOP)/chain_order.txt: $(ECO_TOP)/chain_order.stamp
	$(PYTHON) scripts/chain_order.py --module iqf_top --chains $(ORDER_CHAINS_iqf_top) \
	  --netlist $(ECO_TOP)/final.v --partition-order $(BUILD)/iqf_link/chain_order.txt \
	  --settings $(ORDER_SETTINGS_iqf_top) --out $@.part
	mv $@.part $@

$(ECO_TOP)/chain_order.pass: $(ECO_TOP)/chain_order.txt $(BUILD)/iqf_top/chain_order.txt
	grep -v '^#' $< > $@.eco
	grep -v '^#' $(word 2,$^) > $@.release
	cmp $@.eco $@.release
	echo "chain order: $< lists the chains of $(word 2,$^) line for line, $$(grep -c . $@.eco) lines" > $@
	rm -f $@.eco $@.release

# the kit's stricter antenna deck on the ECO'd top's GDS
$(ECO)/antenna/iqf_top.lyrdb: $(ECO_TOP)/final.gds $(ANTENNA)/strict.drc
	@mkdir -p $(@D)
	rm -f $@
	$(ANTENNA_KLAYOUT) -b -r $(abspath $(ANTENNA))/strict.drc -rd input=$(abspath $<) -rd topcell=iqf_top \
	  -rd report=$(abspath $@) -rd threads=$(ANTENNA_THREADS) > $(ECO)/antenna/iqf_top.log 2>&1 || { tail -20 $(ECO)/antenna/iqf_top.log; exit 1; }

$(ECO_TOP)/antenna_strict.pass: $(ECO)/antenna/iqf_top.lyrdb scripts/antenna_markers.py
	$(PYTHON) scripts/antenna_markers.py $< --label "ECO iqf_top final.gds" > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

# drop maps of the ECO'd top in func and shift, from its own sign-off runs
ECO_IR_MAP_DIR := doc/img/eco
ECO_IR_MAPS := $(foreach mode,func shift,$(foreach net,VDD VSS,$(ECO_IR_MAP_DIR)/ir_iqf_top_$(mode)_$(net).png))
ECO_IR_RUN_func := $(ECO_SIGNOFF)/iqf_top
ECO_IR_RUN_shift := $(ECO_SIGNOFF)/iqf_top_shift

define eco_ir_map
$(foreach net,VDD VSS,$(ECO_IR_MAP_DIR)/ir_iqf_top_$(1)_$(net).png) &: $(ECO_IR_RUN_$(1))/ir/VDD.voltage.csv \
  $(ECO_IR_RUN_$(1))/ir/VSS.voltage.csv $(ECO_TOP)/final.def scripts/ir_map.py
	$(IR_MAP_PYTHON) scripts/ir_map.py $(ECO_IR_RUN_$(1))/ir --level iqf_top --mode $(1) --supply $(IR_MAP_SUPPLY) \
	  --def $(ECO_TOP)/final.def --out $(ECO_IR_MAP_DIR)
endef
$(foreach mode,func shift,$(eval $(call eco_ir_map,$(mode))))

.PHONY: eco-ir-maps
eco-ir-maps: $(ECO_IR_MAPS)

ECO_CHECKS := $(addprefix $(ECO_TOP)/,layout_targets.pass flat_timing.pass flat_hierarchy.pass clock_tree.pass stagger.pass \
  chain_order.pass scan_sim.pass reset_sim.pass antenna_strict.pass rtd_formal.pass rtd_formal_negative.pass)

eco-checks: $(ECO_CHECKS)
	@cat $^

# Release 1.1 hands off the ECO'd top, from its own sign-off runs and maps, beside the release's partition.
HANDOFF_LAYOUT_iqf_top := $(ECO_TOP)
HANDOFF_RUN_iqf_top := $(ECO_SIGNOFF)/iqf_top
HANDOFF_IR_DIR_iqf_top := $(ECO_IR_MAP_DIR)
HANDOFF_IR_RUN_iqf_top_func := $(ECO_IR_RUN_func)
HANDOFF_IR_RUN_iqf_top_shift := $(ECO_IR_RUN_shift)
HANDOFF_CHAIN_ORDER_iqf_top := $(ECO_TOP)/chain_order.txt
PORT_ARCS_FLAT_TOP := $(ECO_FLAT)/iqf_top

# The valid bit's rule at the RTD unit, proved against a model of the specification, including a loss
# and a hyperframe event in one cycle, which the ports cannot bring about and the bench cannot see.
ECO_FORMAL := $(ECO)/formal
SBY ?= sby
FORMAL_FILES := tests/formal/rtd_valid.sv tests/formal/rtd_valid.sby

# $(call rtd_formal,CASE,UNIT) copies the unit and the proof into the case's folder and runs it
define rtd_formal
	@mkdir -p $(ECO_TOP)
	rm -rf $(ECO_FORMAL)/$(1)
	mkdir -p $(ECO_FORMAL)/$(1)
	cp $(2) $(ECO_FORMAL)/$(1)/iqf_rtd.sv
	cp $(FORMAL_FILES) $(ECO_FORMAL)/$(1)/
	cd $(ECO_FORMAL)/$(1) && { timeout 600 $(SBY) -f rtd_valid.sby > sby.log 2>&1; echo "exit $$?" >> sby.log; }
endef

$(ECO_TOP)/rtd_formal.pass: $(ECO)/design.json $(FORMAL_FILES)
	$(call rtd_formal,good,$(ECO_SRC)/rtl/iqf_rtd.sv)
	grep -qx 'exit 0' $(ECO_FORMAL)/good/sby.log || { tail -20 $(ECO_FORMAL)/good/sby.log; exit 1; }
	grep -q 'rtd_valid_prove\] DONE (PASS' $(ECO_FORMAL)/good/sby.log || { tail -20 $(ECO_FORMAL)/good/sby.log; exit 1; }
	grep -q 'rtd_valid_cover\] DONE (PASS' $(ECO_FORMAL)/good/sby.log || { tail -20 $(ECO_FORMAL)/good/sby.log; exit 1; }
	grep -E 'DONE|reached cover' $(ECO_FORMAL)/good/sby.log > $@

$(ECO_TOP)/rtd_formal_negative.pass: $(ECO)/design.json $(FORMAL_FILES) tests/cases/rtd_faults.py
	@mkdir -p $(ECO_FORMAL)
	$(PYTHON) tests/cases/rtd_faults.py event_first $(ECO_SRC)/rtl/iqf_rtd.sv $(ECO_FORMAL)/event_first.sv
	$(call rtd_formal,event_first,$(ECO_FORMAL)/event_first.sv)
	! grep -qx 'exit 0' $(ECO_FORMAL)/event_first/sby.log
	grep -q 'rtd_valid_prove\] DONE (FAIL' $(ECO_FORMAL)/event_first/sby.log || { tail -20 $(ECO_FORMAL)/event_first/sby.log; exit 1; }
	grep -m1 'Assert failed' $(ECO_FORMAL)/event_first/sby.log > $@
	cat $@

.PHONY: eco-formal
eco-formal: $(ECO_TOP)/rtd_formal.pass $(ECO_TOP)/rtd_formal_negative.pass
	@cat $^
