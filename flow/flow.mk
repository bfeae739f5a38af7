FLOW_CONFIG ?= flow/config.mk
FLOW_VARIANT ?= base
FLOW_THREADS ?= 6
FLOW_PYTHON ?= $(or $(PYTHON_EXE),python3)

flow_config := $(abspath $(FLOW_CONFIG))
flow_results := build/flow/results/ihp-sg13g2/quetta/$(FLOW_VARIANT)
flow_reports := build/flow/reports/ihp-sg13g2/quetta/$(FLOW_VARIANT)
flow_keys := build/flow/keys/$(FLOW_VARIANT)
flow_checks := build/flow/checks/$(FLOW_VARIANT)

# Global placement with timing repair deletes its buffers in an order that
# follows heap addresses, so with address randomization two builds leave
# different free slots in the database, and every later stage then walks the
# same design in another order. The flow's tools run with randomization off.
orfs_launch := setarch --addr-no-randomize
orfs := $(orfs_launch) $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(flow_config) \
    FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS)
openroad_batch := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
flow_var = $(shell $(orfs) print-$(1) | sed -n 's/^$(1): //p')

.PHONY: synth floorplan global_place place cts global_route route eco final gds chip flow-ci compare-builds \
    flow-image flow-image-routed check-ci check-ci-bad check-floorplan check-floorplan-bad check-duty-cycle \
    check-duty-cycle-bad check-clock-lead check-clock-lead-bad flow-faults flow-force signoff signoff-quetta

# a key file is rewritten only when its digest changes, so make sees a new
# date on it exactly when the stage's inputs differ. The digest goes to a file
# named by the shell's process id, since CI's parallel steps refresh the same
# keys at once.
define refresh_key
	@mkdir -p $(@D)
	@$(FLOW_PYTHON) flow/stage_key.py $(1) $(flow_config) $(2) > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "$(1): inputs changed"; fi
endef

flow-force:

# SRAM views for the flow
sram_views := $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,\
    build/flow/views/RM_IHPSG13_1P_2048x64_c2_bm_bist_$(corner).lib)

build/flow/views/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	@mkdir -p $(@D)
	grep -q 'max_capacitance  : "6.4e-14"' $<
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@

# synthesis
$(flow_keys)/yosys.key: $(sram_views) flow-force
	$(call refresh_key,synth)

$(flow_results)/1_2_yosys.v: $(flow_keys)/yosys.key
	$(orfs) do-yosys-canonicalize do-yosys

$(flow_keys)/synth.key: $(flow_results)/1_2_yosys.v flow-force
	$(call refresh_key,synth_odb,$(flow_results)/1_2_yosys.v)

# The flow's constraints leave scan_en and test_mode free, so that repair
# buffers the scan enable and fixes hold on shift paths too; sign-off holds
# them in each mode.
$(flow_results)/1_synth.odb: $(flow_keys)/synth.key
	grep -v 'set_case_analysis 0 \[get_ports \(test_mode\|scan_en\)\]' constraints/func.sdc > $(flow_results)/1_2_yosys.sdc
	$(orfs) do-1_synth

synth: $(flow_results)/1_synth.odb

# floorplan, pads, macros and power grid
$(flow_keys)/floorplan.key: $(flow_keys)/synth.key flow-force
	$(call refresh_key,floorplan,$(flow_keys)/synth.key)

$(flow_results)/2_floorplan.odb: $(flow_keys)/floorplan.key | $(flow_results)/1_synth.odb
	$(orfs) do-floorplan

floorplan: $(flow_results)/2_floorplan.odb

# placement
$(flow_keys)/global_place.key: $(flow_keys)/floorplan.key flow-force
	$(call refresh_key,place,$(flow_keys)/floorplan.key flow/scan_stitch.tcl $(orfs_launch))

$(flow_results)/3_3_place_gp.odb: $(flow_keys)/global_place.key | $(flow_results)/2_floorplan.odb
	$(orfs) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

global_place: $(flow_results)/3_3_place_gp.odb

$(flow_keys)/place.key: $(flow_keys)/global_place.key flow-force
	$(call refresh_key,place,$(flow_keys)/global_place.key detailed)

$(flow_results)/3_place.odb: $(flow_keys)/place.key | $(flow_results)/3_3_place_gp.odb
	$(orfs) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# slow-corner timing of the placed chip by path class
$(flow_reports)/place_timing.rpt: $(flow_results)/3_place.odb flow/report_place.tcl constraints/func.sdc
	REPORT_ODB=$< REPORT_SDC=constraints/func.sdc REPORT_LIBS="$(call flow_var,SLOW_LIB_FILES)" \
	    $(openroad_batch) flow/report_place.tcl > $@.new
	mv $@.new $@
	tail -16 $@

place: $(flow_results)/3_place.odb $(flow_reports)/place_timing.rpt

# clock trees, timing repair on the built tree
$(flow_keys)/cts.key: $(flow_keys)/place.key flow-force
	$(call refresh_key,cts,$(flow_keys)/place.key constraints/func.sdc constraints/shift.sdc flow/shift_hold.tcl)

# the tree and func repair, then hold repair in shift mode on the same tree
$(flow_results)/4_cts.odb: $(flow_keys)/cts.key | $(flow_results)/3_place.odb
	$(orfs) do-4_1_cts do-4_cts
	mv $(flow_results)/4_cts.odb $(flow_results)/4_1_func.odb
	$(orfs) run RUN_SCRIPT=$(abspath flow/shift_hold.tcl) SHIFT_SDC=$(abspath constraints/shift.sdc) \
	    RUN_LOG_NAME_STEM=4_2_shift_hold
	test -f $(flow_results)/4_cts.odb

cts: $(flow_results)/4_cts.odb

# global route, with repair on its parasitics and antenna diodes
# Extraction of the routed chip reads long nets at a median 1.3 and up to 2.7
# times the capacitance that placement estimates give (6_final of fb39894
# against sign-off's slow SPEF), so repair on the global routes fixes
# capacitance and slew with margins of 40% and 20%.
grt_margins := CAP_MARGIN=40 SLEW_MARGIN=20

$(flow_keys)/grt.key: $(flow_keys)/cts.key flow-force
	$(call refresh_key,grt,$(flow_keys)/cts.key $(grt_margins))

$(flow_results)/5_1_grt.odb: $(flow_keys)/grt.key | $(flow_results)/4_cts.odb
	$(orfs) do-5_1_grt $(grt_margins)

global_route: $(flow_results)/5_1_grt.odb

# detailed route and fill cells
$(flow_keys)/route.key: $(flow_keys)/grt.key flow-force
	$(call refresh_key,route,$(flow_keys)/grt.key)

$(flow_results)/5_3_routed.odb: $(flow_keys)/route.key | $(flow_results)/5_1_grt.odb
	$(orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mv $(flow_results)/5_route.odb $@

route: $(flow_results)/5_3_routed.odb

# ECO on the routed chip with sign-off's parasitics of it, in four rounds:
# two in func mode, the second correcting what the estimates of the first
# round's new nets missed, then two in shift mode for the tester inputs,
# which the func rounds leave to the estimates of the tree stage. The last
# round holds 0.15 ns of hold margin, since the third round's estimates of
# its new nets missed by up to 0.17 ns and shift setup has 9 ns to spare.
eco_run = $(orfs) run RUN_SCRIPT=$(abspath flow/route_eco.tcl) ECO_INPUT=$(1) ECO_OUTPUT=$(2) \
    ECO_SPEF_DIR=$(abspath build/signoff/$(3)/parasitics) ECO_HOLD_MARGIN=$(6) CORNERS="slow typ fast" \
    RUN_LOG_NAME_STEM=$(4) ECO_SDC=$(5)
eco_shift_margin := 0.15
eco_parasitics = mkdir -p build/signoff; signoff run signoff/quetta.toml --only parasitics -D final=$(1) --out build/signoff/$(2) \
    -j $(FLOW_THREADS) > build/signoff/$(2).log || true; \
    for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
        test -s build/signoff/$(2)/parasitics/$$corner.spef || { tail build/signoff/$(2).log; exit 1; }; done

$(flow_keys)/eco.key: $(flow_keys)/route.key flow-force
	$(call refresh_key,route,$(flow_keys)/route.key flow/route_eco.tcl eco)

build/signoff/eco_parasitics/parasitics/slow_1p08V_125C.spef: $(flow_results)/5_3_routed.odb
	$(call eco_parasitics,$<,eco_parasitics)

$(flow_results)/5_4_eco_1.odb: $(flow_keys)/eco.key build/signoff/eco_parasitics/parasitics/slow_1p08V_125C.spef \
    | $(flow_results)/5_3_routed.odb
	$(call eco_run,5_3_routed.odb,5_4_eco_1.odb,eco_parasitics,5_4_eco_1,5_route.sdc,0.05)
	test -f $@

build/signoff/eco_parasitics_2/parasitics/slow_1p08V_125C.spef: $(flow_results)/5_4_eco_1.odb
	$(call eco_parasitics,$<,eco_parasitics_2)

$(flow_results)/5_4_eco_2.odb: build/signoff/eco_parasitics_2/parasitics/slow_1p08V_125C.spef
	$(call eco_run,5_4_eco_1.odb,5_4_eco_2.odb,eco_parasitics_2,5_5_eco_2,5_route.sdc,0.05)
	test -f $@

build/signoff/eco_parasitics_3/parasitics/slow_1p08V_125C.spef: $(flow_results)/5_4_eco_2.odb
	$(call eco_parasitics,$<,eco_parasitics_3)

$(flow_results)/5_4_eco_3.odb: build/signoff/eco_parasitics_3/parasitics/slow_1p08V_125C.spef
	$(call eco_run,5_4_eco_2.odb,5_4_eco_3.odb,eco_parasitics_3,5_6_eco_shift,4_2_shift.sdc,0.05)
	test -f $@

$(flow_keys)/eco_shift.key: $(flow_keys)/eco.key flow-force
	$(call refresh_key,route,$(flow_keys)/eco.key shift_rounds $(eco_shift_margin))

build/signoff/eco_parasitics_4/parasitics/slow_1p08V_125C.spef: $(flow_results)/5_4_eco_3.odb
	$(call eco_parasitics,$<,eco_parasitics_4)

$(flow_results)/5_route.odb: $(flow_keys)/eco_shift.key build/signoff/eco_parasitics_4/parasitics/slow_1p08V_125C.spef
	$(call eco_run,5_4_eco_3.odb,5_route.odb,eco_parasitics_4,5_7_eco_shift_2,4_2_shift.sdc,$(eco_shift_margin))
	test -f $@

eco: $(flow_results)/5_route.odb

# final database, netlist, parasitics and GDS
$(flow_keys)/final.key: $(flow_keys)/eco_shift.key flow-force
	$(call refresh_key,final,$(flow_keys)/eco_shift.key)

$(flow_results)/6_final.odb: $(flow_keys)/final.key | $(flow_results)/5_route.odb
	$(orfs) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(flow_results)/6_final.gds: $(flow_results)/6_final.odb
	$(orfs) do-gds

final: $(flow_results)/6_final.odb
gds: $(flow_results)/6_final.gds


# layout picture of the placed chip
runs/placement.png: $(flow_results)/3_place.odb flow/layout_dump.tcl flow/layout_image.py
	mkdir -p $(flow_checks)
	LAYOUT_ODB=$< LAYOUT_DUMP=$(flow_checks)/placed_outlines.txt $(openroad_batch) flow/layout_dump.tcl
	$(FLOW_PYTHON) flow/layout_image.py $(flow_checks)/placed_outlines.txt $@

flow-image: runs/placement.png

# layout picture of the routed chip, signal layers
runs/routed.png: $(flow_results)/6_final.gds flow/routed_image.py
	$(FLOW_PYTHON) flow/routed_image.py $< $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp $@

flow-image-routed: runs/routed.png

# CI: the flow through placement, its checks, and sign-off's early run
placed_odb := $(flow_results)/3_place.odb
check_libs = $(call flow_var,SLOW_LIB_FILES)

check_ci_run = ( for mode in func shift; do \
    CHECK_ODB=$(placed_odb) CHECK_SDC=constraints/$$mode.sdc CHECK_LIBS="$(check_libs)" \
        $(openroad_batch) flow/check_ci.tcl > $(flow_reports)/check_ci_$$mode.log 2>&1 || \
        { grep -v PSM-0039 $(flow_reports)/check_ci_$$mode.log | grep 'FAIL' | head -40; exit 1; }; \
    grep 'note\|CI CHECK' $(flow_reports)/check_ci_$$mode.log; \
    done )

# $(1): database (the placed one by default), $(2): stage, placed or final
check_floorplan_run = ( FLOORPLAN_ODB=$(or $(1),$(placed_odb)) FLOORPLAN_STAGE=$(or $(2),placed) \
    MACRO_PLACE_HALO="$(call flow_var,MACRO_PLACE_HALO)" \
    MIN_ROUTING_LAYER=$(call flow_var,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_var,MAX_ROUTING_LAYER) \
    $(openroad_batch) scripts/check_floorplan.tcl > $(call floorplan_log,$(1),$(2)) 2>&1; \
    status=$$?; grep 'FAIL\|PASS\|utilization\|scan' $(call floorplan_log,$(1),$(2)); exit $$status )
# log beside the database's own reports: the variant's folder name and the stage
floorplan_log = $(flow_reports)/check_floorplan_$(notdir $(patsubst %/,%,$(dir $(or $(1),$(placed_odb)))))_$(or $(2),placed).log

check-ci: $(placed_odb)
	$(check_ci_run)

check-floorplan: $(placed_odb)
	$(check_floorplan_run)

flow-ci: $(placed_odb)
	status=0; \
	$(check_ci_run) || status=1; \
	$(check_floorplan_run) || status=1; \
	signoff run signoff/quetta.toml --early $(placed_odb) --out build/flow/early/$(FLOW_VARIANT) -j 2 || status=1; \
	exit $$status

# each check is shown failing on a copy with deliberate faults
check-ci-bad: $(placed_odb)
	mkdir -p $(flow_checks)
	BAD_INPUT=$(placed_odb) BAD_OUTPUT=$(flow_checks)/ci_bad.odb $(openroad_batch) tests/cases/ci_bad.tcl
	cp constraints/func.sdc $(flow_checks)/ci_bad.sdc
	echo 'set_false_path -from [get_ports no_such_port]' >> $(flow_checks)/ci_bad.sdc
	! CHECK_ODB=$(flow_checks)/ci_bad.odb CHECK_SDC=$(flow_checks)/ci_bad.sdc CHECK_LIBS="$(check_libs)" \
	    $(openroad_batch) flow/check_ci.tcl > $(flow_checks)/ci_bad.log 2>&1
	grep 'FAIL constraint matches nothing: get_ports no_such_port' $(flow_checks)/ci_bad.log
	grep -m 1 'FAIL check_setup: .*/D' $(flow_checks)/ci_bad.log
	grep -m 1 'FAIL macros .* overlap' $(flow_checks)/ci_bad.log
	grep -m 1 'FAIL supply pin .*/VSS is unconnected' $(flow_checks)/ci_bad.log
	@echo "check_ci.tcl failed on the faulty copy, as it must"

check-floorplan-bad: $(placed_odb)
	mkdir -p $(flow_checks)
	BAD_INPUT=$(placed_odb) BAD_OUTPUT=$(flow_checks)/floorplan_bad.odb $(openroad_batch) tests/cases/floorplan_bad.tcl
	! FLOORPLAN_ODB=$(flow_checks)/floorplan_bad.odb MACRO_PLACE_HALO="$(call flow_var,MACRO_PLACE_HALO)" \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal4 \
	    $(openroad_batch) scripts/check_floorplan.tcl > $(flow_checks)/floorplan_bad.log 2>&1
	grep 'FAIL pad u_pad_panel_data_4 is out of order on the south side' $(flow_checks)/floorplan_bad.log
	grep 'FAIL bank 5 is MX, not R0' $(flow_checks)/floorplan_bad.log
	grep -m 1 'FAIL cell .* lies in a macro keep-out' $(flow_checks)/floorplan_bad.log
	grep 'FAIL MAX_ROUTING_LAYER Metal4 against the top layer Metal5' $(flow_checks)/floorplan_bad.log
	grep 'FAIL flip-flop plain_flop has no scan input' $(flow_checks)/floorplan_bad.log
	grep 'FAIL macro extra_sram belongs to no bank' $(flow_checks)/floorplan_bad.log
	grep 'FAIL utilization .* is not within 1.0 of 52%' $(flow_checks)/floorplan_bad.log
	! FLOORPLAN_ODB=$(flow_checks)/floorplan_bad.odb FLOORPLAN_STAGE=final MACRO_PLACE_HALO="$(call flow_var,MACRO_PLACE_HALO)" \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	    $(openroad_batch) scripts/check_floorplan.tcl > $(flow_checks)/floorplan_bad_final.log 2>&1
	grep 'note: utilization is judged on the placed database' $(flow_checks)/floorplan_bad_final.log
	! grep 'FAIL utilization' $(flow_checks)/floorplan_bad_final.log
	grep 'FAIL bank 5 is MX, not R0' $(flow_checks)/floorplan_bad_final.log
	! FLOORPLAN_ODB=$(placed_odb) FLOORPLAN_STAGE=routed MACRO_PLACE_HALO="$(call flow_var,MACRO_PLACE_HALO)" \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	    $(openroad_batch) scripts/check_floorplan.tcl > $(flow_checks)/floorplan_bad_stage.log 2>&1
	grep 'FLOORPLAN CHECK FAIL: FLOORPLAN_STAGE is routed' $(flow_checks)/floorplan_bad_stage.log
	@echo "check_floorplan.tcl failed on the faulty copy, as it must"

# panel bus at the extremes of the core_clk duty cycle; DUTY_ODB and DUTY_SPEF
# name a database after the clock tree and its parasitics
DUTY_ODB ?= $(flow_results)/4_cts.odb
DUTY_SPEF ?=

# the duty check's working folder; each chip's sign-off make names its own
DUTY_OUT ?= $(flow_checks)/duty

check-duty-cycle:
	DUTY_SLOW_LIBS="$(call flow_var,SLOW_LIB_FILES)" DUTY_FAST_LIBS="$(call flow_var,FAST_LIB_FILES)" \
	    DUTY_DIR=$(DUTY_OUT) tclsh scripts/check_duty_cycle.tcl $(DUTY_ODB) $(DUTY_SPEF)

check-duty-cycle-bad:
	! DUTY_SLOW_LIBS="$(call flow_var,SLOW_LIB_FILES)" DUTY_FAST_LIBS="$(call flow_var,FAST_LIB_FILES)" \
	    DUTY_DIR=$(flow_checks)/duty_bad DUTY_CYCLES="0.35" \
	    tclsh scripts/check_duty_cycle.tcl $(DUTY_ODB) $(DUTY_SPEF) > $(flow_checks)/duty_bad.log 2>&1
	cat $(flow_checks)/duty_bad.log
	grep 'DUTY CYCLE FAIL: negative slack on the panel bus' $(flow_checks)/duty_bad.log
	! tclsh scripts/check_duty_cycle.tcl $(flow_checks)/no_such.odb > $(flow_checks)/duty_missing.log 2>&1
	grep 'DUTY CYCLE FAIL: no database' $(flow_checks)/duty_missing.log
	grep -v 'set_output_delay -clock panel_clk' constraints/func.sdc > $(flow_checks)/duty_unconstrained.sdc
	! DUTY_SLOW_LIBS="$(call flow_var,SLOW_LIB_FILES)" DUTY_FAST_LIBS="$(call flow_var,FAST_LIB_FILES)" \
	    DUTY_DIR=$(flow_checks)/duty_unconstrained DUTY_SDC=$(flow_checks)/duty_unconstrained.sdc \
	    tclsh scripts/check_duty_cycle.tcl $(DUTY_ODB) $(DUTY_SPEF) > $(flow_checks)/duty_unconstrained.log 2>&1
	grep 'DUTY CYCLE FAIL: .*no setup path to the panel outputs' $(flow_checks)/duty_unconstrained.log
	@echo "check_duty_cycle.tcl failed on the bad inputs, as it must"

# SRAM clock lead after the tree; LEAD_ODB and LEAD_SPEF name a database
# with its tree and, once routed, its parasitics
LEAD_ODB ?= $(flow_results)/4_cts.odb
LEAD_SPEF ?=
# the lead check's log; each chip's sign-off make names its own
LEAD_LOG ?= $(flow_checks)/clock_lead.log
lead_run = LEAD_ODB=$(1) LEAD_SPEF=$(2) LEAD_LIBS="$(call flow_var,SLOW_LIB_FILES)" \
    $(openroad_batch) scripts/check_clock_lead.tcl

check-clock-lead:
	mkdir -p $(flow_checks)
	$(call lead_run,$(LEAD_ODB),$(LEAD_SPEF)) > $(LEAD_LOG) 2>&1; \
	    status=$$?; grep -v '^ *[0-9]*#' $(LEAD_LOG) | grep 'gen_bank\|sram\|FAIL\|PASS'; exit $$status

check-clock-lead-bad:
	mkdir -p $(flow_checks)
	BAD_INPUT=$(LEAD_ODB) BAD_OUTPUT=$(flow_checks)/clock_lead_bad.odb $(openroad_batch) tests/cases/clock_lead_bad.tcl
	! $(call lead_run,$(flow_checks)/clock_lead_bad.odb,) > $(flow_checks)/clock_lead_bad.log 2>&1
	grep 'FAIL u_core/gen_bank\[0\].* leads its launching registers by' $(flow_checks)/clock_lead_bad.log
	! $(call lead_run,$(flow_checks)/no_such.odb,) > $(flow_checks)/clock_lead_missing.log 2>&1
	grep 'CLOCK LEAD FAIL: no database' $(flow_checks)/clock_lead_missing.log
	@echo "check_clock_lead.tcl failed on the bad inputs, as it must"

flow-faults: check-ci-bad check-floorplan-bad check-duty-cycle-bad check-clock-lead-bad

# whole sign-off run on the routed chip, then the project's own checks; every
# part runs, and the target fails if any of them does. The ECO chip
# (flow/eco_flow.mk) follows the frozen one.
final_odb := $(flow_results)/6_final.odb
chip_gds := $(flow_results)/quetta_chip.gds
final_spef := $(flow_results)/6_final.spef

# sign-off under /usr/bin/time, then the own checks on one chip:
# configuration, output name, final database, chain description, flow SPEF
# and the four-state design description
signoff_chip = status=0; \
	mkdir -p build/signoff; \
	/usr/bin/time -v -o build/signoff/$(2)_time.log \
	    signoff run signoff/$(1) -j $(FLOW_THREADS) --out build/signoff/$(2) $(SIGNOFF_ARGS) || status=1; \
	grep 'Maximum resident\|Elapsed' build/signoff/$(2)_time.log || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_ODB=$(3) SCAN_CHAINS=$(4) scan_out=build/scan/$(2) || status=1; \
	$(MAKE) --no-print-directory xcheck XCHECK_DESIGN=$(6) XCHECK_DIR=build/xcheck/$(2) || status=1; \
	$(MAKE) --no-print-directory check-clock-lead LEAD_ODB=$(3) LEAD_LOG=$(flow_checks)/clock_lead_$(2).log \
	    LEAD_SPEF=build/signoff/$(2)/parasitics/slow_1p08V_125C.spef || status=1; \
	$(call check_floorplan_run,$(placed_odb),placed) || status=1; \
	$(call check_floorplan_run,$(3),final) || status=1; \
	$(MAKE) --no-print-directory check-duty-cycle DUTY_ODB=$(3) DUTY_SPEF=$(5) DUTY_OUT=$(flow_checks)/duty_$(2) \
	    || status=1; \
	exit $$status

# sign-off refuses --record and --release in one run, since a release compares
# its figures with the record; refuse them before the flow starts
ifneq ($(and $(filter --record,$(SIGNOFF_ARGS)),$(filter --release,$(SIGNOFF_ARGS))),)
$(error SIGNOFF_ARGS: --record and --release go in runs of their own)
endif

signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-quetta || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

signoff-quetta: $(chip_gds)
	$(call signoff_chip,quetta.toml,quetta,$(final_odb),$(flow_results)/scan_chains.txt,$(final_spef),design.json)

# stage by stage comparison with another build of the same commit
# (OTHER is that build's project folder)
compare-builds:
	test -d "$(OTHER)/$(flow_results)"
	flow/compare_builds.sh $(flow_results) $(OTHER)/$(flow_results) build/flow/compare/$(FLOW_VARIANT)
