# release 3.0: release 2.1's function at 900 MHz on release 1.0's footprint, with spare cells and a
# metal-programmable revision
include = ["signoff/motala_iq_900.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/motala_iq_900/synth.v"
def = "build/motala_iq_900/final.def"
gds = "build/motala_iq_900/final.gds"

# the die, pins and pin order of release 1.0, from its floorplan built out of the kept release 1.x
# inputs (make release1x-floorplan)
[frozen]
start = "build/release1x/floorplan/1_floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0 takes the place of release 1.x at the core's level without a change there"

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
