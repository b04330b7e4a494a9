# Read-back of the hand-off abstracts and Liberty: the slice and PLL LEF read by OpenROAD, every Liberty by its
# timer, each held to the ports of the hand-off netlist

set out $::env(HANDOFF_OUT)
set problems {}

proc input_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    puts "FAIL handoff: cannot read $path"
    exit 1
  }
  return $path
}

# Ports of the netlist, as the timing read-back listed them
set ports [dict create]
set handle [open [input_file $::env(HANDOFF_WORK)/ports.txt] r]
foreach line [split [string trim [read $handle]] "\n"] {
  dict set ports {*}$line
}
close $handle

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef [input_file $out/lef/pbuf_slice.lef]
read_lef [input_file $out/pll/core_pll.lef]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Slice abstract: signal pins on M4 to M7, supplies on M9 clear of the obstructions, M1 to M8 covered whole
set slice [$db findMaster pbuf_slice]
if {$slice eq "NULL"} {
  puts "FAIL handoff: no macro pbuf_slice in $out/lef/pbuf_slice.lef"
  exit 1
}
set width [expr {[$slice getWidth] / double($dbu)}]
set height [expr {[$slice getHeight] / double($dbu)}]
set signals 0
set supplies {}
set straps {}
foreach mterm [$slice getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    lappend supplies $name
  } elseif {![dict exists $ports $name]} {
    lappend problems "LEF: pin $name is no port"
  } else {
    incr signals
    if {[string tolower [$mterm getIoType]] ne [dict get $ports $name]} {
      lappend problems "LEF: $name is [string tolower [$mterm getIoType]]"
    }
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$type in {POWER GROUND} && $layer ne "M9"} {
        lappend problems "LEF: $name on $layer"
      } elseif {$type ni {POWER GROUND} && $layer ni {M4 M5 M6 M7}} {
        lappend problems "LEF: $name on $layer"
      }
      if {$type in {POWER GROUND}} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {$signals != [dict size $ports]} {
  lappend problems "LEF: $signals signal pins for [dict size $ports] ports"
}
if {[lsort $supplies] ne {AVDD VDD VSS}} {
  lappend problems "LEF: supplies [lsort $supplies]"
}
set covered {}
foreach obstruction [$slice getObstructions] {
  set layer [[$obstruction getTechLayer] getName]
  set box [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
  if {$box eq [list 0 0 [$slice getWidth] [$slice getHeight]]} {
    lappend covered $layer
  }
  if {$layer eq "M9"} {
    foreach strap $straps {
      lassign $strap left bottom right top
      if {[$obstruction xMin] < $right && [$obstruction xMax] > $left && [$obstruction yMin] < $top
          && [$obstruction yMax] > $bottom} {
        lappend problems "LEF: M9 obstruction over a supply strap at [expr {$left / double($dbu)}] um"
        break
      }
    }
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  if {$layer ni $covered} {
    lappend problems "LEF: $layer not obstructed over the whole slice"
  }
}

# PLL abstract (Integration notes, PLL supply)
set pll [$db findMaster core_pll]
if {$pll eq "NULL"} {
  lappend problems "PLL LEF: no macro core_pll"
} else {
  set pll_pins [lsort [lmap mterm [$pll getMTerms] {$mterm getName}]]
  if {[llength $pll_pins] != 18 || "AVDD" ni $pll_pins || "CLKOUT" ni $pll_pins} {
    lappend problems "PLL LEF: pins $pll_pins"
  }
}

# Liberty: the slice at each corner with every port as a pin of its direction, and the PLL at each corner
foreach corner {slow typical fast} {
  read_liberty [input_file $out/lib/pbuf_slice_$corner.lib]
  set cell [get_lib_cells pbuf_slice_$corner/pbuf_slice]
  if {[llength $cell] != 1} {
    lappend problems "Liberty $corner: no cell pbuf_slice"
    continue
  }
  set count 0
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    # A bus comes as its whole and as its bits
    if {![string match {*\[*} $name] && [llength [dict filter $ports key "$name\\\[*"]]} {
      continue
    }
    if {![dict exists $ports $name]} {
      lappend problems "Liberty $corner: pin $name is no port"
      continue
    }
    incr count
    if {[dict get $ports $name] ne [get_property $pin direction]} {
      lappend problems "Liberty $corner: $name is [get_property $pin direction]"
    }
  }
  if {$count != [dict size $ports]} {
    lappend problems "Liberty $corner: $count pins for [dict size $ports] ports"
  }
}
foreach code {ss tt ff} {
  read_liberty [input_file $out/pll/core_pll_$code.lib]
  if {[llength [get_lib_cells core_pll_$code/core_pll]] != 1} {
    lappend problems "PLL Liberty $code: no cell core_pll"
  }
}

if {[llength $problems]} {
  puts "FAIL handoff views: [llength $problems] problems"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  exit 1
}
puts "PASS handoff views: [dict size $ports] ports in the slice LEF and Liberty (slow, typical, fast),\
  [format %.3f $width] x [format %.3f $height] um, supplies [lsort $supplies] on M9, PLL LEF and Liberty read"
