source flow/common.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
foreach lef [block_views lef] {
  read_lef $lef
}
read_def $::env(DEF)

# PICTURE
# The wires of the nets that the metal ECO routed again and every cell on them, over the area
# that they span. The viewer draws no highlight off screen, so every other cell and wire is taken
# out of the session's copy.
set changes [open $::env(CHANGES)]
set nets {}
while {[gets $changes line] >= 0} {
  if {[lindex $line 0] eq "route"} {
    dict set nets [lindex $line 1] 1
  }
}
close $changes
set block [ord::get_db_block]
set kept {}
foreach net [$block getNets] {
  if {[dict exists $nets [string map {\\ {}} [$net getName]]]} {
    foreach iterm [$net getITerms] {
      lappend kept [$iterm getInst]
    }
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set kept [lsort -unique $kept]
foreach inst [$block getInsts] {
  if {$inst ni $kept} {
    odb::dbInst_destroy $inst
  }
}
if {[llength $kept] == 0} {
  error "eco image: no cell is on a rerouted net"
}

set units [$block getDbUnitsPerMicron]
set box [[lindex $kept 0] getBBox]
set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
foreach inst $kept {
  set box [$inst getBBox]
  set area [list [expr {min([lindex $area 0], [$box xMin])}] [expr {min([lindex $area 1], [$box yMin])}] \
    [expr {max([lindex $area 2], [$box xMax])}] [expr {max([lindex $area 3], [$box yMax])}]]
}
set margin [expr {30 * $units}]
set area [lmap value $area sign {-1 -1 1 1} {expr {($value + $sign * $margin) / double($units)}}]
puts "eco image: [llength $kept] cells on [dict size $nets] nets drawn in $area"
save_image -area $area -width $::env(WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
