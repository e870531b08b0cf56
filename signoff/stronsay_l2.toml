include = ["signoff/stronsay_l2.limits.toml", "signoff/stronsay_l2.power.toml"]
design = "design.json"
patience = 16

[files]
synth = "build/stronsay_l2/synth.v"
def = "build/stronsay_l2/final.def"
gds = "build/stronsay_l2/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stronsay_l2/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stronsay_l2/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "l2_bank"
lef = "build/l2_bank/l2_bank.lef"
gds = "build/l2_bank/final.gds"
lib = { slow = "build/l2_bank/l2_bank_SS.lib", typical = "build/l2_bank/l2_bank_TT.lib", fast = "build/l2_bank/l2_bank_FF.lib" }
report = "build/signoff/l2_bank/report.json"

# the top's hand-off views, committed for the chip, equal to a fresh build
[[rebuilt]]
committed = "views/stronsay_l2/stronsay_l2.lef"
built = "build/stronsay_l2/views/stronsay_l2.lef"

[[rebuilt]]
committed = "views/stronsay_l2/stronsay_l2_*.lib"
built = "build/stronsay_l2/views/stronsay_l2_*.lib"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# the register block's fabric-clock scan chain, timed on fabric_clk at the AHB port's budget
[[timing.port]]
name = "scan_in[47]"
modes = ["func"]
input_ns = [0.0, 1.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = "scan_out[47]"
modes = ["func"]
output_ns = [0.0, 1.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

# drivers and loads of every port; the shift mode's budgets for the scan ports and the core
# and register ports, which carry no function while shifting
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

# the project's own checks, each seen to fail on a planted fault
[[fault]]
name = "credit_not_reset"
build = "sed -i '/credit_q <= CREDIT_BITS.(HUB_QUEUE_DEPTH);/d' rtl/l2_port_req.sv"
command = "make xcheck"
says = "XCHECK FAIL"

# the hub queue's control gate without its reset term, in the two forms the mutant check draws (25 and 28)
[[fault]]
name = "control_gate_reset_inverted"
build = '''sed -i "s/(write_valid | order_valid_q.0. | !rst_n)/(write_valid | order_valid_q[0] | !1'b1)/" rtl/l2_hub_queue.sv'''
command = "make xcheck"
says = "XCHECK FAIL"

[[fault]]
name = "control_gate_reset_stuck"
build = '''sed -i "s/(write_valid | order_valid_q.0. | !rst_n)/(write_valid | order_valid_q[0] | 1'b0)/" rtl/l2_hub_queue.sv'''
command = "make xcheck"
says = "XCHECK FAIL"

# clock-domain crossings and resets, as the specification's section on clocks, resets and test states them
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_sync.stage1_q"]
modes = ["func"]
reason = "the core reset's two-flop synchronizer; the release reaches the core logic only through it"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.u_sync.stage1_q"]
modes = ["func"]
reason = "the fabric reset's two-flop synchronizer; the release reaches the register block's fabric side only through it"

[[crossing]]
scheme = "other"
from = ["fabric_rst_n"]
modes = ["func"]
reason = "the raw fabric reset holds the register block's request down in the two fabric edges between its fall and the synchronized reset, because the master is already in reset and the data that the command loads at such an edge is no longer its own. Only the request flop samples it, and the command is loaded at the same edge whatever the request takes. A fall within a setup time of that edge can leave the request either way, and the write then carries the master's own data only if the master's outputs change after that edge, as its reset-to-output delay gives. The slave takes the data at the edge that ends the data phase, so it cannot close that window itself. The raw pin also forces the AHB outputs idle. The bench's resets run drops the reset in the first and in the second cycle of a write's data phase, to BASE and to CTRL, with other data on the bus from the fall, and checks the registers after the release"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["func"]
reason = "the interface asks that an asserted core reset force req_ready and rsp_valid low at once, so the raw reset gates them in the port strips and so reaches the logic behind those handshakes. Every register that it reaches is held by the synchronized core reset from two core cycles after the raw reset asserts until two cycles after it is released, and the minimum reset is eight cycles, so a value that a raw edge disturbs is reset before it is used; the bench's resets run asserts it in mid-traffic, checks both outputs 10 ps later and checks the design after the release"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ahb.request", "u_regs.u_core.ack", "u_regs.u_core.core_active"]
reason = "the register block's four-phase handshake: the AHB side's request into the core clock, the core side's acknowledge and its out-of-reset flag into the fabric clock, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb.command_index", "u_regs.u_ahb.command_write", "u_regs.u_ahb.command_wdata"]
reason = "the command is written before the request rises and held until the acknowledge has fallen; the core side acts once on the rise of its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.rdata"]
to = ["u_regs.u_ahb.ahb_hrdata"]
reason = "read data is held from before the acknowledge rises until the request falls; the AHB side captures it on its synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
reason = "scan data moves only in shift mode; in the functional mode scan_en = 0 selects the functional input at every scan flop of the partitions"

# AHB inputs that the register block has no use for
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]",
  "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]",
  "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]"]
reason = "writes use only CTRL's bits 0 and 1 and BASE's bits 31 to 17, the rest of each register reads as zero, and the slave treats SEQ transfers as NONSEQ, so htrans[0] is not needed"
