include = ["signoff/rrd.limits.toml", "signoff/rrd_power.toml"]
design = "design.json"
# The flat design with fill is over 200,000 instances, so every tool gets three times its time-out.
patience = 3

[vars]
flow = "build/flow"

[files]
synth = "build/synth/rrd_top.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[timing.macro_pin]]
name = ["*/A_DOUT*"]
reason = "the SRAM Liberty states max_capacitance 6.4e-14 on A_DOUT in a pF file, which no load meets; its delay tables reach 0.064 pF, which the constraints set as the limit"

# SCAN
# Scan ports in function mode carry no data, since scan_en is held at 0, but stay timed. They get a
# quarter of their chain's clock period, the same share as in shift.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 25]
output_pct = [0, 25]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_request", "u_reg_cdc.core_acknowledge", "u_reg_cdc.irq"]
reason = "request and acknowledge of the four-phase register handshake, and the interrupt level, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_address", "u_regs.core_write", "u_regs.core_write_data"]
reason = "held by the APB side while the request is high, and taken by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.core_read_data"]
reason = "held by the core side while the acknowledge is high, and taken by the APB side only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-flop reset synchronizer in each domain that uses the reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets high while it shifts"
