source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The router tracks every net that changes from here on.
global_route -start_incremental

# revision bits
# Each bit's loads hang on one cell of its pair. A bit that changes moves all its loads to the other cell's
# output, and no cell is added, removed or moved.
set revision $::env(TRIAL_REVISION)
set prefix u_ring_controller.u_ring_core.u_revision_cells
set changed_nets {}
for {set bit 0} {$bit < 4} {incr bit} {
  set nets {}
  set loads {}
  foreach {side pin} {high H low L} {
    set inst [$block findInst ${prefix}.u_bit_${bit}_$side]
    if {$inst eq "NULL"} {
      error "trial revision: no revision cell u_bit_${bit}_$side"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "trial revision: u_bit_${bit}_$side/$pin has no net"
    }
    dict set nets $side $net
    dict set loads $side [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm $pin]]
  }
  if {[llength [dict get $loads high]] && [llength [dict get $loads low]]} {
    error "trial revision: bit $bit has loads on both cells of its pair"
  }
  set from [expr {[llength [dict get $loads high]] ? "high" : "low"}]
  set wanted [expr {($revision >> $bit) & 1 ? "high" : "low"}]
  if {$from eq $wanted} {
    puts "trial revision: bit $bit stays on u_bit_${bit}_$from"
    continue
  }
  foreach iterm [dict get $loads $from] {
    $iterm disconnect
    $iterm connect [dict get $nets $wanted]
  }
  lappend changed_nets [dict get $nets $from] [dict get $nets $wanted]
  puts "trial revision: bit $bit moves [llength [dict get $loads $from]] loads from u_bit_${bit}_$from\
    ([[dict get $nets $from] getName]) to u_bit_${bit}_$wanted ([[dict get $nets $wanted] getName])"
}
if {![llength $changed_nets]} {
  error "trial revision: revision $revision is already set"
}

# routing of the changed nets
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/trial_revision_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/trial_revision_antennas.log
if {![design_is_routed]} {
  error "trial revision: unrouted nets after detailed routing"
}
check_placement -verbose
global_connect

puts "trial revision: nets rerouted [llength $changed_nets]: [lmap net $changed_nets {$net getName}]"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
