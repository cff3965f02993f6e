# Bank write_valid reset proof

set here [file dirname [file normalize [info script]]]
set rtl [file normalize $here/../../../rtl]
set row $::env(PROOF_ROW)
set property $::env(PROOF_PROPERTY)
set cycles $::env(PROOF_CYCLES)
set patch $::env(PROOF_PATCH)
set limit $::env(PROOF_TIMEOUT)
set build [file normalize $::env(PROOF_BUILD)/$row]
file mkdir $build

# Build the mutant
# The patch is applied to a copy of the bank, which is then renamed so that
# both can be elaborated under one top.
yosys log "proof: $row applies [file tail $patch] to a copy of cte_bank"
exec patch --quiet --output=$build/cte_bank_patched.sv $rtl/cte_bank.sv $patch
set source [open $build/cte_bank_patched.sv]
set text [read $source]
close $source
if {![regsub -line {^module cte_bank } $text {module cte_bank_mutant } text]} {
  error "proof: $row found no module cte_bank in the patched copy"
}
set mutant [open $build/cte_bank_mutant.sv w]
puts -nonewline $mutant $text
close $mutant

# Elaborate both banks under the miter
yosys read_slang $here/miter.sv $rtl/cte_bank.sv $build/cte_bank_mutant.sv \
  $rtl/cte_acc_ram.sv $rtl/models/fakeregfile_64x64.sv --top bank_write_valid_miter
yosys hierarchy -check -top bank_write_valid_miter
yosys proc
yosys flatten
yosys memory_map
yosys opt_clean
yosys select -assert-none t:\$*ff* t:\$dff %d
yosys select -assert-none t:\$mem*

# Pair the registers of both banks
# Every register output must be a named wire of either bank with a twin
# in the other, because an unpaired register would leave its initial
# value free and its equality unchecked.
yosys tee -q -o $build/registers.txt select -list t:\$dff %co:+\[Q\] t:\$dff %d
set listing [open $build/registers.txt]
set names {}
foreach line [split [read $listing] "\n"] {
  if {$line ne ""} {
    lappend names [lindex [split $line /] end]
  }
}
close $listing

set reference_state {}
set mutant_state {}
set reference_registers {}
foreach name [lsort $names] {
  if {![string match reference.* $name]} {
    if {![string match mutant.* $name] || [lsearch -exact $names reference.[string range $name 7 end]] < 0} {
      error "proof: $row found an unpaired register $name"
    }
    continue
  }
  set twin mutant.[string range $name 10 end]
  if {[lsearch -exact $names $twin] < 0} {
    error "proof: $row found no twin of $name"
  }
  lappend reference_state $name
  lappend mutant_state $twin
  if {![string match *.u_macro.memory\\\[* $name]} {
    lappend reference_registers $name
  }
}
yosys log "proof: $row pairs [llength $reference_state] registers, [llength $reference_registers] outside the memory"

# Choose the property
set bank_outputs {head_pop flush_busy drain_push drain_group drain_count drain_aged saturated init_done}
set memory_ports {write_enable write_address write_data write_mask read_enable read_address}
set skip 0
switch $property {
  outputs {
    set shown $bank_outputs
  }
  memory {
    set shown [lmap signal $memory_ports {string cat g_memory\[0\].u_ram. $signal}]
  }
  registers {
    set shown [lmap name $reference_registers {string range $name 10 end}]
    set skip [expr {$cycles - 1}]
  }
  default {
    error "proof: $row has an unknown property $property"
  }
}
set shown_reference [lmap name $shown {string cat reference. $name}]
set shown_mutant [lmap name $shown {string cat mutant. $name}]

# The outputs are compared in the miter, because a drain entry counts only
# when it is pushed.
if {$property eq "outputs"} {
  set checked outputs_equal
  set expected 1
} else {
  set checked [join $shown_reference ,]
  set expected [join $shown_mutant ,]
}

set show_options {}
foreach name [concat $shown_reference $shown_mutant] {
  lappend show_options -show $name
}

# Prove from an equal arbitrary state
# The first edge resets both banks and every input is free after it.
set start [clock milliseconds]
yosys tee -o $build/sat.log sat -seq $cycles -timeout $limit \
  -set-at 1 rst_n 0 \
  -set-at 1 [join $reference_state ,] [join $mutant_state ,] \
  -prove $checked $expected -prove-skip $skip \
  -show-inputs {*}$show_options \
  -dump_vcd $build/counterexample.vcd
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# Read the verdict
set result [open $build/sat.log]
set log [read $result]
close $result
set proved [regexp -line {^SAT proof finished - no model found: SUCCESS!} $log]
set failed [regexp -line {^SAT proof finished - model found: FAIL!} $log]
if {$proved && !$failed} {
  set verdict proved
} elseif {$failed && !$proved} {
  set verdict failed
} else {
  set verdict undecided
}
if {$skip > 0} {
  set span "cycle $cycles"
} else {
  set span "cycles 1 to $cycles"
}

# Name what differs in a counterexample
if {$verdict eq "failed"} {
  foreach line [split $log "\n"] {
    if {[regexp {^\s*(\d+)\s+\\(reference|mutant)\.(\S+)\s+\S+\s+\S+\s+(\S+)\s*$} $line -> step side name bits]} {
      set value($step,$side,$name) $bits
    }
  }
  for {set step 1} {$step <= $cycles} {incr step} {
    set differing {}
    foreach name $shown {
      if {[info exists value($step,reference,$name)] && $value($step,reference,$name) ne $value($step,mutant,$name)} {
        lappend differing $name
      }
    }
    if {[llength $differing] > 0} {
      yosys log "proof: $row counterexample differs in cycle $step: [join $differing {, }]"
    }
  }
}

yosys log [format "proof: %s %s, %s in %s, %.1f s" $row $verdict $property $span $seconds]
