# MAC and traffic-manager nets stay single straight wires

# They run 3 um from a top pin to the slice pin above it, so port buffering and repair must
# leave them alone.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "pdp_slice" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if { ([string match mac_* $pin_name] || [string match tm_* $pin_name]) && [$iterm getNet] ne "NULL" } {
      [$iterm getNet] setDoNotTouch 1
      incr kept
    }
  }
}
utl::info FLW 821 "kept $kept slice bus nets as they are"
