#==============================================================================
# leery_cata.toml
# Sign-off configuration of the flat block
#==============================================================================

include = "signoff/leery_cata.limits.toml"
design  = "design.json"

# ctl_clk is core_clk divided by two outside the block, edge aligned
related_clocks = [["core_clk", "ctl_clk"]]

[files]
synth = "build/synth/leery_cata.v"
def   = "build/flow/results/asap7/leery_cata/base/6_final.def"
gds   = "build/flow/results/asap7/leery_cata/base/6_final.gds"

#==============================================================================
# Modes
#==============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/leery_cata.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/scan.sdc"]

#==============================================================================
# Macros
#==============================================================================
[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

#==============================================================================
# Structure
#==============================================================================
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite access is answered OKAY"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are word aligned, so the byte offset is not decoded"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
          "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
          "s_axi_wstrb[3]"]
reason = "no writable register field lies above bit 23"

#==============================================================================
# Inserted test logic
#==============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; scan_out is tied low in the RTL"

#==============================================================================
# Crossings
#==============================================================================
# Scan mode first: its own entry takes the reset ports there.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n", "rst_ctl_n", "rst_rx*_n"]
reason = "asynchronous reset ports, each released through two-stage reset synchronizers in every domain it clears"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_rx*.write_gray", "u_lane_drain*.read_gray"]
reason = "7-bit Gray write and read pointers of the elastic buffers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_rx*.marker_req", "u_lane_drain*.marker_ack"]
reason = "marker request and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from   = ["u_lane_rx*.marker_index"]
reason = "marker index held by the lane side until acknowledged, and loaded by the core only after the synchronized request toggles"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_rx*.lane_cleared", "u_lane_drain*.core_cleared"]
reason = "buffer cleared levels of each side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_rx*.eb_overflow"]
reason = "elastic buffer overflow toggle, one change for each dropped instant, made sticky in the core"

#==============================================================================
# Hand-off views
#==============================================================================
# make handoff writes them to build/handoff and copies the text views to
# handoff/; the committed ones must equal those built from this layout. The
# manifest is left out, since the merged GDS carries the time of its writing.
[[rebuilt]]
committed = "handoff/*.lef"
built     = "build/handoff/*.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built     = "build/handoff/*.lib"

[[rebuilt]]
committed = "handoff/*.sdc"
built     = "build/handoff/*.sdc"

[[rebuilt]]
committed = "handoff/leery_cata_pointer_buses.txt"
built     = "build/handoff/leery_cata_pointer_buses.txt"
