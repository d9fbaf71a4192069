include $(dir $(lastword $(MAKEFILE_LIST)))../tools/tools.mk

BUILD ?= build
TESTS_BUILD := $(BUILD)/checks_own

.PHONY: reset-check scan-check scan-check-tile

# a simulator macro that the tool include lacks stops the target, so the check
# never passes unrun
tests_need = $(if $(value $(1)),,$(error the tool include defines no $(1) macro))

# four-state reset check of the whole RTL: cold (resets before any clock
# edge) and warm (resets with both clocks running), each followed by a reset
# of each domain alone
RESET_FILES := tests/reset/reset_xcheck.f
RESET_TOP := reset_xcheck_tb
RESET_CASES := cold warm
RESET_SEED := 1
RESET_BUILD := $(TESTS_BUILD)/reset

reset-check:
	$(call tests_need,simulate)
	@mkdir -p $(RESET_BUILD)
	@passed=0; failed=0; \
	for case in $(RESET_CASES); do \
	  log=$(RESET_BUILD)/$$case.log; \
	  start=$$(date +%s%N); \
	  $(call simulate,$(RESET_FILES),$(RESET_TOP),$(RESET_SEED)) +case=$$case > $$log 2>&1; \
	  code=$$?; \
	  milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
	  if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); printf 'reset %-5s pass %6d ms\n' $$case $$milliseconds; \
	  else \
	    failed=$$((failed + 1)); printf 'reset %-5s FAIL %6d ms, see %s\n' $$case $$milliseconds $$log; \
	    grep '^ERROR' $$log | head -n 8; \
	  fi; \
	done; \
	echo "reset-check: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# scan flush of a stitched netlist in shift mode. every chain shifts a random
# sequence of its own with only its clock running, and its output must be that
# sequence delayed by its length and inverted once for every flop, since the
# kit's scan flops drive QN alone.
SCAN_CELLS := $(ASAP7_PLATFORM)/verilog/stdcell
SCAN_MODELS := $(SCAN_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
               $(SCAN_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
               $(SCAN_CELLS)/asap7sc7p5t_OA_RVT_TT_201020.v \
               $(SCAN_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
               $(SCAN_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
SCAN_FLAVOURS := --flavour _ASAP7_75t_L=_ASAP7_75t_R --flavour _ASAP7_75t_SL=_ASAP7_75t_R
SCAN_SETTINGS := --set scan_en=1 --set test_mode=1 --set rst_n=1 --set ring_rst_n=1
SCAN_MAX_FLOPS := 500
SCAN_PERIOD_NS := 10

# $(call scan_flush,OUT_DIR,TOP,NETLISTS,CHAIN_CLOCKS)
define scan_flush
	$(call tests_need,simulate_netlist)
	@rm -rf $(1) && mkdir -p $(1)
	@python3 tests/scan/scan_flush.py prepare --top $(2) --netlist $(3) --models $(SCAN_MODELS) \
	  $(SCAN_FLAVOURS) $(addprefix --clock ,$(4)) $(SCAN_SETTINGS) \
	  --max-flops $(SCAN_MAX_FLOPS) --period $(SCAN_PERIOD_NS) --out $(1)
	@(cd $(1) && $(call simulate_netlist,files.f,scan_flush_tb,1)) > $(1)/simulation.log 2>&1 \
	  || { tail -20 $(1)/simulation.log; echo "scan: FAIL, the simulation stopped"; exit 1; }
	@python3 tests/scan/scan_flush.py judge --out $(1)
endef

# the placed tile: chains 0 to 10 on clk, 11 on ring_clk
SCAN_TILE_BUILD := $(TESTS_BUILD)/scan/conv_tile
SCAN_TILE_CLOCKS := clk=0-10 ring_clk=11

scan-check-tile: $(TILE_RESULTS)/3_place.odb
	@mkdir -p $(SCAN_TILE_BUILD)
	@DATABASE=$< NETLIST=$(SCAN_TILE_BUILD)/conv_tile.v REMOVED_PORTS= \
	  $(call layout_script,flow/common/write_netlist.tcl) > $(SCAN_TILE_BUILD)/netlist.log 2>&1 \
	  || { tail -20 $(SCAN_TILE_BUILD)/netlist.log; exit 1; }
	$(call scan_flush,$(SCAN_TILE_BUILD)/flush,$(TILE),$(SCAN_TILE_BUILD)/conv_tile.v,$(SCAN_TILE_CLOCKS))

# the routed tile of release 1.1, with the ECO's nine flops in its chains
SCAN_TILE_ECO_BUILD := $(TESTS_BUILD)/scan/conv_tile_eco

.PHONY: scan-check-tile-eco
scan-check-tile-eco: $(TILE_ECO_RESULTS)/6_final.odb
	@mkdir -p $(SCAN_TILE_ECO_BUILD)
	@DATABASE=$< NETLIST=$(SCAN_TILE_ECO_BUILD)/conv_tile.v REMOVED_PORTS= \
	  $(call layout_script,flow/common/write_netlist.tcl) > $(SCAN_TILE_ECO_BUILD)/netlist.log 2>&1 \
	  || { tail -20 $(SCAN_TILE_ECO_BUILD)/netlist.log; exit 1; }
	$(call scan_flush,$(SCAN_TILE_ECO_BUILD)/flush,$(TILE),$(SCAN_TILE_ECO_BUILD)/conv_tile.v,$(SCAN_TILE_CLOCKS))

# the routed top with the routed tile's netlist under each instance: the last
# chain of every tile and the top's last chain on ring_clk. the tile is
# release 1.1's, or a speed grade's own where GRADE is set.
SCAN_TOP_BUILD := $(TESTS_BUILD)/scan/santolina_conv
SCAN_TOP_CLOCKS := ring_clk=11-143/12,160 clk=others

.PHONY: scan-check-top
scan-check-top: $(RELEASE_TILE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb
	@mkdir -p $(SCAN_TOP_BUILD)
	@DATABASE=$(RELEASE_TILE_RESULTS)/6_final.odb NETLIST=$(SCAN_TOP_BUILD)/conv_tile.v REMOVED_PORTS= \
	  $(call layout_script,flow/common/write_netlist.tcl) > $(SCAN_TOP_BUILD)/tile_netlist.log 2>&1 \
	  || { tail -20 $(SCAN_TOP_BUILD)/tile_netlist.log; exit 1; }
	@DATABASE=$(TOP_RESULTS)/6_final.odb NETLIST=$(SCAN_TOP_BUILD)/santolina_conv.v REMOVED_PORTS= \
	  $(call layout_script,flow/common/write_netlist.tcl) > $(SCAN_TOP_BUILD)/top_netlist.log 2>&1 \
	  || { tail -20 $(SCAN_TOP_BUILD)/top_netlist.log; exit 1; }
	$(call scan_flush,$(SCAN_TOP_BUILD)/flush,santolina_conv,$(SCAN_TOP_BUILD)/santolina_conv.v $(SCAN_TOP_BUILD)/conv_tile.v,$(SCAN_TOP_CLOCKS))

# any stitched netlist, for instance the top with the tile's netlist:
# make scan-check SCAN_TOP=santolina_conv SCAN_NETLISTS="TOP.v TILE.v" \
#   SCAN_CLOCKS="ring_clk=11-143/12,160 clk=others"
SCAN_TOP ?=
SCAN_NETLISTS ?=
SCAN_CLOCKS ?=

scan-check:
	$(if $(and $(SCAN_TOP),$(SCAN_NETLISTS),$(SCAN_CLOCKS)),,$(error scan-check needs SCAN_TOP, SCAN_NETLISTS and SCAN_CLOCKS))
	$(call scan_flush,$(TESTS_BUILD)/scan/$(SCAN_TOP),$(SCAN_TOP),$(SCAN_NETLISTS),$(SCAN_CLOCKS))
