# reset pins
[[crossing]]
scheme = "reset"
from = ["rst_fab_n", "rst_mc_n", "rst_cfg_n"]
reason = "asynchronous active-low resets, each synchronized by reset_sync in every clock that it resets, except that the controller side takes rst_fab_n from its clk_fab synchronizer (next entries). rst_mc_n and rst_cfg_n also meet in one reset_sync on clk_cfg that times the clock mux initialization"

# fabric reset order
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.u_fab_reset.u_sync.g_stage[1].u_flop"]
to = ["u_reset_control.u_fab_mc_reset.u_sync.g_stage[0].u_flop"]
reason = "the fabric reset, synchronized in clk_fab, into the controller side's reset_sync on clk_mc, so that the controller side enters that reset only after ready has fallen"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.u_fab_mc_reset.u_sync.g_stage[1].u_flop"]
to = ["u_reset_control.u_fab_mc_fab_reset.u_sync.g_stage[0].u_flop"]
reason = "the controller side's fabric reset back into clk_fab through reset_sync. The clk_fab FIFO sides stay in reset until it ends, so the ports open only after the controller side has left the reset, and no FIFO side leaves it while the other side's old pointer can still arrive"

# request and record FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_rd.wr_gray", "u_fifo_rd.rd_address_gray", "u_fifo_wr.wr_gray", "u_fifo_wr.rd_address_gray", "u_fifo_iss.wr_gray", "u_fifo_iss.rd_gray", "u_fifo_cpl.wr_gray", "u_fifo_cpl.rd_gray"]
reason = "Gray-coded FIFO pointers, each bit into its own two-stage sync_cell on the other side. The words stay in the SRAM and are read only behind the synchronized pointer. In the two FIFOs that pop without show-ahead (u_fifo_rd, u_fifo_wr) the read side's Gray pointer also addresses the reads, and synthesis names its flops rd_address_gray"

# reset control
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.closure_ack", "u_reset_control.mc_rst"]
reason = "the port closure acknowledge from clk_fab into clk_mc, and the controller reset into clk_fab and clk_cfg through reset_sync"

# clock mux
[[crossing]]
scheme = "synchroniser"
from = ["u_clk_mux.hi_open", "u_clk_mux.lo_open"]
reason = "enable of each mux input, synchronized into the other input clock, which opens its gate only once it sees it low"

[[crossing]]
scheme = "synchroniser"
from = ["u_rate_switch.mode", "u_reset_control.mux_init"]
to = ["u_clk_mux.u_hi_select_sync.g_stage[*].u_flop", "u_clk_mux.u_lo_select_sync.g_stage[*].u_flop"]
reason = "mux select from clk_mc into both input clocks, forced to clk_hi by the initialization from clk_cfg. The two are joined in an AND, which cannot pulse when one of them changes, and mode changes only once the selected input is open"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.mux_init"]
to = ["u_rate_switch.u_init_sync.g_stage[0].u_flop"]
reason = "clock mux initialization from clk_cfg into clk_mc, for the mux select register"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_mux.hi_active", "u_clk_mux.lo_active"]
reason = "gate-open flags of the mux inputs, synchronized into clk_mc to end the handover and to let the select register reload in a controller reset"

# shadow transfer and rate switch
[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.transfer_req_toggle", "u_config_shadow.transfer_ack_toggle", "u_rate_switch.reload_toggle"]
reason = "shadow transfer request and acknowledge, and the reload request after a controller reset, each a toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.mode_target", "u_register_file.mode_current", "u_register_file.switch_request", "u_rate_switch.busy", "u_rate_switch.mode_write_toggle", "u_register_file.mode_write_ack_toggle"]
reason = "MODE.TARGET, MODE.CURRENT, the switch request and the switch busy flag as levels, and the MODE.CURRENT write and its acknowledge as toggles"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.set0", "u_register_file.set1", "u_register_file.map0", "u_register_file.map1", "u_register_file.control"]
to = ["u_config_shadow.shadow_set0", "u_config_shadow.shadow_set1", "u_config_shadow.shadow_map0", "u_config_shadow.shadow_map1", "u_config_shadow.shadow_control"]
reason = "register writes wait while a transfer is open, and the shadows load on the synchronized transfer_req_toggle. A register reset is not held off by an open transfer"

[[crossing]]
scheme = "qualified"
from = ["u_rate_switch.mode"]
to = ["u_register_file.mode_current"]
reason = "mode is held from the handover until the acknowledge returns, and MODE.CURRENT loads it on the synchronized mode_write_toggle"

# structure
[[allow]]
what = "constant_output"
names = ["cmd_data[1]", "cmd_data[2]", "cmd_data[3]", "cmd_data[4]", "cmd_data[5]", "cmd_data[6]", "cmd_data[7]", "cmd_data[8]", "cmd_data[9]", "cmd_data[10]", "cmd_data[11]", "cmd_data[12]", "cmd_data[13]", "cmd_data[42]"]
reason = "bits 13:1 and 42 of the command bus belong to no field of the encoding (Yerres-SCHED interface, section Command bus), so they are zero for every command"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "registers are 32-bit words at byte addresses and the byte offset is ignored (Yerres-SCHED interface, section Registers), so only cfg_addr[7:2] is decoded"
