source flow/common.tcl

# One session for each corner and mode, so that no other corner's delays reach the model and no
# other mode's case analysis stays behind. The SDC is sourced at the global level, so the names
# here keep clear of its variables.
set corner [lindex $corners 0]
set mode $::env(SIGNOFF_MODE)
set handoff_dir $::env(HANDOFF_DIR)
set written {}

read_checkpoint final
set ::clock_tree_built 1
read_sdc $::env(SDC)
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# TIMING MODEL
# The top's model is written from constraints without the clock ports' drivers, which it would
# otherwise count into every arc.
if {$level eq "lira_acc"} {
  set model $handoff_dir/liberty/${level}_${mode}_$corner.lib
  file mkdir [file dirname $model]
  write_timing_model -library_name ${level}_${mode}_$corner -cell_name $level $model
  lappend written $model
}

# PARASITICS
# The kit's extraction rules hold one model, so every corner's SPEF comes from the same values.
if {$mode eq "func"} {
  set spef $handoff_dir/spef/${level}_$corner.spef
  file mkdir [file dirname $spef]
  write_spef $spef
  lappend written $spef
}

# ABSTRACT AND CONSTRAINTS
# The constraints are written as sign-off read them, clock drivers included.
if {$corner eq "slow"} {
  if {$level eq "lira_acc" && $mode eq "func"} {
    set lef $handoff_dir/lef/$level.lef
    file mkdir [file dirname $lef]
    write_abstract_lef -bloat_occupied_layers $lef
    lappend written $lef
  }
  read_sdc $::env(SIGNOFF_SDC)
  set sdc $handoff_dir/sdc/${level}_$mode.sdc
  file mkdir [file dirname $sdc]
  write_sdc -digits 4 $sdc
  lappend written $sdc
}

# OUTPUTS
foreach path $written {
  if {![file exists $path] || [file size $path] == 0} {
    puts "handoff $level $mode $corner FAIL: $path is missing or empty"
    exit 1
  }
  puts "handoff: wrote $path"
}
