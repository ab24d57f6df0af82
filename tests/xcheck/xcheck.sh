#!/usr/bin/env bash
set -uo pipefail
rtl=${1%/}
out=$2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
trap 'echo "XCHECK ERROR: could not run, see $out"; exit 2' ERR
set -E

files=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("design.json"))["files"]))' "$rtl")
macros=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')

# Icarus rejects some of the RTL (an enum assigned from a conditional), so yosys reads it with read_slang
# and writes it back as plain Verilog after proc, bwmuxmap and opt_clean, with no techmap. bwmuxmap is
# there because write_verilog has no form for the bitwise multiplexers that read_slang creates.
{
  echo "read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  for macro in $macros; do echo "read_liberty -lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib"; done
  echo "read_slang --top reacq $files"
  echo "hierarchy -check -top reacq"
  echo "proc"
  echo "bwmuxmap"
  echo "opt_clean"
  echo "write_verilog -noattr $out/reacq_rtl.v"
} > "$out/rtl.ys"
yosys -q -l "$out/yosys.log" "$out/rtl.ys" > /dev/null

# kit models of the SRAMs and of the clock gate cell
models=()
for macro in $macros; do models+=("$kit/sg13g2_sram/verilog/$macro.v"); done
models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
models+=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$out/xcheck.vvp" \
  tests/xcheck/xcheck_tb.sv "$out/reacq_rtl.v" "${models[@]}" > "$out/iverilog.log" 2>&1

# exit 1 for an unknown output, 2 when the check could not run
trap - ERR
vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1
status=$?
grep -E '^XCHECK' "$out/xcheck.log"
if [ $status -eq 0 ] && grep -qx 'XCHECK PASS' "$out/xcheck.log" && ! grep -q '^XCHECK FAIL' "$out/xcheck.log"; then exit 0; fi
if grep -q '^XCHECK FAIL' "$out/xcheck.log"; then exit 1; fi
echo "XCHECK ERROR: the simulation ended without a verdict, see $out/xcheck.log"
exit 2
