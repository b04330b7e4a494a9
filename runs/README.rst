Runs
====

One row per run that decided something. WNS, TNS and hold are the slow-corner setup and fast-corner hold figures of
the flow's merged timing view after the last step of the stage reached: with ideal clocks up to detailed placement,
with the built tree and extracted parasitics after routing. Overflow is the global router's final overflow, and area
is standard cells and macros. DRC is the router's own count of violations.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - outline
     - pbuf_bank
     - floorplan, 126.1 x 177.1 um
     -
     -
     -
     -
     -
     - about 12,480 (57.5%)
     - Partition outline at the first synthesis
   * - scan enable
     - pbuf_bank
     - global placement
     - -1,014
     - -1,848,394
     -
     -
     -
     -
     - First placement of the partition
   * - end caps
     - pbuf_bank
     - detailed placement (failed DPL-0033)
     -
     -
     -
     -
     -
     -
     - First placement of the partition
   * - A: channel 20 um, density 0.62
     - pbuf_bank
     - detailed placement
     - -3.7
     - -4.6
     - -6.1
     - 0
     - not run
     - 12,614 (53.2%)
     - Placement of the partition
   * - B: channel 20 um, density 0.50
     - pbuf_bank
     - detailed placement
     - -1.1
     - -2.0
     - -6.1
     - not run
     - not run
     - 12,632 (53.3%)
     - Placement of the partition
   * - C: channel 22 um, density 0.50
     - pbuf_bank
     - detailed placement
     - -2.5
     - -3.0
     - -6.1
     - 309
     - not run
     - 12,662 (53.4%)
     - Placement of the partition
   * - D: channel 22 um, density 0.62
     - pbuf_bank
     - detailed placement
     - -0.3
     - -0.3
     - -6.2
     - 0
     - not run
     - 12,638 (53.3%)
     - Placement of the partition
   * - E: D on the RTL with ``WQ_DEPTH`` 2
     - pbuf_bank
     - detailed placement
     - -2.9
     - -2.9
     - -4.6
     - 0
     - not run
     - 12,064 (50.9%)
     - Placement of the partition
   * - slice A: pin placer
     - pbuf_slice
     - detailed placement
     - -71.1
     - -205.1
     - 13.6
     - 0
     - not run
     - 114,151 (79.0%)
     - First placement of the slice
   * - slice B: pins spread
     - pbuf_slice
     - detailed placement
     - -91.8
     - -101.1
     - 16.0
     - 0
     - not run
     - 114,256 (79.1%)
     - First placement of the slice
   * - column-check register
     - pbuf_bank
     - detailed placement
     - 1.8
     - 0.0
     - -6.4
     - 0
     - not run
     - 11,965 (50.5%)
     - Column-check register and the partition's own views
   * - slice C: first partition views
     - pbuf_slice
     - detailed placement
     - -965.5
     - -111,454
     - -584.1
     - not run
     - not run
     - 114,344 (79.1%)
     - Column-check register and the partition's own views
   * - slice D: no clock-tree arcs
     - pbuf_slice
     - detailed placement
     - -5.0
     - -16.6
     - -8,080
     - not run
     - not run
     - 114,196 (79.0%)
     - Column-check register and the partition's own views
   * - slice E: hold multicycle in capture cycles
     - pbuf_slice
     - detailed placement
     - -5.0
     - -16.6
     - 2.5
     - 0
     - not run
     - 114,196 (79.0%)
     - Column-check register and the partition's own views
   * - partition A: first tree
     - pbuf_bank
     - clock tree, hold repaired
     - -46.8
     - -1,226.8
     - -133.4
     -
     -
     - 33,529 cells (54.8%)
     - Partition clock tree and routing
   * - partition B: first routed
     - pbuf_bank
     - detailed route, final
     - -44.2
     - -1,070.0
     - 5.5
     - 0
     - 0
     - 24,136 cells (52.7%)
     - Partition clock tree and routing
   * - partition C: outline of RTL freeze, stitch fixed
     - pbuf_bank
     - ECO on the routed database
     - 15.3
     - 0
     - 2.3
     - 0
     - 0
     - 24,141 cells (52.7%)
     - Partition clock tree and routing
   * - partition D: M5 straps 4.32 um, hold in the ECO
     - pbuf_bank
     - ECO on the routed database, GDS
     - 11.9
     - 0
     - 5.0
     - 0
     - 0
     - 24,241 cells (52.8%)
     - Partition clock tree and routing
   * - slice tree: first attempts
     - pbuf_slice
     - global route (detailed placement after repair failed)
     - -200.8
     - -23,291.6
     - -56.0 (slow)
     - 0 after wider margins
     -
     - 60,983 cells (80.0%)
     - Slice clock tree, first attempts
   * - slice F: placed on the routed partition's views
     - pbuf_slice
     - detailed placement
     - -0.4
     - -0.4
     - -38.0
     -
     -
     - 45,269 cells (79.1%)
     - Slice clock tree, first attempts (placement only)
   * - partition E: delay on the early port register
     - pbuf_bank
     - ECO on the routed database, GDS, SIGNOFF PASS
     - 8.8
     - 0
     - 3.8
     - 0
     - 0
     - 24,245 cells (52.8%)
     - Partition clock tree and routing
   * - slice G: gate clones, group balance
     - pbuf_slice
     - detailed route, two router passes (setup not repaired at global route)
     - -193.7 (global route)
     - -249,823 (global route)
     - -8.1 (fast, global route)
     - 106 (PLL band)
     - 20,761
     - 54,175 cells (79.9%)
     - Slice G: clock tree, routing and GDS
   * - slice G: signoff on the layout
     - pbuf_slice
     - signoff (layout, logic and timing checks; DRC in 296 windows) and the project's checks
     - -217.3 (signoff, SS)
     - -277,400 (signoff, SS)
     - -11.5 (SS, func); -167.4 removal (SS, shift)
     -
     - 22,847 (signoff routing)
     - 54,175 cells (79.9%)
     - Slice G: clock tree, routing and GDS
   * - slice H: pins on track, new top tree
     - pbuf_slice
     - GDS; signoff on the layout and the project's checks
     - -192.6 (signoff, SS)
     - -132,800 (signoff, SS)
     - -7.1 (FF, func); -13.7 (FF, shift)
     - 2 (PLL band)
     - 32
     - 51,814 cells (79.7%)
     - Slice H: pins on track, a new top tree, and signoff on the layout
   * - slice I: wider top grid, PLL band cleared
     - pbuf_slice
     - GDS; one whole signoff run and the project's checks
     - -204.4 (signoff, SS)
     - -150,700 (signoff, SS)
     - -2.4 (SS, func); -0.2 (FF, func); -37.2 (SS, shift)
     - 2 (PLL band)
     - 32 (router, at obstructions removed by the final stage); signoff routing and DRC pass
     - 54,549 cells (79.9%)
     - Slice I: the wider top grid, the PLL band cleared, and one whole signoff run
   * - slice port paths: three studies on run I's netlist
     - pbuf_slice
     - clock tree (4 threads, own builds)
     - -91.3 (clock tree, placement estimate)
     - -3,374 (clock tree)
     -
     -
     -
     -
     - Slice port paths: port registers at the spine corners, a two-register serialiser
   * - partition F: trunk beside the root gate, views without the output load
     - pbuf_bank
     - ECO on the routed database, GDS, views, SIGNOFF PASS (the first run failed only its record, whose figures
       were partition E's; the second ran with --record)
     - 14.9
     - 0
     - 5.9
     - 0
     - 0
     - 23,078 cells (52.1%)
     - Partition clock tree with its own trunk
   * - slice K1: port fields across whole bands
     - pbuf_slice
     - detailed placement (own build, 6 threads)
     - -194.3
     - -5,104.8
     - -37.5 (fast)
     -
     -
     - 49,881 cells (79.5%)
     - Slice port fields
   * - slice K2: port fields, shared next-beat word
     - pbuf_slice
     - clock tree, slow repair -155.1 ps; fast hold repair failed to legalise (DPL-0036)
     - -42.4 (placement)
     - -834.4 (placement)
     - -41.2 (fast, placement)
     -
     -
     - 49,496 cells (79.5%)
     - Slice port fields
   * - slice K3: K2 on partition F's views, field-aware clones
     - pbuf_slice
     - clock tree (stopped in setup repair at -158.5 ps)
     - -40.3 (placement)
     - -1,087.1 (placement)
     - -63.9 (fast, placement)
     -
     -
     - 49,579 cells (79.5%)
     - Slice port fields
   * - slice K4: west field 40 um, cloned group buffers balanced
     - pbuf_slice
     - clock tree, slow corner -58.2 ps; fast hold repair failed to legalise (DPL-0036, south-west field)
     - -58.2 (clock tree)
     - -6,133 (clock tree)
     - 18.7 (slow, clock tree)
     -
     -
     - 57,060 cells (80.2%)
     - Slice port fields
   * - slice K5: west field 60 um
     - pbuf_slice
     - global route stopped after 45 minutes of overflow iterations
     - -85.2 (clock tree)
     - -9,826 (clock tree)
     - 19.7 (fast, clock tree)
     - not converged
     -
     - 64,302 cells (80.5%)
     - Slice port fields
   * - slice K6: check registers 80 ps early
     - pbuf_slice
     - clock tree, all four repairs; global route stopped after 41 minutes of overflow iterations
     - -61.8 (clock tree)
     - -2,311 (clock tree)
     - 19.7 (fast, clock tree)
     - not converged
     -
     - 62,823 cells (80.5%)
     - Slice port fields
   * - slice L1: hold delay cells, measured balance, setup-aware fast hold repair
     - pbuf_slice
     - clock tree, all four repairs; global route stopped in extra iterations (4,899 overflow after 8)
     - -61.1 (clock tree)
     - -1,503 (clock tree)
     - 20.0 (slow, clock tree)
     - not converged
     -
     - 53,787 cells after the slow repair (80.0%)
     - Slice global route with port fields
   * - slice L4: L1 with a west tree of its own, aims from the mean, clones kept to a band
     - pbuf_slice
     - global route ended (field clock nets on the default rule) with 8,659 overflow, 7,763 of it at the south-west
       field's partition corner
     - -53.5 (clock tree)
     - -1,045 (clock tree)
     - 19.9 (slow, clock tree)
     - 8,659
     -
     - 53,543 cells after the slow repair (80.0%)
     - Slice global route with port fields
   * - slice L5: L4 with the group trim, every clock net on the default rule
     - pbuf_slice
     - global route ended with 2,528 overflow, 2,179 of it at the south-west field
     - -48.6 (clock tree)
     - -879 (clock tree)
     - -4.3 (slow, clock tree)
     - 2,528
     -
     - 53,544 cells after the slow repair (80.0%)
     - Slice global route with port fields
   * - clean checkout, slice build 1 (a7028ed to f093ee7)
     - pbuf_slice
     - global route ended with 10,183 overflow (8,999 at the south-west field); stopped
     - -54.6 (clock tree)
     - -1,276 (clock tree)
     - 20.0 (slow, clock tree)
     - 10,183
     -
     - 53,491 cells after the slow repair (80.0%)
     - Sign-off from a clean checkout
   * - clean checkout, slice build 2 (f46fa0a)
     - pbuf_slice
     - global route ended with 8,386 overflow (8,264 at the channel's west field); stopped
     - -45.6 (clock tree)
     - -2,299 (clock tree)
     - 20.0 (slow, clock tree)
     - 8,386
     -
     - 53,498 cells after the slow repair (80.0%)
     - Sign-off from a clean checkout
   * - clean checkout, slice build 3 (03c5cb6): west pins 144, 244, 144
     - pbuf_slice
     - first global route ended with 47 overflow; -740.4 ps on global-route parasitics before the stage's repairs
     - -49.2 (clock tree)
     - -1,679 (clock tree)
     - 20.0 (slow, clock tree)
     - 47
     -
     - 53,502 cells after the slow repair (80.0%)
     - Sign-off from a clean checkout
   * - slice I ECO: a session per mode, held nets
     - pbuf_slice
     - ECO on run slice I's routed database, signoff slack, clocks, electrical and routing
     - -199.4 (signoff, SS)
     - -135,200 (signoff, SS)
     - -9.1 (SS, shift); 0.0 (func)
     -
     - 388 rule violations, 13 shorts (signoff routing FAIL)
     -
     - ECO stage on run slice I's routed database
   * - clean checkout, slice build 4 (b39a3d1): partitions as core cells for the global router
     - pbuf_slice
     - first global route ended with 15,433 overflow at the partitions' pin edges; stopped
     - -49.2 (clock tree)
     - -1,679 (clock tree)
     - -6.9 (fast, clock tree)
     - 15,433
     -
     - 56,708 cells after the clock-tree sessions (80.2%)
     - Slice global route with port fields; Sign-off from a clean checkout
   * - clean checkout, slice build 4 (3c897b6): global route again with the partitions as blocks
     - pbuf_slice
     - global route, slow session; -896.6 ps before its repairs; field clocks up to +134.7 ps from the mean; stopped
     - -347.7 (global route)
     - -35,300 (global route)
     - 20.1 (slow, global route)
     - 7 (683 after the repairs)
     -
     - 57,235 cells (80.3%)
     - Sign-off from a clean checkout
   * - partition on the new machine (f934a31), sign-off at b39a3d1
     - pbuf_bank
     - GDS, views and sign-off, SIGNOFF PASS in 762 s
     - +14.9
     - 0
     - +5.9
     -
     - 0 (signoff routing and drc pass)
     - 23,078 cells (52.1%)
     - Sign-off from a clean checkout
   * - slice N1 (17a7d44): M6 drawn in the slice, M7 open to the global router
     - pbuf_slice
     - first global route; -187.4 ps before the stage's repairs (build 4: -896.6); field clocks within 65 ps
     - -187.4 (global route, before repairs)
     - -40,663 (global route, before repairs)
     - 14.8 (slow, global route)
     - 43
     -
     - 56,708 cells (80.2%)
     - Slice global route with port fields
   * - slice N2 (d8fe8f1): N1's placement, port-field hold left to the routed stages
     - pbuf_slice
     - global route, slow session; -157.7 ps before the repairs
     - -134.4 (global route)
     - -19,294 (global route)
     - 17.2 (slow, global route)
     - 19
     -
     - 56,200 cells (80.2%)
     - Slice global route with port fields
   * - slice N1 (17a7d44), detailed route from the global route's slow session
     - pbuf_slice
     - detailed route, 8 passes; extracted, slow corner
     - -153.8
     - -38,416
     - -20.6 (slow; fast session skipped)
     - 46
     - 286 (121 on M6 at the partitions' pin edges)
     - 57,176 cells (80.3%)
     - Slice global route with port fields
   * - slice N1 ECO (scripts at da2f86f): the stage on N1's routed database
     - pbuf_slice
     - ECO, route session, check after extraction (FAIL: worse than before)
     - -438.1
     - -82,186
     - 0.0 (slow)
     -
     - 227 (202 at the partitions' pin edges)
     -
     - ECO stage on study N1's routed database
   * - slice N1 ECO (scripts at 2860002): each session legalises its changes
     - pbuf_slice
     - ECO timing sessions only, estimates on legal places
     - -84.2 (estimate)
     - -2,652 (estimate)
     - 0.0 (slow and fast)
     -
     -
     -
     - ECO stage on study N1's routed database
   * - clean checkout, slice build 5 (da2f86f to the route, b599b54 for the ECO): the release build
     - pbuf_slice
     - GDS, ECO, signoff (FAIL: routing, drc, lvs, ir, record; open: slack, clocks, electrical)
     - -267.8 (signoff, SS; -255.9 before the ECO)
     - -20,270 (signoff, SS; -78,480 before the ECO)
     - 0.0 (every mode and corner)
     -
     - 284 after the route, 219 after the ECO; signoff's routing check 1,864
     - 57,381 cells after the global route (80.4%)
     - Sign-off from a clean checkout
   * - study E2 (ECO scripts at 2311f38 on build 5's routed database): protected hold repair, plain detailed route
     - pbuf_slice
     - ECO, extraction, full signoff with --record (SIGNOFF OPEN, 22 checks pass)
     - -132.8 (signoff, SS; build 5's ECO -267.8)
     - -12,540 (signoff, SS)
     - -13.9 (func and shift, FF: the parity SRAM's write data)
     -
     - 236 after the ECO route; signoff's routing check 99 (build 5: 1,864); drc 6 markers (build 5: 1,285)
     - 57,381 cells after the global route (80.4%)
     - ECO stage with protected hold repair and a plain detailed route, on build 5's routed database
   * - build 6 (2311f38): protected hold repair in the global route's fast session
     - pbuf_slice
     - detailed route, final stage and the ECO's timing sessions; stopped before the ECO's route
     - -171.6 (routed, extracted, before the ECO; -137.7 estimated after its sessions)
     - -30,601 (routed, before the ECO)
     - -4.9 (FF, shift, estimated after the ECO's sessions)
     - 630 congested gcells in the fast session's last global route (build 5: 17)
     - 1,105 after the route (557 at the west edge)
     - 57,434 cells after the global route (80.3%)
     - Build 6: protected hold repair in the global route's fast session
   * - probe G7: build 6's fast global-route session, setup-critical nets protected, all four delay cells
     - pbuf_slice
     - global route, fast session
     -
     -
     - -7.1 (fast, global route)
     - 19 congested gcells, none at the west edge (build 6: 630)
     -
     - 57,365 cells (80.3%)
     - Build 6: protected hold repair in the global route's fast session
   * - study E3: stacked repeaters on study E2's ECO database
     - pbuf_slice
     - timing sessions only (no route)
     - -112.7 (SS, after removing 11 stacked buffers from 4 chains; E2 -132.8)
     - -11,956 (SS; E2 -12,598)
     - -13.9 (FF, unchanged)
     -
     -
     -
     - Study E3: stacked repeaters on nets across a partition
   * - build 7 (5f5f900, ECO scripts of ebc0eff): global route's protected hold repair, routed
     - pbuf_slice
     - detailed route and the ECO's timing sessions; the ECO's route killed out of memory, no sign-off
     - -68.5 (estimated after the ECO's sessions; -160.3 routed and extracted before them)
     - -433 (estimated after the ECO's sessions; -28,100 before)
     - 0.0 (estimated after the ECO's sessions, every mode and corner)
     - 19 congested gcells in the fast session's last global route
     - 301 after the route
     - 57,365 cells after the global route (80.3%)
     - Build 7: the global route's protected hold repair, routed
   * - probe C1 (ffacd3a): the check register's syndrome register, protected hold repair in the tree stage
     - pbuf_slice
     - global route (its route was killed out of memory beside build 7's ECO route)
     - -83.9 (SS, global route after repair; build 5 -134.4)
     - -7,685 (SS, global route after repair; build 5 -19,294)
     - -17.1 (FF, global route; 133 endpoints left for their setup)
     - 27 congested gcells in the fast session's last global route, none at the west edge
     -
     - 55,865 cells after the global route (80.2%); synthesis 42,955 (build 5: 42,184)
     - Probe C1: the check register's syndrome register, and protected hold repair in the tree stage
   * - build 8 (a2729ed): syndrome register, protected tree-stage hold repair, egress false paths, build 7's ECO
     - pbuf_slice
     - global route, slow session; stopped there for the pin-edge setting and more egress false paths (build 9)
     - -106.6 (SS, global route before repair)
     - -9,585 (SS, global route before repair)
     -
     -
     -
     - 54,378 cells at the global route (80.1%)
     - Build 8: the syndrome register, protected tree-stage hold repair and the egress false paths
   * - study P1: pin-edge routing markers of study E2, routed copies of a west pin edge
     - pbuf_slice
     - global and detailed route of window copies (2 threads), the router's checker run as signoff runs it
     -
     -
     -
     - 175 to 0 (west wide copy)
     - pin-edge markers 111 to 0 with no M7 capacity over an 8 um strip
     -
     - Study P1: routing markers at the partitions' pin edges
   * - build 9 (c5a9882): build 8 with the pin-edge setting and the egress syndrome-select false paths
     - pbuf_slice
     - started from synthesis at the end of the session
     -
     -
     -
     -
     -
     -
     - Build 8: the syndrome register, protected tree-stage hold repair and the egress false paths
   * - study P2: west channel input-pin markers of study E2, routed copies
     - pbuf_slice
     - signoff's routing check on a box of E2's databases before and after the ECO; routed window copies
     -
     -
     -
     -
     - 0 markers before the ECO, 18 after (the ECO's shift-mode hold cells)
     -
     - Study P2: routing markers at the west channel's input pins
   * - study B1: bump rows
     - pbuf_slice
     - signoff's IR check alone on study E2's database, two bump maps
     -
     -
     -
     -
     -
     -
     - Study B1: bump rows and the VSS drop (VSS 1.64% to 1.56%, VDD 1.23% to 1.25%)
   * - build 9: pin-edge global route, port delay cells at their registers, bump rows
     - pbuf_slice
     - ECO route and sign-off by hand (the ECO check stopped make signoff on 1.4 ps of shift hold)
     - -60.9
     - -1,137
     - -15.9
     - 2 gcells (PLL band)
     - 57
     -
     - Build 9: the slice routed with the pin-edge global route and the ECO's port delay cells (signoff: routing 1 marker, LVS 1 short, DRC, IR and clocks pass)
   * - study H1: hold misses left for setup, repaired on their own branch
     - pbuf_slice
     - the ECO's func fast session on build 9's database, three versions of the hold pass
     -
     -
     - 0.0
     -
     -
     -
     - Study H1: hold misses left for setup, repaired on their own branch (build 9's session: -15.8 ps)
   * - study U1: the ECO clock stage aims each field group by its slack
     - pbuf_slice
     - the ECO's clock stage and four repair sessions on build 9's routed database
     - -36.6 (session estimate)
     - -259
     - 0.0
     -
     -
     -
     - Study U1: the ECO clock stage aims each field group by its slack (build 9's func slow session: -114.5 ps, TNS -694 ps)
   * - study S1: relays at the strip corners; M2 and M3 closed along the east bands
     - pbuf_slice
     - global route at the slow corner before repair, build 10's netlist
     - -43.0 (M2 and M3 closed; relays -95.4)
     - -1,838
     - -64.7 (slow)
     - 8
     -
     -
     - Study S1: the next-beat word's runs along the east bands (build 10's own global route: -92.8 ps, TNS -3,368 ps)
   * - trial F1: registers of their own for out_valid, out_last and out_error
     - pbuf_slice
     - global route at the slow corner before repair (commit e042f05, 4 threads)
     - -203.7
     - -7,530
     - -78.9 (slow)
     -
     -
     -
     - Trial F1: registers of their own for out_valid, out_last and out_error (taken out again; study S1's run without them: -43.0 ps)
   * - build 10: the word select's copies, hold branches, output buffers
     - pbuf_slice
     - ECO route (stopped on DRT-1231 twice, routed again; no sign-off)
     - -44.6 (ECO session estimate)
     - -738
     - 0.0
     - 7 gcells (PLL band)
     - 122 (route), 843 (ECO route)
     -
     - Build 10: the word select's copies, hold branches and output buffers (build 9's ECO func slow session: -114.5 ps)
   * - build 12: the mended RTL (commit 15bebc5)
     - pbuf_slice
     - tree stage (stopped in the slow global route)
     - -265.7
     -
     -
     -
     -
     -
     - Builds 12 and 13: the mended RTL, first placements
   * - build 13: the handshake gates fixed at ``out_ready`` (commit d54d48c)
     - pbuf_slice
     - sign-off (SIGNOFF FAIL: clocks, levels, record; open: routing, lvs, slack, electrical)
     - -80.9 (ECO check, extracted)
     - -1,460
     - -14.7 (shift, FF)
     - 1
     - 117 (route), 893 (ECO route)
     -
     - Builds 12 and 13: the mended RTL, first placements
   * - build 14: the final RTL, leaves split by buffer copies, ECO drivers and endpoint delays
     - pbuf_slice
     - sign-off (SIGNOFF FAIL: clocks, record; open: routing, lvs, slack, electrical)
     - -95.4 (ECO check, extracted)
     - -1,210
     - -34.9 (shift, FF)
     - 5
     - 142 (route), 583 (ECO route)
     -
     - Build 14: the final RTL laid out once
   * - build 15: the relock mend, divider drive, global route's constraints after its parasitics
     - pbuf_slice
     - sign-off (SIGNOFF FAIL: ir, drc, clocks; open: routing, lvs, slack, electrical)
     - -81.5 (ECO check, extracted)
     - -1,575
     - -22.7 (func, FF, signoff)
     - 10
     - 133 (route), 85 (ECO route)
     -
     - Build 15: the relock mend laid out once
   * - build 16: the divider's wire with a buffer at each end, the ECO's unsplit one-register nets and tie cells
     - pbuf_slice
     - ECO sessions (ECO route stopped after a DRT-1231 retry, sign-off not run)
     - -76.4 (ECO func slow session, estimates)
     - -1,049
     - clean (ECO sessions, estimates)
     - 9
     - 122 (route)
     -
     - Build 16: the divider's wire with a buffer at each end
