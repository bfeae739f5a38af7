# seal ring and density fill in the top cell of the streamed GDS
# The kit's filler runs without its Activ and GatPoly step, which does not end
# in reasonable time on a die of this size.
kit_klayout := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
kit_klayout_env := KLAYOUT_PATH=$(kit_klayout) PDK=ihp-sg13g2

$(chip_gds): $(flow_results)/6_final.gds flow/seal_ring.py flow/fill_flatten.py
	$(kit_klayout_env) klayout -n sg13g2 -zz -r flow/seal_ring.py -rd die="$(call flow_var,DIE_AREA)" \
	    -rd input=$< -rd output=$(flow_results)/6_sealed.gds > $(flow_reports)/seal_ring.log 2>&1
	$(kit_klayout_env) klayout -n sg13g2 -zz -r $(kit_klayout)/tech/scripts/filler.py \
	    -rd output_file=$(flow_results)/6_filled.gds -rd no_activ $(flow_results)/6_sealed.gds \
	    > $(flow_reports)/filler.log 2>&1
	klayout -zz -r flow/fill_flatten.py -rd input=$(flow_results)/6_filled.gds -rd output=$@.new \
	    > $(flow_reports)/fill_flatten.log 2>&1
	mv $@.new $@
	tail -1 $(flow_reports)/seal_ring.log
	tail -8 $(flow_reports)/fill_flatten.log

chip: $(chip_gds)
