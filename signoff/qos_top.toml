# Top level with the four slices and the hub as hardened blocks
include = "signoff/qos_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow_top/results/asap7/qos_top/base/1_2_yosys.v"
odb = "build/flow_top/results/asap7/qos_top/base/6_final.odb"
gds = "build/flow_top/results/asap7/qos_top/base/6_final.gds"

# Hardened partitions and their memories
[[macro]]
name = "qos_slice"
lef = "build/partitions/qos_slice.lef"
gds = "build/flow/qos_slice/results/asap7/qos_slice/base/6_final.gds"
lib = { slow = "build/partitions/qos_slice_slow.lib", typical = "build/partitions/qos_slice_typ.lib", fast = "build/partitions/qos_slice_fast.lib" }

[[macro]]
name = "qos_hub"
lef = "build/partitions/qos_hub.lef"
gds = "build/flow/qos_hub/results/asap7/qos_hub/swap/6_final.gds"
lib = { slow = "build/partitions/qos_hub_slow.lib", typical = "build/partitions/qos_hub_typ.lib", fast = "build/partitions/qos_hub_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# Port budgets set by the specification where the requirements give none
[[timing.port]]
name = "mem*_credit"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "mem*_rsp_credit"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "home_snp_credit*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "mbist_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "rst_n"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "hresetn"
modes = ["func", "mbist"]
input_ns = [0.0, 1.33]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "test_mode"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]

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

# Structure
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "only word accesses are decoded, and SEQ is taken as NONSEQ and BUSY as IDLE, so these bits select nothing"

# Crossings between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req", "u_ahb_slave.reset_seen", "u_cfg_agent.ack", "u_cfg_agent.clk_in_reset"]
reason = "the four-phase request and acknowledge of the register crossing, and the handshake that carries each rst_n assertion into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.hold_partition", "u_ahb_slave.hold_write", "u_ahb_slave.hold_wdata", "u_ahb_slave.hold_offset"]
reason = "held by the AHB-Lite slave while its request is high; the configuration agent samples them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_agent.ack_rdata"]
reason = "written only with a rising acknowledge of the configuration agent and kept out of the rst_n reset, so it is stable from the edge that raises the acknowledge until the next access is answered; the slave captures it only after the synchronized acknowledge"

# Scan inputs into the partitions, untimed in func and mbist by the SDC's false paths
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_hub.scan_in", "u_slice*.scan_in"]
modes = ["func", "mbist"]
reason = "scan data: with scan_en held low in func and mbist no register or output depends on it (make scan-port-proof at every level); shift times it against the tester budget"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/qos_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qos_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/qos_top.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[power]
workload = "test=workload"
