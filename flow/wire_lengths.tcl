source flow/setup.tcl
read_db $::env(LENGTHS_DB)
set block [ord::get_db_block]

# routed length on each layer and vias by cut layer, for every routed signal net
proc wire_figures {wire} {
  set lengths {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set layer ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {[llength $previous] == 2} {
        set length [expr {(abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])) / 1000.0}]
        dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
      }
      set previous [lrange $point 0 1]
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set top [[$via getTopLayer] getName]
      set bottom [[$via getBottomLayer] getName]
      dict incr lengths via_$bottom
      set layer [expr {$layer eq $top ? $bottom : $top}]
    }
  }
  return $lengths
}

set handle [open $::env(LENGTHS_OUTPUT) w]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set name ${name}_net
  }
  puts $handle "$name [$net getSigType] [llength [$net getITerms]] [wire_figures $wire]"
}
close $handle
