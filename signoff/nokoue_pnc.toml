include = "signoff/nokoue_pnc.limits.toml"
design = "design.json"
# Patience scales the command's time-outs. The mutant group's proof that sets aside a lane
# memory's idle read enable has a 24 s CPU limit at patience 8 and at 12 alike; where it ended,
# its pdr step took 16.1 to 20.0 s of that. CI runs that group on two cores (scripts/ci.sh).
patience = 8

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

# Scan lockup latch
[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "The scan stitch puts one sg13g2_dllrq_1 lockup latch, with RESET_B tied high, where a chain leaves the ADC clock tree for the core tree. It holds the last ADC-tree flop's value while the ADC clock is high, so that the shift into the core tree meets hold in shift. Its output feeds only a scan input, which scan_en = 0 shuts off in every functional mode."

# Scan stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["out_data", "adc_main_data[0]", "adc_main_data[1]", "adc_main_data[2]", "adc_main_data[3]", "adc_main_data[4]", "adc_main_data[5]", "adc_main_data[6]", "adc_main_data[7]"]
stage = "layout"
reason = "The eight scan chains are stitched after global placement, so the synthesized netlist and the RTL lack them. With scan_en at 0 every scan flop takes its functional input. The chains' inputs share adc_main_data[7:0] and their outputs reach out_data[7:0] through the test_mode mux, where the RTL drives 0, so those outputs are left out of the comparison."

# Synchronisers into the core, ADC and TCK domains
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_capture.sweep_toggle"]
to = ["u_core.u_sweep_ctrl.u_toggle_sync.stage1"]
reason = "The sweep marker is a toggle in the ADC domain that changes once per sweep start, at least 20 ns apart. sweep_ctrl takes it through sync_2ff and compares it with its previous value."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_jtag_tap.bist_request_toggle"]
to = ["u_core.u_mbist.u_sync_request.stage1"]
reason = "The BIST request is a toggle in the TCK domain that changes once per MBIST_CTRL update. The engine takes it through sync_2ff and starts on the change."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.busy", "u_core.u_mbist.done"]
to = ["u_core.u_jtag_tap.u_sync_busy.stage1", "u_core.u_jtag_tap.u_sync_done.stage1"]
reason = "Busy and done are core register levels that hold for a whole run or until the next start, and the TAP takes each through its own sync_2ff."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sample_fifo.write_gray", "u_core.u_sample_fifo.write_pointer[4]", "u_core.u_sample_fifo.read_gray"]
to = ["u_core.u_sample_fifo.u_write_pointer_sync.stage1", "u_core.u_sample_fifo.u_read_pointer_sync.stage1"]
reason = "The FIFO pointers cross in Gray code, one bit changing per word, through a 5-bit sync_2ff on each side. Synthesis merges the Gray MSB with the binary MSB, which is the same bit, so write_pointer[4] drives that stage."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sample_fifo.overflow_sticky"]
to = ["u_core.u_sample_fifo.u_overflow_sync.stage1"]
reason = "The overflow flag is sticky in the ADC domain until the next flush, and the core side takes it through sync_2ff."

[[crossing]]
scheme = "synchroniser"
from = ["sweep_start"]
to = ["u_core.u_adc_capture.u_sweep_start_sync.stage1"]
reason = "The specification calls sweep_start asynchronous. It is high and low for at least two ADC periods and enters the ADC domain through sync_2ff before its edge is detected."

[[crossing]]
scheme = "synchroniser"
from = ["spi_sck", "spi_cs_n", "spi_mosi"]
to = ["u_core.u_spi_regs.u_sync_sck.stage1", "u_core.u_spi_regs.u_sync_cs_n.stage1", "u_core.u_spi_regs.u_sync_mosi.stage1"]
reason = "The SPI port is oversampled on clk_core. Each pin enters through its own sync_2ff, and MOSI is taken on the synchronised SCK edge, 50 ns after it last changed."

# Reset releases
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_core_reset.stage1", "u_core.u_core_reset.stage2", "u_core.u_adc_reset.stage1", "u_core.u_adc_reset.stage2", "u_core.u_tck_reset.stage1", "u_core.u_tck_reset.stage2"]
modes = ["func", "mbist"]
reason = "rst_n asserts asynchronously and is released in each domain by its own reset_sync, two edges of that domain's clock after the pin rises. With test_mode at 0 the pin reaches no other flop's reset."

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "The TAP reset is asynchronous as in IEEE 1149.1 and clears the TAP and its data registers directly. The board holds TMS high while TRST rises, as the standard recommends. In Test-Logic-Reset with TMS high every TAP flop's next state equals its reset value, so a TCK edge at the release changes nothing."

# Held data qualified by a synchroniser
[[crossing]]
scheme = "qualified"
from = ["u_core.u_sample_fifo.memory"]
to = ["u_core.u_sample_fifo.read_data"]
reason = "A FIFO word is read only while the synchronised write pointer shows it written, at least two core edges after its write, and it is not written again until the synchronised read pointer has passed it."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_jtag_tap.bist_mask"]
to = ["u_core.u_mbist.mask_captured", "u_core.u_mbist.bist_select"]
reason = "The mask is stored at the same TCK edge as the request toggle, and the engine captures it only in the cycle in which it sees the synchronised toggle change. The mask changes again only at the next MBIST_CTRL update, a full scan of the register later."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.pass", "u_core.u_mbist.fail"]
to = ["u_core.u_jtag_tap.pass_sampled", "u_core.u_jtag_tap.fail_sampled"]
reason = "Pass and fail change only at the core edge where done rises and hold until the next run ends. The TAP samples them only while its synchronised done is 1, two TCK edges or more after they settled."

# Boundary scan
[[crossing]]
scheme = "other"
from = ["adc_main_data", "adc_main_ovr", "adc_aux_data", "adc_aux_ovr", "rst_n", "sweep_start", "spi_sck", "spi_cs_n", "spi_mosi", "u_core.u_out_framer.out_data", "u_core.u_out_framer.out_frame", "u_core.u_out_framer.out_valid", "u_core.u_spi_regs.miso"]
to = ["u_core.u_jtag_tap.boundary_shift"]
reason = "The boundary-scan register takes a snapshot of the pins and of the core's output values at Capture-DR, as IEEE 1149.1 defines for SAMPLE. In EXTEST the pins are static, driven by the neighbouring devices. A bit captured while its source changes may take either value, and it has a whole TCK period to settle before Shift-DR moves it on."

[[crossing]]
scheme = "other"
from = ["u_core.u_jtag_tap.boundary_update"]
to = ["out_data", "out_frame", "out_valid"]
reason = "In EXTEST the update stage drives the output pads from the falling TCK edge of Update-DR. The neighbouring device captures them on the same TCK at Capture-DR, 2.5 TCK periods later, so nothing on the out_clk side samples them. The constraints give the path three clk_out periods."

[[crossing]]
scheme = "static"
from = ["u_core.u_jtag_tap.extest"]
to = ["out_data", "out_frame", "out_valid"]
reason = "EXTEST changes only at Update-IR or Test-Logic-Reset and holds for the whole board test, while the host does not read the output bus."

# Output pads against the board's load
[[timing.macro_pin]]
name = ["u_pad_out_data_*/pad", "u_pad_out_clk/pad", "u_pad_out_frame/pad", "u_pad_out_valid/pad", "u_pad_jtag_tdo/pad", "u_pad_spi_miso/pad"]
reason = "Each output drives the board's 5 pF, above the sg13g2_IOPadOut16mA limit in Liberty (2.1 pF at the slow corner), while the pad's delay tables reach 15 pF, so the pin is held to its tables' range."

# DRC decks
# The kit's extra rules are left out, as the release bars leave them out at this size. On the first
# whole run they took over two hours alone.
[decks]
extra_rules = false
