# Copy of a placed level with every third logic cell swapped for its SLVT twin, which puts the share near 33%.
# The SLVT share check must fail on this copy.
read_db $::env(GOOD_ODB)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set block [ord::get_db_block]

set index 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {[incr index] % 3 != 0} {
    continue
  }
  if {![regsub {_ASAP7_75t_[RL]$} [$master getName] _ASAP7_75t_SL twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "slvt_bad: $swapped of $index cells swapped to SLVT"
write_db $::env(BAD_ODB)
