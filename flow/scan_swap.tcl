# Scan flop swap

source $::env(FLOW_SCRIPTS)/util.tcl

set block [ord::get_db_block]

# scan enable from its pad
set enable_pad [scampi::pad_of_port $block scan_en]
if {$enable_pad eq "NULL"} { error "scan_swap: no pad on scan_en" }
set enable [scampi::core_net_of_pad $enable_pad]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_enable]
  [$enable_pad findITerm p2c] connect $enable
}

# Swap every flop for its scan twin, ahead of the power grid. The scan data
# pin stays open until the chains are stitched after global placement.
set_dft_config -max_chains $::env(SCAN_CHAINS)
scan_replace
set swapped 0
set plain 0
foreach inst [$block getInsts] {
  if {![scampi::is_flop $inst]} continue
  set sce [$inst findITerm SCE]
  if {$sce eq "NULL"} {
    incr plain
    continue
  }
  $sce connect $enable
  incr swapped
}
puts "scan_swap: $swapped scan flops, enable on [$enable getName]"
if {$plain} { error "scan_swap: $plain flops have no scan twin" }

# The swap changes the flops' cells, which drops them from this session's
# constraints, so the stage keeps the constraints file as written instead.
proc ::orfs_write_sdc {output_file} {
  file copy -force $::env(RESULTS_DIR)/1_synth.sdc $output_file
}
