yosys -import

set top gunwale_hsr
set build $::env(BUILD)
set reports $build/reports
set lib_dir $::env(PLATFORM)/lib/NLDM
file mkdir $reports $build/objects

# LIBRARIES
# Slow corner only. LVT is named first, so it gives the flops, ties and buffers; ABC picks SLVT where delay needs it.
set lvt_libs [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz]
set slvt_libs [list \
  $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib]
set all_libs [concat $lvt_libs $slvt_libs $flop_lib $macro_libs]

# Fractional drives are barred as the platform bars them. DFFHQx4 has no scan twin, and scan flops, latches
# and clock gates come only from the scan script and the clock gate wrapper.
set dont_use {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFASRHQN* DFFLQ* DHL* DLL*} {
  lappend dont_use -dont_use $cell
}

# TWO SESSIONS
# Synthesis runs as two Yosys sessions of this script (SYNTH_STEP read, then map), each with YOSYS_MAX_THREADS=1
# (flow/flow.mk). The read session writes the elaborated design as RTLIL, whose text repeats from run to run;
# the map session starts from that file alone. In one session the netlist came out different from run to run,
# threads or not: the order of the design's objects after read_slang, which its RTLIL text does not show, and
# the order in which parallel ABC runs finish both reach the names and the mapping. The two sessions give the
# same cells in the same order from run to run, with internal nets numbered in a changing order, which
# flow/canonical_nets.py then fixes.
set step $::env(SYNTH_STEP)
set read_file $build/objects/1_synth_read.il

if {$step eq "read"} {
  read_liberty -overwrite -setattr liberty_cell -lib {*}$all_libs

  # READ
  # The register file models under rtl/macros are for simulation, so the macros stay black boxes from Liberty.
  read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$::env(RTL)

  # Initial values are dropped, because no ASAP7 flop has a power-up state.
  setattr -unset init
  hierarchy -check -top $top
  write_rtlil $read_file
  exit
}
if {$step ne "map"} {
  error "SYNTH_STEP is read or map, not '$step'"
}
read_rtlil $read_file

# COARSE
# Every module keeps its boundary through mapping, so each cell is later named by its instance path and the
# floorplan can find the depth register file and the coarse testers.
synth -top $top -run :fine
keep_hierarchy
synth -top $top -hieropt -noabc -run fine:check \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# REGISTER NAMES
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# FLOPS
dfflibmap -liberty $flop_lib {*}$dont_use
opt

setundef -zero

# ABC
# ABC maps for delay against a target below the clk period, which leaves room for clock-to-Q, setup, uncertainty
# and wires, and lets sizing pick SLVT where the target needs it. Aiming at the full period left 100 ps of
# negative slack in the coarse rasterizer, and 700 left every unit at 50 to 80 ps before wires, which placement
# takes. 600 gives every front-end path over 100 ps for about 1% more cells.
set delay_target 600
set abc_script $build/objects/abc_delay.script
set script [open $abc_script w]
puts $script [join [list \
  strash \
  "dch -f" \
  "map -D $delay_target" \
  topo \
  "buffer -c" \
  "upsize -c -D $delay_target" \
  "dnsize -c -D $delay_target"] "\n"]
close $script

# Outputs see the load of four BUFx2 inputs.
set constraints $build/objects/abc.constr
set constr [open $constraints w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr

set liberty_args {}
foreach lib [concat $lvt_libs $slvt_libs] {
  lappend liberty_args -liberty $lib
}
# The depth register file's update loop gets a tighter target of its own, because it has no stage to give
# up and its read multiplexers came out as chains of AO221 at 600 ps.
set hiz_delay_target 420
set abc_hiz_script $build/objects/abc_hiz.script
set script [open $abc_hiz_script w]
puts $script [string map [list "-D $delay_target" "-D $hiz_delay_target"] [read [open $abc_script]]]
close $script

select -set depth_register_file *hsr_hiz*
abc {*}$liberty_args {*}$dont_use -constr $constraints -script $abc_hiz_script @depth_register_file
abc {*}$liberty_args {*}$dont_use -constr $constraints -script $abc_script * @depth_register_file %d

# FLATTEN
# Mapped cells and nets get public names before flattening, so that each keeps its instance path as a prefix.
yosys rename -enumerate -pattern _%
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# REPORTS
tee -o $reports/synth_check.txt check -mapped
set stat_args {}
foreach lib $all_libs {
  lappend stat_args -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped

# CELL COUNTS
# Buffers and ties are left out of logic_cells, as sign-off counts them. The area of each kind comes from the
# Liberty area of its cell.
array set count {cells 0 buffers 0 ties 0 flops 0 gates 0 macros 0 slvt 0}
array set area {cells 0.0 macros 0.0 flops 0.0}
set stat [open $reports/synth_stat.txt]
foreach line [split [read $stat] "\n"] {
  if {![regexp {^\s*([0-9]+)\s+\S+\s+((\w+)_ASAP7_75t_(\w+)|fakeregfile_\w+)$} $line -> number cell base vt]} {
    continue
  }
  set cell_area [expr {$number * [rtlil::get_attr -mod -string $cell area]}]
  if {[string match fakeregfile_* $cell]} {
    incr count(macros) $number
    set area(macros) [expr {$area(macros) + $cell_area}]
    continue
  }
  incr count(cells) $number
  set area(cells) [expr {$area(cells) + $cell_area}]
  if {[string match BUF* $base]} { incr count(buffers) $number }
  if {[string match TIE* $base]} { incr count(ties) $number }
  if {[string match DFF* $base]} {
    incr count(flops) $number
    set area(flops) [expr {$area(flops) + $cell_area}]
  }
  if {[string match ICG* $base]} { incr count(gates) $number }
  if {$vt eq "SL"} { incr count(slvt) $number }
}
close $stat

set logic_cells [expr {$count(cells) - $count(buffers) - $count(ties)}]
set summary [open $reports/synth_stat.txt a]
puts $summary "\nLOGIC CELLS"
puts $summary [format "%-20s %8d  planned 48000, sign-off bar 1.5 x 96000" logic_cells $logic_cells]
puts $summary [format "%-20s %8d" standard_cells $count(cells)]
puts $summary [format "%-20s %8d" buffers $count(buffers)]
puts $summary [format "%-20s %8d" ties $count(ties)]
puts $summary [format "%-20s %8d  %.1f um2" flops $count(flops) $area(flops)]
puts $summary [format "%-20s %8d" clock_gates $count(gates)]
puts $summary [format "%-20s %8d  %.1f%% of standard cells" slvt_cells $count(slvt) [expr {100.0 * $count(slvt) / max(1, $count(cells))}]]
puts $summary [format "%-20s %8d  %.1f um2" macros $count(macros) $area(macros)]
puts $summary [format "%-20s %8.1f um2" standard_cell_area $area(cells)]
close $summary

# The netlist goes to build/flow/1_synth.v through flow/canonical_nets.py, which names its internal nets in the
# order of its cells (flow/flow.mk).
write_verilog -noattr -noexpr -nohex -nodec $build/objects/1_synth_raw.v
