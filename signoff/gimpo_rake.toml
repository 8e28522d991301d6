include = "signoff/gimpo_rake.limits.toml"
design = "design.json"
patience = 4

[vars]
stage = "final"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in before the power grid and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through their own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["scan_shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester controls both resets"

[[crossing]]
scheme = "synchroniser"
from = ["hs_req", "hs_ack", "core_rst_n"]
reason = "four-phase request and acknowledge of the register ring handshake, and the core reset state seen by the ring node"

[[crossing]]
scheme = "qualified"
from = ["hs_write", "hs_addr", "hs_wdata", "hs_rdata", "hs_error"]
reason = "held by the sending side from before its request or acknowledge rises until the other side's answer is seen"

[power]
workload = "test=workload"
