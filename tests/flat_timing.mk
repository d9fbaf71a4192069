include $(dir $(lastword $(MAKEFILE_LIST)))../tools/tools.mk

BUILD ?= build
FLAT_BUILD := $(BUILD)/flat_timing

FLAT_MODES := func shift
FLAT_CORNERS := slow fast

# clock gates
# the kit's clock gates make their clock arcs conditional on the enables, and
# OpenSTA passes no rising edge through a gate whose SE is held at 1, so in
# shift mode every register behind a gate went untimed. flat timing reads a
# copy of each sequential library with the when conditions taken out of the
# gates' timing groups, and the copy is refused if anything else changed.
FLAT_LIB_DIR := $(FLAT_BUILD)/libs
flat_lib_copy = $(FLAT_LIB_DIR)/$(notdir $(patsubst %.gz,%,$(1)))
flat_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(call flat_lib_copy,$(lib)),$(lib)))
FLAT_LIBS_slow := $(call flat_libs,$(ASAP7_SS_LIBS))
FLAT_LIBS_fast := $(call flat_libs,$(ASAP7_FF_LIBS))

define flat_lib_rule
$(call flat_lib_copy,$(1)): $(1) scripts/flat_timing_lib.sh
	@scripts/flat_timing_lib.sh $(1) $$@
endef
$(foreach lib,$(ASAP7_SS_LIBS) $(ASAP7_FF_LIBS),$(if $(findstring _SEQ_,$(notdir $(lib))),$(eval $(call flat_lib_rule,$(lib)))))

# the top and its routed views; the tile alone is timed with
# make flat-timing FLAT_TOP=conv_tile FLAT_INSTANCES=
FLAT_TOP ?= santolina_conv
FLAT_TOP_DIR ?= $(if $(filter conv_tile,$(FLAT_TOP)),$(RELEASE_TILE_FINAL),$(RELEASE_TOP_FINAL))
FLAT_TOP_NETLIST ?= $(FLAT_TOP_DIR)/$(FLAT_TOP).v
FLAT_SDC_DIR ?= constraints

# the corner's own extraction where the views were written, else the flow's,
# which is the same at every corner in this kit
flat_top_spef = $(firstword $(wildcard $(FLAT_TOP_DIR)/$(FLAT_TOP)_$(1).spef) \
  $(BUILD)/$(FLAT_TOP)/orfs/results/asap7/$(FLAT_TOP)/base/6_final.spef)

# the block instances, each with the block's routed netlist and parasitics
FLAT_BLOCK ?= conv_tile
FLAT_BLOCK_DIR ?= $(RELEASE_TILE_FINAL)
FLAT_INSTANCES ?= $(addprefix u_tile_,0 1 2 3 4 5 6 7 8 9 10 11)
FLAT_NETLISTS = $(FLAT_TOP_NETLIST) $(if $(FLAT_INSTANCES),$(FLAT_BLOCK_DIR)/$(FLAT_BLOCK).v)
flat_parts = $(foreach instance,$(FLAT_INSTANCES),$(instance) $(FLAT_BLOCK_DIR)/$(FLAT_BLOCK)_$(1).spef)
flat_block_lib = $(if $(FLAT_INSTANCES),$(FLAT_BLOCK_DIR)/$(FLAT_BLOCK)_$(1).lib)

# the timer is OpenSTA, the sign-off command's own. the place-and-route
# tool's timer takes the inputs of a full adder as switching together in the
# flat design but not in the tile alone, so one path inside the tiles read
# +38.0 ps alone and -6.3 ps flat, from the same netlist and parasitics.
FLAT_TIMER := sta -exit -no_init -no_splash

# least hold slack at every mode and corner; release 1.3 asks for 8 ps
FLAT_HOLD_MIN_PS ?= 0

FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

.PHONY: flat-timing $(FLAT_RUNS)

# one mode at one corner
# $(call flat_run,MODE,CORNER)
define flat_run
flat-timing-$(1)-$(2): $(filter $(FLAT_LIB_DIR)/%,$(FLAT_LIBS_$(2)))
	@rm -rf $(FLAT_BUILD)/$(1)_$(2) && mkdir -p $(FLAT_BUILD)/$(1)_$(2)
	@FLAT_TOP=$(FLAT_TOP) FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_LIBS="$(FLAT_LIBS_$(2))" \
	FLAT_SPEF=$(call flat_top_spef,$(2)) FLAT_PARTS="$(call flat_parts,$(2))" FLAT_BLOCK_LIB=$(call flat_block_lib,$(2)) \
	FLAT_SDC=$(FLAT_SDC_DIR)/$(FLAT_TOP)_$(1).sdc FLAT_REPORTS=$(FLAT_BUILD)/$(1)_$(2) FLAT_HOLD_MIN_PS=$(FLAT_HOLD_MIN_PS) \
	  $(FLAT_TIMER) scripts/flat_timing.tcl > $(FLAT_BUILD)/$(1)_$(2)/flat_timing.log 2>&1 \
	  || { grep -h 'FLAT TIMING FAILED' $(FLAT_BUILD)/$(1)_$(2)/flat_timing.log || tail -5 $(FLAT_BUILD)/$(1)_$(2)/flat_timing.log; \
	       echo "flat timing $(1) $(2): FAIL"; exit 1; }
	@echo "flat timing $(1) $(2): pass"
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,$(mode),$(corner)))))

# the runs go on past a failed one, so the table is whole. a run without a
# summary, or a summary without a figure, fails the target too
FLAT_FIGURES := setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps unannotated_drivers unloaded_drivers unclocked_registers failures

flat-timing:
	@mkdir -p $(FLAT_BUILD)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(FLAT_RUNS); status=$$?; \
	{ echo "flat timing of $(FLAT_TOP) at commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- || echo ' with local changes')"; \
	  echo "netlists: $(FLAT_NETLISTS)"; \
	  $(foreach corner,$(FLAT_CORNERS),echo "$(corner) parasitics: $(call flat_top_spef,$(corner))$(if $(FLAT_INSTANCES), and $(FLAT_BLOCK_DIR)/$(FLAT_BLOCK)_$(corner).spef under $(words $(FLAT_INSTANCES)) instances)";) \
	  printf '%-6s %-6s' mode corner; printf ' %12s' $(patsubst %_registers,%,$(FLAT_FIGURES:_drivers=)); echo; \
	} > $(FLAT_BUILD)/summary.txt; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    printf '%-6s %-6s' $$mode $$corner >> $(FLAT_BUILD)/summary.txt; \
	    for figure in $(FLAT_FIGURES); do \
	      value=$$(awk -v key=$$figure '$$1 == key && NF == 2 { print $$2 }' $(FLAT_BUILD)/$${mode}_$$corner/summary.txt 2>/dev/null); \
	      if [ -z "$$value" ]; then value=missing; status=1; fi; \
	      printf ' %12s' $$value >> $(FLAT_BUILD)/summary.txt; \
	    done; \
	    echo >> $(FLAT_BUILD)/summary.txt; \
	  done; \
	done; \
	cat $(FLAT_BUILD)/summary.txt; \
	if [ $$status -eq 0 ]; then echo "flat-timing: pass"; else echo "flat-timing: FAIL, see $(FLAT_BUILD)"; fi; \
	exit $$status
