# clock buffers and gates after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ::clock_repair_distance { first second } {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr { abs($x1 - $x2) + abs($y1 - $y2) }]
}

# location of the load nearest the loads' centre, which is always on a legal row on the loads' side
proc ::clock_repair_anchor { instances } {
  set sum_x 0
  set sum_y 0
  foreach inst $instances {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr { $sum_x / [llength $instances] }]
  set centre_y [expr { $sum_y / [llength $instances] }]
  set best {}
  set best_distance -1
  foreach inst $instances {
    lassign [$inst getLocation] x y
    set distance [expr { abs($x - $centre_x) + abs($y - $centre_y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best [list $x $y]
      set best_distance $distance
    }
  }
  return $best
}

# gated leaves regrouped by location
# Under a gate the builder splits the flops by count, and on the extrapolator's table it hung flops 350 um
# apart on one leaf (s5: 0.38 pF, 482 ps of clock slew). We pool the loads of each branch net's leaves,
# cut them again along the widest gaps and move each leaf buffer onto its new group.
proc ::clock_regroup_split { iterms count } {
  if { $count <= 1 || [llength $iterms] <= 1 } {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $points]
  set total [llength $sorted]
  # leaves shared in proportion, 1 to 8 loads each
  set capacity [expr { max(8, ($total + $count - 1) / $count) }]
  set cut [expr { $total / 2 }]
  set first [expr { $count / 2 }]
  set best_gap -1
  for { set index 1 } { $index < $total } { incr index } {
    set leaves [expr { min($count - 1, max(1, int(round(double($count) * $index / $total)))) }]
    if { $index < $leaves || $total - $index < $count - $leaves
         || $index > $leaves * $capacity || $total - $index > ($count - $leaves) * $capacity } {
      continue
    }
    set gap [expr { [lindex $sorted $index $axis] - [lindex $sorted [expr { $index - 1 }] $axis] }]
    if { $gap > $best_gap } {
      set best_gap $gap
      set cut $index
      set first $leaves
    }
  }
  set second [expr { $count - $first }]
  set sorted [lmap point $sorted { lindex $point 2 }]
  return [concat [::clock_regroup_split [lrange $sorted 0 $cut-1] $first] \
    [::clock_regroup_split [lrange $sorted $cut end] $second]]
}

proc ::clock_regroup_is_buffer { inst } {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc ::clock_regroup_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# a leaf buffer drives no buffer and no macro
proc ::clock_regroup_leaf { inst } {
  if { ![::clock_regroup_is_buffer $inst] } {
    return 0
  }
  set net [[$inst findITerm X] getNet]
  if { $net eq "NULL" } {
    return 0
  }
  foreach iterm [::clock_regroup_loads $net] {
    set load [$iterm getInst]
    if { [::clock_regroup_is_buffer $load] || [[$load getMaster] isBlock] } {
      return 0
    }
  }
  return 1
}

# returns the number of loads that changed leaf
proc ::clock_regroup_net { net } {
  set leaves {}
  foreach iterm [::clock_regroup_loads $net] {
    set inst [$iterm getInst]
    if { ![::clock_regroup_leaf $inst] } {
      return 0
    }
    lappend leaves $inst
  }
  if { [llength $leaves] < 2 } {
    return 0
  }
  set pool {}
  foreach leaf $leaves {
    lappend pool {*}[::clock_regroup_loads [[$leaf findITerm X] getNet]]
  }
  set changed 0
  set free $leaves
  foreach group [::clock_regroup_split $pool [llength $leaves]] {
    if { [llength $group] == 0 } {
      continue
    }
    lassign [::clock_repair_anchor [lmap iterm $group { $iterm getInst }]] x y
    set best {}
    set best_distance -1
    foreach leaf $free {
      lassign [$leaf getLocation] lx ly
      set distance [expr { abs($lx - $x) + abs($ly - $y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $leaf
        set best_distance $distance
      }
    }
    set free [lsearch -all -inline -not -exact $free $best]
    set leaf_net [[$best findITerm X] getNet]
    foreach iterm $group {
      if { [$iterm getNet] ne $leaf_net } {
        $iterm disconnect
        $iterm connect $leaf_net
        incr changed
      }
    }
    $best setLocation $x $y
    $best setPlacementStatus PLACED
  }
  return $changed
}

# clock nets below the gates, and the nets whose leaves feed gates
proc ::clock_regroup_nets { block } {
  set nets {}
  set gate_inputs {}
  foreach inst [$block getInsts] {
    if { ![string match sg13g2_*lgcp_* [[$inst getMaster] getName]] } {
      continue
    }
    set input [[$inst findITerm CLK] getNet]
    if { $input ne "NULL" } {
      set driver [$input getFirstOutput]
      if { $driver ne "NULL" && [::clock_regroup_is_buffer [$driver getInst]] } {
        set upper [[[$driver getInst] findITerm A] getNet]
        if { $upper ne "NULL" } {
          lappend gate_inputs $upper
        }
      }
    }
    set level [list [[$inst findITerm GCLK] getNet]]
    while { [llength $level] > 0 } {
      set next {}
      foreach net $level {
        if { $net eq "NULL" } {
          continue
        }
        lappend nets $net
        foreach iterm [::clock_regroup_loads $net] {
          set load [$iterm getInst]
          if { [::clock_regroup_is_buffer $load] } {
            lappend next [[$load findITerm X] getNet]
          }
        }
      }
      set level $next
    }
  }
  return [list [lsort -unique $nets] [lsort -unique $gate_inputs]]
}

lassign [::clock_regroup_nets $block] gated_nets gate_input_nets
set changed 0
set regrouped 0
foreach net $gated_nets {
  set count [::clock_regroup_net $net]
  if { $count > 0 } {
    incr changed $count
    incr regrouped
  }
}
puts "Clock repair: $regrouped gated branch nets regrouped, $changed flops moved to another leaf"

# clock buffers beside their loads
# The tree builder puts each buffer at the centre of its loads, and where that falls on a macro or a
# blockage, legalization moves it to the nearest free row, often across the macro. In s3, 204 clock nets
# had their driver over 50 um outside their loads' box, up to 590 um, and global route took one leaf of
# four flops 600 um round an SRAM (0.24 pF). Such a leaf buffer is moved onto its loads.
proc ::clock_repair_buffers { block limit } {
  set moved 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        lappend loads [$iterm getInst]
      }
    }
    if { $driver eq "NULL" || [llength $loads] < 2
         || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      continue
    }

    # leaf buffers only
    # In s4 moving mid-level buffers onto their loads took clknet_4_5_0_clk_regs from 0.03 to 0.48 pF
    # round the west column, and the sample-input registers were clocked 2 ns late.
    set leaf 1
    foreach load $loads {
      if { [string match sg13g2_buf_* [[$load getMaster] getName]] } {
        set leaf 0
      }
    }
    if { !$leaf } {
      continue
    }
    set xs [lsort -integer [lmap inst $loads { lindex [$inst getLocation] 0 }]]
    set ys [lsort -integer [lmap inst $loads { lindex [$inst getLocation] 1 }]]
    lassign [$driver getLocation] x y
    set outside_x [expr { max([lindex $xs 0] - $x, $x - [lindex $xs end], 0) }]
    set outside_y [expr { max([lindex $ys 0] - $y, $y - [lindex $ys end], 0) }]
    if { $outside_x + $outside_y > $limit } {
      $driver setLocation {*}[::clock_repair_anchor $loads]
      $driver setPlacementStatus PLACED
      incr moved
    }
  }
  return $moved
}

for { set pass 1 } { $pass <= 4 } { incr pass } {
  set moved [::clock_repair_buffers $block [expr { 50 * $dbu }]]
  puts "Clock repair: pass $pass, $moved clock buffers moved onto their loads"
  if { $moved == 0 } {
    break
  }
}

# clock gates beside their root buffers
# The tree builder leaves each clock gate where placement put it, by its enable logic, and builds the gated
# tree at the centre of its flops. In s3 three table gates (sg13g2_slgcp_1) drove their root buffer over
# 300 um, which made their flops' clock 0.35 ns late after the tree and far later once routed. The gate is
# moved onto its root buffer, so the long wire is driven by the clock tree's buf_16 instead.
set moved 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_slgcp_* [[$inst getMaster] getName]] } {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads [$iterm getInst]
    }
  }
  if { [llength $loads] != 1 } {
    continue
  }
  set root [lindex $loads 0]
  if { [::clock_repair_distance $inst $root] > 20 * $dbu } {
    lassign [$root getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "Clock repair: $moved clock gates moved to their root buffers"

# leaves above the moved gates
set changed 0
set regrouped 0
foreach net $gate_input_nets {
  set count [::clock_regroup_net $net]
  if { $count > 0 } {
    incr changed $count
    incr regrouped
  }
}
puts "Clock repair: $regrouped branch nets above the gates regrouped, $changed gates moved to another leaf"

# The resizer needs a fresh estimate after the moves, or insert_buffer stops with EST-0104.
estimate_parasitics -placement

# fanout of 8 on the gated trees' roots
# On short gated trees the builder puts no buffer at the upper branch points, so the root drives every
# leaf buffer (16 on each request queue entry, 32 on the settings registers) against the library's fanout
# limit of 8. The leaves are split by halving along the longer side until no group has more than 8, and
# each group gets a buf_16 on its loads.
proc ::clock_repair_groups { iterms } {
  if { [llength $iterms] <= 8 } {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
  set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 2 }]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [::clock_repair_groups [lrange $sorted 0 $half-1]] \
    [::clock_repair_groups [lrange $sorted $half end]]]
}

set split 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set loads {}
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if { [llength $loads] <= 8 || $driver eq "NULL"
       || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
    continue
  }
  set index 0
  foreach group [::clock_repair_groups $loads] {
    set pins {}
    foreach iterm $group {
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    lassign [::clock_repair_anchor [lmap iterm $group { $iterm getInst }]] x y
    set x [expr { double($x) / $dbu }]
    set y [expr { double($y) / $dbu }]
    set name "[$net getName]_split_$index"
    insert_buffer -buffer_cell sg13g2_buf_16 -net [sta::find_net [$net getName]] -load_pins $pins \
      -location [list $x $y] -buffer_name "${name}_buf" -net_name $name
    incr index
  }
  puts "Clock repair: [$net getName] fanout [llength $loads] split into $index groups"
  incr split
}
puts "Clock repair: $split clock nets split"

detailed_placement
