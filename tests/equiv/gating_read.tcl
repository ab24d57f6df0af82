yosys -import
package require json

set source $::env(GATING_SOURCE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set design [json::json2dict [read [open $source/design.json]]]
set top [dict get $design top]
set includes {}
foreach folder [dict get $design inc] { lappend includes -I $source/$folder }
set files {}
foreach file [dict get $design files] { lappend files $source/$file }

# kit cells and memories as black boxes, and clock_gate too, since the proof models each gate itself
read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro [dict get $design macros] {
  read_liberty -lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_slang --top $top --blackboxed-module clock_gate {*}$includes {*}$files
hierarchy -check -top $top

# registers and memory words named after their signals
yosys proc
flatten
memory_collect
memory_map
opt_clean
tee -o $::env(GATING_OUT).stat stat
write_json $::env(GATING_OUT)
