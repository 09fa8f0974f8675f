# ============================================================================
# eco.tcl  Timing ECO on the routed database: extraction, swaps and buffers
# ============================================================================
# Three sessions: ECO_STEP=extract writes the SPEF of the routed database,
# ECO_STEP=repair (this file too) swaps cells and places hold buffers and
# writes OUT_DB unrouted, and eco_route.tcl routes it, in a fresh session
# for each attempt (see there).

set flow_stage eco
source flow/setup.tcl
set block [ord::get_db_block]
file mkdir $::env(REPORT_DIR)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Extraction damages the routing held in memory, so the first session
# (ECO_STEP=extract) only writes the SPEF and the second reads it beside a
# fresh copy of the database.
set spef $::env(REPORT_DIR)/eco.spef
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# Only the extracted SPEF is read. No global route and no estimate is made
# in this session, because the resizer then mixes estimated nets into the
# extracted ones and rebuilds nets from global routes that no longer match
# the wires (RSZ-0074 on net _001161_ of run 8).
foreach corner [dict keys $corners] {
  read_spef -corner $corner $spef
}
source flow/eco_common.tcl
read_eco_constraints

set before [figures]
dict set before markers [router_markers $::env(REPORT_DIR)/route_drc.rpt]
puts "eco: before $before"

# ----------------------------------------------------------------------------
# Port register clocks by threshold-voltage swaps
# ----------------------------------------------------------------------------
# The tree stages balance on estimated wires, which left the leaf nets
# below one gate up to 70 ps apart once extracted. A port register more
# than port_window from its clock's mean at SS or FF gets its leaf buffer
# one flavor faster when late (R, L, SL) and one slower when early, which
# keeps every wire. A leaf with no flavor left passes the swap to the
# buffer above it, short of the trunk. A round stays only if the worst
# offset falls. Port sets and mean are those of scripts/measure_clocks.tcl.
set port_window 25.0
set clock_sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} continue
  dict set clock_sinks [get_name [get_property $pin clocks]] [get_full_name $cell] $pin
}

proc port_sinks {clock pins} {
  global clock_sinks
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clock_sinks $clock $name]} {
      dict set found $name [dict get $clock_sinks $clock $name]
    }
  }
  return [dict values $found]
}

proc port_registers {clock inputs outputs} {
  return [lsort -unique [concat [port_sinks $clock [get_fanout -from $inputs -endpoints_only -flat]] \
                                [port_sinks $clock [get_fanin -to $outputs -startpoints_only -flat]]]]
}

set port_pins [dict create \
  core_clk [concat [port_registers core_clk [get_ports -filter "direction == input" {alloc_* retire_* squash_*}] \
                                            [get_ports -filter "direction == output" {alloc_* retire_* flush_* fence_*}]] \
                   [port_registers core_clk [get_ports {ld0_* ld1_* snoop_*}] [get_ports ld_*]]] \
  cfg_clk  [port_registers cfg_clk [get_ports -filter "direction == input" axi_*] \
                                   [get_ports -filter "direction == output" axi_*]]]

# Offset (ps) of each port register at SS and FF, late positive
proc port_offsets {} {
  global clock_sinks port_pins
  set offsets {}
  dict for {clock pins} $port_pins {
    foreach {corner property} {ss arrival_max_rise ff arrival_min_rise} {
      set sum 0.0
      foreach pin [dict values [dict get $clock_sinks $clock]] {
        set sum [expr {$sum + [get_property $pin $property]}]
      }
      set mean [expr {$sum / [dict size [dict get $clock_sinks $clock]]}]
      foreach pin $pins {
        dict lappend offsets [get_full_name $pin] [expr {[get_property $pin $property] - $mean}]
      }
    }
  }
  return $offsets
}

proc worst_offset {offsets} {
  set worst 0.0
  dict for {name pair} $offsets {
    foreach value $pair {
      set worst [expr {max($worst, abs($value))}]
    }
  }
  return $worst
}

proc clock_driver {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {![llength $driver]} {
    return ""
  }
  set cell [get_cells -of_objects $driver]
  if {![regexp {^(BUF|INV)} [get_property $cell ref_name]]
      || [regexp {^clk_(root|trunk|branch)} [get_full_name $cell]]} {
    return ""
  }
  return $cell
}

set flavors {R L SL}
set clock_swaps {}
set worst [worst_offset [port_offsets]]
puts [format "eco: port registers at most %.1f ps from their clock's mean" $worst]
for {set round 1} {$round <= 4 && $worst > $port_window} {incr round} {
  set offsets [port_offsets]
  set moves {}
  set conflicts {}
  dict for {name pair} $offsets {
    lassign $pair late_ss late_ff
    if {max(abs($late_ss), abs($late_ff)) <= $port_window} continue
    if {$late_ss * $late_ff < 0 && min(abs($late_ss), abs($late_ff)) > $port_window} continue
    set step [expr {abs($late_ss) >= abs($late_ff) ? ($late_ss > 0 ? 1 : -1) : ($late_ff > 0 ? 1 : -1)}]
    set cell [clock_driver [get_pins $name]]
    while {$cell ne ""} {
      set inst   [sta::sta_to_db_inst $cell]
      set cell_name [get_full_name $cell]
      regexp {^(.+_ASAP7_75t_)(L|R|SL)$} [[$inst getMaster] getName] -> base flavor
      set next [expr {[lsearch $flavors $flavor] + $step}]
      set done [expr {[dict exists $clock_swaps $cell_name] && [dict get $clock_swaps $cell_name] != $step}]
      if {!$done && $next >= 0 && $next < [llength $flavors]} {
        if {[dict exists $moves $cell_name] && [lindex [dict get $moves $cell_name] 3] != $step} {
          dict set conflicts $cell_name 1
        }
        dict set moves $cell_name [list $inst $base [lindex $flavors $next] $step]
        break
      }
      set cell [clock_driver [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
  foreach cell_name [dict keys $conflicts] {
    dict unset moves $cell_name
  }
  if {![dict size $moves]} {
    break
  }
  set undo {}
  dict for {cell_name move} $moves {
    lassign $move inst base flavor step
    lappend undo $inst [$inst getMaster]
    $inst swapMaster [[ord::get_db] findMaster $base$flavor]
  }
  set new_worst [worst_offset [port_offsets]]
  puts [format "eco: clock round %d, %d buffers swapped, worst port offset %.1f -> %.1f ps" \
          $round [dict size $moves] $worst $new_worst]
  if {$new_worst >= $worst} {
    foreach {inst master} $undo {
      $inst swapMaster $master
    }
    break
  }
  dict for {cell_name move} $moves {
    dict set clock_swaps $cell_name [lindex $move 3]
  }
  set worst $new_worst
}
puts "eco: [dict size $clock_swaps] clock buffers swapped"
set hold_floor [expr {[sta::worst_slack_cmd min] * 1e12}]

# ----------------------------------------------------------------------------
# Setup by threshold-voltage swaps
# ----------------------------------------------------------------------------
# The L, R and SL cells of one function share outline and pins, so a swap
# keeps every wire. Scan flops and clock gates stay as placed, and clock
# tree cells are never on the data path walked here.
proc swap_target {master} {
  set name [$master getName]
  if {[string match SDF* $name] || [string match ICG* $name]
      || ![regexp {^(.+_ASAP7_75t_)(L|R)$} $name -> base]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}SL]
}

# Each swap stays only if setup TNS improves, setup WNS does not drop, and
# hold stays at or above the input's worst slack. A cell turned down in one
# pass is tried again in the next, when its paths have changed. The order
# is that of the paths, so the result depends on nothing but the database.
# The swaps aim at ECO_SETUP_MARGIN above zero. The margin is added to the
# SDC's setup uncertainty for the swaps only.
set channel [open $::env(SDC_FILE)]
if {![regexp -line {^set_clock_uncertainty -setup\s+(\S+)\s+\[all_clocks\]} [read $channel] -> setup_uncertainty]} {
  error "no setup uncertainty for all clocks in $::env(SDC_FILE)"
}
close $channel
set_clock_uncertainty -setup [expr {$setup_uncertainty + $::env(ECO_SETUP_MARGIN)}] [all_clocks]

set setup_passes $::env(ECO_SETUP_PASSES)
set swaps    0
set rejected 0
for {set pass 1} {$pass <= $setup_passes} {incr pass} {
  set path_ends [find_timing_paths -path_delay max -group_path_count 1000 \
                   -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  if {[llength $path_ends] == 0} {
    break
  }

  set candidates {}
  set tried {}
  foreach path_end $path_ends {
    set start [get_full_name [get_property $path_end startpoint]]
    foreach pin [[$path_end path] pins] {
      if {[get_full_name $pin] eq $start} {
        break
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $tried $name] || [swap_target [$inst getMaster]] eq "NULL"} {
        continue
      }
      dict set tried $name 1
      lappend candidates $inst
    }
  }

  set accepted 0
  foreach inst $candidates {
    set old_master [$inst getMaster]
    set old_wns [sta::worst_slack_cmd max]
    set old_tns [sta::total_negative_slack_cmd max]
    $inst swapMaster [swap_target $old_master]
    set new_wns [sta::worst_slack_cmd max]
    set new_tns [sta::total_negative_slack_cmd max]
    set hold    [expr {[sta::worst_slack_cmd min] * 1e12}]
    if {$new_tns > $old_tns + 1e-14 && $new_wns >= $old_wns - 1e-14 && $hold >= $hold_floor} {
      incr swaps
      incr accepted
    } else {
      $inst swapMaster $old_master
      incr rejected
    }
  }
  puts "eco: setup pass $pass, [llength $candidates] candidates, $accepted swaps,\
        WNS [ps [sta::worst_slack_cmd max]] ps, TNS [ps [sta::total_negative_slack_cmd max]] ps"
  if {$accepted == 0} {
    break
  }
}
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]

# ----------------------------------------------------------------------------
# Hold by delay buffers at the load pins
# ----------------------------------------------------------------------------
# Buffers go in front of each load pin under the margin only, at its cell,
# until its hold slack reaches ECO_HOLD_MARGIN, four at most, and stop
# early where setup at the pin would fail. Everything else stays locked in
# legalization, and only the nets of the buffers are routed again.
#
# Decap and fill make room for them, within 5 um of the load in its own row
# and the rows beside it. Only plain fill goes back, because the decaps
# draw M1 inside and would short the wires laid over their gaps.
set hold_cell   BUFx2_ASAP7_75t_R
set hold_margin $::env(ECO_HOLD_MARGIN)
set micron      [$block getDbUnitsPerMicron]
set buffers {}
# Ports have no slack property, so their hold slack (ps) comes from a path
proc port_hold_slack {port} {
  set path_end [lindex [find_timing_paths -path_delay min -to $port] 0]
  if {$path_end eq ""} {
    error "no hold path to port [get_full_name $port]"
  }
  return [expr {[$path_end slack] * 1e12}]
}

# The endpoints are kept by name, because removing fill below invalidates
# the timer's paths (run 12 stopped with signal 11 in Path::vertex). Every
# endpoint under the margin is taken, not only the failing ones: run 12's
# database left 30 scan inputs between 0.1 and 5 ps at FF. The slack bound
# is in the library's time unit (ps).
set hold_pins {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack] {
  lappend hold_pins [get_full_name [$path_end pin]]
}

# ----------------------------------------------------------------------------
# Slew by buffers at the driver
# ----------------------------------------------------------------------------
# Placement and the tree stage repair slew on estimated wires, and nothing
# after them looks at it. In run 22 a BUFx3 that placement had inserted
# drove eight loads up to 118 um away and reached 363 to 383 ps at SS after
# routing, against the library's 320 ps; its nearest load was only 20 ps
# better than its farthest, so the driver, not the wire, was short. Every
# signal net with a load over slew_limit on the extracted wires gets a
# BUFx8 beside its driver, which takes the loads over the limit. Clock
# nets are left to the tree stage; a clock pin over the limit is listed.
set slew_limit 300.0
set slew_cell  BUFx8_ASAP7_75t_R
set slew_fix   {}
set slew_clock {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {[get_property $pin slew_max] > $slew_limit} {
      if {[$net getSigType] eq "CLOCK"} {
        lappend slew_clock [get_full_name $pin]
      } else {
        dict lappend slew_fix [$net getName] [get_full_name $pin]
      }
    }
  }
}
puts "eco: [dict size $slew_fix] signal nets with loads over $slew_limit ps of slew\
      ([llength [concat {*}[dict values $slew_fix]]] pins), clock pins over it: [llength $slew_clock] $slew_clock"
proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set rerouted {}
set slew_buffers {}
if {[llength $hold_pins] || [dict size $slew_fix]} {
  set reach [expr {5 * $micron}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set windows {}
  dict for {name pins} $slew_fix {
    set driver [net_driver_iterm [$block findNet $name]]
    if {$driver eq ""} {
      error "eco: slew on net $name, which no cell drives"
    }
    set box [[$driver getInst] getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $row_height}] \
                          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $row_height}]]
  }
  foreach name $hold_pins {
    set pin [get_pins -quiet $name]
    set iterm [expr {[llength $pin] ? [sta::sta_to_db_pin $pin] : "NULL"}]

    # The buffers of an output port stand at the driver of its net
    if {$iterm eq "NULL" && [$block findBTerm $name] ne "NULL"} {
      foreach candidate [[[$block findBTerm $name] getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
          set iterm $candidate
        }
      }
    }
    if {$iterm ne "NULL"} {
      set box [[$iterm getInst] getBBox]
      lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $row_height}] \
                            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $row_height}]]
    }
  }
  foreach inst [$block getInsts] {
    if {![regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  global_route -start_incremental
  dict for {name pins} $slew_fix {
    set driver [net_driver_iterm [$block findNet $name]]
    set box [[$driver getInst] getBBox]
    set location [list [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
    dict set rerouted $name 1
    insert_buffer -buffer_cell $slew_cell -load_pins [get_pins $pins] -location $location \
      -buffer_name eco_slew -net_name eco_slew_net
  }
  foreach name $hold_pins {
    set pin [get_pins -quiet $name]

    # An output port is held by buffers after the driver of its net
    if {![llength $pin]} {
      set port [get_ports $name]
      set net  [[$block findBTerm $name] getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        error "hold fails at port $name, whose net has no driver"
      }
      set box [[$driver getInst] getBBox]
      set location [list [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
      set driver_pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      for {set count 0} {$count < 4 && [port_hold_slack $port] < $hold_margin} {incr count} {
        dict set rerouted [[$driver getNet] getName] 1
        insert_buffer -buffer_cell $hold_cell -net [get_nets -of_objects $driver_pin] -location $location \
          -buffer_name eco_hold -net_name eco_hold_net
      }
      puts "eco: $count buffers on the net of port $name"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    set location [list [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
    for {set count 0} {$count < 4 && [get_property $pin slack_min] < $hold_margin} {incr count} {
      if {[get_property $pin slack_max] < 0} {
        break
      }
      dict set rerouted [[$iterm getNet] getName] 1
      insert_buffer -buffer_cell $hold_cell -load_pins $pin -location $location \
        -buffer_name eco_hold -net_name eco_hold_net
    }
  }

  # The resizer numbers the names it is given, so new cells are found by prefix
  set locked {}
  foreach inst [$block getInsts] {
    if {[string match eco_hold* [$inst getName]]} {
      lappend buffers $inst
    } elseif {[string match eco_slew* [$inst getName]]} {
      lappend slew_buffers $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name [dict keys $rerouted] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/eco_congestion.rpt

  set fill_cells {}
  foreach vt $vt_flavors {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
}

# ----------------------------------------------------------------------------
# Hand-over to the routing sessions
# ----------------------------------------------------------------------------
check_unique_names
write_db $::env(OUT_DB)
set channel [open $eco_state_file w]
puts $channel [list set eco_state [dict create before $before swaps $swaps rejected $rejected \
                                     buffers [llength $buffers] slew_buffers [llength $slew_buffers] \
                                     clock_swaps [dict size $clock_swaps]]]
close $channel
puts "eco: [llength $buffers] hold buffers, [llength $slew_buffers] slew buffers and $swaps swaps, written to [file tail $::env(OUT_DB)]"
