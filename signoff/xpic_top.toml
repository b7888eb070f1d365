include = "signoff/xpic_top.limits.toml"
design = "design.json"

# 120,000 cells a partition and 480,000 in the merged top outlast the default time-outs
patience = 4

# result folders of the two layout runs, after their ECO rounds
[vars]
part = "build/flow/results/ihp-sg13g2/xpic_part/eco_final"
top = "build/flow/results/ihp-sg13g2/xpic_top/eco_fast_shift"

[[mode]]
name = "func"
sdc = ["constraints/xpic_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xpic_top.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/xpic_top.mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "xpic_part"
lef = "$part/xpic_part.lef"
gds = "$part/6_final.gds"
lib = { slow = "$part/xpic_part_slow.lib", typical = "$part/xpic_part_typ.lib", fast = "$part/xpic_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan ports stand in the RTL unconnected, and the chains are stitched after global placement"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

[[coverage.exclude]]
module = "interp"
text = ["default: state <= STATE_IDLE;"]
reason = "the sequencer writes only its five state codes, so no input leads to the other three"

[[coverage.exclude]]
module = "mbist"
text = ["default: state_next = STATE_MEN_OFF;"]
reason = "only a power-up value outside the nine state codes reaches the default, and every handover and wsp reset leaves one of the nine"

[[coverage.exclude]]
module = "mbist"
text = ["if (mismatch) begin"]
reason = "a mismatch needs a faulty memory, and the SRAM models of the kit hold every word written"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where the spine's first scan chain changes between the control clock's branch and clk's own tree (integration notes, Test access), open only while the clock of the register before each is low; scan_en holds them out of every functional path"

[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "the register block answers every access OKAY, unmapped addresses and read-only registers included (interface specification, AXI4-Lite)"

[[allow]]
what = "unread_input"
names = ["axi_awprot", "axi_arprot", "axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wstrb[2]", "axi_wstrb[3]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "protection and the byte offset are ignored (interface specification, AXI4-Lite), and every writable field lies in bits 15:0, so the upper half of the write data and its strobes are never stored"

# the maximal deck (front-end and latch-up rules over the flat GDS) ran over 3 h single-threaded
# without ending; a release of over 10,000 cells leaves it out too, and the main deck, density and
# antenna rules still run
[decks]
extra_rules = false
