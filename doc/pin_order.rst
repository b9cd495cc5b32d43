=========================
Marquetry-WPE pin order
=========================

The die is 286.362 um wide and 190.890 um high. Each table below lists the ports on one
edge in order of position. A position is the centre of the pin, measured along the edge from
the die's south-west corner, so it runs west to east on the north and south edges and south to
north on the west and east edges. The pins are read from the routed database of the flow of cd14cb3 (RTL of c62f8c3).

North edge (226 pins)
=====================

=====  ==============================  =====  =============
Order  Port                            Layer  Position (um)
=====  ==============================  =====  =============
1      ``xlat_req_vpn[25]``            M5             3.276
2      ``xlat_req_vpn[13]``            M5             3.372
3      ``xlat_req_vpn[26]``            M5             3.468
4      ``xlat_req_vpn[23]``            M5             3.948
5      ``xlat_rsp_ppn[28]``            M5             4.332
6      ``xlat_rsp_ppn[21]``            M5             4.428
7      ``xlat_rsp_ppn[18]``            M5             4.524
8      ``xlat_rsp_ppn[19]``            M5             4.620
9      ``xlat_rsp_ppn[8]``             M5             4.716
10     ``xlat_rsp_ppn[24]``            M5             5.868
11     ``xlat_rsp_ppn[25]``            M5             6.252
12     ``xlat_req_vpn[24]``            M5             6.732
13     ``xlat_rsp_ppn[23]``            M5             7.596
14     ``xlat_rsp_ppn[30]``            M5             8.652
15     ``xlat_rsp_valid``              M5             9.228
16     ``xlat_rsp_ppn[7]``             M5             9.324
17     ``xlat_rsp_ready``              M5             9.420
18     ``xlat_req_vpn[27]``            M5            10.092
19     ``xlat_rsp_ppn[5]``             M5            10.188
20     ``xlat_rsp_ppn[26]``            M5            10.284
21     ``xlat_req_vpn[43]``            M5            10.380
22     ``xlat_rsp_ppn[14]``            M5            10.764
23     ``xlat_req_vpn[15]``            M5            11.148
24     ``xlat_req_key[7]``             M5            11.724
25     ``xlat_req_vpn[9]``             M5            11.820
26     ``xlat_rsp_ppn[20]``            M5            11.916
27     ``xlat_rsp_ppn[4]``             M5            14.316
28     ``xlat_rsp_ppn[12]``            M5            14.796
29     ``xlat_rsp_tag[3]``             M5            15.372
30     ``xlat_rsp_tag[1]``             M5            15.564
31     ``xlat_rsp_tag[2]``             M5            15.660
32     ``xlat_req_vpn[11]``            M5            15.756
33     ``xlat_rsp_ppn[15]``            M5            15.852
34     ``xlat_req_key[6]``             M5            15.948
35     ``xlat_req_vpn[32]``            M5            16.140
36     ``xlat_req_vpn[29]``            M5            16.236
37     ``xlat_req_vpn[8]``             M5            16.332
38     ``xlat_rsp_fault``              M5            16.428
39     ``xlat_rsp_ppn[9]``             M5            16.524
40     ``xlat_rsp_ppn[22]``            M5            16.620
41     ``xlat_rsp_tag[0]``             M5            16.716
42     ``xlat_rsp_ppn[6]``             M5            19.116
43     ``xlat_req_vpn[19]``            M5            20.460
44     ``xlat_req_vpn[30]``            M5            20.556
45     ``xlat_req_key[0]``             M5            21.900
46     ``xlat_rsp_ppn[17]``            M5            22.092
47     ``xlat_rsp_ppn[32]``            M5            23.244
48     ``xlat_rsp_ppn[29]``            M5            23.340
49     ``xlat_req_vpn[33]``            M5            24.684
50     ``xlat_rsp_ppn[10]``            M5            25.164
51     ``xlat_req_key[2]``             M5            25.356
52     ``xlat_rsp_ppn[27]``            M5            25.644
53     ``xlat_req_vpn[4]``             M5            26.220
54     ``xlat_req_vpn[38]``            M5            26.988
55     ``xlat_req_vpn[36]``            M5            27.084
56     ``xlat_req_tag[2]``             M5            27.180
57     ``xlat_rsp_ppn[11]``            M5            27.276
58     ``xlat_rsp_ppn[36]``            M5            27.852
59     ``xlat_rsp_ppn[2]``             M5            28.140
60     ``xlat_rsp_ppn[35]``            M5            28.332
61     ``xlat_rsp_ppn[31]``            M5            28.428
62     ``xlat_req_tag[3]``             M5            28.812
63     ``xlat_req_tag[0]``             M5            30.156
64     ``xlat_req_tag[1]``             M5            31.404
65     ``xlat_req_valid``              M5            31.692
66     ``xlat_req_ready``              M5            31.884
67     ``xlat_rsp_ppn[0]``             M5            32.556
68     ``xlat_req_vpn[7]``             M5            34.476
69     ``xlat_rsp_ppn[38]``            M5            34.572
70     ``xlat_req_key[4]``             M5            34.860
71     ``xlat_req_vpn[44]``            M5            36.588
72     ``xlat_rsp_ppn[13]``            M5            36.876
73     ``xlat_req_vpn[17]``            M5            36.972
74     ``xlat_rsp_ppn[1]``             M5            38.028
75     ``xlat_rsp_ppn[3]``             M5            38.316
76     ``xlat_req_vpn[20]``            M5            38.700
77     ``xlat_rsp_ppn[39]``            M5            40.044
78     ``xlat_req_vpn[39]``            M5            42.060
79     ``xlat_req_vpn[31]``            M5            44.268
80     ``xlat_rsp_ppn[33]``            M5            44.844
81     ``xlat_req_vpn[37]``            M5            45.420
82     ``xlat_rsp_ppn[16]``            M5            45.516
83     ``xlat_req_vpn[3]``             M5            45.708
84     ``xlat_rsp_ppn[37]``            M5            45.900
85     ``evt_psn[19]``                 M5            45.996
86     ``evt_psn[13]``                 M5            46.092
87     ``evt_psn[9]``                  M5            46.476
88     ``evt_psn[2]``                  M5            46.572
89     ``xlat_rsp_ppn[34]``            M5            46.668
90     ``xlat_req_key[3]``             M5            47.052
91     ``xlat_req_vpn[12]``            M5            48.300
92     ``evt_psn[16]``                 M5            48.684
93     ``xlat_req_vpn[41]``            M5            49.260
94     ``evt_psn[17]``                 M5            49.356
95     ``xlat_req_vpn[1]``             M5            49.452
96     ``evt_psn[4]``                  M5            49.548
97     ``evt_psn[21]``                 M5            50.604
98     ``evt_psn[6]``                  M5            50.988
99     ``xlat_req_key[5]``             M5            51.084
100    ``evt_psn[1]``                  M5            52.908
101    ``xlat_req_vpn[34]``            M5            53.100
102    ``xlat_req_vpn[22]``            M5            53.196
103    ``xlat_req_vpn[6]``             M5            54.444
104    ``evt_psn[12]``                 M5            54.828
105    ``xlat_req_vpn[0]``             M5            54.924
106    ``evt_valid``                   M5            55.020
107    ``evt_ready``                   M5            55.116
108    ``evt_psn[10]``                 M5            55.692
109    ``evt_psn[3]``                  M5            55.788
110    ``evt_psn[11]``                 M5            56.748
111    ``evt_psn[15]``                 M5            57.228
112    ``evt_psn[20]``                 M5            57.324
113    ``evt_psn[0]``                  M5            57.420
114    ``xlat_req_vpn[40]``            M5            58.572
115    ``evt_psn[18]``                 M5            60.204
116    ``evt_psn[8]``                  M5            60.684
117    ``xlat_req_vpn[42]``            M5            60.780
118    ``evt_qp[6]``                   M5            60.972
119    ``xlat_req_vpn[5]``             M5            61.836
120    ``evt_psn[7]``                  M5            62.124
121    ``xlat_req_vpn[18]``            M5            62.988
122    ``xlat_req_key[1]``             M5            63.084
123    ``xlat_req_vpn[35]``            M5            63.468
124    ``evt_psn[14]``                 M5            63.564
125    ``evt_psn[5]``                  M5            63.660
126    ``xlat_req_vpn[2]``             M5            64.236
127    ``xlat_req_vpn[10]``            M5            65.676
128    ``xlat_req_vpn[16]``            M5            65.868
129    ``xlat_req_vpn[14]``            M5            65.964
130    ``evt_psn[23]``                 M5            66.060
131    ``evt_qp[3]``                   M5            66.156
132    ``evt_psn[22]``                 M5            66.444
133    ``xlat_req_vpn[28]``            M5            66.540
134    ``evt_qp[5]``                   M5            66.636
135    ``xlat_req_vpn[21]``            M5            67.692
136    ``evt_qp[2]``                   M5            69.612
137    ``evt_qp[4]``                   M5            69.708
138    ``evt_qp[0]``                   M5            69.804
139    ``evt_qp[1]``                   M5            69.900
140    ``evt_qp[7]``                   M5            69.996
141    ``apb_prdata[14]``              M5           102.540
142    ``apb_prdata[15]``              M5           102.828
143    ``apb_prdata[25]``              M5           103.020
144    ``apb_prdata[19]``              M5           103.116
145    ``apb_prdata[8]``               M5           103.404
146    ``apb_prdata[22]``              M5           103.596
147    ``apb_prdata[17]``              M5           103.692
148    ``apb_prdata[11]``              M5           103.980
149    ``apb_prdata[16]``              M5           104.556
150    ``apb_prdata[23]``              M5           104.652
151    ``apb_prdata[7]``               M5           104.748
152    ``apb_prdata[27]``              M5           104.844
153    ``apb_prdata[21]``              M5           105.516
154    ``apb_prdata[30]``              M5           105.612
155    ``apb_prdata[6]``               M5           105.708
156    ``apb_prdata[9]``               M5           105.804
157    ``pclk``                        M5           106.284
158    ``apb_prdata[5]``               M5           106.572
159    ``apb_prdata[31]``              M5           106.764
160    ``apb_prdata[26]``              M5           107.052
161    ``apb_prdata[13]``              M5           107.532
162    ``apb_prdata[12]``              M5           108.012
163    ``apb_prdata[28]``              M5           108.108
164    ``apb_prdata[3]``               M5           108.684
165    ``apb_prdata[18]``              M5           108.780
166    ``apb_prdata[1]``               M5           108.972
167    ``apb_prdata[20]``              M5           109.836
168    ``apb_pslverr``                 M5           110.028
169    ``apb_prdata[0]``               M5           110.316
170    ``apb_prdata[2]``               M5           110.700
171    ``apb_paddr[0]``                M5           110.988
172    ``apb_prdata[10]``              M5           111.084
173    ``apb_paddr[1]``                M5           111.180
174    ``apb_prdata[4]``               M5           111.276
175    ``apb_prdata[24]``              M5           111.372
176    ``apb_prdata[29]``              M5           111.660
177    ``apb_paddr[6]``                M5           111.852
178    ``apb_paddr[8]``                M5           111.948
179    ``apb_paddr[14]``               M5           112.044
180    ``apb_paddr[15]``               M5           112.140
181    ``apb_paddr[11]``               M5           112.236
182    ``apb_paddr[12]``               M5           112.332
183    ``apb_psel``                    M5           112.428
184    ``apb_paddr[13]``               M5           112.524
185    ``apb_paddr[9]``                M5           112.620
186    ``apb_paddr[10]``               M5           112.716
187    ``apb_penable``                 M5           112.908
188    ``apb_pready``                  M5           113.100
189    ``apb_paddr[7]``                M5           113.196
190    ``apb_paddr[5]``                M5           113.292
191    ``apb_paddr[4]``                M5           113.676
192    ``apb_pwdata[29]``              M5           114.636
193    ``apb_pwdata[26]``              M5           114.732
194    ``apb_pwrite``                  M5           115.500
195    ``apb_paddr[3]``                M5           115.692
196    ``apb_paddr[2]``                M5           115.788
197    ``apb_pwdata[28]``              M5           115.884
198    ``apb_pwdata[18]``              M5           116.364
199    ``apb_pwdata[27]``              M5           117.228
200    ``apb_pwdata[25]``              M5           117.900
201    ``apb_pwdata[19]``              M5           117.996
202    ``apb_pwdata[24]``              M5           118.092
203    ``apb_pwdata[23]``              M5           118.188
204    ``apb_pwdata[30]``              M5           118.284
205    ``apb_pwdata[22]``              M5           119.052
206    ``apb_pwdata[21]``              M5           119.148
207    ``apb_pwdata[2]``               M5           121.836
208    ``apb_pwdata[7]``               M5           121.932
209    ``apb_pwdata[6]``               M5           122.028
210    ``apb_pwdata[3]``               M5           122.124
211    ``apb_pwdata[1]``               M5           122.220
212    ``apb_pwdata[0]``               M5           122.316
213    ``apb_pwdata[9]``               M5           122.796
214    ``apb_pwdata[8]``               M5           122.892
215    ``apb_pwdata[5]``               M5           122.988
216    ``apb_pwdata[10]``              M5           123.180
217    ``apb_pwdata[17]``              M5           123.276
218    ``apb_pwdata[11]``              M5           123.372
219    ``apb_pwdata[13]``              M5           123.564
220    ``apb_pwdata[16]``              M5           123.756
221    ``apb_pwdata[14]``              M5           123.852
222    ``apb_pwdata[12]``              M5           123.948
223    ``apb_pwdata[20]``              M5           124.044
224    ``apb_pwdata[15]``              M5           124.140
225    ``apb_pwdata[4]``               M5           124.236
226    ``apb_pwdata[31]``              M5           124.428
=====  ==============================  =====  =============

East edge (353 pins)
====================

=====  ==============================  =====  =============
Order  Port                            Layer  Position (um)
=====  ==============================  =====  =============
1      ``m_axi_wdata[131]``            M4             2.220
2      ``m_axi_wdata[139]``            M4             2.316
3      ``m_axi_wdata[136]``            M4             2.412
4      ``m_axi_wdata[135]``            M4             2.508
5      ``m_axi_wdata[133]``            M4             2.604
6      ``m_axi_wdata[132]``            M4             2.700
7      ``m_axi_wdata[130]``            M4             2.796
8      ``m_axi_wdata[137]``            M4             2.892
9      ``m_axi_wdata[129]``            M4             2.988
10     ``m_axi_wdata[128]``            M4             3.084
11     ``m_axi_wdata[141]``            M4             3.276
12     ``m_axi_wdata[134]``            M4             3.372
13     ``m_axi_wdata[140]``            M4             3.564
14     ``m_axi_wdata[138]``            M4             3.660
15     ``m_axi_wdata[154]``            M4             3.756
16     ``m_axi_wdata[143]``            M4             3.852
17     ``m_axi_wdata[145]``            M4             3.948
18     ``m_axi_wdata[144]``            M4             4.044
19     ``m_axi_wdata[142]``            M4             4.140
20     ``m_axi_wdata[152]``            M4             4.236
21     ``m_axi_wdata[147]``            M4             4.332
22     ``m_axi_wdata[146]``            M4             4.428
23     ``m_axi_wdata[150]``            M4             4.524
24     ``m_axi_wdata[159]``            M4             4.620
25     ``m_axi_wdata[151]``            M4             4.716
26     ``m_axi_wdata[148]``            M4             4.812
27     ``m_axi_wdata[149]``            M4             5.004
28     ``m_axi_wdata[155]``            M4             5.196
29     ``m_axi_wdata[158]``            M4             5.292
30     ``m_axi_wdata[153]``            M4             5.388
31     ``m_axi_wdata[157]``            M4             5.484
32     ``m_axi_wdata[163]``            M4             6.156
33     ``m_axi_wdata[156]``            M4             6.252
34     ``m_axi_wdata[160]``            M4             6.348
35     ``m_axi_wdata[162]``            M4             6.540
36     ``m_axi_wdata[161]``            M4             6.732
37     ``m_axi_wdata[169]``            M4             6.924
38     ``m_axi_wdata[164]``            M4             7.308
39     ``m_axi_wdata[168]``            M4             7.404
40     ``m_axi_wdata[175]``            M4             7.500
41     ``m_axi_wdata[167]``            M4             7.596
42     ``m_axi_wdata[166]``            M4             7.692
43     ``m_axi_wdata[176]``            M4             7.788
44     ``m_axi_wdata[165]``            M4             7.884
45     ``m_axi_wdata[172]``            M4             8.268
46     ``m_axi_wdata[170]``            M4             8.556
47     ``m_axi_wdata[171]``            M4             8.652
48     ``m_axi_wdata[180]``            M4             8.748
49     ``m_axi_wdata[174]``            M4             8.844
50     ``m_axi_wdata[173]``            M4             8.940
51     ``m_axi_wdata[177]``            M4             9.420
52     ``m_axi_wdata[182]``            M4             9.516
53     ``m_axi_wdata[191]``            M4             9.612
54     ``m_axi_wdata[181]``            M4             9.708
55     ``m_axi_wdata[178]``            M4             9.804
56     ``m_axi_wdata[187]``            M4             9.900
57     ``m_axi_wdata[183]``            M4             9.996
58     ``m_axi_wdata[179]``            M4            10.092
59     ``m_axi_wdata[188]``            M4            10.476
60     ``m_axi_wdata[184]``            M4            10.668
61     ``m_axi_wdata[189]``            M4            10.956
62     ``m_axi_wdata[185]``            M4            11.244
63     ``m_axi_wdata[190]``            M4            11.628
64     ``m_axi_wdata[186]``            M4            13.068
65     ``m_axi_awaddr[0]``             M4            13.356
66     ``m_axi_awaddr[2]``             M4            13.452
67     ``m_axi_awaddr[1]``             M4            13.548
68     ``m_axi_awaddr[3]``             M4            13.644
69     ``m_axi_awaddr[4]``             M4            16.044
70     ``m_axi_wdata[192]``            M4            30.924
71     ``m_axi_wdata[194]``            M4            31.308
72     ``m_axi_wdata[193]``            M4            32.268
73     ``m_axi_wdata[197]``            M4            33.612
74     ``m_axi_wdata[195]``            M4            34.956
75     ``m_axi_wdata[196]``            M4            35.244
76     ``m_axi_wdata[198]``            M4            36.204
77     ``m_axi_wdata[202]``            M4            36.396
78     ``m_axi_wdata[201]``            M4            36.492
79     ``m_axi_wdata[200]``            M4            36.588
80     ``m_axi_wdata[204]``            M4            37.164
81     ``m_axi_wdata[211]``            M4            37.356
82     ``m_axi_wdata[208]``            M4            37.548
83     ``m_axi_wdata[205]``            M4            37.740
84     ``m_axi_wdata[203]``            M4            37.932
85     ``m_axi_wdata[207]``            M4            38.028
86     ``m_axi_wdata[206]``            M4            38.124
87     ``m_axi_wdata[212]``            M4            38.220
88     ``m_axi_wdata[199]``            M4            38.316
89     ``m_axi_wdata[210]``            M4            38.412
90     ``m_axi_wdata[209]``            M4            38.508
91     ``m_axi_wdata[215]``            M4            38.604
92     ``m_axi_wdata[214]``            M4            38.700
93     ``m_axi_wdata[219]``            M4            38.796
94     ``m_axi_wdata[216]``            M4            38.892
95     ``m_axi_wdata[213]``            M4            39.276
96     ``m_axi_wdata[220]``            M4            39.564
97     ``m_axi_wdata[221]``            M4            39.660
98     ``m_axi_wdata[217]``            M4            39.756
99     ``m_axi_wdata[223]``            M4            39.948
100    ``m_axi_wdata[226]``            M4            40.236
101    ``m_axi_wdata[228]``            M4            40.332
102    ``m_axi_wdata[218]``            M4            40.428
103    ``m_axi_wdata[225]``            M4            40.716
104    ``m_axi_wdata[224]``            M4            41.100
105    ``m_axi_wdata[229]``            M4            41.196
106    ``m_axi_wdata[230]``            M4            41.292
107    ``m_axi_wdata[233]``            M4            41.388
108    ``m_axi_wdata[231]``            M4            41.484
109    ``m_axi_wdata[232]``            M4            41.580
110    ``m_axi_wdata[222]``            M4            41.676
111    ``m_axi_wdata[227]``            M4            41.772
112    ``m_axi_wdata[234]``            M4            42.156
113    ``m_axi_wdata[235]``            M4            42.252
114    ``m_axi_wdata[238]``            M4            42.444
115    ``m_axi_wdata[243]``            M4            42.636
116    ``m_axi_wdata[236]``            M4            42.732
117    ``m_axi_wdata[239]``            M4            42.828
118    ``m_axi_wdata[241]``            M4            42.924
119    ``m_axi_wdata[240]``            M4            43.020
120    ``m_axi_wdata[237]``            M4            43.116
121    ``m_axi_wdata[242]``            M4            43.308
122    ``m_axi_wdata[246]``            M4            43.404
123    ``m_axi_wdata[248]``            M4            43.788
124    ``m_axi_wdata[245]``            M4            43.884
125    ``m_axi_wdata[251]``            M4            44.172
126    ``m_axi_wdata[244]``            M4            44.364
127    ``m_axi_wdata[250]``            M4            45.036
128    ``m_axi_wdata[247]``            M4            45.132
129    ``m_axi_wdata[249]``            M4            45.324
130    ``m_axi_wdata[253]``            M4            45.516
131    ``m_axi_wdata[255]``            M4            45.612
132    ``m_axi_wdata[252]``            M4            46.380
133    ``m_axi_wdata[254]``            M4            47.628
134    ``m_axi_bready``                M4            83.628
135    ``m_axi_bresp[1]``              M4            86.220
136    ``m_axi_bvalid``                M4            86.316
137    ``m_axi_bresp[0]``              M4            86.412
138    ``m_axi_wdata[65]``             M4           116.940
139    ``m_axi_wdata[81]``             M4           118.380
140    ``m_axi_wdata[70]``             M4           118.572
141    ``m_axi_wdata[71]``             M4           118.860
142    ``m_axi_wdata[64]``             M4           119.148
143    ``m_axi_wdata[75]``             M4           119.724
144    ``m_axi_wdata[69]``             M4           120.012
145    ``m_axi_wdata[66]``             M4           120.492
146    ``m_axi_wdata[67]``             M4           120.684
147    ``m_axi_wdata[74]``             M4           120.972
148    ``m_axi_wdata[68]``             M4           121.068
149    ``m_axi_wdata[72]``             M4           121.260
150    ``m_axi_wdata[77]``             M4           121.356
151    ``m_axi_wdata[98]``             M4           121.644
152    ``m_axi_wdata[78]``             M4           122.028
153    ``m_axi_wdata[83]``             M4           122.316
154    ``m_axi_wdata[76]``             M4           122.412
155    ``m_axi_wdata[73]``             M4           122.508
156    ``m_axi_wdata[79]``             M4           122.700
157    ``m_axi_wdata[93]``             M4           122.796
158    ``m_axi_wdata[80]``             M4           122.892
159    ``m_axi_wdata[82]``             M4           123.468
160    ``m_axi_wdata[92]``             M4           123.852
161    ``m_axi_wdata[85]``             M4           123.948
162    ``m_axi_wdata[84]``             M4           124.140
163    ``m_axi_wdata[86]``             M4           124.428
164    ``m_axi_wdata[91]``             M4           124.620
165    ``m_axi_wdata[94]``             M4           124.812
166    ``m_axi_wdata[97]``             M4           125.100
167    ``m_axi_wdata[89]``             M4           125.196
168    ``m_axi_wdata[87]``             M4           125.388
169    ``m_axi_wdata[90]``             M4           125.484
170    ``m_axi_wdata[96]``             M4           125.580
171    ``m_axi_wdata[95]``             M4           125.964
172    ``m_axi_wdata[99]``             M4           126.156
173    ``m_axi_wdata[101]``            M4           126.444
174    ``m_axi_wdata[102]``            M4           126.732
175    ``m_axi_wdata[104]``            M4           127.020
176    ``m_axi_wdata[107]``            M4           127.116
177    ``m_axi_wdata[100]``            M4           127.212
178    ``m_axi_wdata[103]``            M4           127.404
179    ``m_axi_wdata[108]``            M4           127.596
180    ``m_axi_wdata[106]``            M4           127.884
181    ``m_axi_wdata[105]``            M4           127.980
182    ``m_axi_wdata[111]``            M4           128.460
183    ``m_axi_wdata[116]``            M4           128.556
184    ``m_axi_wdata[112]``            M4           128.652
185    ``m_axi_wdata[109]``            M4           128.748
186    ``m_axi_wdata[114]``            M4           129.132
187    ``m_axi_wdata[113]``            M4           129.612
188    ``m_axi_wdata[120]``            M4           129.708
189    ``m_axi_wdata[115]``            M4           129.804
190    ``m_axi_wdata[110]``            M4           129.900
191    ``m_axi_wdata[117]``            M4           130.284
192    ``m_axi_wdata[121]``            M4           130.764
193    ``m_axi_wdata[122]``            M4           131.052
194    ``m_axi_wdata[118]``            M4           131.148
195    ``m_axi_wdata[126]``            M4           131.244
196    ``m_axi_wdata[123]``            M4           131.340
197    ``m_axi_wdata[88]``             M4           131.436
198    ``m_axi_wdata[127]``            M4           132.012
199    ``m_axi_wdata[119]``            M4           132.492
200    ``m_axi_wdata[124]``            M4           132.972
201    ``m_axi_awready``               M4           133.356
202    ``m_axi_awvalid``               M4           133.548
203    ``m_axi_wdata[125]``            M4           133.644
204    ``m_axi_awaddr[7]``             M4           133.740
205    ``m_axi_wvalid``                M4           133.836
206    ``m_axi_wready``                M4           133.932
207    ``m_axi_awaddr[22]``            M4           146.604
208    ``m_axi_awaddr[24]``            M4           147.372
209    ``m_axi_awaddr[23]``            M4           147.948
210    ``m_axi_awaddr[28]``            M4           148.332
211    ``m_axi_wstrb[1]``              M4           148.620
212    ``m_axi_wstrb[26]``             M4           148.716
213    ``m_axi_wstrb[3]``              M4           148.812
214    ``m_axi_awaddr[6]``             M4           149.100
215    ``m_axi_awaddr[5]``             M4           149.292
216    ``m_axi_wstrb[2]``              M4           149.772
217    ``m_axi_wstrb[24]``             M4           149.868
218    ``m_axi_wstrb[31]``             M4           149.964
219    ``m_axi_awaddr[8]``             M4           150.060
220    ``m_axi_awlen[1]``              M4           150.444
221    ``m_axi_wstrb[8]``              M4           150.732
222    ``m_axi_wstrb[29]``             M4           150.828
223    ``m_axi_awaddr[34]``            M4           150.924
224    ``m_axi_awlen[3]``              M4           151.020
225    ``m_axi_wstrb[12]``             M4           151.116
226    ``m_axi_awaddr[21]``            M4           151.212
227    ``m_axi_awlen[2]``              M4           151.308
228    ``m_axi_wstrb[30]``             M4           151.404
229    ``m_axi_wstrb[0]``              M4           151.500
230    ``m_axi_awlen[0]``              M4           151.596
231    ``m_axi_awaddr[37]``            M4           151.692
232    ``m_axi_wstrb[14]``             M4           151.980
233    ``m_axi_wstrb[6]``              M4           152.364
234    ``m_axi_wstrb[17]``             M4           152.556
235    ``m_axi_wstrb[25]``             M4           152.652
236    ``m_axi_wstrb[16]``             M4           152.940
237    ``m_axi_wlast``                 M4           153.324
238    ``m_axi_wdata[3]``              M4           153.420
239    ``m_axi_wstrb[10]``             M4           153.516
240    ``m_axi_wstrb[4]``              M4           153.612
241    ``m_axi_wstrb[28]``             M4           153.708
242    ``m_axi_awaddr[35]``            M4           153.804
243    ``m_axi_awaddr[39]``            M4           153.900
244    ``m_axi_awaddr[25]``            M4           153.996
245    ``m_axi_wstrb[22]``             M4           154.092
246    ``m_axi_wstrb[27]``             M4           154.188
247    ``m_axi_wstrb[20]``             M4           154.284
248    ``m_axi_awaddr[30]``            M4           154.476
249    ``m_axi_wdata[2]``              M4           154.668
250    ``m_axi_wdata[0]``              M4           154.764
251    ``m_axi_wstrb[18]``             M4           154.956
252    ``m_axi_wstrb[21]``             M4           155.052
253    ``m_axi_wstrb[5]``              M4           155.148
254    ``m_axi_wdata[6]``              M4           155.244
255    ``m_axi_wdata[1]``              M4           155.340
256    ``m_axi_awaddr[12]``            M4           155.436
257    ``m_axi_wstrb[13]``             M4           155.532
258    ``m_axi_wdata[4]``              M4           155.628
259    ``m_axi_wdata[9]``              M4           155.724
260    ``m_axi_awaddr[40]``            M4           155.820
261    ``m_axi_wdata[12]``             M4           156.012
262    ``m_axi_wstrb[15]``             M4           156.108
263    ``m_axi_wstrb[9]``              M4           156.204
264    ``m_axi_wstrb[23]``             M4           156.300
265    ``m_axi_wstrb[7]``              M4           156.396
266    ``m_axi_wdata[10]``             M4           156.492
267    ``m_axi_wdata[5]``              M4           156.588
268    ``m_axi_wstrb[19]``             M4           156.684
269    ``m_axi_awaddr[10]``            M4           156.780
270    ``m_axi_wdata[8]``              M4           156.876
271    ``m_axi_wstrb[11]``             M4           156.972
272    ``m_axi_awaddr[41]``            M4           157.068
273    ``m_axi_wdata[11]``             M4           157.164
274    ``m_axi_wdata[13]``             M4           157.260
275    ``m_axi_awaddr[27]``            M4           157.356
276    ``m_axi_wdata[15]``             M4           157.452
277    ``m_axi_wdata[7]``              M4           157.644
278    ``m_axi_awaddr[42]``            M4           157.740
279    ``m_axi_awaddr[11]``            M4           157.836
280    ``m_axi_wdata[14]``             M4           157.932
281    ``m_axi_wdata[17]``             M4           158.028
282    ``m_axi_wdata[16]``             M4           158.508
283    ``m_axi_wdata[25]``             M4           158.892
284    ``m_axi_wdata[21]``             M4           158.988
285    ``m_axi_wdata[18]``             M4           159.084
286    ``m_axi_wdata[22]``             M4           159.276
287    ``m_axi_wdata[19]``             M4           159.372
288    ``m_axi_awaddr[9]``             M4           159.468
289    ``m_axi_wdata[26]``             M4           159.564
290    ``m_axi_awaddr[36]``            M4           159.660
291    ``m_axi_wdata[24]``             M4           159.756
292    ``m_axi_awaddr[33]``            M4           159.852
293    ``m_axi_wdata[30]``             M4           159.948
294    ``m_axi_wdata[35]``             M4           160.044
295    ``m_axi_wdata[28]``             M4           160.140
296    ``m_axi_wdata[34]``             M4           160.236
297    ``m_axi_awaddr[17]``            M4           160.332
298    ``m_axi_wdata[33]``             M4           160.620
299    ``m_axi_wdata[20]``             M4           160.716
300    ``m_axi_wdata[27]``             M4           160.908
301    ``m_axi_wdata[29]``             M4           161.004
302    ``m_axi_wdata[32]``             M4           161.100
303    ``m_axi_wdata[37]``             M4           161.196
304    ``m_axi_wdata[23]``             M4           161.292
305    ``m_axi_awaddr[45]``            M4           161.388
306    ``m_axi_wdata[42]``             M4           161.580
307    ``m_axi_wdata[41]``             M4           161.676
308    ``m_axi_wdata[40]``             M4           161.772
309    ``m_axi_wdata[36]``             M4           161.868
310    ``m_axi_wdata[38]``             M4           161.964
311    ``m_axi_wdata[39]``             M4           162.252
312    ``m_axi_wdata[45]``             M4           162.348
313    ``m_axi_awaddr[43]``            M4           162.636
314    ``m_axi_wdata[49]``             M4           162.732
315    ``m_axi_wdata[44]``             M4           162.924
316    ``m_axi_wdata[48]``             M4           163.020
317    ``m_axi_wdata[50]``             M4           163.116
318    ``m_axi_wdata[51]``             M4           163.212
319    ``m_axi_wdata[43]``             M4           163.308
320    ``m_axi_wdata[31]``             M4           163.404
321    ``m_axi_wdata[58]``             M4           163.500
322    ``m_axi_wdata[57]``             M4           163.596
323    ``m_axi_wdata[52]``             M4           163.692
324    ``m_axi_wdata[60]``             M4           164.076
325    ``m_axi_wdata[46]``             M4           164.364
326    ``m_axi_wdata[59]``             M4           164.460
327    ``m_axi_wdata[54]``             M4           164.556
328    ``m_axi_wdata[61]``             M4           164.652
329    ``m_axi_wdata[47]``             M4           164.748
330    ``m_axi_wdata[62]``             M4           165.132
331    ``m_axi_wdata[63]``             M4           165.804
332    ``m_axi_wdata[55]``             M4           165.900
333    ``m_axi_wdata[53]``             M4           165.996
334    ``m_axi_awaddr[20]``            M4           166.092
335    ``m_axi_wdata[56]``             M4           166.572
336    ``m_axi_awaddr[15]``            M4           168.396
337    ``m_axi_awaddr[16]``            M4           168.492
338    ``m_axi_awaddr[26]``            M4           168.588
339    ``m_axi_awaddr[46]``            M4           170.316
340    ``m_axi_awaddr[14]``            M4           171.180
341    ``m_axi_awaddr[19]``            M4           171.276
342    ``m_axi_awaddr[50]``            M4           171.372
343    ``m_axi_awaddr[44]``            M4           171.756
344    ``m_axi_awaddr[48]``            M4           171.852
345    ``m_axi_awaddr[49]``            M4           171.948
346    ``m_axi_awaddr[51]``            M4           172.044
347    ``m_axi_awaddr[47]``            M4           172.140
348    ``m_axi_awaddr[13]``            M4           172.236
349    ``m_axi_awaddr[29]``            M4           172.332
350    ``m_axi_awaddr[38]``            M4           172.428
351    ``m_axi_awaddr[18]``            M4           172.524
352    ``m_axi_awaddr[32]``            M4           172.620
353    ``m_axi_awaddr[31]``            M4           172.716
=====  ==============================  =====  =============

South edge (29 pins)
====================

=====  ==============================  =====  =============
Order  Port                            Layer  Position (um)
=====  ==============================  =====  =============
1      ``test_scan_in[0]``             M5             0.780
2      ``test_scan_in[1]``             M5             0.876
3      ``test_scan_in[2]``             M5             0.972
4      ``test_scan_in[3]``             M5             1.068
5      ``test_scan_in[4]``             M5             1.164
6      ``test_scan_in[5]``             M5             1.260
7      ``test_scan_in[6]``             M5             1.356
8      ``test_scan_in[7]``             M5             1.452
9      ``test_scan_en``                M5             2.988
10     ``test_scan_out[6]``            M5            18.348
11     ``test_scan_out[0]``            M5            21.132
12     ``test_scan_out[4]``            M5            21.228
13     ``test_scan_out[2]``            M5            21.324
14     ``test_scan_out[5]``            M5            21.420
15     ``test_scan_out[3]``            M5            23.724
16     ``test_scan_out[1]``            M5            29.292
17     ``test_scan_out[7]``            M5            30.156
18     ``rst_apb_n``                   M5            61.740
19     ``rst_host_n``                  M5            85.836
20     ``test_mode``                   M5           105.420
21     ``test_occ_trigger``            M5           142.572
22     ``core_clk``                    M5           143.148
23     ``scan_clk``                    M5           144.108
24     ``test_occ_core_pulses[1]``     M5           144.204
25     ``test_occ_core_pulses[0]``     M5           144.300
26     ``rst_core_n``                  M5           237.708
27     ``host_clk``                    M5           247.116
28     ``test_occ_host_pulses[1]``     M5           247.596
29     ``test_occ_host_pulses[0]``     M5           247.692
=====  ==============================  =====  =============

West edge (299 pins)
====================

=====  ==============================  =====  =============
Order  Port                            Layer  Position (um)
=====  ==============================  =====  =============
1      ``s_axis_tdata[192]``           M4             3.756
2      ``s_axis_tdata[194]``           M4             3.852
3      ``s_axis_tdata[196]``           M4             3.948
4      ``s_axis_tdata[229]``           M4             4.044
5      ``s_axis_tdata[252]``           M4             4.140
6      ``s_axis_tdata[200]``           M4             4.236
7      ``s_axis_tdata[206]``           M4             4.332
8      ``s_axis_tkeep[31]``            M4             4.428
9      ``s_axis_tdata[209]``           M4             4.524
10     ``s_axis_tdata[85]``            M4             4.620
11     ``s_axis_tdata[228]``           M4             4.716
12     ``s_axis_tdata[212]``           M4             4.812
13     ``s_axis_tdata[230]``           M4             4.908
14     ``s_axis_tdata[215]``           M4             5.004
15     ``s_axis_tdata[202]``           M4             5.100
16     ``s_axis_tdata[195]``           M4             5.196
17     ``s_axis_tdata[208]``           M4             5.292
18     ``s_axis_tdata[204]``           M4             5.388
19     ``s_axis_tkeep[29]``            M4             5.484
20     ``s_axis_tdata[219]``           M4             5.676
21     ``s_axis_tdata[203]``           M4             5.772
22     ``s_axis_tdata[207]``           M4             5.868
23     ``s_axis_tkeep[30]``            M4             5.964
24     ``s_axis_tdata[255]``           M4             6.060
25     ``s_axis_tdata[237]``           M4             6.156
26     ``s_axis_tdata[214]``           M4             6.252
27     ``s_axis_tkeep[26]``            M4             6.348
28     ``s_axis_tdata[222]``           M4             6.444
29     ``s_axis_tdata[198]``           M4             6.540
30     ``s_axis_tdata[239]``           M4             6.636
31     ``s_axis_tdata[205]``           M4             6.732
32     ``s_axis_tdata[240]``           M4             6.828
33     ``s_axis_tdata[211]``           M4             6.924
34     ``s_axis_tdata[226]``           M4             7.020
35     ``s_axis_tdata[216]``           M4             7.116
36     ``s_axis_tdata[201]``           M4             7.212
37     ``s_axis_tkeep[25]``            M4             7.308
38     ``s_axis_tdata[236]``           M4             7.404
39     ``s_axis_tdata[213]``           M4             7.500
40     ``s_axis_tdata[238]``           M4             7.596
41     ``s_axis_tdata[232]``           M4             7.692
42     ``s_axis_tdata[254]``           M4             7.788
43     ``s_axis_tdata[253]``           M4             7.884
44     ``s_axis_tkeep[27]``            M4             7.980
45     ``s_axis_tdata[210]``           M4             8.076
46     ``s_axis_tdata[235]``           M4             8.172
47     ``s_axis_tkeep[28]``            M4             8.268
48     ``s_axis_tkeep[24]``            M4             8.364
49     ``s_axis_tdata[221]``           M4             8.460
50     ``s_axis_tdata[246]``           M4             8.556
51     ``s_axis_tdata[218]``           M4             8.652
52     ``s_axis_tdata[250]``           M4             8.748
53     ``s_axis_tdata[233]``           M4             8.844
54     ``s_axis_tdata[197]``           M4             8.940
55     ``s_axis_tdata[199]``           M4             9.324
56     ``s_axis_tdata[241]``           M4             9.516
57     ``s_axis_tdata[193]``           M4             9.708
58     ``s_axis_tdata[220]``           M4             9.900
59     ``s_axis_tdata[234]``           M4             9.996
60     ``s_axis_tdata[248]``           M4            10.092
61     ``s_axis_tdata[245]``           M4            10.572
62     ``s_axis_tdata[223]``           M4            11.052
63     ``s_axis_tdata[217]``           M4            12.588
64     ``s_axis_tdata[189]``           M4            13.452
65     ``s_axis_tdata[244]``           M4            13.644
66     ``s_axis_tdata[173]``           M4            13.932
67     ``s_axis_tdata[5]``             M4            14.412
68     ``s_axis_tdata[249]``           M4            14.892
69     ``s_axis_tdata[170]``           M4            15.180
70     ``s_axis_tdata[243]``           M4            15.276
71     ``s_axis_tdata[242]``           M4            15.468
72     ``s_axis_tdata[247]``           M4            15.564
73     ``s_axis_tdata[251]``           M4            15.660
74     ``s_axis_tdata[191]``           M4            15.756
75     ``s_axis_tdata[185]``           M4            17.100
76     ``s_axis_tdata[224]``           M4            17.196
77     ``s_axis_tdata[73]``            M4            17.292
78     ``s_axis_tdata[231]``           M4            18.828
79     ``s_axis_tdata[227]``           M4            18.924
80     ``s_axis_tdata[154]``           M4            19.020
81     ``s_axis_tdata[86]``            M4            20.652
82     ``s_axis_tdata[188]``           M4            21.420
83     ``s_axis_tdata[155]``           M4            21.516
84     ``s_axis_tdata[186]``           M4            22.188
85     ``s_axis_tdata[178]``           M4            22.284
86     ``s_axis_tdata[174]``           M4            22.668
87     ``s_axis_tdata[171]``           M4            22.764
88     ``s_axis_tdata[184]``           M4            23.052
89     ``s_axis_tdata[172]``           M4            23.244
90     ``s_axis_tdata[168]``           M4            23.340
91     ``s_axis_tdata[182]``           M4            24.108
92     ``s_axis_tkeep[22]``            M4            24.396
93     ``s_axis_tdata[152]``           M4            24.588
94     ``s_axis_tdata[91]``            M4            24.684
95     ``s_axis_tdata[101]``           M4            25.068
96     ``s_axis_tkeep[21]``            M4            25.164
97     ``s_axis_tdata[65]``            M4            25.260
98     ``s_axis_tdata[70]``            M4            25.356
99     ``s_axis_tdata[175]``           M4            25.452
100    ``s_axis_tdata[121]``           M4            25.740
101    ``s_axis_tdata[112]``           M4            26.412
102    ``s_axis_tdata[78]``            M4            26.508
103    ``s_axis_tdata[90]``            M4            26.796
104    ``s_axis_tdata[180]``           M4            26.892
105    ``s_axis_tkeep[20]``            M4            26.988
106    ``s_axis_tdata[69]``            M4            27.084
107    ``s_axis_tdata[66]``            M4            27.180
108    ``s_axis_tdata[93]``            M4            27.372
109    ``s_axis_tdata[144]``           M4            27.564
110    ``s_axis_tdata[147]``           M4            27.756
111    ``s_axis_tdata[89]``            M4            28.044
112    ``s_axis_tdata[149]``           M4            28.140
113    ``s_axis_tdata[167]``           M4            28.236
114    ``s_axis_tdata[179]``           M4            28.332
115    ``s_axis_tdata[165]``           M4            28.428
116    ``s_axis_tdata[122]``           M4            28.524
117    ``s_axis_tdata[166]``           M4            28.620
118    ``s_axis_tdata[169]``           M4            29.196
119    ``s_axis_tdata[190]``           M4            29.292
120    ``s_axis_tdata[160]``           M4            29.580
121    ``s_axis_tdata[120]``           M4            29.676
122    ``s_axis_tdata[162]``           M4            29.868
123    ``s_axis_tdata[71]``            M4            30.060
124    ``s_axis_tdata[92]``            M4            30.156
125    ``s_axis_tdata[177]``           M4            30.252
126    ``s_axis_tdata[163]``           M4            30.348
127    ``s_axis_tdata[161]``           M4            30.732
128    ``s_axis_tkeep[8]``             M4            30.828
129    ``s_axis_tdata[67]``            M4            31.116
130    ``s_axis_tkeep[10]``            M4            31.212
131    ``s_axis_tkeep[18]``            M4            31.308
132    ``s_axis_tkeep[15]``            M4            31.404
133    ``s_axis_tdata[187]``           M4            31.788
134    ``s_axis_tkeep[14]``            M4            32.460
135    ``s_axis_tkeep[11]``            M4            33.324
136    ``s_axis_tdata[181]``           M4            34.092
137    ``s_axis_tdata[0]``             M4            34.284
138    ``s_axis_tdata[82]``            M4            34.380
139    ``s_axis_tdata[79]``            M4            34.476
140    ``s_axis_tdata[97]``            M4            34.572
141    ``s_axis_tdata[183]``           M4            34.668
142    ``s_axis_tdata[15]``            M4            34.764
143    ``s_axis_tdata[130]``           M4            34.860
144    ``s_axis_tdata[109]``           M4            34.956
145    ``s_axis_tdata[95]``            M4            35.052
146    ``s_axis_tkeep[23]``            M4            35.148
147    ``s_axis_tdata[129]``           M4            35.244
148    ``s_axis_tdata[148]``           M4            35.628
149    ``s_axis_tdata[128]``           M4            35.724
150    ``s_axis_tdata[81]``            M4            35.820
151    ``s_axis_tdata[98]``            M4            35.916
152    ``s_axis_tdata[164]``           M4            36.108
153    ``s_axis_tkeep[16]``            M4            36.204
154    ``s_axis_tdata[1]``             M4            36.300
155    ``s_axis_tdata[68]``            M4            36.492
156    ``s_axis_tdata[80]``            M4            36.876
157    ``s_axis_tdata[151]``           M4            36.972
158    ``s_axis_tdata[111]``           M4            37.068
159    ``s_axis_tdata[176]``           M4            37.164
160    ``s_axis_tdata[87]``            M4            37.356
161    ``s_axis_tkeep[19]``            M4            37.548
162    ``s_axis_tdata[102]``           M4            37.644
163    ``s_axis_tdata[131]``           M4            37.932
164    ``s_axis_tkeep[17]``            M4            38.124
165    ``s_axis_tdata[103]``           M4            40.140
166    ``s_axis_tdata[88]``            M4            40.236
167    ``s_axis_tdata[116]``           M4            40.332
168    ``s_axis_tdata[108]``           M4            41.292
169    ``s_axis_tkeep[13]``            M4            42.060
170    ``s_axis_tdata[153]``           M4            42.156
171    ``s_axis_tdata[100]``           M4            42.252
172    ``s_axis_tdata[60]``            M4            42.348
173    ``s_axis_tdata[2]``             M4            43.020
174    ``s_axis_tdata[58]``            M4            43.116
175    ``s_axis_tkeep[3]``             M4            44.172
176    ``s_axis_tkeep[9]``             M4            44.268
177    ``s_axis_tdata[64]``            M4            44.460
178    ``s_axis_tdata[4]``             M4            45.036
179    ``s_axis_tkeep[12]``            M4            45.516
180    ``s_axis_tdata[7]``             M4            46.764
181    ``s_axis_tdata[110]``           M4            46.860
182    ``s_axis_tkeep[0]``             M4            46.956
183    ``s_axis_tdata[6]``             M4            47.052
184    ``s_axis_tdata[14]``            M4            47.148
185    ``s_axis_tdata[125]``           M4            47.436
186    ``s_axis_tdata[126]``           M4            47.532
187    ``s_axis_tdata[99]``            M4            47.820
188    ``s_axis_tdata[3]``             M4            47.916
189    ``s_axis_tdata[159]``           M4            48.012
190    ``s_axis_tdata[96]``            M4            48.108
191    ``s_axis_tdata[48]``            M4            48.204
192    ``s_axis_tdata[123]``           M4            48.492
193    ``s_axis_tdata[127]``           M4            48.588
194    ``s_axis_tdata[94]``            M4            48.684
195    ``s_axis_tdata[51]``            M4            49.260
196    ``s_axis_tdata[113]``           M4            49.356
197    ``s_axis_tdata[52]``            M4            49.452
198    ``s_axis_tdata[146]``           M4            49.548
199    ``s_axis_tdata[150]``           M4            50.124
200    ``s_axis_tdata[24]``            M4            50.220
201    ``s_axis_tdata[124]``           M4            50.316
202    ``s_axis_tdata[145]``           M4            50.412
203    ``s_axis_tdata[53]``            M4            50.604
204    ``s_axis_tdata[50]``            M4            50.796
205    ``s_axis_tdata[83]``            M4            50.892
206    ``s_axis_tkeep[2]``             M4            51.084
207    ``s_axis_tdata[12]``            M4            51.180
208    ``s_axis_tdata[49]``            M4            51.276
209    ``s_axis_tkeep[7]``             M4            51.756
210    ``s_axis_tkeep[1]``             M4            51.852
211    ``s_axis_tdata[13]``            M4            51.948
212    ``s_axis_tdata[75]``            M4            52.044
213    ``s_axis_tkeep[6]``             M4            52.140
214    ``s_axis_tdata[156]``           M4            52.236
215    ``s_axis_tdata[55]``            M4            52.332
216    ``s_axis_tdata[54]``            M4            52.524
217    ``s_axis_tdata[25]``            M4            52.716
218    ``s_axis_tdata[140]``           M4            53.004
219    ``s_axis_tdata[41]``            M4            53.196
220    ``s_axis_tdata[59]``            M4            53.292
221    ``s_axis_tdata[117]``           M4            53.388
222    ``s_axis_tkeep[5]``             M4            53.484
223    ``s_axis_tdata[42]``            M4            53.580
224    ``s_axis_tdata[114]``           M4            54.156
225    ``s_axis_tkeep[4]``             M4            54.252
226    ``s_axis_tdata[46]``            M4            54.348
227    ``s_axis_tdata[40]``            M4            54.732
228    ``s_axis_tdata[225]``           M4            54.828
229    ``s_axis_tdata[47]``            M4            54.924
230    ``s_axis_tdata[27]``            M4            55.020
231    ``s_axis_tdata[44]``            M4            55.116
232    ``s_axis_tdata[141]``           M4            55.692
233    ``s_axis_tdata[72]``            M4            55.884
234    ``s_axis_tdata[43]``            M4            56.076
235    ``s_axis_tdata[139]``           M4            56.172
236    ``s_axis_tdata[26]``            M4            56.268
237    ``s_axis_tdata[137]``           M4            56.364
238    ``s_axis_tdata[18]``            M4            56.460
239    ``s_axis_tdata[135]``           M4            56.748
240    ``s_axis_tdata[20]``            M4            57.324
241    ``s_axis_tdata[28]``            M4            57.516
242    ``s_axis_tdata[136]``           M4            57.612
243    ``s_axis_tdata[134]``           M4            57.708
244    ``s_axis_tdata[30]``            M4            57.804
245    ``s_axis_tdata[158]``           M4            57.900
246    ``s_axis_tdata[84]``            M4            58.092
247    ``s_axis_tdata[115]``           M4            58.188
248    ``s_axis_tdata[138]``           M4            58.380
249    ``s_axis_tdata[157]``           M4            58.860
250    ``s_axis_tdata[63]``            M4            58.956
251    ``s_axis_tdata[16]``            M4            59.052
252    ``s_axis_tdata[31]``            M4            59.148
253    ``s_axis_tdata[17]``            M4            59.244
254    ``s_axis_tdata[29]``            M4            59.340
255    ``s_axis_tdata[57]``            M4            59.628
256    ``s_axis_tdata[45]``            M4            60.300
257    ``s_axis_tdata[19]``            M4            60.396
258    ``s_axis_tdata[39]``            M4            60.492
259    ``s_axis_tdata[9]``             M4            60.588
260    ``s_axis_tdata[76]``            M4            60.684
261    ``s_axis_tdata[35]``            M4            60.780
262    ``s_axis_tdata[38]``            M4            60.972
263    ``s_axis_tdata[62]``            M4            61.068
264    ``s_axis_tdata[32]``            M4            61.164
265    ``s_axis_tdata[61]``            M4            61.452
266    ``s_axis_tdata[119]``           M4            61.548
267    ``s_axis_tdata[74]``            M4            61.644
268    ``s_axis_tdata[21]``            M4            61.740
269    ``s_axis_tdata[36]``            M4            61.836
270    ``s_axis_tdata[33]``            M4            61.932
271    ``s_axis_tdata[106]``           M4            62.028
272    ``s_axis_tdata[107]``           M4            62.124
273    ``s_axis_tdata[118]``           M4            62.220
274    ``s_axis_tdata[56]``            M4            62.316
275    ``s_axis_tdata[34]``            M4            62.412
276    ``s_axis_tdata[37]``            M4            62.508
277    ``s_axis_tdata[142]``           M4            62.604
278    ``s_axis_tdata[77]``            M4            62.796
279    ``s_axis_tdata[8]``             M4            62.892
280    ``s_axis_tdata[105]``           M4            62.988
281    ``s_axis_tdata[11]``            M4            63.084
282    ``s_axis_tlast``                M4            63.276
283    ``s_axis_tdata[104]``           M4            63.468
284    ``s_axis_tdata[22]``            M4            63.660
285    ``s_axis_tdata[132]``           M4            63.756
286    ``s_axis_tdata[23]``            M4            64.140
287    ``s_axis_tdata[10]``            M4            64.236
288    ``s_axis_tvalid``               M4            64.716
289    ``s_axis_tuser[6]``             M4            65.292
290    ``s_axis_tdata[133]``           M4            65.676
291    ``s_axis_tuser[7]``             M4            65.868
292    ``s_axis_tuser[5]``             M4            66.252
293    ``s_axis_tuser[3]``             M4            66.636
294    ``s_axis_tdata[143]``           M4            66.924
295    ``s_axis_tready``               M4            67.020
296    ``s_axis_tuser[4]``             M4            67.116
297    ``s_axis_tuser[2]``             M4            67.500
298    ``s_axis_tuser[1]``             M4            67.692
299    ``s_axis_tuser[0]``             M4            67.884
=====  ==============================  =====  =============

Supply pins
===========

Each supply net has several pin shapes on its layer. The table counts them.

=====  =====  ======
Net    Layer  Shapes
=====  =====  ======
VDD    M9         13
VSS    M9         13
=====  =====  ======

This file is generated by ``flow/scripts/pin_order.tcl`` (``make pin-order``). Do not edit it
by hand.
