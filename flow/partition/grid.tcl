# Well taps and the power grid
source $::env(FLOW_DIR)/common/setup.tcl
open_stage 1_floorplan

# Taps every 25 um along each row, well inside the kit's reach of 30 um; the same cell
# closes the row ends beside the SRAM halos, so the short rows of the west strip have taps.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# Supply nets of cells, taps and SRAMs
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2 along the rows, M5 straps across them and M6 straps
# along them. The M6 straps are the partition's supply pins, where the top's via stacks
# land. M5 pairs every 5.4 um keep any point of a rail within 2.7 um of a via stack.
# In the tall outline M6 pairs at the same pitch leave about seven in eight M6 tracks to
# the port nets that cross the west SRAM column. The square outline's straps are half as
# many and half again as long, and the top's drop at their middles, where sign-off draws
# the partition's current, read 1.56% against 1.5%, so its settings halve their pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $partition_m6_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins are M4 bars across the macro; the M5 straps that pass over take them.
define_pdn_grid -name sram -macro -cells fakeram7_128x64 -voltage_domains CORE -halo $sram_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_grid
