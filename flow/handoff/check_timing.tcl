# Read-back of the hand-off netlist, one corner's SPEF (CHECK_CORNER) and one mode's SDC (SIGNOFF_MODE) by
# OpenSTA, with the kit's cells, the partition views and the hand-off PLL views. One corner a session, because with
# several corners loaded the generated clocks' latencies mix them.

set out $::env(HANDOFF_OUT)
set mode $::env(SIGNOFF_MODE)
set corner $::env(CHECK_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set bank_views $::env(BANK_VIEWS)

# Runs a command and fails on any warning or error that it prints
proc quiet {label command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  set problems [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
  if {$status} {
    lappend problems $message
  }
  if {[llength $problems]} {
    puts "FAIL handoff $label: [llength $problems] warnings or errors, first: [lindex $problems 0]"
    exit 1
  }
  return $text
}

proc input_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    puts "FAIL handoff: cannot read $path"
    exit 1
  }
  return $path
}

# Liberty of the corner
set codes {slow {SS ss} typical {TT tt} fast {FF ff}}
if {![dict exists $codes $corner]} {
  puts "FAIL handoff: unknown corner $corner"
  exit 1
}
lassign [dict get $codes $corner] code pll_code
foreach vt {RVT LVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
}
foreach master {fakeram_256x128 fakeram7_64x256} {
  read_liberty $lib_dir/$master.lib
}
read_liberty [input_file $bank_views/pbuf_bank_$corner.lib]
quiet "PLL Liberty $pll_code" {read_liberty [input_file $out/pll/core_pll_$pll_code.lib]}

# Netlist, parasitics and constraints
quiet netlist {read_verilog [input_file $out/netlist/pbuf_slice.v]}
quiet link {link_design pbuf_slice}
quiet "SPEF $corner" {read_spef [input_file $out/spef/pbuf_slice_$corner.spef]}
quiet "SDC $mode" {read_sdc [input_file $out/sdc/pbuf_slice_$mode.sdc]}

# Every loaded net has its parasitics. Drivers without a load (spare outputs, unread inputs) need none.
proc has_loads {name} {
  set pin [sta::get_port_pin_error pin $name]
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set loaded 0
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      set loaded 1
    }
  }
  $edges finish
  return $loaded
}
set annotation [quiet annotation {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found \d+ partially unannotated drivers} $annotation]} {
  puts "FAIL handoff: no driver counts in the annotation report"
  exit 1
}
set missing {}
foreach line [split $annotation "\n"] {
  if {[regexp {^ (\S+)$} $line -> name] && [has_loads $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  puts "FAIL handoff: [llength $missing] loaded drivers without parasitics, first [lindex $missing 0]"
  exit 1
}

# The ports that the other views must show
if {$mode eq "func" && $corner eq "slow"} {
  set handle [open $::env(HANDOFF_WORK)/ports.txt w]
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    puts $handle "[get_full_name $port] [get_property $port direction]"
  }
  close $handle
}

set figures {}
foreach side {max min} {
  set slack [sta::worst_slack_cmd $side]
  if {$slack > 1e20} {
    puts "FAIL handoff: no constrained path for $side"
    exit 1
  }
  lappend figures [format %.1f [expr {$slack * 1e12}]]
}
puts "PASS handoff timing $mode $corner: netlist, SPEF and SDC read, every loaded driver annotated,\
  setup [lindex $figures 0] ps, hold [lindex $figures 1] ps"
