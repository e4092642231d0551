# SLVT is held to SLVT_LIMIT of the standard cells; the SLVT cells with the
# most slack go back to LVT, which has the same footprint
set limit $::env(SLVT_LIMIT)
set cells {}
set slvt {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
    continue
  }
  lappend cells $inst
  if { [string match *_ASAP7_75t_SL $master] } {
    lappend slvt $inst
  }
}

set allowed [expr { int(floor($limit * [llength $cells])) }]
set excess [expr { [llength $slvt] - $allowed }]
if { $excess > 0 } {
  estimate_parasitics -placement
  set ranked {}
  foreach inst $slvt {
    set slack 1e30
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        set pin_slack [get_property $pin slack_max]
        if { $pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack } {
          set slack $pin_slack
        }
      }
    }
    lappend ranked [list $slack $inst]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  foreach entry [lrange $ranked 0 [expr { $excess - 1 }]] {
    set inst [lindex $entry 1]
    set lvt [regsub {_SL$} [[$inst getMaster] getName] {_L}]
    replace_cell [$inst getName] $lvt
  }
}
set count [llength $cells]
set slvt_now [expr { [llength $slvt] - max($excess, 0) }]
utl::info FLW 904 [format "SLVT %d of %d cells (%.1f%%, limit %.0f%%)" \
  $slvt_now $count [expr { 100.0 * $slvt_now / max($count, 1) }] [expr { 100 * $limit }]]
