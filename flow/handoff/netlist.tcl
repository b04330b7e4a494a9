# Gate-level netlist of the slice for its users, from the final database

set source $::env(HANDOFF_SOURCE)
read_db $source

# Fill, decap and tap cells have no timing or function, and the kit has no Liberty for them, so a timer or a
# simulator would take each of them for a black box
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match {DECAP*} [$master getName]] || [string match {FILLER*} [$master getName]]
        || [string match {TAPCELL*} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
if {[llength $physical] == 0} {
  error "netlist: no fill, decap or tap masters in $source"
}

set netlist $::env(HANDOFF_OUT)/netlist/pbuf_slice.v
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "netlist: $netlist from $source, without [llength $physical] fill, decap and tap masters"
