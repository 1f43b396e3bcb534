# Removes the routing of the net behind the first down lane register of the
# issue unit, which the wire check must refuse.
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![string match u_issue.g_lane* $name] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      puts "case: no routing on [[$iterm getNet] getName] from $name"
      odb::dbWire_destroy [[$iterm getNet] getWire]
      return
    }
  }
}
error "wires_unroute_down: no routed down lane register in the issue unit"
