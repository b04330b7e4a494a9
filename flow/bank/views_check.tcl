# Check of the partition views against the database they came from: outline, pin names and directions,
# supply pins, and Liberty that OpenSTA reads with every bus bit

set build build/bank
set views $build/views
read_db $::env(BANK_VIEW_SOURCE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set problems {}

# Partition ports
set ports [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
  }
}

# Abstract: outline, one LEF pin for each port, supplies on M6
set handle [open $views/pbuf_bank.lef r]
set lef [read $handle]
close $handle
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
if {![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef -> lef_width lef_height]} {
  lappend problems "LEF: no SIZE"
} elseif {abs($lef_width - $width) > 1e-4 || abs($lef_height - $height) > 1e-4} {
  lappend problems "LEF: size $lef_width x $lef_height, outline $width x $height"
}
set lef_pins [dict create]
set supply_layers [dict create VDD {} VSS {}]
set pin ""
foreach line [split $lef "\n"] {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    continue
  } elseif {[regexp {^  END } $line]} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^    DIRECTION (\S+) ;} $line -> direction]} {
    dict set lef_pins $pin [string tolower $direction]
  } elseif {$pin in {VDD VSS} && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    dict lappend supply_layers $pin $layer
  }
}
dict for {net layers} $supply_layers {
  if {[lsort -unique $layers] ne "M6"} {
    lappend problems "LEF: $net on {[lsort -unique $layers]}"
  }
}
foreach net {VDD VSS} {
  if {![dict exists $lef_pins $net]} {
    lappend problems "LEF: no $net pin"
  }
  dict unset lef_pins $net
}
if {[lsort [dict keys $lef_pins]] ne [lsort [dict keys $ports]]} {
  lappend problems "LEF: [dict size $lef_pins] signal pins for [dict size $ports] ports"
}
dict for {name direction} $lef_pins {
  if {[dict exists $ports $name] && [dict get $ports $name] ne $direction} {
    lappend problems "LEF: $name is $direction"
  }
}

# Liberty: each corner's view read by OpenSTA, with every port bit as a pin of the right direction
foreach corner {slow typical fast} {
  set library [read_liberty $views/pbuf_bank_$corner.lib]
  set cell [get_lib_cells pbuf_bank_$corner/pbuf_bank]
  if {[llength $cell] != 1} {
    lappend problems "$corner: no cell pbuf_bank"
    continue
  }
  set count 0
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    # A bus comes as its whole and as its bits
    if {![string match {*\[*} $name] && [llength [dict filter $ports key "$name\\\[*"]]} {
      continue
    }
    incr count
    set direction [get_property $pin direction]
    if {![dict exists $ports $name]} {
      lappend problems "$corner: pin $name is no port"
    } elseif {[dict get $ports $name] ne $direction} {
      lappend problems "$corner: $name is $direction"
    }
  }
  if {$count != [dict size $ports]} {
    lappend problems "$corner: $count pins for [dict size $ports] ports"
  }
}

if {[llength $problems]} {
  puts "views: [llength $problems] problems"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  error "views do not match the partition"
}
puts "views: [dict size $ports] ports in the LEF and in the slow, typical and fast Liberty,\
  [format %.3f $width] x [format %.3f $height] um, supplies on M6"
