set block [ord::get_db_block]
# timing-driven placement may have sized a scan flop up, so every drive of the scan cell counts
set scan_family [regsub {_[0-9]+$} $scan_cell {_*}]
set scan_cells [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] $scan_family]]

# chains of a domain are cut from the band in horizontal stripes, the lowest stripe for the lowest scan_in pin
# each chain runs east through the lower half of its stripe and back west through the upper half, so both ends lie at the west pins
set stitched 0
dict for {clock ports} $scan_chains {
  set flops {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match $scan_family [[$inst getMaster] getName]]} { lappend flops [list {*}[$inst getLocation] $inst] }
  }
  set flops [lsort -integer -index 1 $flops]
  set ports [lmap port $ports { list [[[$block findBTerm "scan_in\[$port\]"] getBBox] yMin] $port }]
  set ports [lmap entry [lsort -integer -index 0 $ports] { lindex $entry 1 }]

  set count [llength $flops]
  set chains [llength $ports]
  set first 0
  set index 0
  foreach port $ports {
    set length [expr {$count / $chains + ($index < $count % $chains)}]
    incr index
    set stripe [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length
    set half [expr {$length / 2}]
    set east [lsort -integer -index 0 [lrange $stripe 0 [expr {$half - 1}]]]
    set west [lsort -integer -decreasing -index 0 [lrange $stripe $half end]]
    set chain [lmap entry [concat $east $west] { lindex $entry 2 }]

    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach inst $chain {
      if {[[$inst findITerm SCD] getNet] ne "NULL"} { error "[$inst getName] is already on a chain" }
      [$inst findITerm SCD] connect $net
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "[$inst getName]_q"]
      }
      set net [$q getNet]
    }

    # the tie that held scan_out low goes, and the last flop drives the pin
    set out [$block findBTerm "scan_out\[$port\]"]
    set tie_net [$out getNet]
    $out disconnect
    foreach iterm [$tie_net getITerms] {
      if {[[$iterm getInst] getMaster] ne [[ord::get_db] findMaster [lindex $tie_low 0]]} {
        error "scan_out\[$port\] is driven by [[$iterm getInst] getName], not a tie"
      }
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
    $out connect $net

    puts "scan: chain $port on $clock, $length flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    incr stitched $length
  }
}
if {$stitched != $scan_cells} { error "$stitched of $scan_cells scan cells stitched" }
