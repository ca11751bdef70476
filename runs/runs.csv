level,run,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,slvt_share,date,commit
corr_slice,slice-place-1,place,-5.8,-28.4,-11.4,,,6689.8,47368,0.125,2026-12-21,8d844af
corr_slice,slice-cts-0,cts,-51.2,-23121.2,2.8,,,6758.1,47003,0.082,2026-12-21,8d844af
corr_slice,slice-place-2,place,21.2,0.0,-11.7,,,6539.1,44984,0.101,2026-12-21,8d844af
corr_slice,slice-cts-0b,cts,12.0,0.0,5.2,,,6736.5,46689,0.096,2026-12-21,8d844af
demod,demod-place-1,place,-2.8,-75.6,-10.4,,,8555.3,62446,0.477,2026-12-21,8d844af
demod,demod-place-2,place,-141.7,-159288.9,-10.9,,,8458.5,61499,0.038,2026-12-21,8d844af
demod,demod-place-3,place,6.7,0.0,-10.1,,,8581.3,62120,0.393,2026-12-21,8d844af
demod,demod-place-4,place,-39.7,-14034.9,-1.4,,,8779.7,62889,0.328,2026-12-21,8d844af
demod,demod-cts-0,cts,-88.3,-66318.1,0.5,,,9167.1,64609,0.217,2026-12-21,12270aa
demod,demod-place-5,place,4.0,0.0,-9.5,,,9481.7,64286,0.239,2026-12-21,ce6f029
corr_slice,slice-cts-1,cts,9.9,0.0,5.3,,,6736.9,46662,0.078,2026-12-21,12270aa
corr_slice,slice-groute-1,groute,12.5,0.0,7.7,1,,6843.8,47661,0.142,2026-12-21,6746191
corr_slice,slice-final-1,final,25.1,0.0,7.3,1,0,6843.8,47661,0.142,2026-12-21,ce6f029
corr_slice,slice-final-2,final,12.4,0.0,2.8,2,0,6834.5,47830,0.091,2026-12-21,ce6f029
demod,demod-cts-1,cts,0.0,0.0,2.2,,,9762.8,66741,0.237,2026-12-21,ce6f029
demod,demod-groute-1,groute,6.3,0.0,6.3,16,,9966.3,68685,0.209,2026-12-21,ce6f029
demod,demod-final-1,final,5.0,0.0,5.9,16,0,9966.3,68685,0.209,2026-12-21,ce6f029
corr_slice,slice-final-3,final,12.4,0.0,2.8,2,0,6834.5,47830,0.091,2026-12-21,41faade
demod,demod-final-2,final,6.7,0.0,5.5,0,0,10524.3,70804,0.177,2026-12-21,32786bf
demod,demod-final-3,final,7.1,0.0,5.6,1,0,10565.0,71147,0.173,2026-12-21,32786bf
demod,demod-final-4,final,7.1,0.0,5.6,1,0,10565.0,71147,0.173,2026-12-21,32786bf
demod,demod-final-5,final,10.4,0.0,5.7,1,0,10579.0,70932,0.194,2026-12-21,32786bf
corr_slice,slice-final-4,final,32.3,0.0,3.6,1,0,6863.9,47481,0.176,2026-12-21,5847769
flatfish,top-place-1,place,-99.1,-243.0,8.5,,,3502.8,20147,0.096,2026-12-21,
flatfish,top-cts-1,cts,-91.2,-2072.9,-151.9,,,4067.9,25370,0.066,2026-12-21,
flatfish,top-groute-1,groute,,,,4673,,,,,2026-12-21,
flatfish,top-final-1,final,14.4,0.0,4.9,64,0,3886.6,23332,0.168,2026-12-21,5847769
flatfish,top-place-2,place,31.6,0.0,8.1,,,3437.9,18922,0.050,2026-12-21,9e7245d
flatfish,top-final-2,final,9.0,0.0,5.3,143,0,3979.3,24231,0.041,2026-12-21,9e7245d
flatfish,top-final-3,final,9.0,0.0,5.3,143,0,3979.3,24231,0.041,2026-12-21,9fdfdfa
corr_slice,slice-final-5,final,8.9,0.0,5.1,0,0,6833.5,47482,0.120,2026-12-21,49448d7
demod,demod-final-6,final,10.3,0.0,12.3,1,0,10715.0,72785,0.189,2026-12-21,49448d7
flatfish,top-final-4,final,8.2,0.0,7.5,461,0,4215.5,27377,0.053,2026-12-21,49448d7
flatfish,top-final-5,final,2.3,0.0,9.1,472,0,4514.6,30436,0.067,2026-12-21,7cf245f
flatfish,top-final-6,final,8.3,0.0,8.1,472,0,4524.3,30551,0.067,2026-12-22,dbbda48
flatfish,top-final-7,final,11.2,0.0,7.9,129,0,4590.6,31520,0.077,2026-12-22,506ce3c
flatfish,top-final-8,final,11.5,0.0,7.9,129,0,4590.5,31519,0.077,2026-12-22,afa79bd
demod,demod-final-7,final,6.4,0.0,12.9,5,0,10622.6,72637,0.184,2026-12-22,06945a1
flatfish,top-final-9,final,10.2,0.0,9.0,524,0,4080.3,24960,0.112,2026-12-22,06945a1
flatfish,top-final-10,final,5.4,0.0,9.0,524,0,4082.6,24995,0.111,2026-12-22,f2dbbb9
flatfish,top-final-11,final,5.4,0.0,9.0,524,0,4082.6,24995,0.111,2026-12-22,a85e3a8
flatfish,top-final-12,final,7.1,0.0,8.0,553,0,4275.3,27367,0.060,2026-12-23,2ecdf2a
demod,demod-final-8,final,2.6,0.0,8.5,1,0,10643.5,73321,0.186,2026-12-23,90e6861
flatfish,top-final-13,final,7.1,0.0,8.7,50,0,4090.0,26029,0.017,2026-12-23,90e6861
flatfish,top-final-14,final,-3.5,-8.3,10.4,455,0,4547.1,30860,0.067,2026-12-24,6063b76
flatfish,top-final-15,final,9.1,0.0,10.9,598,0,4559.6,30800,0.050,2026-12-24,e5fd37b
demod,demod-final-9,final,8.3,0.0,12.6,0,0,10958.4,74456,0.143,2026-12-24,e5fd37b
demod,demod-final-10,final,7.2,0.0,12.5,0,0,10958.6,74458,0.143,2026-12-24,6375770
flatfish,top-final-16,final,7.0,0.0,6.6,672,0,4275.1,27598,0.059,2026-12-24,6375770
demod,demod-final-11,final,5.3,0.0,13.2,5,0,10936.8,74681,0.139,2026-12-24,5a10981
flatfish,top-final-17,final,3.9,0.0,12.0,80,0,4222.6,27124,0.055,2026-12-24,5a10981
demod,demod-final-12,final,5.3,0.0,13.2,5,0,10936.8,74681,0.139,2026-12-24,5588502
