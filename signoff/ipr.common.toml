# Sign-off settings shared by the delivered layout (ipr.toml) and the spare-cell base of the metal-only ECO
# (ipr_base.toml): modes, macros, inserted scan, allowed latches, power and clock-domain crossings.

[[mode]]
name = "func"
sdc = ["constraints/ipr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipr_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches on the scan links between branch clock trees, open while the launching clock is low, so that shift needs no hold delay across branches"

[power]
mode = "func"
workload = "test=workload"

[[crossing]]
scheme = "synchroniser"
from = ["u_afifo.wr_gray", "u_afifo.rd_gray"]
reason = "Gray-coded FIFO pointers, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_afifo.g_entry*.word"]
reason = "FIFO words are read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_prs_n"]
modes = ["func"]
reason = "each reset port enters a reset synchronizer in each clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_prs_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, so the ports reach the registers directly"
