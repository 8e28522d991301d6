include = "signoff/gimpo_rake.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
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
from = ["u_ring.hs_req", "u_regs.hs_ack", "u_regs.core_in_reset"]
reason = "four-phase request and acknowledge of the register ring handshake, and the core reset state seen by the ring node"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hs_write", "u_ring.hs_addr", "u_ring.hs_wdata", "u_regs.hs_rdata", "u_regs.hs_error"]
reason = "held by the sending side from before its request or acknowledge rises until the other side's answer is seen"

[power]
workload = "test=workload"
