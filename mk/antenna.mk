# The kit's antenna deck counts a gate as protected when any diode shares its net, even one that only a
# higher metal joins. The stricter copy, made from the kit's deck at build time, takes no diode as
# protection and reads each gate's own ratio, with the diode's area counted where it has one. It reads the
# partitions' own layouts in the top's GDS, so the nets that cross into them are judged whole.
ANTENNA := $(BUILD)/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_KLAYOUT ?= klayout
ANTENNA_THREADS ?= 4
ANTENNA_PYTHON ?= $(PYTHON_EXE)

.PHONY: antenna-strict antenna-strict-negative

$(ANTENNA)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 4 || { echo "antenna: the kit's deck no longer takes the edits"; rm -f $@; exit 1; }

# $(call antenna_run,GDS,NAME) writes $(ANTENNA)/NAME.lyrdb and its log. The deck takes a relative report
# path from the GDS's folder, and a report it cannot write still ends with status 0, so both paths are
# absolute and the report's absence fails the check.
antenna_run = $(ANTENNA_KLAYOUT) -b -r $(abspath $(ANTENNA))/strict.drc -rd input=$(abspath $(1)) -rd topcell=iqf_top \
  -rd report=$(abspath $(ANTENNA))/$(2).lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA)/$(2).log 2>&1

$(ANTENNA)/iqf_top.lyrdb: $(BUILD)/iqf_top/final.gds $(ANTENNA)/strict.drc
	rm -f $@
	$(call antenna_run,$<,iqf_top) || { tail -20 $(ANTENNA)/iqf_top.log; exit 1; }

$(BUILD)/iqf_top/antenna_strict.pass: $(ANTENNA)/iqf_top.lyrdb scripts/antenna_markers.py
	$(PYTHON) scripts/antenna_markers.py $< --label "iqf_top final.gds" > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

antenna-strict: $(BUILD)/iqf_top/antenna_strict.pass

# the same layout with a millimetre of metal on one input pin's net must fail
$(ANTENNA)/long_stub.gds: $(BUILD)/iqf_top/final.gds $(BUILD)/iqf_top/final.def tests/cases/antenna_faults.py
	$(ANTENNA_PYTHON) tests/cases/antenna_faults.py $< $(BUILD)/iqf_top/final.def $@

$(ANTENNA)/negative.pass: $(ANTENNA)/long_stub.gds $(ANTENNA)/strict.drc scripts/antenna_markers.py
	$(call antenna_run,$<,long_stub) || { tail -20 $(ANTENNA)/long_stub.log; exit 1; }
	if $(PYTHON) scripts/antenna_markers.py $(ANTENNA)/long_stub.lyrdb --label "long stub" > $@.new; then \
	  echo "antenna-strict-negative: the layout with a long stub passed"; rm -f $@.new; exit 1; fi
	grep -q 'markers (.*Ant\.' $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

antenna-strict-negative: $(ANTENNA)/negative.pass
