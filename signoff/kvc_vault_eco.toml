include = "signoff/kvc_vault.limits.toml"
name = "kvc_vault-eco"
design = "designs/kvc_vault_eco.json"

# Release 1.1: the four-activate window, carried into the routed release 1.0 database by the ECO
# stages (flow/eco). The synthesized netlist is that of the patched RTL.
[files]
synth = "build/eco/kvc_vault/synth/kvc_vault.v"
def = "build/eco/kvc_vault/final.def"
gds = "build/eco/kvc_vault/final.gds"

[frozen]
start = "build/flow/kvc_vault/final.def"
keep = ["pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/kvc_vault_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvc_vault_shift.sdc"]

# PORT BUDGETS
# Of the 800 ps between a top register and a vault register, 24 ps are uncertainty, 120 ps skew
# across the hierarchy and 456 ps the top's, which leaves 200 ps to the vault.
[[timing.port]]
name = ["req_*", "rsp_*", "reg_*", "rst_core_n"]
modes = ["func"]
input_ns = [0.0, 0.576]
output_ns = [0.0, 0.576]

# The top's TSV budgets less 40 ps for its port wires, against the forwarded clock at tsv_ck.
[[timing.port]]
name = ["tsv*"]
modes = ["func"]
input_ns = [0.0, 0.76]
output_ns = [0.0, 0.6]
against = "pin"

# Test ports carry nothing in functional operation. The top keeps 400 ps for its scan_en tree.
[[timing.port]]
name = ["test_mode", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the ck_core tree to the ck_dram tree"

[[allow]]
what = "unread_input"
names = ["reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register bus is 32 bits wide; the widest vault register (T_REFI) holds 13 of them"

# RELEASE 1.0 RTL
# The bench with the four-activate check must fail on the frozen RTL: the copy drops the RTL
# patch and rebuilds the patched sources without it.
[[fault]]
name = "frozen_rtl"
build = "rm eco/t_faw/rtl.patch && make eco-sources"
fails = "bench"

# ECO TARGETS
# Bounds from the size of the change (runs/eco_t_faw.rst): the patch adds 674 cells and frees 83.
# At most one repair cell for each new cell, the dead cells and as many again, resizing within 5%
# of the partition's 77,000 cells, no old cell moved beyond the new ones' count, and at most twice
# the 1,549 nets whose pins the patch changes routed again.
[[goal]]
figure = "cells_added"
max = 1348

[[goal]]
figure = "cells_removed"
max = 166

[[goal]]
figure = "cells_resized"
max = 3850

[[goal]]
figure = "cells_moved"
max = 674

[[goal]]
figure = "nets_rerouted"
max = 3098
