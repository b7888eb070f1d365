include = "signoff/xpic_part.limits.toml"
design = "designs/xpic_part.json"

# 120,000 cells a partition and 480,000 in the merged top outlast the default time-outs
patience = 4

# result folders of the layout run, after its ECO round
[vars]
part = "build/flow/results/ihp-sg13g2/xpic_part/eco_final"

# spine interface: every partition port is registered, so each side takes half the period
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 20

# the SRAM views' A_DOUT limit of 6.4e-14 pF is a unit slip for 64 fF, which the SDC sets
[[timing.macro_pin]]
name = ["u_hest0.u_macro/A_DOUT*", "u_hest1.u_macro/A_DOUT*", "u_wt0.u_macro/A_DOUT*", "u_wt1.u_macro/A_DOUT*", "u_rxbuf.u_macro/A_DOUT*"]
reason = "the SRAM views give A_DOUT a max capacitance of 6.4e-14 pF, which no cell meets; the SDC holds these pins to 64 fF"

[[mode]]
name = "func"
sdc = ["constraints/xpic_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xpic_part.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/xpic_part.mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan ports stand in the RTL unconnected, and the chains are stitched after global placement"

[files]
synth = "$part/1_2_yosys.v"
odb = "$part/6_final.odb"
gds = "$part/6_final.gds"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's resets come through the spine's synchronizers, which hold the test bypass, and its clock gates open on scan_en, so the port only keeps every copy's test interface alike"

# the maximal deck (front-end and latch-up rules over the flat GDS) ran over 3 h single-threaded
# without ending; a release of over 10,000 cells leaves it out too, and the main deck, density and
# antenna rules still run
[decks]
extra_rules = false
