# Scan chain tracer

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/util.tcl

foreach name {SCAN_NETLIST SCAN_ARGS SCAN_ORDER} {
  if {![info exists ::env($name)]} {
    puts "scan_chains: FAIL $name is not set"
    exit 1
  }
}
set netlist $::env(SCAN_NETLIST)
if {![file readable $netlist]} {
  puts "scan_chains: FAIL cannot read $netlist"
  exit 1
}
file delete -force $::env(SCAN_ARGS) $::env(SCAN_ORDER)
puts "scan_chains: netlist $netlist"

# read the views of every cell in the netlist
set handle [open $netlist r]
set text [read $handle]
close $handle
if {![regexp -line {^\s*module\s+(\w+)} $text -> top]} {
  puts "scan_chains: FAIL no module in $netlist"
  exit 1
}
set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set lefs [list $lef_dir/sg13g2_tech.lef $lef_dir/sg13g2_stdcell.lef $lef_dir/sg13g2_io.lef $lef_dir/bondpad_70x70.lef]
foreach macro [lsort -unique [regexp -all -inline {\mRM_IHPSG13_\w+} $text]] {
  lappend lefs $sram_dir/$macro.lef
}
unset text
foreach lef $lefs { read_lef $lef }
read_verilog $netlist
link_design $top
set block [ord::get_db_block]
puts "scan_chains: $top linked, [llength [$block getInsts]] instances"

set errors {}
proc fail {message} {
  upvar #0 errors errors
  puts "scan_chains: FAIL $message"
  lappend errors $message
}

# Buffers and delay cells pass a chain on as it is, inverters invert it.
proc pass_through {inst} {
  set cell [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|dlygate4sd[123])_[0-9]+$} $cell]} { return 0 }
  if {[regexp {^sg13g2_inv_[0-9]+$} $cell]} { return 1 }
  return -1
}

proc output_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend found $iterm }
  }
  return $found
}

# net driving a net through buffers, with the number of inverters on the way
proc source_through_buffers {net} {
  set parity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return [list NULL $parity] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list $net $parity] }
    set inst [$driver getInst]
    set kind [pass_through $inst]
    if {$kind < 0} { return [list $net $parity] }
    set parity [expr {$parity ^ $kind}]
    set net [[$inst findITerm A] getNet]
  }
  return [list NULL $parity]
}

# find the gate in front of each scan_out pad, behind its buffers
set test_pad [scampi::pad_of_port $block test_mode]
if {$test_pad eq "NULL"} { fail "no pad on test_mode" }
set test_net [scampi::core_net_of_pad $test_pad]
set end_gates [dict create]
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} { incr chains }
puts "scan_chains: $chains scan inputs"
if {$chains == 0} { fail "no scan_in ports" }
for {set k 0} {$k < $chains} {incr k} {
  set out_pad [scampi::pad_of_port $block "scan_out\[$k\]"]
  if {$out_pad eq "NULL"} { fail "no pad on scan_out\[$k\]"; continue }
  lassign [source_through_buffers [[$out_pad findITerm c2p] getNet]] net parity
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL"} { fail "scan_out\[$k\] has no driver"; continue }
  set gate [$driver getInst]
  set cell [[$gate getMaster] getName]
  if {![regexp {^sg13g2_and2_[0-9]+$} $cell]} { fail "scan_out\[$k\] is driven by [$gate getName] ($cell), not by an AND gate"; continue }

  # check that test_mode enables the gate
  set gated 0
  foreach pin {A B} {
    lassign [source_through_buffers [[$gate findITerm $pin] getNet]] source source_parity
    if {$source eq $test_net && $source_parity == 0} { set gated 1 }
  }
  if {!$gated} { fail "scan_out\[$k\] gate [$gate getName] is not enabled by test_mode" }
  dict set end_gates [$gate getName] [list $k $parity]
}

# chain pins reached from a net through buffers, each with its inversion
proc chain_sinks {net parity} {
  upvar #0 end_gates end_gates test_net test_net
  set sinks {}
  set pending [list [list $net $parity]]
  set seen [dict create]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || $net eq $test_net || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set cell [[$inst getMaster] getName]
      if {$pin eq "SCD" && [scampi::is_flop $inst]} {
        lappend sinks [list flop $inst $parity]
      } elseif {$cell eq "sg13g2_dllrq_1" && $pin eq "D"} {
        lappend sinks [list lockup $inst $parity]
      } elseif {[dict exists $end_gates [$inst getName]]} {
        lappend sinks [list end $inst $parity]
      } else {
        set kind [pass_through $inst]
        if {$kind < 0} continue
        foreach out [output_iterms $inst] { lappend pending [list [$out getNet] [expr {$parity ^ $kind}]] }
      }
    }
  }
  return $sinks
}

# list every scan flop of the design
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[scampi::is_flop $inst] && [$inst findITerm SCD] ne "NULL"} { dict set scan_flops [$inst getName] -1 }
}
puts "scan_chains: [dict size $scan_flops] scan flops"

# walk each chain from its pad
set plusargs [list "+chain_count=$chains"]
set order {}
set total_lockups 0
for {set k 0} {$k < $chains} {incr k} {
  set in_pad [scampi::pad_of_port $block "scan_in\[$k\]"]
  if {$in_pad eq "NULL"} { fail "no pad on scan_in\[$k\]"; continue }
  set nets [list [list [[$in_pad findITerm p2c] getNet] 0]]
  set where "scan_in\[$k\]"
  set length 0
  set lockups 0
  set parity 0
  set ended 0
  while {1} {
    set sinks {}
    foreach item $nets {
      lassign $item net net_parity
      lappend sinks {*}[chain_sinks $net [expr {$parity ^ $net_parity}]]
    }
    if {[llength $sinks] != 1} {
      set names [lmap sink $sinks {[lindex $sink 1] getName}]
      fail "chain $k has [llength $sinks] next stages after $where (flop $length)[expr {[llength $names] ? ": [join $names {, }]" : ""}]"
      break
    }
    lassign [lindex $sinks 0] kind inst parity
    set name [$inst getName]
    if {$kind eq "end"} {
      lassign [dict get $end_gates $name] out_chain out_parity
      if {$out_chain != $k} { fail "chain $k from scan_in\[$k\] ends at scan_out\[$out_chain\]"; break }
      set parity [expr {$parity ^ $out_parity}]
      set ended 1
      break
    }
    if {$kind eq "lockup"} {
      if {![string match scan_lockup_* $name]} { fail "chain $k passes latch $name, which is not a scan lockup" }
      incr lockups
      lappend order "chain $k lockup $name"
      set nets [list [list [[$inst findITerm Q] getNet] 0]]
      set where $name
      continue
    }
    if {[dict get $scan_flops $name] >= 0} { fail "chain $k meets $name, already on chain [dict get $scan_flops $name]"; break }
    dict set scan_flops $name $k
    incr length
    lappend order "chain $k flop $length $name"
    set nets {}
    foreach pin {Q Q_N} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} { lappend nets [list [$iterm getNet] [expr {$pin eq "Q_N"}]] }
    }
    set where $name
  }
  if {!$ended} continue
  incr total_lockups $lockups
  puts "scan_chains: chain $k from scan_in\[$k\] to scan_out\[$k\]: $length flops, $lockups lockup latches[expr {$parity ? ", inverted" : ""}]"
  lappend plusargs "+chain_length_$k=$length" "+chain_invert_$k=$parity"
}

# count the flops that no chain reaches
set outside {}
dict for {name chain} $scan_flops {
  if {$chain < 0} { lappend outside $name }
}
if {[llength $outside]} {
  fail "[llength $outside] scan flops are on no chain, for example [lindex $outside 0]"
}
puts "scan_chains: $total_lockups lockup latches in all"

if {[llength $errors]} {
  puts "scan_chains: [llength $errors] errors"
  exit 1
}

# hand the lengths to the simulation
set handle [open $::env(SCAN_ARGS) w]
puts $handle [join $plusargs " "]
close $handle
set handle [open $::env(SCAN_ORDER) w]
puts $handle [join $order "\n"]
close $handle
puts "scan_chains: PASS, lengths in $::env(SCAN_ARGS)"
