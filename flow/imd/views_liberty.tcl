source flow/imd/setup.tcl

set out $::env(VIEWS_BUILD)
set corner $::env(VIEWS_CORNER)
set typical [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $ram_masters {
  lappend typical $out/ram/${master}_typ_1p20V_25C.lib
}
dict set corner_libs typ $typical

# Only this corner is loaded. With several corners in the session, every model gets the slow
# corner's clock-to-output, which hides hold misses at the next level.
foreach file [dict get $corner_libs $corner] {
  read_liberty $file
}
read_db $::env(VIEWS_ODB)

# PARASITICS
source $platform/setRC.tcl
if {$::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
} else {
  estimate_parasitics -placement
}

# MODEL
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_timing_model -library_name imd_$corner -cell_name imd $out/imd_$corner.lib
