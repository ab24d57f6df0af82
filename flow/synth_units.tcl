yosys -import
package require json
source flow/settings.tcl

set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top [dict get $design top]
set includes {}
foreach folder [dict get $design inc] { lappend includes -I $folder }
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corners slow].lib

read_liberty -lib $cell_lib
foreach lib [glob $kit/sg13g2_sram/lib/*_[dict get $sram_corners slow].lib] {
  read_liberty -lib $lib
}
read_slang --keep-hierarchy --top $top {*}$includes {*}[dict get $design files]

# hierarchical mapping, only for the cell count of each module
synth -top $top -booth -noabc -extra-map $adder_map
dfflibmap -liberty $cell_lib {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
abc -script $abc_script -liberty $cell_lib {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
opt_clean -purge
tee -o $::env(FLOW_BUILD)/synth_units.txt stat -liberty $cell_lib
