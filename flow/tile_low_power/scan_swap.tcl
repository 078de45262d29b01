# test enable of the inferred clock gates
# Synthesis ties the test enable of the gates that it infers low. Each takes scan_en, as the configuration gates do,
# so that every flop behind a gate shifts, while in capture the gate follows its enable.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set connected 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr connected
}
puts "clock gates: $connected test enables moved to scan_en"

source flow/tile/scan_swap.tcl
