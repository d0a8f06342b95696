# netlist, DEF and estimated parasitics of a placed stage, for the checks that read views
foreach name {VIEW_DB VIEW_PREFIX VIEW_LIBS PLATFORM_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL stage_views cannot run: $name is not set"
    exit 2
  }
}
foreach file [concat $::env(VIEW_DB) $::env(VIEW_LIBS)] {
  if {![file readable $file]} {
    puts "FAIL stage_views cannot run: cannot read $file"
    exit 2
  }
}

foreach file $::env(VIEW_LIBS) {
  read_liberty $file
}
read_db $::env(VIEW_DB)
set prefix $::env(VIEW_PREFIX)
file mkdir [file dirname $prefix]

write_def $prefix.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $prefix.v

# clock wires are priced on M5, as the clock tree stage prices them
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
file delete $prefix.spef
estimate_parasitics -placement -spef_file $prefix.spef
if {![file exists $prefix.spef] || [file size $prefix.spef] == 0} {
  puts "FAIL stage_views wrote no parasitics to $prefix.spef"
  exit 2
}
puts "stage_views: [file tail $::env(VIEW_DB)] to $prefix.{def,v,spef}"
