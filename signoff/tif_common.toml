# ============================================================================
# tif_common.toml  Macros, scan, structure and crossings of TIF
# ============================================================================

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
    "mesh_req_data[85]", "mesh_req_data[84]", "mesh_req_data[83]",
    "mesh_req_data[82]", "mesh_req_data[81]", "mesh_req_data[80]",
    "mesh_req_data[79]", "mesh_req_data[78]", "mesh_req_data[77]",
    "mesh_req_data[76]", "mesh_req_data[75]", "mesh_req_data[74]",
    "mesh_req_data[73]", "mesh_req_data[72]", "mesh_ack_data[85]",
    "mesh_ack_data[84]", "mesh_ack_data[83]", "mesh_ack_data[82]",
    "mesh_ack_data[81]", "mesh_ack_data[80]", "mesh_ack_data[71]",
    "mesh_ack_data[70]", "mesh_ack_data[69]", "mesh_ack_data[68]",
    "mesh_ack_data[67]", "mesh_ack_data[66]", "mesh_ack_data[65]",
    "mesh_ack_data[64]", "mesh_ack_data[63]", "mesh_ack_data[62]",
    "mesh_ack_data[61]", "mesh_ack_data[60]", "mesh_ack_data[59]",
    "mesh_ack_data[58]", "mesh_ack_data[57]", "mesh_ack_data[56]",
    "mesh_ack_data[55]", "mesh_ack_data[54]", "mesh_ack_data[53]",
    "mesh_ack_data[52]", "mesh_ack_data[51]", "mesh_ack_data[50]",
    "mesh_ack_data[49]", "mesh_ack_data[48]", "mesh_ack_data[47]",
    "mesh_ack_data[46]", "mesh_ack_data[45]", "mesh_ack_data[44]",
    "mesh_ack_data[43]", "mesh_ack_data[42]", "mesh_ack_data[41]",
    "mesh_ack_data[40]", "mesh_ack_data[39]", "mesh_ack_data[38]",
    "mesh_ack_data[37]", "mesh_ack_data[36]", "mesh_ack_data[35]",
    "mesh_ack_data[34]", "mesh_ack_data[33]", "mesh_ack_data[32]",
    "mesh_ack_data[31]", "mesh_ack_data[30]", "mesh_ack_data[29]",
    "mesh_ack_data[28]", "mesh_ack_data[27]", "mesh_ack_data[26]",
    "mesh_ack_data[25]", "mesh_ack_data[24]", "mesh_ack_data[23]",
    "mesh_ack_data[22]", "mesh_ack_data[21]", "mesh_ack_data[20]",
    "mesh_ack_data[19]", "mesh_ack_data[18]", "mesh_ack_data[17]",
    "mesh_ack_data[16]", "mesh_ack_data[15]", "mesh_ack_data[14]",
    "mesh_ack_data[13]", "mesh_ack_data[12]", "mesh_ack_data[11]",
    "mesh_ack_data[10]", "mesh_ack_data[9]", "mesh_ack_data[8]",
    "mesh_ack_data[7]", "mesh_ack_data[6]", "mesh_ack_data[5]",
    "mesh_ack_data[4]", "mesh_ack_data[3]", "mesh_ack_data[2]",
    "mesh_ack_data[1]", "mesh_ack_data[0]", "d2d_rx_data[121]",
    "d2d_rx_data[120]", "d2d_rx_data[119]", "d2d_rx_data[118]",
    "d2d_rx_data[107]", "d2d_rx_data[106]", "d2d_rx_data[105]",
    "d2d_rx_data[104]", "d2d_rx_data[103]", "d2d_rx_data[102]",
    "d2d_rx_data[101]", "d2d_rx_data[100]", "d2d_rx_data[99]",
    "d2d_rx_data[98]", "d2d_rx_data[97]", "d2d_rx_data[96]",
    "d2d_rx_data[95]", "d2d_rx_data[94]", "d2d_rx_data[93]",
    "d2d_rx_data[92]", "d2d_rx_data[91]", "d2d_rx_data[90]",
    "d2d_rx_data[89]", "d2d_rx_data[88]", "d2d_rx_data[87]",
    "d2d_rx_data[86]", "d2d_rx_data[85]", "d2d_rx_data[84]",
    "d2d_rx_data[83]", "d2d_rx_data[82]", "d2d_rx_data[81]",
    "d2d_rx_data[80]", "d2d_rx_data[79]", "d2d_rx_data[78]",
    "d2d_rx_data[77]", "d2d_rx_data[76]", "d2d_rx_data[75]",
    "d2d_rx_data[74]", "d2d_rx_data[73]", "d2d_rx_data[72]",
    "d2d_rx_data[71]", "d2d_rx_data[70]", "d2d_rx_data[69]",
    "d2d_rx_data[68]", "d2d_rx_data[67]", "d2d_rx_data[66]",
    "d2d_rx_data[65]", "d2d_rx_data[64]", "d2d_rx_data[63]",
    "d2d_rx_data[62]", "d2d_rx_data[61]", "d2d_rx_data[60]",
    "d2d_rx_data[59]", "d2d_rx_data[58]", "d2d_rx_data[57]",
    "d2d_rx_data[56]", "d2d_rx_data[55]", "d2d_rx_data[54]",
    "d2d_rx_data[53]", "d2d_rx_data[52]", "d2d_rx_data[51]",
    "d2d_rx_data[50]", "d2d_rx_data[49]", "d2d_rx_data[48]",
    "d2d_rx_data[47]", "d2d_rx_data[46]", "d2d_rx_data[45]",
    "d2d_rx_data[44]", "d2d_rx_data[43]", "d2d_rx_data[42]",
    "d2d_rx_data[41]", "d2d_rx_data[40]", "d2d_rx_data[39]",
    "d2d_rx_data[38]", "d2d_rx_data[37]", "d2d_rx_data[36]",
    "d2d_rx_data[35]", "d2d_rx_data[34]", "d2d_rx_data[33]",
    "d2d_rx_data[32]"
]
reason = "reserved fields and fields that a message type does not use: the request status and tag, the acknowledgment's address, key and data, the die-to-die destination (the adapter's) and reserved bits"

[[allow]]
what   = "constant_output"
names  = [
    "mesh_inv_data[94]", "mesh_inv_data[93]", "mesh_inv_data[85]",
    "mesh_inv_data[84]", "mesh_inv_data[83]", "mesh_inv_data[82]",
    "mesh_inv_data[81]", "mesh_inv_data[80]", "mesh_inv_data[71]",
    "mesh_inv_data[70]", "mesh_inv_data[69]", "mesh_inv_data[68]",
    "mesh_inv_data[67]", "mesh_inv_data[66]", "mesh_inv_data[65]",
    "mesh_inv_data[64]", "mesh_inv_data[31]", "mesh_inv_data[30]",
    "mesh_inv_data[29]", "mesh_inv_data[28]", "mesh_inv_data[27]",
    "mesh_inv_data[26]", "mesh_inv_data[25]", "mesh_inv_data[24]",
    "mesh_inv_data[23]", "mesh_inv_data[22]", "mesh_inv_data[21]",
    "mesh_inv_data[20]", "mesh_inv_data[19]", "mesh_inv_data[18]",
    "mesh_inv_data[17]", "mesh_inv_data[16]", "mesh_inv_data[15]",
    "mesh_inv_data[14]", "mesh_inv_data[13]", "mesh_inv_data[12]",
    "mesh_inv_data[11]", "mesh_inv_data[10]", "mesh_inv_data[9]",
    "mesh_inv_data[8]", "mesh_inv_data[7]", "mesh_inv_data[6]",
    "mesh_inv_data[5]", "mesh_inv_data[4]", "mesh_inv_data[3]",
    "mesh_inv_data[2]", "mesh_inv_data[1]", "mesh_inv_data[0]",
    "mesh_rsp_data[85]", "mesh_rsp_data[83]", "mesh_rsp_data[82]",
    "mesh_rsp_data[81]", "mesh_rsp_data[80]", "mesh_rsp_data[79]",
    "mesh_rsp_data[78]", "mesh_rsp_data[77]", "mesh_rsp_data[76]",
    "mesh_rsp_data[75]", "mesh_rsp_data[74]", "mesh_rsp_data[73]",
    "mesh_rsp_data[72]", "d2d_tx_data[123]", "d2d_tx_data[122]",
    "d2d_tx_data[107]", "d2d_tx_data[106]", "d2d_tx_data[105]",
    "d2d_tx_data[104]", "d2d_tx_data[103]", "d2d_tx_data[102]",
    "d2d_tx_data[101]", "d2d_tx_data[100]", "d2d_tx_data[99]",
    "d2d_tx_data[98]", "d2d_tx_data[97]", "d2d_tx_data[96]",
    "d2d_tx_data[95]", "d2d_tx_data[94]", "d2d_tx_data[93]",
    "d2d_tx_data[92]", "d2d_tx_data[91]", "d2d_tx_data[90]",
    "d2d_tx_data[89]", "d2d_tx_data[88]", "d2d_tx_data[87]",
    "d2d_tx_data[86]", "d2d_tx_data[85]", "d2d_tx_data[84]",
    "d2d_tx_data[83]", "d2d_tx_data[82]", "d2d_tx_data[81]",
    "d2d_tx_data[80]", "d2d_tx_data[79]", "d2d_tx_data[78]",
    "d2d_tx_data[77]", "d2d_tx_data[76]", "d2d_tx_data[75]",
    "d2d_tx_data[74]", "d2d_tx_data[73]", "d2d_tx_data[72]",
    "d2d_tx_data[71]", "d2d_tx_data[70]", "d2d_tx_data[69]",
    "d2d_tx_data[68]", "d2d_tx_data[67]", "d2d_tx_data[66]",
    "d2d_tx_data[65]", "d2d_tx_data[64]", "d2d_tx_data[63]",
    "d2d_tx_data[62]", "d2d_tx_data[61]", "d2d_tx_data[60]",
    "d2d_tx_data[59]", "d2d_tx_data[58]", "d2d_tx_data[57]",
    "d2d_tx_data[56]", "d2d_tx_data[55]", "d2d_tx_data[54]",
    "d2d_tx_data[53]", "d2d_tx_data[52]", "d2d_tx_data[51]",
    "d2d_tx_data[50]", "d2d_tx_data[49]", "d2d_tx_data[48]",
    "d2d_tx_data[47]", "d2d_tx_data[46]", "d2d_tx_data[45]",
    "d2d_tx_data[44]", "d2d_tx_data[43]", "d2d_tx_data[42]",
    "d2d_tx_data[41]", "d2d_tx_data[40]", "d2d_tx_data[39]",
    "d2d_tx_data[38]", "d2d_tx_data[37]", "d2d_tx_data[36]",
    "d2d_tx_data[35]", "d2d_tx_data[34]", "d2d_tx_data[33]",
    "d2d_tx_data[32]"
]
reason = "reserved fields and fields that an outgoing message type never carries, sent as zero: the INV's opcode high bits, status, address and data, the response's reserved bits, the die-to-die source (written by the adapter) and reserved bits"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_rst_core_core.stages", "u_rst_core_d2d.stages"]
reason = "the core reset is asynchronous and enters each domain through a two-stage synchronizer on that domain's clock"

[[crossing]]
scheme = "reset"
from   = ["rst_d2d_n"]
to     = ["u_rst_d2d_core.stages", "u_rst_d2d_d2d.stages"]
reason = "the link reset is asynchronous and enters each domain through a two-stage synchronizer on that domain's clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_d2d.u_rx_req_fifo.read_gray", "u_d2d.u_rx_req_fifo.write_gray",
          "u_d2d.u_rx_rsp_fifo.read_gray", "u_d2d.u_rx_rsp_fifo.write_gray",
          "u_d2d.u_tx_req_fifo.read_gray", "u_d2d.u_tx_req_fifo.write_gray",
          "u_d2d.u_tx_rsp_fifo.read_gray", "u_d2d.u_tx_rsp_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per push or pop, through two stages"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lookup.walk_done"]
reason = "the end of the table walk is a level that changes once after each core reset"

[[crossing]]
scheme = "qualified"
from   = ["u_d2d.u_rx_req_fifo.memory", "u_d2d.u_rx_rsp_fifo.memory",
          "u_d2d.u_tx_req_fifo.memory", "u_d2d.u_tx_rsp_fifo.memory"]
reason = "FIFO words are read only at slots that the synchronized write pointer shows written"

[[crossing]]
scheme = "static"
from   = ["scan_clk"]
modes  = ["func"]
reason = "scan_clk is stopped in functional mode and both tree-root clock muxes deselect it while scan_mode is 0"
