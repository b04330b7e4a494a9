# Abstract LEF of the slice for chip integration, as the abstract writer gives it; abstract_lef.py then sets the
# M8 and M9 grid as the chip must see it

set source $::env(HANDOFF_SOURCE)
set lef $::env(HANDOFF_WORK)/pbuf_slice_written.lef
read_db $source

# Every layer that the slice uses is covered whole, so the chip routes no signal across it
file mkdir [file dirname $lef]
write_abstract_lef -bloat_occupied_layers $lef

# Pins by edge and layer (Integration notes, Pins by edge)
set edges {
  west {layers {M4 M6} ports {in_* rd_*}}
  east {layers {M4 M6} ports {out_*}}
  north {layers {M5 M7} ports {s_axi_* irq pll_locked ref_clk pll_rst pll_cfg* rst_n csr_clk_out}}
  south {layers {M5 M7} ports {scan_* test_mode}}
}
set block [ord::get_db_block]
set die [$block getDieArea]
set problems {}
set counts [dict create west 0 east 0 north 0 south 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge ""
  dict for {side rule} $edges {
    foreach pattern [dict get $rule ports] {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  if {$edge eq ""} {
    lappend problems "$name on no edge"
    continue
  }
  dict incr counts $edge
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set touches [dict create \
        west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
        south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
      if {$layer ni [dict get $edges $edge layers] || ![dict get $touches $edge]} {
        lappend problems "$name on $layer off the $edge edge"
      }
    }
  }
}
foreach net {VDD VSS AVDD} {
  if {[$block findBTerm $net] eq "NULL"} {
    lappend problems "no $net pin"
  }
}
if {[llength $problems]} {
  error "abstract: [llength $problems] pins out of place: [lrange $problems 0 9]"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "abstract: pins west [dict get $counts west], east [dict get $counts east], north [dict get $counts north],\
  south [dict get $counts south], [format %.3f [expr {double([$die dx]) / $dbu}]] x\
  [format %.3f [expr {double([$die dy]) / $dbu}]] um, from $source"
