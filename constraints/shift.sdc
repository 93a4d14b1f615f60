# SCAMPI-SRT scan shift mode

# Clock

# The tester drives one 25 MHz clock on all three clock pads.
create_clock -name scan_clk -period 40.0 [get_ports {ev_clk rd_clk spi_sclk}]

# The core clock's forwarded copy leaves on sort_clk in shift too, so the
# port is a clock source here as in use, and not a data endpoint.
create_generated_clock -name sort_scan_clk -source [get_ports ev_clk] -master_clock scan_clk \
  -divide_by 1 [get_ports sort_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode

# chains shift, clock gates are held open and the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
# chains shift, clock gates are held open and the reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# The tester holds rst_n high through shift and moves it only with the
# clocks stopped, so its recovery and removal are timed in func alone.
set_case_analysis 1 [get_ports rst_n]

# Board

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]
set_max_fanout 8 [current_design]

# 5% on-chip variation on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan ports

set_input_delay -clock scan_clk -max 10.0 [get_ports {scan_in[*]}]
set_input_delay -clock scan_clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock scan_clk -max 10.0 [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk -min 0.0 [get_ports {scan_out[*]}]

# The tester holds every other input while it shifts. With scan_en high
# every flop takes its scan input and every clock gate is open, and
# test_mode holds the SRAMs disabled and takes the SPI clear from rst_n, so
# a functional input reaches nothing that is sampled in shift, only data
# pins that the scan muxes leave unselected. These inputs are bounded as
# asynchronous ones, with no input delay, since the bound of one core period
# counts from the port and would otherwise include the tester's time. Timing
# their hold against scan_clk would add 2.7 ns behind every event input and
# break the event port's setup in func by 0.545 ns (tree of commit 82e3c86).
set functional_inputs [get_ports {ev_data[*] ev_valid ev_first rd_ready spi_cs_n spi_mosi}]
set_input_delay -clock scan_clk -max 0.0 $functional_inputs
set_input_delay -clock scan_clk -min 0.0 $functional_inputs
set_max_delay 10.0 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs

set functional_outputs [get_ports {sort_valid sort_left sort_right sort_tag[*] rd_valid rd_last rd_data[*] spi_miso}]
set_output_delay -clock scan_clk -max 10.0 $functional_outputs
set_output_delay -clock scan_clk -min 0.0 $functional_outputs
