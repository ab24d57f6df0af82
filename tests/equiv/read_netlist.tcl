yosys -import
package require json

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top [dict get $design top]
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# cells from their Liberty functions, and black boxes for the clock gate and the memories
read_liberty -ignore_miss_func $cell_lib
read_liberty -lib -nooverwrite $cell_lib
foreach macro [dict get $design macros] {
  read_liberty -lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_verilog $::env(PROOF_NETLIST)
hierarchy -check -top $top

flatten
opt_clean
write_json $::env(PROOF_OUT)/netlist.json
