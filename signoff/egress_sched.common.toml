# ============================================================================
# egress_sched.common.toml : top sign-off settings of every release
# ============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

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
reason = "response data has no reset and is held in the ring master until the next transfer is answered, also through a core reset, and the fabric loads it into ahb_hrdata only on the edge of the synchronized response toggle"

[[crossing]]
scheme = "static"
from   = ["scan_en"]
reason = "scan_en is low in func mode and changes only between shift and capture with the clocks stopped, so the fabric clock gate's test enable never switches while hclk runs"
