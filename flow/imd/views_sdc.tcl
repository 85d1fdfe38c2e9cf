source flow/imd/setup.tcl
source flow/lib/stage.tcl

set out $::env(VIEWS_BUILD)
read_libraries
read_db $::env(VIEWS_ODB)

# PARASITICS
source $platform/setRC.tcl
if {$::env(VIEWS_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(VIEWS_SPEF)]_$corner.spef
  }
} else {
  estimate_parasitics -placement
}

# CONSTRAINTS
# The written copy names the reference pins that the mean clock arrival picked on this layout, so it
# reads without /opt/signoff/sdc.tcl.
set mode $::env(VIEWS_MODE)
set ::clock_tree_built 1
read_sdc constraints/imd_$mode.sdc
write_sdc -no_timestamp $out/imd_$mode.sdc
