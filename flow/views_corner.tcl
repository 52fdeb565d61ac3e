# ======================================================================
# views_corner.tcl
# Kit libraries of one hand-off corner
# ======================================================================

# The slow list of the flow is mapped by its corner tag. The SRAM views
# exist at one corner only, so every corner reads them.
proc corner_libraries {corner} {
  switch -- $corner {
    ss      { set tag _SS_ }
    ff      { set tag _FF_ }
    tt      { set tag _TT_ }
    default { error "no kit libraries for corner '$corner'" }
  }
  return [lmap lib $::slow_libs {regsub {_SS_} $lib $tag}]
}
