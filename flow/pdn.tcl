source flow/layout_settings.tcl
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]

read_db $build_dir/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
add_pdn_stripe -grid core -layer M8 {*}$mesh_m8
add_pdn_stripe -grid core -layer M9 {*}$mesh_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The stack from M5 to M8 lands V6 and V7 cuts. The default array puts them 34 nm apart where the
# deck wants 45, so the cut pitch is given here and below.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8 -max_rows $stack_rows_m5_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# MACRO GRID
# The register files carry VDD and VSS as M4 bars across their width. The core M5 straps run over
# them and are tied down here.
define_pdn_grid -name macros -macro -voltage_domains CORE -orient {R0 R180 MX MY} \
  -halo [lrepeat 4 $macro_halo] -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/3_pdn_$net.txt
}

write_db $build_dir/3_pdn.odb
