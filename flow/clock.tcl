source flow/setup.tcl
source flow/report.tcl
source flow/scan.tcl
source flow/clock_report.tcl
open_stage 3_place.odb

set block [ord::get_db_block]
set regions [floorplan_regions]

proc new_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc middle {box axis} {
  lassign $box x0 y0 x1 y1
  return [ord::dbu_to_microns [expr {$axis eq "x" ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]]
}

# core tree with one trunk net down the logic column from the north pin and a level buffer at each channel and at the band
set clock_port [$block findBTerm core_clk]
set root_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set trunk_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
lassign [dict get $regions column] column_x0 column_y0 column_x1 column_y1
set field_east [ord::dbu_to_microns $column_x0]
lassign [dict get $regions C1] field_x0
set channel_x [expr {([ord::dbu_to_microns $field_x0] + $field_east) / 2}]
# the registers of the west strip get a branch of their own there, because the tree builder fed them from the
# channel's branch over 2.5 mm of wire that came 1.1 ns late
lassign [dict get $regions strip] strip_x0 strip_y0 strip_x1
set field_west [ord::dbu_to_microns $strip_x1]
set strip_x [ord::dbu_to_microns [expr {($strip_x0 + $strip_x1) / 2}]]

set root_buffer [new_buffer clock_root sg13g2_buf_16 $trunk_x [expr {[ord::dbu_to_microns $column_y1] - 8}]]
set trunk_net [new_clock_net clock_trunk]
[$root_buffer findITerm A] connect $root_net
[$root_buffer findITerm X] connect $trunk_net

# the level at C3 also takes the north of the column, C2 its middle and C1 its south
set levels {C3 C2 C1 band}
set level_y {}
foreach level $levels {
  dict set level_y $level [middle [dict get $regions $level] y]
}
set branch_nets {}
foreach level $levels {
  set y [dict get $level_y $level]
  set level_buffer [new_buffer clock_level_$level sg13g2_buf_16 $trunk_x $y]
  set level_net [new_clock_net clock_level_$level]
  [$level_buffer findITerm A] connect $trunk_net
  [$level_buffer findITerm X] connect $level_net

  foreach side {west column strip} x [list $channel_x [expr {$trunk_x + 10}] $strip_x] {
    if {$level eq "band" && $side ne "west"} {
      continue
    }
    set branch_buffer [new_buffer clock_branch_${level}_$side sg13g2_buf_8 $x $y]
    set branch_net [new_clock_net clock_branch_${level}_$side]
    [$branch_buffer findITerm A] connect $level_net
    [$branch_buffer findITerm X] connect $branch_net
    dict set branch_nets $level $side $branch_net
  }
}

# sinks by branch, with each macro pair on its own buffer at the level net, ahead of the leaf buffers of its capture flops
proc level_of {y levels level_y} {
  set best ""
  foreach level $levels {
    if {$level ne "band" && ($best eq "" || abs($y - [dict get $level_y $level]) < abs($y - [dict get $level_y $best]))} {
      set best $level
    }
  }
  return $best
}

# the branch whose region holds a point: the band, or the level nearest in the column, the strip or the macro field
proc branch_of {x y} {
  global regions levels level_y field_east field_west
  lassign [dict get $regions band] band_x0 band_y0 band_x1 band_y1
  if {$y < [ord::dbu_to_microns $band_y1] && $x < [ord::dbu_to_microns $band_x1]} {
    return {band west}
  } elseif {$x >= $field_east} {
    return [list [level_of $y $levels $level_y] column]
  } elseif {$x < $field_west} {
    return [list [level_of $y {C3 C2 C1} $level_y] strip]
  }
  return [list [level_of $y $levels $level_y] west]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# a clock gate whose registers lie in the regions of several branches gets a copy for each further region, with the
# same enable and test enable, so that no gated tree crosses a macro row: in the closing run the capture gate of the
# crossing unit fed registers in the band and in channel C1 from one branch, and the routed detour round the macro row
# put a scan-chain head 0.59 ns after the clock's mean arrival; each gate then stands at the middle of its registers
# and hangs on the branch of their region
set gate_branches {}
set gate_copies 0
foreach iterm [$root_net getITerms] {
  set gate [$iterm getInst]
  if {![string match *gcp* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set groups {}
  foreach sink [$gated getITerms] {
    if {[$sink getInst] ne $gate} {
      lassign [inst_center [$sink getInst]] x y
      dict lappend groups [branch_of $x $y] [list $sink $x $y]
    }
  }
  set keys [lsort -command {apply {{a b} {
    upvar 1 groups groups
    expr {[llength [dict get $groups $b]] - [llength [dict get $groups $a]]}
  }}} [dict keys $groups]]
  set copy 0
  foreach key $keys {
    set members [dict get $groups $key]
    set x 0.0
    set y 0.0
    foreach member $members {
      set x [expr {$x + [lindex $member 1] / [llength $members]}]
      set y [expr {$y + [lindex $member 2] / [llength $members]}]
    }
    if {$copy == 0} {
      set target $gate
    } else {
      set target [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_region$copy"]
      foreach pin {GATE SCE} {
        [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$target findITerm CLK] connect $root_net
      set copy_net [new_clock_net "[$gated getName]_region$copy"]
      [$target findITerm GCLK] connect $copy_net
      foreach member $members {
        move_load [lindex $member 0] $copy_net
      }
      incr gate_copies
    }
    $target setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $target setPlacementStatus PLACED
    dict set gate_branches [$target getName] $key
    incr copy
  }
}
utl::info FLW 305 "$gate_copies clock gate copies for registers in the region of a further branch"

set loads [lmap iterm [$root_net getITerms] {expr {[$iterm getInst] eq $root_buffer ? [continue] : $iterm}}]
set macro_groups {}
foreach iterm $loads {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[[$inst getMaster] isBlock]} {
    set channel [level_of $y {C3 C2 C1} $level_y]
    set column [expr {$x < [ord::dbu_to_microns [lindex [dict get $regions spine] 0]] ? "west" : "east"}]
    dict lappend macro_groups ${channel}_$column $iterm
    continue
  }
  if {[dict exists $gate_branches [$inst getName]]} {
    set key [dict get $gate_branches [$inst getName]]
  } else {
    set key [branch_of $x $y]
  }
  move_load $iterm [dict get $branch_nets {*}$key]
}
# a branch that took no sink is removed again
dict for {level sides} $branch_nets {
  dict for {side net} $sides {
    if {[llength [$net getITerms]] < 2} {
      odb::dbInst_destroy [$block findInst clock_branch_${level}_$side]
      odb::dbNet_destroy $net
      dict unset branch_nets $level $side
    }
  }
}

dict for {group iterms} $macro_groups {
  set channel [lindex [split $group _] 0]
  set x 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + [ord::dbu_to_microns $pin_x] / [llength $iterms]}]
  }
  set macro_buffer [new_buffer clock_macro_$group sg13g2_buf_4 $x [dict get $level_y $channel]]
  set macro_net [new_clock_net clock_macro_$group]
  [$macro_buffer findITerm A] connect [[[$block findInst clock_level_$channel] findITerm X] getNet]
  [$macro_buffer findITerm X] connect $macro_net
  foreach iterm $iterms {
    move_load $iterm $macro_net
  }
}

# trees below the branches, the clock gates and the fabric pin, where the fabric tree stays in the band with its registers
set tree_nets {}
dict for {level sides} $branch_nets {
  dict for {side net} $sides {
    if {[llength [$net getITerms]] > 1} {
      lappend tree_nets [$net getName]
    }
  }
}
lappend tree_nets [[[$block findBTerm fab_clk] getNet] getName]
foreach inst [$block getInsts] {
  if {[string match *gcp* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
global_connect
detailed_placement

clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none -balance_levels
repair_clock_nets
detailed_placement
global_connect
write_db $results/4_0_tree.odb

# the tree builder leaves up to 32 loads on the roots of its register trees, over the kit's fanout limit of 8,
# so such loads are split by place into groups of 8, each behind a buffer of its own
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set added 0
  set again 1
  while {$again} {
    set again 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [driver_iterm $net]
      set loads [lmap iterm [$net getITerms] {expr {$iterm eq $driver ? [continue] : $iterm}}]
      if {$driver eq "NULL" && [llength [$net getBTerms]] == 0 || [llength $loads] <= $limit} {
        continue
      }
      set keyed [lmap iterm $loads {
        lassign [$iterm getAvgXY] found x y
        list $iterm $x $y
      }]
      set keyed [lsort -integer -index 1 $keyed]
      set groups [expr {int(ceil([llength $keyed] / double($limit)))}]
      set size [expr {int(ceil([llength $keyed] / double($groups)))}]
      for {set first 0} {$first < [llength $keyed]} {incr first $size} {
        set group [lrange $keyed $first [expr {$first + $size - 1}]]
        set x 0
        set y 0
        foreach item $group {
          set x [expr {$x + [lindex $item 1] / [llength $group]}]
          set y [expr {$y + [lindex $item 2] / [llength $group]}]
        }
        set name clock_split_[incr added]
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set split_net [odb::dbNet_create $block ${name}_out]
        $split_net setSigType CLOCK
        [$buffer findITerm X] connect $split_net
        foreach item $group {
          set iterm [lindex $item 0]
          $iterm disconnect
          $iterm connect $split_net
        }
        [$buffer findITerm A] connect $net
      }
      set again 1
    }
  }
  utl::info FLW 303 "$added buffers split clock nets over $limit loads"
}
split_clock_fanout $cts_cluster_size

# the tree builder leaves small gated trees unclustered, with leaves up to 800 um across that break the clock slew
# limit, so such leaves get a buffer for each group of sinks within the cluster diameter, ahead of the balance
proc cluster_wide_leaves {diameter} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set limit [ord::microns_to_dbu $diameter]
  set leaves 0
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || [string match clock_macro_* [[$driver getInst] getName]]} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver && ![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {![llength $sinks]} {
      continue
    }
    # the driver counts too, since a leaf buffer that legalization moved away from its sinks drives a long leaf
    lassign [$driver getAvgXY] found driver_x driver_y
    set xs [lsort -integer [concat [lmap sink $sinks {lindex $sink 1}] $driver_x]]
    set ys [lsort -integer [concat [lmap sink $sinks {lindex $sink 2}] $driver_y]]
    if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] <= 2 * $limit} {
      continue
    }
    incr leaves
    set sinks [lsort -integer -index 1 $sinks]
    while {[llength $sinks]} {
      lassign [lindex $sinks 0] first first_x first_y
      set group {}
      set rest {}
      foreach sink $sinks {
        lassign $sink iterm x y
        if {abs($x - $first_x) + abs($y - $first_y) <= $limit} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set sinks $rest
      set x 0
      set y 0
      foreach sink $group {
        set x [expr {$x + [lindex $sink 1] / [llength $group]}]
        set y [expr {$y + [lindex $sink 2] / [llength $group]}]
      }
      set name clock_cluster_[incr added]
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set cluster_net [odb::dbNet_create $block ${name}_out]
      $cluster_net setSigType CLOCK
      [$buffer findITerm X] connect $cluster_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $cluster_net
      }
      [$buffer findITerm A] connect $net
    }
  }
  utl::info FLW 304 "$leaves wide clock leaves split into $added clusters"
}
cluster_wide_leaves $cts_cluster_diameter
detailed_placement


# latency balance by delay buffers, in rounds because a delay stage is only estimated, first inside each branch and
# then between branches; the macros keep a lead of 0.3 ns, which the read paths take as margin
proc delay_ahead {inst count {pin A}} {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  for {set k 0} {$k < $count} {incr k} {
    set name clock_delay_[incr ::delay_count]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set input [$inst findITerm $pin]
    set upstream [$input getNet]
    set net [new_clock_net $name]
    $input disconnect
    $input connect $net
    [$delay findITerm A] connect $upstream
    [$delay findITerm X] connect $net
  }
}

proc sink_arrivals {} {
  set arrivals {}
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK]] {
    set late [get_property $pin arrival_max_rise]
    if {$late ne "" && [sta::sta_to_db_pin $pin] ne "NULL"} {
      dict set arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] $late
    }
  }
  return $arrivals
}

proc mean {values} {
  return [lindex [statistics $values] 1]
}

# a clock buffer's sink arrivals, and whether no clock gate lies below it; the topmost gate-free buffers are collected
proc clock_subtree {inst arrivals} {
  set values {}
  set gated {}
  set free_tops {}
  # the tree builder's dummy loads have no output net
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    return [list {} {} {}]
  }
  foreach load [$net getITerms] {
    set child [$load getInst]
    set master [[$child getMaster] getName]
    if {$child eq $inst} {
      continue
    }
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      lassign [clock_subtree $child $arrivals] child_values child_gated child_tops
      if {![llength $child_values]} {
        continue
      }
      if {[llength $child_gated]} {
        lappend gated {*}$child_gated
        lappend free_tops {*}$child_tops
      } else {
        lappend free_tops [list $child [mean $child_values]]
      }
      lappend values {*}$child_values
    } elseif {[string match *gcp* $master]} {
      set gated_tree [lindex [clock_subtree_gate $child $arrivals] 0]
      if {[llength $gated_tree]} {
        lappend ::gate_means [list $child [mean $gated_tree]]
      }
      lappend gated {*}$gated_tree
      lappend values {*}$gated_tree
    } elseif {[dict exists $arrivals [$child getName]]} {
      lappend values [dict get $arrivals [$child getName]]
    }
  }
  if {![llength $gated]} {
    return [list $values {} {}]
  }
  return [list $values $gated $free_tops]
}

proc clock_subtree_gate {gate arrivals} {
  set values {}
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return [list {}]
  }
  foreach load [$net getITerms] {
    set child [$load getInst]
    if {$child eq $gate} {
      continue
    }
    if {[regexp {^sg13g2_(buf|inv)_} [[$child getMaster] getName]]} {
      lappend values {*}[lindex [clock_subtree $child $arrivals] 0]
    } elseif {[dict exists $arrivals [$child getName]]} {
      lappend values [dict get $arrivals [$child getName]]
    }
  }
  return [list $values]
}

set ::clock_tree_built 1
read_sdc $flow_sdc
set ::stage_delay 0.10
set macro_lead 0.30
set ::delay_count 0
# in block order: the delay buffers take their names and their turn in legalization from the order of the branches,
# which a sort of the object handles (memory addresses) made differ between environments
set branches [lmap inst [$block getInsts] {expr {[string match clock_branch_* [$inst getName]] ? $inst : [continue]}}]
set macro_buffers [lmap inst [$block getInsts] {expr {[string match clock_macro_* [$inst getName]] ? $inst : [continue]}}]
proc delay_count {deficit share} {
  return [expr {int($share * $deficit / $::stage_delay)}]
}

# inside each branch, the gate-free subtrees and the clock gates up to the branch's latest group
set local_targets {}
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set arrivals [sink_arrivals]
  set share [expr {$round ? 0.7 : 0.4}]
  set added 0
  foreach branch $branches {
    set ::gate_means {}
    lassign [clock_subtree $branch $arrivals] values gated free_tops
    set groups [concat $free_tops [lmap gate $::gate_means {list {*}$gate CLK}]]
    if {![llength $gated] || [llength $groups] < 2} {
      continue
    }
    if {$round == 0} {
      dict set local_targets $branch [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 1}]]
    }
    foreach group $groups {
      lassign $group inst group_mean pin
      set count [delay_count [expr {[dict get $local_targets $branch] - $group_mean}] $share]
      if {$count >= 1} {
        delay_ahead $inst $count {*}$pin
        incr added $count
      }
    }
  }
  utl::info FLW 301 [format "balance inside branches, round %d: %d delay buffers" $round $added]
  if {!$added} {
    break
  }
  detailed_placement
}

# every branch up to the latest, then the macros up to their lead
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set arrivals [sink_arrivals]
  set share [expr {$round ? 0.7 : 0.4}]
  set added 0
  set means {}
  foreach branch $branches {
    dict set means $branch [mean [lindex [clock_subtree $branch $arrivals] 0]]
  }
  if {$round == 0} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  dict for {branch branch_mean} $means {
    set count [delay_count [expr {$target - $branch_mean}] $share]
    if {$count >= 1} {
      delay_ahead $branch $count
      incr added $count
    }
  }
  foreach macro_buffer $macro_buffers {
    set values [lindex [clock_subtree $macro_buffer $arrivals] 0]
    set count [delay_count [expr {$target - $macro_lead - [tcl::mathfunc::max {*}$values]}] $share]
    if {$count >= 1} {
      delay_ahead $macro_buffer $count
      incr added $count
    }
  }
  utl::info FLW 302 [format "balance of branches, round %d: target %.3f ns, %d delay buffers" $round $target $added]
  if {!$added} {
    break
  }
  detailed_placement
}
detailed_placement
global_connect
rename_nets_apart
save_stage 4_1_cts.odb

estimate_parasitics -placement
report_clock_tree $reports/clock_tree.txt
report_clock_branches $reports/clock_branches.txt clock_*
report_macro_clocks $reports/clock_macros.txt

