# Packet buffer slice: synthesis in OpenROAD-flow-scripts

export PLATFORM               = asap7
export DESIGN_NAME            = pbuf_slice
export DESIGN_NICKNAME        = pbuf_slice

export VERILOG_FILES          = $(SLICE_RTL)
export SDC_FILE               = $(PROJECT_ROOT)/constraints/pbuf_slice.sdc
export SYNTH_HDL_FRONTEND     = slang

# The partitions are hardened separately: synthesis keeps pbuf_bank as a black box with its RTL ports
export SYNTH_BLACKBOXES       = pbuf_bank

# SRAM and PLL macros
export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                                $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                                $(PROJECT_ROOT)/views/core_pll.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                                $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                                $(PROJECT_ROOT)/views/core_pll_ss.lib

# Synthesis
export CORNER                 = WC
export ASAP7_USE_VT           = RVT LVT
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_HIERARCHICAL     = 0
export ADDER_MAP_FILE         =
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/slice/synth_canonicalize.tcl
