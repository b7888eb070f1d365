include = "signoff/xpic_top.limits.toml"
design = "design.json"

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
lef = "build/flow/results/ihp-sg13g2/xpic_part/base/xpic_part.lef"
gds = "build/flow/results/ihp-sg13g2/xpic_part/base/6_final.gds"
lib = { slow = "build/flow/results/ihp-sg13g2/xpic_part/base/xpic_part_slow.lib", typical = "build/flow/results/ihp-sg13g2/xpic_part/base/xpic_part_typ.lib", fast = "build/flow/results/ihp-sg13g2/xpic_part/base/xpic_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan ports stand in the RTL unconnected, and the chains are stitched after global placement"

[files]
synth = "build/flow/results/ihp-sg13g2/xpic_top/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/xpic_top/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/xpic_top/base/6_final.gds"
