# release 2.1: ECO 2 on release 2.0, ISSUE_HOLD at 0x08 and revision 0x04, made in metal from the spare cells
include = ["signoff/motala_iq.limits.toml", "signoff/power_sources.toml"]
design = "build/motala_iq_eco2/design.json"
patience = 3

[files]
synth = "build/motala_iq_eco2/synth.v"
def = "build/motala_iq_eco2/final.def"
gds = "build/motala_iq_eco2/final.gds"

[frozen]
start = "build/motala_iq_r2/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 2 rewires release 2.0's spare cells and revision pairs, so every base layer stays"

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

# faults that the random mutant draw may miss, each of which the patched bench must catch
[[fault]]
patch = "tests/faults/eco2_ignore_hold.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_undo_stagger.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_revision_change.patch"
fails = "bench"

# the frozen figures: no cell of release 2.0 is added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The plan rewires 73 nets: the 37 outputs of the used spare cells, 25 nets of release 2.0 that gain or
# lose a pin, the 8 tie nets of the clusters used and the 3 revision bits that change. The margin of 7
# (a tenth) allows for neighbours that the detailed router may move to clear a rule.
[[goal]]
figure = "nets_rerouted"
max = 80
