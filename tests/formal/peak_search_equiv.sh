#!/bin/sh
# usage: tests/formal/peak_search_equiv.sh PATCH OUT, from the repository's root
# EQUIV PASS: the patched peak_search drives every output as rtl/peak_search.sv does, from a start of zeros
# and under any inputs, clock and reset included; EQUIV FAIL: a counterexample; EQUIV UNDECIDED: neither
set -u
patch_file=$1
out=$2

rm -rf "$out"
mkdir -p "$out/gate"
cp -r rtl "$out/gate/"
patch -s -d "$out/gate" -p1 < "$patch_file" || { echo "EQUIV UNDECIDED: patch does not apply"; exit 2; }

# Each clock_gate is read as a black box and replaced by a load enable of enable | test_enable on the
# registers behind it, which move to the gate's clock, so the miter has one clock and no latch. This
# assumes that a gate passes a clock edge exactly when enable | test_enable is high at that edge, which
# the kit's latch cell does for a glitch-free enable from registers on the same clock. The gating proof
# and the sign-off clock-gating checks cover that side. test_mode stays a free input.
for side in gold gate; do
  if [ "$side" = gold ]; then source=rtl; else source=$out/gate/rtl; fi
  yosys -q -l "$out/$side.read.log" -p "
read_slang -G TAPS=24 --top peak_search --blackboxed-module clock_gate $source/peak_search.sv rtl/clock_gate.sv \
  tests/formal/icg_model.v tests/formal/peak_search_pick_view.sv
hierarchy -top peak_search
proc
flatten
setattr -set keep 1 w:u_pick_view.*_seen
memory_collect
memory_map
opt_clean
write_json $out/$side.json
" || { echo "EQUIV UNDECIDED: $side not read"; exit 2; }
  python3 tests/formal/gates_as_enables.py "$out/$side.json" peak_search "$out/$side.outputs.json" \
    --view u_pick_view --state "$out/$side.state.json" || { echo "EQUIV UNDECIDED: $side not modelled"; exit 2; }
done

# miters on the ports alone and on the ports and every register, with every flip-flop stepped by a global
# clock as SBY does for several clocks, so that the clock and the asynchronous reset stay free inputs
for compared in outputs state; do
  yosys -q -l "$out/$compared.miter.log" -p "
read_json $out/gold.$compared.json
rename peak_search gold
design -stash gold
read_json $out/gate.$compared.json
rename peak_search gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
setundef -zero -init
opt_clean
scc -select
simplemap
select -clear
memory_nordff
clk2fflogic
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
setundef -undriven -anyseq
opt -fast
formalff -assume
setattr -unset keep
delete -output
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit -no-startoffset $out/$compared.aig
" || echo "$compared miter not built"
done
test -f "$out/outputs.aig" || { echo "EQUIV UNDECIDED: miter not built"; exit 2; }

# register correspondence by induction, then the prover on what is left, in the output folder, where the
# prover leaves its unsolved miter; the ports are among the points compared, so a proof covers them
if [ -f "$out/state.aig" ]; then
  (cd "$out" && timeout 120 yosys-abc -c "read_aiger state.aig; fold; strash; print_stats; scorr; print_stats; dprove") \
    > "$out/state.prove.log" 2>&1
  grep -E "i/o|UNSATISFIABLE|SATISFIABLE|Networks are|asserted" "$out/state.prove.log"
  if grep -qE "^UNSATISFIABLE|Networks are equivalent" "$out/state.prove.log"; then
    echo "EQUIV PASS"
    exit 0
  fi
fi

# A register that differs is no counterexample by itself, since the view may leave unmasked a value that
# never reaches a port. Only a trace on the ports decides against the patch.
(cd "$out" && timeout 120 yosys-abc -c "read_aiger outputs.aig; fold; strash; print_stats; bmc3 -T 60") \
  > "$out/outputs.prove.log" 2>&1
grep -E "i/o|asserted|No output" "$out/outputs.prove.log"
if grep -qE "was asserted" "$out/outputs.prove.log"; then
  echo "EQUIV FAIL"
  exit 1
fi
echo "EQUIV UNDECIDED"
exit 2
