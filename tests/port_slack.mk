include $(dir $(lastword $(MAKEFILE_LIST)))../tools/tools.mk

BUILD ?= build
PORT_BUILD := $(BUILD)/port_slack

# the routed levels' port slack as the flow's final report times it, both
# corners loaded, beside sign-off's figures of the same layouts, in
# $(BUILD)/port_slack/LEVEL.rst. PORT_SIGNOFF names sign-off's output folder
# of the release (build/signoff/release_1_4 for BUILD=build/release_1_4),
# PORT_BY_CORNER=1 sets the port delays by corner as release 1.5's flow does,
# and PORT_MAX_GAP (ps) fails the target on a larger gap.
PORT_SIGNOFF ?= $(dir $(BUILD))signoff/$(notdir $(BUILD))
PORT_BY_CORNER ?= 0
PORT_MAX_GAP ?=
PORT_GRADE_VARS = $(if $(CLK_PERIOD_PS),CLK_PERIOD_PS=$(CLK_PERIOD_PS)) \
	$(if $(TILE_GATE_OUTSIDE_PCT),TILE_GATE_OUTSIDE_PCT=$(TILE_GATE_OUTSIDE_PCT)) \
	$(if $(TILE_INPUT_MIN_PCT),TILE_INPUT_MIN_PCT=$(TILE_INPUT_MIN_PCT))

# PORT_FROM_REPORT=1 takes the table that the final report of a release 1.5
# layout wrote (6_port_slack.tsv) instead of timing the level again
PORT_FROM_REPORT ?= 0
# PORT_SIGNOFF_WIRES=1 times the level on sign-off's own extracted wires
# instead of the flow's, to tell the extraction apart from the rest
PORT_SIGNOFF_WIRES ?= 0

# $(call port_slack_run,LEVEL,RESULTS,SDC,RC,SLOW_LIBS,FAST_LIBS)
define port_slack_run
	@mkdir -p $(PORT_BUILD)
	@$(if $(filter 1,$(PORT_FROM_REPORT)),cp $(subst /results/,/reports/,$(2))/6_port_slack.tsv $(PORT_BUILD)/$(1).tsv,\
	env $(PORT_GRADE_VARS) PORT_DATABASE=$(2)/6_final.odb PORT_PARASITICS=$(if $(filter 1,$(PORT_SIGNOFF_WIRES)),$(PORT_SIGNOFF)/$(1)/parasitics/SS.spef,$(2)/6_final.spef) PORT_SDC=$(3) PORT_RC=$(4) \
	  PORT_LIBS_SLOW="$(5)" PORT_LIBS_FAST="$(6)" PORT_BY_CORNER=$(PORT_BY_CORNER) \
	  PORT_OUTPUT_TIMING_TCL=$(PORT_OUTPUT_TIMING_TCL) PORT_OUT=$(PORT_BUILD)/$(1).tsv \
	  PLATFORM_DIR=$(ASAP7_PLATFORM) $(call layout_script,scripts/port_slack.tcl) > $(PORT_BUILD)/$(1).log 2>&1 \
	  || { tail -20 $(PORT_BUILD)/$(1).log; exit 1; })
	@python3 scripts/port_correlation.py $(PORT_BUILD)/$(1).tsv $(PORT_SIGNOFF)/$(1)/timing/func --level $(1) \
	  $(if $(PORT_MAX_GAP),--max-gap $(PORT_MAX_GAP)) > $(PORT_BUILD)/$(1).rst || status=1; \
	  grep "largest gap\|FAIL" $(PORT_BUILD)/$(1).rst; exit $${status:-0}
endef

.PHONY: port-correlation
port-correlation:
	$(call port_slack_run,conv_tile,$(RELEASE_TILE_RESULTS),constraints/conv_tile_func.sdc,flow/conv_tile/set_rc.tcl,$(ASAP7_SS_LIBS),$(ASAP7_FF_LIBS))
	$(call port_slack_run,santolina_conv,$(TOP_RESULTS),constraints/santolina_conv_func.sdc,flow/santolina_conv/set_rc.tcl,$(ASAP7_SS_LIBS) $(RELEASE_TILE_FINAL)/conv_tile_slow.lib,$(ASAP7_FF_LIBS) $(RELEASE_TILE_FINAL)/conv_tile_fast.lib)

# release 1.6: each routed level's worst register hold ends beside
# sign-off's, and the clock arrival at its latest and earliest registers on
# the flow's extracted wires beside the same on sign-off's, into
# $(BUILD)/clock_slack/LEVEL.rst; PORT_MAX_GAP (ps) fails the target on a
# larger gap
CLOCK_BUILD := $(BUILD)/clock_slack

# $(call clock_slack_run,LEVEL,RESULTS,SDC,RC,SLOW_LIBS,FAST_LIBS)
define clock_slack_run
	@mkdir -p $(CLOCK_BUILD)
	@python3 scripts/clock_correlation.py ends $(PORT_SIGNOFF)/$(1)/timing/func > $(CLOCK_BUILD)/$(1)_ends.txt
	@for wires in flow signoff; do \
	  if [ $$wires = flow ]; then parasitics=$(2)/6_final.spef; else parasitics=$(PORT_SIGNOFF)/$(1)/parasitics/SS.spef; fi; \
	  env $(PORT_GRADE_VARS) PORT_DATABASE=$(2)/6_final.odb PORT_PARASITICS=$$parasitics PORT_SDC=$(3) PORT_RC=$(4) \
	    PORT_LIBS_SLOW="$(5)" PORT_LIBS_FAST="$(6)" PORT_BY_CORNER=1 \
	    PORT_OUTPUT_TIMING_TCL=$(PORT_OUTPUT_TIMING_TCL) PORT_OUT=$(CLOCK_BUILD)/$(1)_ports_$$wires.tsv \
	    CLOCK_SINKS_OUT=$(CLOCK_BUILD)/$(1)_sinks_$$wires.tsv CLOCK_ENDS=$(CLOCK_BUILD)/$(1)_ends.txt \
	    CLOCK_ENDS_OUT=$(CLOCK_BUILD)/$(1)_ends_$$wires.tsv \
	    PLATFORM_DIR=$(ASAP7_PLATFORM) $(call layout_script,scripts/port_slack.tcl) > $(CLOCK_BUILD)/$(1)_$$wires.log 2>&1 \
	    || { tail -20 $(CLOCK_BUILD)/$(1)_$$wires.log; exit 1; }; \
	done
	@python3 scripts/clock_correlation.py report $(PORT_SIGNOFF)/$(1)/timing/func --level $(1) \
	  --flow-ends $(CLOCK_BUILD)/$(1)_ends_flow.tsv --flow-sinks $(CLOCK_BUILD)/$(1)_sinks_flow.tsv \
	  --wires-sinks $(CLOCK_BUILD)/$(1)_sinks_signoff.tsv \
	  $(if $(PORT_MAX_GAP),--max-gap $(PORT_MAX_GAP)) > $(CLOCK_BUILD)/$(1).rst || status=1; \
	  grep "largest gap\|FAIL" $(CLOCK_BUILD)/$(1).rst; exit $${status:-0}
endef

.PHONY: clock-correlation
clock-correlation:
	$(call clock_slack_run,conv_tile,$(RELEASE_TILE_RESULTS),constraints/conv_tile_func.sdc,flow/conv_tile/set_rc.tcl,$(ASAP7_SS_LIBS),$(ASAP7_FF_LIBS))
	$(call clock_slack_run,santolina_conv,$(TOP_RESULTS),constraints/santolina_conv_func.sdc,flow/santolina_conv/set_rc.tcl,$(ASAP7_SS_LIBS) $(RELEASE_TILE_FINAL)/conv_tile_slow.lib,$(ASAP7_FF_LIBS) $(RELEASE_TILE_FINAL)/conv_tile_fast.lib)
