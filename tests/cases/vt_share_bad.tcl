# ======================================================================
# vt_share_bad.tcl
# LVT and RVT cells swapped to SLVT
# ======================================================================

# Every fourth LVT or RVT logic cell takes its SLVT twin, in memory only,
# which lifts the share from about 14% to well above 25%. Cells that the
# trunk stage marks dont_touch (clock buffers and gates on the drawn
# trunks) keep their master, since the database refuses to change it.
set bad_db    [ord::get_db]
set bad_count 0
set bad_swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
    continue
  }
  if {[$inst isDoNotTouch]} {
    continue
  }
  if {[incr bad_count] % 4 != 0} {
    continue
  }
  set twin [$bad_db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr bad_swapped
  }
}
puts "vt_share_bad: $bad_swapped cells swapped to SLVT"
