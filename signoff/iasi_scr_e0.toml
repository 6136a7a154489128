# ----------------------------------------------------------------------
# iasi_scr_e0.toml
# Sign-off configuration of the Iasi-SCR E0 speed grade
# ----------------------------------------------------------------------

# E0 keeps C0's grid, which is A0's, so its IR feed points are A0's
include = ["signoff/iasi_scr_e0.limits.toml", "signoff/iasi_scr.power.toml"]

# C0's sources at 769.2 ps, with e0/e0_rtl.patch where it exists, built by
# make e0-sources
design  = "build/e0/design.json"

# About 55,000 cells and 16 SRAMs: every tool gets three times its time-out
patience = 3

# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------

# E0 has its own synthesis at 769.2 ps, the reference for equivalence
[files]
synth = "build/e0/1_synth.v"
odb   = "build/e0/final.odb"
gds   = "build/e0/final.gds"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

# The result's MSS field (specification, Table 4) holds one of 536,
# 1,300, 1,440 and 1,460, whose bits 0, 1, 6 and 11 to 15 are zero in
# every class, so those bits of res_data are tied low
[[allow]]
what   = "constant_output"
names  = [
    "res_data[92]", "res_data[93]", "res_data[98]", "res_data[103]",
    "res_data[104]", "res_data[105]", "res_data[106]", "res_data[107]",
]
reason = "MSS bits that are zero in every MSS class"

# Header fields that the block does not use (specification, Table 2:
# tcp_window, tcp_checksum and every field from ip_total_length up), the
# two low bits of mss_value, which no MSS class threshold reads (1,300,
# 1,440 and 1,460 are multiples of four), and the completion status,
# since every status frees the entry (specification, section 5)
[[allow]]
what   = "unread_input"
names  = [
    "cmpl_data[6]", "cmpl_data[7]", "hdr_data[228]", "hdr_data[229]",
    "hdr_data[230]", "hdr_data[231]", "hdr_data[232]", "hdr_data[233]",
    "hdr_data[234]", "hdr_data[235]", "hdr_data[236]", "hdr_data[237]",
    "hdr_data[238]", "hdr_data[239]", "hdr_data[240]", "hdr_data[241]",
    "hdr_data[242]", "hdr_data[243]", "hdr_data[244]", "hdr_data[245]",
    "hdr_data[246]", "hdr_data[247]", "hdr_data[248]", "hdr_data[249]",
    "hdr_data[250]", "hdr_data[251]", "hdr_data[252]", "hdr_data[253]",
    "hdr_data[254]", "hdr_data[255]", "hdr_data[256]", "hdr_data[257]",
    "hdr_data[258]", "hdr_data[259]", "hdr_data[261]", "hdr_data[262]",
    "hdr_data[277]", "hdr_data[278]", "hdr_data[279]", "hdr_data[280]",
    "hdr_data[281]", "hdr_data[282]", "hdr_data[283]", "hdr_data[284]",
    "hdr_data[285]", "hdr_data[286]", "hdr_data[287]", "hdr_data[288]",
    "hdr_data[289]", "hdr_data[290]", "hdr_data[291]", "hdr_data[292]",
    "hdr_data[293]", "hdr_data[294]", "hdr_data[295]", "hdr_data[296]",
    "hdr_data[297]", "hdr_data[298]", "hdr_data[299]", "hdr_data[300]",
    "hdr_data[301]", "hdr_data[302]", "hdr_data[303]", "hdr_data[304]",
    "hdr_data[305]", "hdr_data[306]", "hdr_data[307]", "hdr_data[308]",
    "hdr_data[309]", "hdr_data[310]", "hdr_data[311]", "hdr_data[312]",
    "hdr_data[313]", "hdr_data[314]", "hdr_data[315]", "hdr_data[316]",
    "hdr_data[317]", "hdr_data[318]", "hdr_data[319]", "hdr_data[320]",
    "hdr_data[321]", "hdr_data[322]", "hdr_data[323]", "hdr_data[324]",
    "hdr_data[325]", "hdr_data[326]", "hdr_data[327]", "hdr_data[328]",
    "hdr_data[329]", "hdr_data[330]", "hdr_data[331]", "hdr_data[332]",
    "hdr_data[333]", "hdr_data[334]", "hdr_data[335]", "hdr_data[336]",
    "hdr_data[337]", "hdr_data[338]", "hdr_data[339]", "hdr_data[340]",
    "hdr_data[341]", "hdr_data[342]", "hdr_data[343]", "hdr_data[344]",
    "hdr_data[345]", "hdr_data[346]", "hdr_data[347]", "hdr_data[348]",
    "hdr_data[349]", "hdr_data[350]", "hdr_data[351]", "hdr_data[352]",
    "hdr_data[353]", "hdr_data[354]", "hdr_data[355]", "hdr_data[356]",
    "hdr_data[357]", "hdr_data[358]", "hdr_data[359]", "hdr_data[360]",
    "hdr_data[361]", "hdr_data[362]", "hdr_data[363]", "hdr_data[364]",
    "hdr_data[365]", "hdr_data[366]", "hdr_data[367]", "hdr_data[368]",
    "hdr_data[369]", "hdr_data[370]", "hdr_data[371]", "hdr_data[372]",
    "hdr_data[373]", "hdr_data[374]", "hdr_data[375]", "hdr_data[376]",
    "hdr_data[377]", "hdr_data[378]", "hdr_data[379]", "hdr_data[380]",
    "hdr_data[381]", "hdr_data[382]", "hdr_data[383]", "hdr_data[384]",
    "hdr_data[385]", "hdr_data[386]", "hdr_data[387]", "hdr_data[388]",
    "hdr_data[389]", "hdr_data[390]", "hdr_data[391]", "hdr_data[392]",
    "hdr_data[393]", "hdr_data[394]", "hdr_data[395]", "hdr_data[396]",
    "hdr_data[397]", "hdr_data[398]", "hdr_data[399]", "hdr_data[400]",
    "hdr_data[401]", "hdr_data[402]", "hdr_data[403]", "hdr_data[404]",
    "hdr_data[405]", "hdr_data[406]", "hdr_data[407]", "hdr_data[408]",
    "hdr_data[409]", "hdr_data[410]", "hdr_data[411]", "hdr_data[412]",
    "hdr_data[413]", "hdr_data[414]", "hdr_data[415]", "hdr_data[416]",
    "hdr_data[417]", "hdr_data[418]", "hdr_data[419]", "hdr_data[420]",
    "hdr_data[421]", "hdr_data[422]", "hdr_data[423]", "hdr_data[424]",
    "hdr_data[425]", "hdr_data[426]", "hdr_data[427]", "hdr_data[428]",
    "hdr_data[429]", "hdr_data[430]", "hdr_data[431]", "hdr_data[432]",
    "hdr_data[433]", "hdr_data[434]", "hdr_data[435]", "hdr_data[436]",
    "hdr_data[437]", "hdr_data[438]", "hdr_data[439]", "hdr_data[440]",
    "hdr_data[441]", "hdr_data[442]", "hdr_data[443]", "hdr_data[444]",
    "hdr_data[445]", "hdr_data[446]", "hdr_data[447]"
]
reason = "inputs of the parser's common header vector and completion word that the block's function does not read"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/iasi_scr_e0_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iasi_scr_e0_shift.sdc"]

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# The kit's register file models have the wrong ports
[[macro]]
name  = "fakeregfile_128x64"
model = ["build/e0/src/rtl/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["build/e0/src/rtl/models/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["build/e0/src/rtl/models/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------
# Port budgets in shift
# ----------------------------------------------------------------------

# The tester drives and strobes the functional ports with the scan ports
[[timing.port]]
name      = "hdr_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "inst_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "cmpl_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "ring_in_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously into a two-flop reset synchronizer of its own domain"

# Test mode bypasses the reset synchronizers
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "the tester drives the resets as data while scan_mode bypasses the synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.ring_req"]
reason = "four-phase request from the ring node, two-flop synchronizer in the core registers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.core_ack"]
reason = "four-phase acknowledge from the core registers, two-flop synchronizer in the ring node"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.ring_write", "u_ring_node.ring_addr", "u_ring_node.ring_wdata"]
reason = "the access is held while the request is high and is captured once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_rdata", "u_regs.core_status"]
reason = "the response is held while the acknowledge is high and is captured once the synchronized acknowledge is seen"
