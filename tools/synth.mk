# synthesis (gatesyn) and equivalence (eqcheck)
GATESYN ?= gatesyn
EQCHECK ?= eqcheck

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
LIB_SLOW := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib

# the top's partition is a black box without timing yet; instantiated kit cells are meant
SYNTH_ALLOW_iqf_link := OUT-012
SYNTH_ALLOW_iqf_top := OUT-012,GUESS-236,OUT-016

SYNTH_VERSION := $(shell $(GATESYN) --version 2>&1 | head -1)
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>&1 | head -1)

# gatesyn reads the SDC's helper from /opt/signoff; --no-guess turns an SDC line that fails into an error
define synth_rules
$(BUILD)/$(1)/synth.stamp: FORCE
	$$(call stamp,$(RTL_$(1)) $(wildcard flow/sdc/$(1)_*.sdc) flow/sdc/common.sdc tools/synth.tcl /opt/signoff/sdc.tcl,$(SYNTH_VERSION) $(SYNTH_ALLOW_$(1)) $(THREADS) $(RESETS_$(1)) $(BLACKBOX_$(1)) $(LIB_SLOW))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	rm -rf $(BUILD)/$(1)/stages
	$(GATESYN) --no-guess --allow $(SYNTH_ALLOW_$(1)) --run-record $(BUILD)/$(1)/synth.run.json tools/synth.tcl $(1) $(BUILD)/$(1) $(SDC_$(1)) $(THREADS) "$(RESETS_$(1))" "$(BLACKBOX_$(1))" $(RTL_$(1)) > $(BUILD)/$(1)/synth.log 2>&1 || { grep -E 'ERROR|Warning' $(BUILD)/$(1)/synth.log | head -40; exit 1; }
	grep -E 'FLOW-040|FLOW-046' $(BUILD)/$(1)/synth.log

# reference for the proofs: the RTL as read, nothing optimised
$(BUILD)/$(1)/reference.v: $(BUILD)/$(1)/synth.stamp
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(LIB_SLOW)) $(addprefix --blackbox ,$(BLACKBOX_$(1))) --findings $$@.found -o $$@ $(RTL_$(1)) > $$@.log 2>&1 || { cat $$@.log; exit 1; }

# synthesized netlist against the RTL
$(BUILD)/$(1)/eqcheck_synth.stamp: $(BUILD)/$(1)/synth.v $(BUILD)/$(1)/reference.v FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) tools/eqcheck_job.py,$(EQCHECK_VERSION) $(CLOCKS_$(1)))

$(BUILD)/$(1)/eqcheck_synth.pass: $(BUILD)/$(1)/eqcheck_synth.stamp
	$(PYTHON) tools/eqcheck_job.py --dir $(BUILD)/$(1)/eqcheck_synth --top $(1) --reference $(BUILD)/$(1)/reference.v \
	  --netlist $(BUILD)/$(1)/synth.v --hints $(BUILD)/$(1)/stages $(addprefix --liberty ,$(LIB_SLOW)) $(addprefix --clock ,$(CLOCKS_$(1)))
	cd $(BUILD)/$(1)/eqcheck_synth && cd "$$$$(pwd -P)" && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	{ grep -h 'Verdict' $(BUILD)/$(1)/eqcheck_synth/run.log | tail -1; sed 's/^/RTL value left open: /' $(BUILD)/$(1)/eqcheck_synth/open_values.txt; } > $$@
	cat $$@
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# placed partition against the RTL, in functional mode: scan_en held at 0 and the chains' outputs left out
PLACED_NETLIST_iqf_link ?= $(BUILD)/iqf_link/place.v

$(BUILD)/iqf_link/reference_scan.v: $(BUILD)/iqf_link/synth.stamp
	$(GATESYN) ref --top iqf_link $(addprefix --lib ,$(LIB_SLOW)) --remove-port scan_out --findings $@.found -o $@ $(RTL_iqf_link) > $@.log 2>&1 || { cat $@.log; exit 1; }

$(BUILD)/iqf_link/eqcheck_placed.stamp: $(PLACED_NETLIST_iqf_link) $(BUILD)/iqf_link/reference_scan.v FORCE
	$(call stamp,$(filter-out FORCE,$^) tools/eqcheck_job.py,$(EQCHECK_VERSION) $(CLOCKS_iqf_link))

$(BUILD)/iqf_link/eqcheck_placed.pass: $(BUILD)/iqf_link/eqcheck_placed.stamp
	$(PYTHON) tools/eqcheck_job.py --dir $(BUILD)/iqf_link/eqcheck_placed --top iqf_link --reference $(BUILD)/iqf_link/reference_scan.v \
	  --netlist $(PLACED_NETLIST_iqf_link) --drop-port scan_out --constant scan_en=0 --hints $(BUILD)/iqf_link/stages \
	  $(addprefix --liberty ,$(LIB_SLOW)) $(addprefix --clock ,$(CLOCKS_iqf_link))
	cd $(BUILD)/iqf_link/eqcheck_placed && cd "$$(pwd -P)" && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	{ grep -h 'Verdict' $(BUILD)/iqf_link/eqcheck_placed/run.log | tail -1; sed 's/^/RTL value left open: /' $(BUILD)/iqf_link/eqcheck_placed/open_values.txt; } > $@
	cat $@

.PHONY: equiv equiv-synth equiv-placed
equiv-synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/eqcheck_synth.pass)
equiv-placed: $(BUILD)/iqf_link/eqcheck_placed.pass
equiv: equiv-synth equiv-placed

# cell counts over NUM_CARRIERS, each from a scratch copy of the RTL
SWEEP_CARRIERS := 6 7 8 9 10 11 12

$(BUILD)/sweep/%/counts.txt: $(BUILD)/iqf_link/synth.stamp $(BUILD)/iqf_top/synth.stamp
	rm -rf $(BUILD)/sweep/$*
	mkdir -p $(BUILD)/sweep/$*/iqf_link $(BUILD)/sweep/$*/iqf_top
	cp -r rtl $(BUILD)/sweep/$*/rtl
	sed -i 's/\(NUM_CARRIERS *= *\)[0-9]*/\1$*/' $(BUILD)/sweep/$*/rtl/iqf_pkg.sv
	grep -q 'NUM_CARRIERS = $*;' $(BUILD)/sweep/$*/rtl/iqf_pkg.sv
	$(foreach level,$(LEVELS),$(GATESYN) --no-guess --allow $(SYNTH_ALLOW_$(level)) tools/synth.tcl $(level) $(BUILD)/sweep/$*/$(level) \
	  $(SDC_$(level)) $(THREADS) "$(RESETS_$(level))" "$(BLACKBOX_$(level))" $(addprefix $(BUILD)/sweep/$*/,$(RTL_$(level))) \
	  > $(BUILD)/sweep/$*/$(level)/synth.log 2>&1 || { tail -20 $(BUILD)/sweep/$*/$(level)/synth.log; exit 1; };)
	{ for level in $(LEVELS); do printf '%s %s ' $$level "$$(awk '$$1 == "cells" {print $$2}' $(BUILD)/sweep/$*/$$level/synth_results.txt)"; \
	  printf '%s ' "$$(awk '$$1 == "registers" {print $$2}' $(BUILD)/sweep/$*/$$level/synth_results.txt)"; \
	  grep -o 'met with [-0-9.]* ns\|missed by [-0-9.]* ns\|short by [-0-9.]* ns' $(BUILD)/sweep/$*/$$level/synth.log | head -1; done; } > $@

.PHONY: sweep
sweep: $(foreach count,$(SWEEP_CARRIERS),$(BUILD)/sweep/$(count)/counts.txt)
	@for count in $(SWEEP_CARRIERS); do echo "NUM_CARRIERS=$$count"; cat $(BUILD)/sweep/$$count/counts.txt; done
