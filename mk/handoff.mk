# hand-off of both levels, from the layouts and the runs that were signed off
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_PYTHON ?= $(PYTHON)
HANDOFF_RUNS ?= $(SIGNOFF_OUT)
HANDOFF_MODES := func capture shift
HANDOFF_RC_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_IR_MODES := func shift
HANDOFF_IR_NETS := VDD VSS
HANDOFF_CHAIN_ORDER_iqf_link ?= $(BUILD)/iqf_link/chain_order.txt
HANDOFF_CHAIN_ORDER_iqf_top ?= $(BUILD)/iqf_top/chain_order.txt

# each level's layout, its sign-off run and its drop maps
HANDOFF_LAYOUT_iqf_link ?= $(BUILD)/iqf_link
HANDOFF_LAYOUT_iqf_top ?= $(BUILD)/iqf_top
HANDOFF_RUN_iqf_link ?= $(HANDOFF_RUNS)/iqf_link
HANDOFF_RUN_iqf_top ?= $(HANDOFF_RUNS)/iqf_top
HANDOFF_IR_DIR_iqf_link ?= $(IR_MAP_DIR)
HANDOFF_IR_DIR_iqf_top ?= $(IR_MAP_DIR)
HANDOFF_IR_RUN_iqf_link_func ?= $(IR_MAP_RUNS)/iqf_link
HANDOFF_IR_RUN_iqf_link_shift ?= $(IR_MAP_RUNS)/iqf_link_shift
HANDOFF_IR_RUN_iqf_top_func ?= $(IR_MAP_RUNS)/iqf_top
HANDOFF_IR_RUN_iqf_top_shift ?= $(IR_MAP_RUNS)/iqf_top_shift

handoff_files = $(1).odb $(1).gds $(1).lef $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib) $(1).v $(1)_pg.v \
  $(foreach corner,$(HANDOFF_RC_CORNERS),$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_RC_CORNERS),$(1)_$(mode)_$(corner).sdc)) \
  $(1)_chain_order.txt $(foreach mode,$(HANDOFF_IR_MODES),$(foreach net,$(HANDOFF_IR_NETS),ir_$(1)_$(mode)_$(net).png))

.PHONY: handoff handoff-negative

# The layouts, runs and maps are read as they stand and never rebuilt from here: each is known to
# make by a stamp of its contents alone. A step that is redone first removes the manifest, so that a
# folder whose rebuild failed has none.
define handoff_level
$(HANDOFF_WORK)/$(1)/signed_off.stamp: FORCE
	$$(call stamp,$(addprefix $(HANDOFF_LAYOUT_$(1))/,final.odb final.def final.gds) $(HANDOFF_RUN_$(1))/report.json,signed off)

$(HANDOFF_WORK)/$(1)/signed_off.pass: $(HANDOFF_WORK)/$(1)/signed_off.stamp scripts/handoff.py
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)/sources
	@rm -f $(HANDOFF)/$(1)/MANIFEST.txt
	$(HANDOFF_PYTHON) scripts/handoff.py signed-off --level $(1) --layout $(HANDOFF_LAYOUT_$(1)) --run $(HANDOFF_RUN_$(1)) \
	  --corners $(HANDOFF_RC_CORNERS) --modes $(HANDOFF_MODES) --out $(HANDOFF)/$(1) \
	  --sources $(HANDOFF_WORK)/$(1)/sources/signed_off.txt > $$@

# drop maps of the func and shift runs, not older than the voltage files they were drawn from
$(HANDOFF_WORK)/$(1)/ir_maps.stamp: FORCE
	$$(call stamp,$(foreach mode,$(HANDOFF_IR_MODES),$(foreach net,$(HANDOFF_IR_NETS),$(HANDOFF_IR_DIR_$(1))/ir_$(1)_$(mode)_$(net).png \
	  $(HANDOFF_IR_RUN_$(1)_$(mode))/ir/$(net).voltage.csv)),ir maps)

$(HANDOFF_WORK)/$(1)/ir_maps.pass: $(HANDOFF_WORK)/$(1)/ir_maps.stamp scripts/handoff.py
	@mkdir -p $(HANDOFF_WORK)/$(1)/sources
	@rm -f $(HANDOFF)/$(1)/MANIFEST.txt
	$(foreach mode,$(HANDOFF_IR_MODES),$(foreach net,$(HANDOFF_IR_NETS),\
	  $(HANDOFF_PYTHON) scripts/handoff.py copy $(HANDOFF_IR_DIR_$(1))/ir_$(1)_$(mode)_$(net).png --to $(HANDOFF)/$(1)/ir_$(1)_$(mode)_$(net).png \
	    --not-older-than $(HANDOFF_IR_RUN_$(1)_$(mode))/ir/$(net).voltage.csv \
	    --source "$(HANDOFF_IR_DIR_$(1))/ir_$(1)_$(mode)_$(net).png, drawn by scripts/ir_map.py from $(HANDOFF_IR_RUN_$(1)_$(mode))/ir" \
	    --sources $(HANDOFF_WORK)/$(1)/sources/ir_$(mode)_$(net).txt &&)) \
	touch $$@

# scan chains in shift order, made by their own rule
$(HANDOFF)/$(1)/$(1)_chain_order.txt: $(HANDOFF_CHAIN_ORDER_$(1)) scripts/handoff.py
	@mkdir -p $(HANDOFF_WORK)/$(1)/sources
	@rm -f $(HANDOFF)/$(1)/MANIFEST.txt
	$(HANDOFF_PYTHON) scripts/handoff.py copy $$< --to $$@ --source "$$<, chains of the final netlist in shift order" \
	  --sources $(HANDOFF_WORK)/$(1)/sources/chain_order.txt

# every expected file, not empty, with its size, hash and source
$(HANDOFF)/$(1)/MANIFEST.txt: $(HANDOFF_WORK)/$(1)/signed_off.pass $(HANDOFF_WORK)/$(1)/ir_maps.pass \
  $(HANDOFF)/$(1)/$(1)_chain_order.txt $(HANDOFF)/$(1)/$(1).v $(HANDOFF_VIEWS_$(1)) scripts/handoff.py
	$(HANDOFF_PYTHON) scripts/handoff.py manifest --dir $(HANDOFF)/$(1) --sources $(HANDOFF_WORK)/$(1)/sources \
	  --expect $(call handoff_files,$(1))
endef

# The partition's LEF and timing views are its routed views, the very files that the top was laid out
# and signed off against, and were made from the signed-off database.
HANDOFF_VIEWS_iqf_link := $(HANDOFF_WORK)/iqf_link/views.pass
HANDOFF_VIEWS_iqf_top := $(HANDOFF)/iqf_top/iqf_top.lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/iqf_top/iqf_top_$(corner).lib)
HANDOFF_ROUTED := $(BUILD)/iqf_link/routed

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

$(HANDOFF_WORK)/iqf_link/views.stamp: FORCE
	$(call stamp,$(BUILD)/iqf_link/final.odb $(PARTITION_RC_FILES) $(HANDOFF_ROUTED)/iqf_link.lef \
	  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_ROUTED)/iqf_link_$(corner).lib $(HANDOFF_ROUTED)/views_$(corner).stamp) \
	  $(HANDOFF_RUN_iqf_top)/report.json,routed views)

$(HANDOFF_WORK)/iqf_link/views.pass: $(HANDOFF_WORK)/iqf_link/views.stamp scripts/handoff.py
	@mkdir -p $(HANDOFF)/iqf_link $(HANDOFF_WORK)/iqf_link/sources
	@rm -f $(HANDOFF)/iqf_link/MANIFEST.txt
	$(HANDOFF_PYTHON) scripts/handoff.py views --level iqf_link --layout $(BUILD)/iqf_link --routed $(HANDOFF_ROUTED) \
	  --view-corners $(VIEW_CORNERS) --top-run $(HANDOFF_RUN_iqf_top) --out $(HANDOFF)/iqf_link \
	  --sources $(HANDOFF_WORK)/iqf_link/sources/views.txt > $@

handoff: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/MANIFEST.txt)
	@for level in $(LEVELS); do echo "$$level: $$(($$(wc -l < $(HANDOFF)/$$level/MANIFEST.txt) - 1)) files in $(HANDOFF)/$$level"; done

# figures of the top's pins for the integration notes, from the handed-off slow view and abstract
.PHONY: pin-figures
pin-figures: $(HANDOFF)/iqf_top/MANIFEST.txt scripts/pin_figures.py
	$(PYTHON) scripts/pin_figures.py --lib $(HANDOFF)/iqf_top/iqf_top_slow.lib --lef $(HANDOFF)/iqf_top/iqf_top.lef \
	  --clocks $(CLOCKS_iqf_top) > $(HANDOFF)/pin_figures.txt
	cat $(HANDOFF)/pin_figures.txt

# each bad input must fail the hand-off with its own message: $(call handoff_negative,NAME,COMMAND,MESSAGE)
HANDOFF_NEGATIVE := $(HANDOFF_WORK)/negative

define handoff_negative
	@if $(HANDOFF_PYTHON) scripts/handoff.py $(2) > $(HANDOFF_NEGATIVE)/$(1).log 2>&1; then \
	  echo "handoff-negative: $(1) passed the hand-off"; exit 1; fi
	@grep -E -q '$(3)' $(HANDOFF_NEGATIVE)/$(1).log \
	  || { echo "handoff-negative: $(1) failed without its message"; tail -5 $(HANDOFF_NEGATIVE)/$(1).log; exit 1; }
	@echo "$(1): $$(grep -E -m1 '$(3)' $(HANDOFF_NEGATIVE)/$(1).log)" | tee -a $@.new
endef

handoff_signed_off_case = signed-off --level iqf_link --layout $(BUILD)/iqf_link --run $(HANDOFF_NEGATIVE)/$(1) \
  --corners $(HANDOFF_RC_CORNERS) --modes $(HANDOFF_MODES) --out $(HANDOFF_NEGATIVE)/$(1)/out \
  --sources $(HANDOFF_NEGATIVE)/$(1)/sources.txt

$(HANDOFF_NEGATIVE)/negative.pass: $(HANDOFF)/iqf_link/MANIFEST.txt scripts/handoff.py tests/cases/handoff_faults.py
	@mkdir -p $(HANDOFF_NEGATIVE)
	@rm -f $@.new
	$(foreach fault,changed_def changed_sdc missing_spef stale_spef,\
	  $(PYTHON) tests/cases/handoff_faults.py $(fault) iqf_link $(HANDOFF_RUN_iqf_link) $(HANDOFF_NEGATIVE)/$(fault) &&) true
	$(call handoff_negative,changed_def,$(call handoff_signed_off_case,changed_def),final.def differs from the DEF that .* signed off)
	$(call handoff_negative,changed_sdc,$(call handoff_signed_off_case,changed_sdc),iqf_link_func.sdc has changed since)
	$(call handoff_negative,missing_spef,$(call handoff_signed_off_case,missing_spef),typ_1p20V_25C.spef is missing)
	$(call handoff_negative,stale_spef,$(call handoff_signed_off_case,stale_spef),spef is older than .*final.def.* no hash of the DEF)
	$(PYTHON) tests/cases/handoff_faults.py other_database $(HANDOFF_ROUTED) $(HANDOFF_NEGATIVE)/other_database
	$(call handoff_negative,other_database,views --level iqf_link --layout $(BUILD)/iqf_link \
	  --routed $(HANDOFF_NEGATIVE)/other_database --view-corners $(VIEW_CORNERS) --top-run $(HANDOFF_RUN_iqf_top) \
	  --out $(HANDOFF_NEGATIVE)/other_database_out --sources $(HANDOFF_NEGATIVE)/other_database.txt,was not made from the current .*final.odb)
	$(PYTHON) tests/cases/handoff_faults.py empty_file $(HANDOFF)/iqf_link $(HANDOFF_NEGATIVE)/empty_file iqf_link_pg.v
	$(call handoff_negative,empty_file,manifest --dir $(HANDOFF_NEGATIVE)/empty_file --sources $(HANDOFF_WORK)/iqf_link/sources \
	  --expect $(call handoff_files,iqf_link),hand-off file .*iqf_link_pg.v is empty)
	@rm -rf $(addprefix $(HANDOFF_NEGATIVE)/,changed_def changed_sdc missing_spef stale_spef other_database other_database_out empty_file)
	mv $@.new $@

handoff-negative: $(HANDOFF_NEGATIVE)/negative.pass
	@cat $<

# The top's view against flat timing of the same paths at the slow corner, both under the boundary of
# scripts/port_arcs.tcl; the flat side reads the sign-off extraction of each level.
PORT_ARCS := $(HANDOFF_WORK)/port_arcs
PORT_ARCS_INPUTS := bb_tx0_tdata[0] reg_wdata[0] link0_rx_data[0]
PORT_ARCS_OUTPUTS := link0_tx_data[0] reg_rdata[0] bb_rx0_tdata[0]
PORT_ARCS_FLAT_TOP ?= $(FLAT)/iqf_top
port_arcs_run = ARCS_VIEW=$(1) ARCS_CORNER=slow ARCS_INPUTS="$(PORT_ARCS_INPUTS)" ARCS_OUTPUTS="$(PORT_ARCS_OUTPUTS)" \
  ARCS_THREADS=$(THREADS) ARCS_OUT=$(PORT_ARCS) $(2) timeout $(FLAT_TIMEOUT) $(FLAT_STA) -no_splash -exit scripts/port_arcs.tcl \
  > $(PORT_ARCS)/$(1).log 2>&1 || { tail -20 $(PORT_ARCS)/$(1).log; exit 1; }

$(PORT_ARCS)/slow.txt: $(HANDOFF)/iqf_top/iqf_top_slow.lib $(HANDOFF)/iqf_top/iqf_top.v $(PORT_ARCS_FLAT_TOP).extract \
  $(FLAT)/iqf_link.extract scripts/port_arcs.tcl scripts/port_arcs.awk
	@mkdir -p $(PORT_ARCS)
	$(call port_arcs_run,model,ARCS_LIBERTY=$< ARCS_TOP_NETLIST=$(HANDOFF)/iqf_top/iqf_top.v)
	$(call port_arcs_run,flat,ARCS_TOP_NETLIST=$(PORT_ARCS_FLAT_TOP)/layout/final.v ARCS_LINK_NETLIST=$(FLAT)/iqf_link/layout/final.v \
	  ARCS_TOP_RC=$(PORT_ARCS_FLAT_TOP)/parasitics ARCS_LINK_RC=$(FLAT)/iqf_link/parasitics)
	cat $(PORT_ARCS)/model.log $(PORT_ARCS)/flat.log | awk -f scripts/port_arcs.awk -v expected=$(words $(PORT_ARCS_INPUTS) $(PORT_ARCS_OUTPUTS)) > $@

.PHONY: port-arcs
port-arcs: $(PORT_ARCS)/slow.txt
	@cat $<
