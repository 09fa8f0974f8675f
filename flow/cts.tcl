# ============================================================================
# cts.tcl  Clock gates, clock tree and post-tree repair
# ============================================================================

set flow_stage cts
source flow/setup.tcl
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
file mkdir $::env(REPORT_DIR)

# Clocks as ideal, to build the tree. The SDC also loads the helper that
# measures clock arrival as the port budgets count it.
read_sdc $::env(SDC_FILE)
if {[info commands ::clock_arrival::at_vertex] eq ""} {
  error "the SDC did not load the clock arrival helper"
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Gates of the whole queue sit by the core_clk pin, so that a closed gate
# stops its trunk. Partition, port and SRAM gates sit at their loads.
proc gate_kind {name} {
  switch -glob -- $name {
    *_sram.u_read_gate.*      { return sram }
    *_sram.u_write_gate.*     { return sram }
    *g_partition*             { return load }
    *g_load_port*             { return load }
    *u_snoop_gate*            { return load }
    *u_alloc_gate*            { return load }
    default                   { return root }
  }
}

proc load_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found at_x at_y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set at_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set at_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    incr x $at_x
    incr y $at_y
    incr count
  }
  if {$count == 0} {
    error "[$inst getName] drives no clock pin"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_box   [$clock_pin getBBox]
set pin_x     [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core      [$block getCoreArea]

# Root gates stand in a row two cell rows below the top of the core
set root_y    [expr {[$core yMax] - 2 * round(0.27 * $micron)}]
set root_step [expr {round(1.5 * $micron)}]

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

set roots {}
foreach inst $gates {
  if {[gate_kind [$inst getName]] eq "root"} {
    lappend roots $inst
  }
}
set root_x [expr {$pin_x - ([llength $roots] - 1) * $root_step / 2}]

set moves {}
foreach inst $gates {
  set kind [gate_kind [$inst getName]]
  if {$kind eq "root"} {
    set x $root_x
    set y $root_y
    incr root_x $root_step
  } else {
    lassign [load_centre $inst] x y
  }
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] $y
  $inst setPlacementStatus PLACED
  lappend moves [format "%-70s %-5s %8.2f %8.2f" [$inst getName] $kind \
                   [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}
detailed_placement

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------
# Every SRAM clock pin has a gate of its own, so the tree builder sees no
# macro beside registers and balances each SRAM gate with the other gates.
# The pins therefore stay on the tree. Taken off before the tree and hung
# on the register tree after it, their mean arrival came out 30 to 70 ps
# after the registers' mean at ss.
#
# ICGx1 reaches the macro's 25 fF clock pin with about 380 ps of slew, over
# the 320 ps limit, and the tree builder leaves a net with one sink alone.
# Each SRAM gate therefore drives its macro through a BUFx8 beside it,
# placed before the tree so that the tree balances gate and buffer. With a
# BUFx4 there, the read clocks reached the macros at 55 to 60 ps of slew at
# SS after routing (run 7), against 60 ps at TT.
set db [ord::get_db]
set sram_clock_pins {}
foreach gate $gates {
  if {[gate_kind [$gate getName]] ne "sram"} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set macro_pin ""
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      set macro_pin $iterm
    }
  }
  if {$macro_pin eq "" || ![[[$macro_pin getInst] getMaster] isBlock]} {
    error "[$gate getName] drives no SRAM clock pin"
  }

  set name   [string map {.u_icg ""} [$gate getName]]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] ${name}_clkbuf]
  set net    [odb::dbNet_create $block ${name}_macro_clk]
  $net setSigType CLOCK
  $macro_pin disconnect
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $net
  $macro_pin connect $net
  $buffer setLocation [[$gate getBBox] xMin] [[$gate getBBox] yMin]
  $buffer setPlacementStatus PLACED
  lappend sram_clock_pins [sta::find_pin "[[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]"]
}
if {[llength $sram_clock_pins] != 24} {
  error "expected 24 SRAM clock pins, found [llength $sram_clock_pins]"
}
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Clock regions
# ----------------------------------------------------------------------------
# The trunk below hangs every gate on the nearest of six branch points
# spread over the core. The same six points cut the core into regions for
# the sparse groups of clock sinks.
set branch_points {0.17 0.75 0.5 0.75 0.83 0.75 0.17 0.25 0.5 0.25 0.83 0.25}
set region_points {}
foreach {fx fy} $branch_points {
  lappend region_points [list [expr {round([$core xMin] + $fx * ([$core xMax] - [$core xMin]))}] \
                              [expr {round([$core yMin] + $fy * ([$core yMax] - [$core yMin]))}]]
}

proc nearest_region {x y} {
  global region_points
  set best 0
  set best_distance ""
  set index 0
  foreach point $region_points {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Moves the given clock pins, by region, onto nets of their own, each
# driven by a BUFx12 at the centre of its pins and fed from source_net.
# Returns the new nets.
proc split_by_region {iterms source_net prefix} {
  global block db
  set by_region {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend by_region [nearest_region $x $y] [list $x $y $iterm]
  }
  set nets {}
  foreach region [lsort -integer [dict keys $by_region]] {
    set members [dict get $by_region $region]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] ${prefix}_buf_$region]
    set net    [odb::dbNet_create $block ${prefix}_$region]
    $net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    lappend nets $net
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Ungated registers
# ----------------------------------------------------------------------------
# The registers of core_clk without a gate sit all over the core (110 in
# run 18). Under one buffer, the tree builder gave them one tree whose
# level-one net ran 196 um to 25 leaf buffers, and the far leaves came 41
# ps after the near ones at SS: the retire response registers on the north
# edge reached 37.2 ps after the mean over all registers, over the 30 ps
# port budget. They are therefore split by region, each region under a
# buffer of its own (clk_free_buf_N) that hangs on the trunk like a gate,
# and the tree builder builds a small tree below each.
set port_net  [[$block findBTerm core_clk] getNet]
set free_pins {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend free_pins $iterm
  }
}
set free_nets [split_by_region $free_pins $port_net clk_free]
puts "cts: [llength $free_pins] ungated core_clk sinks on [llength $free_nets] regional nets"

# ----------------------------------------------------------------------------
# Sparse gated groups
# ----------------------------------------------------------------------------
# A gate with under 200 registers spread over a box of more than 150 um
# half-perimeter got the same long level-one net (the squash tag gate: 153
# registers over 167 by 29 um, its registers 42 ps apart after routing).
# Its registers are split by region in the same way, below a BUFx12 beside
# the gate (clk_region_root_*), and each regional buffer (clk_region_*)
# forms a latency group of its own, so that the balance pads the near
# regions to the far ones.
set sparse_limit_sinks 200
set sparse_limit_span  [expr {150 * $micron}]
set region_nets {}
set sparse_gates {}
foreach gate $gates {
  if {[gate_kind [$gate getName]] eq "sram"} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  set xs {}
  set ys {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] >= $sparse_limit_sinks || $span <= $sparse_limit_span} {
    continue
  }
  set base   [string map {.u_icg "" . _ [ "" ] ""} [$gate getName]]
  set root   [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] clk_region_root_$base]
  set root_net [odb::dbNet_create $block clk_region_root_net_$base]
  $root_net setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
  }
  [$root findITerm A] connect $gated_net
  [$root findITerm Y] connect $root_net
  $root setLocation [[$gate getBBox] xMin] [[$gate getBBox] yMin]
  $root setPlacementStatus PLACED
  foreach iterm $sinks {
    $iterm connect $root_net
  }
  set nets [split_by_region $sinks $root_net clk_region_$base]
  lappend region_nets {*}$nets
  lappend sparse_gates [$gate getName]
  puts [format "cts: sparse gate %s, %d registers over %.0f um, %d regions" [$gate getName] \
          [llength $sinks] [expr {double($span) / $micron}] [llength $nets]]
}
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Trees below the gates
# ----------------------------------------------------------------------------
# LVT buffers as the flops. The trees get no non-default rule, because
# repair after the tree can stop with ODB-0445 on the rule's nets. Only the
# listed nets get a tree. The SRAM gates drive their macro through the
# buffer placed above and need none.
set tree_nets [list cfg_clk]
foreach net [concat $free_nets $region_nets] {
  lappend tree_nets [$net getName]
}
foreach gate $gates {
  if {[gate_kind [$gate getName]] ne "sram" && [$gate getName] ni $sparse_gates} {
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
  }
}
detailed_placement
repair_clock_inverters
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -apply_ndr none

# ----------------------------------------------------------------------------
# Registers left on upper tree levels
# ----------------------------------------------------------------------------
# The tree builder leaves a few registers on nets that also drive the next
# level's buffers (five in run 7). Such a register is clocked a level or two
# early, which failed the port skew (retire_resp_va[161] 61 ps before the
# mean at SS), and sees the slow edge of a net loaded by a dozen buffers
# (126 ps at a load port's line register). Each moves down to the nearest
# buffer below that net that drives registers.
proc clock_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"
                && ![string match ICG* [$master getName]]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc leaf_below {net at_x at_y} {
  set best ""
  set best_distance 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![clock_cell [$iterm getInst]]} {
      continue
    }
    set child [output_net [$iterm getInst]]
    if {$child eq "NULL"} {
      continue
    }
    set drives_registers 0
    foreach load [$child getITerms] {
      if {[$load isInputSignal] && [is_register_clock $load]} {
        set drives_registers 1
        break
      }
    }
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
    if {$drives_registers && ($best eq "" || $distance < $best_distance)} {
      set best $child
      set best_distance $distance
    }
  }
  return $best
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock net [$net getName] has no driver"
}

set lower_reach    30
set lowered_buffers 0
set lowered {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_register_clock $iterm]} {
      lappend registers $iterm
    } elseif {[clock_cell [$iterm getInst]]} {
      incr buffers
    }
  }
  if {$buffers < 2 || [llength $registers] == 0 || [llength $registers] > $buffers} {
    continue
  }
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set leaf [leaf_below $net $x $y]
    if {$leaf eq ""} {
      continue
    }
    # The nearest leaf can lie far away: in run 22 one register went to a
    # leaf buffer 125 um off, and its clock pin reached 88.5 ps of slew at
    # TT after routing. Such a register gets a leaf buffer of its own, a
    # copy of that leaf's driver beside it, fed from the same net.
    set driver [net_driver $leaf]
    lassign [$driver getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) > $lower_reach * $micron} {
      set index [incr lowered_buffers]
      set buffer [odb::dbInst_create $block [$driver getMaster] clklow_buf_$index]
      set leaf   [odb::dbNet_create $block clklow_net_$index]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    $iterm disconnect
    $iterm connect $leaf
    lappend lowered [format "%-60s %s -> %s" [[$iterm getInst] getName] [$net getName] [$leaf getName]]
  }
}
puts "cts: [llength $lowered] registers moved down from upper tree levels"

# ----------------------------------------------------------------------------
# Slow clock edges
# ----------------------------------------------------------------------------
# Some nets of the ungated registers and of cfg_clk drive 10 to 22 spread
# registers from one buffer, and reached 55 to 70 ps of slew at SS after
# routing in run 7, against the 60 ps allowed at TT (SS and TT differ by
# under 10% on the tree's LVT buffers). Wherever the estimate exceeds 25 ps,
# the net's registers are split along the longer side of their box into
# two groups or more, of eight at most, up to three times. Run 9 split at
# 35 ps once and left nets of eight registers whole, and one of them,
# estimated at 55 ps, reached 71 ps at TT after routing. The first group
# stays on the net's buffer, and each other group gets a copy of that buffer
# at its centre, fed from the same input net. Buffers inserted below the net instead (insert_buffer)
# delayed those registers by a level, and the latest register moved from
# 422 to 443 ps at SS.
set clock_slew_limit 25.0
set clock_group_size 8
set split_buffers 0
set_propagated_clock [all_clocks]
set split {}
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  set split_before [llength $split]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [lindex [$net getITerms] 0]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {![$driver isOutputSignal] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set registers {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
        set pin [get_pins "[[$iterm getInst] getName]/CLK"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        lassign [[$iterm getInst] getLocation] x y
        lappend registers [list $x $y $iterm]
      }
    }
    if {$worst <= $clock_slew_limit || [llength $registers] < 2} {
      continue
    }
    set source [[[$driver getInst] findITerm A] getNet]
    set master [[$driver getInst] getMaster]
    set xs [lmap r $registers {lindex $r 0}]
    set ys [lmap r $registers {lindex $r 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                    >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set registers [lsort -integer -index $axis $registers]
    set groups [expr {max(2, ([llength $registers] + $clock_group_size - 1) / $clock_group_size)}]
    set per_group [expr {([llength $registers] + $groups - 1) / $groups}]
    for {set first $per_group} {$first < [llength $registers]} {incr first $per_group} {
      set group [lrange $registers $first [expr {$first + $per_group - 1}]]
      set at_x [expr {[tcl::mathop::+ {*}[lmap r $group {lindex $r 0}]] / [llength $group]}]
      set at_y [expr {[tcl::mathop::+ {*}[lmap r $group {lindex $r 1}]] / [llength $group]}]
      set index [incr split_buffers]
      set buffer [odb::dbInst_create $block $master clkslew_buf_$index]
      set output [odb::dbNet_create $block clkslew_net_$index]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $output
      foreach entry $group {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation $at_x $at_y
      $buffer setPlacementStatus PLACED
    }
    lappend split [format "pass %d %-60s %6.1f ps %3d registers, %d groups" $pass [$net getName] $worst [llength $registers] $groups]
  }
  if {[llength $split] == $split_before} {
    break
  }
}
puts "cts: [llength $split] clock nets split for slew"

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The tree builder's own trunk reached the gates between 204 and 367 ps at
# SS (run 8), through a root buffer at the core's centre and delay buffers,
# and left the gated branches 84 ps apart. The trunk is therefore drawn here:
# a root buffer under the clock pin drives six branch buffers spread over
# the core, and each gate, SRAM gate and clk_free_buf_N hangs on the nearest
# branch. The branches are then padded to one latency below.
set clock_root [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] clk_trunk_root]
set root_net   [odb::dbNet_create $block clk_trunk]
$root_net setSigType CLOCK
[$clock_root findITerm A] connect $port_net
[$clock_root findITerm Y] connect $root_net
$clock_root setLocation $pin_x [expr {[$core yMax] - round(0.27 * $micron)}]
$clock_root setPlacementStatus PLACED

# The root drives the branches through one buffer at the core's centre.
# In run 22 the root drove the six branches itself over 367 um of wire,
# and the two far western branches (156 um of wire from the root, part of
# it on M2 and M3 where the global router's overflow passes put it) saw
# 331 and 343 ps of slew at SS against the library's 320 ps. From the
# centre the farthest branch is 94 um away.
set clock_mid [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] clk_trunk_mid]
set mid_net   [odb::dbNet_create $block clk_trunk_mid_net]
$mid_net setSigType CLOCK
[$clock_mid findITerm A] connect $root_net
[$clock_mid findITerm Y] connect $mid_net
$clock_mid setLocation [expr {round(([$core xMin] + [$core xMax]) / 2.0)}] \
  [expr {round(([$core yMin] + [$core yMax]) / 2.0)}]
$clock_mid setPlacementStatus PLACED

set branches {}
foreach {fx fy} $branch_points {
  set index [llength $branches]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] clk_branch_buf_$index]
  set net    [odb::dbNet_create $block clk_branch_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $mid_net
  [$buffer findITerm Y] connect $net
  set x [expr {round([$core xMin] + $fx * ([$core xMax] - [$core xMin]))}]
  set y [expr {round([$core yMin] + $fy * ([$core yMax] - [$core yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend branches [list $x $y $net]
}

set trunk_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $clock_root} {
    lappend trunk_loads $iterm
  }
}
foreach iterm $trunk_loads {
  # Up to run 23 a sparse gate in the root row drives a buffer level more
  # than the others (its regional buffers) and took the trunk's root net
  # instead of a branch (run 18: its regions 291 to 302 ps at SS before the
  # balance, among the gates' 282 to 365 ps, against 376 to 409 ps on a
  # branch).
  # Run 23: on the root net the sparse gates' regions skipped the centre
  # and branch nets, whose delay global routing overestimates by about 45
  # ps against extraction, so the balance on global routes left them 35 to
  # 100 ps after the other groups once extracted. They now hang on the
  # nearest branch like every other gate.
  lassign [[$iterm getInst] getLocation] x y
  set nearest ""
  foreach branch $branches {
    lassign $branch bx by net
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect $nearest
}
puts "cts: trunk of [llength $branches] branches for [llength $trunk_loads] gates and buffers"

# ----------------------------------------------------------------------------
# Latency balance
# ----------------------------------------------------------------------------
source flow/clock_balance.tcl
set balance_lines [balance_clock_groups placement cts $sram_clock_pins]
set latency $::clock_balance::latency
detailed_placement

set fix_report [open $::env(REPORT_DIR)/cts_fixes.rpt w]
puts $fix_report "Registers moved down from upper tree levels\n"
puts $fix_report [join $lowered \n]
puts $fix_report "\nClock nets split for slew (estimated worst slew at SS before the split)\n"
puts $fix_report [join $split \n]
puts $fix_report "\nLatency balance at SS (mean over each group, ps)\n"
puts $fix_report [join $balance_lines \n]
dict for {head value} $latency {
  puts $fix_report [format "%-70s %6.1f" $head $value]
}
close $fix_report

# ----------------------------------------------------------------------------
# Post-tree timing
# ----------------------------------------------------------------------------
# The SDC is read again once the tree is built, so that port budgets count
# from the registers' mean arrival. Scan enable and test mode are released
# as in placement, to repair their nets too.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report $::env(REPORT_DIR)/cts.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1              >> $report
report_worst_slack -min -digits 1 >> $report

# The setup margin is the loss from here to global routing measured in
# run 8 (31.7 ps), rounded up. The derivation is in the timing section of
# the specification.
repair_design -slew_margin 10 -cap_margin 10
if {$::env(SETUP_REPAIR)} {
  repair_timing -setup -setup_margin 40 -skip_last_gasp
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_worst_slack -max -digits 1                           >> $report
report_tns -digits 1                                        >> $report
report_worst_slack -min -digits 1                           >> $report
report_design_area                                          >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1               >> $report

# ----------------------------------------------------------------------------
# Tree report
# ----------------------------------------------------------------------------
# Latencies are the mean of early and late arrival at each clock pin, as the
# port budgets count them, and offsets are from the mean over every register
# of the clock. The SDC's helper measures both.

proc pin_latency {pin clock} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock]} {
    error "[get_full_name $pin] has no arrival of $clock"
  }
  return [dict get $found $clock]
}

proc latency_lines {label pins clock means} {
  if {[llength $pins] == 0} {
    error "$label: no clock pins of $clock"
  }
  set lines {}
  dict for {corner mean} $means {
    set values {}
    foreach pin $pins {
      lappend values [expr {1e12 * [dict get [pin_latency $pin $clock] $corner]}]
    }
    set mean   [expr {1e12 * $mean}]
    set low    [tcl::mathfunc::min {*}$values]
    set high   [tcl::mathfunc::max {*}$values]
    set offset [expr {max($high - $mean, $mean - $low)}]
    lappend lines [format "%-16s %-8s %-6s %5d %7.1f %7.1f %7.1f %7.1f %7.1f" $label $clock $corner \
                     [llength $pins] $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                     $high [expr {$high - $low}] $offset]
  }
  return [join $lines \n]
}

# Registers on port paths, found through the logic between them and the pins
set sequential {}
foreach pin [sta::all_registers -clock_pins] {
  dict set sequential [[sta::sta_to_db_inst [$pin instance]] getName] 1
}

proc stops_search {inst} {
  global sequential
  set master [$inst getMaster]
  return [expr {[dict exists $sequential [$inst getName]] || [$master isBlock]
                || [string match ICG* [$master getName]]}]
}

proc port_registers {} {
  global block sequential
  set found {}
  set seen  {}
  set forward  {}
  set backward {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {core_clk cfg_clk core_rst_n cfg_rst_n scan_en test_mode}
        || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }

  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen f[$inst getName]]} {
        continue
      }
      dict set seen f[$inst getName] 1
      if {[stops_search $inst]} {
        if {[dict exists $sequential [$inst getName]]} {
          dict set found [$inst getName] 1
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }

  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen b[$inst getName]]} {
        continue
      }
      dict set seen b[$inst getName] 1
      if {[stops_search $inst]} {
        if {[dict exists $sequential [$inst getName]]} {
          dict set found [$inst getName] 1
        }
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend backward [$input getNet]
        }
      }
    }
  }
  return $found
}
set port_cells [port_registers]

set tree_report [open $::env(REPORT_DIR)/cts_tree.rpt w]
puts $tree_report [format "%-16s %-8s %-6s %5s %7s %7s %7s %7s %7s" group clock corner pins min mean max skew offset]
foreach clock {core_clk cfg_clk} {
  lassign [::clock_arrival::measure $clock] name registers means
  set all_pins  {}
  set port_pins {}
  dict for {pin corners} $registers {
    lappend all_pins $pin
    if {[dict exists $port_cells [[sta::sta_to_db_inst [$pin instance]] getName]]} {
      lappend port_pins $pin
    }
  }
  puts $tree_report [latency_lines "all registers" $all_pins $clock $means]
  puts $tree_report [latency_lines "port registers" $port_pins $clock $means]
  if {$clock eq "core_clk"} {
    puts $tree_report [latency_lines "SRAM clock pins" $sram_clock_pins $clock $means]
  }
}
puts $tree_report "\nLatency in ps at each corner, mean of early and late arrival."
puts $tree_report "Offset is the largest distance of a pin from the mean over all registers.\n"
close $tree_report
report_clock_skew -digits 1 >> $::env(REPORT_DIR)/cts_tree.rpt

set gate_report [open $::env(REPORT_DIR)/cts_gates.rpt w]
puts $gate_report [join $moves \n]
close $gate_report

check_unique_names
write_db $::env(OUT_DB)
