# release 4.0: the compact derivative, release 3.0's sources at 800 MHz on a new outline of 90% of
# release 1.0's die area, with spare cells and a metal-programmable revision
include = ["signoff/motala_iq_compact.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

# the build folder and the layout that [files] names, which a run on a copy or a stage may change
[vars]
build = "build/motala_iq_compact"
layout = "final"

[files]
synth = "$build/synth.v"
def = "$build/$layout.def"
gds = "$build/final.gds"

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

# faults that the random mutant draw may miss, each of which the bench must catch
[[fault]]
patch = "tests/faults/ignore_hold.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/undo_stagger.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/revision_change.patch"
fails = "bench"
