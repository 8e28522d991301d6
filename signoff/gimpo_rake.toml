include = ["signoff/gimpo_rake.limits.toml", "signoff/feed_points.toml"]
design = "design.json"
patience = 4

[vars]
stage = "final"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/final.gds"

# release 1.1 is a metal-only change of release 1.0, whose final database make rebuilds from the
# release commit; the change reconnects spare cells and routes the changed nets on Metal1 to Metal3.
# [frozen] keeps the netlist too: only the cells listed under except may change their connections,
# the 22 spare cells in use (eco/release-1.1/patch.txt, gate lines) and the three released cells
# whose input pins the patch moves (its move lines). The check refuses an entry that matches no change.
[frozen]
start = "build/release-1.0/build/flow/final.odb"
keep = ["ports", "netlist", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = [
    "spare_1_5_inv_0",
    "spare_1_5_nor2_0",
    "spare_1_5_nand2_0",
    "spare_1_5_inv_1",
    "spare_1_5_nor2_1",
    "spare_2_4_nor2_0",
    "spare_1_4_nor2_0",
    "spare_1_4_nor2_1",
    "spare_1_4_dfrbpq_0",
    "spare_1_4_inv_0",
    "spare_1_4_nand2_1",
    "spare_2_4_nand2_0",
    "spare_1_4_nand2_0",
    "spare_1_3_inv_0",
    "spare_1_3_inv_1",
    "spare_1_3_nand2_0",
    "spare_1_3_nor2_0",
    "spare_1_3_nor2_1",
    "spare_2_3_inv_0",
    "spare_2_3_nand2_0",
    "spare_2_3_inv_1",
    "spare_2_3_nand2_1",
    "_73310_",
    "_73452_",
    "u_timing_1.cqi_clear_kept[0]$_DFFE_PN0P_",
]
reason = "release 1.1 (activation completed, STATUS[6], and revision 1, INFO[11:8]) as a metal-only change: 22 spare cells of groups 1_3, 1_4, 1_5, 2_3 and 2_4 take the activation completed register, its logic and scan multiplexer, and the read logic of STATUS[6] and INFO[8]; the read gates _73310_ and _73452_ and the scan flip-flop u_timing_1.cqi_clear_kept[0] take one moved input each; all are reconnected in Metal1 to Metal3 and their vias alone"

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
from = ["u_ring.hs_req", "u_regs.hs_ack"]
reason = "four-phase request and acknowledge of the register ring handshake"

[[crossing]]
scheme = "reset"
from = ["u_rst_core.u_sync.stage2"]
reason = "the released core reset reaches the ring node through a two-stage synchronizer, so that the ring answers with an error while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hs_write", "u_ring.hs_addr", "u_ring.hs_wdata", "u_regs.hs_rdata", "u_regs.hs_error"]
reason = "held by the sending side from before its request or acknowledge rises until the other side's answer is seen"

# the spare cells (spare_*), with tied inputs and open outputs, raise no structure finding (run r09),
# and [[allow]] entries naming them failed as matching nothing on a scratch run, so none is listed

[power]
workload = "test=workload"

# release 1.2's target: the workload's power at the typical corner in the functional mode, by the
# sign-off power check on the same [power] table as release 1.1 (103.15 mW in run r14)
[[goal]]
figure = "power_mw"
max = 85.0
