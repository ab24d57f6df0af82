proc chain_cells {port} {
  set cells {}
  set net [[[ord::get_db_block] findBTerm "scan_in\[$port\]"] getNet]
  while {$net ne "NULL"} {
    set next ""
    set pending [list $net]
    while {$next eq "" && [llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next $inst
        } elseif {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend pending [[$inst findITerm X] getNet]
        }
      }
    }
    if {$next eq ""} break
    lappend cells $next
    set net [[$next findITerm Q] getNet]
  }
  return $cells
}

# a core chain broken in its middle, where one cell shifts its own output back in
set chain [chain_cells 1]
set cell [lindex $chain [expr {[llength $chain] / 2}]]
[$cell findITerm SCD] connect [[$cell findITerm Q] getNet]

# the fabric chain one cell short, its tenth cell bypassed
set chain [chain_cells 6]
[[lindex $chain 10] findITerm SCD] connect [[[lindex $chain 8] findITerm Q] getNet]
