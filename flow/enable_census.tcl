yosys -import
package require json

set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top [dict get $design top]
set out $::env(CENSUS_BUILD)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# kit cells and memories stay black boxes
read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [glob $kit/sg13g2_sram/lib/*_typ_1p20V_25C.lib] {
  read_liberty -lib $lib
}
design -save kit

set includes {}
foreach folder [dict get $design inc] { lappend includes -I $folder }
read_slang --keep-hierarchy --top $top {*}$includes {*}[dict get $design files]
hierarchy -check -top $top

# flat registers with their enables and synchronous resets folded in
yosys proc
write_json $out/hierarchy.json
flatten
opt_expr
opt_clean
memory
opt_dff
opt_merge
opt_clean

tee -o $out/registers.txt stat
write_rtlil $out/flat.il
write_json $out/flat.json

# clock gate cells as synthesis names them, flattened by the frontend
if {[info exists ::env(CENSUS_NAMES)]} {
  design -load kit
  read_slang --top $top {*}$includes {*}[dict get $design files]
  hierarchy -check -top $top
  tee -q -o $::env(CENSUS_NAMES) select -list t:sg13g2_slgcp_1
}
