# modes, macros, scan and crossings of the design, shared by the release
# configuration and the ECO's
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/vp8_inter.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vp8_inter.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into sixteen chains after global placement"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "every read is an INCR burst of 32 beats of 16 bytes, and the fabric takes these fields as ports"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "hdr_data[60]", "hdr_data[61]"]
reason = "BASE registers keep bits 31:9 and CONTROL bit 0 of a write, and no header beat kind uses bits 61:60, so these bits are ignored as the interface specifies"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode takes the resets straight from the pins, past the synchronizers"

# handshakes between apb_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.commit_req", "u_apb_regs.stat_req", "u_cfg_sync.commit_ack", "u_cfg_sync.reload_req", "u_cfg_sync.stat_ack"]
reason = "four-phase request and acknowledge, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.shadow_base", "u_cfg_sync.stat_data"]
reason = "held stable while the synchronized request of their handshake is high"

[[timing.macro_pin]]
name = ["*/A_DOUT*"]
reason = "the SRAM views give read data a capacitance limit of 6.4e-14 pF, their tables' 0.064 pF written in farads; the SDC sets 0.064 pF"

# The extra rule decks ran clean on the first routed layout (run 03) and take over an hour on one core at this size,
# so later runs use the main decks alone, as a release does.
[decks]
extra_rules = false
