include = ["signoff/portlandite.limits.toml", "signoff/portlandite_power.toml"]
design = "design.json"

# About 100,000 cells and seven macros on 5 mm2: every tool gets three times its usual time.
patience = 3

related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/portlandite/results/ihp-sg13g2/portlandite/base/1_2_yosys.v"
odb = "build/portlandite/results/ihp-sg13g2/portlandite/base/6_final.odb"
gds = "build/portlandite/results/ihp-sg13g2/portlandite/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["flow/constraints/portlandite_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/portlandite_shift.sdc"]

# port budgets outside the locked ones
# In shift the functional ports keep their functional budgets, and in func the scan ports keep the quarter
# period that shift gives them.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "drt_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["treq_*", "tap_*"]
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 10.0]

# structure
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "The slave answers OKAY (00) or SLVERR (10) only, so the low bit of each response is always 0."

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "Registers are 32 bits at word-aligned offsets, and byte lanes are chosen by s_axil_wstrb, so the two low address bits are not decoded."

# SRAM macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in at the floorplan and the chains are stitched after global placement. The RTL ties scan_out low."

# resets
[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "In test mode the reset synchronisers are bypassed, so the tester drives both resets straight to the flops."

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "Asynchronous reset of the clk domain, released through its own two-flop synchroniser."

[[crossing]]
scheme = "synchroniser"
from = ["axil_rst_n"]
modes = ["func"]
reason = "Asynchronous reset of the axil_clk domain, released through its own two-flop synchroniser."

# own checks
[[fault]]
name = "banned_clock_buffer"
build = "cp tests/faults/banned_cells.v build/portlandite/results/ihp-sg13g2/portlandite/base/1_2_yosys.v"
command = "make check-banned"
says = "sg13g2_buf_1 on clock net"
