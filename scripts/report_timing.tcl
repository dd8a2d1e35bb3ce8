# Timing report of a flow database

# Run as: openroad -exit -no_init scripts/report_timing.tcl
# with REPORT_ODB (database) and REPORT_SDC (its constraints) in the environment.
foreach variable {REPORT_ODB REPORT_SDC FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($variable)]} {
        puts "report_timing: $variable is not set"
        exit 2
    }
}
set ::env(PROJECT_DIR) [pwd]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

# Read both corners
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $sram/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $platform/setRC.tcl

# Estimate wires from placement, or use the global routes when present
estimate_parasitics -placement

# Summarize each corner
foreach corner {slow fast} {
    puts [format "report_timing: %s setup WNS %.3f ns TNS %.3f ns" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max]]
    puts [format "report_timing: %s hold WNS %.3f ns TNS %.3f ns" $corner \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

# Show the worst setup paths at the slow corner
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -corner slow -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_design_area
