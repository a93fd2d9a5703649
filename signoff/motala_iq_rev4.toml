# revision trial on release 2.0: the ID revision set to 0x04 by wires alone; a trial, not a release
include = ["signoff/motala_iq.limits.toml", "signoff/power_sources.toml"]
design = "build/revision_trial/design.json"
patience = 3

[files]
synth = "build/revision_trial/synth.v"
def = "build/revision_trial/final.def"
gds = "build/revision_trial/final.gds"

[frozen]
start = "build/motala_iq_r2/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the revision pairs let metal alone change the revision, so every base layer stays"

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

[[allow]]
what = "unread_input"
names = ["rp_wdata[16]", "rp_wdata[17]", "rp_wdata[18]", "rp_wdata[19]", "rp_wdata[20]", "rp_wdata[21]",
         "rp_wdata[22]", "rp_wdata[23]", "rp_wdata[24]", "rp_wdata[25]", "rp_wdata[26]", "rp_wdata[27]",
         "rp_wdata[28]", "rp_wdata[29]", "rp_wdata[30]", "rp_wdata[31]"]
reason = "no writable register field lies above bit 15, while the register port carries 32 bits"
