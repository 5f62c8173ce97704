# The partition's ports, and its nets that reach them by port name: their connections,
# capacitances and resistances, with the SPEF's name map resolved.
proc read_port_nets {path} {
  set names {}
  set ports {}
  set nets {}
  set section ""
  set port ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\*(NAME_MAP|PORTS|D_NET|CONN|CAP|RES|END)\M} $line -> keyword]} {
      set section $keyword
      if {$keyword eq "D_NET"} {
        regexp {^\*D_NET\s+(\S+)} $line -> net
        set port ""
        set lines {CONN {} CAP {} RES {}}
      } elseif {$keyword eq "END" && $port ne ""} {
        dict set nets $port [dict create net $net lines $lines]
      }
      continue
    }
    switch $section {
      NAME_MAP {
        if {[regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
          dict set names $index $name
        }
      }
      PORTS {
        if {[regexp {^(\S+)\s+[IOB]\M} $line -> name]} {
          if {[dict exists $names $name]} {
            set name [dict get $names $name]
          }
          dict set ports $name 1
        }
      }
      CONN {
        if {[regexp {^\*P\s+(\S+)} $line -> port]} {
          if {[dict exists $names $port]} {
            set port [dict get $names $port]
          }
          continue
        }
        if {[regexp {^\*I\s} $line]} {
          dict lappend lines CONN $line
        }
      }
      CAP - RES {
        if {[regexp {\S} $line]} {
          dict lappend lines $section $line
        }
      }
    }
  }
  close $file
  return [list $names $ports $nets]
}

# The top's nets that reach a partition pin, each with its pins in the order of its connections
proc read_partition_pins {top_path parts} {
  set instances {}
  set pins {}
  set section ""
  set file [open $top_path]
  while {[gets $file line] >= 0} {
    if {[string index $line 0] ne "*"} {
      continue
    }
    if {[regexp {^\*(NAME_MAP|PORTS|D_NET|CONN|CAP|RES|END)\M} $line -> keyword]} {
      set section $keyword
      if {$keyword eq "D_NET"} {
        regexp {^\*D_NET\s+(\S+)} $line -> net
      }
      continue
    }
    if {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)$} $line -> index name] && $name in $parts} {
      dict set instances $index $name
    }
    if {$section eq "CONN" && [regexp {^\*I\s+(\*\d+):(\S+)\s} $line -> index port]
        && [dict exists $instances $index]} {
      dict lappend pins $net [list $index:$port [dict get $instances $index] $port]
    }
  }
  close $file
  return [list $instances $pins]
}

# The fields of a SPEF line that name nodes: the node of a connection, both ends of a
# capacitance or resistance, and the node of a ground capacitance.
proc node_fields {section fields} {
  if {$section eq "CONN"} {
    return {1}
  }
  return [lrange {1 2} 0 [expr {[llength $fields] - 3}]]
}

# A copy of the top's SPEF in which every net that reaches a partition pin also holds that
# partition's wires behind the pin, with the pin as an inner node. Every coupling capacitance that
# names a node of such a net, on either side of the pin and in any net of either level, is
# renamed to that node's name in the joined net, so that the timer finds both ends. Returns the
# number of pins joined and of coupling ends renamed.
proc stitch_spef {top_path part_path parts out_path} {
  if {[spef_units $top_path] ne [spef_units $part_path]} {
    error "$top_path and $part_path give their values in different units"
  }
  lassign [read_port_nets $part_path] part_names part_ports port_nets
  lassign [read_partition_pins $top_path $parts] instances partition_pins
  set port_of_net {}
  dict for {port inner} $port_nets {
    dict set port_of_net [dict get $inner net] $port
  }

  # NODE NAMES IN THE JOINED NETS
  # Each joined net numbers its partition pins from 100001, then the inner nodes of the
  # partition's net behind each pin. Both are kept by copy: the pin by its port name, the inner
  # node by the partition's own name for it.
  set joined_names {}
  set inner_names {}
  dict for {net pins} $partition_pins {
    set node 100000
    foreach pin $pins {
      lassign $pin node_name part port
      dict set joined_names $node_name $net:[incr node]
      dict set inner_names $part $port $net:$node
    }
    foreach pin $pins {
      lassign $pin node_name part port
      if {![dict exists $port_nets $port]} {
        error "the partition's SPEF has no net at its port $port"
      }
      set inner [dict get $port_nets $port]
      set inner_net [dict get $inner net]
      foreach section {CONN CAP RES} {
        foreach held_line [dict get $inner lines $section] {
          set fields [regexp -all -inline {\S+} $held_line]
          foreach field [node_fields $section $fields] {
            set token [lindex $fields $field]
            if {[regexp {^(\*\d+):\d+$} $token -> index] && $index eq $inner_net
                && ![dict exists $inner_names $part $token]} {
              dict set inner_names $part $token $net:[incr node]
            }
          }
        }
      }
    }
  }

  set source [open $top_path]
  set target [open $out_path w]
  set section ""
  set joined 0
  set coupling 0
  set held {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\*(NAME_MAP|PORTS|D_NET|CONN|CAP|RES|END)\M} $line -> keyword]} {
      set section $keyword
    }
    if {$section ni {D_NET CONN CAP RES END}} {
      puts $target $line
      continue
    }
    lappend held $line
    if {$section ne "END"} {
      continue
    }

    # One net of the top, with the partition pins that it reaches
    regexp {^\*D_NET\s+(\S+)\s+(\S+)} [lindex $held 0] -> net total
    set pins {}
    set own {}
    if {[dict exists $partition_pins $net]} {
      set pins [dict get $partition_pins $net]
      set own [lmap pin $pins {lindex $pin 0}]
    }
    set conn {}
    set caps {}
    set resistors {}
    set section_now ""
    foreach held_line [lrange $held 1 end] {
      if {[regexp {^\*(CONN|CAP|RES|END)} $held_line -> keyword]} {
        set section_now $keyword
        continue
      }
      set fields [regexp -all -inline {\S+} $held_line]
      switch $section_now {
        CONN {
          if {[regexp {^\*I\s+(\S+)\s} $held_line -> node_name] && [dict exists $joined_names $node_name]} {
            continue
          }
          lappend conn $held_line
        }
        CAP - RES {
          foreach field [node_fields $section_now $fields] {
            set token [lindex $fields $field]
            if {[dict exists $joined_names $token]} {
              lset fields $field [dict get $joined_names $token]
              if {$token ni $own} {
                incr coupling
              }
            } elseif {[regexp {^(\*\d+):} $token -> index] && [dict exists $instances $index]} {
              error "net $net of $top_path names $token, a partition pin that no net connects"
            }
          }
          if {$section_now eq "CAP"} {
            lappend caps [lrange $fields 1 end]
          } else {
            lappend resistors [lrange $fields 1 end]
          }
        }
      }
    }

    # The partition's side of each pin
    foreach pin $pins {
      lassign $pin node_name part port
      set inner [dict get $port_nets $port]
      foreach section_now {CONN CAP RES} {
        foreach held_line [dict get $inner lines $section_now] {
          set fields [regexp -all -inline {\S+} $held_line]
          foreach field [node_fields $section_now $fields] {
            lassign [partition_node $part $port [lindex $fields $field] $part_names $part_ports \
              $port_of_net $inner_names] name renamed
            lset fields $field $name
            if {$renamed} {
              incr coupling
            }
          }
          switch $section_now {
            CONN {
              lappend conn [join $fields " "]
            }
            CAP {
              lappend caps [lrange $fields 1 end]
              set total [expr {$total + [lindex $fields end]}]
            }
            RES {
              lappend resistors [lrange $fields 1 end]
            }
          }
        }
      }
      incr joined
    }

    if {[llength $pins]} {
      set total [format %.6g $total]
    }
    puts $target "*D_NET $net $total"
    puts $target "*CONN"
    puts $target [join $conn "\n"]
    puts $target "*CAP"
    set count 0
    foreach fields $caps {
      puts $target "[incr count] [join $fields { }]"
    }
    puts $target "*RES"
    set count 0
    foreach fields $resistors {
      puts $target "[incr count] [join $fields { }]"
    }
    puts $target "*END"
    set held {}
    set section ""
  }
  close $source
  close $target
  return [dict create pins $joined coupling $coupling]
}

# The name in the joined SPEF of a node that a partition copy's port net names, and whether it
# was renamed from the partition's own name for it. The partition names its pins and the nodes
# of its nets by name map index, and its ports bare.
proc partition_node {part port token part_names part_ports port_of_net inner_names} {
  if {$token eq $port} {
    return [list [dict get $inner_names $part $port] 0]
  }
  if {[regexp {^(\*\d+)(?::(\S+))?$} $token -> index suffix]} {
    if {![dict exists $part_names $index]} {
      error "the partition's SPEF names no instance or net $index"
    }
    if {[dict exists $inner_names $part $token]} {
      set renamed [expr {[dict get $port_of_net $index] ne $port}]
      return [list [dict get $inner_names $part $token] $renamed]
    }
    if {$suffix ne ""} {
      if {[dict exists $port_of_net $index]} {
        error "the partition's SPEF names $token, which its net [dict get $part_names $index] does not hold"
      }
      return [list $part/[dict get $part_names $index]:$suffix 0]
    }
    set token [dict get $part_names $index]
  }
  if {$token eq $port} {
    return [list [dict get $inner_names $part $port] 0]
  }
  if {![dict exists $part_ports $token]} {
    error "the partition's SPEF names $token, which is neither a port nor a node of a net"
  }
  if {![dict exists $inner_names $part $token]} {
    error "$part $token is on no net of the top's SPEF"
  }
  return [list [dict get $inner_names $part $token] 1]
}

# The time, capacitance and resistance units of a SPEF file, from its header
proc spef_units {path} {
  set units {}
  set file [open $path]
  while {[gets $file line] >= 0 && ![string match "*NAME_MAP*" $line]} {
    if {[regexp {^\*(T_UNIT|C_UNIT|R_UNIT)\s+(.*\S)} $line -> key value]} {
      lappend units $key $value
    }
  }
  close $file
  return $units
}

# Reads a SPEF file and returns the reader's warnings. A node that the timer cannot find is
# only a warning, and the capacitance at it is dropped, so every caller fails on any.
proc read_spef_warnings {args} {
  sta::redirect_string_begin
  set status [catch {read_spef {*}$args} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return [regexp -all -inline -line {^Warning.*$} $text]
}
