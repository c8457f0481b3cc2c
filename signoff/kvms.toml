include = ["signoff/kvms.limits.toml", "signoff/kvms_power.toml"]
design = "designs/kvms.json"
patience = 3

# The bank's views: the routed abstract for sign-off, the placed one in CI
# (signoff run ... -D bank_views=build/kvms_bank/abstract).
[vars]
bank_views = "build/kvms_bank/abstract_final"

[files]
synth = "build/kvms/synth/kvms.v"
odb = "build/kvms/10_final.odb"
gds = "build/kvms/final/kvms.gds"

[[mode]]
name = "func"
sdc = ["constraints/kvms.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvms.sdc"]

# ports the specification's budgets leave out: sequencer outputs at the
# descriptor link's budget, scan ports at the tester's 20% of the period and
# test_mode at the sequencer's
[[timing.port]]
name = "desc_ready"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "wr_ready"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "kv_error"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.235]
output_ns = [0.0, 0.235]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "test_mode"
modes = ["func", "shift"]
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# clock and reset pins: driver and load only
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# shift: the tester drives and samples every port with 20% of scan_clk outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[allow]]
what = "unread_input"
names = ["desc_data[37]", "desc_data[38]", "desc_data[39]", "desc_data[40]", "desc_data[41]", "desc_data[42]", "desc_data[43]", "desc_data[44]", "desc_data[45]", "desc_data[46]", "desc_data[47]", "desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]"]
reason = "no packet kind uses desc_data bits 59 to 37, which the interface specification says are ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after synthesis and stitches the top's chains after placement"

[[crossing]]
scheme = "reset"
from = ["kv_rst_n"]
modes = ["func"]
reason = "kv_rst_n is asynchronous and enters only the reset synchronizer, whose output resets every register"

[[crossing]]
scheme = "other"
from = ["kv_rst_n"]
modes = ["shift"]
reason = "in test mode the synchronizer is bypassed and the tester drives reset directly"

[[macro]]
name = "kvms_bank"
lef = "$bank_views/kvms_bank.lef"
gds = "build/kvms_bank/final/kvms_bank.gds"
lib = { SS = "$bank_views/kvms_bank_SS.lib", TT = "$bank_views/kvms_bank_TT.lib", FF = "$bank_views/kvms_bank_FF.lib" }

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[coverage.exclude]]
module = "kvms_gather"
text = ["if (read_grant_next && next_read == 5'd31) begin"]
reason = "a next page holds at most RETURN_ENTRIES granted lines until the current page's last pop, so its last read is never granted while it is still the next page"

[[coverage.exclude]]
module = "kvms_reset_sync"
text = ["assign rst_n = test_mode ? async_rst_n : stage3;"]
reason = "test_mode is held at 0 in functional runs, and the bypass is exercised by the scan shift simulation"
