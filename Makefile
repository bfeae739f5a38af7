SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/quetta.toml
SIGNOFF_CORES ?= 8

-include model/model.mk
-include flow/flow.mk
-include flow/chip.mk
-include flow/scan.mk
-include flow/xcheck.mk
-include flow/eco.mk
-include flow/eco_flow.mk
-include flow/handoff.mk
-include flow/limits.mk

.PHONY: help bench mutants coverage ci handoff extra-drc

help:
	@echo "make ci        checks run on every landing"
	@echo "make bench     lock, design and bench through signoff"
	@echo "make model     reference model on tests/cases"
	@echo "make place     flow through detailed placement"
	@echo "make signoff   whole sign-off run, frozen and ECO chips"
	@echo "make handoff   hand-off views of the final chip"

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage -j $(SIGNOFF_CORES) --out build/signoff/coverage

ci:
	scripts/ci.sh

# drc with the kit's extra rules, which release runs of over 10,000 cells leave
# out; each configuration is its chip's with only [decks] changed
signoff/%_extra_drc.toml: signoff/%.toml
	{ echo "# generated from $< by make $@: only [decks] differs"; \
	    sed 's/^extra_rules = false$$/extra_rules = true/' $<; } > $@.new
	grep -q '^extra_rules = true$$' $@.new
	mv $@.new $@

extra-drc: signoff/quetta_extra_drc.toml signoff/quetta_eco_extra_drc.toml
	signoff run signoff/quetta_extra_drc.toml --only drc -j $(SIGNOFF_CORES) --out build/signoff/quetta_extra_drc
	signoff run signoff/quetta_eco_extra_drc.toml --only drc -j $(SIGNOFF_CORES) --out build/signoff/quetta_eco_extra_drc
