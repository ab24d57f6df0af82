yosys -import

set folder $::env(GATING_FOLDER)
read_json $folder/release.model.json
yosys rename $::env(GATING_TOP) gold
read_json $folder/gated.model.json
yosys rename $::env(GATING_TOP) gate

# plain flip-flops, with asynchronous resets and loads and clock enables as logic in front
async2sync
dffunmap
opt_clean
design -save modelled

# don't-care values as zero and then as one on both sides, so that one the gated side adds where the
# release had a value cannot pass
foreach value {zero one} {
  design -load modelled
  setundef -$value
  equiv_make gold gate equiv
  hierarchy -top equiv

  # cells of the two sides with the same inputs are merged, so that the solver sees only what differs;
  # -keepdc leaves every pair of registers apart, since neither has an initial value
  opt_merge -keepdc

  # one cycle of induction is enough when every register has its partner
  equiv_simple
  equiv_induct -seq 1
  tee -o $folder/status_$value.txt equiv_status
}
