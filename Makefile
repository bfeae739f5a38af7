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

.PHONY: help bench mutants coverage ci handoff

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
