# clock tree, routing and finish of the partition and the top (laypnr), their GDS (klayout) and the
# partition's routed views
KLAYOUT ?= klayout
BACKEND_BUILD ?= $(BUILD)/iqf_link
BACKEND_STAGES := cts global_route detail_route eco finish
BACKEND_COMMON := flow/iqf_link/settings.tcl flow/iqf_link/settings_backend.tcl $(LAYOUT_COMMON)
backend_env = LAYOUT_BUILD=$(BACKEND_BUILD) LAYOUT_NETLIST=$(SYNTH_NETLIST_iqf_link) LAYOUT_SDC=$(LAYOUT_SDC_iqf_link)

# The run record's closing checks time the first corner alone (STA-1556); each stage reports both corners
# itself. DRT-9890 lists the LEF's preferred enclosures, density and current rules, which the router does not
# model and the decks and sign-off judge.
BACKEND_ALLOW := STA-1556 DRT-9890

BACKEND_CHECKS_cts := placement power_grid clocked timed setup hold limits
BACKEND_CHECKS_global_route := placement power_grid clocked timed setup hold limits
BACKEND_CHECKS_detail_route := placement power_grid routed route_violations antennas
BACKEND_CHECKS_eco := placement power_grid routed route_violations antennas clocked timed setup hold limits
BACKEND_CHECKS_finish := placement power_grid routed route_violations antennas clocked timed setup hold limits

BACKEND_PREVIOUS_cts := place
BACKEND_PREVIOUS_global_route := cts
BACKEND_PREVIOUS_detail_route := global_route
BACKEND_PREVIOUS_eco := detail_route
BACKEND_PREVIOUS_finish := eco

# the finish stage saves final.odb, final.def, final.v and final.spef
BACKEND_OUTPUT_cts := cts.odb
BACKEND_OUTPUT_global_route := global_route.odb
BACKEND_OUTPUT_detail_route := detail_route.odb
BACKEND_OUTPUT_eco := eco.odb
BACKEND_OUTPUT_finish := final.odb

define backend_stage
$(BACKEND_BUILD)/$(1).stamp: $(BACKEND_BUILD)/$(BACKEND_PREVIOUS_$(1)).odb FORCE
	$$(call stamp,$(BACKEND_BUILD)/$(BACKEND_PREVIOUS_$(1)).odb flow/iqf_link/$(1).tcl $(BACKEND_COMMON) $(wildcard flow/sdc/iqf_link_*.sdc),$(LAYPNR_VERSION) $(LAYOUT_SDC_iqf_link) $(BACKEND_CHECKS_$(1)) $(BACKEND_ALLOW))

$(BACKEND_BUILD)/$(BACKEND_OUTPUT_$(1)): $(BACKEND_BUILD)/$(1).stamp
	$(backend_env) LAYOUT_STAGE=flow/iqf_link/$(1).tcl LAYOUT_CHECKS="$(BACKEND_CHECKS_$(1))" \
	  $(LAYPNR) --no-guess $(addprefix --allow ,$(BACKEND_ALLOW)) -exit tools/layout_stage.tcl > $(BACKEND_BUILD)/$(1).log 2>&1 \
	  || { tail -30 $(BACKEND_BUILD)/$(1).log; exit 1; }
	tail -1 $(BACKEND_BUILD)/$(1).log | grep -q 'The run ends: pass' || { tail -30 $(BACKEND_BUILD)/$(1).log; exit 1; }
	touch $$@
endef
$(foreach stage,$(BACKEND_STAGES),$(eval $(call backend_stage,$(stage))))
$(BACKEND_BUILD)/final.def $(BACKEND_BUILD)/final.v $(BACKEND_BUILD)/final.spef: $(BACKEND_BUILD)/final.odb ;

# GDS: the cells' own layouts under the routed DEF, through a copy of the platform's technology whose
# LEF paths are absolute
GDS_TECH := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp
GDS_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(KIT_REF)/sg13g2_sram/lef/$(SRAM).lef
GDS_CELLS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_sram/gds/$(SRAM).gds

$(BACKEND_BUILD)/final.gds: $(BACKEND_BUILD)/final.def scripts/merge_gds.py $(GDS_TECH) $(GDS_LEFS) $(GDS_CELLS)
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd layout_def=$< -rd gds_out=$@ \
	  -rd technology_file=$(word 1,$(GDS_TECH)) -rd layer_file=$(word 2,$(GDS_TECH)) \
	  -rd lef_files="$(GDS_LEFS)" -rd cell_files="$(GDS_CELLS)" > $(BACKEND_BUILD)/gds.log 2>&1 \
	  || { tail -20 $(BACKEND_BUILD)/gds.log; rm -f $@; exit 1; }
	grep -q '^merge_gds: iqf_link' $(BACKEND_BUILD)/gds.log || { tail -20 $(BACKEND_BUILD)/gds.log; rm -f $@; exit 1; }

# the routed partition's timing views, each corner in a session of its own from the sign-off extraction
# (mk/partition_extract.mk, included first); the slow one writes the LEF
ROUTED_VIEWS := $(BACKEND_BUILD)/routed/iqf_link.lef $(foreach corner,$(VIEW_CORNERS),$(BACKEND_BUILD)/routed/iqf_link_$(corner).lib)

define routed_view
$(BACKEND_BUILD)/routed/views_$(1).stamp: $(BACKEND_BUILD)/final.odb $(PARTITION_RC_FILES) FORCE
	$$(call stamp,$(BACKEND_BUILD)/final.odb $(PARTITION_RC_FILES) flow/iqf_link/views_routed.tcl $(BACKEND_COMMON) $(wildcard flow/sdc/iqf_link_*.sdc),$(LAYPNR_VERSION) $(LAYOUT_SDC_iqf_link) $(1))

$(BACKEND_BUILD)/routed/iqf_link_$(1).lib: $(BACKEND_BUILD)/routed/views_$(1).stamp
	$(backend_env) LAYOUT_STAGE=flow/iqf_link/views_routed.tcl LAYOUT_CORNER=$(1) LAYOUT_CHECKS= \
	  $(LAYPNR) --no-guess -exit tools/layout_stage.tcl > $(BACKEND_BUILD)/routed/views_$(1).log 2>&1 \
	  || { tail -30 $(BACKEND_BUILD)/routed/views_$(1).log; exit 1; }
	tail -1 $(BACKEND_BUILD)/routed/views_$(1).log | grep -q 'The run ends: pass' || { tail -30 $(BACKEND_BUILD)/routed/views_$(1).log; exit 1; }
	touch $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call routed_view,$(corner))))
$(BACKEND_BUILD)/routed/iqf_link.lef: $(BACKEND_BUILD)/routed/iqf_link_slow.lib ;

# the top is placed and routed against the routed partition's views
TOP_BUILD := $(BUILD)/iqf_top
TOP_VIEWS := $(BACKEND_BUILD)/routed/iqf_link.lef $(BACKEND_BUILD)/routed/iqf_link_slow.lib $(BACKEND_BUILD)/routed/iqf_link_fast.lib
TOP_COMMON := flow/iqf_top/settings.tcl flow/iqf_top/settings_backend.tcl flow/iqf_top/regions.tcl $(LAYOUT_COMMON) $(TOP_VIEWS)
top_env = LAYOUT_BUILD=$(TOP_BUILD) LAYOUT_NETLIST=$(SYNTH_NETLIST_iqf_top) LAYOUT_SDC=$(LAYOUT_SDC_iqf_top) \
  LAYOUT_PARTITION=$(BACKEND_BUILD)

$(TOP_BUILD)/partition_views.stamp: $(TOP_VIEWS) FORCE
	$(call stamp,$(TOP_VIEWS),routed views)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/partition_views.stamp

# The partitions' test_mode input has nothing behind it, so its pin has no gate area (ANT-9312).
# A constant partition output has no arc in its view (STA-9716).
TOP_ALLOW := $(BACKEND_ALLOW) ANT-9312 STA-9716

define top_stage
$(TOP_BUILD)/$(1).stamp: $(TOP_BUILD)/$(BACKEND_PREVIOUS_$(1)).odb FORCE
	$$(call stamp,$(TOP_BUILD)/$(BACKEND_PREVIOUS_$(1)).odb flow/iqf_top/$(1).tcl $(TOP_COMMON) $(wildcard flow/sdc/iqf_top_*.sdc),$(LAYPNR_VERSION) $(LAYOUT_SDC_iqf_top) $(BACKEND_CHECKS_$(1)) $(TOP_ALLOW))

$(TOP_BUILD)/$(BACKEND_OUTPUT_$(1)): $(TOP_BUILD)/$(1).stamp
	$(top_env) LAYOUT_STAGE=flow/iqf_top/$(1).tcl LAYOUT_CHECKS="$(BACKEND_CHECKS_$(1))" \
	  $(LAYPNR) --no-guess $(addprefix --allow ,$(TOP_ALLOW)) -exit tools/layout_stage.tcl > $(TOP_BUILD)/$(1).log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/$(1).log; exit 1; }
	tail -1 $(TOP_BUILD)/$(1).log | grep -q 'The run ends: pass' || { tail -30 $(TOP_BUILD)/$(1).log; exit 1; }
	touch $$@
endef
$(foreach stage,$(BACKEND_STAGES),$(eval $(call top_stage,$(stage))))
$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.odb ;

# the top's GDS takes each partition's own GDS in place of its abstract
TOP_GDS_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(BACKEND_BUILD)/routed/iqf_link.lef
TOP_GDS_CELLS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(BACKEND_BUILD)/final.gds scripts/merge_gds.py $(GDS_TECH) $(TOP_GDS_LEFS) $(TOP_GDS_CELLS)
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd layout_def=$< -rd gds_out=$@ \
	  -rd technology_file=$(word 1,$(GDS_TECH)) -rd layer_file=$(word 2,$(GDS_TECH)) \
	  -rd lef_files="$(TOP_GDS_LEFS)" -rd cell_files="$(TOP_GDS_CELLS)" -rd block_files=$(BACKEND_BUILD)/final.gds \
	  > $(TOP_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/gds.log; rm -f $@; exit 1; }
	grep -q '^merge_gds: iqf_top' $(TOP_BUILD)/gds.log || { tail -20 $(TOP_BUILD)/gds.log; rm -f $@; exit 1; }

.PHONY: route route-iqf_link route-iqf_top
route-iqf_link: $(BACKEND_BUILD)/final.gds $(BACKEND_BUILD)/final.v $(ROUTED_VIEWS)
route-iqf_top: $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.v
route: route-iqf_link route-iqf_top
