include $(dir $(lastword $(MAKEFILE_LIST)))../../tools/tools.mk

BUILD ?= build
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := conv_tile santolina_conv
HANDOFF_MODES := func shift
HANDOFF_CORNER_slow := SS
HANDOFF_CORNER_typical := TT
HANDOFF_CORNER_fast := FF

# release 1.1: the ECO tile, and the top with its views; a speed grade's own
# layouts where GRADE is set
HANDOFF_TILE_FINAL := $(RELEASE_TILE_FINAL)
HANDOFF_TILE_DATABASE := $(RELEASE_TILE_RESULTS)/6_final.odb
HANDOFF_TOP_FINAL := $(RELEASE_TOP_FINAL)

# constraints with plain port delays, resolved in a session of the level's
# routed database with its parasitics at the slow corner
# $(call handoff_sdc_rules,LEVEL,DATABASE,SPEF,LIBS)
define handoff_sdc_rules
$(BUILD)/$(1)/handoff/$(1)_%.sdc: constraints/$(1)_%.sdc $(2) $(3) $(4) flow/common/handoff_sdc.tcl
	@mkdir -p $$(@D)
	@HANDOFF_LIBS="$(4)" HANDOFF_DATABASE=$(2) HANDOFF_SPEF=$(3) HANDOFF_SDC=$$< HANDOFF_OUT=$$@ \
	  $$(call layout_script,flow/common/handoff_sdc.tcl) > $$(basename $$@).log 2>&1 \
	  || { grep -h 'FAILED\|Error' $$(basename $$@).log || tail -20 $$(basename $$@).log; rm -f $$@; exit 1; }
	@echo "$(1) $$*: $$$$(tail -1 $$(basename $$@).log)"
endef
$(eval $(call handoff_sdc_rules,conv_tile,$(HANDOFF_TILE_DATABASE),$(HANDOFF_TILE_FINAL)/conv_tile_slow.spef,$(ASAP7_SS_LIBS)))
$(eval $(call handoff_sdc_rules,santolina_conv,$(TOP_RESULTS)/6_final.odb,$(HANDOFF_TOP_FINAL)/santolina_conv_slow.spef,$(ASAP7_SS_LIBS) $(HANDOFF_TILE_FINAL)/conv_tile_slow.lib))

# each file as FOLDER_PATH:SOURCE:VIEW:CORNER_OR_MODE
# $(call handoff_entries,LEVEL,FINAL)
handoff_entries = $(1)/$(1).gds:$(2)/$(1).gds:gds:- \
  $(1)/$(1).lef:$(2)/$(1).lef:lef:- \
  $(foreach corner,slow typical fast,$(1)/$(1)_$(corner).lib:$(2)/$(1)_$(corner).lib:liberty:$(HANDOFF_CORNER_$(corner))) \
  $(1)/$(1).v:$(2)/$(1).v:netlist:- \
  $(foreach corner,slow typical fast,$(1)/$(1)_$(corner).spef:$(2)/$(1)_$(corner).spef:spef:$(HANDOFF_CORNER_$(corner))) \
  $(foreach mode,$(HANDOFF_MODES),$(1)/$(1)_$(mode).sdc:$(BUILD)/$(1)/handoff/$(1)_$(mode).sdc:sdc:$(mode))

HANDOFF_ENTRIES := $(call handoff_entries,conv_tile,$(HANDOFF_TILE_FINAL)) \
  conv_tile/slicing/slicing.tcl:flow/conv_tile/slicing.tcl:slicing_script:- \
  conv_tile/slicing/check_slicing.tcl:scripts/check_slicing.tcl:slicing_check:- \
  conv_tile/slicing/slicing_sites.tsv:$(TILE_RESULTS)/slicing_sites.tsv:slicing_sites:- \
  $(call handoff_entries,santolina_conv,$(HANDOFF_TOP_FINAL))

handoff_field = $(word $(2),$(subst :, ,$(1)))
HANDOFF_FILES := $(foreach entry,$(HANDOFF_ENTRIES),$(HANDOFF)/$(call handoff_field,$(entry),1))

define handoff_copy
$(HANDOFF)/$(call handoff_field,$(1),1): $(call handoff_field,$(1),2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach entry,$(HANDOFF_ENTRIES),$(eval $(call handoff_copy,$(entry))))

.PHONY: handoff handoff-files handoff-check

# the views first, then the copies and the manifest in a second make, which
# reads the make files again once the routed tile's views exist
handoff: views
	@$(MAKE) --no-print-directory handoff-files

# the manifest names the commit, marked -dirty where the work tree differs
# from it, and is written only when every file is there and not empty
handoff-files: $(HANDOFF_FILES)
	@rm -f $(HANDOFF)/MANIFEST.tsv
	@commit=$$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo -dirty); \
	status=0; \
	printf 'file\tlevel\tview\tcorner_or_mode\tbytes\tsha256\tcommit\n' > $(HANDOFF)/MANIFEST.tsv.new; \
	for entry in $(HANDOFF_ENTRIES); do \
	  set -- $$(echo $$entry | tr : ' '); \
	  if [ ! -s $(HANDOFF)/$$1 ]; then echo "hand-off: $$1 is missing or empty"; status=1; continue; fi; \
	  printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' $$1 $${1%%/*} $$3 $$4 $$(stat -c %s $(HANDOFF)/$$1) \
	    $$(sha256sum $(HANDOFF)/$$1 | cut -d' ' -f1) $$commit >> $(HANDOFF)/MANIFEST.tsv.new; \
	done; \
	if [ $$status -ne 0 ]; then rm -f $(HANDOFF)/MANIFEST.tsv.new; exit 1; fi; \
	mv $(HANDOFF)/MANIFEST.tsv.new $(HANDOFF)/MANIFEST.tsv; \
	echo "hand-off: $$(($$(wc -l < $(HANDOFF)/MANIFEST.tsv) - 1)) files in $(HANDOFF), commit $$commit"

# each hand-off SDC read and timed with the hand-off netlist, SPEF and
# Liberty in OpenSTA, started with an empty environment so that nothing of
# the sign-off command is found. HANDOFF_CHECK_PARASITICS=signoff times them
# with the sign-off command's own extraction instead, and
# HANDOFF_CHECK_SDC=referenced the constraints as written before the port
# delays were resolved, which still name the reference pins. the files are
# not prerequisites, so the check never starts a flow.
HANDOFF_CHECK := $(BUILD)/handoff_check
HANDOFF_CHECK_PARASITICS ?= handoff
HANDOFF_CHECK_SDC ?= handoff
HANDOFF_CHECK_NAME := $(HANDOFF_CHECK_PARASITICS)$(if $(filter referenced,$(HANDOFF_CHECK_SDC)),_referenced)
handoff_check_sdc = $(if $(filter referenced,$(HANDOFF_CHECK_SDC)),$(BUILD)/$(1)/handoff/$(1)_$(2)_referenced.sdc,$(HANDOFF)/$(1)/$(1)_$(2).sdc)
HANDOFF_CHECK_LIBS_conv_tile := $(ASAP7_SS_LIBS)
HANDOFF_CHECK_LIBS_santolina_conv := $(ASAP7_SS_LIBS) $(HANDOFF)/conv_tile/conv_tile_slow.lib
handoff_check_spef = $(if $(filter signoff,$(HANDOFF_CHECK_PARASITICS)),$(BUILD)/signoff/$(1)/parasitics/SS.spef,$(HANDOFF)/$(1)/$(1)_slow.spef)
HANDOFF_CHECK_RUNS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),handoff-check-$(level)-$(mode)))

# $(call handoff_check_run,LEVEL,MODE)
define handoff_check_run
.PHONY: handoff-check-$(1)-$(2)
handoff-check-$(1)-$(2):
	@mkdir -p $(HANDOFF_CHECK)
	@{ echo "set check_level $(1)"; \
	   echo "set check_libs {$(HANDOFF_CHECK_LIBS_$(1))}"; \
	   echo "set check_netlist $(HANDOFF)/$(1)/$(1).v"; \
	   echo "set check_spef $(call handoff_check_spef,$(1))"; \
	   echo "set check_sdc $(call handoff_check_sdc,$(1),$(2))"; \
	   echo "set check_report $(HANDOFF_CHECK)/$(1)_$(2)_$(HANDOFF_CHECK_NAME).tsv"; \
	   echo "source scripts/check_handoff_sdc.tcl"; } > $(HANDOFF_CHECK)/$(1)_$(2)_$(HANDOFF_CHECK_NAME).tcl
	@env -i PATH=/usr/bin:/usr/local/bin sta -no_init -exit $(HANDOFF_CHECK)/$(1)_$(2)_$(HANDOFF_CHECK_NAME).tcl \
	  > $(HANDOFF_CHECK)/$(1)_$(2)_$(HANDOFF_CHECK_NAME).log 2>&1 \
	  || { grep -h 'FAILED' $(HANDOFF_CHECK)/$(1)_$(2)_$(HANDOFF_CHECK_NAME).log \
	       || tail -5 $(HANDOFF_CHECK)/$(1)_$(2)_$(HANDOFF_CHECK_NAME).log; echo "hand-off check $(1) $(2): FAIL"; exit 1; }
	@echo "hand-off check $(1) $(2): pass"
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_check_run,$(level),$(mode)))))

handoff-check: $(HANDOFF_CHECK_RUNS)
