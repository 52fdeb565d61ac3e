# ======================================================================
# scan_broken_chain.tcl
# Chain 7 broken at its 500th flop
# ======================================================================

set broken_chain 7
set broken_order 500

set block [ord::get_db_block]
set name  ""
set handle [open $build_dir/scan_chains.txt]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(\d+)\s+(\d+)\s+(\S+)} $line -> chain order instance]
      && $chain == $broken_chain && $order == $broken_order} {
    set name $instance
  }
}
close $handle
if {$name eq ""} {
  error "chain $broken_chain has no flop $broken_order"
}

# SI goes back to the flop's own QN, as the swap left it
set flop [$block findInst $name]
set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect [[$flop findITerm QN] getNet]
puts "scan case: SI of $name tied to its own QN"
