# ============================================================================
#  synth.tcl   Flat synthesis of the compositor to ASAP7 cells
# ============================================================================

yosys -import

set top        $::env(DESIGN_TOP)
set out_dir    $::env(FLOW_DIR)
set logic_libs $::env(SYNTH_LOGIC_LIBS)
set flop_lib   $::env(SYNTH_FLOP_LIB)
set macro_libs $::env(MACRO_LIBS)

# ----------------------------------------------------------------------------
#  Cells and macros as black boxes
# ----------------------------------------------------------------------------
foreach lib [concat $::env(SYNTH_CELL_LIBS) $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ----------------------------------------------------------------------------
#  Design
# ----------------------------------------------------------------------------
read_slang --ignore-assertions --top $top {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# State machines keep their RTL encoding. Yosys recodes them one-hot, which
# renames the state bits and adds unnamed copies of a state that is also
# read as data, so those registers have no partner in the RTL.
synth -flatten -nofsm -top $top -run :fine
synth -top $top -run fine:check -noabc
chformal -remove
delete t:\$print

# Register names
# Each flop is named after the register bit that it holds, so that scan,
# timing reports and the synchronizer rules can find it by its RTL name.
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*
opt -purge
select -assert-none t:\$_*DFF* n:\$* %i

# ----------------------------------------------------------------------------
#  Flops and logic
# ----------------------------------------------------------------------------
# Flops go to DFFHQN only: DFFHQx4 has no scan twin.
set dont_use [list]
foreach pattern $::env(SYNTH_DONT_USE) {
    lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use
opt

setundef -zero

set constr $out_dir/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell $::env(SYNTH_DRIVER_CELL)"
puts $handle "set_load $::env(SYNTH_LOAD_FF)"
close $handle

set liberty_args [list]
foreach lib $logic_libs {
    lappend liberty_args -liberty $lib
}
abc -script $::env(SYNTH_ABC_SCRIPT) {*}$liberty_args {*}$dont_use \
    -constr $constr -D $::env(SYNTH_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(SYNTH_TIEHI) -locell {*}$::env(SYNTH_TIELO)
insbuf -buf {*}$::env(SYNTH_BUFFER)

# ----------------------------------------------------------------------------
#  Checks and netlist
# ----------------------------------------------------------------------------
tee -o $out_dir/reports/synth_check.rpt check -assert -mapped
tee -o $out_dir/reports/synth_stat.rpt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
