yosys -import
package require json

set design_file $::env(DESIGN_JSON)
set lib_dir $::env(LIB_DIR)
set out_dir $::env(OUT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set period_ps 1000

# DESIGN SOURCES
set stream [open $design_file r]
set design [::json::json2dict [read $stream]]
close $stream
set top [dict get $design top]
set sources [dict get $design files]
set include_dirs {}
if {[dict exists $design inc] && [dict get $design inc] ne "null"} {
  foreach dir [dict get $design inc] {
    lappend include_dirs -I $dir
  }
}

# LIBERTY AT THE SLOW CORNER
# Logic may take any of the three flavours, flops stay RVT for leakage and the
# clock gates are LVT to keep the tree's insertion delay short.
# ABC crashes in &nf when the merged library does not open with AO.
set logic_libs {}
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} stamp {211120 220122 211120 211120} {
    lappend logic_libs $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_${stamp}.lib
  }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set gate_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs {}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_64x256} {
  lappend macro_libs $platform/lib/NLDM/$macro.lib
}

foreach lib [concat $logic_libs [list $flop_lib $gate_lib]] {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}
foreach lib $macro_libs {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# ELABORATION
# The macros stay black boxes, whatever model the sources carry for simulation.
# The clock gate wrapper is kept as one module so that its cell version below
# replaces every instance.
set slang_args [list --keep-hierarchy --ignore-assertions --top $top]
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_64x256 fpe_clock_gate} {
  lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$include_dirs {*}$sources
setattr -unset init
hierarchy -check -top $top

# CLOCK GATE WRAPPER TO ICG
# The behavioural latch and AND of the wrapper are replaced by the kit's
# integrated clock gate, test enable on SE.
read_verilog -overwrite $::env(FLOW_DIR)/fpe_clock_gate_icg.v
hierarchy -check -top $top

# COARSE SYNTHESIS
# The fsm pass is left out: in run full-2 it recoded the insert engine's and
# the sweeper's state registers, and sign-off's RTL match then paired 9,143
# registers with nothing. State registers keep the RTL's encoding.
synth -top $top -flatten -noabc -nofsm -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
# Arrays in flops (the stash) are mapped here, never inferred as RAM
memory_map
opt -full
synth -top $top -noabc -nofsm -run fine:
chformal -remove
delete t:\$print

# REGISTER NAMES
# Flops take the name of the register that they drive, which keeps the
# equivalence proofs quick.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# LATCHES AND FLOPS
techmap -map $platform/yoSys/cells_latch_R.v
dfflibmap -liberty $flop_lib -dont_use DFFHQx4_* -dont_use DFFASRHQN* -dont_use SDF* -dont_use ICG* -dont_use DFFL* -dont_use DHL* -dont_use DLL*
opt
setundef -zero

# LOGIC MAPPING
set constraints $out_dir/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell BUFx2_ASAP7_75t_R"
puts $stream "set_load 3.898"
close $stream
set abc_args [list -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $period_ps -constr $constraints]
foreach lib $logic_libs {
  lappend abc_args -liberty $lib
}
foreach pattern {DFF* SDF* ICG* DHL* DLL* TIE*} {
  lappend abc_args -dont_use $pattern
}
abc {*}$abc_args

# NETLIST CLEAN-UP
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

# REPORTS
set stat_args {}
foreach lib [concat $logic_libs [list $flop_lib $gate_lib] $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/stat.rpt stat {*}$stat_args
tee -q -o $out_dir/check.rpt check

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
write_json $out_dir/$top.json
