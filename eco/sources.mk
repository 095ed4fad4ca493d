# Release 1.1 sources: a patched copy of the released RTL, bench, model and cases

ECO := segura_tq_eco
ECO_RESULTS := $(BUILD)/$(ECO)
ECO_SRC := $(ECO_RESULTS)/src
ECO_SIGNOFF_CONFIG := signoff/$(ECO).toml
ECO_PATCHES := eco/release_1_1_rtl.patch eco/release_1_1_tests.patch
ECO_COPIED := $(sort $(shell find rtl tb model tests/cases -type f ! -name '*.pyc' ! -path '*/__pycache__/*'))
ECO_RTL := $(sort $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(wildcard rtl/*.sv)))
ECO_SOURCES := $(ECO_SRC)/.patched

.PHONY: eco-sources ci-eco-signoff

eco-sources: $(ECO_SOURCES)

$(ECO_RTL): $(ECO_SOURCES) ;

# The copy is patched in a folder of its own and swapped with the old one in
# a single rename, so a patch that fails leaves the old copy as it was, and a
# run that reads the copy meanwhile never finds it missing. A hunk that needs
# fuzz is refused, and any refused hunk fails the target.
# The stamp takes no settings of the target that asks for the copy, such as a
# synthesis that reads it, so that every make sees the same sum.
$(ECO_RESULTS)/src.sha256: STAMP_SETTINGS =
$(ECO_RESULTS)/src.sha256: $(ECO_COPIED) $(ECO_PATCHES) eco/sources.mk

$(ECO_SOURCES): $(ECO_RESULTS)/src.sha256
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp --parents $(ECO_COPIED) $(ECO_SRC).new/
	for patch_file in $(ECO_PATCHES); do \
	    echo "applying $$patch_file"; \
	    patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- \
	        -d $(ECO_SRC).new -i $(abspath .)/$$patch_file || { rm -rf $(ECO_SRC).new; exit 1; }; \
	done
	touch $(ECO_SRC).new/.patched
	if [ -d $(ECO_SRC) ]; then mv --exchange -T $(ECO_SRC).new $(ECO_SRC); else mv -T $(ECO_SRC).new $(ECO_SRC); fi
	rm -rf $(ECO_SRC).new

# Sign-off checks of the patched RTL and bench in CI
# Coverage and mutants of release 1.1 take about 7 minutes, which would take
# CI past its 20 minutes, so they are left to the whole sign-off run. Give
# ECO_CI_CHECKS=lock,design,bench,coverage,mutants to run them here.
ECO_CI_CHECKS ?= lock,design,bench

ci-eco-signoff: eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(ECO_CI_CHECKS)
