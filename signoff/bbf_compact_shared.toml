# Settings that release 2.0 (bbf_compact) and its 150 MHz grade, release 3.0 (bbf_fast),
# share: the same RTL (release 1.2's), outline, ports, crossings and exceptions.

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"


# clock, reset and scan ports, and the function ports in shift mode, at the same drive and load
[[timing.port]]
name = "core_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "fabric_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*_rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 10.0]
load_ff = 10

[[timing.port]]
name = "bm_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "sp_*"
modes = ["shift"]
output_ns = [0.0, 3.0]
load_ff = 10

[[timing.port]]
name = "est_*"
modes = ["shift"]
output_ns = [0.0, 3.75]
load_ff = 10

[[timing.port]]
name = "h*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the scan ports with scan_out tied low, and scan_en and test_mode are 0 in functional mode"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave serves NONSEQ and SEQ alike, so only htrans[1] tells a transfer from IDLE or BUSY"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_regs.access_done", "u_regs.access_idle"]
reason = "four-phase request and acknowledge of the configuration crossing, each through a two-stage bbf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_address", "u_ahb.request_write", "u_ahb.request_wdata"]
reason = "access payload, loaded only when a request starts and held until the synchronized acknowledge; the compute side captures it when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_error"]
reason = "read data and error flag, loaded before access_done rises and held until the request falls; the slave takes them when the synchronized done rises"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "compute reset, asserted asynchronously and released through bbf_reset_sync in the compute domain and, for the slave's view of the compute domain, in the fabric domain"

[[crossing]]
scheme = "other"
from = ["fabric_rst_n"]
modes = ["func"]
reason = "the AHB reset is released synchronously to fabric_clk by the bus; it resets the slave's address-phase registers (held, hreadyout) directly so that a transfer in the first cycle after reset is taken, and its release there is timed as recovery; every other fabric register is reset through bbf_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode drives every reset net from its port, which the tester holds inactive while the chains shift"

# The block has over 10,000 cells, so the kit's extra DRC rules are left out here as
# at a release, where they take over an hour on one core each.
[decks]
extra_rules = false
