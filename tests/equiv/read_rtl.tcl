yosys -import
package require json

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top [dict get $design top]
set includes {}
foreach folder [dict get $design inc] { lappend includes -I $folder }

read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro [dict get $design macros] {
  read_liberty -lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_slang --top $top {*}$includes {*}[dict get $design files]
hierarchy -check -top $top

# plain gates and flip-flops, with no optimisation that could merge or rename registers
yosys proc
flatten
memory
opt_clean
techmap
opt_clean
write_json $::env(PROOF_OUT)/rtl.json
