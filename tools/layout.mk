# place and route (laypnr) of both levels, pictures and floorplan checks (openroad)
LAYPNR ?= laypnr
OPENROAD ?= openroad
LAYPNR_VERSION := $(shell $(LAYPNR) --version 2>&1 | head -1)

LAYOUT_STAGES_iqf_link := floorplan scan_swap grid global_place scan_stitch place
LAYOUT_STAGES_iqf_top := floorplan scan_swap grid global_place scan_stitch place
LAYOUT_COMMON := flow/common/kit.tcl flow/common/scan.tcl flow/sdc/common.sdc /opt/signoff/sdc.tcl
VIEW_CORNERS := slow typ fast
PARTITION_VIEWS := $(BUILD)/iqf_link/iqf_link.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/iqf_link/iqf_link_$(corner).lib)

# the top is placed against the partition's slow view, and its procedures of regions and trees count in
# every stage of it
LAYOUT_INPUTS_iqf_link := $(SYNTH_NETLIST_iqf_link)
LAYOUT_INPUTS_iqf_top := $(SYNTH_NETLIST_iqf_top) $(BUILD)/iqf_link/iqf_link.lef $(BUILD)/iqf_link/iqf_link_slow.lib
LAYOUT_SOURCES_iqf_top := flow/iqf_top/regions.tcl flow/iqf_top/trees.tcl

layout_env = LAYOUT_BUILD=$(BUILD)/$(1) LAYOUT_NETLIST=$(SYNTH_NETLIST_$(1)) LAYOUT_SDC=$(LAYOUT_SDC_$(1)) \
  LAYOUT_PARTITION=$(BUILD)/iqf_link

# each stage runs under --no-guess, which stops at anything dropped or guessed, and its log's last line must
# say pass; setup is left to the timing report, since the clocks are still ideal
LAYOUT_COMMON += tools/layout_stage.tcl
LAYOUT_CHECKS_grid := power_grid
LAYOUT_CHECKS_place := placement power_grid clocked timed

# a partition output that is constant has no arc in the partition's timing view
LAYPNR_ALLOW_iqf_top := STA-9716

define layout_stage
$(BUILD)/$(1)/$(2).stamp: $(3) FORCE
	$$(call stamp,$(3) flow/$(1)/$(2).tcl flow/$(1)/settings.tcl $(LAYOUT_SOURCES_$(1)) $(LAYOUT_COMMON) $(wildcard flow/sdc/$(1)_*.sdc),$(LAYPNR_VERSION) $(LAYOUT_SDC_$(1)) $(LAYOUT_CHECKS_$(2)) $(LAYPNR_ALLOW_$(1)))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	$(call layout_env,$(1)) LAYOUT_STAGE=flow/$(1)/$(2).tcl LAYOUT_CHECKS="$(LAYOUT_CHECKS_$(2))" \
	  $(LAYPNR) --no-guess $(addprefix --allow ,$(LAYPNR_ALLOW_$(1))) -exit tools/layout_stage.tcl > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }
	tail -1 $(BUILD)/$(1)/$(2).log | grep -q 'The run ends: pass' || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }
	touch $$@
endef

# each stage reads the database of the one before
PREVIOUS_scan_swap := floorplan
PREVIOUS_grid := scan_swap
PREVIOUS_global_place := grid
PREVIOUS_scan_stitch := global_place
PREVIOUS_place := scan_stitch

define layout_level
$(eval $(call layout_stage,$(1),floorplan,$(LAYOUT_INPUTS_$(1))))
$(foreach stage,$(filter-out floorplan,$(LAYOUT_STAGES_$(1))),\
  $(eval $(call layout_stage,$(1),$(stage),$(BUILD)/$(1)/$(PREVIOUS_$(stage)).odb)))
$(BUILD)/$(1)/place.def $(BUILD)/$(1)/place.v $(BUILD)/$(1)/place.timing.rpt: $(BUILD)/$(1)/place.odb ;
endef
$(foreach level,$(LEVELS),$(eval $(call layout_level,$(level))))

# the partition's LEF and timing views, each corner in a session of its own; the slow one writes the LEF
define partition_view
$(BUILD)/iqf_link/views_$(1).stamp: $(BUILD)/iqf_link/place.odb FORCE
	$$(call stamp,$(BUILD)/iqf_link/place.odb flow/iqf_link/views.tcl flow/iqf_link/settings.tcl $(LAYOUT_COMMON) $(wildcard flow/sdc/iqf_link_*.sdc),$(LAYPNR_VERSION) $(LAYOUT_SDC_iqf_link) $(1))

$(BUILD)/iqf_link/iqf_link_$(1).lib: $(BUILD)/iqf_link/views_$(1).stamp
	$(call layout_env,iqf_link) LAYOUT_STAGE=flow/iqf_link/views.tcl LAYOUT_CORNER=$(1) LAYOUT_CHECKS= \
	  $(LAYPNR) --no-guess -exit tools/layout_stage.tcl > $(BUILD)/iqf_link/views_$(1).log 2>&1 \
	  || { tail -30 $(BUILD)/iqf_link/views_$(1).log; exit 1; }
	tail -1 $(BUILD)/iqf_link/views_$(1).log | grep -q 'The run ends: pass' || { tail -30 $(BUILD)/iqf_link/views_$(1).log; exit 1; }
	touch $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call partition_view,$(corner))))
$(BUILD)/iqf_link/iqf_link.lef: $(BUILD)/iqf_link/iqf_link_slow.lib ;

.PHONY: place place-iqf_link place-iqf_top pictures check check-iqf_link check-iqf_top check-negative
place-iqf_link: $(BUILD)/iqf_link/place.def $(PARTITION_VIEWS)
place-iqf_top: $(BUILD)/iqf_top/place.def
place: place-iqf_link place-iqf_top

# placed pictures for the documents
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
PICTURE_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
  $(KIT_REF)/sg13g2_sram/lef/$(SRAM).lef $(BUILD)/iqf_link/iqf_link.lef

# widths that keep each file under 300 kB; the top's cells are too small to draw, its Metal1 shows them
PICTURE_WIDTH_iqf_link := 460
PICTURE_WIDTH_iqf_top := 420
PICTURE_HIDE_iqf_link := Metal1 Metal2 Metal3 Metal4 Metal5
PICTURE_HIDE_iqf_top := Metal2 Metal3 Metal4 Metal5

doc/img/%_placed.png: $(BUILD)/%/place.def scripts/picture.tcl
	@mkdir -p $(@D)
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH_$*) \
	  PICTURE_HIDE="$(PICTURE_HIDE_$*)" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init scripts/picture.tcl > $(BUILD)/$*/picture.log 2>&1 || { tail -20 $(BUILD)/$*/picture.log; exit 1; }

pictures: doc/img/iqf_link_placed.png doc/img/iqf_top_placed.png

# floorplan and scan targets held on the placed layouts
check_floorplan = CHECK_LEVEL=$(1) CHECK_DEF=$(2) $(call layout_env,$(1)) \
  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(3) 2>&1

$(BUILD)/%/check.pass: $(BUILD)/%/place.def scripts/check_floorplan.tcl FORCE
	$(call check_floorplan,$*,$<,$(BUILD)/$*/check.log) || { grep -E '^(FAIL|Error)' $(BUILD)/$*/check.log; exit 1; }
	grep -q '^check_floorplan: $* passed' $(BUILD)/$*/check.log || { tail -20 $(BUILD)/$*/check.log; exit 1; }
	grep -E '^(pass|note)' $(BUILD)/$*/check.log > $@

check-iqf_link: $(BUILD)/iqf_link/check.pass
check-iqf_top: $(BUILD)/iqf_top/check.pass
check: check-iqf_link check-iqf_top

# each fault must fail the check with its own message
FAULTS_iqf_link := flipped_sram:u_tx_bank0.*pins.facing.north moved_pin:pins.off.their.side broken_chain:^FAIL:.chain
FAULTS_iqf_top := stray_link_port:ports.off.their.edge stray_table:off.their.partition.s.span \
  stray_timer:from.the.middle

check-negative-%: $(BUILD)/%/place.def scripts/check_floorplan.tcl tests/cases/floorplan_faults.py
	@mkdir -p $(BUILD)/faults
	@for entry in $(FAULTS_$*); do \
	  fault=$${entry%%:*}; message=$${entry#*:}; \
	  $(PYTHON) tests/cases/floorplan_faults.py $$fault $< $(BUILD)/faults/$$fault.def || exit 1; \
	  if $(call check_floorplan,$*,$(BUILD)/faults/$$fault.def,$(BUILD)/faults/$$fault.log); then \
	    echo "check-negative: $$fault passed the check"; exit 1; \
	  fi; \
	  grep -q "check_floorplan: [0-9]* failures" $(BUILD)/faults/$$fault.log && grep -E -q "$$message" $(BUILD)/faults/$$fault.log \
	    || { echo "check-negative: $$fault failed without its message"; tail -5 $(BUILD)/faults/$$fault.log; exit 1; }; \
	  echo "check-negative: $$fault: $$(grep -E -m1 "$$message" $(BUILD)/faults/$$fault.log)"; \
	done

check-negative: check-negative-iqf_link check-negative-iqf_top

include tools/backend.mk
