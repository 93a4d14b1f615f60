# Chip pinout

set database $::env(PINOUT_DATABASE)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "pinout: [$block getName] from $database"

proc um {value} { return [expr {double($value) / $::dbu}] }
proc centre {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# sides of the interfaces and supply pairs in the specification
set interface_sides {ev_* west sort_* north rd_* east spi_* south rst_n south test_mode south scan_* south}
set core_pairs {west 1 north 2 east 1 south 2}
set pad_count 86

set errors {}
proc error_found {message} {
  lappend ::errors $message
  puts "pinout: FAIL $message"
}

# the die edge nearest to a box
proc side_of {box} {
  lassign [centre $box] x y
  set width [um [$::die xMax]]
  set height [um [$::die yMax]]
  set distances [dict create west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
  set side west
  dict for {name distance} $distances {
    if {$distance < [dict get $distances $side]} { set side $name }
  }
  return $side
}

# collect the pads with their bond pads and signals
set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match PAD* $type] || $type eq "PAD_SPACER"} continue
  set cell [$master getName]
  set name [$inst getName]
  set side [side_of [$inst getBBox]]

  set bond [$block findInst IO_BOND_$name]
  if {$bond eq "NULL"} {
    error_found "$name has no bond pad"
    continue
  }
  lassign [centre [$bond getBBox]] x y

  set drive [expr {[regexp {(\d+)mA$} $cell -> milliamps] ? "$milliamps mA" : ""}]
  switch -glob $cell {
    sg13g2_IOPadIn { set direction input }
    sg13g2_IOPadTriOut* { set direction "tristate output" }
    sg13g2_IOPadOut* { set direction output }
    sg13g2_IOPadVdd { lassign {VDD power} signal direction }
    sg13g2_IOPadVss { lassign {VSS ground} signal direction }
    sg13g2_IOPadIOVdd { lassign {IOVDD power} signal direction }
    sg13g2_IOPadIOVss { lassign {IOVSS ground} signal direction }
    default {
      error_found "$name is a $cell, which the pinout does not know"
      continue
    }
  }

  # a signal pad's pad pin carries the port's net to the bond pad
  if {$type ne "PAD_POWER"} {
    set iterm [$inst findITerm pad]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    set bterms [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
    if {[llength $bterms] != 1} {
      error_found "$name drives no single port"
      continue
    }
    set signal [[lindex $bterms 0] getName]
    foreach pin [[lindex $bterms 0] getBPins] {
      lassign [centre [$pin getBBox]] pin_x pin_y
      if {abs($pin_x - $x) > 0.5 || abs($pin_y - $y) > 0.5} {
        error_found "$signal: port pin at ($pin_x, $pin_y) is not on its bond pad at ($x, $y)"
      }
    }
    set wanted ""
    foreach {pattern interface_side} $interface_sides {
      if {[string match $pattern $signal]} { set wanted $interface_side; break }
    }
    if {$wanted eq ""} {
      error_found "$signal belongs to no interface of the specification"
    } elseif {$wanted ne $side} {
      error_found "$signal: pad $name is on the $side side, and its interface on the $wanted side"
    }
  }
  # the layer of the port pin over this bond pad
  set bterm [$block findBTerm $signal]
  set layer ""
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lassign [centre $box] pin_x pin_y
        if {abs($pin_x - $x) <= 0.5 && abs($pin_y - $y) <= 0.5} {
          set layer [[$box getTechLayer] getName]
        }
      }
    }
  }
  if {$layer eq ""} {
    error_found "$signal: no port pin on bond pad [$bond getName]"
  }
  set along [expr {$side in {west east} ? $y : $x}]
  lappend pads [dict create name $name cell $cell side $side x $x y $y along $along \
    signal $signal direction $direction drive $drive layer $layer]
}

# every signal port has exactly one pad
set padded [lmap pad $pads {dict get $pad signal}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set count [llength [lsearch -all -exact $padded [$bterm getName]]]
  if {$count != 1} { error_found "port [$bterm getName] has $count pads" }
}

# number the pads anticlockwise from the top of the west side
set numbered {}
foreach {side order} {west -decreasing south -increasing east -increasing north -decreasing} {
  set on_side {}
  foreach pad $pads {
    if {[dict get $pad side] eq $side} { lappend on_side [list [dict get $pad along] $pad] }
  }
  foreach item [lsort -real -index 0 $order $on_side] {
    set pad [lindex $item 1]
    lappend numbered [dict set pad number [expr {[llength $numbered] + 1}]]
  }
}
if {[llength $numbered] != $pad_count} {
  error_found "[llength $numbered] pads, the specification has $pad_count"
}

# pair the supply pads of each side in pad order
set pair_of [dict create]
foreach side {west north east south} {
  foreach {power ground kind wanted} [list VDD VSS core [dict get $core_pairs $side] IOVDD IOVSS I/O 1] {
    set powers {}
    set grounds {}
    foreach pad $numbered {
      if {[dict get $pad side] ne $side} continue
      if {[dict get $pad signal] eq $power} { lappend powers [dict get $pad number] }
      if {[dict get $pad signal] eq $ground} { lappend grounds [dict get $pad number] }
    }
    if {[llength $powers] != $wanted || [llength $grounds] != $wanted} {
      error_found "$side side has [llength $powers] $power and [llength $grounds] $ground pads, the specification asks for $wanted $kind pair[expr {$wanted > 1 ? "s" : ""}]"
    }
    foreach power_pad $powers ground_pad $grounds {
      if {$power_pad eq "" || $ground_pad eq ""} continue
      set label "$power $power_pad, $ground $ground_pad"
      dict set pair_of $power_pad $label
      dict set pair_of $ground_pad $label
      if {$kind eq "I/O"} { dict set pair_of $side $label }
    }
  }
}
set supplies [llength [lsearch -all -regexp [lmap pad $numbered {dict get $pad direction}] {^(power|ground)$}]]
puts "pinout: [llength $numbered] pads, [expr {[llength $numbered] - $supplies}] signal and $supplies supply pads"

if {[llength $errors]} {
  puts "pinout: FAIL [llength $errors] errors, no table written"
  exit 1
}

# Write the table to a new file, which replaces the old one only when it is
# complete.
set bond_size [um [[[$block findInst IO_BOND_[dict get [lindex $numbered 0] name]] getBBox] getDX]]
set out [open $::env(PINOUT_OUT).new w]
puts $out "SCAMPI-SRT pinout"
puts $out "================="
puts $out ""
puts $out "This table is generated by \`\`scripts/pinout.tcl\`\` (\`\`make pinout\`\`) from the final database \`\`6_final.odb\`\` (sha256 $::env(PINOUT_DATABASE_SHA256)) built from commit $::env(PINOUT_COMMIT). Do not edit it by hand."
puts $out ""
set die_size [regsub {^(\d)(\d{3})} [format %.2f [um [$die xMax]]] {\1,\2}]
puts $out [format "The die is %s um square, and each bond pad is %.0f um square. Coordinates are the centres of the bond pads in um, from the lower left corner of the die, which is also the origin of the GDS. Pad 1 is the top pad of the west side, and the pads are numbered anticlockwise as seen from above, so the west side runs down, the south side to the right, the east side up and the north side to the left. Every signal pad is served by the I/O supply pair of its side, and the four I/O pairs are joined through the pad ring." \
  $die_size $bond_size]
puts $out ""
set layers [dict create signal {} supply {}]
foreach pad $numbered {
  set kind [expr {[dict get $pad direction] in {power ground} ? "supply" : "signal"}]
  dict set layers $kind [lsort -unique [concat [dict get $layers $kind] [list [dict get $pad layer]]]]
}
puts $out [format "The pin layer is the layer of the port pin over the bond pad: %s for the signal pads and %s for the supply pads. The bond pad cell has its pin on Metal2 to TopMetal2, each over the same %.0f um square, and its passivation opening over it, so a pin on any of these layers is the same pad to the bond wire. Signal ports stand on TopMetal1 because the specification keeps TopMetal2 for power." \
  [join [dict get $layers signal] ", "] [join [dict get $layers supply] ", "] $bond_size]
puts $out ""
puts $out ".. csv-table::"
puts $out "   :header: \"Pad\", \"Signal\", \"Side\", \"x (um)\", \"y (um)\", \"Pin layer\", \"I/O cell\", \"Direction\", \"Drive\", \"Supply pair\""
puts $out "   :widths: 5, 12, 7, 9, 9, 10, 22, 14, 7, 18"
puts $out ""
foreach pad $numbered {
  set number [dict get $pad number]
  set pair [expr {[dict exists $pair_of $number] ? [dict get $pair_of $number] : [dict get $pair_of [dict get $pad side]]}]
  puts $out [format {   %d, "%s", %s, %.1f, %.1f, %s, "%s", %s, "%s", "%s"} $number [dict get $pad signal] [dict get $pad side] \
    [dict get $pad x] [dict get $pad y] [dict get $pad layer] [dict get $pad cell] [dict get $pad direction] [dict get $pad drive] $pair]
}
close $out
file rename -force $::env(PINOUT_OUT).new $::env(PINOUT_OUT)
puts "pinout: PASS wrote $::env(PINOUT_OUT)"
