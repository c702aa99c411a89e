include = "signoff/smc_top.limits.toml"
design = "designs/smc_top.json"
patience = 4

[files]
synth = "build/synth-top/1_synth.v"
odb = "build/smc_top/6_final.odb"
gds = "build/smc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smc_top.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "smc_lane"
lef = "build/smc_lane/views/smc_lane.lef"
gds = "build/smc_lane/6_final.gds"
lib = { slow = "build/smc_lane/views/smc_lane_slow.lib", fast = "build/smc_lane/views/smc_lane_fast.lib", typical = "build/smc_lane/views/smc_lane_typical.lib" }


[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
