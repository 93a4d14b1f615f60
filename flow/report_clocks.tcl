# Clock tree report

source $::env(FLOW_SCRIPTS)/util.tcl

# One corner a session, since a generated clock's latency mixes the corners
# when several are loaded.
lassign [split $::env(SCAMPI_MODE) _] mode corner
set database $::env(RESULTS_DIR)/$::env(FLOW_REPORT_STAGE).odb
set sdc [expr {$mode eq "shift" ? $::env(SHIFT_SDC_FILE) : $::env(FUNC_SDC_FILE)}]
set ::clock_tree_built 1
scampi::load_mode $database $sdc $corner

# On a routed chip, take the parasitics that sign-off extracted.
if {[info exists ::env(REPORT_PARASITICS)]} {
  set spef [glob -nocomplain $::env(REPORT_PARASITICS)/${corner}_*.spef]
  if {[llength $spef] != 1} { error "report_clocks: no single $corner parasitics file in $::env(REPORT_PARASITICS)" }
  read_spef $spef
  puts "report_clocks: parasitics from [file tail $spef]"
}
puts "report_clocks: $mode mode, $corner corner, [file tail $database]"
set block [ord::get_db_block]

proc scampi::arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc scampi::spread {pins} {
  set values [lmap pin $pins {scampi::arrival $pin}]
  set values [lsearch -all -inline -not $values INF]
  if {[llength $values] == 0} { return [list 0 0 0 0] }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $low $high [scampi::mean $values]]
}

proc scampi::mean {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [expr {$sum / max(1, [llength $values])}]
}

# insertion delay and skew of each tree
foreach clock [get_clocks *] {
  set name [get_property $clock full_name]
  set pins [all_registers -clock $name -clock_pins -edge_triggered]
  if {[llength $pins] == 0} { set pins [all_registers -clock_pins -edge_triggered] }
  if {[llength $pins] == 0} continue
  lassign [scampi::spread $pins] count low high mean
  set means($name) $mean
  puts [format "report_clocks: %s tree, %d sinks, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
    $name $count $low $high $mean [expr {$high - $low}]]
}

# the core registers alone, since the SRAMs lead them by plan
if {$mode eq "func"} {
  set registers {}
  foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend registers $pin
  }
  lassign [scampi::spread $registers] count low high mean
  puts [format "report_clocks: core_clk registers, %d sinks, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns (SRAMs left out)" \
    $count $low $high $mean [expr {$high - $low}]]
}

# port registers against their clock's mean arrival
source $::env(FLOW_SCRIPTS)/port_registers.tcl

if {$mode eq "func"} {
  foreach {group clock direction ports} $scampi::port_groups {
    set pins [scampi::port_registers [get_ports $ports] $direction]
    lassign [scampi::spread $pins] count low high mean
    if {$count == 0} { error "report_clocks: no registers at the $group port" }
    puts [format "report_clocks: %s port, %d registers, %.3f to %.3f ns, %+.3f to %+.3f ns from the %s mean" \
      $group $count $low $high [expr {$low - $means($clock)}] [expr {$high - $means($clock)}] $clock]
  }

  # port slack with this corner alone loaded
  foreach {group ports} {event {ev_data[*] ev_valid ev_first} sort {sort_valid sort_left sort_right sort_tag[*]}} {
    foreach type {max min} {
      set worst INF
      set paths [find_timing_paths -through [get_ports $ports] -path_delay $type -group_path_count 50 -endpoint_path_count 1]
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "INF" || $slack < $worst} { set worst $slack }
      }
      if {$worst eq "INF"} { error "report_clocks: no $type path through the $group port" }
      puts [format "report_clocks: %s port %s slack %.3f ns" $group [expr {$type eq "max" ? "setup" : "hold"}] $worst]
    }
  }
  set sort_pad [get_property [get_pins u_pad_sort_clk/pad] arrival_max_rise]
  puts [format "report_clocks: sort_clk at its pad %.3f ns" $sort_pad]

  # SRAM clock lead over the registers that drive each macro
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set drivers {}
    set holds {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {![regexp {^A_(BIST_)?(DIN|BM|ADDR|WEN|REN|MEN)} [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      for {set depth 0} {$depth < 12} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        if {[scampi::is_flop $source]} {
          lappend drivers [get_pins "[$source getName]/CLK"]
          break
        }
        if {![regexp {^sg13g2_(buf|dlygate)} [[$source getMaster] getName]]} break
        if {[string match hold* [$source getName]]} { lappend holds [$source getName] }
        set net [[$source findITerm A] getNet]
      }
    }
    lassign [scampi::spread $drivers] count low high mean
    set clock [scampi::arrival [get_pins $name/A_CLK]]
    puts [format "report_clocks: %s clock %.3f ns, %d driving registers at %.3f ns mean, lead %.3f ns, %d hold buffers at its inputs" \
      $name $clock $count $mean [expr {$mean - $clock}] [llength [lsort -unique $holds]]]
  }
}

# slew at the register clock pins, against the 150 ps that sign-off allows
# at the typical corner
set worst_slew 0.0
set worst_pin ""
set over 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set slew [get_property $pin slew_max]
  if {$slew > 0.15} { incr over }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "report_clocks: clock pin slew up to %.3f ns (%s), %d pins over 0.150 ns" $worst_slew $worst_pin $over]

# fanout of every clock net
set worst_fanout 0
set worst_net ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr sinks } }
  if {$sinks > $worst_fanout} {
    set worst_fanout $sinks
    set worst_net [$net getName]
  }
}
puts "report_clocks: largest clock net fanout $worst_fanout ($worst_net)"
puts "report_clocks: done"
