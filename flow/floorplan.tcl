source flow/setup.tcl
source flow/report.tcl
source flow/scan.tcl

# netlist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_verilog $results/1_synth.v
link_design $design
stage_parasitics
read_sdc $flow_sdc

# synthesis leftovers
remove_buffers
report_units $reports/units_synth.txt "synthesized, without buffers"

# scan flops
replace_scan_flops
set unit_area [report_units $reports/units_scan.txt "scan flops, start of placement"]

# outline, fixed at RTL freeze, where 3:2 and 54% starting utilization gave a height of 1563.13 um
set margin_x 17.76
set margin_y 18.90
set row_height 3.78
set site_width 0.48
set sram_master [[ord::get_db] findMaster $sram]
set macro_width [ord::dbu_to_microns [$sram_master getWidth]]
set macro_height [ord::dbu_to_microns [$sram_master getHeight]]
set die_height 1563.13
set die_width [expr {1.5 * $die_height}]
set keepout_side [expr {$die_height / 5}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $clock_layers

# macro field
# the strip and spine carry the upright nets between the channels and the band on Metal2 and Metal4
# at 45 um the spine overflowed, and the global router sent nets between C1 and C2 round the whole field (1.5 pF)
set strip_width 30.24
set spine_width 90.24
set field_width [expr {$strip_width + 2 * $macro_width + $spine_width}]

# a channel holds two 40 um pin halos, or its cells at 60% if they need more
set channel_cells [list C1 [expr {[dict get $unit_area u_chip_buffer] / 2}] C2 [expr {[dict get $unit_area u_chip_buffer] / 2}] C3 [dict get $unit_area u_sym_buffer]]
set channel_height {}
dict for {channel area} $channel_cells {
  set height [expr {max(80.0, $area / (0.6 * $field_width))}]
  dict set channel_height $channel [expr {ceil($height / $row_height) * $row_height}]
}

# every channel is a whole number of rows, because two macros back to back with their gap make whole rows and the band takes the odd part below row 6
set pair_rows [expr {int(ceil(2 * $macro_height / $row_height))}]
set back_gap [expr {$pair_rows * $row_height - 2 * $macro_height}]
set field_height [expr {6 * $macro_height + 2 * $back_gap + [dict get $channel_height C1] + [dict get $channel_height C2] + [dict get $channel_height C3]}]
set core [[ord::get_db_block] getCoreArea]
set core_height [ord::dbu_to_microns [expr {[$core yMax] - [$core yMin]}]]
set band_offset [expr {$row_height - fmod($macro_height, $row_height)}]
set band_height [expr {floor(($core_height - $field_height - $band_offset) / $row_height) * $row_height + $band_offset}]

set west_x [expr {$margin_x + $strip_width}]
set east_x [expr {ceil(($west_x + $macro_width + $spine_width - $margin_x) / $site_width) * $site_width + $margin_x}]
set row_y {}
set y [expr {$margin_y + $band_height}]
dict set row_y 6 $y
set y [expr {$y + $macro_height + [dict get $channel_height C1]}]
dict set row_y 5 $y
set y [expr {$y + $macro_height + $back_gap}]
dict set row_y 4 $y
set y [expr {$y + $macro_height + [dict get $channel_height C2]}]
dict set row_y 3 $y
set y [expr {$y + $macro_height + $back_gap}]
dict set row_y 2 $y
set y [expr {$y + $macro_height + [dict get $channel_height C3]}]
dict set row_y 1 $y

# macros by bank, counting rows from the north, with pins down in R0 and up in MX
# the chip-buffer banks whose words the synthesized read select combines share a channel and face their first partner, so each channel sends one 64-bit word east and only the last select stage joins the channels
set placements {
  u_sym_buffer  0 2 west MX
  u_sym_buffer  1 1 west R0
  u_sym_buffer  2 2 east MX
  u_sym_buffer  3 1 east R0
}
set chip_layout [chip_bank_layout]
foreach channel {C2 C1} rows {{4 3} {6 5}} {
  foreach pair [dict get $chip_layout $channel] column {west east} {
    foreach bank $pair row $rows orientation {MX R0} {
      lappend placements u_chip_buffer $bank $row $column $orientation
    }
  }
}
foreach {unit bank row column orientation} $placements {
  set matches {}
  foreach inst [macros] {
    if {[regexp "^${unit}/\\\\?bank\\\\?\\\[${bank}\\\\?\\\]\\.u_sram\\.u_macro\$" [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    utl::error FLW 301 "$unit bank $bank: [llength $matches] macros match"
  }
  set x [expr {$column eq "west" ? $west_x : $east_x}]
  place_macro -macro_name [[lindex $matches 0] getName] -location [list $x [dict get $row_y $row]] -orientation $orientation
}
foreach inst [macros] {
  $inst setPlacementStatus FIRM
}

# pll keep-out
set keepout [list [expr {$die_width - $keepout_side}] [expr {$die_height - $keepout_side}] $die_width $die_height]
create_blockage -region $keepout
set block [ord::get_db_block]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}[lmap value $keepout {ord::microns_to_dbu $value}]
  }
}

# rows, with one row of halo above and below the macros to keep their pins reachable, end at the keep-out
# the rows keep one row clear below it too, since the rail on its edge can reach no strap
# beside a macro the halo is 3.84 um, since the wells of the cells must stay 3.2 um from its buried layer (NBL.c)
set side_halo 3.84
cut_rows -halo_width_x $side_halo -halo_width_y $row_height
set keepout_dbu [lmap value [list [lindex $keepout 0] [expr {[lindex $keepout 1] - $row_height}] {*}[lrange $keepout 2 3]] {ord::microns_to_dbu $value}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout_dbu] <= 0} {
    continue
  }
  lassign [$row getOrigin] origin_x origin_y
  set site [$row getSite]
  set sites [expr {([lindex $keepout_dbu 0] - $origin_x) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
  }
}

# pins
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
proc span {side from to} {
  return [format "%s:%.2f-%.2f" $side $from $to]
}

set c1_bottom [expr {[dict get $row_y 6] + $macro_height}]
set c2_top [dict get $row_y 3]
set c3_bottom [expr {[dict get $row_y 2] + $macro_height}]
set c3_top [dict get $row_y 1]
set field_right [expr {$east_x + $macro_width}]

set_io_pin_constraint -region [span left $c1_bottom $c2_top] -group -order \
  -pin_names [concat rx_valid rx_slot_start rx_frame_start [bus rx_data 32]]
set_io_pin_constraint -region [span left $c3_bottom $c3_top] -group -order \
  -pin_names [concat sym_valid sym_ready [bus sym_data 32]]
set_io_pin_constraint -region [span right [expr {$margin_y + $band_height}] [expr {$margin_y + $band_height + 240}]] -group -order \
  -pin_names [concat clean_valid clean_ready clean_slot_start [bus clean_data 32]]
set_io_pin_constraint -region [span bottom $margin_x [expr {0.25 * $die_width}]] -group -order \
  -pin_names [concat core_rst_n test_mode scan_en [bus scan_in 8] [bus scan_out 8]]
set_io_pin_constraint -region [span bottom [expr {0.25 * $die_width}] [expr {$field_right - 300}]] -group -order \
  -pin_names [concat fab_clk fab_rst_n ahb_hsel ahb_hwrite ahb_hready ahb_hreadyout ahb_hresp \
    [bus ahb_htrans 2] [bus ahb_hsize 3] [bus ahb_haddr 12] [bus ahb_hwdata 32] [bus ahb_hrdata 32]]
set_io_pin_constraint -region [span bottom [expr {$field_right - 300}] $field_right] -group -order \
  -pin_names [concat tap_valid [bus tap_data 32]]

# core_clk enters from the north just west of the keep-out, at the head of the trunk down the logic column
set clock_x [expr {floor(($die_width - $keepout_side - 20) / $site_width) * $site_width}]
place_pin -pin_name core_clk -layer Metal2 -location [list $clock_x $die_height] -pin_size {0.2 0.6} -force_to_die_boundary
place_pins -hor_layers Metal3 -ver_layers Metal2 \
  -exclude [span top [expr {$die_width - $keepout_side}] $die_width] \
  -exclude [span right [expr {$die_height - $keepout_side}] $die_height]

# power grid
source flow/grid.tcl

utl::info FLW 302 [format "die %.2f x %.2f um, keep-out %.2f um, band %.2f um, channels %.2f %.2f %.2f um, column %.2f um, starting utilization %.1f%%" \
  $die_width $die_height $keepout_side $band_height {*}[dict values $channel_height] [expr {$die_width - $margin_x - $field_right}] \
  [starting_utilization]]

save_stage 2_floorplan.odb
