# The partition's timing views read the sign-off extraction of its final layout, each view its own corner's,
# so that the top is laid out and signed off against the wire loads that flat timing sees.
PARTITION_EXTRACT := $(BUILD)/iqf_link/extract
PARTITION_RC_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
PARTITION_RC_FILES := $(foreach corner,$(PARTITION_RC_CORNERS),$(PARTITION_EXTRACT)/parasitics/$(corner).spef)

$(BUILD)/iqf_link/extract.stamp: $(BUILD)/iqf_link/final.def FORCE
	$(call stamp,$(BUILD)/iqf_link/final.def signoff/iqf_link.toml signoff/iqf_link.limits.toml,extract)

$(BUILD)/iqf_link/extract.pass: $(BUILD)/iqf_link/extract.stamp | $(BENCH)/design.json
	$(SIGNOFF_RUN) signoff/iqf_link.toml --only parasitics -j $(THREADS) --out $(PARTITION_EXTRACT) \
	  > $(BUILD)/iqf_link/extract.log 2>&1 || { tail -20 $(BUILD)/iqf_link/extract.log; exit 1; }
	tail -1 $(BUILD)/iqf_link/extract.log | grep -q 'SIGNOFF PARTIAL' || { tail -20 $(BUILD)/iqf_link/extract.log; exit 1; }
	ls $(PARTITION_RC_FILES) > /dev/null
	tail -1 $(BUILD)/iqf_link/extract.log > $@

$(PARTITION_RC_FILES): $(BUILD)/iqf_link/extract.pass ;
