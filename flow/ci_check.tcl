# Flow check after global placement

source $::env(FLOW_SCRIPTS)/util.tcl

set database $::env(RESULTS_DIR)/$::env(FLOW_REPORT_STAGE).odb
set mode $::env(SCAMPI_MODE)
set sdc [expr {$mode eq "shift" ? $::env(SHIFT_SDC_FILE) : $::env(FUNC_SDC_FILE)}]
puts "ci_check: $mode mode on $database"
# read the constraints as sign-off does, with the clocks propagated
set ::clock_tree_built 1
set warnings [scampi::load_mode $database $sdc]
set block [ord::get_db_block]
set failures 0
set listing 0

# constraints that match nothing
foreach line $warnings { puts "ci_check: $line" }
puts "ci_check: [llength $warnings] warnings reading [file tail $sdc]"
if {[llength $warnings]} { incr failures }

# Unconstrained endpoints and other setup problems. The output port that
# carries the forwarded clock is listed too, but it is a clock source, as
# sign-off takes it, and is left out.
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
}
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set text [utl::teeStringEnd]
set problems 0
foreach line [split $text "\n"] {
  if {[regexp {^Warning} $line]} {
    set listing [regexp {unconstrained endpoint} $line]
    if {!$listing} { incr problems }
  } elseif {[regexp {^  (\S+)$} $line -> name] && $listing} {
    if {$name in $sources} {
      puts "ci_check: $name carries a generated clock and is no data endpoint"
    } else {
      incr problems
    }
  }
}
puts "ci_check: check_setup reported $problems problems"
if {$problems} { incr failures }

if {$mode eq "func"} {
  # macros fixed, inside the core, unrotated or mirrored about x, apart
  lassign [scampi::core_box $block] core_x0 core_y0 core_x1 core_y1
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    set name [$inst getName]
    set x0 [scampi::um [$box xMin]]
    set y0 [scampi::um [$box yMin]]
    set x1 [scampi::um [$box xMax]]
    set y1 [scampi::um [$box yMax]]
    set legal [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && [$inst getOrient] in {R0 MX} &&
      $x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}]
    foreach other $boxes {
      lassign $other ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} { set legal 0 }
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
    if {!$legal} {
      puts "ci_check: illegal macro $name, [$inst getPlacementStatus] [$inst getOrient] at ($x0 $y0)"
      incr failures
    }
  }
  puts "ci_check: [llength $boxes] macros checked"

  # every supply pin on its net, and each core supply net whole
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        if {$open < 10} { puts "ci_check: unconnected supply [$inst getName]/[[$iterm getMTerm] getName]" }
        incr open
      }
    }
  }
  puts "ci_check: $open supply pins unconnected"
  if {$open} { incr failures }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      puts "ci_check: $net grid is broken: $message"
      incr failures
    } else {
      puts "ci_check: $net grid is connected"
    }
  }
}

if {$failures} {
  puts "CI CHECK FAIL $mode: $failures problems"
} else {
  puts "CI CHECK PASS $mode"
}
