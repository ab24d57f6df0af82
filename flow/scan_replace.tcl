set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_cell]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan twin of every plain flop
# the two masters differ in pin count, so swapMaster refuses them and each flop is rebuilt under its own name
set replaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop} continue
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match $pattern [$inst getName]]} { set excluded 1 }
  }
  if {$excluded} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr replaced
}

set kept [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $scan_flop]]
puts "scan: $replaced flops replaced by $scan_cell, $kept flops kept outside the chains"
if {!$replaced} { error "no flop was replaced" }
