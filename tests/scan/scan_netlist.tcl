source flow/setup.tcl
read_db $::env(SCAN_DB)
read_libraries [block_masters]
read_constraints constraints/shift.sdc
if {$::env(SCAN_FAULTS) ne ""} { source $::env(SCAN_FAULTS) }
set out $::env(SCAN_OUT)

write_verilog $out/reacq.v

# scan cells of each domain, and the domain of each chain as the shift constraints assign it
set domains {core_clk {0 1 2 3 4 5} fabric_clk {6} sample_clk {7}}
set arguments {}
set index 0
dict for {clock chains} $domains {
  set cells 0
  foreach register [all_registers -clock $clock -edge_triggered] {
    if {[string match sg13g2_sdf* [[[sta::sta_to_db_inst $register] getMaster] getName]]} { incr cells }
  }
  puts "$clock: $cells scan cells on chains [join $chains {, }]"
  lappend arguments +cells$index=$cells
  foreach chain $chains { lappend arguments +domain$chain=$index }
  incr index
}
set file [open $out/chains.args w]
puts $file [join $arguments]
close $file
