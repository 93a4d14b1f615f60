# SCAMPI-SRT implementation settings

# the flow variant whose chip is judged (signoff run ... -D variant=NAME)
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/scampi/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/scampi/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/scampi/$variant/scampi_chip.gds"

# pad cells' Liberty at each corner, with the 3.3 V ring at its own corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# functional mode, memory BIST included
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_scan.sdc"]

# scan shift at 25 MHz on four chains
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# port budgets that the specification leaves to the implementation: scan
# inputs in use, and every functional port during shift
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["ev_data*", "ev_valid", "ev_first", "rd_ready", "spi_cs_n", "spi_mosi", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["sort_valid", "sort_left", "sort_right", "sort_tag*", "rd_valid", "rd_last", "rd_data*", "spi_miso"]
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 5000

# The board loads every output pad with 5 pF, above the pads' own Liberty
# limits, while their tables reach 10 to 30 pF.
[[timing.macro_pin]]
name = ["u_pad_sort_*/pad", "u_pad_rd_valid/pad", "u_pad_rd_last/pad", "u_pad_rd_data_*/pad",
        "u_pad_spi_miso/pad", "u_pad_scan_out_*/pad"]
reason = "the board's 5 pF on each output pad, within the pad's delay tables"

# scan flops, chains and their end gates are added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# lockup latches where a chain changes clock root
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches hold the shift data for half a cycle between clock roots"

# crossings between core_clk, rd_clk and spi_clk
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.*"]
modes = ["func"]
reason = "rst_n clears the SPI handshake at once and is released without a synchronizer, because spi_sclk runs only in frames and the host starts none while rst_n is low or rising (SCAMPI-SRT interface, Resets)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, asserted at once and released through a reset synchronizer in each clock"

[[crossing]]
scheme = "reset"
from = ["u_core.u_regfile.core_soft_reset", "u_core.u_regfile.readout_soft_reset"]
to = ["u_core.u_readout.u_rd_port_reset.*"]
modes = ["func"]
reason = "either soft reset clears the readout port's valid and last flags at once and is released through the port's own reset synchronizer in rd_clk (SCAMPI-SRT interface, Resets)"

# Shift mode has no entry: sign-off searches no crossings in a mode that only
# shifts the scan chains, and an entry that matches nothing fails. In test
# mode the reset synchronizers are bypassed, and the tester holds rst_n high
# through shift and changes it only while the clocks are stopped (SCAMPI-SRT
# integration notes, Scan test).

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.req_toggle", "u_core.u_regfile.ack_toggle",
        "u_core.u_readout.write_gray", "u_core.u_readout.read_gray",
        "u_core.u_readout.write_pointer[4]", "u_core.u_readout.read_pointer[4]",
        "u_core.u_readout.flush_request", "u_core.u_readout.flush_ack", "u_core.u_readout.last_toggle"]
reason = "SPI request and acknowledge toggles, Gray-coded FIFO pointers (whose top bit synthesis merges with the binary pointer's) and the soft reset flush handshake"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.hold_command", "u_core.u_spi_slave.hold_address", "u_core.u_spi_slave.hold_data",
        "u_core.u_regfile.answer_data", "u_core.u_regfile.answer_status", "u_core.u_readout.g_entry*.entry"]
reason = "SPI holding and core answer registers held behind their synchronized toggles; FIFO words behind the synchronized write pointer"
