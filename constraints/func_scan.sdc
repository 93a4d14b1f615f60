# SCAMPI-SRT functional mode, scan paths between clocks

# Scan lockups

# The lockup latches carry shift data only, from a core_clk chain segment
# into the scan data pin of a flop on another clock. In use, scan_en = 0
# leaves every scan data pin unselected, so these paths are not timed here.
set_false_path -from [get_cells scan_lockup_*]
