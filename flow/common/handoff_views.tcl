# --------------------------------------------------------------------------------------------------
# handoff_views.tcl: one hand-off view of a level (abstract LEF, Liberty of a corner, SDC of a mode)
# --------------------------------------------------------------------------------------------------

# The session reads a level's signed-off database and writes one view of it, as make handoff asks
# (flow/handoff.mk). It reads and writes only the files named in the environment, so that it can
# run on saved copies of a level as well as on the build:
#
#   HANDOFF_LEVEL     tad_part or tad_top
#   HANDOFF_VIEW      lef, a corner (SS, TT, FF) or a mode (func, shift)
#   HANDOFF_DB        the level's final database
#   HANDOFF_SPEF      the level's parasitics, CORNER standing for the corner (Liberty and SDC)
#   HANDOFF_PART_LIB  the partition's Liberty, CORNER standing for the corner (tad_top only)
#   HANDOFF_WORK      folder for the run-time copy of the SDC
#   HANDOFF_FILE      the view to write
#
# Each corner's Liberty is written in a session of its own: with several corners loaded, every
# model gets the slow corner's clock-to-output. The SDC of a mode is written with all three
# corners loaded, so that the register that each port delay counts from is the one nearest the
# mean clock arrival at every corner.

source flow/common/openroad.tcl

# --------------------------------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------------------------------

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_views.tcl: $name is not set"
  }
  return $::env($name)
}

# A file that the session reads must be there and hold something.
proc required_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "handoff_views.tcl: missing or empty input $path"
  }
  return $path
}

set level    [required_env HANDOFF_LEVEL]
set view     [required_env HANDOFF_VIEW]
set db_file  [required_file [required_env HANDOFF_DB]]
set out_file [required_env HANDOFF_FILE]

# Each level's macros (as its config.tcl lists them), its SDC, and the number of set_driving_cell
# lines in that SDC: the partition's has two (the data inputs' and the clock's), the top's one.
switch -- $level {
  tad_part {
    set macros        {fakeregfile_128x64}
    set sdc_file      constraints/tad_part.sdc
    set driving_lines 2
  }
  tad_top {
    set macros        {fakeram_256x64 fakeregfile_128x64}
    set sdc_file      constraints/tad_top.sdc
    set driving_lines 1
  }
  default {
    error "handoff_views.tcl: unknown level $level"
  }
}

set corners {SS TT FF}
set modes   {func shift}

proc spef_of {corner} {
  return [required_file [string map [list CORNER $corner] [required_env HANDOFF_SPEF]]]
}

proc part_lib_of {corner} {
  return [required_file [string map [list CORNER $corner] [required_env HANDOFF_PART_LIB]]]
}

# Every hard block that the database places needs a Liberty cell, or its arcs would be missing
# from the view without a word.
proc require_block_models {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $name ni $missing && \
          [llength [get_lib_cells -quiet */$name]] == 0} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    error "handoff_views.tcl: no Liberty for the blocks $missing"
  }
}

# Writes the view to a temporary file first, so that a failed session leaves no view behind.
proc finish_view {tmp_file} {
  global out_file
  if {![file isfile $tmp_file] || [file size $tmp_file] == 0} {
    error "handoff_views.tcl: the session wrote no $out_file"
  }
  file rename -force $tmp_file $out_file
  puts "handoff_views.tcl: wrote $out_file"
}

file mkdir [file dirname $out_file]
set tmp_file $out_file.tmp

# --------------------------------------------------------------------------------------------------
# Abstract LEF
# --------------------------------------------------------------------------------------------------

if {$view eq "lef"} {
  read_db $db_file
  write_abstract_lef -bloat_occupied_layers $tmp_file
  finish_view $tmp_file
  exit
}

# --------------------------------------------------------------------------------------------------
# Liberty of one corner
# --------------------------------------------------------------------------------------------------

# As the partition's own views (flow/tad_part/views.tcl): the flow's mode, clocks propagated, the
# corner's parasitics, and an SDC without set_driving_cell, because write_timing_model counts a
# port's driving cell into every arc from that port. The cells and tree of the level above drive
# the pins in its place.
if {$view in $corners} {
  read_libraries $view $macros
  if {$level eq "tad_top"} {
    read_liberty [part_lib_of $view]
  }
  read_db $db_file
  require_block_models

  set handle [open [required_file $sdc_file]]
  set sdc_lines [split [read $handle] "\n"]
  close $handle
  set kept_lines {}
  set dropped 0
  foreach line $sdc_lines {
    if {[string match "set_driving_cell *" [string trimleft $line]]} {
      incr dropped
    } else {
      lappend kept_lines $line
    }
  }
  if {$dropped != $driving_lines} {
    error "handoff_views.tcl: found $dropped set_driving_cell lines in $sdc_file,\
      expected $driving_lines"
  }
  set work_dir [required_env HANDOFF_WORK]
  file mkdir $work_dir
  set view_sdc $work_dir/${level}_$view.sdc
  set handle [open $view_sdc w]
  puts -nonewline $handle [join $kept_lines "\n"]
  close $handle

  # The flow's own mode: SIGNOFF_MODE unset
  unset -nocomplain ::env(SIGNOFF_MODE)
  set ::clock_tree_built 1
  read_strict_sdc $view_sdc
  read_spef [spef_of $view]

  write_timing_model -library_name ${level}_$view -cell_name $level $tmp_file
  finish_view $tmp_file
  exit
}

# --------------------------------------------------------------------------------------------------
# SDC of one mode
# --------------------------------------------------------------------------------------------------

# The level's SDC read in the mode, as sign-off reads it (SIGNOFF_MODE set, clocks propagated on
# the extracted parasitics), and written back by OpenSTA: every value resolved, without the
# environment variable or the helper that the source file sources.
if {$view in $modes} {
  read_corner_libraries $corners $macros
  if {$level eq "tad_top"} {
    foreach corner $corners {
      read_liberty -corner $corner [part_lib_of $corner]
    }
  }
  read_db $db_file
  require_block_models
  foreach corner $corners {
    read_spef -corner $corner [spef_of $corner]
  }

  set ::env(SIGNOFF_MODE) $view
  set ::clock_tree_built 1
  read_strict_sdc [required_file $sdc_file]

  write_sdc -no_timestamp $tmp_file
  finish_view $tmp_file
  exit
}

error "handoff_views.tcl: unknown view $view"
