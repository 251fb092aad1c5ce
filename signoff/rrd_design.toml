design = "design.json"
# The flat design with fill is over 200,000 instances, so every tool gets three times its time-out.
patience = 3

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
reason = "held by the APB side while the request is high, kept through an APB reset, and taken by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.core_read_data"]
reason = "held by the core side while the acknowledge is high, and taken by the APB side only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-flop reset synchronizer in each domain that uses the reset, and presetn also as the data input of a two-flop synchronizer into the core half of the register crossing"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets high while it shifts"

# FIXED AND IGNORED PORT BITS
[[allow]]
what = "constant_output"
names = ["bm_arburst", "bm_arlen", "bm_arsize"]
reason = "every buffer read is one INCR burst of 32 beats of 16 bytes, so the burst fields are fixed (Ornans-RRD interface, Buffer reads)"

[[allow]]
what = "constant_output"
names = ["mt_req[53]", "mt_req[54]", "mt_req[55]", "mt_req[56]", "mt_req[57]", "mt_req[58]", "mt_req[59]", "mt_req[60]", "mt_req[61]", "mt_req[62]", "mt_req[63]"]
reason = "reserved bits 63:53 of the map-table request, driven 0 (Ornans-RRD interface, Conventions and Map-table requests)"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "an APB access starts on apb_psel alone, and the access phase follows by protocol, so the enable carries nothing that the block needs (Ornans-RRD interface, APB clock domain)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address bits 1:0 are ignored, since every register is a 32-bit word (Ornans-RRD interface, APB clock domain)"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register field reaches above bit 9, so write data bits 31:10 are ignored (Ornans-RRD interface, Registers)"

[[allow]]
what = "unread_input"
names = ["iu_data[63]"]
reason = "bit 63 of an index update is reserved in every operation and ignored (Ornans-RRD interface, Index updates)"

[[allow]]
what = "unread_input"
names = ["rd_desc[75]", "rd_desc[76]", "rd_desc[77]", "rd_desc[78]", "rd_desc[79]", "rd_desc[80]", "rd_desc[81]", "rd_desc[82]", "rd_desc[83]", "rd_desc[84]", "rd_desc[85]", "rd_desc[86]", "rd_desc[87]", "rd_desc[88]", "rd_desc[89]", "rd_desc[90]", "rd_desc[91]", "rd_desc[92]", "rd_desc[93]", "rd_desc[94]", "rd_desc[95]"]
reason = "reserved bits 95:75 of the read descriptor are ignored (Ornans-RRD interface, Read descriptors)"
