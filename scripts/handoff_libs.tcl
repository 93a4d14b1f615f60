# Hand-off corner libraries

namespace eval handoff {}

# SRAM masters named in a netlist
proc handoff::srams {netlist} {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  return [lsort -unique [regexp -all -inline {RM_IHPSG13_1P_\w+_bm_bist} $text]]
}

# Liberty files of one sign-off corner: standard cells, pads on the 3.3 V
# ring at their own corner, and the kit's SRAM models. The kit has no SRAM
# model at -40 C, so the fast corner takes the -55 C one, as the flow does.
proc handoff::libraries {corner srams} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  switch $corner {
    slow_1p08V_125C { lassign {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} cells pads memories }
    typ_1p20V_25C { lassign {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C} cells pads memories }
    fast_1p32V_m40C { lassign {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C} cells pads memories }
    default { error "handoff: no libraries for corner $corner" }
  }
  set files [list $platform/sg13g2_stdcell_$cells.lib $platform/sg13g2_io_$pads.lib]
  foreach sram $srams { lappend files $sram_dir/${sram}_$memories.lib }
  foreach file $files {
    if {![file readable $file]} { error "handoff: no Liberty file $file" }
  }
  return $files
}
