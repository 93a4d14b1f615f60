# Stage restart by content

# Each stage is kept while the content of its inputs, and of every earlier
# stage's inputs, is unchanged. Kept results are touched in stage order so that
# the flow's own timestamp rules leave them alone. A changed stage is removed
# with everything after it, and the flow rebuilds from there.

lassign $argv root build variant request
set results $build/results/ihp-sg13g2/scampi/$variant
set state $build/state/$variant
file mkdir $state $results

set stages {synth floorplan place cts grt route eco ecofinal ecoroute finish}

# results of each stage, in build order
set outputs(synth) {clock_period.txt 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc}
set outputs(floorplan) {2_1_floorplan.odb 2_1_floorplan.sdc 2_2_floorplan_macro.odb 2_2_floorplan_macro.tcl
  2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc}
set outputs(place) {3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb
  3_5_place_dp.odb 3_place.odb 3_place.sdc}
set outputs(cts) {4_1_tree.odb 4_1_cts.odb 4_cts.odb 4_cts.sdc}
set outputs(grt) {5_1_grt.odb 5_1_grt.sdc route.guide}
set outputs(route) {5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc}
set outputs(eco) {5_4_eco.odb 5_4_eco.sdc}
set outputs(ecofinal) {5_6_eco_final.odb 5_6_eco_final.sdc}
set outputs(ecoroute) {5_7_eco_route.odb 5_7_eco_route.sdc}
set outputs(finish) {6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc 6_final.v 6_final.def 6_final.spef
  6_1_merged.gds 6_final.gds}

# settings of each stage, as lines of the flow settings
set settings(synth) {SCAMPI_|VERILOG|LANES|SYNTH|ABC_AREA|DONT_USE|_LIBS|_LEFS|SRAM|MACRO =|MACRO$|CORNERS|LIB_FILES|SDC_FILE}
set settings(floorplan) {REMOVE_ABC|FOOTPRINT|FLOORPLAN|CORE_|IO_|TRACKS|FASTROUTE|HALO|MACRO_|TAPCELL|PDN|ROUTING_LAYER|BUFFER_PORTS}
set settings(place) {PLACE|GPL|SCAN|STITCH|RESIZE|LAYER_PARASITICS}
set settings(cts) {CTS|HOLD_|SETUP_|TNS_}
set settings(grt) {GLOBAL_ROUTE|ITER_GRT|INCREMENTAL_REPAIR}
set settings(route) {DETAIL|ITER_DRT|POST_DRT|FILL_CELLS}
set settings(eco) {ECO_}
set settings(ecofinal) {ECO_FINAL}
set settings(ecoroute) {ECO_ROUTE}
set settings(finish) {SEAL|FILL_CONFIG|FINAL|GDS|NETS_VOLTAGES}

# source files of the design, as the flow settings give them
proc design_sources {root} {
  set package $root/rtl/scampi_pkg.sv
  if {[info exists ::env(SCAMPI_PACKAGE)]} { set package $::env(SCAMPI_PACKAGE) }
  set sources [lsort [glob -nocomplain $root/rtl/*.sv]]
  if {[info exists ::env(SCAMPI_SOURCES)]} { set sources $::env(SCAMPI_SOURCES) }
  return [concat [list $package] $sources]
}

proc file_digest {path} {
  if {![file exists $path]} { return "missing $path" }
  return [lindex [exec sha256sum $path] 0]
}

proc file_text {path} {
  if {![file exists $path]} { return "missing $path" }
  set handle [open $path rb]
  set text [read $handle]
  close $handle
  return $text
}

proc config_lines {root pattern} {
  set kept {}
  # a setting continued over several lines counts as one line
  set text [string map [list "\\\n" " "] [file_text $root/flow/config.mk]]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*#} $line]} continue
    if {[regexp $pattern $line]} { lappend kept $line }
  }
  return [join $kept "\n"]
}

proc stage_inputs {root stage} {
  set flow $root/flow
  switch $stage {
    synth {
      set files [design_sources $root]
      # only the period of the constraints reaches the netlist
      set period ""
      regexp -line {create_clock .*-period\s+(\S+)} [file_text $root/constraints/func.sdc] -> period
      set extra "period $period"
    }
    floorplan {
      set files [list $root/constraints/func.sdc $flow/floorplan.tcl $flow/pads.tcl $flow/scan_swap.tcl \
        $flow/make_tracks.tcl $flow/fastroute.tcl $flow/macro_place.tcl $flow/tapcell.tcl $flow/pdn.tcl $flow/util.tcl]
      set extra ""
    }
    place {
      set files [list $flow/global_place_done.tcl $flow/scan_stitch.tcl $flow/place_repair.tcl $flow/util.tcl $flow/set_rc.tcl]
      set extra ""
    }
    cts {
      set files [list $flow/reset_tree.tcl $flow/cts_done.tcl $flow/tree_balance.tcl $flow/sort_clock.tcl \
        $flow/clock_balance.tcl $flow/sram_clock_lead.tcl $flow/event_delay.tcl \
        $flow/clock_slew.tcl $flow/shift_hold.tcl $root/constraints/shift.sdc]
      set extra ""
    }
    grt {
      set files [list $flow/route_layers.tcl $flow/route_antennas.tcl]
      set extra ""
    }
    route {
      set files [glob -nocomplain $flow/route_detail*.tcl]
      set extra ""
    }
    eco {
      # the ECO times the routed chip on parasitics that sign-off extracted
      set files [list $flow/eco.tcl $flow/eco_connect.tcl $flow/sort_delay.tcl $flow/sort_port.tcl $root/constraints/func_scan.sdc $root/constraints/shift.sdc]
      set extra ""
      foreach corner {SLOW FAST} {
        set name ECO_SPEF_$corner
        if {[info exists ::env($name)]} { append extra "$name [file_digest $::env($name)]\n" }
      }
    }
    ecofinal {
      # the final ECO times the chip after the timing ECO on its extraction
      set files [list $flow/eco_final.tcl $flow/port_registers.tcl $flow/sort_port.tcl $root/constraints/func_scan.sdc]
      set extra ""
      if {[info exists ::env(ECO_FINAL_PARASITICS)]} {
        foreach spef [lsort [glob -nocomplain $::env(ECO_FINAL_PARASITICS)/*.spef]] {
          append extra "[file tail $spef] [file_digest $spef]\n"
        }
      }
    }
    ecoroute {
      set files [list $flow/eco_route.tcl $flow/util.tcl]
      set extra ""
    }
    finish {
      # the routed database may come from the ECO
      set files [glob -nocomplain $flow/finish_*.tcl $flow/finish_*.py]
      set extra "route database [file_digest $::results/5_route.odb]"
    }
  }
  set text "$extra\n[config_lines $root $::settings($stage)]\n"
  if {[info exists ::env(FLOW_OVERRIDES)]} { append text "overrides $::env(FLOW_OVERRIDES)\n" }
  # Name each file from the project's root, so that a checkout elsewhere
  # keeps the stages of a build folder that it is given.
  foreach path $files {
    set name [expr {[string first $root/ $path] == 0 ? [string range $path [string length $root/] end] : $path}]
    append text "== $name\n[file_text $path]\n"
  }
  return $text
}

proc digest {text} {
  set scratch [file tempfile name]
  fconfigure $scratch -translation binary
  puts -nonewline $scratch $text
  close $scratch
  set sum [lindex [exec sha256sum $name] 0]
  file delete $name
  return $sum
}

# record the kept stages after a successful run
if {$request eq "done"} {
  foreach stage $stages {
    if {![file exists $state/$stage.pending]} continue
    set present 0
    foreach name $outputs($stage) { if {[file exists $results/$name]} { incr present } }
    if {$present} { file rename -force $state/$stage.pending $state/$stage.sum }
  }
  exit 0
}

set chain ""
set stale 0
set stamp [expr {[clock seconds] - 40}]
foreach stage $stages {
  set chain [digest "$chain\n[stage_inputs $root $stage]"]
  set handle [open $state/$stage.pending w]
  puts $handle $chain
  close $handle

  set stored ""
  if {[file exists $state/$stage.sum]} { set stored [string trim [file_text $state/$stage.sum]] }

  # A stage that has never run, such as the ECO before its first round,
  # leaves the later stages as they are.
  set present 0
  foreach name $outputs($stage) { if {[file exists $results/$name]} { incr present } }
  if {!$stale && $stored eq "" && !$present} {
    puts "stage_state: $stage not run yet"
    continue
  }

  if {!$stale && $stored ne $chain} {
    set stale 1
    puts "stage_state: $stage inputs changed, rebuilding from $stage"
    if {$stage eq "floorplan" && [file exists $results/1_synth.sdc]} {
      # The netlist is kept, so take the current constraints along. Their
      # times stay, or the flow would take the netlist for stale.
      foreach name {1_2_yosys.sdc 1_synth.sdc} {
        set kept [file mtime $results/$name]
        file copy -force $root/constraints/func.sdc $results/$name
        file mtime $results/$name $kept
      }
    }
  }

  foreach name $outputs($stage) {
    if {![file exists $results/$name]} continue
    if {$stale} {
      file delete $results/$name
    } else {
      file mtime $results/$name [incr stamp]
    }
  }
  if {!$stale} { puts "stage_state: $stage unchanged, kept" }
}
