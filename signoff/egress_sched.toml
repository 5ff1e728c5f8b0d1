# ============================================================================
# egress_sched.toml : sign-off configuration of the block top
# ============================================================================

include = "signoff/egress_sched.limits.toml"
design  = "design.json"

# ---------------------------------------------------------------- files
[files]
synth = "build/egress_sched/synth/egress_sched.v"
def   = "build/egress_sched/final/egress_sched.def"
gds   = "build/egress_sched/final/egress_sched.gds"

# ---------------------------------------------------------------- macros
[[macro]]
name = "sched_slice"
lef  = "build/sched_slice/views/sched_slice.lef"
gds  = "build/sched_slice/final/sched_slice.gds"
lib  = { slow = "build/sched_slice/views/sched_slice_slow.lib", typical = "build/sched_slice/views/sched_slice_typical.lib", fast = "build/sched_slice/views/sched_slice_fast.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/egress_sched.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/egress_sched.shift.sdc"]

# ---------------------------------------------------------------- port budgets
# The locked budgets hold in func mode. These add drivers, loads and the
# budgets of the pins that the locked file leaves open.
[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.530]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"
