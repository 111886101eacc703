# The bench is release 1.1's: tb/ with eco/bench.patch applied, in a copy in the build folder. The
# design descriptions of both levels are written there again, naming the copy.
BENCH := $(BUILD)/bench
BENCH_PATCH := eco/bench.patch
BENCH_SOURCES := $(sort $(wildcard tb/*.sv) $(wildcard model/*.sv))

$(BENCH)/copy.stamp: FORCE
	$(call stamp,$(BENCH_SOURCES) $(BENCH_PATCH) design.json designs/iqf_link.json scripts/bench_design.py,patched)

$(BENCH)/design.json: $(BENCH)/copy.stamp
	rm -rf $(BENCH)/tb $(BENCH)/model
	tar cf - $(BENCH_SOURCES) | tar xf - -C $(BENCH)
	patch -d $(BENCH) -p1 -s -N --no-backup-if-mismatch -i $(CURDIR)/$(BENCH_PATCH)
	$(PYTHON) scripts/bench_design.py designs/iqf_link.json $(BENCH) > $(BENCH)/iqf_link.json
	$(PYTHON) scripts/bench_design.py design.json $(BENCH) > $@.new
	mv $@.new $@

$(BENCH)/iqf_link.json: $(BENCH)/design.json

.PHONY: bench-copy
bench-copy: $(BENCH)/design.json

# The valid bit's rule at the RTD unit, proved against a model of the specification, including a loss
# and a hyperframe event in one cycle, which the ports cannot bring about and the bench cannot see.
FORMAL := $(BUILD)/formal
SBY ?= sby
FORMAL_FILES := tests/formal/rtd_valid.sv tests/formal/rtd_valid.sby

# $(call rtd_formal,CASE,UNIT) copies the unit and the proof into the case's folder and runs it
define rtd_formal
	rm -rf $(FORMAL)/$(1)
	mkdir -p $(FORMAL)/$(1)
	cp $(2) $(FORMAL)/$(1)/iqf_rtd.sv
	cp $(FORMAL_FILES) $(FORMAL)/$(1)/
	cd $(FORMAL)/$(1) && { timeout 600 $(SBY) -f rtd_valid.sby > sby.log 2>&1; echo "exit $$?" >> sby.log; }
endef

$(FORMAL)/rtd_formal.pass: rtl/iqf_rtd.sv $(FORMAL_FILES)
	$(call rtd_formal,good,rtl/iqf_rtd.sv)
	grep -qx 'exit 0' $(FORMAL)/good/sby.log || { tail -20 $(FORMAL)/good/sby.log; exit 1; }
	grep -q 'rtd_valid_prove\] DONE (PASS' $(FORMAL)/good/sby.log || { tail -20 $(FORMAL)/good/sby.log; exit 1; }
	grep -q 'rtd_valid_cover\] DONE (PASS' $(FORMAL)/good/sby.log || { tail -20 $(FORMAL)/good/sby.log; exit 1; }
	grep -E 'DONE|reached cover' $(FORMAL)/good/sby.log > $@

$(FORMAL)/rtd_formal_negative.pass: rtl/iqf_rtd.sv $(FORMAL_FILES) tests/cases/rtd_faults.py
	@mkdir -p $(FORMAL)
	$(PYTHON) tests/cases/rtd_faults.py event_first rtl/iqf_rtd.sv $(FORMAL)/event_first.sv
	$(call rtd_formal,event_first,$(FORMAL)/event_first.sv)
	! grep -qx 'exit 0' $(FORMAL)/event_first/sby.log
	grep -q 'rtd_valid_prove\] DONE (FAIL' $(FORMAL)/event_first/sby.log || { tail -20 $(FORMAL)/event_first/sby.log; exit 1; }
	grep -m1 'Assert failed' $(FORMAL)/event_first/sby.log > $@
	cat $@

.PHONY: rtd-formal
rtd-formal: $(FORMAL)/rtd_formal.pass $(FORMAL)/rtd_formal_negative.pass
	@cat $^
