source flow/setup.tcl
source flow/report.tcl
read_db $::env(PICTURE_DB)

# outline, regions, keep-out, macros, cells by unit and pins
set handle [open $::env(PICTURE_SHAPES) w]
set block [ord::get_db_block]
set die [$block getDieArea]
puts $handle "die - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
dict for {name box} [floorplan_regions] {
  puts $handle "region $name $box"
}
set keepout [keepout_box]
if {[llength $keepout]} {
  puts $handle "keepout - $keepout"
}
# fillers and decaps would cover the gaps between units, so they are left out
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]] || [string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  set label [expr {$kind eq "macro" ? [$inst getOrient] : [unit_of [$inst getName]]}]
  puts $handle "$kind $label [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    set box [$bterm getBBox]
    puts $handle "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $handle
