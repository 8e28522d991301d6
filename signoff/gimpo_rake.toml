include = ["signoff/gimpo_rake.limits.toml", "signoff/feed_points.toml"]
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
from = ["u_ring.hs_req", "u_regs.hs_ack"]
reason = "four-phase request and acknowledge of the register ring handshake"

[[crossing]]
scheme = "reset"
from = ["u_rst_core.u_sync.stage2"]
reason = "the synchronized core reset clears both flip-flops of the ring node's core reset synchronizer asynchronously and ring_clk releases them, so that the ring node holds its core-in-reset flag from the start of a core reset of any length until two ring cycles after its release"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hs_write", "u_ring.hs_addr", "u_ring.hs_wdata", "u_regs.hs_rdata", "u_regs.hs_error"]
reason = "held by the sending side from before its request or acknowledge rises until the other side's answer is seen"

# the spare cells (spare_*), with tied inputs and open outputs, raise no structure finding (run r09),
# and [[allow]] entries naming them failed as matching nothing on a scratch run, so none is listed

# the bench check allows twelve runs, which design.json holds, so later runs form a second bench of
# the same top; the coverage and mutants checks run it, the bench check does not
[[extra_bench]]
top = "gimpo_rake_tb"
files = ["tb/gimpo_rake_tb.sv"]
plusargs = ["+test=frame_start", "+test=load_reads", "+test=cqi_high_thresholds", "+test=cold_start", "+test=cold_start_chip", "+test=change_cold", "+test=reset_at_header", "+test=reset_at_response", "+test=reset_estimates", "+test=serving_in_output", "+test=common_lag"]

[power]
workload = "test=workload"

# release 1.2's target: the workload's power at the typical corner in the functional mode, by the
# sign-off power check on the same [power] table as release 1.1 (103.15 mW in run r14)
[[goal]]
figure = "power_mw"
max = 85.0
