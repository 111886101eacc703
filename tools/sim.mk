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

.PHONY: sim
sim: $(foreach run,$(SIM_RUNS) capture_reset,$(BUILD)/sim/$(run).pass)
	@echo "simulator: $(words $(SIM_RUNS) capture_reset) runs passed"
