ifndef TOOLS_MK
TOOLS_MK := 1

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(TOOLS_DIR)/../flow/common/asap7.mk

SYNTH := gatesyn
PNR := /usr/local/bin/laypnr
SIM := poppy
EQUIV := eqcheck

TOOL_THREADS := 4

# four-state simulation of a file list, and of a netlist without its timing
# $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads $(TOOL_THREADS)
# $(call simulate_netlist,FILE_LIST,TOP,SEED)
simulate_netlist = $(SIM) sim -nospecify -f $(1) --top $(2) --seed $(3) --threads $(TOOL_THREADS)

tools_empty :=
tools_space := $(tools_empty) $(tools_empty)
tools_comma := ,

# synthesis of one level; REGISTER_NAMES lists wires whose names the
# registers that they carry take
# $(call synthesize,TOP,OUT_DIR,RTL_FILES,SDC,BLACKBOXES,DONT_USE[,REGISTER_NAMES])
synthesize = mkdir -p $(2) && \
	SYNTH_TOP=$(1) SYNTH_OUT=$(abspath $(2)) SYNTH_FILES="$(abspath $(3))" \
	SYNTH_SDC=$(abspath $(4)) SYNTH_SDC_DIR=/opt/signoff SYNTH_BLACKBOXES="$(5)" \
	SYNTH_DONT_USE="$(6)" SYNTH_REGISTER_NAMES="$(if $(7),$(abspath $(7)))" SYNTH_LIBS="$(ASAP7_SS_LIBS)" \
	SYNTH_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS)" SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_MAX_SLVT_SHARE=$(ASAP7_MAX_SLVT_SHARE) \
	$(SYNTH) $(TOOLS_DIR)/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; rm -f $(2)/$(1).v; exit 1; }

# reference of the RTL for the equivalence check, without the given outputs;
# black boxes get their ports in OUT_FILE.boxes
# $(call equivalence_reference,TOP,OUT_FILE,RTL_FILES,REMOVED_OUTPUTS[,BLACKBOXES])
equivalence_reference = $(SYNTH) ref --top $(1) $(foreach lib,$(ASAP7_SS_LIBS),--lib $(lib)) \
	$(foreach box,$(5),--blackbox $(box)) \
	$(foreach port,$(4),--remove-port $(port)) -o $(2) --findings $(2).findings $(abspath $(3))

# equivalence of a netlist with the reference, in the real folder DIR, whose
# in/ holds ref.v, net.v and the synthesis stages; only exit 0 is a pass.
# where the reference holds x (reads past the end of an array), an x of the
# RTL may take any value, as the reference's findings call for.
# with BOXES set, both designs read in/ref.v.boxes for the black boxes' ports;
# RESETS names the resets that both designs are held in for 8 cycles, longer
# than any reset pipeline of the design, and CLONED
# lets registers of the netlist sit behind copies of their clock gate.
# $(call equivalence,DIR,TOP,CLOCKS,CONSTANTS[,BOXES[,RESETS[,CLONED]]])
define equivalence
	@cd $$(realpath $(1)) && golden_x=free && \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' in/ref.v.findings; then \
	  golden_x=dont_care; echo "equivalence: the reference holds x, so golden_x is dont_care"; \
	fi && { \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v'$(if $(5),$(tools_comma) 'in/ref.v.boxes')]"; \
	  echo "  - ['in/net.v'$(if $(5),$(tools_comma) 'in/ref.v.boxes')]"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(tools_space),$(tools_comma) ,$(foreach lib,$(ASAP7_SS_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(tools_space),$(tools_comma) ,$(foreach clock,$(3),'$(clock)'))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(4)}"; \
	  $(if $(6),echo "reset: {$(6)}"; echo "reset_cycles: 8";) \
	  $(if $(7),echo "cloned_gates: allow";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equivalence.log"; \
	} > job.yaml && $(EQUIV) --config job.yaml
endef

# a Tcl script of OpenROAD commands, run by the place-and-route tool
# $(call layout_script,SCRIPT)
layout_script = $(PNR) -exit -no_init -no_splash -threads $(TOOL_THREADS) $(1)

# clock tree options of the place-and-route tool, whose tree builder trades
# skew for slack unless -max_skew bounds it. -max_slew sets the slew aim at
# the register clock pins; -max_sink_slew, a limit, left single leaves near it.
# $(call layout_cts_args,MAX_SKEW,SLEW_AIM)
layout_cts_args = -sink_clustering_enable -repair_clock_nets -max_skew $(1) -max_slew $(2)

# timer settings of the place-and-route tool for a flow stage, sourced before
# the stage reads the libraries, in place of the platform's own script
layout_timer = PLATFORM_TCL=$(TOOLS_DIR)/timer.tcl

# one step of the OpenROAD flow scripts, on the place-and-route tool
# $(call layout_step,CONFIG,TARGETS,VARIABLES)
layout_step = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(1)) OPENROAD_EXE=$(PNR) NUM_CORES=$(TOOL_THREADS) $(3) $(2)

endif
