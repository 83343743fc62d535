# STRICT ANTENNA CHECK
# The kit's antenna deck takes any diffusion on a net as its diode, even one that only a higher metal
# joins, so a gate in a slice driven across the slice's edge can pass while its lower metals are
# already too long. The slices' abstracts carry no antenna values, so the top's layout can do that.
# A copy of the deck made at run time counts diffusion only where it is joined at the layer judged.
ANTENNA := build/antenna
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

$(ANTENNA)/strict.drc: $(KIT_DECKS)/antenna.drc
	mkdir -p $(ANTENNA)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $< > $@.new
	@test "$$(diff $< $@.new | grep -c '^>')" = 4 || { echo "antenna: the kit's deck no longer takes the four edits"; exit 1; }
	mv $@.new $@

# The top's GDS holds the slices' own layouts, so this judges every net of the block. It takes about
# an hour on one core. The deck reads a relative report path from the GDS's folder, so both paths are
# absolute.
.PHONY: antenna-strict antenna-strict-test
antenna-strict: $(ANTENNA)/strict.drc $(TOP)/final.gds
	rm -f $(ANTENNA)/vcat_sink.lyrdb
	start=$$(date +%s); klayout -b -r $(ANTENNA)/strict.drc -rd input=$(abspath $(TOP))/final.gds -rd topcell=vcat_sink \
	  -rd report=$(abspath $(ANTENNA))/vcat_sink.lyrdb > $(ANTENNA)/vcat_sink.log 2>&1 || { tail -20 $(ANTENNA)/vcat_sink.log; exit 1; }; \
	  echo "TIME antenna-strict $$(( $$(date +%s) - start )) s"
	scripts/antenna_items $(ANTENNA)/vcat_sink.lyrdb

# A gate on a Metal1 plate with no diode must fail on its Metal1 ratio.
ANTENNA_TEST := build/antenna_test
antenna-strict-test: $(ANTENNA)/strict.drc
	rm -rf $(ANTENNA_TEST) && mkdir -p $(ANTENNA_TEST)
	$(PYTHON_EXE) tests/cases/antenna/gate_on_metal1_plate.py $(ANTENNA_TEST)/case.gds
	klayout -b -r $(ANTENNA)/strict.drc -rd input=$(abspath $(ANTENNA_TEST))/case.gds -rd topcell=antenna_case \
	  -rd report=$(abspath $(ANTENNA_TEST))/case.lyrdb > $(ANTENNA_TEST)/case.log 2>&1 || { tail -20 $(ANTENNA_TEST)/case.log; exit 1; }
	! scripts/antenna_items $(ANTENNA_TEST)/case.lyrdb > $(ANTENNA_TEST)/verdict.txt
	cat $(ANTENNA_TEST)/verdict.txt
	grep -q "^ANTENNA Ant.b_Metal1 1$$" $(ANTENNA_TEST)/verdict.txt
	! scripts/antenna_items $(ANTENNA_TEST)/case.log
