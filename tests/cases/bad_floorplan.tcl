set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# a north memory turned to face the die edge
foreach inst [$block getInsts] {
  if {[string match u_bank_ram0?u_macro [$inst getName]]} {
    set north [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation {*}$north
  }
}

# an aiding pin moved to the west edge
set bpin [lindex [[$block findBTerm aid_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 0 450000 300 450300

# a report pin given a shape on the top level's layer
set bpin [lindex [[$block findBTerm rpt_ready] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
odb::dbBox_create $bpin [$tech findLayer TopMetal2] [$box xMin] [$box yMin] [$box xMax] [$box yMax]

# a cell inside the keep-out under that memory
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ![$inst isFixed]} {
    $inst setLocation [expr {[lindex $north 0] + 20000}] [expr {[lindex $north 1] - 5000}]
    break
  }
}
