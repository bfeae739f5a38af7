# Strict antenna check: the kit's antenna deck, made stricter by
# flow/antenna_deck.sh, on each chip's sealed and filled GDS. Sign-off's drc
# check leaves antennas aside and its antenna check reads the flow's own
# antenna model; this reads the drawn layout. flow/antenna_count.py fails on
# any marker, on a missing or unreadable report and on a missing rule.

kit_antenna_deck := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
kit_cell_gds := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
antenna_deck := build/antenna/strict.drc

.PHONY: antenna check-antenna antenna-bad

$(antenna_deck): $(kit_antenna_deck) flow/antenna_deck.sh
	@mkdir -p $(@D)
	flow/antenna_deck.sh $< $@

# one layout: $(1) GDS, $(2) top cell, $(3) output folder
antenna_run = mkdir -p $(3) && \
	/usr/bin/time -v -o $(3)/time.log klayout -b -r $(antenna_deck) -rd input=$(1) -rd topcell=$(2) \
	    -rd report=$(abspath $(3))/antenna.lyrdb > $(3)/klayout.log 2>&1 && \
	grep 'Elapsed\|Maximum resident' $(3)/time.log && \
	python3 flow/antenna_count.py $(3)/antenna.lyrdb $(2)

ANTENNA_GDS ?= $(chip_gds)
ANTENNA_DIR ?= build/antenna/quetta

# the check on one chip's GDS (the frozen chip by default)
check-antenna: $(antenna_deck)
	rm -rf $(ANTENNA_DIR)
	$(call antenna_run,$(ANTENNA_GDS),quetta_chip,$(ANTENNA_DIR))

# both chips, one after the other (about 20 minutes and 4.3 GB each)
antenna: $(antenna_deck)
	status=0; \
	$(MAKE) --no-print-directory check-antenna || status=1; \
	$(MAKE) --no-print-directory check-antenna ANTENNA_GDS=$(eco_chip_gds) ANTENNA_DIR=build/antenna/quetta_eco \
	    || status=1; \
	exit $$status

# the check on two small layouts: an inverter with 200 um2 of Metal2 on its
# input must fail, and the same with a 1 um2 stub must pass
antenna-bad: $(antenna_deck)
	rm -rf build/antenna/bad
	mkdir -p build/antenna/bad
	klayout -zz -r flow/antenna_cases.py -rd cells=$(kit_cell_gds) -rd output=build/antenna/bad/cases.gds
	if $(call antenna_run,build/antenna/bad/cases.gds,antenna_bad,build/antenna/bad/antenna_bad); then \
	    echo "ANTENNA BAD: the check passed a 200 um2 Metal2 antenna"; exit 1; fi
	grep -q 'Ant.b_Metal2: [1-9]' <(python3 flow/antenna_count.py build/antenna/bad/antenna_bad/antenna.lyrdb antenna_bad)
	$(call antenna_run,build/antenna/bad/cases.gds,antenna_good,build/antenna/bad/antenna_good)
	python3 flow/antenna_count.py build/antenna/bad/antenna_bad/antenna.lyrdb other_top; test $$? -eq 1
	echo '<report-database>' > build/antenna/bad/broken.lyrdb
	python3 flow/antenna_count.py build/antenna/bad/broken.lyrdb antenna_bad; test $$? -eq 1
	@echo "ANTENNA BAD: the check failed the antenna, a wrong top cell and a broken report, and passed the stub"

