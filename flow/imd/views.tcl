source flow/imd/setup.tcl

set out $::env(VIEWS_BUILD)
foreach file [dict get $corner_libs slow] {
  read_liberty $file
}
read_db $::env(VIEWS_ODB)

# ABSTRACT
# The TopMetal1 supply terminals of the power grid become the supply pins.
write_abstract_lef -bloat_occupied_layers $out/imd.lef

# NETLIST
# Masters are named here, because write_verilog refuses the cells of get_lib_cells (STA-0100).
set physical {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8 sg13g2_antennanp}
write_verilog -remove_cells $physical $out/imd.v
