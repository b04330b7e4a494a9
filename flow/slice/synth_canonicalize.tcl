# The partitions are black boxes here, hardened on their own with no parameter override. Their instances drop
# the parameters that the frontend copies onto them, so that the netlist instantiates the macro as it is.
set listing [tee -q -s result.string dump t:pbuf_bank]
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $listing] {
  setparam -unset $name t:pbuf_bank
}
