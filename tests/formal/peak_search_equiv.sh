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

# miter of the two, with every flip-flop and latch stepped by a global clock as SBY does for several clocks
yosys -q -l "$out/miter.log" -p "
read_slang -G TAPS=24 --top peak_search rtl/peak_search.sv rtl/clock_gate.sv tests/formal/icg_model.v
hierarchy -top peak_search
proc
flatten
rename peak_search gold
design -stash gold
read_slang -G TAPS=24 --top peak_search $out/gate/rtl/peak_search.sv rtl/clock_gate.sv tests/formal/icg_model.v
hierarchy -top peak_search
proc
flatten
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
write_aiger -I -B -zinit -no-startoffset $out/miter.aig
" || { echo "EQUIV UNDECIDED: miter not built"; exit 2; }

# register correspondence by induction, then the prover on what is left, in the output folder, where the
# prover leaves its unsolved miter
(cd "$out" && timeout 900 yosys-abc -c "read_aiger miter.aig; fold; strash; print_stats; scorr; print_stats; dprove") \
  > "$out/prove.log" 2>&1
grep -E "i/o|UNSATISFIABLE|SATISFIABLE|Networks are|asserted" "$out/prove.log"

if grep -qE "^UNSATISFIABLE|Networks are equivalent" "$out/prove.log"; then
  echo "EQUIV PASS"
  exit 0
elif grep -qE "^SATISFIABLE|Networks are not equivalent|was asserted" "$out/prove.log"; then
  echo "EQUIV FAIL"
  exit 1
fi
echo "EQUIV UNDECIDED"
exit 2
