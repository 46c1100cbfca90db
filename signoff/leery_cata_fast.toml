#==============================================================================
# leery_cata_fast.toml
# Sign-off configuration of release 3.0, 1,228.8 MHz grade
#==============================================================================

include = "signoff/leery_cata_fast.limits.toml"
name    = "leery_cata-fast"
design  = "fast/design.json"

# ctl_clk is core_clk divided by two outside the block, edge aligned
related_clocks = [["core_clk", "ctl_clk"]]

[files]
synth = "build/fast/synth/leery_cata.v"
def   = "build/flow/results/asap7/leery_cata/fast/6_final.def"
gds   = "build/flow/results/asap7/leery_cata/fast/6_final.gds"

#==============================================================================
# Modes
#==============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/leery_cata_fast.sdc"]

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

# The hold of each buffer side, from the second asynchronous stage and the
# two plain stages of its reset synchronizers, takes the side's clear request
# and answer to 0 from the fall of a reset port. It reaches the other domain
# only at the first stages of those levels' synchronizers.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_rst_core.u_stage2", "u_rst_core.pipe1", "u_rst_core.pipe2",
          "u_rst_core_rx*.u_stage2", "u_rst_core_rx*.pipe1", "u_rst_core_rx*.pipe2",
          "u_rst_rx*.u_stage2", "u_rst_rx*.pipe1", "u_rst_rx*.pipe2"]
reason = "port hold of the buffer clear levels, which falls only through the synchronizers' own release"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_rx*.write_gray", "u_lane_drain*.read_gray"]
reason = "7-bit Gray write and read pointers of the elastic buffers"

[[crossing]]
scheme = "qualified"
from   = ["u_lane_rx*.word_marked"]
reason = "marker flag of each even buffer index, written with its word and read by the core with that word, only after the synchronized Gray write pointer has passed it"

[[crossing]]
scheme = "synchroniser"
from     = ["u_lane_rx*.request", "u_lane_rx*.answer",
            "u_lane_drain*.request", "u_lane_drain*.answer"]
reason   = "buffer clear request and answer levels of each side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_rx*.eb_overflow", "u_lane_drain*.eb_overflow_ack"]
reason = "elastic buffer overflow toggle and its acknowledge, each change of the toggle made sticky in the core"

#==============================================================================
# Hand-off views
#==============================================================================
# make fast-handoff writes them to build/handoff_fast; the views of the
# other releases stay as released.
[[rebuilt]]
committed = "handoff_fast/*.lef"
built     = "build/handoff_fast/*.lef"

[[rebuilt]]
committed = "handoff_fast/*.lib"
built     = "build/handoff_fast/*.lib"

[[rebuilt]]
committed = "handoff_fast/*.sdc"
built     = "build/handoff_fast/*.sdc"

[[rebuilt]]
committed = "handoff_fast/leery_cata_pointer_buses.txt"
built     = "build/handoff_fast/leery_cata_pointer_buses.txt"
