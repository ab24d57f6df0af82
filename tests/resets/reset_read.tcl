yosys -import
package require json

set source $::env(RESETS_SOURCE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set design [json::json2dict [read [open $source/design.json]]]
set top [dict get $design top]
set includes {}
foreach folder [dict get $design inc] { lappend includes -I $source/$folder }
set files {}
foreach file [dict get $design files] { lappend files $source/$file }

# kit cells and memories as black boxes, and clock_gate too, so that its clock and enable stay apart
read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro [dict get $design macros] {
  read_liberty -lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_slang --top $top --blackboxed-module clock_gate {*}$includes {*}$files
hierarchy -check -top $top

# registers named after their signals, with no pass that merges or retimes them
yosys proc
flatten
memory_collect
memory_map

# functional mode
delete -input w:test_mode w:scan_en
connect -set test_mode 1'b0
connect -set scan_en 1'b0
opt_clean
opt_expr
opt_clean
write_json $::env(RESETS_OUT)
