include = "signoff/dbf_top.limits.toml"
design = "design.json"

# The top holds about 83,000 cells flat with its partitions
patience = 3

# The partition's views: CI points this at the views of the placed partition
[vars]
beam_views = "build/flow/dbf_beam/views"

[files]
synth = "build/flow/dbf_top/results/1_synth.v"
odb = "build/flow/dbf_top/final.odb"
gds = "build/flow/dbf_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dbf_top.sdc"]
vars = { DBF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dbf_top.sdc"]
vars = { DBF_MODE = "shift" }

[[macro]]
name = "dbf_pll"
lef = "views/dbf_pll.lef"
lib = { slow = "views/dbf_pll_ss_100C_1v60.lib", typical = "views/dbf_pll_tt_025C_1v80.lib", fast = "views/dbf_pll_ff_n40C_1v95.lib" }
netlist = "views/dbf_pll.spice"
model = ["tb/models/dbf_pll.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "dbf_beam"
lef = "$beam_views/dbf_beam.lef"
gds = "build/flow/dbf_beam/final.gds"
lib = { slow = "$beam_views/dbf_beam_ss_100C_1v60.lib", typical = "$beam_views/dbf_beam_tt_025C_1v80.lib", fast = "$beam_views/dbf_beam_ff_n40C_1v95.lib" }
# The top compares the partition's layout with the netlist of its final database
netlist = "$beam_views/dbf_beam.cdl"

[[timing.port]]
name = "elem_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
output_ns = [0.0, 6.1]

[[timing.port]]
name = "beam_*"
modes = ["shift"]
output_ns = [0.0, 6.1]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# The SRAMs' Liberty sets 0.04 ns on these inputs, which no cell of the kit
# can drive; they are held to the SDC's design-wide transition limit instead.
[[timing.macro_pin]]
name = ["u_align_a.u_macro/addr0", "u_align_a.u_macro/addr1", "u_align_a.u_macro/wmask0", "u_align_b.u_macro/addr0", "u_align_b.u_macro/addr1", "u_align_b.u_macro/wmask0",
        "u_coef0.u_macro/addr0", "u_coef0.u_macro/addr1", "u_coef0.u_macro/wmask0", "u_coef1.u_macro/addr0", "u_coef1.u_macro/addr1", "u_coef1.u_macro/wmask0",
        "u_coef2.u_macro/addr0", "u_coef2.u_macro/addr1", "u_coef2.u_macro/wmask0", "u_coef3.u_macro/addr0", "u_coef3.u_macro/addr1", "u_coef3.u_macro/wmask0"]
reason = "the macro's 0.04 ns input transition limit lies below what any kit cell gives"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after synthesis"

# The scan stitch puts a lockup latch where a chain passes from the core tree
# to the reference tree
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latch (sky130_fd_sc_hd__dlxtn_1) between clock branches on a chain"

# Clock-domain crossings of the specification
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q"]
reason = "core reset pin, asserted at once and released on core_clk by u_core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_ref_ctrl.release_q"]
reason = "the reference controller's core reset request, ANDed with core_rst_n ahead of u_core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["ref_rst_n"]
to = ["u_ref_ctrl.u_reset_sync.stage1_q", "u_ref_ctrl.u_reset_sync.stage2_q"]
reason = "reference reset pin, released on ref_clk by the reference controller's synchronizer"

# The scan stitch ends chain 4 with the reference domain's northernmost flop
[[crossing]]
scheme = "other"
from = ["u_ref_ctrl.lock_lost"]
to = ["scan_out"]
reason = "the last flop of chain 4 drives scan_out[4], which is read only in shift, where both run on test_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ref_ctrl.lock_lost"]
reason = "lock-lost flag of the reference domain, two stages in u_lock_lost_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ref_ctrl.lock_count_q"]
to = ["u_lock_sync.stage1_q"]
reason = "the lock counter's top bit is the qualified lock, two stages in u_lock_sync"

