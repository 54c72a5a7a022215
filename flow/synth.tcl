# --------------------------------------------------------------------------------------------------
# synth.tcl: Yosys synthesis of one level to ASAP7 cells
# --------------------------------------------------------------------------------------------------

yosys -import
source flow/common/platform.tcl

set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

# --------------------------------------------------------------------------------------------------
# Kit cells and macros as black boxes
# --------------------------------------------------------------------------------------------------

set libs [cell_libs SS]
foreach file $libs {
  read_liberty -lib -setattr liberty_cell $file
}

foreach name $::env(SYNTH_MACROS) {
  read_liberty -lib -setattr liberty_cell [macro_lib $name]
  lappend libs [macro_lib $name]
}

# --------------------------------------------------------------------------------------------------
# RTL
# --------------------------------------------------------------------------------------------------

set slang_args [list --top $top -D SYNTHESIS --keep-hierarchy --ignore-assertions \
  --threads $::env(NUM_THREADS)]
foreach name $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# Units that keep their own module through mapping, so that each is optimized for its own paths.
# read_slang names each instance's module NAME$PATH.
foreach name $::env(SYNTH_KEEP) {
  select -assert-min 1 "$name\$*"
  setattr -mod -set keep_hierarchy 1 "$name\$*"
}

# --------------------------------------------------------------------------------------------------
# Generic synthesis
# --------------------------------------------------------------------------------------------------

# No clock-gate inference and no adder map: the RTL's own gates stay, and ABC sees plain logic.
synth -top $top -flatten -noabc
opt -purge

# Flops are named after the register bit that they hold.
splitnets
yosys rename -wire {t:$_*DFF*}

# --------------------------------------------------------------------------------------------------
# Mapping
# --------------------------------------------------------------------------------------------------

# A level may take cells back from the dont_use list (SYNTH_ALLOW): the top's reset synchronizers
# need the asynchronous DFFASRHQNx1.
set allowed {}
if {[info exists ::env(SYNTH_ALLOW)]} {
  set allowed $::env(SYNTH_ALLOW)
}
set dont_use_args {}
foreach pattern $dont_use {
  if {$pattern in $allowed} {
    continue
  }
  lappend dont_use_args -dont_use $pattern
}

dfflibmap -liberty [seq_lib SS] {*}$dont_use_args
opt

set constr $reports/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle

set lib_args {}
foreach file [cell_libs SS] {
  lappend lib_args -liberty $file
}
abc -D $::env(SYNTH_PERIOD_PS) -constr $constr {*}$lib_args {*}$dont_use_args

# --------------------------------------------------------------------------------------------------
# Clean-up and netlist
# --------------------------------------------------------------------------------------------------

# One flat netlist for the back end
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

check -assert -mapped
tee -o $reports/synth_check.txt check

set stat_args {}
foreach file $libs {
  lappend stat_args -liberty $file
}
tee -o $reports/synth_stat.txt stat {*}$stat_args
tee -q -o $reports/synth_stat.json stat -json {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out.tmp
file rename -force $out.tmp $out
