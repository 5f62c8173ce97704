set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/$level.tcl

# Steps that plain OpenROAD lacks come from the tool's own hooks. Pictures are drawn by
# OpenROAD itself and need none.
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

# Corner, then the Liberty suffix of the standard cells and of the SRAMs.
set corner_libraries {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set corners slow
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}

# Scan flops, latches, pads, delay and physical cells stay out of repairs. Delay cells are
# freed only for hold repair.
set dont_use_cells {
  sg13g2_IOPad*
  sg13g2_sdf*
  sg13g2_dl*
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_sighold
  sg13g2_antennanp
  sg13g2_fill_*
  sg13g2_decap_*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_dfrbp_2
}

# Static test controls that the layout's constraints hold off. Sign-off times them in the test
# modes, so they get port buffers and hold repair of their own.
set test_controls {test_mode mbist_en}

# Sign-off extracts the slow corner with its largest resistance and capacitance, some 11%
# above the rules that the flow extracts with, so setup repair keeps this much in hand.
set setup_margin 0.3

# Edges slower than this cost far more at sign-off's extraction than in the flow's, so the
# flow's repairs keep every net below it.
set flow_max_slew 0.6

# Hold repair with the test controls free, then the constraints as they were.
proc repair_hold {margin} {
  global test_controls
  unset_dont_use sg13g2_dlygate*
  unset_case_analysis [get_ports $test_controls]
  repair_timing -hold -hold_margin $margin
  read_sdc $::env(SDC)
  set_dont_use sg13g2_dlygate*
}

proc read_views {} {
  global platform_dir sram_dir sram_masters
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  foreach lef [block_views lef] {
    read_lef $lef
  }
  read_timing_views
}

# Hardened blocks' Liberty comes in as the slow view, with the other corners beside it.
proc read_timing_views {} {
  global platform_dir sram_dir sram_masters corners corner_libraries
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    lassign [dict get $corner_libraries $corner] cells srams
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$option $platform_dir/lib/sg13g2_stdcell_$cells.lib
    foreach master $sram_masters {
      read_liberty {*}$option $sram_dir/lib/${master}_$srams.lib
    }
    foreach lib [block_views lib] {
      read_liberty {*}$option [string map [list _slow.lib _$corner.lib] $lib]
    }
  }
}

# Hardened blocks come in through BLOCK_LEFS, BLOCK_LIBS and BLOCK_GDS.
proc block_views {kind} {
  set name [dict get {lef BLOCK_LEFS lib BLOCK_LIBS gds BLOCK_GDS} $kind]
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

proc read_checkpoint {stage} {
  global out_dir
  read_db $out_dir/$stage.odb
  read_timing_views
  read_sdc $::env(SDC)
  source $::platform_dir/setRC.tcl
  restore_cut_resistance
}

# The platform's setRC.tcl gives every via a tenth of the technology LEF's resistance, which
# sign-off extracts with. The LEF's values are put back after it, so that estimates and
# extraction read the vias as sign-off does.
proc restore_cut_resistance {} {
  set tech [ord::get_db_tech]
  set lef [open $::platform_dir/lef/sg13g2_tech.lef]
  set layer ""
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer [$tech findLayer $name]
    } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] && $layer ni {"" NULL} &&
        [$layer getType] eq "CUT"} {
      $layer setResistance $ohms
    }
  }
  close $lef
}

proc write_checkpoint {stage} {
  global out_dir
  write_db $out_dir/$stage.odb
  write_def $out_dir/$stage.def
}

# Pins by port name and edge, as the level's pin groups give them.
proc place_ports {} {
  global pin_groups pin_layers
  foreach group $pin_groups {
    lassign $group edge patterns from to
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        lappend names [get_name $port]
      }
    }
    set_io_pin_constraint -region $edge:$from-$to -pin_names $names
  }
  place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]
}

set_thread_count $::env(THREADS)
