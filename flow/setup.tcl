# rb_slice layout setup

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

# Read the technology, cells and macros
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Read the design, or the database of the stage before
if {[info exists start_db]} {
  read_db $start_db
} else {
  read_verilog $::env(SYNTH_NETLIST)
  link_design $design
}
if {![info exists skip_constraints]} {
  read_sdc $sdc_file
}
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use

# Route signals on M2 to M7
# M1 holds the cells' pins and rails, and M8 and M9 carry power alone. A new floorplan sets the layers
# once its tracks exist.
if {[info exists start_db]} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}
