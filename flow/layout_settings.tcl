# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeregfile_128x64.lef \
  $platform_dir/lef/fakeregfile_64x64.lef]

set slow_libs {}
foreach vt {L R SL} {
  lappend slow_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
# The register files ship one typical view only, so every corner reads it.
lappend slow_libs \
  $platform_dir/lib/NLDM/fakeregfile_128x64.lib \
  $platform_dir/lib/NLDM/fakeregfile_64x64.lib

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL *_ASAP7_75t_R}
set dont_use_cells_timing {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}
set slvt_pattern {*_ASAP7_75t_SL}

# FLOORPLAN
set target_utilization 0.53
# The outline is sized from the routed area of run r04 (cells without fill, and macros) at RTL freeze.
set routed_area 16364.7 ;# um2
set aspect_ratio 2.0 ;# width over height, long side north
set die_margin 2.16 ;# multiple of the row height and the M4 pitch
set outline_grid 0.54 ;# two rows, so the width stays on the site grid
set macro_y_grid 2.16 ;# rows and M4 tracks both
set macro_halo 2.0
set bank_master fakeregfile_128x64
set queue_master fakeregfile_64x64
set tap_distance 25

set north_pins {
  tri_valid tri_ready tri_cmd tri_data
  quad_valid quad_ready quad_data
  kill_valid kill_tag kill_lanes
}
set west_pins {
  s_axi_awvalid s_axi_awready s_axi_awaddr
  s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb
  s_axi_bvalid s_axi_bready s_axi_bresp
  s_axi_arvalid s_axi_arready s_axi_araddr
  s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp
  clk rst_n aclk aresetn
  scan_en scan_in scan_out
}
set north_pin_layer M5
set west_pin_layer M4
set triangle_share 0.667 ;# of the north edge, from the west corner

set hiz_region_name hiz_region
set hiz_region_cell_density 0.5
set hiz_region_width_share 0.6 ;# of the triangle pin span
set hiz_region_height_share 0.55 ;# of the height above the bank row

# REGION MEMBERS
# Buffers that a repair adds inside u_coarse join no group, and the legalizer keeps every cell that is not a
# member out of the region, so it would push them outside and stretch the one-cycle update loop. A new cell
# joins the region's group when its name carries the u_coarse path, or when it is a buffer, inverter or delay
# cell inside the region and every cell it connects to is already a member. Buffers that placement left
# outside the region stay out: with 567 of them pulled in, legalization failed (DPL-0017) on a register
# inside the region. Up to run r09 only placement called it; the tree stage, the repair at global route and
# the ECO legalized their new buffers without it (r09: 3,891 um2 of members inside the region at every stage,
# no other cell inside, 51% of its area). In run r09's ECO a BUFx2 that the setup
# repair put beside u_coarse.u_setup.first_b[0]_reg was legalized 27 um away, just below the region's edge,
# and the net to it was routed over M7. Every stage that legalizes new cells calls it, and the log gives the
# count. Returns the number of cells that joined.
proc join_region {block group} {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set count 0
  set joined 1
  while {$joined} {
    set joined 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set member [regexp {^u_coarse[./]} [string map {\\ {}} [$inst getName]]]
      set bbox [$inst getBBox]
      set inside [expr {[$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax] && \
        [$bbox yMin] >= [$box yMin] && [$bbox yMax] <= [$box yMax]}]
      if {!$member && $inside && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set member 1
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
          }
          if {[llength [$net getBTerms]]} {
            set member 0
          }
          foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && [[$other getInst] getGroup] ne $group} {
              set member 0
            }
          }
        }
      }
      if {$member} {
        $group addInst $inst
        incr count
        set joined 1
      }
    }
  }
  return $count
}

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4
set supply_pin_layer M9

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3} ;# three pairs over each register file
set mesh_m8 {-width 1.6 -spacing 0.4 -pitch 5.4 -offset 2.0} ;# twice the M9 density, for the register files
set mesh_m9 {-width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0}
set cut_pitch_m5_m8 0.078
set stack_rows_m5_m8 6
set cut_pitch_m8_m9 0.114

# PLACEMENT
set place_density 0.62
set place_pad_sites 1
# Placement times every path against this much extra clock uncertainty, which stands for the skew and the
# hold cells that the tree and its repair add later. It is taken off again before the tree is built. Run r06
# placed against 80 ps: the timing-driven placement and its repair then left -11.0 ps against the
# specification's uncertainty (r05, with 40: +8.7 ps) and -115.2 ps after the tree (r05: -64.9 ps).
set place_skew_allowance 40 ;# ps
set slew_margin 10 ;# percent, held by every electrical repair
set cap_margin 10 ;# percent
# SIGNAL WIRE ESTIMATE
# Placement, the tree stage and the nets that a repair changes are timed on the platform's Steiner estimate
# (setRC.tcl). On run r08's routed database, placed as it was, that estimate left setup at -80.5 ps where the
# extracted parasitics give -150.0 ps, and read the 1,637 endpoints that miss on extraction 28.6 ps better on
# average (standard deviation 20.6 ps). Routed nets are longer than their Steiner trees and carry coupling, so the
# estimate's signal capacitance is scaled up: at 1.15 the mean error was -1.1 ps (standard deviation 20.5 ps),
# the closest of the scalings of resistance and capacitance that scripts/wire_rc_calibration.tcl compared
# (runs/r09_wire_estimate.rst). The per-layer values that global-route estimates use are the platform's.
set signal_wire_res_scale 1.00
set signal_wire_cap_scale 1.15
proc set_signal_wire_rc {} {
  source $::platform_dir/setRC.tcl
  set file [open $::platform_dir/setRC.tcl]
  set text [read $file]
  close $file
  if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> res cap]} {
    error "no signal wire RC in $::platform_dir/setRC.tcl"
  }
  set_wire_rc -signal -resistance [expr {$res * $::signal_wire_res_scale}] \
    -capacitance [expr {$cap * $::signal_wire_cap_scale}]
}

# SCAN
set scan_chain_count 16
