# Window power at the typical corner

set window $::env(POWER_WINDOW)
set activity $::env(POWER_ACTIVITY)
set scope $::env(POWER_SCOPE)
set minimum_coverage $::env(POWER_MIN_COVERAGE)
puts "power_windows: $window: database $::env(POWER_ODB)"

# read the database
read_db $::env(POWER_ODB)
set block [ord::get_db_block]

# read the typical Liberty, the kit's for every SRAM in the database
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] == "BLOCK"} {
    dict incr srams [$master getName]
  }
}
if {[dict size $srams] == 0} {
  puts "power_windows: FAIL $window: no SRAM in the database"
  exit 1
}
dict for {master count} $srams {
  set path $sram_lib_dir/${master}_typ_1p20V_25C.lib
  if {![file exists $path]} {
    puts "power_windows: FAIL $window: no typical Liberty for $master"
    exit 1
  }
  puts "power_windows: $window: $count x $master from $path"
  read_liberty $path
}

# check that every cell with pins has a Liberty cell, bond pads aside
set unmodelled {}
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] in {"" NULL} && ![string match bondpad_* [get_property $cell ref_name]]
      && [llength [get_pins -quiet -of_objects $cell]] > 0} {
    lappend unmodelled [get_full_name $cell]
  }
}
puts "power_windows: $window: [llength [get_cells *]] instances, [llength $unmodelled] with pins but no Liberty cell"
if {[llength $unmodelled] > 0} {
  puts "power_windows: FAIL $window: no Liberty cell for [lrange $unmodelled 0 4]"
  exit 1
}

read_sdc $::env(POWER_SDC)

# Use the extracted parasitics when there are any. Without them, placement
# gives estimated wire loads, and the figures are marked as such.
if {$::env(POWER_SPEF) != ""} {
  read_spef $::env(POWER_SPEF)
  puts "power_windows: $window: parasitics from $::env(POWER_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "power_windows: $window: parasitics estimated from placement"
}

# annotate the window's activity
puts "power_windows: $window: activity $activity, scope $scope"
read_saif -scope $scope $activity

# require activity on nearly every pin
# The listed pins are counted, because the summary's unannotated count wraps
# below zero when the top-level ports are annotated too.
sta::redirect_string_begin
report_activity_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set heading [lsearch -exact $annotation "Unannotated pins:"]
if {$heading < 0} {
  puts "power_windows: FAIL $window: report_activity_annotation not read"
  exit 1
}
set unannotated 0
foreach line [lrange $annotation [expr {$heading + 1}] end] {
  if {[string trim $line] != ""} {
    incr unannotated
  }
}
set pins [llength [get_pins */*]]
set coverage [expr {100.0 * ($pins - $unannotated) / $pins}]
puts [format "power_windows: %s: activity on %d of %d pins (%.1f%%)" $window [expr {$pins - $unannotated}] $pins $coverage]
if {$coverage < $minimum_coverage} {
  puts "power_windows: FAIL $window: activity covers under $minimum_coverage% of the pins"
  exit 1
}

# read each SRAM's enables, to show which phase the window caught
proc duty {cell port} {
  set pin [get_pins -quiet "[get_full_name $cell]/$port"]
  if {$pin == ""} {
    puts "power_windows: FAIL no pin $port on [get_full_name $cell]"
    exit 1
  }
  return [lindex [get_property $pin activity] 1]
}
set counters_enabled 0
set counters_tested 0
set others_tested 0
set coefficients_read 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match RM_IHPSG13_* $master]} {
    continue
  }
  set enable [duty $cell A_MEN]
  set write [duty $cell A_WEN]
  set bist [duty $cell A_BIST_MEN]
  puts [format "power_windows: %s: %s %s enable %.2f write %.2f bist enable %.2f" $window [get_full_name $cell] $master $enable $write $bist]
  if {[string match *1024x64* $master]} {
    if {$enable >= 0.9} {
      incr counters_enabled
    }
    # BIST enables a macro in one cycle of four
    if {$bist >= 0.2} {
      incr counters_tested
    }
  } else {
    if {$bist > 0.0} {
      incr others_tested
    }
    if {[string match *512x32* $master] && $enable >= 0.5} {
      set coefficients_read 1
    }
  }
}
puts "power_windows: $window: $counters_enabled counter macros enabled, $counters_tested under BIST, $others_tested other macros under BIST"
switch $window {
  workload {
    set in_phase [expr {$coefficients_read && $counters_tested == 0 && $others_tested == 0}]
  }
  clear {
    set in_phase [expr {$counters_enabled >= 1 && $counters_tested == 0 && $others_tested == 0}]
  }
  bist {
    set in_phase [expr {$counters_tested >= 1 && $others_tested == 0}]
  }
  default {
    set in_phase 0
  }
}
if {!$in_phase} {
  puts "power_windows: FAIL $window: the SRAM enables do not match the phase"
  exit 1
}

# report the power
sta::redirect_string_begin
report_power
set report [sta::redirect_string_end]
puts $report
set groups {}
foreach line [split $report "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
    dict set groups $group [expr {1000.0 * $watts}]
    puts [format "power_windows: %s: %s %.2f mW" $window [string tolower $group] [expr {1000.0 * $watts}]]
  }
}
if {![dict exists $groups Total] || ![dict exists $groups Pad]} {
  puts "power_windows: FAIL $window: no total or pad group in report_power"
  exit 1
}

# The pads draw mostly from the I/O supply, so the core figure leaves them out.
puts [format "power_windows: %s: core %.3f mW" $window [expr {[dict get $groups Total] - [dict get $groups Pad]}]]
