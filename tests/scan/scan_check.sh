#!/usr/bin/env bash
set -uo pipefail
db=$1
out=$2
faults=${3:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
trap 'echo "SCAN ERROR: could not run, see $out"; exit 2' ERR
set -E

# netlist of the placed database, with the scan cells of each domain
SCAN_DB=$db SCAN_OUT=$out SCAN_FAULTS=$faults \
  openroad -no_init -no_splash -exit tests/scan/scan_netlist.tcl > "$out/netlist.log" 2>&1
grep -E 'scan cells on chains' "$out/netlist.log"

# cell models from the kit's Liberty, and empty memories, which no chain passes through
macros=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
{
  echo "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  echo "write_verilog -noattr $out/cells.v"
  echo "design -reset"
  for macro in $macros; do echo "read_liberty -lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib"; done
  echo "write_verilog -noattr -blackboxes $out/memories.v"
} > "$out/cells.ys"
yosys -q -l "$out/yosys.log" "$out/cells.ys" > /dev/null

verilator --binary -j 4 --top-module scan_tb -Wno-fatal -Wno-lint -Wno-style -Mdir "$out/obj" \
  tests/scan/scan_tb.sv tests/scan/sg13g2_slgcp_1.v "$out/cells.v" "$out/memories.v" "$out/reacq.v" \
  > "$out/verilator.log" 2>&1

# exit 1 for a broken or wrong chain, 2 when the check could not run
trap - ERR
"$out/obj/Vscan_tb" $(cat "$out/chains.args") > "$out/scan.log" 2>&1
status=$?
grep -E '^SCAN' "$out/scan.log"
if [ $status -eq 0 ] && grep -qx 'SCAN PASS' "$out/scan.log" && ! grep -q '^SCAN FAIL' "$out/scan.log"; then exit 0; fi
if grep -q '^SCAN FAIL' "$out/scan.log"; then exit 1; fi
echo "SCAN ERROR: the simulation ended without a verdict, see $out/scan.log"
exit 2
