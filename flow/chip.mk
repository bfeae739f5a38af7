# seal ring and density fill in the top cell of the streamed GDS
# The fill is the project's own, in tiles, and not the kit's filler script,
# whose Activ step does not end in reasonable time on a die of this size and
# whose Metal1 squares miss the space between the rails of the filler cells.
kit_klayout_env := KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2

# seal ring and fill of one chip: streamed GDS, chip GDS, results and reports
define seal_and_fill
	mkdir -p $(4)
	$(kit_klayout_env) klayout -n sg13g2 -zz -r flow/seal_ring.py -rd die="$(call flow_var,DIE_AREA)" \
	    -rd input=$(1) -rd output=$(3)/6_sealed.gds > $(4)/seal_ring.log 2>&1
	klayout -zz -r flow/density_fill.py -rd input=$(3)/6_sealed.gds -rd output=$(2).new \
	    -rd core="$(call flow_var,CORE_AREA)" -rd threads=$(FLOW_THREADS) \
	    > $(4)/density_fill.log 2>&1
	rm $(3)/6_sealed.gds
	mv $(2).new $(2)
	tail -1 $(4)/seal_ring.log
	tail -10 $(4)/density_fill.log
endef

$(chip_gds): $(flow_results)/6_final.gds flow/seal_ring.py flow/density_fill.py
	$(call seal_and_fill,$<,$@,$(flow_results),$(flow_reports))

chip: $(chip_gds)
