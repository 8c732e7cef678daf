# two free sites beside every clock tree cell
# A trunk net's via to Metal4 needs the tracks on both sides of its own free,
# for the trunk rule's double spacing. Packed clock gates and buffers leave
# no such track, and the router then steps to a free one on Metal2 or Metal3.
set clock_cells {}
foreach net [trunk_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]} {
      dict set clock_cells [$inst getName] $inst
    }
  }
}
puts "clock padding: [dict size $clock_cells] clock tree cells"
if {[dict size $clock_cells]} {
  set_placement_padding -instances [get_cells [dict keys $clock_cells]] -left 2 -right 2
}
