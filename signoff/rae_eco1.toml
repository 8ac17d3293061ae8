include = ["signoff/rae_eco1.limits.toml", "signoff/power_sources.toml"]
design = "build/eco1/src/design.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
lib = { slow = "build/macro/fakeregfile_128x64.lib", typical = "build/macro/fakeregfile_128x64.lib", fast = "build/macro/fakeregfile_128x64.lib" }
