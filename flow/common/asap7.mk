ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR = $(ASAP7_DIR)/lib/NLDM
ASAP7_FLAVORS = RVT LVT SLVT

# LIBRARIES
# The views of every threshold flavour at one corner, so that synthesis and
# repair can mix them.
asap7_libs = $(foreach vt,$(ASAP7_FLAVORS), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
ASAP7_SLOW_LIBS = $(call asap7_libs,SS)
ASAP7_TYPICAL_LIBS = $(call asap7_libs,TT)
ASAP7_FAST_LIBS = $(call asap7_libs,FF)

ASAP7_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# CELL CHOICE
# The xp sizes are barred by the platform. DFFHQx4 has no scan twin, and scan
# flops come in only through the swap after the floorplan.
SYNTH_LIBS     = $(ASAP7_SLOW_LIBS)
SYNTH_LEFS     = $(ASAP7_LEFS)
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF*
FLOW_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*

EQUIV_LIBS        = $(ASAP7_SLOW_LIBS)
NO_FUNCTION_CELLS = TAPCELL* FILLER* DECAP*
