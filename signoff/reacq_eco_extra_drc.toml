# The kit's extra DRC rules, run once on this revision's final GDS. The sign-off configuration leaves them
# out, as a release does above 10,000 cells; this configuration runs them alone, with 'signoff run
# signoff/reacq_eco_extra_drc.toml --only drc' (the target extra-drc of the Makefile). It is single-threaded
# and takes over an hour on this die.
name = "reacq_eco_extra_drc"
include = "signoff/reacq.limits.toml"
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/reacq_eco/final.odb"
gds = "$flow/reacq_eco/final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
