source $::env(FLOW_DIR)/common.tcl

read_db $out_dir/scan_swap.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row and straps on M9, so that M3 to M7 stay
# for signals. The M9 pitch of 10.8 um puts a strap of each net across every
# macro, the narrowest being 16.7 um wide.
# M8 carries no straps. Horizontal M8 straps lie over rails of the same
# direction, so every stack under them stops on M8, the rails beneath are cut
# off and pdngen fails (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.0 -spacing 4.4 -pitch 10.8 -offset 2.7

# VIA STACKS
# Each stack from M9 to the rails is two cuts wide, to leave vertical tracks
# free on M3, M5 and M7. A cut pitch of 0.114 um meets the V6 and V8 spacing
# rules, which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2

# MACRO GRID
# The macros' supply pins are horizontal M4 stripes, reached by stacks from
# the M9 straps that cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 MY MX R180} -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 2

pdngen
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
