# ASAP7 kit files

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Thresholds, LVT first
KIT_FLAVOURS := LVT RVT SLVT
KIT_LEF_TAGS := L R SL

# Liberty of one corner
# Sequential cells are read in LVT alone, so that every flop and clock gate
# is LVT.
kit_libs = $(foreach vt,$(KIT_FLAVOURS),$(wildcard \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib

export SLOW_LIBS := $(call kit_libs,SS)
export TYPICAL_LIBS := $(call kit_libs,TT)
export FAST_LIBS := $(call kit_libs,FF)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach tag,$(KIT_LEF_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export PLATFORM_DIR
