include = "signoff/smc_top.limits.toml"
design = "designs/smc_top_adopt.json"
patience = 4

# Release 1.5: the top built again with the restart number taken from the device after both resets, and
# release 1.2's lanes (specification, section Link states)
[files]
synth = "build/eco/adopt/synth-top/1_synth.v"
odb = "build/eco/adopt/smc_top_slack/6_final.odb"
gds = "build/eco/adopt/smc_top_slack/6_final.gds"

[frozen]
start = "views/release11/smc_top_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 replaces release 1.4 in the chip: the same ports, pin shapes, pin order and outline as release 1.4's final top, which kept release 1.1's (its pins, written from release 1.1's database by flow/power/pins_def.tcl)"

# The hierarchy's power on the workload: release 1.2's goal, 10% below release 1.1's 139.24 mW
[[goal]]
figure = "power_mw"
max = 125.3

[[mode]]
name = "func"
sdc = ["constraints/smc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smc_top.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "smc_lane"
lef = "build/eco/power/smc_lane/views/smc_lane.lef"
gds = "build/eco/power/smc_lane/6_final.gds"
lib = { slow = "build/eco/power/smc_lane/views/smc_lane_slow.lib", fast = "build/eco/power/smc_lane/views/smc_lane_fast.lib", typical = "build/eco/power/smc_lane/views/smc_lane_typical.lib" }
report = "build/signoff/smc_lane_lp/report.json"  # the release 1.2 lane's own sign-off run


[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in[24]", "scan_in[25]", "scan_in[26]", "scan_in[27]", "scan_in[28]", "scan_in[29]", "scan_in[30]", "scan_in[31]", "scan_out[24]", "scan_out[25]", "scan_out[26]", "scan_out[27]", "scan_out[28]", "scan_out[29]", "scan_out[30]", "scan_out[31]"]
stage = "layout"
reason = "the top's own chains are stitched after placement, with a buffer at each scan output; the RTL ties these scan outputs low and leaves these scan inputs unread. Bits 0 to 23 reach the lanes' chains in the RTL"

[[allow]]
what = "constant_output"
names = ["ahb_hresp", "pe_rsp_data[100]", "pe_rsp_data[101]", "pe_rsp_data[102]", "pe_rsp_data[103]", "pe_rsp_data[104]", "pe_rsp_data[105]", "pe_rsp_data[106]", "pe_rsp_data[107]", "pe_rsp_data[120]", "pe_rsp_data[121]", "pe_rsp_data[122]", "pe_rsp_data[123]", "pe_rsp_data[124]", "pe_rsp_data[125]", "pe_rsp_data[126]", "pe_rsp_data[127]"]
reason = "the interface specification fixes them at 0: every AHB transfer is OKAY, and a response carries no address or byte mask, so bits 107:100 and 127:120 are zero"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "pe_req_data[120]", "pe_req_data[121]", "pe_req_data[122]", "pe_req_data[123]", "pe_req_data[124]", "pe_req_data[125]", "pe_req_data[126]", "pe_req_data[127]"]
reason = "the interface specification ignores them: NONSEQ and SEQ are told from IDLE and BUSY by HTRANS[1] alone, no register has writable bits above 15, and request bits 127:120 are reserved"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.config_request_q", "u_ahb_regs.status_request_q", "u_ahb_regs.u_config_core.config_ack", "u_ahb_regs.u_status_core.status_ack", "u_ahb_regs.u_config_core.config_loaded"]
reason = "four-phase request and acknowledge levels, and the core's level that it has loaded both configuration fields since its reset, through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.rst_out_n", "u_core_reset_sync.stage1"]
reason = "asynchronous assertion, synchronized release"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["u_ahb_regs.u_fabric_reset.rst_out_n", "u_ahb_regs.u_fabric_reset.stage1"]
reason = "asynchronous assertion, synchronized release"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["u_fabric_reset_core_sync.rst_out_n", "u_fabric_reset_core_sync.stage1"]
reason = "the fabric reset in the core domain, where it clears the restart number only together with the core reset: asynchronous assertion, synchronized release"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "sd*_rx_rst_n", "sd*_tx_rst_n"]
to = ["u_lane*.rst_core_n", "u_lane*.rx_rst_n", "u_lane*.tx_rst_n"]
reason = "raw resets into the lanes, which synchronize each one in its own domain (asynchronous assertion, synchronized release); the lane's own crossings check proves those synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.held_*"]
to = ["u_ahb_regs.u_config_core.cfg_*", "u_ahb_regs.u_config_core.config_loaded"]
reason = "configuration and its field marks held in the fabric domain, loaded by the core under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_status_core.held_*"]
to = ["u_ahb_regs.copy_*", "u_ahb_regs.irq_status_q"]
reason = "status held in the core domain, copied by the fabric side under the synchronized acknowledge"

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Short TX reset pulses in mid-traffic, and shortened runs of the cases of releases 1.3 to 1.5 (make
# restart-bench, make number-bench and make adopt-bench run them in full), beside the design's own twelve
[[extra_bench]]
top = "smc_top_tb"
files = ["build/eco/adopt/src/tb/smc_tb_pkg.sv", "build/eco/adopt/src/tb/smc_serdes_model.sv", "build/eco/adopt/src/tb/smc_device_model.sv", "build/eco/adopt/src/tb/smc_tb_ahb_master.sv", "build/eco/adopt/src/tb/smc_top_tb.sv"]
plusargs = ["+test=reset_tx_short", "+test=stale_echo +rounds=1", "+test=reset_core_config +pulses=16", "+test=reset_fabric_status +pulses=30", "+test=reset_fabric_write +rounds=8", "+test=nested_restart +rounds=2", "+test=nested_restart +both=1 +rounds=2", "+test=nested_restart +both=2 +rounds=2", "+test=restart_header_loss +rounds=4"]
