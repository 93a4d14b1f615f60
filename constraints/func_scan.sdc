# SCAMPI-SRT functional mode, scan paths between clocks

# Scan lockups

# The lockup latches carry shift data only, from one clock's chain segment
# into the scan data pin of a flop on another clock. In use, scan_en = 0
# leaves every scan data pin unselected, so these paths are bounded like the
# other crossings, at one core period without clock latency, and hold is
# left out.
set scan_lockups [get_cells scan_lockup_*]
set_max_delay 10.0 -ignore_clock_latency -from $scan_lockups
set_false_path -hold -from $scan_lockups
