# Sign-off settings shared by both revisions of the write-verify engine

# Modes
[[mode]]
name = "func"
sdc = ["constraints/wve_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wve_shift.sdc"]

# Kit SRAM macros, laid out with run-time LEF copies that give each input pin a gate area for antenna repair
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

# SRAM pins held to the constraints' slew limit
[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/wmask0", "*.u_macro/addr1"]
reason = "the SRAM views limit slew at the address and mask pins to 0.04 ns, which no kit cell meets at the slow corner, so the constraints hold them to 0.75 ns instead"

# Supply feeds at both ends of every met5 strap, where the chip grid continues it
[power]
sources.VPWR = [
    ["met5", 0.8, 16.85], ["met5", 4009.36, 16.85],
    ["met5", 0.8, 75.48], ["met5", 4009.36, 75.48],
    ["met5", 0.8, 184.28], ["met5", 4009.36, 184.28],
    ["met5", 0.8, 293.08], ["met5", 4009.36, 293.08],
    ["met5", 0.8, 401.88], ["met5", 4009.36, 401.88],
    ["met5", 0.8, 485.37], ["met5", 4009.36, 485.37],
    ["met5", 0.8, 510.68], ["met5", 4009.36, 510.68],
    ["met5", 0.8, 619.48], ["met5", 4009.36, 619.48],
    ["met5", 0.8, 728.28], ["met5", 4009.36, 728.28],
    ["met5", 0.8, 837.08], ["met5", 4009.36, 837.08],
    ["met5", 0.8, 945.88], ["met5", 4009.36, 945.88],
    ["met5", 0.8, 1054.68], ["met5", 4009.36, 1054.68],
    ["met5", 0.8, 1163.48], ["met5", 4009.36, 1163.48],
    ["met5", 0.8, 1272.28], ["met5", 4009.36, 1272.28],
    ["met5", 0.8, 1381.08], ["met5", 4009.36, 1381.08],
    ["met5", 0.8, 1489.88], ["met5", 4009.36, 1489.88],
]
sources.VGND = [
    ["met5", 0.8, 13.45], ["met5", 4009.36, 13.45],
    ["met5", 0.8, 129.88], ["met5", 4009.36, 129.88],
    ["met5", 0.8, 238.68], ["met5", 4009.36, 238.68],
    ["met5", 0.8, 347.48], ["met5", 4009.36, 347.48],
    ["met5", 0.8, 456.28], ["met5", 4009.36, 456.28],
    ["met5", 0.8, 488.77], ["met5", 4009.36, 488.77],
    ["met5", 0.8, 565.08], ["met5", 4009.36, 565.08],
    ["met5", 0.8, 673.88], ["met5", 4009.36, 673.88],
    ["met5", 0.8, 782.68], ["met5", 4009.36, 782.68],
    ["met5", 0.8, 891.48], ["met5", 4009.36, 891.48],
    ["met5", 0.8, 1000.28], ["met5", 4009.36, 1000.28],
    ["met5", 0.8, 1109.08], ["met5", 4009.36, 1109.08],
    ["met5", 0.8, 1217.88], ["met5", 4009.36, 1217.88],
    ["met5", 0.8, 1326.68], ["met5", 4009.36, 1326.68],
    ["met5", 0.8, 1435.48], ["met5", 4009.36, 1435.48],
    ["met5", 0.8, 1544.28], ["met5", 4009.36, 1544.28],
]

# Scan added in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Crossings between hclk and clk: four-phase handshake on levels, with the words held while they cross
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_regs.ack", "u_regs.irq_level"]
to = ["u_regs.u_req_sync.meta", "u_ahb.u_ack_sync.meta", "u_ahb.u_irq_sync.meta"]
reason = "the request level crosses from hclk into clk, and the acknowledge and interrupt levels from clk into hclk, each through a two-flop synchronizer; each level holds until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_write", "u_ahb.req_addr", "u_ahb.req_wdata"]
to = ["u_regs.access_write", "u_regs.access_addr", "u_regs.access_wdata"]
reason = "the request's write flag, address and write data stay in their hclk registers while the request is high, and clk loads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata"]
to = ["u_ahb.ahb_hrdata"]
reason = "the read data stays in its clk register from the acknowledge until the request falls, and hclk loads it only after the synchronized acknowledge"

# Raw core reset into its reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta", "u_core_reset.sync", "u_ahb.u_core_sync.meta", "u_ahb.u_core_sync.sync"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its clk reset synchronizer; it also sets the core-in-reset flag, an hclk reset synchronizer whose output the bus state machine reads through one more register"

# Inputs that the design never reads
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "registers are word-wide and word-aligned, so the byte address bits are ignored (Interface specification, AHB-Lite port)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, which is all the slave needs"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
         "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field lies above bit 19, so synthesis keeps no register for the upper write data bits"
