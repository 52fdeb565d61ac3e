# ======================================================================
# outline_bad.tcl
# Core lowered by 30 um at the top
# ======================================================================

# The core loses 30 um of height in memory only, which gives a ratio of
# about 1.34 and a starting utilization of about 67%.
set bad_block [ord::get_db_block]
set bad_core  [$bad_block getCoreArea]
set bad_cut   [expr {30 * [$bad_block getDbUnitsPerMicron]}]
$bad_block setCoreArea [odb::Rect [$bad_core xMin] [$bad_core yMin] [$bad_core xMax] [expr {[$bad_core yMax] - $bad_cut}]]
