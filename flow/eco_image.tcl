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
# The ECO's layout with only the macros and the cells that the ECO added, which NEW_CELLS lists
# one a line; the drawing has no highlight outside the viewer, so the other cells are taken out
# of the session's copy. Wires and straps are left out.
set names [open $::env(NEW_CELLS)]
set keep {}
foreach name [split [read $names] "\n"] {
  if {$name ne ""} {
    dict set keep [string map {\\ {}} $name] 1
  }
}
close $names
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  if {[dict exists $keep [string map {\\ {}} [$inst getName]]]} {
    incr kept
    continue
  }
  odb::dbInst_destroy $inst
}
if {$kept != [dict size $keep]} {
  error "eco image: [dict size $keep] cells listed, $kept found"
}
puts "eco image: $kept cells drawn"
save_image -area $die_area -width $::env(WIDTH) \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/Metal2 false} \
  -display_option {Layers/Metal3 false} \
  -display_option {Layers/Metal4 false} \
  -display_option {Layers/Metal5 false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} \
  $::env(IMAGE)
