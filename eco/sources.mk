# Patched sources: copies of the released RTL, bench, model and cases
#
# Releases 1.1, 1.3, 1.4, 1.5, 1.6 and 1.7 each read a copy of their own under
# their results folder, patched in order. rtl/ and the released bench stay as they
# are.

ECO := segura_tq_eco
ECO_RESULTS := $(BUILD)/$(ECO)
ECO_SRC := $(ECO_RESULTS)/src
ECO_SIGNOFF_CONFIG := signoff/$(ECO).toml
ECO_PATCHES := eco/release_1_1_rtl.patch eco/release_1_1_tests.patch
ECO_COPIED := $(sort $(shell find rtl tb model tests/cases -type f ! -name '*.pyc' ! -path '*/__pycache__/*'))
ECO_RTL := $(sort $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(wildcard rtl/*.sv)))
ECO_SOURCES := $(ECO_SRC)/.patched

LP := segura_tq_lp
LP_RESULTS := $(BUILD)/$(LP)
LP_SRC := $(LP_RESULTS)/src
LP_PATCHES := $(ECO_PATCHES) eco/release_1_3_rtl.patch
LP_RTL := $(sort $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(wildcard rtl/*.sv)))
LP_SOURCES := $(LP_SRC)/.patched

LP_ECO := segura_tq_lp_eco
LP_ECO_RESULTS := $(BUILD)/$(LP_ECO)
LP_ECO_SRC := $(LP_ECO_RESULTS)/src
LP_ECO_PATCHES := $(LP_PATCHES) eco/release_1_4_rtl.patch eco/release_1_4_tests.patch
LP_ECO_RTL := $(sort $(patsubst rtl/%,$(LP_ECO_SRC)/rtl/%,$(wildcard rtl/*.sv)))
LP_ECO_SOURCES := $(LP_ECO_SRC)/.patched

# release 1.5 has release 1.4's function and bench, so its patches
COMPACT := segura_tq_compact
COMPACT_RESULTS := $(BUILD)/$(COMPACT)
COMPACT_SRC := $(COMPACT_RESULTS)/src
COMPACT_PATCHES := $(LP_ECO_PATCHES)
COMPACT_RTL := $(sort $(patsubst rtl/%,$(COMPACT_SRC)/rtl/%,$(wildcard rtl/*.sv)))
COMPACT_SOURCES := $(COMPACT_SRC)/.patched

# release 1.6 is release 1.4 built with 16 multiply-accumulators per engine
M16 := segura_tq_m16
M16_RESULTS := $(BUILD)/$(M16)
M16_SRC := $(M16_RESULTS)/src
M16_PATCHES := $(LP_ECO_PATCHES) eco/release_1_6_rtl.patch
M16_RTL := $(sort $(patsubst rtl/%,$(M16_SRC)/rtl/%,$(wildcard rtl/*.sv)))
M16_SOURCES := $(M16_SRC)/.patched

# release 1.7 is release 1.6 at 1.1 GHz, with a patch of its own on top
M16_1100 := segura_tq_m16_1100
M16_1100_RESULTS := $(BUILD)/$(M16_1100)
M16_1100_SRC := $(M16_1100_RESULTS)/src
M16_1100_PATCHES := $(M16_PATCHES) eco/release_1_7_rtl.patch
M16_1100_RTL := $(sort $(patsubst rtl/%,$(M16_1100_SRC)/rtl/%,$(wildcard rtl/*.sv)))
M16_1100_SOURCES := $(M16_1100_SRC)/.patched

.PHONY: eco-sources lp-sources lp-eco-sources compact-sources m16-sources m16-1100-sources ci-eco-signoff

eco-sources: $(ECO_SOURCES)
lp-sources: $(LP_SOURCES)
lp-eco-sources: $(LP_ECO_SOURCES)
compact-sources: $(COMPACT_SOURCES)
m16-sources: $(M16_SOURCES)
m16-1100-sources: $(M16_1100_SOURCES)

# A copy is patched in a folder of its own and renamed into place, so a
# patch that fails leaves the old copy as it was. The old copy is moved aside
# just before, so a run that opens the copy meanwhile can miss it only between
# the two renames. A hunk that needs fuzz is refused, and any refused hunk
# fails the target. The stamp takes no settings of the target that asks for
# the copy, such as a synthesis that reads it, so that every make sees the
# same sum.
# patched_copy: $(1) the copy's folder, $(2) its results folder, $(3) the
# patches in order, $(4) the copy's RTL files
define patched_copy
$(2)/src.sha256: STAMP_SETTINGS =
$(2)/src.sha256: $(ECO_COPIED) $(3) eco/sources.mk

$(4): $(1)/.patched ;

$(1)/.patched: $(2)/src.sha256
	rm -rf $(1).new $(1).old
	mkdir -p $(1).new
	cp --parents $(ECO_COPIED) $(1).new/
	for patch_file in $(3); do \
	    echo "applying $$$$patch_file"; \
	    patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- \
	        -d $(1).new -i $(abspath .)/$$$$patch_file || { rm -rf $(1).new; exit 1; }; \
	done
	touch $(1).new/.patched
	if [ -e $(1) ] || [ -L $(1) ]; then mv -T $(1) $(1).old; fi
	mv -T $(1).new $(1)
	rm -rf $(1).old
endef

$(eval $(call patched_copy,$(ECO_SRC),$(ECO_RESULTS),$(ECO_PATCHES),$(ECO_RTL)))
$(eval $(call patched_copy,$(LP_SRC),$(LP_RESULTS),$(LP_PATCHES),$(LP_RTL)))
$(eval $(call patched_copy,$(LP_ECO_SRC),$(LP_ECO_RESULTS),$(LP_ECO_PATCHES),$(LP_ECO_RTL)))
$(eval $(call patched_copy,$(COMPACT_SRC),$(COMPACT_RESULTS),$(COMPACT_PATCHES),$(COMPACT_RTL)))
$(eval $(call patched_copy,$(M16_SRC),$(M16_RESULTS),$(M16_PATCHES),$(M16_RTL)))
$(eval $(call patched_copy,$(M16_1100_SRC),$(M16_1100_RESULTS),$(M16_1100_PATCHES),$(M16_1100_RTL)))

# Sign-off checks of the patched RTL and bench in CI
# Coverage and mutants of release 1.1 take about 7 minutes, which would take
# CI past its 20 minutes, so they are left to the whole sign-off run. Give
# ECO_CI_CHECKS=lock,design,bench,coverage,mutants to run them here.
ECO_CI_CHECKS ?= lock,design,bench

ci-eco-signoff: eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(ECO_CI_CHECKS)
