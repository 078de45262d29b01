lassign $argv top sdc out_dir threads tile_lib
set sources [lrange $argv 5 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# libraries
# RVT first: it sets the units. The tile's own view comes last, as macros do.
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $tile_lib

# cells
# As in the tile: only DFFHQN flops have a scan twin, and the small xp and x1p sizes are barred for routing.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set_thread_count $threads

# registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
# The tiles stay instances of the hardened tile under their own names.
read_rtl -top $top -blackbox cgra_tile {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# revision cells
# The four tie pairs of the identity register's revision stay under their own names, the unused cell of each pair
# too, so that a metal-only change can move any bit to the other cell.
set revision_cells [get_cells u_ring_controller.u_ring_core.u_revision_cells.u_bit_*]
if {[llength $revision_cells] != 8} {
  error "cluster synthesis: [llength $revision_cells] revision cells found, 8 expected"
}
set_dont_touch $revision_cells

# build
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

# results
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
