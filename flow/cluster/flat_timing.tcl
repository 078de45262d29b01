# flat timing of the cluster
# The cluster's final netlist with every tile's own netlist in place of its view, each with its extracted
# parasitics, in one corner and one mode a session. The tile's view is not read, so each tile links to its netlist.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach library [glob $lib_dir/asap7sc7p5t_*_${flavour}_$env(CORNER)_nldm_*.lib*] {
    if {![string match *FAKE* $library]} {
      read_liberty $library
    }
  }
}
read_verilog $env(TILE_NETLIST)
read_verilog $env(CLUSTER_NETLIST)
link_design cgra_cluster

# parasitics
read_spef $env(CLUSTER_SPEF)
foreach row {0 1} {
  foreach column {0 1 2 3} {
    read_spef -path u_tile_r${row}c${column} $env(TILE_SPEF)
  }
}

# constraints of the mode, against the built trees
set ::clock_tree_built 1
read_sdc constraints/cluster_$env(MODE).sdc

# feed-through arcs
# The straps cut the side-to-side arcs that the modes' constraints disable on the tile views, but inside the tiles'
# gates, where the timer does not see them cut. Paths through those pairs of tile pins are false here instead.
foreach row {0 1} {
  foreach column {0 1 2 3} {
    set tile u_tile_r${row}c${column}
    foreach from {n e s w} {
      foreach to {n e s w} {
        set strapped [expr {$from eq "w" || $to eq "e"}]
        set allowed [expr {($from eq "w" && $column == 0) || ($to eq "e" && $column == 3)}]
        if {!$strapped || $allowed} {
          continue
        }
        foreach {start end} [list ${from}_in_data ${to}_out_data ${from}_in_valid ${to}_out_valid ${to}_out_ready ${from}_in_ready] {
          set_false_path -through [get_pins $tile/$start*] -through [get_pins $tile/$end*]
        }
      }
    }
  }
}

# results
set report [open $env(REPORT) w]
puts $report [format "flat %s %s: worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
  $env(MODE) $env(CORNER) [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
close $report
report_checks -path_delay max -group_path_count 10 -format end >> $env(REPORT)
report_checks -path_delay min -group_path_count 10 -format end >> $env(REPORT)
report_checks -path_delay max -group_path_count 3 >> $env(REPORT)
report_checks -path_delay min -group_path_count 3 >> $env(REPORT)
