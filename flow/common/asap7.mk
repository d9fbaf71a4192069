ifndef ASAP7_MK
ASAP7_MK := 1

ASAP7_PLATFORM := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_PLATFORM)/lib/NLDM
ASAP7_LEF_DIR := $(ASAP7_PLATFORM)/lef

# threshold flavours: R and L are preferred, SL is taken only where a path needs it
ASAP7_VTS := RVT LVT SLVT
ASAP7_MAX_SLVT_SHARE := 0.25
asap7_tag = $(patsubst %VT,%,$(1))

# libraries of a flavour at a corner: SS (0.63 V, 100 C), TT (0.7 V, 25 C) or FF (0.77 V, 0 C)
asap7_libs = $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
             $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
             $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
             $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
             $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
ASAP7_SS_LIBS := $(foreach vt,$(ASAP7_VTS),$(call asap7_libs,$(vt),SS))
ASAP7_TT_LIBS := $(foreach vt,$(ASAP7_VTS),$(call asap7_libs,$(vt),TT))
ASAP7_FF_LIBS := $(foreach vt,$(ASAP7_VTS),$(call asap7_libs,$(vt),FF))

ASAP7_TECH_LEF := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef
ASAP7_CELL_LEFS := $(foreach vt,$(ASAP7_VTS),$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(call asap7_tag,$(vt))_1x_220121a.lef)

# the platform bars the thin cells (xp, x1p) against congestion, and the scan
# and clock-gate cells. DFFHQx4 and DFFLQx4 have no scan twin, so the scan swap
# could not replace them, and no flop outside the reset synchronizers may have
# an asynchronous reset.
ASAP7_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

endif
