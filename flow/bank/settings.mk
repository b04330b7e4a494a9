# Data-bank partition: settings of the project's OpenROAD stages, by stage

# Floorplan
export DIE_AREA               = 0 0 131.112 182.79
export CORE_AREA              = 1.08 1.08 130.032 181.71
export BEAT_CHANNEL_UM        = 22.0
export MACRO_HALO_UM          = 2.0
export PIN_BAND_UM            = 60.0
export ROW_MIN_WIDTH_UM       = 8.0

# Routing
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M6

# Placement
export PLACE_DENSITY          = 0.62

# Clock tree and repair
export HOLD_MARGIN_PS         = 6
export SETUP_MARGIN_PS        = 50
