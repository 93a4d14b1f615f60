# Sort port slack against one corner a session

proc fail {message} {
  puts "sort_port_compare: FAIL, $message"
  exit 1
}

# Read the slack lines of one session's log. A slack line that does not
# parse, a slack given twice or a session that stopped early fails the
# comparison, so that a short log is never taken for a clean one.
proc read_slacks {file} {
  if {![file readable $file]} { fail "no log $file" }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set slacks [dict create]
  set done 0
  foreach line [split $text "\n"] {
    if {$line eq "sort_port_check: done"} { set done 1 }
    if {![string match "sort_port_check: slack *" $line]} continue
    if {![regexp {^sort_port_check: slack (\S+) (max|min) (\S+) (-?[0-9]+\.[0-9]+)$} $line -> corner side port slack]} {
      fail "line not read in [file tail $file]: $line"
    }
    set key "$corner $side $port"
    if {[dict exists $slacks $key]} { fail "$key twice in [file tail $file]" }
    dict set slacks $key $slack
  }
  if {!$done} { fail "[file tail $file] holds no finished session" }
  if {[dict size $slacks] == 0} { fail "no slacks in [file tail $file]" }
  puts "sort_port_compare: [dict size $slacks] slacks in [file tail $file]"
  return $slacks
}

if {[llength $argv] < 2} { fail "usage: tclsh sort_port_compare.tcl corners.log alone.log ..." }

# read the session of several corners, then the one-corner sessions
set together [read_slacks [lindex $argv 0]]
set alone [dict create]
foreach file [lrange $argv 1 end] {
  dict for {key slack} [read_slacks $file] {
    if {[dict exists $alone $key]} { fail "$key in more than one one-corner session" }
    dict set alone $key $slack
  }
}

# list the slacks that only one side has
set missing 0
foreach key [dict keys $alone] {
  if {![dict exists $together $key]} {
    puts "sort_port_compare: $key has no slack with the corners together"
    incr missing
  }
}
foreach key [dict keys $together] {
  if {![dict exists $alone $key]} {
    puts "sort_port_compare: $key has no slack with its corner alone"
    incr missing
  }
}
if {$missing} { fail "$missing slacks without a counterpart" }

# compare each slack
set limit 0.005
set worst 0.0
set worst_key ""
set differ 0
dict for {key slack} $together {
  set expected [dict get $alone $key]
  set difference [expr {abs($slack - $expected)}]
  if {$difference > $worst || $worst_key eq ""} {
    set worst $difference
    set worst_key $key
  }
  if {$difference > $limit} {
    puts [format "sort_port_compare: %s reads %s ns with the corners together, %s ns alone, %.4f ns apart" $key $slack $expected $difference]
    incr differ
  }
}
set compared [dict size $together]
if {$differ} {
  fail [format "%d of %d slacks differ by more than 5 ps, worst %.4f ns (%s)" $differ $compared $worst $worst_key]
}
puts [format "sort_port_compare: PASS, %d slacks within 5 ps, worst difference %.4f ns (%s)" $compared $worst $worst_key]
