# Damaged copy of a placed partition for the scan shift check: the scan enable of one flop in the middle
# of chain 3 is tied low. Every chain still traces from port to port, so only the shift simulation can
# find it, and it must fail on chain 3.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Walk chain 3 from its input port to its 200th flop
set net [[$block findBTerm "scan_in\[3\]"] getNet]
set target ""
for {set position 0} {$position < 200} {incr position} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} {
    error "scan_broken_chain: chain 3 leaves its flops before position $position"
  }
  set target $next
  set net [[$target findITerm QN] getNet]
}

# Its scan enable from a new tie cell
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_broken_tie]
set low [odb::dbNet_create $block scan_broken_low]
[$tie findITerm L] connect $low
set enable [$target findITerm SE]
$enable disconnect
$enable connect $low
puts "scan_broken_chain: SE of [$target getName] tied low"

write_db $::env(BAD_ODB)
