source [file join [file dirname [file normalize [info script]]] .. lib flow.tcl]

# layer capacity for global routing
# M2 and M3 are left mostly to pin access, where the router's violations
# gathered under the platform's flat 0.25, and the long nets go up to M4 to M7.
# The placer never sees these, so it does not inflate cells for them.
foreach {layer adjustment} [setting CCB_ROUTE_ADJUST] {
  set_global_routing_layer_adjustment $layer $adjustment
}

# the router writes its congestion report only when cells stay over capacity,
# so an old report must not outlive a rerun (grt_repair.tcl counts it)
file delete -force $::global_route_congestion_report
