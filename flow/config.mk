flow_dir := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
project_dir := $(abspath $(flow_dir)/..)

# design
export DESIGN_NAME = quetta_chip
export DESIGN_NICKNAME = quetta
export PLATFORM = ihp-sg13g2
export WORK_HOME ?= $(project_dir)/build/flow
export FLOW_VARIANT ?= base

export VERILOG_FILES ?= $(project_dir)/rtl/quetta_pkg.sv \
    $(filter-out %/quetta_pkg.sv,$(sort $(wildcard $(project_dir)/rtl/quetta_*.sv)))
export SDC_FILE = $(project_dir)/constraints/func.sdc

# kit views, slow and fast
# The SRAM's Liberty comes from flow.mk with the unit of its A_DOUT
# max_capacitance corrected (6.4e-14 pF for 64 fF), since the resizer stops on
# the kit's value.
sram = RM_IHPSG13_1P_2048x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(sram).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(sram).gds
export ADDITIONAL_SLOW_LIBS = $(WORK_HOME)/views/$(sram)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(WORK_HOME)/views/$(sram)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(WORK_HOME)/views/$(sram)_typ_1p20V_25C.lib
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1

# the platform cannot read the period from func.sdc, which computes it
export ABC_CLOCK_PERIOD_IN_PS = 11111
export REMOVE_ABC_BUFFERS = 1

# pads are instantiated by hand and never used as buffers
export DONT_USE_CELLS = sg13g2_IOPadIn sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA \
    sg13g2_IOPadOut30mA sg13g2_IOPadTriOut4mA sg13g2_IOPadTriOut16mA \
    sg13g2_IOPadTriOut30mA sg13g2_IOPadInOut4mA sg13g2_IOPadInOut16mA \
    sg13g2_IOPadInOut30mA sg13g2_IOPadAnalog sg13g2_IOPadVdd sg13g2_IOPadVss \
    sg13g2_IOPadIOVdd sg13g2_IOPadIOVss

# floorplan
# The south row sets the width: 53 pads of 80 um, 9 fillers of 1 um, two
# corners of 180 um and 140 um of bond pad and seal ring each side. The core
# is 818 rows tall, which puts cells and macros at 52% of it with the RTL of
# six orderings; the height is set again at RTL freeze. The core keeps at
# least 30 um inside the pads for the power ring and lies on the site and
# row grid.
export DIE_AREA = 0 0 4889 3800
export CORE_AREA = 350.4 351.54 4538.4 3443.58
export FOOTPRINT_TCL = $(flow_dir)/pad_ring.tcl
export POST_FLOORPLAN_TCL = $(flow_dir)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(flow_dir)/macro_place.tcl
export MACRO_PLACE_HALO = 15 15
export TAPCELL_TCL = $(flow_dir)/rows.tcl
export PDN_TCL = $(flow_dir)/power_grid.tcl
export MAKE_TRACKS = $(flow_dir)/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(flow_dir)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(flow_dir)/connect_supplies.tcl

# clock tree
# The tree starts at the root buffer in the middle of the south strip, and
# the SRAM clock pins join it afterwards, ahead of their registers. The
# builder's own arguments replace the cluster size and buffer distance, so
# they are repeated here to keep the fanout limit of 8. The trunk and root
# are sg13g2_buf_16, which the builder's buffer list leaves out, since it
# skips a net whose driver is one of its own clock buffers.
export PRE_CTS_TCL = $(flow_dir)/clock_root.tcl
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
    -distance_between_buffers 100 -repair_clock_nets -apply_ndr none \
    -buf_list "sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8"
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(flow_dir)/clock_repair.tcl
export FUNC_SDC = $(project_dir)/constraints/func.sdc
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.08

# routing
export FASTROUTE_TCL = $(flow_dir)/route_layers.tcl
# Filler cells, widest first and no decap cells. Rows covered only by
# sg13g2_fill_1 and _2 leave no room for Activ fill, which broke the 800 um
# Activ window density under the south strip; the 4 and 8 wide fillers take
# Activ fill, and four times fewer filler instances lighten every later step.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
