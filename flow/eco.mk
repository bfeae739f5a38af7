ECO_CONFIG := signoff/quetta_eco.toml
ECO_SIGNOFF_CORES ?= 4

eco_dir := build/eco
eco_src := $(eco_dir)/src

.PHONY: eco-source eco-bench eco-model eco-mutants eco-coverage eco-force

eco-force:

# patched copy of the sources
# The copy is redone when the digest of the sources, the patches or this file
# changes, so make sees a new date on the key only when their content differs.
eco_digest = { find rtl tb model tests -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum; \
    sha256sum design.json scripts/check_model_agreement.py flow/eco.mk eco/rtl.patch \
    $(wildcard eco/bench.patch eco/model.patch); } | sha256sum

$(eco_dir)/source.key: eco-force
	@mkdir -p $(@D)
	@$(eco_digest) > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "eco-source: inputs changed"; fi

# design.json of the copy, with every path into the copied trees moved under it
define eco_design_script
import json, sys
root = sys.argv[1]
trees = ("rtl", "tb", "model", "tests")
def move(value):
    if isinstance(value, str) and value.split("/")[0] in trees:
        return root + "/" + value
    if isinstance(value, list):
        return [move(item) for item in value]
    if isinstance(value, dict):
        return {key: move(item) for key, item in value.items()}
    return value
design = json.load(open(root + "/design.json"))
json.dump(move(design), sys.stdout, indent=2)
print()
endef
export eco_design_script

$(eco_dir)/design.json: $(eco_dir)/source.key
	rm -rf $(eco_src) $@
	mkdir -p $(eco_src)
	cp -r rtl tb model tests design.json $(eco_src)/
	mkdir -p $(eco_src)/scripts
	cp scripts/check_model_agreement.py $(eco_src)/scripts/
	patch -p1 --forward --no-backup-if-mismatch -d $(eco_src) < eco/rtl.patch
	if [ -f eco/bench.patch ]; then patch -p1 --forward --no-backup-if-mismatch -d $(eco_src) < eco/bench.patch; fi
	if [ -f eco/model.patch ]; then patch -p1 --forward --no-backup-if-mismatch -d $(eco_src) < eco/model.patch; fi
	python3 -c "$$eco_design_script" $(eco_src) > $@.new
	mv $@.new $@

eco-source: $(eco_dir)/design.json

# sign-off function checks on the patched copy
eco-bench: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(ECO_SIGNOFF_CORES) --out $(eco_dir)/signoff/bench

# patched model's tests, then its agreement with the logs of the last eco-bench
# The logs must be newer than the patched copy's key, which takes a new date
# only when the sources or patches change, so stale logs fail here.
eco-model: eco-source
	@test $(eco_dir)/signoff/bench/report.json -nt $(eco_dir)/source.key || \
	    { echo "eco-model: no bench report newer than the patched sources, run make eco-bench first"; exit 1; }
	mkdir -p $(eco_dir)/model
	cd $(eco_src)/model && MODEL_OUT=$(abspath $(eco_dir)/model) python3 -m unittest test_quetta_model test_check_agreement
	python3 $(eco_src)/scripts/check_model_agreement.py $(eco_dir)/signoff/bench

eco-mutants: eco-source
	signoff run $(ECO_CONFIG) --only mutants -j $(ECO_SIGNOFF_CORES) --out $(eco_dir)/signoff/mutants

eco-coverage: eco-source
	signoff run $(ECO_CONFIG) --only coverage -j $(ECO_SIGNOFF_CORES) --out $(eco_dir)/signoff/coverage
