include = "signoff/kvc_vault.limits.toml"
design = "designs/kvc_vault.json"

[files]
synth = "build/flow/kvc_vault/synth/kvc_vault.v"
def = "build/flow/kvc_vault/final.def"
gds = "build/flow/kvc_vault/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kvc_vault_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvc_vault_shift.sdc"]

# PORT BUDGETS
# Of the 800 ps between a top register and a vault register, 24 ps are uncertainty, 120 ps skew
# across the hierarchy and 456 ps the top's, which leaves 200 ps to the vault. The top holds an
# input for 20 ps after the mean arrival (design plan, Vault buses).
[[timing.port]]
name = ["req_*", "rsp_*", "reg_*", "rst_core_n"]
modes = ["func"]
input_ns = [0.02, 0.576]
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

# In shift the top takes the first 20 ps of hold at the bus ports (design plan, Vault buses).
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.02, 4.0]
output_ns = [0.02, 4.0]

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

# FAULTS
# The bench's stream_refresh and refresh_deadline runs must fail on the refresh of release 1.0,
# which refreshed a bank under an open-row stream and let a bank with T_RC above T_RAS + T_RP
# go past T_REFI.
[[fault]]
patch = "tests/faults/refresh_fixed_turns.patch"
fails = "bench"

# The refresh_deadline run must fail on the refresh of release 1.1, whose lead from a bank's turn
# to its due time moved with the timing registers, so that one legal write left a bank past
# T_REFI, and whose block span left a bank with a waiting request no room for an activate at
# T_REFI 400 with T_RC 255 and T_RFC 135.
[[fault]]
patch = "tests/faults/refresh_moving_lead.patch"
fails = "bench"

# The stream runs must fail on the refresh of release 1.2, whose room test kept the T_REFI in
# force at a bank's last refresh, so that after a raise a bank took no activate until its next
# refresh, and whose early span fell to 0 for a few cycles after a T_REFI write and then waited
# 16 turns to rise again.
[[fault]]
patch = "tests/faults/refresh_room_at_refresh.patch"
fails = "bench"
