include = "signoff/layton_emb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/layton_emb/base/1_2_yosys.v"
odb = "build/flow/results/asap7/layton_emb/base/6_final.odb"
gds = "build/flow/results/asap7/layton_emb/base/6_final.gds"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
