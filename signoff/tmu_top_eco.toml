include = "signoff/tmu_top.limits.toml"
design = "$eco_src/design.json"
patience = 4

# the frozen sources with the late change's patches, copied by make eco-sources
[vars]
eco_src = "build/eco/src"
# the frozen routed top, the ECO's own build and the ECO slice's views, as make
# eco-top reads and writes them
frozen_top = "build/tmu_top/timing_eco/final.def"
eco_top = "build/eco/tmu_top"
slice_lef = "build/eco/tmu_slice/views/tmu_slice.lef"
slice_views = "build/eco/tmu_slice/views"
slice_gds = "build/eco/tmu_slice/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# The spine's RTL is unchanged, so the top's own synthesis stands.
[files]
synth = "build/tmu_top/synth.v"
odb = "$eco_top/final.odb"
gds = "$eco_top/final.gds"

# the routed top before the late change
# The ECO keeps every frozen cell, wire and pin. It can only add delay cells
# and buffers where the ECO slice's views call for them, so the logic is kept
# too, but not the netlist. The start is the DEF that the top's finish stage
# writes beside its database: with nothing to repair, the ECO writes that
# database again byte for byte, and the check does not compare a file with
# itself.
[frozen]
start = "$frozen_top"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["core"]
reason = "a DEF has no core area, so the start's core reads as the extent of the spine's rows, not as the database's core area. The die is compared."

[[mode]]
name = "func"
sdc = ["constraints/tmu_top_func.sdc", "constraints/tmu_top_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmu_top_shift.sdc", "constraints/tmu_top_slice.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis; functional mode holds scan_en low"

# the slice after the late change; its views come from the slice's ECO and its
# report from that level's own whole run
[[macro]]
name = "tmu_slice"
lef = "$slice_lef"
gds = "$slice_gds"
lib = { slow = "$slice_views/tmu_slice_ss.lib", typical = "$slice_views/tmu_slice_tt.lib", fast = "$slice_views/tmu_slice_ff.lib" }
report = "build/signoff/tmu_slice_eco/report.json"

# record bits that the Moncalieri-TMU interface fixes at zero (Result record,
# Referral record)
[[allow]]
what = "constant_output"
names = ["ref_data[94]", "ref_data[95]", "res_data[37]", "res_data[38]", "res_data[39]", "res_data[40]",
         "res_data[41]", "res_data[42]", "res_data[43]", "res_data[44]", "res_data[45]", "res_data[46]",
         "res_data[47]"]
reason = "zero bits of the result and referral records"

[[allow]]
what = "unread_input"
names = ["cmd_data[78]", "cmd_data[79]", "hdr_data[54]", "hdr_data[55]", "hdr_data[56]", "hdr_data[57]",
         "hdr_data[58]", "hdr_data[59]", "hdr_data[60]", "hdr_data[61]", "hdr_data[62]", "hdr_data[63]"]
reason = "ignored bits of the header and command records (Moncalieri-TMU interface, Header record, Command record)"

# A slice's views change the top's timing only on paths at its pins. On the
# frozen views those have at least 170 ps of setup at SS, and the least hold is
# at the spine registers that capture the referral record at FF: 17.5 ps, with
# 7 registers under 20 ps and 25 under 21 ps. The ECO keeps the slice's
# registers, pins and clock tree, so its views can call for at most a delay
# cell on each of those 7.
[[goal]]
figure = "cells_added"
max = 7

[[goal]]
figure = "cells_moved"
max = 0
