# seal ring and density fill in the top cell of the streamed GDS
# The fill is the project's own, in tiles, and not the kit's filler script,
# whose Activ step does not end in reasonable time on a die of this size and
# whose Metal1 squares miss the space between the rails of the filler cells.
kit_klayout_env := KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2

$(chip_gds): $(flow_results)/6_final.gds flow/seal_ring.py flow/density_fill.py
	$(kit_klayout_env) klayout -n sg13g2 -zz -r flow/seal_ring.py -rd die="$(call flow_var,DIE_AREA)" \
	    -rd input=$< -rd output=$(flow_results)/6_sealed.gds > $(flow_reports)/seal_ring.log 2>&1
	klayout -zz -r flow/density_fill.py -rd input=$(flow_results)/6_sealed.gds -rd output=$@.new \
	    -rd core="$(call flow_var,CORE_AREA)" -rd threads=$(FLOW_THREADS) \
	    > $(flow_reports)/density_fill.log 2>&1
	rm $(flow_results)/6_sealed.gds
	mv $@.new $@
	tail -1 $(flow_reports)/seal_ring.log
	tail -10 $(flow_reports)/density_fill.log

chip: $(chip_gds)
