# Rila-GRS top: sign-off configuration

include = "signoff/grs_top.limits.toml"
design = "design.json"
patience = 3

# axi_clk is divided from clk outside the block, with a fixed phase
related_clocks = [["clk", "axi_clk"]]

[vars]
tile = "build/grs_tile"
dir = "build/grs_top"

[[mode]]
name = "func"
sdc = ["sdc/grs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/grs_top_shift.sdc"]

[files]
synth = "$dir/1_synth.v"
odb = "$dir/6_final.odb"
gds = "$dir/6_final.gds"

# Scan chains are stitched after global placement, through the top's
# registers and the tiles; scan_en stays low in func. Stitching rewires the
# tiles' scan_in pins to the top's strips, and a tile reads them only while
# scan_en is high, as its own [[inserted]] entry states, so they are held
# at 0 for the comparison.
[[inserted]]
hold = { scan_en = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the scan chains by location after global placement, through the top's registers and the tiles' scan_in pins"

# The slave answers only OKAY or SLVERR, so bit 0 of each response is 0
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY (00) or SLVERR (10), so bit 0 is always 0"

# Addresses are byte addresses of 32-bit registers; bits 1:0 are ignored
# (interface, AXI4-Lite slave)
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "address bits 1:0 select a byte within a 32-bit register and are ignored"

[[macro]]
name = "grs_tile"
lef = "$tile/grs_tile.lef"
gds = "$tile/6_final.gds"
lib = { slow = "$tile/grs_tile_slow.lib", typical = "$tile/grs_tile_typical.lib", fast = "$tile/grs_tile_fast.lib" }

# Port budgets that the limits leave open: resets in func get half a period
# of their own clock, scan ports a fifth, and every port in shift a fifth of
# the scan period
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = "axi_rst_n"
modes = ["shift"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = "cal_*"
modes = ["shift"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = "trk_in*"
modes = ["shift"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = "trk_out*"
modes = ["shift"]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "list_*"
modes = ["shift"]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Events in which the bench checked that a masked link's clusters are
# missing, to the cycle at each boundary (14 in this bench)
[[goal]]
figure = "bench_mask_events_checked"
min = 14

# Bump feed points, written by scripts/top_bump_sources.tcl from the top's power grid
[power]
sources.VDD = [
  ["M9", 26.700, 15.000],
  ["M9", 26.700, 20.000],
  ["M9", 26.700, 25.000],
  ["M9", 26.700, 30.000],
  ["M9", 26.700, 35.000],
  ["M9", 16.700, 15.000],
  ["M9", 16.700, 20.000],
  ["M9", 16.700, 25.000],
  ["M9", 16.700, 30.000],
  ["M9", 16.700, 35.000],
  ["M9", 76.700, 65.000],
  ["M9", 76.700, 70.000],
  ["M9", 76.700, 75.000],
  ["M9", 76.700, 80.000],
  ["M9", 76.700, 85.000],
  ["M9", 66.700, 65.000],
  ["M9", 66.700, 70.000],
  ["M9", 66.700, 75.000],
  ["M9", 66.700, 80.000],
  ["M9", 66.700, 85.000],
  ["M9", 126.700, 15.000],
  ["M9", 126.700, 20.000],
  ["M9", 126.700, 25.000],
  ["M9", 126.700, 30.000],
  ["M9", 126.700, 35.000],
  ["M9", 116.700, 15.000],
  ["M9", 116.700, 20.000],
  ["M9", 116.700, 25.000],
  ["M9", 116.700, 30.000],
  ["M9", 116.700, 35.000],
  ["M9", 176.700, 65.000],
  ["M9", 176.700, 70.000],
  ["M9", 176.700, 75.000],
  ["M9", 176.700, 80.000],
  ["M9", 176.700, 85.000],
  ["M9", 166.700, 65.000],
  ["M9", 166.700, 70.000],
  ["M9", 166.700, 75.000],
  ["M9", 166.700, 80.000],
  ["M9", 166.700, 85.000],
  ["M9", 226.700, 15.000],
  ["M9", 226.700, 20.000],
  ["M9", 226.700, 25.000],
  ["M9", 226.700, 30.000],
  ["M9", 226.700, 35.000],
  ["M9", 216.700, 15.000],
  ["M9", 216.700, 20.000],
  ["M9", 216.700, 25.000],
  ["M9", 216.700, 30.000],
  ["M9", 216.700, 35.000],
  ["M9", 276.700, 65.000],
  ["M9", 276.700, 70.000],
  ["M9", 276.700, 75.000],
  ["M9", 276.700, 80.000],
  ["M9", 276.700, 85.000],
  ["M9", 266.700, 65.000],
  ["M9", 266.700, 70.000],
  ["M9", 266.700, 75.000],
  ["M9", 266.700, 80.000],
  ["M9", 266.700, 85.000],
  ["M9", 326.700, 15.000],
  ["M9", 326.700, 20.000],
  ["M9", 326.700, 25.000],
  ["M9", 326.700, 30.000],
  ["M9", 326.700, 35.000],
  ["M9", 316.700, 15.000],
  ["M9", 316.700, 20.000],
  ["M9", 316.700, 25.000],
  ["M9", 316.700, 30.000],
  ["M9", 316.700, 35.000],
  ["M9", 376.700, 65.000],
  ["M9", 376.700, 70.000],
  ["M9", 376.700, 75.000],
  ["M9", 376.700, 80.000],
  ["M9", 376.700, 85.000],
  ["M9", 366.700, 65.000],
  ["M9", 366.700, 70.000],
  ["M9", 366.700, 75.000],
  ["M9", 366.700, 80.000],
  ["M9", 366.700, 85.000],
  ["M9", 426.700, 15.000],
  ["M9", 426.700, 20.000],
  ["M9", 426.700, 25.000],
  ["M9", 426.700, 30.000],
  ["M9", 426.700, 35.000],
  ["M9", 416.700, 15.000],
  ["M9", 416.700, 20.000],
  ["M9", 416.700, 25.000],
  ["M9", 416.700, 30.000],
  ["M9", 416.700, 35.000],
  ["M9", 476.700, 65.000],
  ["M9", 476.700, 70.000],
  ["M9", 476.700, 75.000],
  ["M9", 476.700, 80.000],
  ["M9", 476.700, 85.000],
  ["M9", 466.700, 65.000],
  ["M9", 466.700, 70.000],
  ["M9", 466.700, 75.000],
  ["M9", 466.700, 80.000],
  ["M9", 466.700, 85.000],
  ["M9", 526.700, 15.000],
  ["M9", 526.700, 20.000],
  ["M9", 526.700, 25.000],
  ["M9", 526.700, 30.000],
  ["M9", 526.700, 35.000],
  ["M9", 516.700, 15.000],
  ["M9", 516.700, 20.000],
  ["M9", 516.700, 25.000],
  ["M9", 516.700, 30.000],
  ["M9", 516.700, 35.000],
  ["M9", 576.700, 65.000],
  ["M9", 576.700, 70.000],
  ["M9", 576.700, 75.000],
  ["M9", 576.700, 80.000],
  ["M9", 576.700, 85.000],
  ["M9", 566.700, 65.000],
  ["M9", 566.700, 70.000],
  ["M9", 566.700, 75.000],
  ["M9", 566.700, 80.000],
  ["M9", 566.700, 85.000],
  ["M9", 626.700, 15.000],
  ["M9", 626.700, 20.000],
  ["M9", 626.700, 25.000],
  ["M9", 626.700, 30.000],
  ["M9", 626.700, 35.000],
  ["M9", 616.700, 15.000],
  ["M9", 616.700, 20.000],
  ["M9", 616.700, 25.000],
  ["M9", 616.700, 30.000],
  ["M9", 616.700, 35.000],
  ["M9", 676.700, 65.000],
  ["M9", 676.700, 70.000],
  ["M9", 676.700, 75.000],
  ["M9", 676.700, 80.000],
  ["M9", 676.700, 85.000],
  ["M9", 666.700, 65.000],
  ["M9", 666.700, 70.000],
  ["M9", 666.700, 75.000],
  ["M9", 666.700, 80.000],
  ["M9", 666.700, 85.000],
  ["M9", 726.700, 15.000],
  ["M9", 726.700, 20.000],
  ["M9", 726.700, 25.000],
  ["M9", 726.700, 30.000],
  ["M9", 726.700, 35.000],
  ["M9", 716.700, 15.000],
  ["M9", 716.700, 20.000],
  ["M9", 716.700, 25.000],
  ["M9", 716.700, 30.000],
  ["M9", 716.700, 35.000],
  ["M9", 776.700, 65.000],
  ["M9", 776.700, 70.000],
  ["M9", 776.700, 75.000],
  ["M9", 776.700, 80.000],
  ["M9", 776.700, 85.000],
  ["M9", 766.700, 65.000],
  ["M9", 766.700, 70.000],
  ["M9", 766.700, 75.000],
  ["M9", 766.700, 80.000],
  ["M9", 766.700, 85.000],
  ["M9", 826.700, 15.000],
  ["M9", 826.700, 20.000],
  ["M9", 826.700, 25.000],
  ["M9", 826.700, 30.000],
  ["M9", 826.700, 35.000],
  ["M9", 816.700, 15.000],
  ["M9", 816.700, 20.000],
  ["M9", 816.700, 25.000],
  ["M9", 816.700, 30.000],
  ["M9", 816.700, 35.000],
  ["M9", 876.700, 65.000],
  ["M9", 876.700, 70.000],
  ["M9", 876.700, 75.000],
  ["M9", 876.700, 80.000],
  ["M9", 876.700, 85.000],
  ["M9", 866.700, 65.000],
  ["M9", 866.700, 70.000],
  ["M9", 866.700, 75.000],
  ["M9", 866.700, 80.000],
  ["M9", 866.700, 85.000],
  ["M9", 926.700, 15.000],
  ["M9", 926.700, 20.000],
  ["M9", 926.700, 25.000],
  ["M9", 926.700, 30.000],
  ["M9", 926.700, 35.000],
  ["M9", 916.700, 15.000],
  ["M9", 916.700, 20.000],
  ["M9", 916.700, 25.000],
  ["M9", 916.700, 30.000],
  ["M9", 916.700, 35.000],
  ["M9", 976.700, 65.000],
  ["M9", 976.700, 70.000],
  ["M9", 976.700, 75.000],
  ["M9", 976.700, 80.000],
  ["M9", 976.700, 85.000],
  ["M9", 966.700, 65.000],
  ["M9", 966.700, 70.000],
  ["M9", 966.700, 75.000],
  ["M9", 966.700, 80.000],
  ["M9", 966.700, 85.000],
  ["M9", 1026.700, 15.000],
  ["M9", 1026.700, 20.000],
  ["M9", 1026.700, 25.000],
  ["M9", 1026.700, 30.000],
  ["M9", 1026.700, 35.000],
  ["M9", 1016.700, 15.000],
  ["M9", 1016.700, 20.000],
  ["M9", 1016.700, 25.000],
  ["M9", 1016.700, 30.000],
  ["M9", 1016.700, 35.000],
  ["M9", 1076.700, 65.000],
  ["M9", 1076.700, 70.000],
  ["M9", 1076.700, 75.000],
  ["M9", 1076.700, 80.000],
  ["M9", 1076.700, 85.000],
  ["M9", 1066.700, 65.000],
  ["M9", 1066.700, 70.000],
  ["M9", 1066.700, 75.000],
  ["M9", 1066.700, 80.000],
  ["M9", 1066.700, 85.000],
  ["M9", 1126.700, 15.000],
  ["M9", 1126.700, 20.000],
  ["M9", 1126.700, 25.000],
  ["M9", 1126.700, 30.000],
  ["M9", 1126.700, 35.000],
  ["M9", 1116.700, 15.000],
  ["M9", 1116.700, 20.000],
  ["M9", 1116.700, 25.000],
  ["M9", 1116.700, 30.000],
  ["M9", 1116.700, 35.000],
  ["M9", 1176.700, 65.000],
  ["M9", 1176.700, 70.000],
  ["M9", 1176.700, 75.000],
  ["M9", 1176.700, 80.000],
  ["M9", 1176.700, 85.000],
  ["M9", 1166.700, 65.000],
  ["M9", 1166.700, 70.000],
  ["M9", 1166.700, 75.000],
  ["M9", 1166.700, 80.000],
  ["M9", 1166.700, 85.000],
  ["M9", 1226.700, 15.000],
  ["M9", 1226.700, 20.000],
  ["M9", 1226.700, 25.000],
  ["M9", 1226.700, 30.000],
  ["M9", 1226.700, 35.000],
  ["M9", 1216.700, 15.000],
  ["M9", 1216.700, 20.000],
  ["M9", 1216.700, 25.000],
  ["M9", 1216.700, 30.000],
  ["M9", 1216.700, 35.000],
]
sources.VSS = [
  ["M9", 31.700, 65.000],
  ["M9", 31.700, 70.000],
  ["M9", 31.700, 75.000],
  ["M9", 31.700, 80.000],
  ["M9", 21.700, 65.000],
  ["M9", 21.700, 70.000],
  ["M9", 21.700, 75.000],
  ["M9", 21.700, 80.000],
  ["M9", 81.700, 15.000],
  ["M9", 81.700, 20.000],
  ["M9", 81.700, 25.000],
  ["M9", 81.700, 30.000],
  ["M9", 81.700, 35.000],
  ["M9", 71.700, 15.000],
  ["M9", 71.700, 20.000],
  ["M9", 71.700, 25.000],
  ["M9", 71.700, 30.000],
  ["M9", 71.700, 35.000],
  ["M9", 131.700, 65.000],
  ["M9", 131.700, 70.000],
  ["M9", 131.700, 75.000],
  ["M9", 131.700, 80.000],
  ["M9", 121.700, 65.000],
  ["M9", 121.700, 70.000],
  ["M9", 121.700, 75.000],
  ["M9", 121.700, 80.000],
  ["M9", 181.700, 15.000],
  ["M9", 181.700, 20.000],
  ["M9", 181.700, 25.000],
  ["M9", 181.700, 30.000],
  ["M9", 181.700, 35.000],
  ["M9", 171.700, 15.000],
  ["M9", 171.700, 20.000],
  ["M9", 171.700, 25.000],
  ["M9", 171.700, 30.000],
  ["M9", 171.700, 35.000],
  ["M9", 231.700, 65.000],
  ["M9", 231.700, 70.000],
  ["M9", 231.700, 75.000],
  ["M9", 231.700, 80.000],
  ["M9", 221.700, 65.000],
  ["M9", 221.700, 70.000],
  ["M9", 221.700, 75.000],
  ["M9", 221.700, 80.000],
  ["M9", 281.700, 15.000],
  ["M9", 281.700, 20.000],
  ["M9", 281.700, 25.000],
  ["M9", 281.700, 30.000],
  ["M9", 281.700, 35.000],
  ["M9", 271.700, 15.000],
  ["M9", 271.700, 20.000],
  ["M9", 271.700, 25.000],
  ["M9", 271.700, 30.000],
  ["M9", 271.700, 35.000],
  ["M9", 331.700, 65.000],
  ["M9", 331.700, 70.000],
  ["M9", 331.700, 75.000],
  ["M9", 331.700, 80.000],
  ["M9", 321.700, 65.000],
  ["M9", 321.700, 70.000],
  ["M9", 321.700, 75.000],
  ["M9", 321.700, 80.000],
  ["M9", 381.700, 15.000],
  ["M9", 381.700, 20.000],
  ["M9", 381.700, 25.000],
  ["M9", 381.700, 30.000],
  ["M9", 381.700, 35.000],
  ["M9", 371.700, 15.000],
  ["M9", 371.700, 20.000],
  ["M9", 371.700, 25.000],
  ["M9", 371.700, 30.000],
  ["M9", 371.700, 35.000],
  ["M9", 431.700, 65.000],
  ["M9", 431.700, 70.000],
  ["M9", 431.700, 75.000],
  ["M9", 431.700, 80.000],
  ["M9", 421.700, 65.000],
  ["M9", 421.700, 70.000],
  ["M9", 421.700, 75.000],
  ["M9", 421.700, 80.000],
  ["M9", 481.700, 15.000],
  ["M9", 481.700, 20.000],
  ["M9", 481.700, 25.000],
  ["M9", 481.700, 30.000],
  ["M9", 481.700, 35.000],
  ["M9", 471.700, 15.000],
  ["M9", 471.700, 20.000],
  ["M9", 471.700, 25.000],
  ["M9", 471.700, 30.000],
  ["M9", 471.700, 35.000],
  ["M9", 531.700, 65.000],
  ["M9", 531.700, 70.000],
  ["M9", 531.700, 75.000],
  ["M9", 531.700, 80.000],
  ["M9", 521.700, 65.000],
  ["M9", 521.700, 70.000],
  ["M9", 521.700, 75.000],
  ["M9", 521.700, 80.000],
  ["M9", 581.700, 15.000],
  ["M9", 581.700, 20.000],
  ["M9", 581.700, 25.000],
  ["M9", 581.700, 30.000],
  ["M9", 581.700, 35.000],
  ["M9", 571.700, 15.000],
  ["M9", 571.700, 20.000],
  ["M9", 571.700, 25.000],
  ["M9", 571.700, 30.000],
  ["M9", 571.700, 35.000],
  ["M9", 631.700, 65.000],
  ["M9", 631.700, 70.000],
  ["M9", 631.700, 75.000],
  ["M9", 631.700, 80.000],
  ["M9", 621.700, 65.000],
  ["M9", 621.700, 70.000],
  ["M9", 621.700, 75.000],
  ["M9", 621.700, 80.000],
  ["M9", 681.700, 15.000],
  ["M9", 681.700, 20.000],
  ["M9", 681.700, 25.000],
  ["M9", 681.700, 30.000],
  ["M9", 681.700, 35.000],
  ["M9", 671.700, 15.000],
  ["M9", 671.700, 20.000],
  ["M9", 671.700, 25.000],
  ["M9", 671.700, 30.000],
  ["M9", 671.700, 35.000],
  ["M9", 731.700, 65.000],
  ["M9", 731.700, 70.000],
  ["M9", 731.700, 75.000],
  ["M9", 731.700, 80.000],
  ["M9", 721.700, 65.000],
  ["M9", 721.700, 70.000],
  ["M9", 721.700, 75.000],
  ["M9", 721.700, 80.000],
  ["M9", 781.700, 15.000],
  ["M9", 781.700, 20.000],
  ["M9", 781.700, 25.000],
  ["M9", 781.700, 30.000],
  ["M9", 781.700, 35.000],
  ["M9", 771.700, 15.000],
  ["M9", 771.700, 20.000],
  ["M9", 771.700, 25.000],
  ["M9", 771.700, 30.000],
  ["M9", 771.700, 35.000],
  ["M9", 831.700, 65.000],
  ["M9", 831.700, 70.000],
  ["M9", 831.700, 75.000],
  ["M9", 831.700, 80.000],
  ["M9", 821.700, 65.000],
  ["M9", 821.700, 70.000],
  ["M9", 821.700, 75.000],
  ["M9", 821.700, 80.000],
  ["M9", 881.700, 15.000],
  ["M9", 881.700, 20.000],
  ["M9", 881.700, 25.000],
  ["M9", 881.700, 30.000],
  ["M9", 881.700, 35.000],
  ["M9", 871.700, 15.000],
  ["M9", 871.700, 20.000],
  ["M9", 871.700, 25.000],
  ["M9", 871.700, 30.000],
  ["M9", 871.700, 35.000],
  ["M9", 931.700, 65.000],
  ["M9", 931.700, 70.000],
  ["M9", 931.700, 75.000],
  ["M9", 931.700, 80.000],
  ["M9", 921.700, 65.000],
  ["M9", 921.700, 70.000],
  ["M9", 921.700, 75.000],
  ["M9", 921.700, 80.000],
  ["M9", 981.700, 15.000],
  ["M9", 981.700, 20.000],
  ["M9", 981.700, 25.000],
  ["M9", 981.700, 30.000],
  ["M9", 981.700, 35.000],
  ["M9", 971.700, 15.000],
  ["M9", 971.700, 20.000],
  ["M9", 971.700, 25.000],
  ["M9", 971.700, 30.000],
  ["M9", 971.700, 35.000],
  ["M9", 1031.700, 65.000],
  ["M9", 1031.700, 70.000],
  ["M9", 1031.700, 75.000],
  ["M9", 1031.700, 80.000],
  ["M9", 1021.700, 65.000],
  ["M9", 1021.700, 70.000],
  ["M9", 1021.700, 75.000],
  ["M9", 1021.700, 80.000],
  ["M9", 1081.700, 15.000],
  ["M9", 1081.700, 20.000],
  ["M9", 1081.700, 25.000],
  ["M9", 1081.700, 30.000],
  ["M9", 1081.700, 35.000],
  ["M9", 1071.700, 15.000],
  ["M9", 1071.700, 20.000],
  ["M9", 1071.700, 25.000],
  ["M9", 1071.700, 30.000],
  ["M9", 1071.700, 35.000],
  ["M9", 1131.700, 65.000],
  ["M9", 1131.700, 70.000],
  ["M9", 1131.700, 75.000],
  ["M9", 1131.700, 80.000],
  ["M9", 1121.700, 65.000],
  ["M9", 1121.700, 70.000],
  ["M9", 1121.700, 75.000],
  ["M9", 1121.700, 80.000],
  ["M9", 1181.700, 15.000],
  ["M9", 1181.700, 20.000],
  ["M9", 1181.700, 25.000],
  ["M9", 1181.700, 30.000],
  ["M9", 1181.700, 35.000],
  ["M9", 1171.700, 15.000],
  ["M9", 1171.700, 20.000],
  ["M9", 1171.700, 25.000],
  ["M9", 1171.700, 30.000],
  ["M9", 1171.700, 35.000],
  ["M9", 1231.700, 65.000],
  ["M9", 1231.700, 70.000],
  ["M9", 1231.700, 75.000],
  ["M9", 1231.700, 80.000],
  ["M9", 1221.700, 65.000],
  ["M9", 1221.700, 70.000],
  ["M9", 1221.700, 75.000],
  ["M9", 1221.700, 80.000],
]
