# ============================================================================
# clock_balance.tcl  Delay cells that level the gated clock branches
# ============================================================================

# Each gate's registers form a group, as do the registers below each
# regional buffer (clk_free_buf_N for the ungated registers, clk_region_*
# below a sparse gate), and each SRAM clock pin one of its own. Groups
# earlier than the latest unpadded group's mean at SS get BUFx2 delay cells in front
# of their gate or regional buffer, a few at a time, until every mean lies within about 10 ps of the target. An SRAM
# clock aims 10 ps ahead of the target, and no later than 5 ps after the
# earliest register that launches into its port, because a macro clocked
# after the registers that feed it eats into its 50 ps hold (the
# specification's budget is 20 ps). Run 12 aimed at the target alone, and
# one write clock, whose 195 launching registers sat 15 ps early, came out
# 20.6 ps late at SS. SRAM delay cells are rounded down, never up, so that
# they don't overshoot. The clock tree stage balances on
# placement estimates and global routing again on its routes, because the
# routed clock nets moved the groups by 0 to 37 ps (run 9).

namespace eval clock_balance {
  variable tolerance 8.0
  variable sram_lead 10.0
  variable sram_after_launch 5.0
  variable latency   {}
}

proc clock_balance::group_head {pin} {
  set net [get_nets -of_objects $pin]
  while 1 {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return [get_full_name $cell]/CLK
    }
    if {[string match clk_free_buf_* [get_full_name $cell]]
        || ([string match clk_region_* [get_full_name $cell]]
            && ![string match clk_region_root_* [get_full_name $cell]])} {
      return [get_full_name $cell]/A
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}

proc clock_balance::measure {parasitics group_pins} {
  estimate_parasitics -$parasitics
  set result {}
  dict for {head pins} $group_pins {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    dict set result $head [expr {$sum / [llength $pins]}]
  }
  return $result
}

proc balance_clock_groups {parasitics stage sram_pins} {
  variable ::clock_balance::tolerance
  variable ::clock_balance::sram_lead
  variable ::clock_balance::sram_after_launch
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]

  set_propagated_clock [all_clocks]
  # The SRAM clock pins are timed as register clock pins too, but form
  # groups of their own and launch nothing that the aim counts: with them
  # among the launchers, an SRAM whose read data reaches its own write port
  # aimed at itself and stayed 120 ps early (run 15, stopped at the tree).
  set is_sram {}
  foreach pin $sram_pins {
    dict set is_sram [get_full_name $pin] 1
  }
  set group_pins  {}
  set group_clock {}
  set clock_pin_of {}
  foreach pin [all_registers -clock_pins] {
    set clock [get_name [get_property $pin clocks]]
    if {$clock ni {core_clk cfg_clk}
        || [dict exists $is_sram [get_full_name $pin]]
        || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    # cfg_clk has no gates: each leaf buffer's registers form a group, and
    # its delay cells go in front of that buffer. In run 22 the register
    # bank's reset synchronizer, placed 35 um apart at the core's western
    # edge, came 40 ps after the mean of the other cfg_clk registers at
    # the tree, and its port registers 46.4 ps (SS) at sign-off.
    if {$clock eq "cfg_clk"} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set head [get_full_name [get_cells -of_objects $driver]]/A
      dict lappend group_pins $head $pin
      dict set group_clock $head cfg_clk
      continue
    }
    set head [clock_balance::group_head $pin]
    if {$head eq ""} {
      error "[get_full_name $pin] has no gate or regional buffer above it"
    }
    dict lappend group_pins $head $pin
    dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
  }
  # Each SRAM clock's launching registers: those in the fan-in of the data
  # pins that the clock samples
  set sram_heads {}
  set data_pins {rclk {raddr_in* ren_in} wclk {waddr_in* wen_in wdata_in*}}
  foreach pin $sram_pins {
    set head [clock_balance::group_head $pin]
    if {$head eq ""} {
      error "[get_full_name $pin] has no gate above it"
    }
    dict lappend group_pins $head $pin
    set macro [get_full_name [get_cells -of_objects $pin]]
    set targets {}
    foreach pattern [dict get $data_pins [get_property $pin lib_pin_name]] {
      lappend targets {*}[get_pins $macro/$pattern]
    }
    set launchers {}
    foreach start [get_fanin -to $targets -startpoints_only -flat] {
      if {[get_property $start is_port]} continue
      set name [get_full_name [get_cells -of_objects $start]]
      if {[dict exists $clock_pin_of $name]} {
        lappend launchers [dict get $clock_pin_of $name]
      }
    }
    set launchers [lsort -unique $launchers]
    if {![llength $launchers]} {
      error "[get_full_name $pin]: no register launches into its port"
    }
    dict set sram_heads $head $launchers
  }

  set step        25.0
  set padded      {}
  set cells       0
  set added_cells {}
  set lines       {}
  for {set round 1} {$round <= 12} {incr round} {
    set latency [clock_balance::measure $parasitics $group_pins]
    # The target is the latest register group that has no delay cell. It
    # is taken again each round and only ever rises: in run 22 the full
    # route of round 3 made every group about 50 ps later, the target stayed
    # at round 1's 472.7 ps, and the groups ended 473.3 to 532.2 ps with
    # nothing below the target left to pad. A padded group can overshoot
    # by half a delay cell, so it never sets the target.
    if {$round == 1} {
      set targets {core_clk -1e9 cfg_clk -1e9}
    }
    dict for {head value} $latency {
      set clock [expr {[dict exists $group_clock $head] ? "cfg_clk" : "core_clk"}]
      if {![dict exists $sram_heads $head] && ![dict exists $padded $head]} {
        dict set targets $clock [expr {max([dict get $targets $clock], $value)}]
      }
    }
    set target [dict get $targets core_clk]

    # Step of one delay cell, the median of the previous round's gains
    set steps {}
    dict for {head count} $added_cells {
      lappend steps [expr {([dict get $latency $head] - [dict get $previous $head]) / $count}]
    }
    if {[llength $steps] >= 3} {
      set step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
    }
    set previous    $latency
    set added_cells {}

    set inserts {}
    set shared  {}
    set sram_late -1e9
    dict for {head value} $latency {
      if {[dict exists $sram_heads $head]} {
        set earliest 1e9
        foreach pin [dict get $sram_heads $head] {
          set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
        }
        set sram_late [expr {max($sram_late, $value - $earliest)}]
        set goal    [expr {min($target - $sram_lead, $earliest + $sram_after_launch)}]
        set deficit [expr {$goal - $value}]
        set count   [expr {int($deficit / $step)}]
      } else {
        set clock   [expr {[dict exists $group_clock $head] ? "cfg_clk" : "core_clk"}]
        set deficit [expr {[dict get $targets $clock] - $value}]
        set count   [expr {int($deficit / $step + 0.5)}]
      }
      if {$deficit > $tolerance && $count > 0} {
        dict set inserts $head $count
      }
    }
    # A sparse gate's regions share the gate, which takes the trunk's root
    # net and so sees the clock early: the delay cells that all of its
    # regions need go in front of the gate instead, so that its enable gets
    # the time back. On run 18's placement, with the regional tree, the tree
    # stage's balance and a global route, this took the pointer gate's
    # clock from 56 to 168 ps at SS and its enable's slack before repair
    # from -292.7 to -192.2 ps.
    set children {}
    dict for {head value} $latency {
      if {[string match clk_region_* $head]} {
        dict lappend children [clock_balance::group_head [get_pins $head]] $head
      }
    }
    dict for {gate heads} $children {
      if {$gate eq ""} continue
      set common 1000000
      foreach head $heads {
        set common [expr {[dict exists $inserts $head] ? min($common, [dict get $inserts $head]) : 0}]
      }
      if {$common > 0} {
        foreach head $heads {
          set left [expr {[dict get $inserts $head] - $common}]
          if {$left > 0} {
            dict set inserts $head $left
          } else {
            dict unset inserts $head
          }
        }
        dict set inserts $gate $common
        dict set shared $gate $heads
      }
    }
    set values {}
    set cfg_values {}
    dict for {head value} $latency {
      if {[dict exists $group_clock $head]} {
        lappend cfg_values $value
      } else {
        lappend values $value
      }
    }
    lappend lines [format "round %2d  target %6.1f  groups %6.1f to %6.1f  SRAM lateness %5.1f  cfg_clk target %6.1f groups %6.1f to %6.1f  step %5.1f  delay cells added %3d" \
                     $round $target [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $sram_late \
                     [dict get $targets cfg_clk] [tcl::mathfunc::min {*}$cfg_values] [tcl::mathfunc::max {*}$cfg_values] $step \
                     [tcl::mathop::+ 0 {*}[dict values $inserts]]]
    puts "$stage: [lindex $lines end]"
    if {[dict size $inserts] == 0} {
      break
    }

    # insert_buffer legalizes each cell it places, and crashed (SIGFPE in
    # pointOffMacro) in a session whose placer had not run yet
    detailed_placement
    dict for {head count} $inserts {
      set cell [get_cells -of_objects [get_pins $head]]
      lassign [[sta::sta_to_db_inst $cell] getLocation] x y
      for {set n 0} {$n < $count} {incr n} {
        incr cells
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $head] \
          -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
          -buffer_name clk_delay_${stage}_$cells -net_name clk_delay_${stage}_net_$cells
      }
      if {[dict exists $shared $head]} {
        foreach region [dict get $shared $head] {
          dict incr added_cells $region $count
          dict set padded $region 1
        }
      } else {
        dict incr added_cells $head $count
        dict set padded $head 1
      }
    }

    # The delay cells of the gates in the root row are legalized before they
    # are timed, because spread along the row they added up to 24 ps more
    # than when stacked at their gate.
    detailed_placement
    foreach net [$block getNets] {
      if {[string match clk_delay_${stage}_net_* [$net getName]]} {
        $net setSigType CLOCK
      }
    }
    # On global routes the nets are routed again in full. The incremental
    # router put the nets that a round had changed on M2 and M3, below the
    # clock layers (M4 to M7): in run 19 the sparse gates' nets to their
    # regions ran 107 and 111 um on M2 and M3, and those regions came 20 to
    # 39 ps after the mean. A full route on run 19's database took them
    # back to 7 and 8 um and their regions 20 to 33 ps earlier.
    if {$parasitics eq "global_routing"} {
      global_route
    }
  }
  set ::clock_balance::latency $latency
  return $lines
}
