# IHP SG13G2 VIEWS
set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_tech_lef $kit_dir/lef/sg13g2_tech.lef
set kit_cell_lef $kit_dir/lef/sg13g2_stdcell.lef

set kit_corners {slow fast typ}
array set kit_cell_lib [list \
  slow $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  fast $kit_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  typ  $kit_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
array set kit_macro_suffix {
  slow slow_1p08V_125C
  fast fast_1p32V_m55C
  typ  typ_1p20V_25C
}

proc kit_macro_lef {master} {
  return $::kit_dir/lef/$master.lef
}

# The SRAM views come from build/kit, where make corrects their output capacitance limit.
proc kit_macro_lib {master corner} {
  return build/kit/${master}_$::kit_macro_suffix($corner).lib
}

# Cells that mapping and repair leave alone. The clock gates and latches enter only as instantiated.
set kit_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dllrq_1 sg13g2_dllr_1
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_sdfbbp_1 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_2}
