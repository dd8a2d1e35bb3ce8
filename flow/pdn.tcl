# Power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: ring fed from the core supply pads, TopMetal1 vertical and TopMetal2 horizontal straps
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths {12.0} -spacings {3.0} \
    -core_offsets {6.0} -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -pitch 48.0 -offset 12.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -pitch 48.0 -offset 12.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Macro grid
# A standing macro's Metal4 supply stripes run horizontally, so the vertical TopMetal1 straps
# cross every one of them; a via stack at each crossing joins them, with Metal5 only as its
# landing pad, which keeps the Metal5 tracks over the macro free for signals.
define_pdn_grid -name macro_grid -macro \
    -cells {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} \
    -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid macro_grid -layer TopMetal1 -width 6.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid macro_grid -layers {Metal4 TopMetal1}
add_pdn_connect -grid macro_grid -layers {TopMetal1 TopMetal2}
