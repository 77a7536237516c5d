# Flutemouth-RPR sign-off configuration, engineering change strip_fill_wait (release 1.3)
#
# The design is the patched copy that make builds under build/eco, with the
# counter_clear patches first, and the layout is the ECO's database, made
# from the release 1.2 final database.

include = ["signoff/rpr.limits.toml", "signoff/rpr_strip_fill_wait.swept.toml"]
design = "build/eco/strip_fill_wait/src/design.json"

[files]
synth = "build/eco/strip_fill_wait/synth/1_2_yosys.v"
odb = "build/eco/strip_fill_wait/6_final.odb"
gds = "build/eco/strip_fill_wait/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpr_shift.sdc"]

# scan ports in functional mode, where they carry nothing: chain 15 on pclk,
# the others on clk
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

# scan ports in shift mode, 20% of the 10 ns shift period
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# functional ports in shift mode keep their functional budgets
[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "pred_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "bus_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan stage swaps the flops for SDFH and stitches the chains after synthesis; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each sampled by its own two-flop rpr_reset_sync"

# handshake flags between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_req", "u_apb_regs.snap_req", "u_apb_regs.reset_flag",
        "u_cfg_shadow.cfg_ack", "u_cfg_shadow.snap_ack", "u_cfg_shadow.reset_flag",
        "u_cfg_shadow.need_cfg", "u_cfg_shadow.idle_flag"]
reason = "level request, acknowledge and status flags, each registered in its own domain and sampled by a two-flop rpr_sync"

# held configuration and snapshot words
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.chroma", "u_apb_regs.enable", "u_apb_regs.g_cur_win[*].value",
        "u_apb_regs.g_ref_win[*].g_byte[*].value"]
to = ["u_cfg_shadow.shadow"]
reason = "the APB side holds the registers while cfg_req is high and until cfg_ack returns, and the clk side loads the shadow only on the synchronized cfg_req"

# The counter write's flag and index stay in pclk's access registers from
# the setup phase until pready, and clk clears the addressed counter only in
# the snapshot load that the synchronized snap_req starts.
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.pwrite_q", "u_apb_regs.paddr_q"]
to = ["u_cfg_shadow.g_counter[*].value", "u_cfg_shadow.g_counter[*].u_gate.u_icg.ENA"]
reason = "the write flag and counter index are held from the setup phase until pready, which comes only after snap_ack, and clk uses them only in the snapshot load on the synchronized snap_req"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_shadow.snap_data"]
to = ["u_apb_regs.apb_prdata"]
reason = "the clk side holds the counter snapshot from snap_ack until snap_req falls, and the APB read data takes it only on the synchronized snap_ack"

[[macro]]
name = "fakeram_256x64"

# reserved fields of the interface
[[allow]]
what = "constant_output"
names = ["req_data[36]", "req_data[37]", "req_data[38]", "req_data[39]", "req_data[40]", "req_data[41]", "req_data[42]", "req_data[43]", "req_data[44]", "req_data[45]", "req_data[46]", "req_data[47]", "req_data[48]", "req_data[49]", "req_data[50]", "req_data[51]", "req_data[52]", "req_data[53]", "req_data[54]", "req_data[55]", "req_data[56]", "req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]", "req_data[61]", "req_data[62]", "req_data[63]"]
reason = "request bits 63:36 are reserved and driven to zero"

[[allow]]
what = "unread_input"
names = ["cmd_data[109]", "cmd_data[110]", "cmd_data[111]", "cmd_data[112]", "cmd_data[113]", "cmd_data[114]", "cmd_data[115]", "cmd_data[116]", "cmd_data[117]", "cmd_data[118]", "cmd_data[119]", "cmd_data[120]", "cmd_data[121]", "cmd_data[122]", "cmd_data[123]", "cmd_data[124]", "cmd_data[125]", "cmd_data[126]", "cmd_data[127]"]
reason = "command bits 127:109 are reserved and must be zero"

[[allow]]
what = "unread_input"
names = ["apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]"]
reason = "the registers give every access the same response, whatever its protection type"

# outline, fixed at the RTL freeze
[[goal]]
figure = "die_width_um"
min = 224.36
max = 224.38

[[goal]]
figure = "die_height_um"
min = 149.57
max = 149.59

# The ECO starts from the release 1.2 final database. Every start cell keeps
# its place, except the cells that the ECO swept: the old cones of the
# changed registers and the hold cells on them, which drive nothing after
# the change (signoff/rpr_strip_fill_wait.swept.toml, written by
# flow/eco_frozen_except.py from the ECO stage's list). Fill is taken out
# before the new cells are placed and put in again after.
[frozen]
start = "build/eco/counter_clear/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the swept cells are the replaced logic cones and their hold cells, left without loads by the change"

# The new logic is the cones of CNT_FILL_WAIT's event register and of the
# window's event clock gate from the resynthesized patch (268 cells). The
# place stage added no repair cell, and the setup repair after the route
# added 6 buffers, 274 cells in all (runs/eco_strip_fill_wait.rst).
[[goal]]
figure = "cells_added"
max = 280

# the swept old cone cells, as listed
[[goal]]
figure = "cells_removed"
max = 6

# Only threshold-voltage swaps are allowed after the route.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 100

# The 391 nets of the new cones and the start nets whose pins changed, the
# 12 held nets that the route's second round freed, the 6 new nets of the
# setup repair's buffers and the 6 nets of the swept cells, which are gone:
# 415, with room for nets that a repair pass frees.
[[goal]]
figure = "nets_rerouted"
max = 430

# Timing no worse than release 1.1's, as in release 1.2. In functional mode
# each corner keeps its 1.1 figure. Shift mode times the counter clear's pclk
# to clk paths under the 1000 ps bound of functional mode, so it is held to
# 1.1's worst setup of any mode (+15.0 ps at SS) and its hold to 1.1's.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0150

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.1826

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.2376

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.0098

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.0074

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0046

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.0150

[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 0.0150

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 0.0150

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.0098

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.0074

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0046

# Hand-off Liberty views of release 1.3, committed from the views of the ECO
# database and compared with each new build (doc/release.rst).
[[rebuilt]]
committed = "views/strip_fill_wait/rpr_ss.lib"
built = "build/eco/strip_fill_wait/views/rpr_ss.lib"

[[rebuilt]]
committed = "views/strip_fill_wait/rpr_ff.lib"
built = "build/eco/strip_fill_wait/views/rpr_ff.lib"
