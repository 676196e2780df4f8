# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring on TopMetal1 and TopMetal2 is joined to every core supply pad.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $::env(PDN_RING_WIDTH) -spacings 2.0 \
  -core_offsets 4.5 -connect_to_pads
# The rails end short of the ring and draw their current from the straps only. Joined to the ring, a VSS
# rail beside its east edge carried 104% of Metal1's current limit in run 10 (functional workload).
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Each TopMetal1 strap reaches the Metal1 rails through a stack of Via1 to TopVia1 whose cut count its width
# sets, and those stacks dominate the path into the rails. At a 75.6 um pitch the ring's wider stacks fed the
# rails for several pitches inward, and a rail segment next to the ring carried 92% of Metal1's current limit
# in run 7 (functional workload); half the pitch shares that current among twice the stacks.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# Metal5 straps cross the macro's upright Metal4 supply pins (VDD!, VDDARRAY!,
# VSS!) and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $::env(SRAM) -grid_over_boundary -halo {2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 20.0 -spacing 2.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
