include = "signoff/rae.limits.toml"
design = "design.json"

[files]
synth = "build/flow/lanes2/synth/rae.v"
def = "build/flow/lanes2/rae_final.def"
gds = "build/flow/lanes2/rae_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/rae.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "func_aged"
sdc = ["constraints/rae.sdc"]
vars = { SIGNOFF_MODE = "func_aged" }

[[mode]]
name = "shift"
sdc = ["constraints/rae.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "shift_aged"
sdc = ["constraints/rae.sdc"]
vars = { SIGNOFF_MODE = "shift_aged" }
