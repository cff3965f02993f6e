# Top session setup

set platform $::env(PLATFORM_DIR)
set build $::env(TOP_BUILD)
set_thread_count $::env(TOP_THREADS)

# Read the layout views or the checkpoint
if {[info exists checkpoint]} {
  puts "open_top: $checkpoint"
  read_db $checkpoint
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(TOP_VT) {
    set tag [string map {VT ""} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $::env(TOP_SLICE_LEF)
}

# Read both corners
# The kit's fast and slow views differ in a few arcs of the same cells,
# which OpenSTA reports for every cell, so those two messages are silenced.
suppress_message STA 1111
suppress_message STA 1212
define_corners slow fast
foreach corner {slow fast} kit {SS FF} {
  set lib $platform/lib/NLDM/asap7sc7p5t
  foreach vt $::env(TOP_VT) {
    read_liberty -corner $corner ${lib}_AO_${vt}_${kit}_nldm_211120.lib.gz
    read_liberty -corner $corner ${lib}_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
    read_liberty -corner $corner ${lib}_OA_${vt}_${kit}_nldm_211120.lib.gz
    read_liberty -corner $corner ${lib}_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz
    read_liberty -corner $corner ${lib}_SEQ_${vt}_${kit}_nldm_220123.lib
  }
  set slice_lib $::env(TOP_SLICE_LIB_[string toupper $corner])
  if {$slice_lib ne ""} {
    read_liberty -corner $corner $slice_lib
  } else {
    puts "open_top: no $corner Liberty view of cte_slice, so its pins are not timed"
  }
}

# Set the wire model
# The kit gives M8 and M9 no resistance, which stops the grid analysis.
# They get the extraction rules' resistance and the capacitance of M7.
if {[info exists checkpoint]} {
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}
