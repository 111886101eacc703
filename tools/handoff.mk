# hand-off netlists of both levels and the top's LEF and timing views (laypnr), from the signed-off databases;
# included after mk/handoff.mk and tools/backend.mk

# $(call handoff_session,LEVEL,LOG,ALLOW) runs one session and wants its log to end in a pass
define handoff_session
	$(LAYPNR) --no-guess $(addprefix --allow ,$(3)) -exit tools/layout_stage.tcl > $(2) 2>&1 || { tail -30 $(2); exit 1; }
	tail -1 $(2) | grep -q 'The run ends: pass' || { tail -30 $(2); exit 1; }
endef

# netlists with and without supply pins, from the database as it stands
define handoff_netlists
$(HANDOFF_WORK)/$(1)/netlists.stamp: FORCE
	$$(call stamp,$(HANDOFF_LAYOUT_$(1))/final.odb flow/handoff/netlists.tcl flow/common/kit.tcl tools/layout_stage.tcl,$(LAYPNR_VERSION))

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_WORK)/$(1)/netlists.stamp
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)/sources
	@rm -f $(HANDOFF)/$(1)/MANIFEST.txt
	LAYOUT_DESIGN=$(1) LAYOUT_BUILD=$(HANDOFF_LAYOUT_$(1)) LAYOUT_VIEWS=$(HANDOFF)/$(1) LAYOUT_STAGE=flow/handoff/netlists.tcl LAYOUT_CHECKS= \
	  $(call handoff_session,$(1),$(HANDOFF_WORK)/$(1)/netlists.log,)
	printf '%s\t%s\n' $(1).v "$(HANDOFF_LAYOUT_$(1))/final.odb, written without supply pins (flow/handoff/netlists.tcl)" \
	  $(1)_pg.v "$(HANDOFF_LAYOUT_$(1))/final.odb, written with supply pins (flow/handoff/netlists.tcl)" > $(HANDOFF_WORK)/$(1)/sources/netlists.txt
	touch $$@

$(HANDOFF)/$(1)/$(1)_pg.v: $(HANDOFF)/$(1)/$(1).v ;
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_netlists,$(level))))

# The top's views, each corner in a session of its own against the partition's routed views of that
# corner, which the partition's hand-off holds too. The model leaves out the exceptions that name internal
# pins (LPN-0006): the handshake's bounds, which no port arc crosses, and the false paths of scan_en and
# test_mode, whose arcs the view then keeps.
HANDOFF_TOP_ALLOW := STA-9716 LPN-0006
handoff_view_source = $(HANDOFF_LAYOUT_iqf_top)/final.odb and the sign-off SPEF of the corner, $(LAYOUT_SDC_iqf_top) without driving cells, \
  partition view iqf_link_$(1).lib (flow/iqf_top/views_routed.tcl)
handoff_abstract_source = $(HANDOFF_LAYOUT_iqf_top)/final.odb, abstract of the slow session (flow/iqf_top/views_routed.tcl)

define handoff_top_view
$(HANDOFF_WORK)/iqf_top/views_$(1).stamp: $(HANDOFF_WORK)/iqf_link/views.pass FORCE
	$$(call stamp,$(HANDOFF_LAYOUT_iqf_top)/final.odb $(foreach corner,$(HANDOFF_RC_CORNERS),$(HANDOFF_RUN_iqf_top)/parasitics/$(corner).spef) flow/iqf_top/views_routed.tcl $(TOP_COMMON) $(wildcard flow/sdc/iqf_top_*.sdc),$(LAYPNR_VERSION) $(LAYOUT_SDC_iqf_top) $(HANDOFF_TOP_ALLOW) $(1))

$(HANDOFF)/iqf_top/iqf_top_$(1).lib: $(HANDOFF_WORK)/iqf_top/views_$(1).stamp
	@mkdir -p $(HANDOFF)/iqf_top $(HANDOFF_WORK)/iqf_top/sources
	@rm -f $(HANDOFF)/iqf_top/MANIFEST.txt
	$(top_env) LAYOUT_BUILD=$(HANDOFF_LAYOUT_iqf_top) LAYOUT_STAGE=flow/iqf_top/views_routed.tcl LAYOUT_CORNER=$(1) LAYOUT_VIEWS=$(HANDOFF)/iqf_top LAYOUT_VIEW_RC=$(HANDOFF_RUN_iqf_top)/parasitics LAYOUT_CHECKS= \
	  $(call handoff_session,iqf_top,$(HANDOFF_WORK)/iqf_top/views_$(1).log,$(HANDOFF_TOP_ALLOW))
	printf '%s\t%s\n' iqf_top_$(1).lib "$(call handoff_view_source,$(1))" > $(HANDOFF_WORK)/iqf_top/sources/views_$(1).txt
	$(if $(filter slow,$(1)),printf '%s\t%s\n' iqf_top.lef "$(handoff_abstract_source)" >> $(HANDOFF_WORK)/iqf_top/sources/views_$(1).txt)
	touch $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_top_view,$(corner))))
$(HANDOFF)/iqf_top/iqf_top.lef: $(HANDOFF)/iqf_top/iqf_top_slow.lib ;
