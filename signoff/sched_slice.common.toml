# ============================================================================
# sched_slice.common.toml : slice sign-off settings of both releases
# ============================================================================

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# The profile table belongs to the top, whose RTL the bench runs around the
# slice.
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# ---------------------------------------------------------------- design rules
# The constraints hold every net to 32 loads, and sign-off holds them to
# setting it.
[timing]
max_fanout = 32

# ---------------------------------------------------------------- structure
# Profile bits 63:32 are stored in the table and read back over the ring, but
# no refill uses them, so the slice leaves its upper half of the link unread.
[[allow]]
what   = "unread_input"
names  = ["profile_rsp_data[32]", "profile_rsp_data[33]", "profile_rsp_data[34]", "profile_rsp_data[35]", "profile_rsp_data[36]", "profile_rsp_data[37]", "profile_rsp_data[38]", "profile_rsp_data[39]", "profile_rsp_data[40]", "profile_rsp_data[41]", "profile_rsp_data[42]", "profile_rsp_data[43]", "profile_rsp_data[44]", "profile_rsp_data[45]", "profile_rsp_data[46]", "profile_rsp_data[47]", "profile_rsp_data[48]", "profile_rsp_data[49]", "profile_rsp_data[50]", "profile_rsp_data[51]", "profile_rsp_data[52]", "profile_rsp_data[53]", "profile_rsp_data[54]", "profile_rsp_data[55]", "profile_rsp_data[56]", "profile_rsp_data[57]", "profile_rsp_data[58]", "profile_rsp_data[59]", "profile_rsp_data[60]", "profile_rsp_data[61]", "profile_rsp_data[62]", "profile_rsp_data[63]"]
reason = "profile entry bits 63:32 are stored only and have no effect in the slice"

# The profile response comes back in a fixed slot three cycles after the
# request, so its valid bit feeds only the slot assertion, which synthesis
# drops.
[[allow]]
what   = "unread_input"
names  = ["profile_rsp_valid"]
reason = "the response slot is fixed; the valid bit is checked by an assertion only"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"
