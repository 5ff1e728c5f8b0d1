# ============================================================================
# egress_sched.common.toml : top sign-off settings of both releases
# ============================================================================

# ---------------------------------------------------------------- power
# Feed points of the 30 um bump grid on the M9 straps, as written by the power
# grid stage (flow/egress_sched/pdn.tcl) to build/egress_sched/power_sources.toml.
power.sources.VDD = [
  ["M9", 10.000, 15.000],
  ["M9", 16.000, 15.000],
  ["M9", 22.000, 15.000],
  ["M9", 10.000, 75.000],
  ["M9", 16.000, 75.000],
  ["M9", 22.000, 75.000],
  ["M9", 40.000, 45.000],
  ["M9", 46.000, 45.000],
  ["M9", 52.000, 45.000],
  ["M9", 70.000, 15.000],
  ["M9", 76.000, 15.000],
  ["M9", 82.000, 15.000],
  ["M9", 70.000, 75.000],
  ["M9", 76.000, 75.000],
  ["M9", 82.000, 75.000],
  ["M9", 100.000, 45.000],
  ["M9", 106.000, 45.000],
  ["M9", 112.000, 45.000],
  ["M9", 130.000, 15.000],
  ["M9", 136.000, 15.000],
  ["M9", 142.000, 15.000],
  ["M9", 130.000, 75.000],
  ["M9", 136.000, 75.000],
  ["M9", 142.000, 75.000],
  ["M9", 160.000, 45.000],
  ["M9", 166.000, 45.000],
  ["M9", 172.000, 45.000],
  ["M9", 190.000, 15.000],
  ["M9", 196.000, 15.000],
  ["M9", 202.000, 15.000],
  ["M9", 190.000, 75.000],
  ["M9", 196.000, 75.000],
  ["M9", 202.000, 75.000],
  ["M9", 220.000, 45.000],
  ["M9", 226.000, 45.000],
  ["M9", 232.000, 45.000],
  ["M9", 250.000, 15.000],
  ["M9", 256.000, 15.000],
  ["M9", 262.000, 15.000],
  ["M9", 250.000, 75.000],
  ["M9", 256.000, 75.000],
  ["M9", 262.000, 75.000],
  ["M9", 280.000, 45.000],
  ["M9", 286.000, 45.000],
  ["M9", 292.000, 45.000],
  ["M9", 310.000, 15.000],
  ["M9", 316.000, 15.000],
  ["M9", 322.000, 15.000],
  ["M9", 310.000, 75.000],
  ["M9", 316.000, 75.000],
  ["M9", 322.000, 75.000],
  ["M9", 340.000, 45.000],
  ["M9", 346.000, 45.000],
  ["M9", 352.000, 45.000],
  ["M9", 370.000, 15.000],
  ["M9", 376.000, 15.000],
  ["M9", 382.000, 15.000],
  ["M9", 370.000, 75.000],
  ["M9", 376.000, 75.000],
  ["M9", 382.000, 75.000],
  ["M9", 400.000, 45.000],
  ["M9", 406.000, 45.000],
  ["M9", 412.000, 45.000],
  ["M9", 430.000, 15.000],
  ["M9", 436.000, 15.000],
  ["M9", 442.000, 15.000],
  ["M9", 430.000, 75.000],
  ["M9", 436.000, 75.000],
  ["M9", 442.000, 75.000],
]
power.sources.VSS = [
  ["M9", 7.000, 45.000],
  ["M9", 13.000, 45.000],
  ["M9", 19.000, 45.000],
  ["M9", 37.000, 15.000],
  ["M9", 43.000, 15.000],
  ["M9", 49.000, 15.000],
  ["M9", 37.000, 75.000],
  ["M9", 43.000, 75.000],
  ["M9", 49.000, 75.000],
  ["M9", 67.000, 45.000],
  ["M9", 73.000, 45.000],
  ["M9", 79.000, 45.000],
  ["M9", 97.000, 15.000],
  ["M9", 103.000, 15.000],
  ["M9", 109.000, 15.000],
  ["M9", 97.000, 75.000],
  ["M9", 103.000, 75.000],
  ["M9", 109.000, 75.000],
  ["M9", 127.000, 45.000],
  ["M9", 133.000, 45.000],
  ["M9", 139.000, 45.000],
  ["M9", 157.000, 15.000],
  ["M9", 163.000, 15.000],
  ["M9", 169.000, 15.000],
  ["M9", 157.000, 75.000],
  ["M9", 163.000, 75.000],
  ["M9", 169.000, 75.000],
  ["M9", 187.000, 45.000],
  ["M9", 193.000, 45.000],
  ["M9", 199.000, 45.000],
  ["M9", 217.000, 15.000],
  ["M9", 223.000, 15.000],
  ["M9", 229.000, 15.000],
  ["M9", 217.000, 75.000],
  ["M9", 223.000, 75.000],
  ["M9", 229.000, 75.000],
  ["M9", 247.000, 45.000],
  ["M9", 253.000, 45.000],
  ["M9", 259.000, 45.000],
  ["M9", 277.000, 15.000],
  ["M9", 283.000, 15.000],
  ["M9", 289.000, 15.000],
  ["M9", 277.000, 75.000],
  ["M9", 283.000, 75.000],
  ["M9", 289.000, 75.000],
  ["M9", 307.000, 45.000],
  ["M9", 313.000, 45.000],
  ["M9", 319.000, 45.000],
  ["M9", 337.000, 15.000],
  ["M9", 343.000, 15.000],
  ["M9", 349.000, 15.000],
  ["M9", 337.000, 75.000],
  ["M9", 343.000, 75.000],
  ["M9", 349.000, 75.000],
  ["M9", 367.000, 45.000],
  ["M9", 373.000, 45.000],
  ["M9", 379.000, 45.000],
  ["M9", 397.000, 15.000],
  ["M9", 403.000, 15.000],
  ["M9", 409.000, 15.000],
  ["M9", 397.000, 75.000],
  ["M9", 403.000, 75.000],
  ["M9", 409.000, 75.000],
  ["M9", 427.000, 45.000],
  ["M9", 433.000, 45.000],
  ["M9", 439.000, 45.000],
]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# ---------------------------------------------------------------- design rules
# The constraints hold every net to 32 loads, and sign-off holds them to
# setting it.
[timing]
max_fanout = 32

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_out[16]", "scan_out[17]", "scan_out[18]"]
stage  = "layout"
reason = "the top's flops are swapped to scan flops after the floorplan and stitched by location into chains 16 to 18 after a first placement"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]",
          "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]",
          "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]",
          "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the slave decodes ahb_haddr[15:0] of its window, and the fabric decodes ahb_hsel from the upper bits"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "AHB-Lite controls that the slave does not use: IDLE and BUSY both get a zero-wait OKAY, so only htrans[1] is decoded, bursts are taken as single transfers, and protection and locked transfers are ignored"

# ---------------------------------------------------------------- crossings
# clk and hclk are asynchronous. Every crossing is in u_ahb_crossing, apart
# from the held words that it qualifies and the scan enable.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_crossing.request_toggle", "u_ahb_crossing.response_toggle"]
stages = 4
reason = "toggle handshake of one register transfer, each toggle through a four-stage sync_cell in the receiving domain"

# Shift mode only shifts the chains and is not searched for crossings, so an
# entry of its own for that mode would match nothing and fail.
[[crossing]]
scheme = "reset"
from   = ["u_ahb_crossing.core_reset_n_q", "u_ahb_crossing.fabric_reset_n_q"]
modes  = ["func"]
reason = "each half waits for the other half's reset through a two-stage sync_cell before it leaves its own reset"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_crossing.request_write", "u_ahb_crossing.request_address", "u_ahb_crossing.request_data"]
reason = "request words are loaded on hclk with the request toggle and held until the next transfer, and the core takes them only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_master.response_data"]
reason = "response data is held in the ring master until the next transfer, and the fabric loads it into ahb_hrdata only on the edge of the synchronized response toggle"

[[crossing]]
scheme = "static"
from   = ["scan_en"]
reason = "scan_en is low in func mode and changes only between shift and capture with the clocks stopped, so the fabric clock gate's test enable never switches while hclk runs"
