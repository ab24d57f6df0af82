yosys -import
package require json
source flow/settings.tcl

set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top [dict get $design top]
set includes {}
foreach folder [dict get $design inc] { lappend includes -I $folder }
set slow [dict get $corners slow]
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$slow.lib

# kit cells and memories stay black boxes
read_liberty -lib $cell_lib
foreach lib [glob $kit/sg13g2_sram/lib/*_[dict get $sram_corners slow].lib] {
  read_liberty -lib $lib
}

read_slang --top $top {*}$includes {*}[dict get $design files]
hierarchy -check -top $top

# generic synthesis
synth -top $top -flatten -booth -noabc -run :fine
synth -top $top -flatten -booth -noabc -extra-map $adder_map -run fine:check
opt -purge

# registers named after their outputs
splitnets
yosys rename -wire t:*DFF*

# mapping
dfflibmap -liberty $cell_lib {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
opt
setundef -zero

set constraints $::env(FLOW_BUILD)/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4\nset_load 6.0"
close $file
abc -script $abc_script -liberty $cell_lib -constr $constraints \
  {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]

splitnets
opt_clean -purge
hilomap -singleton -locell {*}$tie_low -hicell {*}$tie_high

tee -o $::env(FLOW_BUILD)/synth_check.txt check -assert -mapped
tee -o $::env(FLOW_BUILD)/synth_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $::env(FLOW_BUILD)/synth.v
