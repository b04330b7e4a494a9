# Abstract LEF of the data-bank partition for the slice, from the partition's latest database

set build build/bank
set source $::env(BANK_VIEW_SOURCE)
set lef $build/views/pbuf_bank.lef
read_db $source

# Every layer that the partition uses is covered whole, so the top routes nothing but M7 and up across it. M6 is
# left to the slice, which draws it round the signal pins (see the slice's regions script): with M6 in the
# abstract, the global router also closed M7 over the partition.
file mkdir [file dirname $lef]
write_abstract_lef -bloat_occupied_layers $lef

# The slice places mirrored copies, which the abstract writer does not declare
set handle [open $lef r]
set text [read $handle]
close $handle
if {![regsub {(\n  SIZE [^\n]*\n)} $text "\\1  SYMMETRY X Y ;\n" text]} {
  error "abstract: no SIZE line in $lef"
}
set kept {}
set section ""
set dropped 0
foreach line [split $text \n] {
  if {$line eq "  OBS" || $line eq "  END"} {
    set section [expr {$line eq "  OBS" ? "obs" : ""}]
  } elseif {$section ne "" && [regexp {^    LAYER (\S+) ;} $line -> layer]} {
    set section [expr {$layer eq "M6" ? "m6" : "obs"}]
  }
  if {$section eq "m6"} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped == 0} {
  error "abstract: no M6 obstruction in $lef"
}
set text [join $kept \n]
set handle [open $lef w]
puts -nonewline $handle $text
close $handle

# Pins: signals on M4 and M6 at the east edge, supplies on M6 only
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_right [[$block getDieArea] xMax]
set problems {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply && $layer ne "M6"} {
        lappend problems "$name on $layer"
      } elseif {!$supply && ($layer ni {M4 M6} || [$box xMax] != $die_right)} {
        lappend problems "$name on $layer off the east edge"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[$block findBTerm $net] eq "NULL"} {
    lappend problems "no $net pin"
  }
}
if {[llength $problems]} {
  error "abstract: [llength $problems] pins out of place: [lrange $problems 0 9]"
}
puts "abstract: [llength [$block getBTerms]] pins, [format %.3f [expr {double($die_right) / $dbu}]] x\
  [format %.3f [expr {double([[$block getDieArea] yMax]) / $dbu}]] um, from $source"
