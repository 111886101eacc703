# checks of placed layouts in laypnr: constraints that match nothing, unconstrained endpoints,
# illegal macros and unconnected supplies, from the database and from the stages' logs
CHECK_STAGES_iqf_link := floorplan scan_swap grid global_place scan_stitch place

define placed_check
$(BUILD)/$(1)/placed_check.stamp: $(BUILD)/$(1)/place.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/place.odb $(LAYOUT_SDC_$(1)) flow/sdc/common.sdc $(wildcard flow/sdc/$(1)_*.sdc) scripts/check_placed.tcl,$(LAYPNR_VERSION))

$(BUILD)/$(1)/placed_check.pass: $(BUILD)/$(1)/placed_check.stamp
	! grep -H -E '^\[(ERROR|WARNING STA-)' $(foreach stage,$(CHECK_STAGES_$(1)),$(BUILD)/$(1)/$(stage).log)
	CHECK_DB=$(BUILD)/$(1)/place.odb CHECK_SDC=$(LAYOUT_SDC_$(1)) CHECK_LIBERTY="$(LIB_SLOW) $(CHECK_LIBERTY_$(1))" \
	  $(LAYPNR) -exit -no_splash scripts/check_placed.tcl > $(BUILD)/$(1)/placed_check.log 2>&1 || { grep check_placed $(BUILD)/$(1)/placed_check.log | tail -30; exit 1; }
	grep 'check_placed: .* 0 failures' $(BUILD)/$(1)/placed_check.log > $$@
endef
$(eval $(call placed_check,iqf_link))

# the same check on a copy of the constraints with a name that matches nothing must fail
$(BUILD)/iqf_link/placed_check_negative.pass: $(BUILD)/iqf_link/placed_check.stamp
	printf 'source %s\nset_false_path -from [get_ports no_such_port]\n' $(abspath $(LAYOUT_SDC_iqf_link)) > $(BUILD)/iqf_link/placed_check_negative.sdc
	if CHECK_DB=$(BUILD)/iqf_link/place.odb CHECK_SDC=$(BUILD)/iqf_link/placed_check_negative.sdc CHECK_LIBERTY="$(LIB_SLOW)" \
	  $(LAYPNR) -exit -no_splash scripts/check_placed.tcl > $(BUILD)/iqf_link/placed_check_negative.log 2>&1; then \
	  echo "check_placed passed a constraint that matches nothing"; exit 1; fi
	grep 'FAIL get_ports no_such_port matches nothing' $(BUILD)/iqf_link/placed_check_negative.log > $@

.PHONY: check-placed check-placed-negative
check-placed: $(BUILD)/iqf_link/placed_check.pass
check-placed-negative: $(BUILD)/iqf_link/placed_check_negative.pass
