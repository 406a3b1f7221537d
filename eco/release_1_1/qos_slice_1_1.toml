# Slice partition: sign-off configuration of release 1.1, the STATUS ECO on release 1.0.1
include = "signoff/qos_slice.limits.toml"
design = "designs/qos_slice_1_1.json"

[files]
synth = "build/flow/qos_slice/results/asap7/qos_slice/release_1_1/1_2_yosys.v"
odb = "build/flow/qos_slice/results/asap7/qos_slice/release_1_1/6_final.odb"
gds = "build/flow/qos_slice/results/asap7/qos_slice/release_1_1/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# The hub's memories, which the top testbench simulates around this partition
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# Structure
[[allow]]
what = "constant_output"
names = ["cluster_req_credit_domain[3]", "cluster_req_credit_domain[4]"]
reason = "the domain field is five bits wide on the link, and with DOMAINS at 8 its two upper bits are always zero"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]"]
reason = "the bucket registers have no field in these bits of a write, which the interface says are ignored"

# Port budgets derived in the specification from the top budgets and one station
[[timing.port]]
name = "cluster_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "hub_*"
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
sdc = ["constraints/qos_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qos_slice.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/qos_slice.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[power]
workload = "test=workload"

# ECO of release 1.1 on the routed database of release 1.0.1
[frozen]
start = "build/flow/qos_slice/results/asap7/qos_slice/base/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]

# Targets of the ECO, planned before its first run: seven gates (four for the write decode, one AO21 per flag) and up to two hold buffers a flag; no start cell moved; only the
# nets of the new cells, the three flags' QN nets and the tapped inputs routed again
[[goal]]
figure = "cells_added"
max = 13

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40
