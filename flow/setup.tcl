# ============================================================================
# setup.tcl  Libraries, corners and RC settings for every stage
# ============================================================================
# Environment: FLOW_HOME (ORFS install), and either IN_DB (the previous
# stage's database) or NETLIST (the synthesized netlist, for the floorplan).
# The caller sets flow_stage first.

# ----------------------------------------------------------------------------
# Kit files
# ----------------------------------------------------------------------------
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set vt_flavors   {L R SL}

set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_flavors {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/fakeregfile_32x46.lef

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# ss is the setup corner (0.63 V, 100 C) and ff the hold corner (0.77 V,
# 0 C). Stages up to placement judge setup and repair slew only, so they
# load ss alone and time twice as fast. A caller that sets flow_corner loads
# that corner alone, as the timing views need.
set all_corners {ss SS ff FF}
if {$flow_stage in {floorplan scan pdn place}} {
  set corners {ss SS}
} elseif {[info exists flow_corner]} {
  set corners [list $flow_corner [dict get $all_corners $flow_corner]]
} else {
  set corners $all_corners
}
define_corners {*}[dict keys $corners]

dict for {corner pvt} $corners {
  foreach vt $vt_flavors {
    foreach group {AO_ OA_} { read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}${vt}VT_${pvt}_nldm_211120.lib.gz }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${pvt}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${pvt}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${pvt}_nldm_220123.lib
  }

  # The register file ships a typical view only, read at every corner. The
  # SDC derates it by 10%.
  read_liberty -corner $corner $lib_dir/fakeregfile_32x46.lib
}

# ----------------------------------------------------------------------------
# Design database
# ----------------------------------------------------------------------------
if {$flow_stage eq "floorplan"} {
  foreach lef $lef_files { read_lef $lef }
  read_verilog $::env(NETLIST)
  link_design hanover_lq
} else {
  read_db $::env(IN_DB)
}

# ----------------------------------------------------------------------------
# Cell use
# ----------------------------------------------------------------------------
# Fractional drives and the DFFHQx4 without a scan twin stay out of repair,
# as do the falling-edge scan flops and the clock gates, which only the RTL
# and scan_swap.tcl place. SLVT is limited to 25% of cells: it stays out of
# placement, and the repairs after the clock tree may swap critical cells to
# it. They may also size scan flops from SDFHx1 up to SDFHx4, because a
# decode flop at SDFHx1 drove 12 fF at 127 ps of slew (run 8).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
if {$flow_stage ni {cts grt eco}} {
  set_dont_use {*_SL SDFH*}
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signals stay on M1 to M7. M8 and M9 carry only the power grid. The
# floorplan has no tracks yet when this file is read.
if {$flow_stage ne "floorplan"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# ----------------------------------------------------------------------------
# Layer RC
# ----------------------------------------------------------------------------
# Per-layer values from the kit's correlation to its extraction rules.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.53955E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.89434E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.71593E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01

# The kit gives M8 and M9 no resistance, which stops the grid analysis
# (PSM-0021). The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03

foreach {via resistance} {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02
                          V5 1.18E-02 V6 8.20E-03 V7 8.20E-03 V8 6.30E-03} {
  set_layer_rc -via $via -resistance $resistance
}

# ----------------------------------------------------------------------------
# Wire RC by stage
# ----------------------------------------------------------------------------
# Before routing, signal wires are estimated as the mean of M2 to M7. The
# clock is estimated on M5 once the tree is built, because the kit's default
# of 51 ohm/um is nearly three times that layer's resistance.
switch $flow_stage {
  floorplan -
  place {
    set_wire_rc -signal -layers {M2 M3 M4 M5 M6 M7}
    set_wire_rc -clock  -layers {M4 M5 M6 M7}
  }
  default {
    set_wire_rc -signal -layers {M2 M3 M4 M5 M6 M7}
    set_wire_rc -clock  -layer M5
  }
}

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
# An instance and a net of one name make a netlist that Yosys refuses
# ("Cannot add cell ... because a signal with the same name was already
# created"), and the extracted SPEF then leaves that net without
# parasitics. Run 23's centre buffer of the clock trunk and its net shared
# a name, and every sign-off check that reads the netlist failed. The
# stages that create cells and nets call this before writing the database.
proc check_unique_names {} {
  set block [ord::get_db_block]
  set clashes {}
  foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
      lappend clashes [$inst getName]
    }
  }
  if {[llength $clashes]} {
    error "names: [llength $clashes] instances share their name with a net: [lrange $clashes 0 9]"
  }
  puts "names: no instance shares its name with a net"
}
