ECO_VARIANT ?= eco
ECO_START ?= $(flow_results)/6_final.odb
ECO_HOLD_MARGIN ?= 0.05

eco_results := build/flow/results/ihp-sg13g2/quetta/$(ECO_VARIANT)
eco_reports := build/flow/reports/ihp-sg13g2/quetta/$(ECO_VARIANT)
eco_keys := build/flow/keys/$(ECO_VARIANT)
eco_orfs := $(orfs_launch) $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(flow_config) \
    FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(FLOW_THREADS)
eco_start_sdc = $(dir $(ECO_START))6_final.sdc
eco_start_spef = $(dir $(ECO_START))6_final.spef
eco_verilog := $(addprefix $(abspath $(eco_src))/,rtl/quetta_pkg.sv \
    $(filter-out rtl/quetta_pkg.sv,$(sort $(wildcard rtl/quetta_*.sv))))
eco_chip_gds := $(eco_results)/quetta_chip.gds

.PHONY: eco-chip eco-synth eco-patch signoff-eco

# synthesis of the patched RTL, the netlist that sign-off proves the ECO against
$(eco_keys)/synth.key: eco-source $(sram_views) flow-force
	$(call refresh_key,synth,$(eco_verilog))

$(eco_results)/1_2_yosys.v: $(eco_keys)/synth.key
	$(eco_orfs) VERILOG_FILES="$(eco_verilog)" do-yosys-canonicalize do-yosys

eco-synth: $(eco_results)/1_2_yosys.v

# the change on the frozen chip's final database, with its chain description
$(eco_keys)/patch.key: $(ECO_START) flow-force
	$(call refresh_key,route,$(ECO_START) $(eco_start_sdc) $(eco_start_spef) flow/eco_patch.tcl \
	    $(ECO_HOLD_MARGIN))

$(eco_results)/5_route.odb: $(eco_keys)/patch.key
	$(eco_orfs) run RUN_SCRIPT=$(abspath flow/eco_patch.tcl) ECO_START=$(abspath $(ECO_START)) \
	    ECO_SDC=$(abspath $(eco_start_sdc)) ECO_SPEF=$(abspath $(eco_start_spef)) \
	    ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) RUN_LOG_NAME_STEM=5_eco_patch
	test -f $@
	test -f $(eco_results)/scan_chains.txt

eco-patch: $(eco_results)/5_route.odb

# final database, netlist, parasitics and GDS
$(eco_keys)/final.key: $(eco_keys)/patch.key flow-force
	$(call refresh_key,final,$(eco_keys)/patch.key)

$(eco_results)/6_final.odb: $(eco_keys)/final.key | $(eco_results)/5_route.odb
	$(eco_orfs) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(eco_results)/6_final.gds: $(eco_results)/6_final.odb
	$(eco_orfs) do-gds

# seal ring and density fill, as for the frozen chip
$(eco_chip_gds): $(eco_results)/6_final.gds flow/seal_ring.py flow/density_fill.py
	$(call seal_and_fill,$<,$@,$(eco_results),$(eco_reports))

eco-chip: $(eco_results)/1_2_yosys.v $(eco_chip_gds)

# whole sign-off run on the ECO chip, then the own checks on it
signoff-eco: eco-chip
	$(call signoff_chip,quetta_eco.toml,quetta_eco,$(eco_results)/6_final.odb,$(eco_results)/scan_chains.txt,$(eco_results)/6_final.spef,$(eco_dir)/design.json)

# layout picture of the ECO chip, signal layers
runs/routed_eco.png: $(eco_results)/6_final.gds flow/routed_image.py
	$(FLOW_PYTHON) flow/routed_image.py $< $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp $@
