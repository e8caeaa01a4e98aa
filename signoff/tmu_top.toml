include = "signoff/tmu_top.limits.toml"
design = "design.json"
patience = 4

# the slice's hand-off views, as the top's flow read them
[vars]
slice_lef = "build/tmu_slice/views/tmu_slice.lef"
slice_views = "build/tmu_slice/views"
slice_gds = "build/tmu_slice/final.gds"

[files]
synth = "build/tmu_top/synth.v"
odb = "build/tmu_top/timing_eco/final.odb"
gds = "build/tmu_top/timing_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tmu_top_func.sdc", "constraints/tmu_top_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmu_top_shift.sdc", "constraints/tmu_top_slice.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis; functional mode holds scan_en low"

# the hardened slice; its views come from the slice's flow and its report from its own run
[[macro]]
name = "tmu_slice"
lef = "$slice_lef"
gds = "$slice_gds"
lib = { slow = "$slice_views/tmu_slice_ss.lib", typical = "$slice_views/tmu_slice_tt.lib", fast = "$slice_views/tmu_slice_ff.lib" }
report = "build/signoff/tmu_slice/report.json"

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
