include = "signoff/xpic_top.limits.toml"
design = "design.json"

# 120,000 cells a partition and 480,000 in the merged top outlast the default time-outs
patience = 4

# result folders of the two layout runs
[vars]
part = "build/flow/results/ihp-sg13g2/xpic_part/base"
top = "build/flow/results/ihp-sg13g2/xpic_top/base"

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
