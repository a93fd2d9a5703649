include = "signoff/motala_iq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/motala_iq/synth.v"
def = "build/motala_iq/final.def"
gds = "build/motala_iq/final.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/motala_iq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/motala_iq.sdc"]

# scan flops, chains and their ports are added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
