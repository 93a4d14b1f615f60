# Sort port checks for sessions with several corners

# Time the sort port against the forwarded clock at its pin, each corner on
# its own. With several corners loaded, the generated sort_clk gets a single
# source latency, the latest of all corners for hold and the earliest for
# setup: run G's timing ECO repaired the 11 sort outputs at -0.875 ns, and a
# three-corner session read -0.99 ns on run G4's chip, where sign-off finds
# +2.840 ns. A data check from the sort_clk pin follows core_clk to that pin
# in each corner, with pessimism removal, and takes the sort port's output
# delays of the functional constraints (4.0 and 0.0 ns). It is zero-cycle,
# so the multicycle paths move setup to the next edge and hold back to the
# launch edge, as an output delay against sort_clk has them. On run G4's
# chip the three-corner session then read every sort output's setup and
# hold slack equal, to the picosecond, to sessions of one corner each.
delete_clock [get_clocks sort_clk]
set sort_outputs [get_ports {sort_valid sort_left sort_right sort_tag[*]}]
foreach port $sort_outputs {
  set_data_check -rise_from [get_ports sort_clk] -to $port -setup 4.0
  set_data_check -rise_from [get_ports sort_clk] -to $port -hold 0.0
}
set_multicycle_path -setup 1 -to $sort_outputs
set_multicycle_path -hold -1 -to $sort_outputs
