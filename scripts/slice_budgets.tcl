# Slice port budgets read from the slice constraints
#
# read_slice_budgets runs the given SDC files in an interpreter of its own,
# in which each command only records its arguments, and returns a dict:
#   records  a list of {direction side value patterns}, in the files' order,
#            where direction is input or output, side max or min, value the
#            delay in ps and patterns the port names or globs;
#   clock    a dict of period, setup and hold (uncertainty) in ps.
# A command that is not known there, or a delay that names no ports, raises
# an error, so that no budget is silently lost. Flat timing
# (scripts/flat_timing.tcl) and the top's repair (flow/budgets_top.tcl) both
# read the budgets through it.
proc read_slice_budgets {files} {
  set reader [interp create]
  $reader eval {
    set records {}
    set clock {}
    proc get_ports {patterns} { return [list ports $patterns] }
    proc get_clocks {names} { return [list clocks $names] }
    proc get_lib_cells {names} { return [list lib_cells $names] }
    proc all_inputs {} { return {ports *} }
    proc all_outputs {} { return {ports *} }
    proc at_mean_arrival {name} { return [list -clock $name] }
    proc create_clock {args} {
      dict set ::clock period [lindex $args [expr {[lsearch $args -period] + 1}]]
    }
    proc set_clock_uncertainty {args} {
      set value [lindex $args end-1]
      foreach side {setup hold} {
        if {"-$side" in $args || !("-setup" in $args || "-hold" in $args)} {
          dict set ::clock $side $value
        }
      }
    }
    foreach command {set_clock_latency set_propagated_clock set_case_analysis set_timing_derate set_driving_cell set_load} {
      proc $command {args} {}
    }
    proc source {file} {
      if {$file ne "/opt/signoff/sdc.tcl"} {
        error "sources $file, which this reader does not follow"
      }
    }
    proc record {direction words} {
      set sides {}
      set values {}
      for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
          -clock - -reference_pin { incr index }
          -max - -min { lappend sides [string range $word 1 end] }
          -add_delay - -rise - -fall - -clock_fall - -network_latency_included - -source_latency_included {}
          default { lappend values $word }
        }
      }
      if {[llength $values] != 2 || [lindex $values 1 0] ne "ports"} {
        error "a $direction delay reads '$words', which names no delay and ports"
      }
      if {![llength $sides]} {
        set sides {max min}
      }
      foreach side $sides {
        lappend ::records [list $direction $side [lindex $values 0] [lindex $values 1 1]]
      }
    }
    proc set_input_delay {args} { record input $args }
    proc set_output_delay {args} { record output $args }
  }
  foreach file $files {
    if {![file readable $file]} {
      interp delete $reader
      error "no slice constraints $file"
    }
    set handle [open $file]
    set script [read $handle]
    close $handle
    if {[catch {$reader eval $script} message]} {
      interp delete $reader
      error "$file cannot be read: $message"
    }
  }
  set result [dict create records [$reader eval {set records}] clock [$reader eval {set clock}]]
  interp delete $reader
  return $result
}
