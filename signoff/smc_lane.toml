include = "signoff/smc_lane.limits.toml"
design = "designs/smc_lane.json"

[files]
synth = "build/smc_lane/1_synth.v"
odb = "build/smc_lane/6_final.odb"
gds = "build/smc_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smc_lane.shift.sdc"]
