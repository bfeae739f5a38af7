XCHECK_DIR ?= build/xcheck
XCHECK_DESIGN ?= design.json

xcheck_kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref
xcheck_models := $(xcheck_kit)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(xcheck_kit)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(xcheck_kit)/sg13g2_io/verilog/sg13g2_io.v \
    $(xcheck_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(xcheck_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v
xcheck_rtl := $(shell jq -r '.files[]' $(XCHECK_DESIGN))
xcheck_bench := tb/xcheck/quetta_xcheck_tb.sv
xcheck_compile := iverilog -g2012 -DFUNCTIONAL -s quetta_xcheck_tb

# the kit's specify blocks give hundreds of these lines, so they stay in the log
xcheck_kit_sorry := sorry: ifnone with an edge-sensitive path

.PHONY: xcheck xcheck-bad

# four-state run from an unknown start
$(XCHECK_DIR)/xcheck.vvp: $(XCHECK_DESIGN) $(xcheck_models) $(xcheck_rtl) $(xcheck_bench)
	@test -n "$(xcheck_rtl)" || { echo "XCHECK FAIL: no RTL files listed in $(XCHECK_DESIGN)"; exit 1; }
	mkdir -p $(@D)
	$(xcheck_compile) -o $@ $(xcheck_models) $(xcheck_rtl) $(xcheck_bench) > $(@D)/compile.log 2>&1; \
	    status=$$?; grep -v "$(xcheck_kit_sorry)" $(@D)/compile.log; test $$status -eq 0 || { rm -f $@; exit 1; }

xcheck: $(XCHECK_DIR)/xcheck.vvp
	vvp -n $< > $(XCHECK_DIR)/xcheck.log 2>&1; status=$$?; cat $(XCHECK_DIR)/xcheck.log; exit $$status
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# faulty copies of the panel output
# the plane counter without its reset leaves panel_xfer unknown after reset, and
# the output registers without theirs are unknown until the first edge in reset
$(XCHECK_DIR)/bad/counter/quetta_panel_output.sv: rtl/quetta_panel_output.sv
	mkdir -p $(@D)
	perl -0pe 's/always_ff \@\(posedge clk or negedge rst_n\) begin\n(\s*)if \(!rst_n\) begin\n\s*word_active <= 1\x27b0;\n\s*word_count <= \x270;\n\s*end else if/always_ff \@(posedge clk) begin\n$$1if/' $< > $@
	! cmp -s $< $@

$(XCHECK_DIR)/bad/outputs/quetta_panel_output.sv: rtl/quetta_panel_output.sv
	mkdir -p $(@D)
	perl -0pe 's/always_ff \@\(posedge clk or negedge rst_n\) begin\n(\s*)if \(!rst_n\) begin\n\s*data_out <= \x270;\n\s*panel_start <= 1\x27b0;\n\s*panel_xfer <= 1\x27b0;\n\s*end else begin/always_ff \@(posedge clk) begin\n$$1begin/' $< > $@
	! cmp -s $< $@

$(XCHECK_DIR)/bad/%/xcheck.vvp: $(XCHECK_DIR)/bad/%/quetta_panel_output.sv $(xcheck_models) $(xcheck_rtl) $(xcheck_bench)
	$(xcheck_compile) -o $@ $(xcheck_models) $(patsubst rtl/quetta_panel_output.sv,$<,$(xcheck_rtl)) $(xcheck_bench) \
	    > $(@D)/compile.log 2>&1; status=$$?; grep -v "$(xcheck_kit_sorry)" $(@D)/compile.log; test $$status -eq 0 || { rm -f $@; exit 1; }

xcheck-bad: $(XCHECK_DIR)/bad/counter/xcheck.vvp $(XCHECK_DIR)/bad/outputs/xcheck.vvp
	! vvp -n $(XCHECK_DIR)/bad/counter/xcheck.vvp > $(XCHECK_DIR)/bad/counter/xcheck.log 2>&1
	grep -m 1 'XCHECK FAIL: panel_xfer is x after reset' $(XCHECK_DIR)/bad/counter/xcheck.log
	grep '^XCHECK:' $(XCHECK_DIR)/bad/counter/xcheck.log
	! vvp -n $(XCHECK_DIR)/bad/outputs/xcheck.vvp > $(XCHECK_DIR)/bad/outputs/xcheck.log 2>&1
	grep -m 1 'XCHECK FAIL: panel_xfer is x at reset assertion' $(XCHECK_DIR)/bad/outputs/xcheck.log
	grep '^XCHECK:' $(XCHECK_DIR)/bad/outputs/xcheck.log
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xcheck XCHECK_DIR=$(XCHECK_DIR)/bad/no_kit \
	    PDK_ROOT=$(XCHECK_DIR)/bad/no_kit > $(XCHECK_DIR)/bad/no_kit.log 2>&1
	grep 'No rule to make target .*/sg13g2_udp\.v' $(XCHECK_DIR)/bad/no_kit.log
	@echo "xcheck failed on the faulty copies and without the kit models, as it must"
