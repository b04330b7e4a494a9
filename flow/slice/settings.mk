# Packet buffer slice: settings of the project's OpenROAD stages, by stage

# Partition abstract (LEF, slow and fast Liberty) from the partition build
export BANK_VIEWS             = build/bank/views

# Floorplan
export STRIP_UM               = 8.0
export CHANNEL_UM             = 12.0
export SPINE_UM               = 100.0
export MACRO_HALO_UM          = 1.0
export PLL_HALO_UM            = 4.0
export PLL_ESCAPE_UM          = 7.0
# Port fields at the west and east ends of the strips and the channel. The west field takes 514 input registers
# (187 um2), a buffer at each pin and two or three hold delay cells a port, the east field 2,566 cells of the egress
# output registers and their selects (494 um2) with their select copies and drivers. At 16 um the south-west
# field's registers and pin buffers did not legalise, and at 28 and 40 um its fast-corner hold buffers (BUFx2,
# before the delay cells) did not.
export WEST_FIELD_UM          = 60.0
export EAST_FIELD_UM          = 44.0

# Routing
# Router passes. Run slice G's first two left 20,761 violations, most of them at partition pins off the M6
# tracks; with the pins on track the router gets eight passes.
export ROUTE_END_ITERATION    = 8
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# Placement
export PLACE_DENSITY          = 0.55

# Clock tree and repair
export CLOCK_DELAY_CELL       = BUFx2_ASAP7_75t_R
# First estimate of a delay buffer's delay in the register-group balance at the slow corner; each later round
# measures it. The estimate is on the high side, since a line can only be lengthened.
export CLOCK_DELAY_CELL_PS    = 30
export CLOCK_GATE_SINKS       = 64
# Hold margin of every repair. At 10 ps, run slice H ended 7.1 ps short at the fast corner after routing.
export HOLD_MARGIN_PS         = 20
# Useful skew of the check registers ahead of the top's other register groups: the read data's hold (41 ps short
# at SS on the partition's early arcs) plus the hold margin, and about 20 ps more
export CHECK_CLOCK_ADVANCE_PS = 80
# Useful skew of the port fields' register groups (the clock-tree stage gives the reasons): the west field
# early, the east field's groups in the strips late. The port registers' limit is 5% of the period (47 ps) from
# the registers' mean arrival, and a group lands within half a delay buffer of its aim.
export WEST_FIELD_CLOCK_ADVANCE_PS = 25
export EAST_STRIP_CLOCK_DELAY_PS = 20
# Ratio of the slow corner's cell delays to the fast corner's for the hold delay cells, with which a fast-corner
# hold repair weighs the slow corner's setup slack of an endpoint against the delay it would add. HB4xp67 on a
# west field net measured 115 to 120 ps at SS against about 40 ps at FF in the clean-checkout build at 03c5cb6.
export HOLD_DELAY_SCALE       = 3.0
