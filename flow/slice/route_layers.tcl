# Routing layers and global-routing capacity of the slice. M2 and M3 carry the spine cells' pin access, so they
# keep more of their tracks free.

set min_layer [dict get $settings MIN_ROUTING_LAYER]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_layer 0.2

# Global route with the partitions open on M7
#
# The global router closes a block's whole area one layer above its highest obstruction. The partitions'
# abstract obstructs M1 to M6, so it counted no M7 track over them, and every net between two bands went round
# through the spine or along the die edge. For the router's own run the partitions are core cells, which it
# obstructs on their own layers only, and they are blocks again for the legaliser, the detailed router and the
# database.
proc route_globally {args} {
  set master [[ord::get_db] findMaster pbuf_bank]
  if {$master eq "NULL"} {
    error "route layers: no pbuf_bank master"
  }
  $master setType CORE
  set failed [catch {global_route {*}$args} message options]
  $master setType BLOCK
  return -options $options $message
}
