include = "signoff/kladno_chip.limits.toml"
design = "design.json"
patience = 6

# the flow's build folder, as make's BUILD names it
[vars]
build = "build/flow"

# The kit's extra rule deck runs on one core and took about four hours on this
# die, so whole runs leave it out, as a release does. It is run on its own with
# signoff/kladno_chip_extra_rules.toml.
[decks]
extra_rules = false

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# pads need their own Liberty at each corner
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the PDK's SRAM views; the flow platform's copies give DOUT a 0.064 fF limit that no net meets
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }


[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# board: spi_miso's pad tables end at 10 pF with 0.25 pF of the pad's own, so
# its board load is 9.7 pF; every other output drives 10 pF
[[timing.port]]
name = ["*"]
load_ff = 9700

[[timing.port]]
name = ["irq", "scan_out"]
load_ff = 10000

# scan ports, timed in shift only
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["u_pad_irq/pad", "u_pad_scan_out*/pad", "u_pad_spi_miso/pad"]
reason = "the board loads (10 pF on irq and scan_out, 9.7 pF on spi_miso) lie above the output pads' Liberty capacitance limit (0.66 pF, 2.2 pF) but inside their delay tables"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_core_reset.release_stage1", "u_core.u_core_reset.release_stage2", "u_core.u_sample_reset.release_stage1", "u_core.u_sample_reset.release_stage2"]
reason = "the chip reset pin asserts asynchronously and is released through a reset_sync in clk_core and in clk_sample"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_spi.u_cs_sync.sync_stage1"]
reason = "clk_core sees spi_cs_n high through a sync_2ff before it sets spi_ready"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.hold_toggle", "u_core.u_spi.write_toggle", "u_core.u_spi.read_toggle", "u_core.u_spi.ack_toggle"]
reason = "request and acknowledge toggles, each through its own sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_capture.hold_word"]
to = ["u_core.u_capture.word"]
reason = "the sample word is held for 16 clk_sample periods, and its clk_core copy is clocked by a gate that opens on the synchronised hold_toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.hold_address", "u_core.u_spi.write_data"]
to = ["u_core.u_spi.req_addr", "u_core.u_spi.req_wdata"]
reason = "the held address and write data are copied into clk_core only on the edge of the synchronised write or read toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.read_data"]
to = ["u_core.u_spi.shift_out"]
reason = "read data is loaded into the MISO shift register only when the synchronised acknowledge toggle matches the read request"

# reset and ready levels reach the SPI domain only through asynchronous resets
[[crossing]]
scheme = "other"
from = ["u_core.u_core_reset.release_stage2"]
to = ["u_core.u_spi.hold_address", "u_core.u_spi.write_data", "u_core.u_spi.write_toggle", "u_core.u_spi.read_toggle", "u_core.u_spi.u_ack_sync.sync_stage1", "u_core.u_spi.u_ack_sync.sync_stage2"]
reason = "the core reset clears the SPI hold registers and the acknowledge synchroniser. At its release spi_ready still holds the frame logic in reset, so every D input equals its reset value and no SCK edge can change them"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.spi_ready"]
to = ["u_core.u_spi.bit_count", "u_core.u_spi.is_read", "u_core.u_spi.is_write", "u_core.u_spi.shift_in", "u_core.u_spi.shift_out", "u_core.u_spi.started", "spi_miso"]
reason = "spi_ready is a level that rises once after the core reset, when spi_cs_n has been seen high, and falls only with the core reset. It releases the SPI frame reset and gates the MISO status bit, whose pad path is bounded in the SDC"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
modes = ["func", "bist"]
reason = "strapped low in the application and during BIST"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in"]
stage = "layout"
reason = "the floorplan swaps every flop for its scan twin with scan_en on SCE, and placement stitches the chains from the scan_in pads to the scan_out muxes"

# power and drop
# Every one of the twelve core supply pads feeds the core ring: pdngen's
# stubs on the east and west sides, and flow/pdn.tcl's own stubs on the
# north and south sides. Each source is the point where a pad meets its
# stub or the stub beside it. The two lists below are written by
# scripts/supply_sources.tcl from the power grid database.
[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
mode = "func"
corner = "slow_1p08V_125C"
sources.VDD = [["TopMetal2", 2632.000, 1504.330], ["TopMetal2", 904.000, 2613.250], ["TopMetal2", 1996.000, 2613.250], ["TopMetal2", 1372.000, 300.750], ["TopMetal2", 280.000, 1112.330], ["TopMetal2", 280.000, 1700.330]]
sources.VSS = [["TopMetal2", 2602.000, 1070.655], ["TopMetal2", 2602.000, 1854.655], ["TopMetal1", 1372.000, 2604.000], ["TopMetal1", 889.000, 310.000], ["TopMetal1", 1986.000, 310.000], ["TopMetal2", 310.000, 1266.655]]
