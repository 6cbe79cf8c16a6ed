# hand-edited from a plan written by flow/floorplan.py: TB0 turned to R90, which flow/check_floorplan.py must reject
namespace eval plan {
  variable die {0 0 3496.32 0 3496.32 1054.62 1748.16 1054.62 1748.16 2109.24 0 2109.24}
  variable core {10.08 11.34 3486.24 11.34 3486.24 1043.28 1738.08 1043.28 1738.08 2097.9 10.08 2097.9}
  variable quarter_width 1748.16
  variable quarter_height 1054.62
  variable die_area 5530933.498
  variable core_area 5409571.91
  variable macro_area 2256269.71
  variable cell_area 550000
  variable measured_cell_area 502429.133
  variable utilization 0.519
  variable flood_channel 294.84
  variable bus_channel 185.22
  variable grid_rail_width 0.44
  variable grid_metal5_width 2.2
  variable grid_metal5_pitch 30.24
  variable grid_metal5_offset 1.89
  variable grid_topmetal1_width 6
  variable grid_topmetal1_pitch 50.4
  variable grid_topmetal1_offset 12.6
  variable macros {
    {TB0 u_tb0.g_512x64.u_macro 1812.96 162.54 R90 784.48 191.34}
    {TB1 u_tb1.g_512x64.u_macro 2637.6 162.54 R0 784.48 191.34}
    {RL u_rl.g_512x64.u_macro 2637.6 502.74 R0 784.48 191.34}
    {LB0 u_lb0.g_1024x32.u_macro 10.08 11.34 MX 416.64 336.46}
    {LB1 u_lb1.g_1024x32.u_macro 467.04 11.34 MX 416.64 336.46}
    {LB2 u_lb2.g_1024x32.u_macro 10.08 646.38 R0 416.64 336.46}
    {LB3 u_lb3.g_1024x32.u_macro 467.04 646.38 R0 416.64 336.46}
    {HQ u_hq.u_macro 924 646.38 R0 702.83 136.97}
    {PN u_pn.g_256x64.u_macro 924 11.34 MX 784.48 118.78}
    {NB0 u_nb0.g_1024x64.u_macro 10.08 1171.8 MX 784.48 336.46}
    {NB1 u_nb1.g_1024x64.u_macro 834.72 1171.8 MX 784.48 336.46}
    {NB2 u_nb2.g_1024x64.u_macro 10.08 1757.7 R0 784.48 336.46}
    {NB3 u_nb3.g_1024x64.u_macro 834.72 1757.7 R0 784.48 336.46}
  }
  variable pins {
    {{clk} Metal2 1748.16 0.36}
    {{ctl_clken} Metal2 1743.36 0.36}
    {{ctl_rst_n} Metal3 1747.8 1348.62}
    {{irq} Metal3 1747.8 1344.42}
    {{m_axis_tdata[0]} Metal2 2871.36 0.36}
    {{m_axis_tdata[10]} Metal2 2919.36 0.36}
    {{m_axis_tdata[11]} Metal2 2924.16 0.36}
    {{m_axis_tdata[12]} Metal2 2928.96 0.36}
    {{m_axis_tdata[13]} Metal2 2933.76 0.36}
    {{m_axis_tdata[14]} Metal2 2938.56 0.36}
    {{m_axis_tdata[15]} Metal2 2943.36 0.36}
    {{m_axis_tdata[16]} Metal2 2948.16 0.36}
    {{m_axis_tdata[17]} Metal2 2952.96 0.36}
    {{m_axis_tdata[18]} Metal2 2957.76 0.36}
    {{m_axis_tdata[19]} Metal2 2962.56 0.36}
    {{m_axis_tdata[1]} Metal2 2876.16 0.36}
    {{m_axis_tdata[20]} Metal2 2967.36 0.36}
    {{m_axis_tdata[21]} Metal2 2972.16 0.36}
    {{m_axis_tdata[22]} Metal2 2976.96 0.36}
    {{m_axis_tdata[23]} Metal2 2981.76 0.36}
    {{m_axis_tdata[24]} Metal2 2986.56 0.36}
    {{m_axis_tdata[25]} Metal2 2991.36 0.36}
    {{m_axis_tdata[26]} Metal2 2996.16 0.36}
    {{m_axis_tdata[27]} Metal2 3000.96 0.36}
    {{m_axis_tdata[28]} Metal2 3005.76 0.36}
    {{m_axis_tdata[29]} Metal2 3010.56 0.36}
    {{m_axis_tdata[2]} Metal2 2880.96 0.36}
    {{m_axis_tdata[30]} Metal2 3015.36 0.36}
    {{m_axis_tdata[31]} Metal2 3020.16 0.36}
    {{m_axis_tdata[32]} Metal2 3024.96 0.36}
    {{m_axis_tdata[33]} Metal2 3029.76 0.36}
    {{m_axis_tdata[34]} Metal2 3034.56 0.36}
    {{m_axis_tdata[35]} Metal2 3039.36 0.36}
    {{m_axis_tdata[36]} Metal2 3044.16 0.36}
    {{m_axis_tdata[37]} Metal2 3048.96 0.36}
    {{m_axis_tdata[38]} Metal2 3053.76 0.36}
    {{m_axis_tdata[39]} Metal2 3058.56 0.36}
    {{m_axis_tdata[3]} Metal2 2885.76 0.36}
    {{m_axis_tdata[40]} Metal2 3063.36 0.36}
    {{m_axis_tdata[41]} Metal2 3068.16 0.36}
    {{m_axis_tdata[42]} Metal2 3072.96 0.36}
    {{m_axis_tdata[43]} Metal2 3077.76 0.36}
    {{m_axis_tdata[44]} Metal2 3082.56 0.36}
    {{m_axis_tdata[45]} Metal2 3087.36 0.36}
    {{m_axis_tdata[46]} Metal2 3092.16 0.36}
    {{m_axis_tdata[47]} Metal2 3096.96 0.36}
    {{m_axis_tdata[48]} Metal2 3101.76 0.36}
    {{m_axis_tdata[49]} Metal2 3106.56 0.36}
    {{m_axis_tdata[4]} Metal2 2890.56 0.36}
    {{m_axis_tdata[50]} Metal2 3111.36 0.36}
    {{m_axis_tdata[51]} Metal2 3116.16 0.36}
    {{m_axis_tdata[52]} Metal2 3120.96 0.36}
    {{m_axis_tdata[53]} Metal2 3125.76 0.36}
    {{m_axis_tdata[54]} Metal2 3130.56 0.36}
    {{m_axis_tdata[55]} Metal2 3135.36 0.36}
    {{m_axis_tdata[56]} Metal2 3140.16 0.36}
    {{m_axis_tdata[57]} Metal2 3144.96 0.36}
    {{m_axis_tdata[58]} Metal2 3149.76 0.36}
    {{m_axis_tdata[59]} Metal2 3154.56 0.36}
    {{m_axis_tdata[5]} Metal2 2895.36 0.36}
    {{m_axis_tdata[60]} Metal2 3159.36 0.36}
    {{m_axis_tdata[61]} Metal2 3164.16 0.36}
    {{m_axis_tdata[62]} Metal2 3168.96 0.36}
    {{m_axis_tdata[63]} Metal2 3173.76 0.36}
    {{m_axis_tdata[6]} Metal2 2900.16 0.36}
    {{m_axis_tdata[7]} Metal2 2904.96 0.36}
    {{m_axis_tdata[8]} Metal2 2909.76 0.36}
    {{m_axis_tdata[9]} Metal2 2914.56 0.36}
    {{m_axis_tlast} Metal2 3183.36 0.36}
    {{m_axis_tready} Metal2 3188.16 0.36}
    {{m_axis_tvalid} Metal2 3178.56 0.36}
    {{rst_n} Metal2 1752.96 0.36}
    {{s_axil_araddr[0]} Metal3 1747.8 1134.42}
    {{s_axil_araddr[10]} Metal3 1747.8 1176.42}
    {{s_axil_araddr[11]} Metal3 1747.8 1180.62}
    {{s_axil_araddr[1]} Metal3 1747.8 1138.62}
    {{s_axil_araddr[2]} Metal3 1747.8 1142.82}
    {{s_axil_araddr[3]} Metal3 1747.8 1147.02}
    {{s_axil_araddr[4]} Metal3 1747.8 1151.22}
    {{s_axil_araddr[5]} Metal3 1747.8 1155.42}
    {{s_axil_araddr[6]} Metal3 1747.8 1159.62}
    {{s_axil_araddr[7]} Metal3 1747.8 1163.82}
    {{s_axil_araddr[8]} Metal3 1747.8 1168.02}
    {{s_axil_araddr[9]} Metal3 1747.8 1172.22}
    {{s_axil_arready} Metal3 1747.8 1189.02}
    {{s_axil_arvalid} Metal3 1747.8 1184.82}
    {{s_axil_awaddr[0]} Metal2 1828.32 1054.26}
    {{s_axil_awaddr[10]} Metal2 1876.32 1054.26}
    {{s_axil_awaddr[11]} Metal2 1881.12 1054.26}
    {{s_axil_awaddr[1]} Metal2 1833.12 1054.26}
    {{s_axil_awaddr[2]} Metal2 1837.92 1054.26}
    {{s_axil_awaddr[3]} Metal2 1842.72 1054.26}
    {{s_axil_awaddr[4]} Metal2 1847.52 1054.26}
    {{s_axil_awaddr[5]} Metal2 1852.32 1054.26}
    {{s_axil_awaddr[6]} Metal2 1857.12 1054.26}
    {{s_axil_awaddr[7]} Metal2 1861.92 1054.26}
    {{s_axil_awaddr[8]} Metal2 1866.72 1054.26}
    {{s_axil_awaddr[9]} Metal2 1871.52 1054.26}
    {{s_axil_awready} Metal2 1890.72 1054.26}
    {{s_axil_awvalid} Metal2 1885.92 1054.26}
    {{s_axil_bready} Metal2 2092.32 1054.26}
    {{s_axil_bresp[0]} Metal2 2077.92 1054.26}
    {{s_axil_bresp[1]} Metal2 2082.72 1054.26}
    {{s_axil_bvalid} Metal2 2087.52 1054.26}
    {{s_axil_rdata[0]} Metal3 1747.8 1193.22}
    {{s_axil_rdata[10]} Metal3 1747.8 1235.22}
    {{s_axil_rdata[11]} Metal3 1747.8 1239.42}
    {{s_axil_rdata[12]} Metal3 1747.8 1243.62}
    {{s_axil_rdata[13]} Metal3 1747.8 1247.82}
    {{s_axil_rdata[14]} Metal3 1747.8 1252.02}
    {{s_axil_rdata[15]} Metal3 1747.8 1256.22}
    {{s_axil_rdata[16]} Metal3 1747.8 1260.42}
    {{s_axil_rdata[17]} Metal3 1747.8 1264.62}
    {{s_axil_rdata[18]} Metal3 1747.8 1268.82}
    {{s_axil_rdata[19]} Metal3 1747.8 1273.02}
    {{s_axil_rdata[1]} Metal3 1747.8 1197.42}
    {{s_axil_rdata[20]} Metal3 1747.8 1277.22}
    {{s_axil_rdata[21]} Metal3 1747.8 1281.42}
    {{s_axil_rdata[22]} Metal3 1747.8 1285.62}
    {{s_axil_rdata[23]} Metal3 1747.8 1289.82}
    {{s_axil_rdata[24]} Metal3 1747.8 1294.02}
    {{s_axil_rdata[25]} Metal3 1747.8 1298.22}
    {{s_axil_rdata[26]} Metal3 1747.8 1302.42}
    {{s_axil_rdata[27]} Metal3 1747.8 1306.62}
    {{s_axil_rdata[28]} Metal3 1747.8 1310.82}
    {{s_axil_rdata[29]} Metal3 1747.8 1315.02}
    {{s_axil_rdata[2]} Metal3 1747.8 1201.62}
    {{s_axil_rdata[30]} Metal3 1747.8 1319.22}
    {{s_axil_rdata[31]} Metal3 1747.8 1323.42}
    {{s_axil_rdata[3]} Metal3 1747.8 1205.82}
    {{s_axil_rdata[4]} Metal3 1747.8 1210.02}
    {{s_axil_rdata[5]} Metal3 1747.8 1214.22}
    {{s_axil_rdata[6]} Metal3 1747.8 1218.42}
    {{s_axil_rdata[7]} Metal3 1747.8 1222.62}
    {{s_axil_rdata[8]} Metal3 1747.8 1226.82}
    {{s_axil_rdata[9]} Metal3 1747.8 1231.02}
    {{s_axil_rready} Metal3 1747.8 1340.22}
    {{s_axil_rresp[0]} Metal3 1747.8 1327.62}
    {{s_axil_rresp[1]} Metal3 1747.8 1331.82}
    {{s_axil_rvalid} Metal3 1747.8 1336.02}
    {{s_axil_wdata[0]} Metal2 1895.52 1054.26}
    {{s_axil_wdata[10]} Metal2 1943.52 1054.26}
    {{s_axil_wdata[11]} Metal2 1948.32 1054.26}
    {{s_axil_wdata[12]} Metal2 1953.12 1054.26}
    {{s_axil_wdata[13]} Metal2 1957.92 1054.26}
    {{s_axil_wdata[14]} Metal2 1962.72 1054.26}
    {{s_axil_wdata[15]} Metal2 1967.52 1054.26}
    {{s_axil_wdata[16]} Metal2 1972.32 1054.26}
    {{s_axil_wdata[17]} Metal2 1977.12 1054.26}
    {{s_axil_wdata[18]} Metal2 1981.92 1054.26}
    {{s_axil_wdata[19]} Metal2 1986.72 1054.26}
    {{s_axil_wdata[1]} Metal2 1900.32 1054.26}
    {{s_axil_wdata[20]} Metal2 1991.52 1054.26}
    {{s_axil_wdata[21]} Metal2 1996.32 1054.26}
    {{s_axil_wdata[22]} Metal2 2001.12 1054.26}
    {{s_axil_wdata[23]} Metal2 2005.92 1054.26}
    {{s_axil_wdata[24]} Metal2 2010.72 1054.26}
    {{s_axil_wdata[25]} Metal2 2015.52 1054.26}
    {{s_axil_wdata[26]} Metal2 2020.32 1054.26}
    {{s_axil_wdata[27]} Metal2 2025.12 1054.26}
    {{s_axil_wdata[28]} Metal2 2029.92 1054.26}
    {{s_axil_wdata[29]} Metal2 2034.72 1054.26}
    {{s_axil_wdata[2]} Metal2 1905.12 1054.26}
    {{s_axil_wdata[30]} Metal2 2039.52 1054.26}
    {{s_axil_wdata[31]} Metal2 2044.32 1054.26}
    {{s_axil_wdata[3]} Metal2 1909.92 1054.26}
    {{s_axil_wdata[4]} Metal2 1914.72 1054.26}
    {{s_axil_wdata[5]} Metal2 1919.52 1054.26}
    {{s_axil_wdata[6]} Metal2 1924.32 1054.26}
    {{s_axil_wdata[7]} Metal2 1929.12 1054.26}
    {{s_axil_wdata[8]} Metal2 1933.92 1054.26}
    {{s_axil_wdata[9]} Metal2 1938.72 1054.26}
    {{s_axil_wready} Metal2 2073.12 1054.26}
    {{s_axil_wstrb[0]} Metal2 2049.12 1054.26}
    {{s_axil_wstrb[1]} Metal2 2053.92 1054.26}
    {{s_axil_wstrb[2]} Metal2 2058.72 1054.26}
    {{s_axil_wstrb[3]} Metal2 2063.52 1054.26}
    {{s_axil_wvalid} Metal2 2068.32 1054.26}
    {{s_axis_tdata[0]} Metal2 2046.72 0.36}
    {{s_axis_tdata[10]} Metal2 2094.72 0.36}
    {{s_axis_tdata[11]} Metal2 2099.52 0.36}
    {{s_axis_tdata[12]} Metal2 2104.32 0.36}
    {{s_axis_tdata[13]} Metal2 2109.12 0.36}
    {{s_axis_tdata[14]} Metal2 2113.92 0.36}
    {{s_axis_tdata[15]} Metal2 2118.72 0.36}
    {{s_axis_tdata[16]} Metal2 2123.52 0.36}
    {{s_axis_tdata[17]} Metal2 2128.32 0.36}
    {{s_axis_tdata[18]} Metal2 2133.12 0.36}
    {{s_axis_tdata[19]} Metal2 2137.92 0.36}
    {{s_axis_tdata[1]} Metal2 2051.52 0.36}
    {{s_axis_tdata[20]} Metal2 2142.72 0.36}
    {{s_axis_tdata[21]} Metal2 2147.52 0.36}
    {{s_axis_tdata[22]} Metal2 2152.32 0.36}
    {{s_axis_tdata[23]} Metal2 2157.12 0.36}
    {{s_axis_tdata[24]} Metal2 2161.92 0.36}
    {{s_axis_tdata[25]} Metal2 2166.72 0.36}
    {{s_axis_tdata[26]} Metal2 2171.52 0.36}
    {{s_axis_tdata[27]} Metal2 2176.32 0.36}
    {{s_axis_tdata[28]} Metal2 2181.12 0.36}
    {{s_axis_tdata[29]} Metal2 2185.92 0.36}
    {{s_axis_tdata[2]} Metal2 2056.32 0.36}
    {{s_axis_tdata[30]} Metal2 2190.72 0.36}
    {{s_axis_tdata[31]} Metal2 2195.52 0.36}
    {{s_axis_tdata[32]} Metal2 2200.32 0.36}
    {{s_axis_tdata[33]} Metal2 2205.12 0.36}
    {{s_axis_tdata[34]} Metal2 2209.92 0.36}
    {{s_axis_tdata[35]} Metal2 2214.72 0.36}
    {{s_axis_tdata[36]} Metal2 2219.52 0.36}
    {{s_axis_tdata[37]} Metal2 2224.32 0.36}
    {{s_axis_tdata[38]} Metal2 2229.12 0.36}
    {{s_axis_tdata[39]} Metal2 2233.92 0.36}
    {{s_axis_tdata[3]} Metal2 2061.12 0.36}
    {{s_axis_tdata[40]} Metal2 2238.72 0.36}
    {{s_axis_tdata[41]} Metal2 2243.52 0.36}
    {{s_axis_tdata[42]} Metal2 2248.32 0.36}
    {{s_axis_tdata[43]} Metal2 2253.12 0.36}
    {{s_axis_tdata[44]} Metal2 2257.92 0.36}
    {{s_axis_tdata[45]} Metal2 2262.72 0.36}
    {{s_axis_tdata[46]} Metal2 2267.52 0.36}
    {{s_axis_tdata[47]} Metal2 2272.32 0.36}
    {{s_axis_tdata[48]} Metal2 2277.12 0.36}
    {{s_axis_tdata[49]} Metal2 2281.92 0.36}
    {{s_axis_tdata[4]} Metal2 2065.92 0.36}
    {{s_axis_tdata[50]} Metal2 2286.72 0.36}
    {{s_axis_tdata[51]} Metal2 2291.52 0.36}
    {{s_axis_tdata[52]} Metal2 2296.32 0.36}
    {{s_axis_tdata[53]} Metal2 2301.12 0.36}
    {{s_axis_tdata[54]} Metal2 2305.92 0.36}
    {{s_axis_tdata[55]} Metal2 2310.72 0.36}
    {{s_axis_tdata[56]} Metal2 2315.52 0.36}
    {{s_axis_tdata[57]} Metal2 2320.32 0.36}
    {{s_axis_tdata[58]} Metal2 2325.12 0.36}
    {{s_axis_tdata[59]} Metal2 2329.92 0.36}
    {{s_axis_tdata[5]} Metal2 2070.72 0.36}
    {{s_axis_tdata[60]} Metal2 2334.72 0.36}
    {{s_axis_tdata[61]} Metal2 2339.52 0.36}
    {{s_axis_tdata[62]} Metal2 2344.32 0.36}
    {{s_axis_tdata[63]} Metal2 2349.12 0.36}
    {{s_axis_tdata[6]} Metal2 2075.52 0.36}
    {{s_axis_tdata[7]} Metal2 2080.32 0.36}
    {{s_axis_tdata[8]} Metal2 2085.12 0.36}
    {{s_axis_tdata[9]} Metal2 2089.92 0.36}
    {{s_axis_tlast} Metal2 2358.72 0.36}
    {{s_axis_tready} Metal2 2363.52 0.36}
    {{s_axis_tvalid} Metal2 2353.92 0.36}
    {{scan_clk} Metal3 0.36 79.8}
    {{scan_en} Metal3 0.36 88.2}
    {{scan_in[0]} Metal3 0.36 92.4}
    {{scan_in[1]} Metal3 0.36 96.6}
    {{scan_in[2]} Metal3 0.36 100.8}
    {{scan_in[3]} Metal3 0.36 105}
    {{scan_in[4]} Metal3 0.36 109.2}
    {{scan_in[5]} Metal3 0.36 113.4}
    {{scan_in[6]} Metal3 0.36 117.6}
    {{scan_in[7]} Metal3 0.36 121.8}
    {{scan_out[0]} Metal3 0.36 126}
    {{scan_out[1]} Metal3 0.36 130.2}
    {{scan_out[2]} Metal3 0.36 134.4}
    {{scan_out[3]} Metal3 0.36 138.6}
    {{scan_out[4]} Metal3 0.36 142.8}
    {{scan_out[5]} Metal3 0.36 147}
    {{scan_out[6]} Metal3 0.36 151.2}
    {{scan_out[7]} Metal3 0.36 155.4}
    {{test_mode} Metal3 0.36 84}
  }
  variable pin_size {0.2 0.72}
  variable feeds {
    {VDD TopMetal1 350.28 529.2}
    {VDD TopMetal1 1055.88 529.2}
    {VDD TopMetal1 1761.48 529.2}
    {VDD TopMetal1 2467.08 529.2}
    {VDD TopMetal1 3122.28 529.2}
    {VSS TopMetal1 325.08 529.2}
    {VSS TopMetal1 1030.68 529.2}
    {VSS TopMetal1 1736.28 529.2}
    {VSS TopMetal1 2441.88 529.2}
    {VSS TopMetal1 3147.48 529.2}
  }
}
