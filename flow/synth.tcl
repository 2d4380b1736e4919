# Synthesis of greywacke_psp

yosys -import
source flow/settings.tcl
file mkdir $build_dir

# Read cells and macros as boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$slow_libs {*}$macro_libs

# Read the RTL with the cell-level clock gate
set rtl_files [lsort [glob rtl/*.sv]]
set rtl_files [lsearch -all -inline -not -exact $rtl_files rtl/clock_gate.sv]
set package [lsearch -all -inline $rtl_files *_pkg.sv]
set rtl_files [concat $package [lsearch -all -inline -not -glob $rtl_files *_pkg.sv]]
if {[info exists ::env(RTL_FILES)]} {
    set rtl_files $::env(RTL_FILES)
}
set clock_gate_cells [expr {[info exists ::env(CLOCK_GATE_CELLS)] ? $::env(CLOCK_GATE_CELLS) : "flow/cells/clock_gate.v"}]
set blackboxes [concat {*}[lmap name $macro_names {list --blackboxed-module $name}]]
set parameters {}
if {[info exists ::env(TRACKER_WAYS)]} {
    set parameters [list -G TRACKER_WAYS=$::env(TRACKER_WAYS)]
}
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --no-implicit-memories --top $design \
    {*}$blackboxes {*}$parameters {*}$rtl_files $clock_gate_cells

# Drop initial values that slang leaves on registers
setattr -unset init
hierarchy -check -top $design
yosys proc
opt_clean -purge

# Keep equal registers apart
# Flat synthesis would merge, for example, the MBIST command copies of all twelve memory wrappers into one
# flop, so every register is kept until mapping is done and only dead ones are removed afterwards.
setattr -set keep 1 {t:$*dff*}

# Elaborate and flatten
synth -flatten -top $design -noabc -run :fine
synth -top $design -noabc -run fine:check
chformal -remove
delete t:\$print

# Name each register bit after the net that it drives
# Ports stay buses, so the netlists keep the RTL's port names and the RTL testbench binds to them.
splitnets
renames -wire t:*DFF*
opt -purge

# Map flops to DFFHQNx1 only
set dont_use_args [concat {*}[lmap cell $dont_use_cells {list -dont_use $cell}]]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Map logic for the core period
setundef -zero
set lib_args [concat {*}[lmap lib $slow_libs {list -liberty $lib}]]
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
    -constr $build_dir/abc.constr -D 888.8
splitnets

# Remove dead registers
setattr -unset keep
opt_clean -purge

# Rename each flop after its register, as NAME_reg or NAME_reg[BIT]
yosys cd $design
foreach cell [tee -q -s result.string select -list t:$flop_cell] {
    set old [lindex [split $cell /] 1]
    regsub {\$_[A-Z0-9_]+_$} $old {} name
    if {![regsub {^(.*)(\[[0-9]+\])$} $name {\1_reg\2} name]} {
        append name _reg
    }
    yosys rename $old $name
}
yosys cd

# Tie constants
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Check and write
tee -o $build_dir/synth_check.txt check -assert -mapped
tee -o $build_dir/synth_stat.txt stat {*}$lib_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
write_verilog -noexpr -noattr -nohex -nodec $build_dir/synth.v
