# release 1.1's ECO: the patched RTL synthesized again (gatesyn) as equivalence's reference, the stages on
# the released top's routed database (laypnr), the GDS (klayout) and the patched bench (poppy)
RTL_ECO_iqf_top = $(addprefix $(ECO_SRC)/,$(RTL_iqf_top))

$(ECO_TOP)/synth.stamp: $(ECO)/design.json FORCE
	$(call stamp,$(RTL_ECO_iqf_top) $(wildcard flow/sdc/iqf_top_*.sdc) flow/sdc/common.sdc tools/synth.tcl /opt/signoff/sdc.tcl,$(SYNTH_VERSION) $(SYNTH_ALLOW_iqf_top) $(THREADS) $(RESETS_iqf_top) $(BLACKBOX_iqf_top) $(LIB_SLOW))

$(ECO_TOP)/synth.v: $(ECO_TOP)/synth.stamp
	rm -rf $(ECO_TOP)/stages
	$(GATESYN) --no-guess --allow $(SYNTH_ALLOW_iqf_top) --run-record $(ECO_TOP)/synth.run.json tools/synth.tcl iqf_top $(ECO_TOP) $(SDC_iqf_top) $(THREADS) "$(RESETS_iqf_top)" "$(BLACKBOX_iqf_top)" $(RTL_ECO_iqf_top) > $(ECO_TOP)/synth.log 2>&1 || { grep -E 'ERROR|Warning' $(ECO_TOP)/synth.log | head -40; exit 1; }
	grep -E 'FLOW-040|FLOW-046' $(ECO_TOP)/synth.log

# the stages start from a copy of the released top's final database
$(ECO_TOP)/release.odb: $(TOP_BUILD)/final.odb
	@mkdir -p $(@D)
	cp $< $@

ECO_STAGES := eco_edit eco_route eco_finish
ECO_PREVIOUS_eco_edit := release
ECO_PREVIOUS_eco_route := eco_edit
ECO_PREVIOUS_eco_finish := eco_route
ECO_OUTPUT_eco_edit := eco_edit.odb
ECO_OUTPUT_eco_route := eco_route.odb
ECO_OUTPUT_eco_finish := final.odb
ECO_CHECKS_eco_edit := placement power_grid
ECO_CHECKS_eco_route := placement power_grid routed route_violations antennas
ECO_CHECKS_eco_finish := $(BACKEND_CHECKS_finish)
eco_env = LAYOUT_BUILD=$(ECO_TOP) LAYOUT_SDC=$(LAYOUT_SDC_iqf_top) LAYOUT_PARTITION=$(BACKEND_BUILD)

define eco_stage
$(ECO_TOP)/$(1).stamp: $(ECO_TOP)/$(ECO_PREVIOUS_$(1)).odb FORCE
	$$(call stamp,$(ECO_TOP)/$(ECO_PREVIOUS_$(1)).odb flow/iqf_top/$(1).tcl $(TOP_COMMON) flow/common/scan.tcl $(wildcard flow/sdc/iqf_top_*.sdc),$(LAYPNR_VERSION) $(LAYOUT_SDC_iqf_top) $(ECO_CHECKS_$(1)) $(TOP_ALLOW))

$(ECO_TOP)/$(ECO_OUTPUT_$(1)): $(ECO_TOP)/$(1).stamp
	$(eco_env) LAYOUT_STAGE=flow/iqf_top/$(1).tcl LAYOUT_CHECKS="$(ECO_CHECKS_$(1))" \
	  $(LAYPNR) --no-guess $(addprefix --allow ,$(TOP_ALLOW)) -exit tools/layout_stage.tcl > $(ECO_TOP)/$(1).log 2>&1 \
	  || { tail -30 $(ECO_TOP)/$(1).log; exit 1; }
	tail -1 $(ECO_TOP)/$(1).log | grep -q 'The run ends: pass' || { tail -30 $(ECO_TOP)/$(1).log; exit 1; }
	touch $$@
endef
$(foreach stage,$(ECO_STAGES),$(eval $(call eco_stage,$(stage))))
$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef: $(ECO_TOP)/final.odb ;

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(BACKEND_BUILD)/final.gds scripts/merge_gds.py $(GDS_TECH) $(TOP_GDS_LEFS) $(TOP_GDS_CELLS)
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd layout_def=$< -rd gds_out=$@ \
	  -rd technology_file=$(word 1,$(GDS_TECH)) -rd layer_file=$(word 2,$(GDS_TECH)) \
	  -rd lef_files="$(TOP_GDS_LEFS)" -rd cell_files="$(TOP_GDS_CELLS)" -rd block_files=$(BACKEND_BUILD)/final.gds \
	  > $(ECO_TOP)/gds.log 2>&1 || { tail -20 $(ECO_TOP)/gds.log; rm -f $@; exit 1; }
	grep -q '^merge_gds: iqf_top' $(ECO_TOP)/gds.log || { tail -20 $(ECO_TOP)/gds.log; rm -f $@; exit 1; }

.PHONY: eco
eco: $(ECO_TOP)/final.gds $(ECO_TOP)/final.v $(ECO_TOP)/synth.v $(ECO)/links.stamp

# scan shift of the ECO'd top through the release's partition, in the order file that the ECO kept
$(eval $(call scan_case,eco_top,iqf_top,$(SCAN_LINK_NETLIST) $(ECO_TOP)/final.v,$(ECO_TOP)/final.spef,$(SCAN_LINK_SPEF),\
  $(ECO_TOP)/chain_order.txt,20,+define+SCAN_TOP))

ECO_SCAN_RUNS := $(foreach corner,$(SCAN_CORNERS),$(SCAN_SIM)/eco_top/$(corner))

$(ECO_SCAN_RUNS:=.pass): %.pass: %.log
	$(call scan_verdict,$<)
	echo "$*: $$(grep '^scan shift:' $<); $$(grep '^scan order:' $<)" > $@

$(ECO_TOP)/scan_sim.pass: $(ECO_SCAN_RUNS:=.pass)
	cat $^ > $@

# four-state reset runs of the patched RTL and of the ECO's final netlist
$(eval $(call reset_case,eco_top_rtl,$(RTL_ECO_iqf_top),))
$(eval $(call reset_case,eco_top_final,rtl/iqf_pkg.sv $(SCAN_LINK_NETLIST) $(ECO_TOP)/final.v,))

$(SCAN_SIM)/reset/eco_top_rtl.stamp: $(ECO)/design.json

ECO_RESET_RUNS := $(SCAN_SIM)/reset/eco_top_rtl $(SCAN_SIM)/reset/eco_top_final

$(ECO_RESET_RUNS:=.pass): %.pass: %.log
	$(call reset_verdict,$<)
	echo "$(notdir $*): $$(grep '^reset: .* samples' $<)" > $@

$(ECO_TOP)/reset_sim.pass: $(ECO_RESET_RUNS:=.pass)
	cat $^ > $@

# The patched bench: every run of the ECO's design description and the extra run, on the patched RTL.
# The extra run must fail on the release's RTL, in the round-trip delay's register.
ECO_SIM := $(ECO)/sim
ECO_SIM_RUNS = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(p.split()[0].replace("+test=", "") for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' design.json)

$(ECO_SIM)/files.f: $(ECO)/design.json
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' $< > $@

$(ECO_SIM)/release_rtl.f: $(ECO)/design.json
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"]))' design.json > $@
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["bench"]["files"]))' $< >> $@

# a run's plusargs as the design description gives them, else the test's name alone
eco_plusargs = $$($(PYTHON) -c 'import json, sys; runs = [p for p in json.load(open(sys.argv[1]))["bench"]["plusargs"] if p.split()[0] == "+test=" + sys.argv[2]]; print(" ".join(w for w in (runs[0] if runs else "+test=" + sys.argv[2]).split() if not w.startswith("+verilator")))' $(ECO)/design.json $(1))

# $(call eco_bench,FILES,TEST,LOG)
eco_bench = $(POPPY) sim -f $(1) $(addprefix -v ,$(SIM_MODELS)) +define+FUNCTIONAL -nospecify --top iqf_tb \
  --threads 2 --cache $(ECO_SIM)/cache $(call eco_plusargs,$(2)) +period_ns=$(SIM_PERIOD) > $(3) 2>&1

$(ECO_SIM)/%.pass: $(ECO_SIM)/files.f
	$(call eco_bench,$<,$*,$(ECO_SIM)/$*.log) || { tail -20 $(ECO_SIM)/$*.log; exit 1; }
	tail -1 $(ECO_SIM)/$*.log | grep -qx 'BENCH PASS' || { tail -20 $(ECO_SIM)/$*.log; exit 1; }
	echo "$(POPPY_VERSION) $*: BENCH PASS" > $@

$(ECO_SIM)/%.release_fails: $(ECO_SIM)/release_rtl.f
	-$(call eco_bench,$<,$*,$(ECO_SIM)/$*.release.log)
	tail -1 $(ECO_SIM)/$*.release.log | grep -qx 'BENCH FAIL' || { tail -20 $(ECO_SIM)/$*.release.log; echo "$*: the release's RTL was not caught"; exit 1; }
	grep -m1 '^ERROR' $(ECO_SIM)/$*.release.log | grep -q 'RTD reads' || { grep -m5 '^ERROR' $(ECO_SIM)/$*.release.log; echo "$*: first error is not the RTD register's"; exit 1; }
	grep -m1 '^ERROR' $(ECO_SIM)/$*.release.log > $@
	cat $@

ECO_SIM_RESULTS = $(foreach run,$(ECO_SIM_RUNS) $(ECO_EXTRA_TESTS),$(ECO_SIM)/$(run).pass) \
  $(foreach test,$(ECO_EXTRA_TESTS),$(ECO_SIM)/$(test).release_fails)

.PHONY: eco-sim
eco-sim: $(ECO)/design.json
	$(MAKE) $(ECO_SIM_RESULTS)
	@cat $(ECO_SIM_RESULTS)
