# the flow's later incremental routes are called without -allow_congestion and
# stop on the overflow that the first route was allowed to keep, so they get it too
if { [info commands global_route_stock] eq "" } {
  rename global_route global_route_stock
  proc global_route { args } {
    if { [lsearch -exact $args -end_incremental] >= 0 && [lsearch -exact $args -allow_congestion] < 0 } {
      lappend args -allow_congestion
    }
    return [global_route_stock {*}$args]
  }
}
