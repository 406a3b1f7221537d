# Hub partition: sign-off configuration of the implementation
include = "signoff/qos_hub.limits.toml"
design = "designs/qos_hub.json"

[files]
synth = "build/flow/qos_hub/results/asap7/qos_hub/swap/1_2_yosys.v"
odb = "build/flow/qos_hub/results/asap7/qos_hub/swap/6_final.odb"
gds = "build/flow/qos_hub/results/asap7/qos_hub/swap/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# The slices' memories, which the top testbench simulates around this partition
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# Structure
[[allow]]
what = "constant_output"
names = ["cfg_rdata[3]", "cfg_rdata[4]", "cfg_rdata[5]", "cfg_rdata[6]", "cfg_rdata[7]", "cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]", "home_snp_credit_domain[3]", "home_snp_credit_domain[4]"]
reason = "the ARB and STATUS registers have no field in these read bits, and with DOMAINS at 8 the two upper bits of a home credit's domain are always zero"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the ARB register has fields only in bits 1:0 and 15:8 of a write and STATUS only in bits 2:0, and the interface says that a write ignores the rest"

# Port budgets derived in the specification from the top budgets and one station
[[timing.port]]
name = "mem_valid*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.64]

[[timing.port]]
name = "mem_data*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.64]

[[timing.port]]
name = "mem_credit*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.53]

[[timing.port]]
name = "mem_rsp_credit*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.53]

[[timing.port]]
name = "slice_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "home_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "cfg_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "bist_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "rst_n"
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "test_mode"
modes = ["func", "mbist"]
input_ns = [0.0, 0.53]

# Every port in shift mode, and the drivers and loads of every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Modes
[[mode]]
name = "func"
sdc = ["constraints/qos_hub.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qos_hub.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/qos_hub.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[power]
workload = "test=workload"
