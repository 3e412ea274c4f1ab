# a partition alone at one corner, as its views see it: its own SDC without the ports' driving cells,
# no derate, the clock pin at 0, and parasitics extracted from a routed database (else the placement's
# estimate); sourced by write_views.tcl and view_bounds.tcl
set corner $::env(VIEW_CORNER)
set code [dict get {slow SS fast FF typ TT} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach family {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${code}_nldm] $family]
  }
}
if {[info exists ::env(MACRO_LIBS)]} {
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(LEVEL_ODB)

# The view must hold the block alone: the top drives the clock pin and applies its own derates.
# write_timing_model counts a port's driving cell into every arc, and set_drive does not remove
# one, so the SDC is read with set_driving_cell turned off.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(LEVEL_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_drive 0 [all_inputs]
unset_timing_derate

# parasitics extracted from a routed database, else the placement estimate
set ::env(PLATFORM_DIR) $platform
source $::env(PROJECT_ROOT)/flow/common/set_rc.tcl
if {[regexp {/(5_[2-9]|5_route|6_)[^/]*$} $::env(LEVEL_ODB)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $::env(VIEW_DIR)/$::env(LEVEL)_$corner.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}
if {[regexp {/[4-6]_[^/]*$} $::env(LEVEL_ODB)]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

