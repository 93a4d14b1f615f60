# SCAMPI-SRT functional mode

# Clocks

# core clock, forwarded by the digitizer with the event data
create_clock -name core_clk -period 10.0 [get_ports ev_clk]

# forwarded copy of the core clock for the sort port
create_generated_clock -name sort_clk -source [get_ports ev_clk] -divide_by 1 [get_ports sort_clk]

# readout clock from the host
create_clock -name rd_clk -period 20.0 [get_ports rd_clk]

# SPI clock, 20 MHz at most
create_clock -name spi_clk -period 50.0 [get_ports spi_sclk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode

# scan shift and test bypasses are off in use
set_case_analysis 0 [get_ports scan_en]
# scan shift and test bypasses are off in use
set_case_analysis 0 [get_ports test_mode]

# Board

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]
set_max_fanout 8 [current_design]

# 5% on-chip variation on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Event port, against core_clk at its pin

set event_inputs [get_ports {ev_data[*] ev_valid ev_first}]
set_input_delay -clock core_clk -max 6.5 $event_inputs
set_input_delay -clock core_clk -min 1.5 $event_inputs

# Sort port, against the forwarded sort_clk at its pin

set sort_outputs [get_ports {sort_valid sort_left sort_right sort_tag[*]}]
set_output_delay -clock sort_clk -max 4.0 $sort_outputs
set_output_delay -clock sort_clk -min 0.0 $sort_outputs

# Readout port, system-synchronous on rd_clk

set_input_delay -clock rd_clk -max 10.0 [get_ports rd_ready]
set_input_delay -clock rd_clk -min 2.0 [get_ports rd_ready]
set readout_outputs [get_ports {rd_valid rd_last rd_data[*]}]
set_output_delay -clock rd_clk -max 8.0 $readout_outputs
set_output_delay -clock rd_clk -min 0.0 $readout_outputs

# SPI, mode 0

# The host changes MOSI on the falling edge, so its delay counts from there.
set_input_delay -clock spi_clk -clock_fall -max 22.0 [get_ports spi_mosi]
set_input_delay -clock spi_clk -clock_fall -min 0.0 [get_ports spi_mosi]

# CS_N clears the frame logic and is timed as recovery and removal.
set_input_delay -clock spi_clk -max 22.0 [get_ports spi_cs_n]
set_input_delay -clock spi_clk -min 0.0 [get_ports spi_cs_n]

# MISO leaves on the rising edge and is sampled on the next one.
set_output_delay -clock spi_clk -max 22.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]

# Scan inputs

# The scan inputs rest at one level in use and reach only the scan data pins,
# which scan_en = 0 leaves unselected. Half the core period is given to the
# board and half to the pad and the wire to each chain's first flop.
set_input_delay -clock core_clk -max 5.0 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_in[*]}]

# Crossings and asynchronous inputs

# Each bound below is one core period, counted without clock latency, with
# hold left out because the receiving side waits for a synchronized toggle
# or samples through a two-flop synchronizer.

# rst_n is asserted at any time and released through the reset synchronizers.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# SPI request toggle into its core synchronizer
set spi_request_toggle [get_cells u_core.u_spi_slave.req_toggle*]
set core_request_sync [get_cells u_core.u_regfile.u_req_sync.stage1*]
set_max_delay 10.0 -ignore_clock_latency -from $spi_request_toggle -to $core_request_sync
set_false_path -hold -from $spi_request_toggle -to $core_request_sync

# SPI holding registers, held behind the request toggle
set spi_holding [get_cells u_core.u_spi_slave.hold_*]
set core_request [get_cells u_core.u_regfile.request_*]
set_max_delay 10.0 -ignore_clock_latency -from $spi_holding -to $core_request
set_false_path -hold -from $spi_holding -to $core_request

# core acknowledge toggle into its SPI synchronizer
set core_ack_toggle [get_cells u_core.u_regfile.ack_toggle*]
set spi_ack_sync [get_cells u_core.u_spi_slave.u_ack_sync.stage1*]
set_max_delay 10.0 -ignore_clock_latency -from $core_ack_toggle -to $spi_ack_sync
set_false_path -hold -from $core_ack_toggle -to $spi_ack_sync

# core answer registers, held behind the acknowledge toggle
set core_answer [get_cells u_core.u_regfile.answer_*]
set spi_answer [get_cells u_core.u_spi_slave.shift_out*]
set_max_delay 10.0 -ignore_clock_latency -from $core_answer -to $spi_answer
set_false_path -hold -from $core_answer -to $spi_answer

# readout FIFO write pointer, Gray coded, into rd_clk
set fifo_write_gray [get_cells u_core.u_readout.write_gray*]
set fifo_write_sync [get_cells u_core.u_readout.g_write_sync*.u_sync.stage1*]
set_max_delay 10.0 -ignore_clock_latency -from $fifo_write_gray -to $fifo_write_sync
set_false_path -hold -from $fifo_write_gray -to $fifo_write_sync

# readout FIFO read pointer, Gray coded, into core_clk
set fifo_read_gray [get_cells u_core.u_readout.read_gray*]
set fifo_read_sync [get_cells u_core.u_readout.g_read_sync*.u_sync.stage1*]
set_max_delay 10.0 -ignore_clock_latency -from $fifo_read_gray -to $fifo_read_sync
set_false_path -hold -from $fifo_read_gray -to $fifo_read_sync

# readout FIFO words, read only once the write pointer has been synchronized
set fifo_words [get_cells u_core.u_readout.g_entry*.entry*]
set readout_port [get_cells {u_core.u_readout.rd_data* u_core.u_readout.rd_last*}]
set_max_delay 10.0 -ignore_clock_latency -from $fifo_words -to $readout_port
set_false_path -hold -from $fifo_words -to $readout_port

# soft reset flush request into rd_clk and its acknowledge back
set flush_request [get_cells u_core.u_readout.flush_request*]
set flush_sync [get_cells u_core.u_readout.u_flush_sync.stage1*]
set_max_delay 10.0 -ignore_clock_latency -from $flush_request -to $flush_sync
set_false_path -hold -from $flush_request -to $flush_sync
set flush_ack [get_cells u_core.u_readout.flush_ack*]
set flush_done_sync [get_cells u_core.u_readout.u_flush_done_sync.stage1*]
set_max_delay 10.0 -ignore_clock_latency -from $flush_ack -to $flush_done_sync
set_false_path -hold -from $flush_ack -to $flush_done_sync

# Either soft reset clears the readout port at once, through the readout
# port's reset synchronizer, which releases it two rd_clk edges after the
# reset ends. The bound is half a core period, so that rd_valid and rd_last
# fall at the pins soon after the edge that opens the reset's first cycle.
set soft_reset_bits [get_cells {u_core.u_regfile.core_soft_reset* u_core.u_regfile.readout_soft_reset*}]
set port_reset_sync [get_cells u_core.u_readout.u_rd_port_reset.stage*]
set_max_delay 5.0 -ignore_clock_latency -from $soft_reset_bits -to $port_reset_sync
set_false_path -hold -from $soft_reset_bits -to $port_reset_sync

# last-word toggle of a drain into core_clk
set last_toggle [get_cells u_core.u_readout.last_toggle*]
set last_sync [get_cells u_core.u_readout.u_last_sync.stage1*]
set_max_delay 10.0 -ignore_clock_latency -from $last_toggle -to $last_sync
set_false_path -hold -from $last_toggle -to $last_sync
