include = "signoff/kvc_quadrant.limits.toml"
design = "designs/kvc_quadrant.json"

[files]
synth = "build/flow/kvc_quadrant/synth/kvc_quadrant.v"
def = "build/flow/kvc_quadrant/final.def"
gds = "build/flow/kvc_quadrant/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kvc_quadrant_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvc_quadrant_shift.sdc"]

# PORT BUDGETS
# Test ports carry nothing in functional operation.
[[timing.port]]
name = ["test_mode", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[macro]]
name = "kvc_vault"
lef = "build/flow/kvc_vault/kvc_vault.lef"
gds = "build/flow/kvc_vault/final.gds"
lib = { slow = "build/flow/kvc_vault/kvc_vault_SS.lib", typical = "build/flow/kvc_vault/kvc_vault_TT.lib", fast = "build/flow/kvc_vault/kvc_vault_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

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
reason = "lockup latches where a scan chain passes from one clock tree to another"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized into ck_core and ck_link by kvc_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_link_n"]
modes = ["shift"]
reason = "in shift the synchronizers are plain scan flops on ck_scan"

# LINK FIFOS AND CREDITS
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.wr_gray", "u_rx_fifo.rd_gray", "u_tx_fifo.wr_gray", "u_tx_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, each bit through kvc_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.u_wr_control.*", "u_rx_fifo.u_rd_control.*", "u_tx_fifo.u_wr_control.*", "u_tx_fifo.u_rd_control.*"]
reason = "the FIFO sides' up flags of the stop, clear and run handshake, through kvc_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.free_gray0", "u_ingress.free_gray1"]
reason = "Gray-coded counters of freed ingress places, each bit through kvc_sync into ck_link"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.storage", "u_tx_fifo.storage"]
reason = "FIFO words, read only behind the synchronized write pointer"
