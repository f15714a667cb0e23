# Flat synthesis of one level, run as: yosys -c flow/lib/synth.tcl
yosys -import

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/platform.tcl
source $::env(LEVEL_SETUP)

proc count_cells {args} {
  set text [tee -q -s result.string select -count {*}$args]
  regexp {(\d+) objects} $text -> count
  return $count
}

proc count_conflicts {} {
  set text [tee -q -s result.string check]
  return [regexp -all {multiple conflicting drivers} $text]
}

set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

set primary_vt [lindex $synth_vts 0]
set primary_tag [dict get $vt_suffix $primary_vt]
set liberty_files [corner_libs $synth_vts SS]

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# cells as black boxes for the wrappers
foreach file $liberty_files {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}
foreach file $synth_blackbox_views {
  read_liberty -overwrite -lib $file
}

set slang_args [list --top $design --ignore-assertions]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Registers that hold equal values but serve far apart loads, such as reset
# copies, would be merged into one flop by opt_merge. A keep on the RTL
# signal does not reach the flop, so the cells that drive the listed
# registers carry it instead.
if {![info exists synth_keep_registers]} {
  set synth_keep_registers {}
}
foreach pattern $synth_keep_registers {
  set drivers [list w:$pattern %ci1 {c:*} %i]
  set cells [count_cells {*}$drivers]
  set registers [count_cells {*}$drivers {t:$*dff*} %i]
  if {$cells == 0 || $cells != $registers} {
    error "keep pattern $pattern selects $cells driving cells, $registers of them registers"
  }
  setattr -set keep 1 {*}$drivers
}

opt_clean
opt_dff

# A register assigned in two processes leaves two flops on one net, and the
# rename below stops with an assertion on it. Equal drivers are merged
# first, and any other conflict stops synthesis here.
set conflicts [count_conflicts]
if {$conflicts} {
  log -stderr "Warning: $conflicts net bits have more than one driver, equal ones merged (see the log)"
  opt_merge
  set conflicts [count_conflicts]
  if {$conflicts} {
    error "$conflicts net bits have more than one driver"
  }
}

# Flops are split to bits and named after their register bit before any
# optimization, because a rename at the end takes whichever alias of the net
# survived (often the next PE's input port). Placement looks the flops up as
# g_row[r].g_col[c].u_pe.<register>[bit].
simplemap {t:$*dff*} {t:$*dlatch*}
yosys rename -wire -move-to-cell {t:$_*DFF*} {t:$_*DLATCH*}
set kept_bits [count_cells a:keep {t:$_*DFF*} %i]

# generic synthesis
synth -flatten -top $design -run :fine {*}$synth_args
synth -top $design -run fine: {*}$synth_args
opt -purge

# A flop that drives an output of its module sees only a private net name
# before flattening and stays unnamed above. It takes the name of the net
# that survived.
yosys rename -wire -move-to-cell {t:$_*DFF*} {t:$_*DLATCH*}

# flops
dfflibmap -liberty [lindex [vt_libs $primary_vt SS] 0] {*}$dont_use_args
opt

# logic
set constraint_file $build_dir/abc.constr
set stream [open $constraint_file w]
puts $stream "set_driving_cell ${buffer_stem}$primary_tag"
puts $stream "set_load $abc_load_ff"
close $stream
set liberty_args {}
foreach file $liberty_files {
  lappend liberty_args -liberty $file
}
# A level may name registers whose fan-in logic ABC maps in a run of its
# own before the rest, each group with its own script. The group's gates
# are those in the registers' input cones, up to the nearest registers. In
# one run over the whole top, the scaling lanes' stages came out far slower
# at SS than the lane mapped on its own, and the kit's area script, which
# maps for delay with 'map', was faster than the speed script there (run
# record "dot_engine: the scaling lanes' mapping").
set gate_types {$_BUF_ $_NOT_ $_AND_ $_NAND_ $_OR_ $_NOR_ $_XOR_ $_XNOR_ $_ANDNOT_ $_ORNOT_
  $_MUX_ $_NMUX_ $_MUX4_ $_MUX8_ $_MUX16_ $_AOI3_ $_OAI3_ $_AOI4_ $_OAI4_}
if {[info exists synth_abc_groups]} {
  foreach {pattern script} $synth_abc_groups {
    # the registers' input wires, then back through gates only
    set selection [list c:$pattern %ci1 c:$pattern %d %ci*:+[join $gate_types ,] {t:$_*_} %i]
    set selected [count_cells {*}$selection]
    if {$selected == 0} {
      error "no gate in the fan-in of $pattern"
    }
    log "ABC maps the $selected gates in the fan-in of $pattern on their own with $script"
    abc -script $script {*}$liberty_args {*}$dont_use_args \
      -constr $constraint_file -D $clock_period {*}$selection
  }
}
abc -script $abc_script {*}$liberty_args {*}$dont_use_args \
  -constr $constraint_file -D $clock_period

# netlist clean-up
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell ${tie_high_stem}$primary_tag H \
  -locell ${tie_low_stem}$primary_tag L
insbuf -buf ${buffer_stem}$primary_tag A Y
check -assert -mapped

# Each kept register bit must still be a flop of its own.
if {$kept_bits} {
  set name_selection {}
  foreach pattern $synth_keep_registers {
    lappend name_selection c:$pattern*
    if {[llength $name_selection] > 1} {
      lappend name_selection %u
    }
  }
  set kept_left [count_cells {*}$name_selection]
  if {$kept_left != $kept_bits} {
    error "$kept_bits kept register bits went into synthesis, $kept_left came out"
  }
  log "$kept_left kept register bits"
}

# The frontend leaves generate variables on black-box instances as
# parameters, which the timer's netlist reader refuses.
foreach module $synth_blackboxes {
  set text [tee -q -s result.string dump t:$module]
  foreach {- name} [regexp -all -inline -line {^\s+parameter \\(\S+)} $text] {
    setparam -unset $name t:$module
  }
}

tee -o $report_dir/1_synth_stat.txt stat {*}$liberty_args
write_verilog -noexpr -noattr -nohex -nodec $build_dir/1_synth.v

# cell counts by kind and Vt
set unnamed [count_cells t:DFF* t:SDF* %u {c:$*} %i]
if {$unnamed} {
  log -stderr "Warning: $unnamed flops lost their register name"
}
set total [count_cells t:*]
set flops [count_cells t:DFF* t:SDF*]
set gates [count_cells t:ICG*]
set buffers [count_cells t:BUF* t:HB*]
set inverters [count_cells t:INV*]
set logic [expr {$total - $flops - $gates - $buffers - $inverters}]
set stream [open $report_dir/1_synth_cells.txt w]
puts $stream [format "%-12s %7s" kind cells]
foreach {kind count} [list flops $flops clock_gates $gates buffers $buffers \
    inverters $inverters logic $logic total $total] {
  puts $stream [format "%-12s %7d" $kind $count]
}
puts $stream [format "%-12s %7d" unnamed_flops $unnamed]
foreach vt $synth_vts {
  set count [count_cells t:*_[dict get $vt_suffix $vt]]
  puts $stream [format "%-12s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $stream
log [exec cat $report_dir/1_synth_cells.txt]
