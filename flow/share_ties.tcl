# tie cells shared between neighbouring loads
# repair_tie_fanout gives every constant pin its own tie, and every flop without a reset takes a tie-high
# at its RESET_B: in the register-heavy stretch from 1,010 to 1,510 um that was 2,177 tie cells (15,800 um2,
# 3.9% of the rows), which with the clock tree and hold cells took the stretch over its 60% cap once routed.
# A tie here serves up to tie_share loads in one tile_of_ties square, within the kit's fanout limit of 8.
# Ties that drive a port keep their single load, since the report-pin ECO moves them next to their pins.
proc share_ties {master_name} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set tile [expr {round($::tile_of_ties * $micron)}]
  set tiles [dict create]
  set before 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name || [string match spare* [$inst getName]]} continue
    incr before
    set output [$inst getFirstOutput]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} continue
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" [list $x $y $inst [lindex $loads 0] $net]
  }
  set removed 0
  set kept 0
  dict for {key entries} $tiles {
    set entries [lsort -integer -index 0 $entries]
    for {set i 0} {$i < [llength $entries]} {incr i $::tie_share} {
      set group [lrange $entries $i [expr {$i + $::tie_share - 1}]]
      lassign [lindex $group 0] - - keeper - keeper_net
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign $entry x y inst load net
        incr sum_x $x
        incr sum_y $y
        if {$inst eq $keeper} continue
        $load disconnect
        $load connect $keeper_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
      $keeper setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      incr kept
    }
  }
  puts "ties $master_name: $before before, $removed removed, $kept shared by up to $::tie_share loads"
}
