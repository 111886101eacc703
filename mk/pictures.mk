# routed layouts for the documents; the partition's abstract stands in for its layout at the top
PICTURE_ROUTED_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
  $(KIT_REF)/sg13g2_sram/lef/$(SRAM).lef $(BUILD)/iqf_link/routed/iqf_link.lef

doc/img/%_routed.png: $(BUILD)/%/final.def scripts/picture.tcl
	@mkdir -p $(@D)
	PICTURE_LEFS="$(PICTURE_ROUTED_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH_$*) \
	  PICTURE_HIDE="Metal1" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init scripts/picture.tcl > $(BUILD)/$*/picture_routed.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/picture_routed.log; exit 1; }

pictures-routed: doc/img/iqf_link_routed.png doc/img/iqf_top_routed.png
.PHONY: pictures-routed
