# ECO 1 on release 1.0: staggered throttle windows and revision 0x02, made on the routed database
include = ["signoff/motala_iq.limits.toml", "signoff/power_sources.toml"]
design = "build/eco1/design.json"
patience = 3

[files]
synth = "build/eco1/synth.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

[frozen]
start = "build/motala_iq/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO 1 changes logic cell by cell on the routed release-1.0 database"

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

# the frozen figures: no start cell moves or goes, and the change stays within its gate-level plan
# The plan adds 8 gates and reroutes 14 nets (6 of the release and the 8 new gates' outputs). The
# margin allows two buffers that timing repair of the touched paths could add, each of which splits
# one net in two.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 18
