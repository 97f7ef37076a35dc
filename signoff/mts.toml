include = "signoff/mts.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"

# Supply feeds
# The top crosses the block with M8 straps every 20 um for each net, VDD at y = 5 + 20k um and VSS at
# y = 15 + 20k um. Each rail is fed only where its own M7 straps meet those lines.
[power]
sources.VDD = [
  ["M7", 5.184, 5.0], ["M7", 5.184, 25.0], ["M7", 5.184, 45.0], ["M7", 5.184, 65.0], ["M7", 5.184, 85.0],
  ["M7", 5.184, 105.0], ["M7", 5.184, 125.0], ["M7", 5.184, 145.0], ["M7", 5.184, 165.0], ["M7", 5.184, 185.0],
  ["M7", 5.184, 205.0], ["M7", 15.984, 5.0], ["M7", 15.984, 25.0], ["M7", 15.984, 45.0], ["M7", 15.984, 65.0],
  ["M7", 15.984, 85.0], ["M7", 15.984, 105.0], ["M7", 15.984, 125.0], ["M7", 15.984, 145.0],
  ["M7", 15.984, 165.0], ["M7", 15.984, 185.0], ["M7", 15.984, 205.0], ["M7", 26.784, 5.0],
  ["M7", 26.784, 25.0], ["M7", 26.784, 45.0], ["M7", 26.784, 65.0], ["M7", 26.784, 85.0],
  ["M7", 26.784, 105.0], ["M7", 26.784, 125.0], ["M7", 26.784, 145.0], ["M7", 26.784, 165.0],
  ["M7", 26.784, 185.0], ["M7", 26.784, 205.0], ["M7", 37.584, 5.0], ["M7", 37.584, 25.0],
  ["M7", 37.584, 45.0], ["M7", 37.584, 65.0], ["M7", 37.584, 85.0], ["M7", 37.584, 105.0],
  ["M7", 37.584, 125.0], ["M7", 37.584, 145.0], ["M7", 37.584, 165.0], ["M7", 37.584, 185.0],
  ["M7", 37.584, 205.0], ["M7", 48.384, 5.0], ["M7", 48.384, 25.0], ["M7", 48.384, 45.0], ["M7", 48.384, 65.0],
  ["M7", 48.384, 85.0], ["M7", 48.384, 105.0], ["M7", 48.384, 125.0], ["M7", 48.384, 145.0],
  ["M7", 48.384, 165.0], ["M7", 48.384, 185.0], ["M7", 48.384, 205.0], ["M7", 59.184, 5.0],
  ["M7", 59.184, 25.0], ["M7", 59.184, 45.0], ["M7", 59.184, 65.0], ["M7", 59.184, 85.0],
  ["M7", 59.184, 105.0], ["M7", 59.184, 125.0], ["M7", 59.184, 145.0], ["M7", 59.184, 165.0],
  ["M7", 59.184, 185.0], ["M7", 59.184, 205.0], ["M7", 69.984, 5.0], ["M7", 69.984, 25.0],
  ["M7", 69.984, 45.0], ["M7", 69.984, 65.0], ["M7", 69.984, 85.0], ["M7", 69.984, 105.0],
  ["M7", 69.984, 125.0], ["M7", 69.984, 145.0], ["M7", 69.984, 165.0], ["M7", 69.984, 185.0],
  ["M7", 69.984, 205.0], ["M7", 80.784, 5.0], ["M7", 80.784, 25.0], ["M7", 80.784, 45.0], ["M7", 80.784, 65.0],
  ["M7", 80.784, 85.0], ["M7", 80.784, 105.0], ["M7", 80.784, 125.0], ["M7", 80.784, 145.0],
  ["M7", 80.784, 165.0], ["M7", 80.784, 185.0], ["M7", 80.784, 205.0], ["M7", 91.584, 5.0],
  ["M7", 91.584, 25.0], ["M7", 91.584, 45.0], ["M7", 91.584, 65.0], ["M7", 91.584, 85.0],
  ["M7", 91.584, 105.0], ["M7", 91.584, 125.0], ["M7", 91.584, 145.0], ["M7", 91.584, 165.0],
  ["M7", 91.584, 185.0], ["M7", 91.584, 205.0], ["M7", 102.384, 5.0], ["M7", 102.384, 25.0],
  ["M7", 102.384, 45.0], ["M7", 102.384, 65.0], ["M7", 102.384, 85.0], ["M7", 102.384, 105.0],
  ["M7", 102.384, 125.0], ["M7", 102.384, 145.0], ["M7", 102.384, 165.0], ["M7", 102.384, 185.0],
  ["M7", 102.384, 205.0], ["M7", 113.184, 5.0], ["M7", 113.184, 25.0], ["M7", 113.184, 45.0],
  ["M7", 113.184, 65.0], ["M7", 113.184, 85.0], ["M7", 113.184, 105.0], ["M7", 113.184, 125.0],
  ["M7", 113.184, 145.0], ["M7", 113.184, 165.0], ["M7", 113.184, 185.0], ["M7", 113.184, 205.0],
  ["M7", 123.984, 5.0], ["M7", 123.984, 25.0], ["M7", 123.984, 45.0], ["M7", 123.984, 65.0],
  ["M7", 123.984, 85.0], ["M7", 123.984, 105.0], ["M7", 123.984, 125.0], ["M7", 123.984, 145.0],
  ["M7", 123.984, 165.0], ["M7", 123.984, 185.0], ["M7", 123.984, 205.0], ["M7", 134.784, 5.0],
  ["M7", 134.784, 25.0], ["M7", 134.784, 45.0], ["M7", 134.784, 65.0], ["M7", 134.784, 85.0],
  ["M7", 134.784, 105.0], ["M7", 134.784, 125.0], ["M7", 134.784, 145.0], ["M7", 134.784, 165.0],
  ["M7", 134.784, 185.0], ["M7", 134.784, 205.0], ["M7", 145.584, 5.0], ["M7", 145.584, 25.0],
  ["M7", 145.584, 45.0], ["M7", 145.584, 65.0], ["M7", 145.584, 85.0], ["M7", 145.584, 105.0],
  ["M7", 145.584, 125.0], ["M7", 145.584, 145.0], ["M7", 145.584, 165.0], ["M7", 145.584, 185.0],
  ["M7", 145.584, 205.0], ["M7", 156.384, 5.0], ["M7", 156.384, 25.0], ["M7", 156.384, 45.0],
  ["M7", 156.384, 65.0], ["M7", 156.384, 85.0], ["M7", 156.384, 105.0], ["M7", 156.384, 125.0],
  ["M7", 156.384, 145.0], ["M7", 156.384, 165.0], ["M7", 156.384, 185.0], ["M7", 156.384, 205.0],
  ["M7", 167.184, 5.0], ["M7", 167.184, 25.0], ["M7", 167.184, 45.0], ["M7", 167.184, 65.0],
  ["M7", 167.184, 85.0], ["M7", 167.184, 105.0], ["M7", 167.184, 125.0], ["M7", 167.184, 145.0],
  ["M7", 167.184, 165.0], ["M7", 167.184, 185.0], ["M7", 167.184, 205.0]
]
sources.VSS = [
  ["M7", 4.160, 15.0], ["M7", 4.160, 35.0], ["M7", 4.160, 55.0], ["M7", 4.160, 75.0], ["M7", 4.160, 95.0],
  ["M7", 4.160, 115.0], ["M7", 4.160, 135.0], ["M7", 4.160, 155.0], ["M7", 4.160, 175.0], ["M7", 4.160, 195.0],
  ["M7", 4.160, 215.0], ["M7", 14.960, 15.0], ["M7", 14.960, 35.0], ["M7", 14.960, 55.0], ["M7", 14.960, 75.0],
  ["M7", 14.960, 95.0], ["M7", 14.960, 115.0], ["M7", 14.960, 135.0], ["M7", 14.960, 155.0],
  ["M7", 14.960, 175.0], ["M7", 14.960, 195.0], ["M7", 14.960, 215.0], ["M7", 25.760, 15.0],
  ["M7", 25.760, 35.0], ["M7", 25.760, 55.0], ["M7", 25.760, 75.0], ["M7", 25.760, 95.0],
  ["M7", 25.760, 115.0], ["M7", 25.760, 135.0], ["M7", 25.760, 155.0], ["M7", 25.760, 175.0],
  ["M7", 25.760, 195.0], ["M7", 25.760, 215.0], ["M7", 36.560, 15.0], ["M7", 36.560, 35.0],
  ["M7", 36.560, 55.0], ["M7", 36.560, 75.0], ["M7", 36.560, 95.0], ["M7", 36.560, 115.0],
  ["M7", 36.560, 135.0], ["M7", 36.560, 155.0], ["M7", 36.560, 175.0], ["M7", 36.560, 195.0],
  ["M7", 36.560, 215.0], ["M7", 47.360, 15.0], ["M7", 47.360, 35.0], ["M7", 47.360, 55.0],
  ["M7", 47.360, 75.0], ["M7", 47.360, 95.0], ["M7", 47.360, 115.0], ["M7", 47.360, 135.0],
  ["M7", 47.360, 155.0], ["M7", 47.360, 175.0], ["M7", 47.360, 195.0], ["M7", 47.360, 215.0],
  ["M7", 58.160, 15.0], ["M7", 58.160, 35.0], ["M7", 58.160, 55.0], ["M7", 58.160, 75.0], ["M7", 58.160, 95.0],
  ["M7", 58.160, 115.0], ["M7", 58.160, 135.0], ["M7", 58.160, 155.0], ["M7", 58.160, 175.0],
  ["M7", 58.160, 195.0], ["M7", 58.160, 215.0], ["M7", 68.960, 15.0], ["M7", 68.960, 35.0],
  ["M7", 68.960, 55.0], ["M7", 68.960, 75.0], ["M7", 68.960, 95.0], ["M7", 68.960, 115.0],
  ["M7", 68.960, 135.0], ["M7", 68.960, 155.0], ["M7", 68.960, 175.0], ["M7", 68.960, 195.0],
  ["M7", 68.960, 215.0], ["M7", 79.760, 15.0], ["M7", 79.760, 35.0], ["M7", 79.760, 55.0],
  ["M7", 79.760, 75.0], ["M7", 79.760, 95.0], ["M7", 79.760, 115.0], ["M7", 79.760, 135.0],
  ["M7", 79.760, 155.0], ["M7", 79.760, 175.0], ["M7", 79.760, 195.0], ["M7", 79.760, 215.0],
  ["M7", 90.560, 15.0], ["M7", 90.560, 35.0], ["M7", 90.560, 55.0], ["M7", 90.560, 75.0], ["M7", 90.560, 95.0],
  ["M7", 90.560, 115.0], ["M7", 90.560, 135.0], ["M7", 90.560, 155.0], ["M7", 90.560, 175.0],
  ["M7", 90.560, 195.0], ["M7", 90.560, 215.0], ["M7", 101.360, 15.0], ["M7", 101.360, 35.0],
  ["M7", 101.360, 55.0], ["M7", 101.360, 75.0], ["M7", 101.360, 95.0], ["M7", 101.360, 115.0],
  ["M7", 101.360, 135.0], ["M7", 101.360, 155.0], ["M7", 101.360, 175.0], ["M7", 101.360, 195.0],
  ["M7", 101.360, 215.0], ["M7", 112.160, 15.0], ["M7", 112.160, 35.0], ["M7", 112.160, 55.0],
  ["M7", 112.160, 75.0], ["M7", 112.160, 95.0], ["M7", 112.160, 115.0], ["M7", 112.160, 135.0],
  ["M7", 112.160, 155.0], ["M7", 112.160, 175.0], ["M7", 112.160, 195.0], ["M7", 112.160, 215.0],
  ["M7", 122.960, 15.0], ["M7", 122.960, 35.0], ["M7", 122.960, 55.0], ["M7", 122.960, 75.0],
  ["M7", 122.960, 95.0], ["M7", 122.960, 115.0], ["M7", 122.960, 135.0], ["M7", 122.960, 155.0],
  ["M7", 122.960, 175.0], ["M7", 122.960, 195.0], ["M7", 122.960, 215.0], ["M7", 133.760, 15.0],
  ["M7", 133.760, 35.0], ["M7", 133.760, 55.0], ["M7", 133.760, 75.0], ["M7", 133.760, 95.0],
  ["M7", 133.760, 115.0], ["M7", 133.760, 135.0], ["M7", 133.760, 155.0], ["M7", 133.760, 175.0],
  ["M7", 133.760, 195.0], ["M7", 133.760, 215.0], ["M7", 144.560, 15.0], ["M7", 144.560, 35.0],
  ["M7", 144.560, 55.0], ["M7", 144.560, 75.0], ["M7", 144.560, 95.0], ["M7", 144.560, 115.0],
  ["M7", 144.560, 135.0], ["M7", 144.560, 155.0], ["M7", 144.560, 175.0], ["M7", 144.560, 195.0],
  ["M7", 144.560, 215.0], ["M7", 155.360, 15.0], ["M7", 155.360, 35.0], ["M7", 155.360, 55.0],
  ["M7", 155.360, 75.0], ["M7", 155.360, 95.0], ["M7", 155.360, 115.0], ["M7", 155.360, 135.0],
  ["M7", 155.360, 155.0], ["M7", 155.360, 175.0], ["M7", 155.360, 195.0], ["M7", 155.360, 215.0],
  ["M7", 166.160, 15.0], ["M7", 166.160, 35.0], ["M7", 166.160, 55.0], ["M7", 166.160, 75.0],
  ["M7", 166.160, 95.0], ["M7", 166.160, 115.0], ["M7", 166.160, 135.0], ["M7", 166.160, 155.0],
  ["M7", 166.160, 175.0], ["M7", 166.160, 195.0], ["M7", 166.160, 215.0]
]

# Constant and unread ports
[[allow]]
what = "constant_output"
names = [
  "m_axis_tdata[133]", "m_axis_tdata[134]", "m_axis_tdata[135]", "m_axis_tdata[136]", "m_axis_tdata[137]",
  "m_axis_tdata[138]", "m_axis_tdata[139]", "m_axis_tdata[140]", "m_axis_tdata[141]", "m_axis_tdata[142]",
  "m_axis_tdata[143]", "m_axis_tdata[144]", "m_axis_tdata[145]", "m_axis_tdata[146]", "m_axis_tdata[147]",
  "m_axis_tdata[148]", "m_axis_tdata[149]", "m_axis_tdata[150]", "m_axis_tdata[151]", "m_axis_tdata[152]",
  "m_axis_tdata[153]", "m_axis_tdata[154]", "m_axis_tdata[155]", "m_axis_tdata[156]", "m_axis_tdata[157]",
  "m_axis_tdata[158]", "m_axis_tdata[159]", "m_axis_tdata[293]", "m_axis_tdata[294]", "m_axis_tdata[295]",
  "m_axis_tdata[296]", "m_axis_tdata[297]", "m_axis_tdata[298]", "m_axis_tdata[299]", "m_axis_tdata[300]",
  "m_axis_tdata[301]", "m_axis_tdata[302]", "m_axis_tdata[303]", "m_axis_tdata[304]", "m_axis_tdata[305]",
  "m_axis_tdata[306]", "m_axis_tdata[307]", "m_axis_tdata[308]", "m_axis_tdata[309]", "m_axis_tdata[310]",
  "m_axis_tdata[311]", "m_axis_tdata[312]", "m_axis_tdata[313]", "m_axis_tdata[314]", "m_axis_tdata[315]",
  "m_axis_tdata[316]", "m_axis_tdata[317]", "m_axis_tdata[318]", "m_axis_tdata[319]", "m_axis_tdata[453]",
  "m_axis_tdata[454]", "m_axis_tdata[455]", "m_axis_tdata[456]", "m_axis_tdata[457]", "m_axis_tdata[458]",
  "m_axis_tdata[459]", "m_axis_tdata[460]", "m_axis_tdata[461]", "m_axis_tdata[462]", "m_axis_tdata[463]",
  "m_axis_tdata[464]", "m_axis_tdata[465]", "m_axis_tdata[466]", "m_axis_tdata[467]", "m_axis_tdata[468]",
  "m_axis_tdata[469]", "m_axis_tdata[470]", "m_axis_tdata[471]", "m_axis_tdata[472]", "m_axis_tdata[473]",
  "m_axis_tdata[474]", "m_axis_tdata[475]", "m_axis_tdata[476]", "m_axis_tdata[477]", "m_axis_tdata[478]",
  "m_axis_tdata[479]", "m_axis_tdata[613]", "m_axis_tdata[614]", "m_axis_tdata[615]", "m_axis_tdata[616]",
  "m_axis_tdata[617]", "m_axis_tdata[618]", "m_axis_tdata[619]", "m_axis_tdata[620]", "m_axis_tdata[621]",
  "m_axis_tdata[622]", "m_axis_tdata[623]", "m_axis_tdata[624]", "m_axis_tdata[625]", "m_axis_tdata[626]",
  "m_axis_tdata[627]", "m_axis_tdata[628]", "m_axis_tdata[629]", "m_axis_tdata[630]", "m_axis_tdata[631]",
  "m_axis_tdata[632]", "m_axis_tdata[633]", "m_axis_tdata[634]", "m_axis_tdata[635]", "m_axis_tdata[636]",
  "m_axis_tdata[637]", "m_axis_tdata[638]", "m_axis_tdata[639]"
]
reason = "bits 159:133 of each egress row are zero by the interface"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[292]", "m_axis_tdata[452]", "m_axis_tdata[612]"]
reason = "the first-record bit (132) of rows 1 to 3 is always 0, since only row 0 of a beat can start a chunk"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are word-aligned, so the byte offset is ignored"

[[allow]]
what = "unread_input"
names = [
  "s_axil_wdata[2]", "s_axil_wdata[3]", "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]",
  "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]",
  "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]",
  "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]",
  "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]",
  "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
  "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"
]
reason = "CTRL, the only writable register, holds RUN and CLEAR in bits 1:0 of byte 0"

[[allow]]
what = "unread_input"
names = [
  "s_axis_tdata[97]", "s_axis_tdata[98]", "s_axis_tdata[99]", "s_axis_tdata[100]", "s_axis_tdata[101]",
  "s_axis_tdata[102]", "s_axis_tdata[103]", "s_axis_tdata[104]", "s_axis_tdata[105]", "s_axis_tdata[106]",
  "s_axis_tdata[107]", "s_axis_tdata[108]", "s_axis_tdata[109]", "s_axis_tdata[110]", "s_axis_tdata[111]",
  "s_axis_tdata[112]", "s_axis_tdata[113]", "s_axis_tdata[114]", "s_axis_tdata[115]", "s_axis_tdata[116]",
  "s_axis_tdata[117]", "s_axis_tdata[118]", "s_axis_tdata[119]", "s_axis_tdata[120]", "s_axis_tdata[121]",
  "s_axis_tdata[122]", "s_axis_tdata[123]", "s_axis_tdata[124]", "s_axis_tdata[125]", "s_axis_tdata[126]",
  "s_axis_tdata[127]", "s_axis_tdata[225]", "s_axis_tdata[226]", "s_axis_tdata[227]", "s_axis_tdata[228]",
  "s_axis_tdata[229]", "s_axis_tdata[230]", "s_axis_tdata[231]", "s_axis_tdata[232]", "s_axis_tdata[233]",
  "s_axis_tdata[234]", "s_axis_tdata[235]", "s_axis_tdata[236]", "s_axis_tdata[237]", "s_axis_tdata[238]",
  "s_axis_tdata[239]", "s_axis_tdata[240]", "s_axis_tdata[241]", "s_axis_tdata[242]", "s_axis_tdata[243]",
  "s_axis_tdata[244]", "s_axis_tdata[245]", "s_axis_tdata[246]", "s_axis_tdata[247]", "s_axis_tdata[248]",
  "s_axis_tdata[249]", "s_axis_tdata[250]", "s_axis_tdata[251]", "s_axis_tdata[252]", "s_axis_tdata[253]",
  "s_axis_tdata[254]", "s_axis_tdata[255]", "s_axis_tdata[353]", "s_axis_tdata[354]", "s_axis_tdata[355]",
  "s_axis_tdata[356]", "s_axis_tdata[357]", "s_axis_tdata[358]", "s_axis_tdata[359]", "s_axis_tdata[360]",
  "s_axis_tdata[361]", "s_axis_tdata[362]", "s_axis_tdata[363]", "s_axis_tdata[364]", "s_axis_tdata[365]",
  "s_axis_tdata[366]", "s_axis_tdata[367]", "s_axis_tdata[368]", "s_axis_tdata[369]", "s_axis_tdata[370]",
  "s_axis_tdata[371]", "s_axis_tdata[372]", "s_axis_tdata[373]", "s_axis_tdata[374]", "s_axis_tdata[375]",
  "s_axis_tdata[376]", "s_axis_tdata[377]", "s_axis_tdata[378]", "s_axis_tdata[379]", "s_axis_tdata[380]",
  "s_axis_tdata[381]", "s_axis_tdata[382]", "s_axis_tdata[383]", "s_axis_tdata[481]", "s_axis_tdata[482]",
  "s_axis_tdata[483]", "s_axis_tdata[484]", "s_axis_tdata[485]", "s_axis_tdata[486]", "s_axis_tdata[487]",
  "s_axis_tdata[488]", "s_axis_tdata[489]", "s_axis_tdata[490]", "s_axis_tdata[491]", "s_axis_tdata[492]",
  "s_axis_tdata[493]", "s_axis_tdata[494]", "s_axis_tdata[495]", "s_axis_tdata[496]", "s_axis_tdata[497]",
  "s_axis_tdata[498]", "s_axis_tdata[499]", "s_axis_tdata[500]", "s_axis_tdata[501]", "s_axis_tdata[502]",
  "s_axis_tdata[503]", "s_axis_tdata[504]", "s_axis_tdata[505]", "s_axis_tdata[506]", "s_axis_tdata[507]",
  "s_axis_tdata[508]", "s_axis_tdata[509]", "s_axis_tdata[510]", "s_axis_tdata[511]"
]
reason = "bits 127:97 of each ingress record are ignored by the interface"

# Resets
# Each reset pin enters only the first stage of a two-flop synchronizer without a reset of its own.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain"

# The synchronizer flip-flops stay out of the chains, so shift leaves the reset path as it is in functional mode.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "asynchronous reset pins during scan shift, with the synchronizers outside the chains"
