# Synthesis of wbm at the slow corner (yosys -c)
yosys -import
source $::env(FLOW_SETTINGS)

set out      $::env(FLOW_OUT)/synth
set reports  $::env(FLOW_OUT)/reports
file mkdir $out $reports
set lib_dir  $platform_dir/lib/NLDM

# Liberty by threshold, slow corner
proc corner_libs {lib_dir vt corner} {
  list \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

set cell_libs {}
foreach vt $synth_vts {
  lappend cell_libs {*}[corner_libs $lib_dir $vt $synth_corner]
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_[lindex $synth_vts 0]_${synth_corner}_nldm_220123.lib
set macro_libs [glob $lib_dir/fakeram_256x*.lib $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib]

set dont_use {}
foreach pattern $synth_dont_use {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}

# Cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs {*}$macro_libs

# RTL
set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $design]
if {[info exists ::env(FLOW_PARAMS)]} {
  foreach param $::env(FLOW_PARAMS) {
    lappend slang_args -G $param
  }
}
read_slang {*}$slang_args -f $::env(FLOW_RTL_LIST)
setattr -unset init
hierarchy -check -top $design

# Units stay apart until the netlist is written, so their cells can be counted.
set top_cells [regexp -all -inline {\S+} [tee -q -s result.string select -list $design/c:*]]
set units [regexp -all -inline {\S+} [tee -q -s result.string select -list-mod $design/c:* %M A:liberty_cell %d]]
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 $unit
}
# The arbiter's group any terms keep their own level, so that their nets drive the group choice in the
# netlist and a late change can gate them there. Flattened, logic mapping copied the OR terms instead.
setattr -mod -set keep_hierarchy 1 wbm_group_any*

# Generic synthesis. No early ABC pass and no adder map: at this size the kit's full adders made
# the slowest paths.
set map_args [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -noabc]
synth -top $design -flatten -run :fine {*}$map_args
synth -top $design -run fine: {*}$map_args
chformal -remove
delete t:\$print

# Register names
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Clock gates, ahead of flop mapping. The scan stage ties every gate's SE to scan_en.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min

# Flops from the first threshold only
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

# Logic mapping. ABC sees each output loaded by four minimum buffers (3.898 fF).
set vt [string map {VT ""} [lindex $synth_vts 0]]
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$vt"
puts $file "set_load 3.898"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use \
  -constr $constraints -D $synth_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt H -locell TIELOx1_ASAP7_75t_$vt L
insbuf -buf BUFx2_ASAP7_75t_$vt A Y

# Public names for every cell, taken from its nets, so that after flattening each cell carries its
# unit's instance name and placed cells can still be counted by unit.
autoname

# Cells and area by unit
set stats [tee -q -s result.string stat -json {*}$liberty_args]
set file [open $reports/synth_units.txt w]
puts $file [format "%-24s %8s %10s" unit cells area_um2]
foreach cell $top_cells {
  set module [string trim [tee -q -s result.string select -list-mod $cell %M]]
  set start [string first "\"\\\\[string trimleft $module \\]\": \{" $stats]
  if {$start < 0} {
    continue
  }
  set block [string range $stats $start [string first "\}" $stats $start]]
  set count 0
  set area 0
  regexp {"num_cells":\s*(\d+)} $block -> count
  regexp {"area":\s*([0-9.eE+-]+)} $block -> area
  puts $file [format "%-24s %8d %10.1f" [lindex [split $cell /] end] $count $area]
}
close $file

foreach unit $units {
  setattr -mod -unset keep_hierarchy $unit
}
setattr -mod -unset keep_hierarchy wbm_group_any*
flatten
opt_clean -purge
tee -o $reports/synth_stat.txt stat {*}$liberty_args
tee -o $reports/synth_check.txt check -mapped
write_verilog -noexpr -noattr -nohex -nodec $out/$design.v
