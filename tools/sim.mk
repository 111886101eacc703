# the testbench in poppy: every run of the bench's design description and the RTD run, with the kit's
# cell and SRAM models, on the bench's patched copy (mk/bench.mk)
POPPY ?= poppy
POPPY_VERSION := $(shell $(POPPY) --version 2>&1 | head -1)
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
SIM_EXTRA_RUNS := rtd_sync
SIM_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(p.split()[0].replace("+test=", "") for p in json.load(open("design.json"))["bench"]["plusargs"]))') \
  $(SIM_EXTRA_RUNS)

$(BUILD)/sim/inputs.stamp: $(BENCH)/design.json FORCE
	$(call stamp,$(RTL_iqf_top) $(BENCH)/design.json $(BENCH_SOURCES) $(BENCH_PATCH) $(SIM_MODELS),$(POPPY_VERSION))

$(BUILD)/sim/files.f: $(BUILD)/sim/inputs.stamp
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' $(BENCH)/design.json > $@

# a run's plusargs as the design description gives them, else the test's name alone; random starts
# are Verilator's and stay out
sim_plusargs = $$($(PYTHON) -c 'import json, sys; runs = [p for p in json.load(open(sys.argv[1]))["bench"]["plusargs"] if p.split()[0] == "+test=" + sys.argv[2]]; print(" ".join(w for w in (runs[0] if runs else "+test=" + sys.argv[2]).split() if not w.startswith("+verilator")))' $(BENCH)/design.json $(1))

$(BUILD)/sim/%.pass: $(BUILD)/sim/inputs.stamp $(BUILD)/sim/files.f
	$(POPPY) sim -f $(BUILD)/sim/files.f $(addprefix -v ,$(SIM_MODELS)) +define+FUNCTIONAL -nospecify --top iqf_tb \
	  --threads 2 --cache $(BUILD)/sim/cache $(call sim_plusargs,$*) +period_ns=$(SIM_PERIOD) > $(BUILD)/sim/$*.log 2>&1 \
	  || { tail -20 $(BUILD)/sim/$*.log; exit 1; }
	tail -1 $(BUILD)/sim/$*.log | grep -qx 'BENCH PASS' || { tail -20 $(BUILD)/sim/$*.log; exit 1; }
	echo "$(POPPY_VERSION) $*: BENCH PASS" > $@

# the register side's reset in capture, a bench of its own beside the locked one
$(BUILD)/sim/capture_reset.pass: $(BUILD)/sim/inputs.stamp $(BUILD)/sim/files.f
	$(POPPY) sim -f $(BUILD)/sim/files.f $(BENCH)/tb/iqf_tb_test_reset.sv $(addprefix -v ,$(SIM_MODELS)) +define+FUNCTIONAL \
	  -nospecify --top iqf_tb_test_reset --threads 2 --cache $(BUILD)/sim/cache +test=capture_reset \
	  +period_ns=$(SIM_PERIOD) > $(BUILD)/sim/capture_reset.log 2>&1 || { tail -20 $(BUILD)/sim/capture_reset.log; exit 1; }
	tail -1 $(BUILD)/sim/capture_reset.log | grep -qx 'BENCH PASS' || { tail -20 $(BUILD)/sim/capture_reset.log; exit 1; }
	echo "$(POPPY_VERSION) capture_reset: BENCH PASS" > $@

# the repair runs, a bench of their own beside the locked one, at the RTL's NUM_CARRIERS and at 12
# from a scratch copy of the RTL
REPAIR_RUNS := sync_loss_commit zero_num_carrier full_ring_bursts reset_answer shift_assertions
REPAIR_PASSES := $(foreach run,$(REPAIR_RUNS),$(BUILD)/sim/repair_$(run).pass $(BUILD)/sim/repair_$(run)_12.pass)
SIM_RTL_12 := $(BUILD)/sim/carriers_12

$(SIM_RTL_12)/files.f: $(BUILD)/sim/files.f
	rm -rf $(SIM_RTL_12)
	mkdir -p $(SIM_RTL_12)
	cp -r rtl $(SIM_RTL_12)/rtl
	sed -i 's/\(NUM_CARRIERS *= *\)[0-9]*/\112/' $(SIM_RTL_12)/rtl/iqf_pkg.sv
	grep -q 'NUM_CARRIERS = 12;' $(SIM_RTL_12)/rtl/iqf_pkg.sv
	sed 's|^rtl/|$(SIM_RTL_12)/rtl/|' $< > $@

# $(call repair_run,NAME,FILES,TEST,CACHE) runs one test of the repair bench into $(BUILD)/sim/repair_NAME.log
define repair_run
	$(POPPY) sim -f $(2) $(BENCH)/tb/iqf_tb_repairs.sv $(addprefix -v ,$(SIM_MODELS)) +define+FUNCTIONAL \
	  -nospecify --top iqf_tb_repairs --threads 2 --cache $(4) +test=$(3) \
	  +period_ns=$(SIM_PERIOD) > $(BUILD)/sim/repair_$(1).log 2>&1 || { tail -20 $(BUILD)/sim/repair_$(1).log; exit 1; }
	tail -1 $(BUILD)/sim/repair_$(1).log | grep -qx 'BENCH PASS' || { tail -20 $(BUILD)/sim/repair_$(1).log; exit 1; }
	echo "$(POPPY_VERSION) repair_$(1): BENCH PASS" > $@
endef

$(REPAIR_RUNS:%=$(BUILD)/sim/repair_%.pass): $(BUILD)/sim/repair_%.pass: $(BUILD)/sim/inputs.stamp $(BUILD)/sim/files.f
	$(call repair_run,$*,$(BUILD)/sim/files.f,$*,$(BUILD)/sim/cache)

$(REPAIR_RUNS:%=$(BUILD)/sim/repair_%_12.pass): $(BUILD)/sim/repair_%_12.pass: $(BUILD)/sim/inputs.stamp $(SIM_RTL_12)/files.f
	$(call repair_run,$*_12,$(SIM_RTL_12)/files.f,$*,$(SIM_RTL_12)/cache)

.PHONY: sim repair-sim
repair-sim: $(REPAIR_PASSES)
	@cat $^

sim: $(foreach run,$(SIM_RUNS) capture_reset,$(BUILD)/sim/$(run).pass) $(REPAIR_PASSES)
	@echo "simulator: $(words $(SIM_RUNS) capture_reset $(REPAIR_PASSES)) runs passed"
