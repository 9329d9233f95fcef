# MACROS
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# PORTS
# Clocks and resets come from the same kind of driver as the data ports.
[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn"]
driver = "sg13g2_buf_4"

# The functional ports keep their budgets, drivers and loads in shift.
[[timing.port]]
name = ["smp_*"]
modes = ["shift"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["llr_*"]
modes = ["shift"]
input_ns = [0.0, 5.9]
output_ns = [0.0, 5.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

# The scan ports keep their tester driver and load while the block runs,
# with the budget of the other core-clock ports.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 5.9]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 5.9]
load_ff = 20

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request"]
reason = "the APB request enters clk through the two-flop synchronizer u_regfile.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.acknowledge"]
reason = "the acknowledge enters pclk through the two-flop synchronizer u_apb_slave.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.hold_address", "u_apb_slave.hold_write_data", "u_apb_slave.hold_write"]
reason = "address, data and direction load only while request and acknowledge are both low, and the core reads them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.response_data", "u_regfile.response_error"]
reason = "the response loads with the acknowledge and holds until the request falls, and the APB slave takes it only once the synchronized acknowledge is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2"]
to = ["u_apb_slave.u_core_state_sync.stage1"]
reason = "the synchronized core reset enters pclk only as the data of the two-flop synchronizer u_apb_slave.u_core_state_sync, which no reset clears, so both of its edges pass the two flops"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through the two-flop reset synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the pins reach the flops directly, and the tester holds both resets released while it shifts"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after synthesis, so the functional comparison holds shift and test mode off"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["apb_prdata[17]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register field reaches above bit 15, and these are the bits that the identifier 0x414D_0118 holds at 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are addressed by word, so the byte address bits are ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable field reaches above bit 11"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave starts its request in the setup phase and raises apb_pready no earlier than the access phase, so the enable carries nothing it needs"
