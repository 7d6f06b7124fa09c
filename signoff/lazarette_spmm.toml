# ---------------------------------------------------------------------------
# lazarette_spmm.toml : sign-off configuration of the flat macro
# ---------------------------------------------------------------------------
include = "signoff/lazarette_spmm.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/lazarette_spmm/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/lazarette_spmm/base/6_final.odb"
gds   = "build/flow/results/asap7/lazarette_spmm/base/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lazarette_spmm.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lazarette_spmm.sdc"]

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before placement and the chains are stitched by location after global placement"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
# The line request's reserved fields (interface datasheet, section 6) are 0.
[[allow]]
what   = "constant_output"
names  = ["w_req_data[12]", "w_req_data[13]", "w_req_data[14]",
          "w_req_data[15]", "w_req_data[16]", "w_req_data[17]",
          "w_req_data[18]", "w_req_data[19]", "w_req_data[20]",
          "w_req_data[21]", "w_req_data[22]", "w_req_data[23]",
          "w_req_data[24]", "w_req_data[25]", "w_req_data[26]",
          "w_req_data[27]", "w_req_data[28]", "w_req_data[29]",
          "w_req_data[30]", "w_req_data[31]", "w_req_data[48]",
          "w_req_data[49]", "w_req_data[50]", "w_req_data[51]",
          "w_req_data[52]", "w_req_data[53]", "w_req_data[54]",
          "w_req_data[55]", "w_req_data[56]", "w_req_data[57]",
          "w_req_data[58]", "w_req_data[59]", "w_req_data[60]",
          "w_req_data[61]", "w_req_data[62]", "w_req_data[63]"]
reason = "reserved fields 63:48 and 31:12 of the line request are driven 0 by the interface datasheet, section 6"

# ---------------------------------------------------------------------------
# Goals of the project's own
# ---------------------------------------------------------------------------
# Gust with every lane meeting on every coordinate must keep every lane busy.
[[goal]]
figure = "gust_lane_utilization"
value  = "bench_gust_products_per_cycle / bench_lanes"
min    = 0.95
