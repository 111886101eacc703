# Bad input for the split derates of the scan shift simulation: constraints that define no clock. The
# delays must then not be written, since every line would take the data paths' derate.
SDF_CASES := $(SCAN_SIM)/sdf_cases

$(BUILD)/iqf_link/scan_sdf_negative.pass: scripts/scan_sdf.tcl $(SCAN_SIM)/iqf_link/inputs.stamp
	@mkdir -p $(SDF_CASES)
	@: > $(SDF_CASES)/no_clock.sdc
	@rm -f $(SDF_CASES)/no_clock.sdf
	SDF_CORNER=fast SDF_DERATE=split SDF_TOP=iqf_link SDF_NETLISTS="$(SCAN_LINK_NETLIST)" SDF_SPEF=$(SCAN_LINK_SPEF) \
	  SDF_PARTITION_SPEF= SDF_PARTITIONS= SDF_SDC=$(SDF_CASES)/no_clock.sdc SDF_OUT=$(SDF_CASES)/no_clock.sdf \
	  $(STA) -no_init -exit -threads $(THREADS) scripts/scan_sdf.tcl > $(SDF_CASES)/no_clock.log 2>&1; \
	  test $$? -ne 0 || { echo "no_clock: the split derates passed without a clock"; exit 1; }
	test ! -e $(SDF_CASES)/no_clock.sdf || { echo "no_clock: delays were written"; exit 1; }
	grep -q 'scan_sdf: 0 clock instances and 0 clock ports found' $(SDF_CASES)/no_clock.log \
	  || { tail -5 $(SDF_CASES)/no_clock.log; echo "no_clock: failed without its message"; exit 1; }
	echo "no_clock: $$(grep -m1 'scan_sdf: ' $(SDF_CASES)/no_clock.log)" > $@

scan-sim-negative: $(BUILD)/iqf_link/scan_sdf_negative.pass
