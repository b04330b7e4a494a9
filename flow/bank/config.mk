# Data-bank partition: synthesis in OpenROAD-flow-scripts

export PLATFORM               = asap7
export DESIGN_NAME            = pbuf_bank
export DESIGN_NICKNAME        = pbuf_bank

export VERILOG_FILES          = $(BANK_RTL)
export SDC_FILE               = $(PROJECT_ROOT)/constraints/pbuf_bank.sdc
export SYNTH_HDL_FRONTEND     = slang

# SRAM macros
export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                                $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                                $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Synthesis
export CORNER                 = WC
export ASAP7_USE_VT           = RVT LVT
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_HIERARCHICAL     = 0
export ADDER_MAP_FILE         =
