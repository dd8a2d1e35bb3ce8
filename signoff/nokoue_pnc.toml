include = "signoff/nokoue_pnc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/nokoue_pnc/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/nokoue_pnc/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/nokoue_pnc/base/6_final_filled.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Corners, with the pad ring's Liberty
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Coverage exclusions
[[coverage.exclude]]
module = "mbist"
text = ["default: begin"]
reason = "The run phase holds one of its four named codes, and no transition writes another, so the default item that returns an unused code to IDLE is never taken."

[[coverage.exclude]]
module = "sram_*"
text = ["bist_check && read_data != bist_expect"]
reason = "A fail flag rises only when a macro returns a word other than the March pattern, which needs a faulty macro. The kit's macro models keep every word and the bench reaches nothing inside the chip. The memory BIST simulation with a stuck bit (make sim-mbist) sets the flag."

[[coverage.exclude]]
module = "phase_history"
text = ["n0 > 7'd64"]
reason = "spi_regs limits N0 to 1 to 64 before it leaves the register file, so this second limit above 64 is never taken. The bench run window_step checks the register file's limit with N0 written as 100."

[[coverage.exclude]]
module = "window_lane"
text = ["n0 > 7'd64"]
reason = "spi_regs limits N0 to 1 to 64 before it leaves the register file, so this second limit above 64 is never taken. The bench run window_step checks the register file's limit with N0 written as 100."
