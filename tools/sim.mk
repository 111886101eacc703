# the testbench in poppy, every run of design.json's bench, with the kit's cell and SRAM models
POPPY ?= poppy
POPPY_VERSION := $(shell $(POPPY) --version 2>&1 | head -1)
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
SIM_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(p.split()[0].replace("+test=", "") for p in json.load(open("design.json"))["bench"]["plusargs"]))')
SIM_FILES := $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

$(BUILD)/sim/inputs.stamp: FORCE
	$(call stamp,$(SIM_FILES) design.json $(SIM_MODELS),$(POPPY_VERSION))

$(BUILD)/sim/files.f: $(BUILD)/sim/inputs.stamp
	printf '%s\n' $(SIM_FILES) > $@

# each run with the plusargs that design.json gives it; random starts are Verilator's and stay out
$(BUILD)/sim/%.pass: $(BUILD)/sim/inputs.stamp $(BUILD)/sim/files.f
	args="$$($(PYTHON) -c 'import json, sys; print(" ".join(w for p in json.load(open("design.json"))["bench"]["plusargs"] if p.split()[0] == "+test=" + sys.argv[1] for w in p.split() if not w.startswith("+verilator")))' $*)"; \
	$(POPPY) sim -f $(BUILD)/sim/files.f $(addprefix -v ,$(SIM_MODELS)) +define+FUNCTIONAL -nospecify --top iqf_tb \
	  --threads 2 --cache $(BUILD)/sim/cache $$args +period_ns=$(SIM_PERIOD) > $(BUILD)/sim/$*.log 2>&1 \
	  || { tail -20 $(BUILD)/sim/$*.log; exit 1; }
	tail -1 $(BUILD)/sim/$*.log | grep -qx 'BENCH PASS' || { tail -20 $(BUILD)/sim/$*.log; exit 1; }
	echo "$(POPPY_VERSION) $*: BENCH PASS" > $@

.PHONY: sim
sim: $(foreach run,$(SIM_RUNS),$(BUILD)/sim/$(run).pass)
	@echo "simulator: $(words $(SIM_RUNS)) runs passed"
