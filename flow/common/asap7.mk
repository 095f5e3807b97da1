# ASAP7 libraries and cell choices shared by every level

KIT_DIR  = $(FLOW_HOME)/platforms/asap7
KIT_LIBS = $(KIT_DIR)/lib/NLDM
TECH_LEF = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef

# Libraries by corner
# RVT comes first everywhere: it is the primary flavour and the one that flops, clock
# gates and clock buffers take. Only RVT sequential cells are offered at all.
kit_libs = $(foreach vt,$(2),$(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                             $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                             $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                             $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
           $(KIT_LIBS)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib

VT_FLAVOURS = RVT LVT
SLOW_LIBS   = $(call kit_libs,SS,$(VT_FLAVOURS))
FAST_LIBS   = $(call kit_libs,FF,$(VT_FLAVOURS))
TYPICAL_LIBS = $(call kit_libs,TT,$(VT_FLAVOURS))
CELL_LEFS   = $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
              $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Cells kept out of synthesis and repair
# DFFHQx4 and DFFLQx4 have a true Q output and no scan flop of the same pins, so only
# the QN flops are offered and each can later become the SDFH flop of its size.
# Latches, negative-edge and asynchronous-reset flops have no place in the design.
# The x1p and xp sizes are the kit's congestion-prone cells.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* \
           DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* \
           SDF* ICG*
