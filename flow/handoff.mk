HANDOFF_DIR ?= build/handoff/quetta
HANDOFF_ODB ?= $(final_odb)
HANDOFF_GDS ?= $(chip_gds)
HANDOFF_SIGNOFF ?= build/signoff/quetta
HANDOFF_RUN ?= flow of commit $(shell git describe --always --dirty)
HANDOFF_BAD_DIR ?= build/handoff/bad

handoff_top := quetta_chip
handoff_modes := func shift
handoff_corners := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
handoff_supplies := VDD VSS
handoff_pads := 73

# views of each corner, as signoff/quetta.toml names them; the SRAM's fast
# view is the kit's -55 C one
handoff_kit := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
handoff_sram := build/flow/views/RM_IHPSG13_1P_2048x64_c2_bm_bist
handoff_libs_slow_1p08V_125C := $(handoff_kit)/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(handoff_kit)/sg13g2_io_slow_1p08V_3p0V_125C.lib $(handoff_sram)_slow_1p08V_125C.lib
handoff_libs_typ_1p20V_25C := $(handoff_kit)/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(handoff_kit)/sg13g2_io_typ_1p2V_3p3V_25C.lib $(handoff_sram)_typ_1p20V_25C.lib
handoff_libs_fast_1p32V_m40C := $(handoff_kit)/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(handoff_kit)/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(handoff_sram)_fast_1p32V_m55C.lib

.PHONY: handoff handoff-bad pad-list

# files of one chip's hand-off folder
handoff_files = $(addprefix $(1)/,$(handoff_top).gds $(handoff_top)_pads.csv $(handoff_top).lef \
    $(handoff_top).v $(handoff_top)_power.v \
    $(foreach corner,$(handoff_corners),lib/$(handoff_top)_$(corner).lib spef/$(handoff_top)_$(corner).spef) \
    $(foreach mode,$(handoff_modes),sdc/$(handoff_top)_$(mode).sdc \
        $(foreach corner,$(handoff_corners),$(addprefix timing/$(mode)/$(corner)/,setup.rpt hold.rpt ports.tsv))) \
    $(foreach supply,$(handoff_supplies),ir/$(supply).rpt))

# a copy that fails unless the source holds the section named by the pattern
define handoff_copy
@mkdir -p $(@D)
@grep -q -m 1 -E '$(1)' $< || { echo "HANDOFF FAIL: $< has no '$(1)'"; exit 1; }
cp $< $@.new
mv $@.new $@
endef

# rules of one chip: $(1) hand-off folder, $(2) final database, $(3) sealed
# and filled GDS, $(4) sign-off folder of that chip, $(5) the variable that
# names its run in the pad list
define handoff_rules
$(1)/$(handoff_top).gds: $(3)
	@mkdir -p $$(@D)
	cp $$< $$@.new
	mv $$@.new $$@

$(1)/$(handoff_top)_pads.csv: $(2) flow/pad_list.tcl
	@mkdir -p $$(@D)/logs
	PAD_LIST_ODB=$$< PAD_LIST_CSV=$$@.new PAD_LIST_COUNT=$(handoff_pads) PAD_LIST_RUN="$$($(5))" \
	    $$(openroad_batch) flow/pad_list.tcl > $$(@D)/logs/pad_list.log 2>&1 || { tail -5 $$(@D)/logs/pad_list.log; exit 1; }
	tail -1 $$(@D)/logs/pad_list.log
	mv $$@.new $$@

$(1)/$(handoff_top).lef $(1)/$(handoff_top).v $(1)/$(handoff_top)_power.v &: $(2) flow/handoff_views.tcl
	@mkdir -p $(1)/logs
	HANDOFF_ODB=$(2) HANDOFF_LEF=$(1)/$(handoff_top).lef HANDOFF_VERILOG=$(1)/$(handoff_top).v \
	    HANDOFF_VERILOG_POWER=$(1)/$(handoff_top)_power.v \
	    $$(openroad_batch) flow/handoff_views.tcl > $(1)/logs/views.log 2>&1 || { tail -5 $(1)/logs/views.log; exit 1; }
	grep -q '^MACRO $(handoff_top)$$$$' $(1)/$(handoff_top).lef
	grep -q '^module $(handoff_top) ' $(1)/$(handoff_top).v
	grep -q '^module $(handoff_top) ' $(1)/$(handoff_top)_power.v

# one session a corner and mode; the func session also writes the timing model
$(1)/timing/func/%/ports.tsv $(1)/lib/$(handoff_top)_%.lib: $(2) $(1)/spef/$(handoff_top)_%.spef \
    $(1)/sdc/$(handoff_top)_func.sdc flow/handoff_timing.tcl $(sram_views)
	@mkdir -p $(1)/timing/func/$$* $(1)/lib $(1)/logs
	HANDOFF_ODB=$(2) HANDOFF_LIBS="$$(handoff_libs_$$*)" HANDOFF_SPEF=$(1)/spef/$(handoff_top)_$$*.spef \
	    HANDOFF_SDC=$(1)/sdc/$(handoff_top)_func.sdc HANDOFF_MODE=func HANDOFF_CORNER=$$* \
	    HANDOFF_PORTS=$(1)/timing/func/$$*/ports.tsv HANDOFF_LIBERTY=$(1)/lib/$(handoff_top)_$$*.lib \
	    $$(openroad_batch) flow/handoff_timing.tcl > $(1)/logs/timing_func_$$*.log 2>&1 || \
	    { tail -5 $(1)/logs/timing_func_$$*.log; exit 1; }
	! grep -m 5 'not found' $(1)/logs/timing_func_$$*.log
	grep 'write_timing_model' $(1)/logs/timing_func_$$*.log

$(1)/timing/shift/%/ports.tsv: $(2) $(1)/spef/$(handoff_top)_%.spef $(1)/sdc/$(handoff_top)_shift.sdc \
    flow/handoff_timing.tcl $(sram_views)
	@mkdir -p $$(@D) $(1)/logs
	HANDOFF_ODB=$(2) HANDOFF_LIBS="$$(handoff_libs_$$*)" HANDOFF_SPEF=$(1)/spef/$(handoff_top)_$$*.spef \
	    HANDOFF_SDC=$(1)/sdc/$(handoff_top)_shift.sdc HANDOFF_MODE=shift HANDOFF_CORNER=$$* HANDOFF_PORTS=$$@ \
	    $$(openroad_batch) flow/handoff_timing.tcl > $(1)/logs/timing_shift_$$*.log 2>&1 || \
	    { tail -5 $(1)/logs/timing_shift_$$*.log; exit 1; }
	! grep -m 5 'not found' $(1)/logs/timing_shift_$$*.log

# sign-off's reports, parasitics and the modes' constraints
$(1)/timing/%/setup.rpt: $(4)/timing/%/setup.rpt
	$$(call handoff_copy,^Startpoint: .*)

$(1)/timing/%/hold.rpt: $(4)/timing/%/hold.rpt
	$$(call handoff_copy,^Startpoint: .*)

# Sign-off's SPEF declares '|' as hierarchy divider and keeps the slashes in
# the flat names. The hand-off netlist and the final database match those
# names only under '/', so the copy declares '/', as the flow's own
# extraction does.
$(1)/spef/$(handoff_top)_%.spef: $(4)/parasitics/%.spef
	@mkdir -p $$(@D)
	@grep -q -m 1 '^\*D_NET ' $$< || { echo "HANDOFF FAIL: $$< has no '*D_NET'"; exit 1; }
	sed '0,/^\*DIVIDER .*/s//*DIVIDER \//' $$< > $$@.new
	grep -q -m 1 '^\*DIVIDER /$$$$' $$@.new
	mv $$@.new $$@

$(1)/ir/%.rpt: $(4)/ir/%.log
	$$(call handoff_copy,^Worstcase IR drop *: )

$(1)/sdc/$(handoff_top)_%.sdc: constraints/%.sdc
	$$(call handoff_copy,^create_clock )

$(4)/timing/%.rpt:
	@echo "HANDOFF FAIL: no $$@, which make signoff writes"
	@exit 1

$(4)/parasitics/%.spef:
	@echo "HANDOFF FAIL: no $$@, which make signoff writes"
	@exit 1

$(4)/ir/%.log:
	@echo "HANDOFF FAIL: no $$@, which make signoff writes"
	@exit 1

$(1)/SHA256SUMS: $(call handoff_files,$(1))
	cd $(1) && sha256sum $(patsubst $(1)/%,%,$(call handoff_files,$(1))) > SHA256SUMS.new
	mv $(1)/SHA256SUMS.new $$@
	@echo "hand-off of $(2) in $(1): $(words $(call handoff_files,$(1))) files"
endef

$(eval $(call handoff_rules,$(HANDOFF_DIR),$(HANDOFF_ODB),$(HANDOFF_GDS),$(HANDOFF_SIGNOFF),HANDOFF_RUN))

handoff: $(HANDOFF_DIR)/SHA256SUMS

# the ECO chip (flow/eco_flow.mk)
HANDOFF_ECO_DIR ?= build/handoff/quetta_eco
HANDOFF_ECO_RUN ?= ECO flow of commit $(shell git describe --always --dirty)

$(eval $(call handoff_rules,$(HANDOFF_ECO_DIR),$(eco_results)/6_final.odb,$(eco_chip_gds),build/signoff/quetta_eco,HANDOFF_ECO_RUN))

handoff: $(HANDOFF_ECO_DIR)/SHA256SUMS

# the committed pad list
runs/pad_list.csv: $(HANDOFF_DIR)/$(handoff_top)_pads.csv
	cp $< $@

runs/pad_list_eco.csv: $(HANDOFF_ECO_DIR)/$(handoff_top)_pads.csv
	cp $< $@

pad-list: runs/pad_list.csv runs/pad_list_eco.csv

# worst port slack per mode and corner, and IR drop, of both hand-offs
HANDOFF_SUMMARY_RUN ?= $(HANDOFF_RUN)

runs/handoff_summary.csv: $(HANDOFF_DIR)/SHA256SUMS $(HANDOFF_ECO_DIR)/SHA256SUMS flow/handoff_summary.py
	python3 flow/handoff_summary.py "$(HANDOFF_SUMMARY_RUN)" quetta $(HANDOFF_DIR) quetta_eco $(HANDOFF_ECO_DIR) > $@.new
	mv $@.new $@

# the pad list generator on a missing database, a wrong pad count and two
# pads in one place; a sign-off report without its section, and one missing
handoff-bad: $(HANDOFF_ODB)
	mkdir -p $(HANDOFF_BAD_DIR)
	! PAD_LIST_ODB=$(HANDOFF_BAD_DIR)/no_such.odb PAD_LIST_CSV=$(HANDOFF_BAD_DIR)/missing.csv PAD_LIST_COUNT=$(handoff_pads) \
	    $(openroad_batch) flow/pad_list.tcl > $(HANDOFF_BAD_DIR)/missing.log 2>&1
	grep 'PAD LIST FAIL: no database' $(HANDOFF_BAD_DIR)/missing.log
	! PAD_LIST_ODB=$(HANDOFF_ODB) PAD_LIST_CSV=$(HANDOFF_BAD_DIR)/count.csv PAD_LIST_COUNT=74 \
	    $(openroad_batch) flow/pad_list.tcl > $(HANDOFF_BAD_DIR)/count.log 2>&1
	grep 'PAD LIST FAIL: 73 pads, not 74' $(HANDOFF_BAD_DIR)/count.log
	BAD_INPUT=$(HANDOFF_ODB) BAD_OUTPUT=$(HANDOFF_BAD_DIR)/pads_bad.odb $(openroad_batch) tests/cases/pad_list_bad.tcl
	! PAD_LIST_ODB=$(HANDOFF_BAD_DIR)/pads_bad.odb PAD_LIST_CSV=$(HANDOFF_BAD_DIR)/place.csv PAD_LIST_COUNT=$(handoff_pads) \
	    $(openroad_batch) flow/pad_list.tcl > $(HANDOFF_BAD_DIR)/place.log 2>&1
	grep 'PAD LIST FAIL: pads u_pad_panel_data_4 and u_pad_panel_data_5 share a place' $(HANDOFF_BAD_DIR)/place.log
	test ! -e $(HANDOFF_BAD_DIR)/missing.csv -a ! -e $(HANDOFF_BAD_DIR)/count.csv -a ! -e $(HANDOFF_BAD_DIR)/place.csv
	rm $(HANDOFF_BAD_DIR)/pads_bad.odb
	mkdir -p $(HANDOFF_BAD_DIR)/signoff/ir
	grep -v '^Worstcase IR drop' $(HANDOFF_SIGNOFF)/ir/VDD.log > $(HANDOFF_BAD_DIR)/signoff/ir/VDD.log
	! $(MAKE) --no-print-directory -f flow/handoff.mk $(HANDOFF_BAD_DIR)/handoff/ir/VDD.rpt \
	    HANDOFF_DIR=$(HANDOFF_BAD_DIR)/handoff HANDOFF_SIGNOFF=$(HANDOFF_BAD_DIR)/signoff \
	    HANDOFF_ODB=none HANDOFF_GDS=none HANDOFF_RUN=none > $(HANDOFF_BAD_DIR)/section.log 2>&1
	grep "HANDOFF FAIL: $(HANDOFF_BAD_DIR)/signoff/ir/VDD.log has no" $(HANDOFF_BAD_DIR)/section.log
	! $(MAKE) --no-print-directory -f flow/handoff.mk $(HANDOFF_BAD_DIR)/handoff/ir/VSS.rpt \
	    HANDOFF_DIR=$(HANDOFF_BAD_DIR)/handoff HANDOFF_SIGNOFF=$(HANDOFF_BAD_DIR)/signoff \
	    HANDOFF_ODB=none HANDOFF_GDS=none HANDOFF_RUN=none > $(HANDOFF_BAD_DIR)/missing_report.log 2>&1
	grep "HANDOFF FAIL: no $(HANDOFF_BAD_DIR)/signoff/ir/VSS.log, which make signoff writes" \
	    $(HANDOFF_BAD_DIR)/missing_report.log
	rm -rf $(HANDOFF_BAD_DIR)/summary
	mkdir -p $(HANDOFF_BAD_DIR)/summary/timing/func/slow
	printf '# bad\nport\tdirection\tsetup_slack\thold_slack\nhost_valid\tinput\tfast\t0.1\n' \
	    > $(HANDOFF_BAD_DIR)/bad_ports.tsv
	cp $(HANDOFF_BAD_DIR)/bad_ports.tsv $(HANDOFF_BAD_DIR)/summary/timing/func/slow/ports.tsv
	! python3 flow/handoff_summary.py bad quetta $(HANDOFF_BAD_DIR)/summary > $(HANDOFF_BAD_DIR)/summary.log 2>&1
	grep 'HANDOFF SUMMARY FAIL: .*summary: no SHA256SUMS' $(HANDOFF_BAD_DIR)/summary.log
	touch $(HANDOFF_BAD_DIR)/summary/SHA256SUMS
	for mode in func shift; do for corner in slow typ fast; do mkdir -p $(HANDOFF_BAD_DIR)/summary/timing/$$mode/$$corner; \
	    cp $(HANDOFF_BAD_DIR)/bad_ports.tsv $(HANDOFF_BAD_DIR)/summary/timing/$$mode/$$corner/ports.tsv; done; done
	! python3 flow/handoff_summary.py bad quetta $(HANDOFF_BAD_DIR)/summary > $(HANDOFF_BAD_DIR)/summary.log 2>&1
	grep "HANDOFF SUMMARY FAIL: .*ports.tsv: unreadable setup slack 'fast' of host_valid" $(HANDOFF_BAD_DIR)/summary.log
	@echo "flow/pad_list.tcl, the report copies and the summary failed on the bad inputs, as they must"
