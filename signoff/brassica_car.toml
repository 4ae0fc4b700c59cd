include = "signoff/brassica_car.limits.toml"
design = "designs/brassica_car.json"
patience = 4

[files]
synth = "build/brassica_car/synth.v"
def = "build/brassica_car/final.def"
gds = "build/brassica_car/final.gds"

# PORTS WITHOUT DATA
# A port that carries no data in a mode keeps an input or output delay from the mean arrival of
# its own clock there, so that its paths stay timed without counting the clock's insertion
# delay against them (test protocol, sections Shift and Capture). The functional ports keep
# their functional budgets in shift. Outside shift the scan outputs keep the share of the period
# that their shift budget has (12.0 of 40.0 ns).
[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "strobe_*"
modes = ["shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "region_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist", "capture"]
output_pct = [0.0, 30.0]

# MODES
# Each mode gives the constraints the grade's pixel period, and the Makefile reads it from
# here for synthesis, the layout and the own checks.
[[mode]]
name = "func"
sdc = ["constraints/brassica_car.func.sdc"]
vars = { PIX_PERIOD_NS = "12.5" }

[[mode]]
name = "bist"
sdc = ["constraints/brassica_car.bist.sdc"]
vars = { PIX_PERIOD_NS = "12.5" }

[[mode]]
name = "shift"
sdc = ["constraints/brassica_car.shift.sdc"]
vars = { PIX_PERIOD_NS = "12.5" }

[[mode]]
name = "capture"
sdc = ["constraints/brassica_car.capture.sdc"]
vars = { PIX_PERIOD_NS = "12.5" }

# The layout was made with a run-time copy of the kit's LEF that gives each input pin an antenna
# gate area of 0.06 um2 (the kit's LEF states none). The stream takes the kit's GDS.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]
lef = "build/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"

[[macro]]
name = "layer_engine"
lef = "build/layer_engine/layer_engine.lef"
gds = "build/layer_engine/final.gds"
lib = { slow = "build/layer_engine/layer_engine_ss_100C_1v60.lib", typical = "build/layer_engine/layer_engine_tt_025C_1v80.lib", fast = "build/layer_engine/layer_engine_ff_n40C_1v95.lib" }
report = "build/signoff/layer_engine/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

[[timing.macro_pin]]
name = ["u_sram_*.u_macro/addr0*", "u_sram_*.u_macro/wmask0*", "u_sram_*.u_macro/addr1*"]
reason = "The SRAM model limits the transition at its address and mask pins to 0.04 ns, which no kit cell meets. They are held to the design-wide 0.5 ns of the SDC instead, and the setup margin at these pins is measured with the final drivers in place."

[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "hresetn"]
to = ["u_pix_reset_sync.u_sync.*", "u_host_reset_sync.u_sync.*"]
modes = ["func", "bist"]
reason = "Both resets assert asynchronously and release through the two-flop reset synchronizer of their own domain (specification, section Resets)."

[[crossing]]
scheme = "other"
from = ["pix_rst_n", "hresetn"]
modes = ["shift", "capture"]
reason = "Test mode bypasses the reset synchronizers, so each reset pin clears every register of its domain directly. The tester holds both resets high while shifting and changes them only as a pattern input of a capture (test protocol, section Scan)."

[[crossing]]
scheme = "reset"
from = ["u_host_bridge_pix.pix_running", "u_reg_file.host_running"]
reason = "Each domain's running flag is set one cycle after its own reset ends and is cleared with it. The other domain takes it through a two-flop synchronizer and clears its ends of the handshakes synchronously, on assertion and on release (specification, section Resets)."

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.u_commit_source.req", "u_reg_file.u_config_source.req", "u_reg_file.u_bist_source.req", "u_host_bridge_pix.u_commit_sink.ack", "u_host_bridge_pix.u_config_sink.ack", "u_host_bridge_pix.u_bist_sink.ack"]
reason = "Request and acknowledge of the four-phase commit, configuration and BIST start handshakes, each a single level into a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_host_bridge_pix.status_owned", "u_host_bridge_pix.status_pending", "u_host_bridge_pix.status_tile_active", "u_host_bridge_pix.status_engine_busy", "u_host_bridge_pix.status_bist_busy", "u_host_bridge_pix.status_bist_done"]
reason = "Owned bits, bank pending, tile active, engines busy, BIST busy and BIST done are independent levels, each registered on pix_clk and taken by its own two-flop synchronizer on hclk."

[[crossing]]
scheme = "synchroniser"
from = ["u_host_bridge_pix.g_event*.u_sender.toggle"]
reason = "One toggle register per event flag. A toggle changes at most once in four pixel cycles (50 ns), longer than one hclk period plus the synchronizer's setup window."

[[crossing]]
scheme = "static"
from = ["u_collar_l*_b*.u_port0_clock_mux.enable_a", "u_collar_l*_b*.u_port0_clock_mux.enable_b", "u_collar_l*_b*.port0_first_a_q", "u_collar_l*_b*.port0_first_b_q", "u_collar_l*_b*.u_port0_clock_mux.enable_a_last", "u_collar_l*_b*.u_port0_clock_mux.u_select_sync_a.q", "u_ahb_slave.host_en", "u_ahb_slave.host_write"]
to = ["u_collar_l*_b*.u_port0_gate.u_cell.GATE"]
modes = ["func", "bist"]
reason = "The port 0 clock gate passes the first edge of each side of the clock mux through that side's enable and first-edge flag, both registered on that side's clock, and the hclk side also holds its gate open for the edge that a window write registered before a host reset still needs (host_en and host_write, with enable_a_last and the synchronized select, all on hclk). While port 0 runs on one side, the other side's enable is low and its flag set, and neither changes; while it runs on pix_clk in BIST, enable_a and enable_a_last are low, the select is seen high and no window write issues, so the hold term stays 0. Only the running side's registers move the gate's enable (specification, section Clock gating)."

[[crossing]]
scheme = "static"
from = ["u_bist_ctrl.port0_en_q"]
to = ["u_sram_l*_b*.u_macro.csb0", "u_collar_l*_b*.port0_accessed_q", "u_collar_l*_b*.u_port0_gate.u_cell.GATE"]
modes = ["func"]
reason = "Outside BIST the controller's port 0 enable is low and holds still, and bist_active, low as well, keeps it off the collars' port 0 select, which feeds the chip select, the port's accessed flag and its clock gate's enable. Where synthesis shared gates of the select, the path stays in the structure although the constant blocks it."

[[crossing]]
scheme = "other"
from = ["u_ahb_slave.host_en"]
to = ["u_sram_l*_b*.u_macro.csb0", "u_collar_l*_b*.port0_accessed_q"]
modes = ["bist"]
reason = "During BIST bist_active holds every collar's port 0 multiplexers on the BIST controller, so the host request bus reaches the chip select and the port's accessed flag only through the unselected inputs. Window accesses get ERROR while BIST runs. Where synthesis shared gates between a multiplexer's inputs, the path stays in the structure although the select blocks it."

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.clock_select_q", "u_collar_l*_b*.u_port0_clock_mux.enable_a", "u_collar_l*_b*.u_port0_clock_mux.enable_b"]
reason = "The port 0 clock muxes take the BIST clock select and each other's gate enable through two-flop synchronizers in the receiving clock, so that one gate opens only after the other is seen closed."

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.commit_hold_bank", "u_reg_file.commit_hold_count"]
to = ["u_host_bridge_pix.commit_bank", "u_host_bridge_pix.commit_count"]
reason = "Commit bank and counts are held on hclk from before the request rises until the acknowledge returns, and the pixel end loads them once, enabled by its synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.config_hold_table"]
to = ["u_host_bridge_pix.table_pending"]
reason = "The region table is held on hclk from before the request rises until the acknowledge returns, and the pixel end loads it once, enabled by its synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_collar_l*_b*.fail_q", "u_collar_l*_b*.fail_addr_q", "u_bist_ctrl.pass_q"]
to = ["u_ahb_slave.ahb_hrdata"]
reason = "BIST results are registers that change only while BIST runs and clear at the pixel reset. The register file reads them as zero unless the synchronized BIST busy is low, BIST done is set and the pixel side is seen running, so the read data register takes them while they are held, or in the first hclk cycles of a pixel reset, when every one of them has already cleared to zero together."

[[crossing]]
scheme = "static"
from = ["u_bist_ctrl.compare_q", "u_bist_ctrl.expect_q"]
to = ["u_collar_l*_b*.mismatch0_q"]
modes = ["func"]
reason = "Outside BIST the port 0 compare register runs on hclk. The BIST compare enable is low and the expected bit unchanged from before the clocks switch until after they are back, so nothing changes at this register's input while it runs on hclk."

[[crossing]]
scheme = "static"
from = ["u_collar_l*_b*.mismatch0_q"]
to = ["u_collar_l*_b*.fail_q", "u_collar_l*_b*.fail_addr_q"]
modes = ["func"]
reason = "The port 0 compare register holds 0 while it runs on hclk, because the BIST compare enable is low then, so the fail registers see no change from it outside BIST."

[[crossing]]
scheme = "other"
from = ["u_pix_reset_sync.u_sync.q"]
to = ["u_collar_l*_b*.mismatch0_q"]
modes = ["func"]
reason = "The port 0 compare register belongs to BIST and takes the pixel reset, while it runs on hclk outside BIST. It holds 0 there, so a clear or release of the pixel reset changes nothing at its output."

[[crossing]]
scheme = "other"
from = ["u_collar_l*_b*.dout0_q"]
to = ["u_ahb_slave.ahb_hrdata"]
modes = ["bist"]
reason = "During BIST the port 0 capture registers run on pix_clk. Window reads get ERROR while BIST is requested or busy, so the AHB read data register never selects them then."

[[crossing]]
scheme = "other"
from = ["u_ahb_slave.host_en", "u_ahb_slave.host_write", "u_ahb_slave.host_wmask", "u_ahb_slave.host_addr", "u_ahb_slave.host_wdata", "u_collar_l*_b*.dout0_q"]
modes = ["shift", "capture"]
reason = "In test mode the port 0 side of every collar runs on pix_clk, so the host request bus (hclk) feeds the collars' bypass and observation registers and the SRAM pins, and the port 0 capture registers feed the AHB read data register (hclk). Only one clock pulses in a capture (test protocol, section Scan), so each such path is launched by the last shift edge and taken at the capture pulse or not at all. The SRAM chip selects are held off."

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "A transfer acts only when HTRANS is NONSEQ (10) or SEQ (11), so only bit 1 is read. IDLE and BUSY both have it at 0 and get the zero-wait OKAY response."

# FEED POINTS
# The parent grid joins the top at both ends of every met5 strap. These are the points that the
# floorplan's power grid step writes, and the floorplan check fails where they differ.
[power]
sources.vccd1 = [
    ["met5", 1.600, 2092.700],
    ["met5", 2314.500, 2092.700],
    ["met5", 1.600, 2045.100],
    ["met5", 2314.500, 2045.100],
    ["met5", 1.600, 1997.500],
    ["met5", 2314.500, 1997.500],
    ["met5", 1.600, 1949.900],
    ["met5", 2314.500, 1949.900],
    ["met5", 1.600, 1902.300],
    ["met5", 2314.500, 1902.300],
    ["met5", 1.600, 1854.700],
    ["met5", 2314.500, 1854.700],
    ["met5", 1.600, 1807.100],
    ["met5", 2314.500, 1807.100],
    ["met5", 1.600, 1759.500],
    ["met5", 2314.500, 1759.500],
    ["met5", 1.600, 1711.900],
    ["met5", 2314.500, 1711.900],
    ["met5", 1.600, 1664.300],
    ["met5", 2314.500, 1664.300],
    ["met5", 1.600, 1616.700],
    ["met5", 2314.500, 1616.700],
    ["met5", 1.600, 1569.100],
    ["met5", 2314.500, 1569.100],
    ["met5", 1.600, 1521.500],
    ["met5", 2314.500, 1521.500],
    ["met5", 1.600, 1473.900],
    ["met5", 2314.500, 1473.900],
    ["met5", 1.600, 1426.300],
    ["met5", 2314.500, 1426.300],
    ["met5", 1.600, 1378.700],
    ["met5", 2314.500, 1378.700],
    ["met5", 1.600, 1331.100],
    ["met5", 2314.500, 1331.100],
    ["met5", 1.600, 1283.500],
    ["met5", 2314.500, 1283.500],
    ["met5", 1.600, 1235.900],
    ["met5", 2314.500, 1235.900],
    ["met5", 1.600, 1188.300],
    ["met5", 2314.500, 1188.300],
    ["met5", 1.600, 1140.700],
    ["met5", 2314.500, 1140.700],
    ["met5", 1.600, 1093.100],
    ["met5", 2314.500, 1093.100],
    ["met5", 1.600, 1045.500],
    ["met5", 2314.500, 1045.500],
    ["met5", 1.600, 997.900],
    ["met5", 2314.500, 997.900],
    ["met5", 1.600, 950.300],
    ["met5", 2314.500, 950.300],
    ["met5", 1.600, 902.700],
    ["met5", 2314.500, 902.700],
    ["met5", 1.600, 855.100],
    ["met5", 2314.500, 855.100],
    ["met5", 1.600, 807.500],
    ["met5", 2314.500, 807.500],
    ["met5", 1.600, 759.900],
    ["met5", 2314.500, 759.900],
    ["met5", 1.600, 712.300],
    ["met5", 2314.500, 712.300],
    ["met5", 1.600, 664.700],
    ["met5", 2314.500, 664.700],
    ["met5", 1.600, 617.100],
    ["met5", 2314.500, 617.100],
    ["met5", 1.600, 569.500],
    ["met5", 2314.500, 569.500],
    ["met5", 1.600, 521.900],
    ["met5", 2314.500, 521.900],
    ["met5", 1.600, 474.300],
    ["met5", 2314.500, 474.300],
    ["met5", 1.600, 426.700],
    ["met5", 2314.500, 426.700],
    ["met5", 1.600, 379.100],
    ["met5", 2314.500, 379.100],
    ["met5", 1.600, 331.500],
    ["met5", 2314.500, 331.500],
    ["met5", 1.600, 283.900],
    ["met5", 2314.500, 283.900],
    ["met5", 1.600, 236.300],
    ["met5", 2314.500, 236.300],
    ["met5", 1.600, 188.700],
    ["met5", 2314.500, 188.700],
    ["met5", 1.600, 141.100],
    ["met5", 2314.500, 141.100],
    ["met5", 1.600, 93.500],
    ["met5", 2314.500, 93.500],
    ["met5", 1.600, 45.900],
    ["met5", 2314.500, 45.900],
]
sources.vssd1 = [
    ["met5", 1.600, 2068.900],
    ["met5", 2314.500, 2068.900],
    ["met5", 1.600, 2021.300],
    ["met5", 2314.500, 2021.300],
    ["met5", 1.600, 1973.700],
    ["met5", 2314.500, 1973.700],
    ["met5", 1.600, 1926.100],
    ["met5", 2314.500, 1926.100],
    ["met5", 1.600, 1878.500],
    ["met5", 2314.500, 1878.500],
    ["met5", 1.600, 1830.900],
    ["met5", 2314.500, 1830.900],
    ["met5", 1.600, 1783.300],
    ["met5", 2314.500, 1783.300],
    ["met5", 1.600, 1735.700],
    ["met5", 2314.500, 1735.700],
    ["met5", 1.600, 1688.100],
    ["met5", 2314.500, 1688.100],
    ["met5", 1.600, 1640.500],
    ["met5", 2314.500, 1640.500],
    ["met5", 1.600, 1592.900],
    ["met5", 2314.500, 1592.900],
    ["met5", 1.600, 1545.300],
    ["met5", 2314.500, 1545.300],
    ["met5", 1.600, 1497.700],
    ["met5", 2314.500, 1497.700],
    ["met5", 1.600, 1450.100],
    ["met5", 2314.500, 1450.100],
    ["met5", 1.600, 1402.500],
    ["met5", 2314.500, 1402.500],
    ["met5", 1.600, 1354.900],
    ["met5", 2314.500, 1354.900],
    ["met5", 1.600, 1307.300],
    ["met5", 2314.500, 1307.300],
    ["met5", 1.600, 1259.700],
    ["met5", 2314.500, 1259.700],
    ["met5", 1.600, 1212.100],
    ["met5", 2314.500, 1212.100],
    ["met5", 1.600, 1164.500],
    ["met5", 2314.500, 1164.500],
    ["met5", 1.600, 1116.900],
    ["met5", 2314.500, 1116.900],
    ["met5", 1.600, 1069.300],
    ["met5", 2314.500, 1069.300],
    ["met5", 1.600, 1021.700],
    ["met5", 2314.500, 1021.700],
    ["met5", 1.600, 974.100],
    ["met5", 2314.500, 974.100],
    ["met5", 1.600, 926.500],
    ["met5", 2314.500, 926.500],
    ["met5", 1.600, 878.900],
    ["met5", 2314.500, 878.900],
    ["met5", 1.600, 831.300],
    ["met5", 2314.500, 831.300],
    ["met5", 1.600, 783.700],
    ["met5", 2314.500, 783.700],
    ["met5", 1.600, 736.100],
    ["met5", 2314.500, 736.100],
    ["met5", 1.600, 688.500],
    ["met5", 2314.500, 688.500],
    ["met5", 1.600, 640.900],
    ["met5", 2314.500, 640.900],
    ["met5", 1.600, 593.300],
    ["met5", 2314.500, 593.300],
    ["met5", 1.600, 545.700],
    ["met5", 2314.500, 545.700],
    ["met5", 1.600, 498.100],
    ["met5", 2314.500, 498.100],
    ["met5", 1.600, 450.500],
    ["met5", 2314.500, 450.500],
    ["met5", 1.600, 402.900],
    ["met5", 2314.500, 402.900],
    ["met5", 1.600, 355.300],
    ["met5", 2314.500, 355.300],
    ["met5", 1.600, 307.700],
    ["met5", 2314.500, 307.700],
    ["met5", 1.600, 260.100],
    ["met5", 2314.500, 260.100],
    ["met5", 1.600, 212.500],
    ["met5", 2314.500, 212.500],
    ["met5", 1.600, 164.900],
    ["met5", 2314.500, 164.900],
    ["met5", 1.600, 117.300],
    ["met5", 2314.500, 117.300],
    ["met5", 1.600, 69.700],
    ["met5", 2314.500, 69.700],
    ["met5", 1.600, 22.100],
    ["met5", 2314.500, 22.100],
]
