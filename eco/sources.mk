BUILD ?= build

# release 1.1's sources, which releases 1.1 to 1.5 lay out: the present ones
# with release 1.6's repair of the apply command taken back. one copy serves
# every build folder, so that a make with another BUILD finds it too
APPLY_PATCH := eco/apply_command.patch
SOURCE_BUILD ?= build
R11_SOURCES := $(SOURCE_BUILD)/sources_1_1
SOURCE_TREES := rtl tb model
SOURCE_FILES := $(sort $(wildcard $(addsuffix /*.sv,$(SOURCE_TREES)) $(addsuffix /*/*.sv,$(SOURCE_TREES))))

$(R11_SOURCES)/copied: $(APPLY_PATCH) $(SOURCE_FILES)
	@rm -rf $(R11_SOURCES) && mkdir -p $(R11_SOURCES)
	@cp -r $(SOURCE_TREES) $(R11_SOURCES)/
	@patch -R -p1 -s --no-backup-if-mismatch -d $(R11_SOURCES) < $(APPLY_PATCH) \
	  || { echo "release 1.1 sources: $(APPLY_PATCH) does not take back"; exit 1; }
	@touch $@

$(addprefix $(R11_SOURCES)/,$(SOURCE_FILES)): $(R11_SOURCES)/copied

.PHONY: release-1.1-sources
release-1.1-sources: $(R11_SOURCES)/copied

# release 1.0's sources: release 1.1's with the 1.1 change taken back. the
# layout flow of both levels builds release 1.0's databases from them, and
# the change reaches the layout only through the ECO of eco/eco.mk.
ECO_PATCH := eco/residue_injection.patch
FROZEN_SOURCES := $(BUILD)/release_1_0

$(FROZEN_SOURCES)/copied: $(ECO_PATCH) $(R11_SOURCES)/copied
	@rm -rf $(FROZEN_SOURCES) && mkdir -p $(FROZEN_SOURCES)
	@cp -r $(addprefix $(R11_SOURCES)/,$(SOURCE_TREES)) $(FROZEN_SOURCES)/
	@patch -R -p1 -s --no-backup-if-mismatch -d $(FROZEN_SOURCES) < $(ECO_PATCH) \
	  || { echo "release 1.0 sources: $(ECO_PATCH) does not take back"; exit 1; }
	@touch $@

$(addprefix $(FROZEN_SOURCES)/,$(SOURCE_FILES)): $(FROZEN_SOURCES)/copied

.PHONY: release-1.0-sources
release-1.0-sources: $(FROZEN_SOURCES)/copied

# eco/apply_command.patch is written by this target: the sources of the
# release-1.5 run against the present ones
.PHONY: apply-patch
apply-patch:
	@{ echo "release 1.6's change of the sources, written by make apply-patch"; \
	  git diff 98fc7f9 -- $(SOURCE_TREES); } > $(APPLY_PATCH)
