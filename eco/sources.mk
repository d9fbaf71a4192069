BUILD ?= build

# release 1.0's sources: the present ones with the 1.1 change taken back. the
# layout flow of both levels builds release 1.0's databases from them, and
# the change reaches the layout only through the ECO of eco/eco.mk.
ECO_PATCH := eco/residue_injection.patch
FROZEN_SOURCES := $(BUILD)/release_1_0
FROZEN_TREES := rtl tb model
FROZEN_INPUTS := $(ECO_PATCH) $(sort $(wildcard $(addsuffix /*.sv,$(FROZEN_TREES)) $(addsuffix /*/*.sv,$(FROZEN_TREES))))

$(FROZEN_SOURCES)/copied: $(FROZEN_INPUTS)
	@rm -rf $(FROZEN_SOURCES) && mkdir -p $(FROZEN_SOURCES)
	@cp -r $(FROZEN_TREES) $(FROZEN_SOURCES)/
	@patch -R -p1 -s --no-backup-if-mismatch -d $(FROZEN_SOURCES) < $(ECO_PATCH) \
	  || { echo "release 1.0 sources: $(ECO_PATCH) does not take back"; exit 1; }
	@touch $@

$(addprefix $(FROZEN_SOURCES)/,$(filter-out $(ECO_PATCH),$(FROZEN_INPUTS))): $(FROZEN_SOURCES)/copied

.PHONY: release-1.0-sources
release-1.0-sources: $(FROZEN_SOURCES)/copied

